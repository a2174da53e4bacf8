#!/usr/bin/env python3
"""Splices the routed nets of a metal-only change into the base's DEF.

usage: splice_nets.py BASE.def ROUTED.def NETS.txt OUT.def

Every line of the base is kept but the NETS entries of the nets listed in NETS.txt, which are taken
from ROUTED.def (the change's connections and wiring), and nets of the change that the base lacks are
added at the end of the section. Vias that the router generated are added to the VIAS section. The
components, pins, special nets and every other net stay byte for byte as in the base.
"""
import re
import sys


def sections(lines, name):
    start = next(index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            order.append(current)
            found[current] = []
        found[current].append(line)
    return order, found


def main():
    base = open(sys.argv[1]).read().split("\n")
    routed = open(sys.argv[2]).read().split("\n")
    touched = [line.strip() for line in open(sys.argv[3]) if line.strip()]
    escaped = {re.sub(r"([\[\]$])", r"\\\1", name): name for name in touched}

    start, end = sections(base, "NETS")
    order, nets = entries(base, start, end)
    routed_start, routed_end = sections(routed, "NETS")
    routed_order, routed_nets = entries(routed, routed_start, routed_end)
    wanted = {name for name in routed_order if name in escaped or name in touched}
    missing = [name for name in touched if name not in wanted and re.sub(r"([\[\]$])", r"\\\1", name) not in wanted]
    if missing:
        sys.exit(f"splice_nets: not in the routed DEF: {', '.join(missing)}")

    kept = []
    replaced = 0
    for name in order:
        if name in wanted:
            kept.extend(routed_nets[name])
            replaced += 1
        else:
            kept.extend(nets[name])
    added = [name for name in routed_order if name in wanted and name not in nets]
    for name in added:
        kept.extend(routed_nets[name])
    body = base[:start] + [f"NETS {len(order) + len(added)} ;"] + kept + base[end:]

    via_count = 0
    if any(re.match(r"VIAS \d+ ;", line) for line in routed):
        routed_start, routed_end = sections(routed, "VIAS")
        routed_order, routed_vias = entries(routed, routed_start, routed_end)
        start, end = sections(body, "VIAS")
        order, vias = entries(body, start, end)
        new = [name for name in routed_order if name not in vias]
        used = "\n".join(line for name in wanted for line in routed_nets[name])
        new = [name for name in new if re.search(rf"\s{re.escape(name)}(\s|$)", used)]
        if new:
            via_count = len(new)
            lines = [line for name in order for line in vias[name]] + [line for name in new for line in routed_vias[name]]
            body = body[:start] + [f"VIAS {len(order) + len(new)} ;"] + lines + body[end:]

    open(sys.argv[4], "w").write("\n".join(body))
    print(f"splice_nets: {replaced} nets replaced, {len(added)} added, {via_count} vias added")


if __name__ == "__main__":
    main()
