#!/usr/bin/env python3
"""Rewrite the obstructions of a written abstract over the die outline of the DEF.

usage: TECH_LEF=TECH.lef abstract_obstructions.py ABSTRACT.lef FINAL.def [FREE_LAYER ...]

The abstract writer obstructs every layer over the die's bounding box. This block is an L, and met5
belongs to the chip, so each obstructed layer is covered by the rectangles of the DEF's die polygon
instead, and the layers named free are left out. A signal pin that stands inside the outline gets an
access channel on its own layer, cut from the pin to the nearest outline edge.
"""
import os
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


def subtract(rectangles, cuts):
    """Horizontal bands of the rectangles less the cuts, with bands of equal extent merged."""
    levels = sorted({y for x0, y0, x1, y1 in rectangles + cuts for y in (y0, y1)})
    bands = []
    for low, high in zip(levels, levels[1:]):
        spans = sorted((x0, x1) for x0, y0, x1, y1 in rectangles if y0 <= low and y1 >= high)
        for cut_low, cut_high in sorted((x0, x1) for x0, y0, x1, y1 in cuts if y0 <= low and y1 >= high):
            left = [(x0, min(x1, cut_low)) for x0, x1 in spans if x0 < cut_low]
            right = [(max(x0, cut_high), x1) for x0, x1 in spans if x1 > cut_high]
            spans = left + right
        if bands and bands[-1][2] == low and bands[-1][0] == spans:
            bands[-1][2] = high
        else:
            bands.append([spans, low, high])
    return [(x0, low, x1, high) for spans, low, high in bands for x0, x1 in spans]


def channel(points, shape, margin):
    """Cut from a pin shape straight to the nearest outline edge, or None where the shape meets the outline."""
    x0, y0, x1, y1 = shape
    ways = []
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and min(ay, by) < y1 and max(ay, by) > y0:
            if ax >= x1:
                ways.append((ax - x1, (x0, y0 - margin, ax, y1 + margin)))
            elif ax <= x0:
                ways.append((x0 - ax, (ax, y0 - margin, x1, y1 + margin)))
        elif ay == by and min(ax, bx) < x1 and max(ax, bx) > x0:
            if ay >= y1:
                ways.append((ay - y1, (x0 - margin, y0, x1 + margin, ay)))
            elif ay <= y0:
                ways.append((y0 - ay, (x0 - margin, ay, x1 + margin, y1)))
    if not ways:
        raise SystemExit(f"abstract_obstructions: pin shape {shape} has no outline edge on any side")
    distance, cut = min(ways)
    return None if distance == 0 else cut


def obstruction_spacing(path):
    """Spacing that a router keeps from a wide obstruction, on each routing layer of the technology LEF."""
    text = re.sub(r"#.*", "", open(path).read())
    use_minimum = re.search(r"^\s*USEMINSPACING\s+OBS\s+ON\s*;", text, re.M)
    spacing = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING\s*;", body):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1)):
                values += [float(value) for value in row.split()[1:]]
        if values:
            spacing[name] = min(values) if use_minimum else max(values)
    return spacing


def signal_shapes(macro, dbu):
    shapes = []
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", macro, re.M | re.S):
        use = re.search(r"^\s*USE (\S+) ;", pin, re.M)
        if use and use.group(1) != "SIGNAL":
            continue
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((name, layer, tuple(round(float(value) * dbu) for value in words[1:5])))
    return shapes


def microns(value, dbu):
    digits = len(str(dbu)) - 1
    return f"{value / dbu:.{digits}f}".rstrip("0").rstrip(".")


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

    # access channels of the pins inside the outline
    if not os.environ.get("TECH_LEF"):
        raise SystemExit("abstract_obstructions: TECH_LEF is not set")
    spacing = obstruction_spacing(os.environ["TECH_LEF"])
    cuts = {}
    for name, layer, shape in signal_shapes(lef[:match.start()], dbu):
        if layer not in kept:
            continue
        if layer not in spacing:
            raise SystemExit(f"abstract_obstructions: no spacing for {layer} in {os.environ['TECH_LEF']}")
        cut = channel(points, shape, round(spacing[layer] * dbu))
        if cut:
            cuts.setdefault(layer, []).append(cut)

    indent = match.group(1)
    lines = [f"{indent}OBS"]
    for layer in kept:
        lines.append(f"{indent}  LAYER {layer} ;")
        for x0, y0, x1, y1 in subtract(rectangles, cuts.get(layer, [])):
            lines.append(f"{indent}    RECT {microns(x0, dbu)} {microns(y0, dbu)} {microns(x1, dbu)} {microns(y1, dbu)} ;")
    lines.append(f"{indent}END\n")
    lef = lef[:match.start()] + "\n".join(lines) + lef[match.end():]
    with open(lef_path, "w") as out:
        out.write(lef)
    print(f"abstract obstructions: {len(rectangles)} rectangles on {', '.join(kept)}; "
          f"free: {', '.join(sorted(free & set(layers))) or 'none'}")
    for layer, layer_cuts in sorted(cuts.items()):
        print(f"abstract obstructions: {len(layer_cuts)} pin access channels on {layer}, "
              f"{spacing[layer]:g} um beside each pin")


if __name__ == "__main__":
    main()
