#!/usr/bin/env python3
"""Read back the hand-off views of the final layout.

usage:
  check_handoff.py abstract ABSTRACT.lef FINAL.def POWER.toml   (with TECH_LEF set)
  check_handoff.py gds LAYOUT.gds FINAL.def                 (with the klayout module)
  check_handoff.py wrapper NETLIST.v WRAPPER.v
  check_handoff.py constraints MODEL.sdc PORTS.sdc
  check_handoff.py ports LAYOUT.log MODEL.log CORNER
  check_handoff.py sdc SESSION.log MODE
"""
import bisect
import os
import re
import sys

# model against layout, on every data port's setup and hold slack
PORT_TOLERANCE_NS = 0.020

# the model can't carry the set_max_delay -ignore_clock_latency of the reset ports, which it turns
# into recovery arcs against the clock port; their difference is printed, not judged
RESET_PORTS = ("pix_rst_n", "cfg_rst_n", "led_rst_n")

GRID_NM = 1
failures = []


def report(passed, text):
    print(("PASS  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


def finish(name):
    if failures:
        print(f"{name}: {len(failures)} failed")
        sys.exit(1)
    print(f"{name}: all passed")


def nm(value):
    return round(float(value) * 1000 / GRID_NM)


# DEF

def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    scale = 1000 // dbu
    area = re.search(r"^DIEAREA (.*?);", text, re.M | re.S).group(1)
    points = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in re.findall(r"^\s*- (.*?);\s*$", section, re.M | re.S):
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *box in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                          r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [placed(int(dx), int(dy), orient) for dx, dy in ((box[0], box[1]), (box[2], box[3]))]
                xs = sorted(x + cx for cx, _ in corners)
                ys = sorted(y + cy for _, cy in corners)
                shapes.append((layer, xs[0] * scale, ys[0] * scale, xs[1] * scale, ys[1] * scale))
        pins[name] = (direction, sorted(shapes))
    components = re.findall(r"^\s*- (\S+) (\S+)", re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS",
                                                          text, re.M | re.S).group(1), re.M)
    return points, pins, components


def placed(dx, dy, orient):
    return {"N": (dx, dy), "S": (-dx, -dy), "E": (-dy, dx), "W": (dy, -dx),
            "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx)}[orient]


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) // 2


def inside(points, x, y):
    """Point strictly inside or on the border of a rectilinear polygon."""
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and min(y0, y1) <= y <= max(y0, y1) and x == x0:
            return True
        if y0 == y1 and min(x0, x1) <= x <= max(x0, x1) and y == y0:
            return True
        if x0 == x1 and min(y0, y1) <= y < max(y0, y1) and x0 > x:
            crossings += 1
    return crossings % 2 == 1


# abstract

def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    body = macro.group(2)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin).group(1)
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *(nm(value) for value in words[1:5])))
        pins[name] = (direction, use.group(1) if use else "SIGNAL", sorted(shapes))
    obstructions = {}
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            obstructions[layer].append(tuple(nm(value) for value in words[1:5]))
    return macro.group(1), (nm(size.group(1)), nm(size.group(2))), pins, obstructions


def read_sources(path):
    sources = {}
    for net, body in re.findall(r"^sources\.(\S+)\s*=\s*\[(.*)\]\s*$", open(path).read(), re.M):
        sources[net] = [(layer, nm(x), nm(y)) for layer, x, y in
                        re.findall(r'\["(\S+)",\s*([-\d.]+),\s*([-\d.]+)\]', body)]
    return sources


def obstruction_spacing():
    """Spacing that a router keeps from a wide obstruction, on each routing layer of the technology LEF."""
    path = os.environ.get("TECH_LEF")
    if not path or not os.path.isfile(path):
        report(False, f"abstract: no technology LEF in TECH_LEF ({path})")
        return {}
    text = re.sub(r"#.*", "", open(path).read())
    use_minimum = re.search(r"^\s*USEMINSPACING\s+OBS\s+ON\s*;", text, re.M)
    spacing = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S)
        for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1) if table else ""):
            values += [float(value) for value in row.split()[1:]]
        if values and re.search(r"TYPE\s+ROUTING\s*;", body):
            spacing[name] = nm(min(values) if use_minimum else max(values))
    return spacing


