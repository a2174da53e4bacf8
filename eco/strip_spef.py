#!/usr/bin/env python3
"""Copies a SPEF without the nets listed in a file, so that the timer estimates their wires instead.

usage: strip_spef.py IN.spef NETS.txt OUT.spef
"""
import sys

names = {line.strip() for line in open(sys.argv[2]) if line.strip()}
ids = set()
dropped = 0
keep = True
in_map = False
with open(sys.argv[1]) as source, open(sys.argv[3], "w") as target:
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line[1].isdigit():
            in_map = False
        if in_map and line.startswith("*") and line[1].isdigit():
            key, name = line.split(None, 1)
            if name.strip().replace("\\", "") in names:
                ids.add(key)
        if line.startswith("*D_NET"):
            keep = line.split()[1] not in ids and line.split()[1].replace("\\", "") not in names
            dropped += not keep
        if keep:
            target.write(line)
        if line.startswith("*END"):
            keep = True
if dropped == 0:
    sys.exit(f"strip_spef: none of the {len(names)} nets is in {sys.argv[1]}")
print(f"strip_spef: {dropped} of {len(names)} nets left to the estimate, the rest are new")
