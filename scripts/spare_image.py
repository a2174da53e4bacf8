"""Picture of the spare-cell fabric: rows, macros and the spare groups of a DEF, drawn with KLayout.

usage: $PYTHON_EXE scripts/spare_image.py LAYOUT.def IMAGE.png CELL.lef MACRO.lef ...

The rows are drawn grey, the macros light and each spare cell dark red, so that the picture shows where
the fabric stands in the channels and strips of the L.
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


def main():
    def_file, image = sys.argv[1], sys.argv[2]
    masters = sizes(sys.argv[3:])
    text = open(def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("fabric")
    rows_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    spare_layer = layout.layer(3, 0)
    outline_layer = layout.layer(4, 0)

    die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text).group(1)
    points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die)]
    if len(points) == 2:
        top.shapes(outline_layer).insert(db.Box(points[0], points[1]))
    else:
        top.shapes(outline_layer).insert(db.Polygon(points))

    site_width = int(0.46 * dbu)
    for x, y, count in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1", text, re.M):
        top.shapes(rows_layer).insert(db.Box(int(x), int(y), int(x) + int(count) * site_width, int(y) + int(2.72 * dbu)))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    groups = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         components, re.M):
        if master not in masters:
            continue
        width, height = masters[master]
        box = db.Box(int(x), int(y), int(x) + int(width * dbu), int(y) + int(height * dbu))
        if master.startswith("sky130_sram"):
            top.shapes(macro_layer).insert(box)
        elif name.startswith("spare_g"):
            top.shapes(spare_layer).insert(box)
            number = name.split("_")[1]
            groups[number] = groups.get(number, db.Box()) + box

    with tempfile.NamedTemporaryFile(suffix=".gds") as stream:
        layout.write(stream.name)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(stream.name, False)
        view.clear_layers()
        for source, fill, frame, pattern in [("1/0", 0xd8d8d8, 0xd8d8d8, 0), ("2/0", 0xf3d9b1, 0x9a7b4f, 0),
                                             ("3/0", 0xb00020, 0xb00020, 0), ("4/0", 0xffffff, 0x000000, 1)]:
            node = lay.LayerPropertiesNode()
            node.source = source
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = 1 if source != "3/0" else 3
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_fit()
        view.save_image(image, 1000, 760)
    print(f"spare image: {len(groups)} groups drawn into {image}")


if __name__ == "__main__":
    main()