def access_ways(die, shape, margin=0):
    """Straight paths from a pin shape to the nearest outline edge on each side, nearest first, widened by margin."""
    x0, y0, x1, y1 = shape
    ways = {}
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if ax == bx and min(ay, by) < y1 and max(ay, by) > y0:
            if ax >= x1:
                way = ("east", ax - x1, (x1, y0 - margin, ax, y1 + margin))
            elif ax <= x0:
                way = ("west", x0 - ax, (ax, y0 - margin, x0, y1 + margin))
            else:
                continue
        elif ay == by and min(ax, bx) < x1 and max(ax, bx) > x0:
            if ay >= y1:
                way = ("north", ay - y1, (x0 - margin, y1, x1 + margin, ay))
            elif ay <= y0:
                way = ("south", y0 - ay, (x0 - margin, ay, x1 + margin, y0))
            else:
                continue
        else:
            continue
        if way[0] not in ways or way[1] < ways[way[0]][0]:
            ways[way[0]] = way[1:]
    return sorted(ways.values())


def channels(die, shape, margin):
    """Room that an access channel may take: the pin and its nearest paths to the outline, widened by margin."""
    ways = access_ways(die, shape, margin)
    return [] if not ways else [(min(path[0], shape[0]), min(path[1], shape[1]), max(path[2], shape[2]), max(path[3], shape[3]))
            for distance, path in ways if distance == ways[0][0]]


def overlapping(box, rectangles):
    return any(x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1 for x0, y0, x1, y1 in rectangles)


def coverage(die, rectangles, room):
    """Obstructed area of the die, and the areas covered twice, outside the die, and free outside the room given."""
    xs = sorted({x for x, _ in die} | {value for box in rectangles + room for value in box[0::2]})
    ys = sorted({y for _, y in die} | {value for box in rectangles + room for value in box[1::2]})
    count = [[0] * (len(ys) - 1) for _ in xs[1:]]
    for x0, y0, x1, y1 in rectangles:
        for i in range(bisect.bisect_left(xs, x0), bisect.bisect_left(xs, x1)):
            for j in range(bisect.bisect_left(ys, y0), bisect.bisect_left(ys, y1)):
                count[i][j] += 1
    covered = doubled = outside = stray = 0
    for i, (left, right) in enumerate(zip(xs, xs[1:])):
        for j, (bottom, top) in enumerate(zip(ys, ys[1:])):
            area = (right - left) * (top - bottom)
            within = inside(die, (left + right) / 2, (bottom + top) / 2)
            covered += area * min(count[i][j], 1) * within
            doubled += area * (count[i][j] > 1)
            outside += area * (count[i][j] > 0 and not within)
            free = within and count[i][j] == 0
            stray += area * (free and not overlapping((left, bottom, right, top), room))
    return covered, doubled, outside, stray


