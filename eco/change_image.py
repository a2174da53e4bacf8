"""Picture of a metal-only change: the spare cells that it uses and the nets that it routed, over the rows,
macros and the rest of the fabric of the change's DEF, drawn with KLayout.

usage: $PYTHON_EXE eco/change_image.py LAYOUT.def SPARES.txt NETS.txt IMAGE.png CELL.lef MACRO.lef ...

Rows are grey, macros light, unused spares pale red, the spares in use dark blue and the routed nets'
wires blue, drawn wider than they are so that they show at the scale of the block.
"""
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay


def sizes(lefs):
    found = {}
    for lef in lefs:
        text = open(lef).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                found[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return found


def wires(entry):
    """Yields the point lists of a routed net's segments."""
    for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        points = []
        x = y = None
        for px, py in re.findall(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", segment):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        if points:
            yield points


def main():
    def_file, spares_file, nets_file, image = sys.argv[1:5]
    masters = sizes(sys.argv[5:])
    used = {line.strip() for line in open(spares_file) if line.strip()}
    touched = {line.strip() for line in open(nets_file) if line.strip()}
    text = open(def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("change")
    rows_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    spare_layer = layout.layer(3, 0)
    outline_layer = layout.layer(4, 0)
    used_layer = layout.layer(5, 0)
    wire_layer = layout.layer(6, 0)

    die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text).group(1)
    points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die)]
    top.shapes(outline_layer).insert(db.Polygon(points) if len(points) > 2 else db.Box(points[0], points[1]))

    site_width = int(0.46 * dbu)
    for x, y, count in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1", text, re.M):
        top.shapes(rows_layer).insert(db.Box(int(x), int(y), int(x) + int(count) * site_width, int(y) + int(2.72 * dbu)))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = set()
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         components, re.M):
        if master not in masters:
            continue
        width, height = masters[master]
        box = db.Box(int(x), int(y), int(x) + int(width * dbu), int(y) + int(height * dbu))
        if master.startswith("sky130_sram"):
            top.shapes(macro_layer).insert(box)
        elif name in used:
            top.shapes(used_layer).insert(box.enlarged(int(4 * dbu)))
            found.add(name)
        elif name.startswith("spare_g"):
            top.shapes(spare_layer).insert(box)
    if found != used:
        sys.exit(f"change image: not in the DEF: {', '.join(sorted(used - found))}")

    nets = text[text.index("\nNETS"):text.index("END NETS")]
    drawn = set()
    for entry in re.split(r"\n\s*- ", nets)[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in touched:
            continue
        drawn.add(name)
        for path in wires(entry):
            if len(path) == 1:
                path = path * 2
            top.shapes(wire_layer).insert(db.Path([db.Point(x, y) for x, y in path], int(2 * dbu)))
    if drawn != touched:
        sys.exit(f"change image: nets not in the DEF: {', '.join(sorted(touched - drawn))}")

    with tempfile.NamedTemporaryFile(suffix=".gds") as stream:
        layout.write(stream.name)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(stream.name, False)
        view.clear_layers()
        for source, fill, frame, pattern, width in [
                ("1/0", 0xd8d8d8, 0xd8d8d8, 0, 1), ("2/0", 0xf3d9b1, 0x9a7b4f, 0, 1),
                ("3/0", 0xe8a0a8, 0xe8a0a8, 0, 1), ("4/0", 0xffffff, 0x000000, 1, 1),
                ("6/0", 0x1f5fbf, 0x1f5fbf, 0, 1), ("5/0", 0x0a1a60, 0x0a1a60, 0, 2)]:
            node = lay.LayerPropertiesNode()
            node.source = source
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_fit()
        view.save_image(image, 1000, 760)
    print(f"change image: {len(found)} spares and {len(drawn)} nets drawn into {image}")


if __name__ == "__main__":
    main()
