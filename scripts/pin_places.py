#!/usr/bin/env python3
"""Writes a pin_at line, the pin's rectangle in database units, for each pin of a DEF that the
pin placer or the scan stitch placed, so that a later layout keeps it. The notch pins are placed by rule in flow/pins.tcl.

Usage: pin_places.py LAYOUT.def OUT.tcl
"""
import re
import sys

LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \) N")
FIXED = re.compile(r"\+ FIXED \( (-?\d+) (-?\d+) \) N")

def main():
    layout, out = sys.argv[1:3]
    text = open(layout).read()
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    lines = [f"# written by scripts/pin_places.py from {layout.split('/')[-1]} of release 1.0; do not edit"]
    count = 0
    for match in re.finditer(r"^    - (\S+) \+ NET .*?;\n", pins, re.S | re.M):
        entry = match.group(0)
        if "USE SIGNAL" not in entry:
            continue
        name = match.group(1)
        placed = PLACED.search(entry) or (name.startswith("scan_") and FIXED.search(entry))
        if not placed:
            continue
        layer = LAYER.search(entry)
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        origin_x, origin_y = (int(value) for value in placed.groups())
        lines.append(f"pin_at {{{name}}} {layer.group(1)} {origin_x + x0} {origin_y + y0} {origin_x + x1} {origin_y + y1}")
        count += 1
    if count == 0:
        sys.exit("no placed signal pins in " + layout)
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"{count} pins written to {out}")

if __name__ == "__main__":
    main()