def check_abstract(lef_path, def_path, power_path):
    die, def_pins, _ = read_def(def_path)
    name, size, lef_pins, obstructions = read_lef(lef_path)
    xs = [x for x, _ in die]
    ys = [y for _, y in die]

    report(name == "ldim", f"abstract: macro {name}")
    report(size == (max(xs) - min(xs), max(ys) - min(ys)) and min(xs) == 0 and min(ys) == 0,
           f"abstract: size {size[0] / 1000:.2f} x {size[1] / 1000:.2f} um, die {max(xs) / 1000:.2f} x {max(ys) / 1000:.2f} um")

    # obstructions cover the die polygon, less the access channels of the pins inside the outline
    spacing = obstruction_spacing()
    inner = {}
    for pin, (_, use, shapes) in sorted(lef_pins.items()):
        for layer, *shape in shapes:
            ways = access_ways(die, shape)
            if use == "SIGNAL" and (not ways or ways[0][0] > 0):
                inner.setdefault(layer, []).append((pin, tuple(shape)))
    for layer, rectangles in sorted(obstructions.items()):
        if inner.get(layer) and layer not in spacing:
            report(False, f"abstract: no spacing for {layer} in the technology LEF")
        room = [box for _, shape in inner.get(layer, []) for box in channels(die, shape, spacing.get(layer, 0))]
        covered, doubled, outside, stray = coverage(die, rectangles, room)
        report(doubled == outside == stray == 0,
               f"abstract: {layer} obstruction {covered / 1e6:.1f} um2 over the die polygon of {polygon_area(die) / 1e6:.1f} um2, "
               f"{len(inner.get(layer, []))} pins inside the outline; {doubled / 1e6:g} um2 covered twice, "
               f"{outside / 1e6:g} um2 outside the die, {stray / 1e6:g} um2 free outside the access channels")

    # every signal pin inside the outline reaches it on its own layer
    blocked = []
    for layer, shapes in sorted(inner.items()):
        for pin, shape in shapes:
            if not any(not overlapping(path, obstructions.get(layer, [])) for _, path in access_ways(die, shape)):
                blocked.append(f"{pin} ({layer})")
    report(not blocked, f"abstract: {sum(len(shapes) for shapes in inner.values())} signal pin shapes inside the outline, "
           f"{len(blocked)} without a free straight path to it" + (": " + ", ".join(blocked[:5]) if blocked else ""))
    report("met5" not in obstructions, "abstract: met5 left free for the chip's straps")

    # signal pins against the DEF
    signals = {pin for pin, (_, use, _) in lef_pins.items() if use == "SIGNAL"}
    expected = {pin for pin, (direction, _) in def_pins.items() if pin not in ("VDD", "VSS")}
    report(signals == expected, f"abstract: {len(signals)} signal pins, DEF {len(expected)}"
           + (f"; only in the abstract: {sorted(signals - expected)[:5]}" if signals - expected else "")
           + (f"; only in the DEF: {sorted(expected - signals)[:5]}" if expected - signals else ""))
    moved = []
    for pin in sorted(signals & expected):
        if lef_pins[pin][0] != def_pins[pin][0] or lef_pins[pin][2] != def_pins[pin][1]:
            moved.append(pin)
    report(not moved, f"abstract: {len(signals & expected) - len(moved)} pins match the DEF in direction, layer and shape"
           + (f"; {len(moved)} differ: " + ", ".join(moved[:5]) if moved else ""))
    for pin in moved[:5]:
        print(f"      {pin}: abstract {lef_pins[pin][0]} {lef_pins[pin][2]}, DEF {def_pins[pin][0]} {def_pins[pin][1]}")

    # supply pins: exactly the met4 strap segments that the IR analysis feeds
    sources = read_sources(power_path)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in lef_pins or net not in sources:
            report(False, f"abstract: no {net} pin or no {net} feed points")
            continue
        _, lef_use, shapes = lef_pins[net]
        held = [0] * len(shapes)
        unfed_points = 0
        for layer, x, y in sources[net]:
            hits = [index for index, (shape_layer, x0, y0, x1, y1) in enumerate(shapes)
                    if shape_layer == layer and x0 <= x <= x1 and y0 <= y <= y1]
            unfed_points += len(hits) != 1
            for index in hits:
                held[index] += 1
        layers = sorted({shape[0] for shape in shapes})
        report(lef_use == use and layers == ["met4"] and unfed_points == 0 and all(count == 1 for count in held),
               f"abstract: {net} ({lef_use}) {len(shapes)} met4 rectangles for {len(sources[net])} feed points; "
               f"{unfed_points} points outside one rectangle, {sum(count != 1 for count in held)} rectangles without exactly one point")
    finish("abstract check")


# layout

def check_gds(gds_path, def_path):
    import klayout.db as db

    die, _, components = read_def(def_path)
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == ["ldim"], f"gds: top cells {', '.join(tops)}")
    top = layout.cell("ldim")
    if top is None:
        finish("gds check")
    box = top.dbbox()
    bounds = (nm(box.left), nm(box.bottom), nm(box.right), nm(box.top))
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    report(bounds == (min(xs), min(ys), max(xs), max(ys)),
           f"gds: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
           f"die {min(xs) / 1000:.3f} {min(ys) / 1000:.3f} {max(xs) / 1000:.3f} {max(ys) / 1000:.3f} um")

    srams = {}
    for _, master in components:
        if master.startswith("sky130_sram_"):
            srams[master] = srams.get(master, 0) + 1
    report(bool(srams), f"gds: DEF has {sum(srams.values())} SRAM instances")
    for master, count in sorted(srams.items()):
        cell = layout.cell(master)
        placed = 0
        if cell is not None:
            placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        filled = cell is not None and not cell.bbox().empty() and cell.child_cells() + sum(
            cell.shapes(layer).size() for layer in layout.layer_indexes()) > 0
        report(placed == count and filled,
               f"gds: {master} placed {placed} times (DEF {count}), {'with' if filled else 'without'} its layout")
    finish("gds check")


# timing model

