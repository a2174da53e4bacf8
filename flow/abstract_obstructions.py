#!/usr/bin/env python3
"""Rewrite the obstructions of a written abstract over the die outline of the DEF.

usage: abstract_obstructions.py ABSTRACT.lef FINAL.def [FREE_LAYER ...]

The abstract writer obstructs every layer over the die's bounding box. This block is an L, and met5
belongs to the chip, so each obstructed layer is covered by the rectangles of the DEF's die polygon
instead, and the layers named free are left out.
"""
import re
import sys


def die_polygon(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    if not units or not area:
        raise SystemExit("abstract_obstructions: no UNITS or DIEAREA line in the DEF")
    dbu = int(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points, dbu


def polygon_rectangles(points):
    """Horizontal bands of a rectilinear polygon, with bands of equal extent merged."""
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    levels = sorted({y for _, low, high in edges for y in (low, high)})
    bands = []
    for low, high in zip(levels, levels[1:]):
        crossings = sorted(x for x, bottom, top in edges if bottom <= low and top >= high)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if bands and bands[-1][2] == low and bands[-1][0] == spans:
            bands[-1][2] = high
        else:
            bands.append([spans, low, high])
    return [(x0, low, x1, high) for spans, low, high in bands for x0, x1 in spans]


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    lef_path, def_path, free = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    points, dbu = die_polygon(open(def_path).read())
    rectangles = polygon_rectangles(points)

    lef = open(lef_path).read()
    match = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", lef, re.M | re.S)
    if not match:
        raise SystemExit("abstract_obstructions: no OBS section in the abstract")
    layers = re.findall(r"LAYER\s+(\S+)\s*;", match.group(2))
    kept = [layer for layer in dict.fromkeys(layers) if layer not in free]
    if not kept:
        raise SystemExit("abstract_obstructions: no obstructed layer left")

    indent = match.group(1)
    lines = [f"{indent}OBS"]
    for layer in kept:
        lines.append(f"{indent}  LAYER {layer} ;")
        for x0, y0, x1, y1 in rectangles:
            lines.append(f"{indent}    RECT {x0 / dbu:g} {y0 / dbu:g} {x1 / dbu:g} {y1 / dbu:g} ;")
    lines.append(f"{indent}END\n")
    lef = lef[:match.start()] + "\n".join(lines) + lef[match.end():]
    with open(lef_path, "w") as out:
        out.write(lef)
    print(f"abstract obstructions: {len(rectangles)} rectangles on {', '.join(kept)}; "
          f"free: {', '.join(sorted(free & set(layers))) or 'none'}")


if __name__ == "__main__":
    main()