def write_wrapper(netlist_path, wrapper_path):
    header = open(netlist_path).read(200000)
    module = re.search(r"^module ldim\s*\((.*?)\);(.*?)^\s*wire", header, re.M | re.S)
    declared = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", module.group(2), re.M)
    if not declared:
        raise SystemExit("check_handoff: no port declarations in the netlist")
    names = [name for _, _, name in declared]
    with open(wrapper_path, "w") as out:
        out.write(f"module ldim_wrapper ({', '.join(names)});\n")
        for direction, width, name in declared:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        out.write(f"  ldim u_ldim ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
    print(f"wrapper: {len(names)} ports")


def write_port_constraints(model_sdc, ports_sdc):
    """The model's constraints with port budgets against the clock ports, since the model has no registers."""
    text = open(model_sdc).read()
    count = len(re.findall(r"\{\*\}\[at_mean_arrival \w+\]", text))
    text = re.sub(r"\{\*\}\[at_mean_arrival (\w+)\]", r"-clock \1", text)
    text = re.sub(r"^source .*$", "", text, flags=re.M)
    if count == 0:
        raise SystemExit("check_handoff: no port budget in the model's constraints")
    open(ports_sdc, "w").write(text)
    print(f"constraints: {count} budgets taken against the clock ports")


def read_ports(path):
    ports = {}
    ended = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["port"] and len(words) == 5:
            ports[words[1]] = (words[2], words[3], words[4])
        ended |= line.startswith("ports written")
    if not ended:
        raise SystemExit(f"check_handoff: {path} ends before its port list")
    return ports


def slack(value):
    return None if value in ("INF", "-INF") or "e+" in value.lower() else float(value)


def check_ports(layout_log, model_log, corner):
    layout = read_ports(layout_log)
    model = read_ports(model_log)
    clocks = {name for name in layout if name.endswith("_clk")}
    data = sorted(name for name, (direction, _, _) in layout.items()
                  if direction in ("input", "output") and name not in clocks)
    report(set(data) <= set(model), f"{corner}: {len(data)} data ports on the layout, "
           f"{len(set(data) - set(model))} missing from the model")

    worst = {"max": (0.0, ""), "min": (0.0, "")}
    compared = 0
    mismatched = []
    for name in data:
        if name not in model:
            continue
        for index, side in ((1, "max"), (2, "min")):
            ours, theirs = slack(layout[name][index]), slack(model[name][index])
            if name in RESET_PORTS:
                if side == "max":
                    print(f"NOTE  {corner}: {name} setup slack layout {layout[name][index]}, model {model[name][index]}")
                continue
            if ours is None or theirs is None:
                if (ours is None) != (theirs is None):
                    mismatched.append(f"{name} {side} {layout[name][index]}/{model[name][index]}")
                continue
            compared += 1
            gap = abs(ours - theirs)
            if gap > worst[side][0]:
                worst[side] = (gap, name)
            if gap > PORT_TOLERANCE_NS:
                mismatched.append(f"{name} {side} {ours:.3f}/{theirs:.3f}")
    report(compared > 0 and not mismatched,
           f"{corner}: {compared} port slacks within {PORT_TOLERANCE_NS * 1000:.0f} ps, worst setup "
           f"{worst['max'][0] * 1000:.1f} ps ({worst['max'][1]}), hold {worst['min'][0] * 1000:.1f} ps ({worst['min'][1]})"
           + (f"; {len(mismatched)} over: " + ", ".join(mismatched[:5]) if mismatched else ""))
    for name in sorted(clocks):
        print(f"      {name}: layout {layout[name][1]} / {layout[name][2]}, model {model.get(name, ('', '-', '-'))[1]} "
              f"/ {model.get(name, ('', '-', '-'))[2]} (clock port, not compared)")
    finish(f"port timing {corner}")


# netlist and constraints

def check_sdc(log_path, mode):
    lines = open(log_path).read().splitlines()
    try:
        start = lines.index(f"reading constraints {mode}")
        end = lines.index(f"constraints read {mode}")
    except ValueError:
        report(False, f"sdc {mode}: the session ended before the constraints were read")
        finish(f"sdc check {mode}")
    warnings = [line for line in lines[start:end] if re.search(r"\bWARNING\b|\bERROR\b|^Error", line)]
    report(not warnings, f"sdc {mode}: {len(warnings)} warnings while the constraints were read")
    for line in warnings[:10]:
        print("      " + line)
    queries = [line for line in lines if line.startswith("queries ")]
    if not queries:
        report(False, f"sdc {mode}: no count of object queries")
    else:
        _, total, missing = queries[-1].split()
        report(int(total) > 0 and int(missing) == 0, f"sdc {mode}: {total} object queries, {missing} find nothing")
    for line in lines:
        if line.startswith("missing "):
            print("      " + line)
    finish(f"sdc check {mode}")


def main():
    commands = {"abstract": (check_abstract, 3), "gds": (check_gds, 2), "wrapper": (write_wrapper, 2),
                "constraints": (write_port_constraints, 2), "ports": (check_ports, 3), "sdc": (check_sdc, 2)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        raise SystemExit(__doc__)
    commands[sys.argv[1]][0](*sys.argv[2:])


if __name__ == "__main__":
    main()
