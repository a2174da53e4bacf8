"""Layer-by-layer XOR of the base's GDS and a metal-only change's GDS.

usage: $PYTHON_EXE scripts/gds_xor.py [--threads N] [--tile UM] BASE.gds CHANGE.gds RESULT.txt
"""
import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

# the layers a metal-only change may touch, in their drawing, pin and label purposes; via4 and met5
# belong to the chip
CHANGEABLE_LAYERS = {"mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"}
CHANGEABLE_PURPOSES = {"drawing", "pin", "label"}


def fail(message):
    print(f"FAIL  gds xor: {message}")
    sys.exit(2)


def layer_names():
    # the kit's KLayout layer properties name each pair as "met1.drawing - 68/20"
    properties = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.tech/klayout/tech/sky130A.lyp")
    if not os.path.isfile(properties):
        fail(f"no layer properties at {properties}, set PDK_ROOT")
    names = {}
    with open(properties) as stream:
        for match in re.finditer(r"<name>\s*(\S+) - (\d+)/(\d+)\s*</name>", stream.read()):
            names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
    if not names:
        fail(f"no layer names in {properties}")
    return names


def read(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def instance_key(layout, instance):
    array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
    return (layout.cell(instance.cell_index).name, str(instance.dcplx_trans), array)


def instances(layout, cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        found[instance_key(layout, instance)] += 1
    return found


def labels(texts):
    return collections.Counter((text.string, text.trans.disp.x, text.trans.disp.y) for text in texts.each())


def same_cell(base, base_cell, change, change_cell, keys):
    if instances(base, base_cell) != instances(change, change_cell):
        return False
    for key in keys:
        base_shapes = base_cell.shapes(base.layer(*key))
        change_shapes = change_cell.shapes(change.layer(*key))
        if base_shapes.size() == 0 and change_shapes.size() == 0:
            continue
        if not (db.Region(base_shapes) ^ db.Region(change_shapes)).is_empty():
            return False
        if labels(db.Texts(base_shapes)) != labels(db.Texts(change_shapes)):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0)
    parser.add_argument("base")
    parser.add_argument("change")
    parser.add_argument("result")
    arguments = parser.parse_args()
    start = time.time()

    names = layer_names()
    base, base_top = read(arguments.base)
    change, change_top = read(arguments.change)
    if abs(base.dbu - change.dbu) > 1e-9:
        fail(f"database units differ ({base.dbu} and {change.dbu} um)")
    if base_top.name != change_top.name:
        fail(f"top cells differ ({base_top.name} and {change_top.name})")
    keys = sorted({(info.layer, info.datatype) for layout in (base, change) for info in layout.layer_infos()})

    # cells below the top: one missing on a side or drawn differently is changed, with every cell above it
    changed = set()
    for name in {cell.name for layout in (base, change) for cell in layout.each_cell()} - {base_top.name}:
        base_cell = base.cell(name)
        change_cell = change.cell(name)
        if base_cell is None or change_cell is None or not same_cell(base, base_cell, change, change_cell, keys):
            changed.add(name)
    changed_below = set(changed)
    for layout in (base, change):
        for cell in layout.each_cell():
            if any(layout.cell(index).name in changed for index in cell.called_cells()):
                changed_below.add(cell.name)

    # a view of each top with its own shapes and only the instances the other top lacks: an instance of an
    # unchanged cell placed alike on both sides adds the same shapes to both and cancels in the XOR
    base_instances = instances(base, base_top)
    change_instances = instances(change, change_top)
    for key in list(base_instances):
        if key[0] in changed_below:
            continue
        common = min(base_instances[key], change_instances.get(key, 0))
        base_instances[key] -= common
        change_instances[key] -= common
    views = []
    for layout, top, unmatched in ((base, base_top, base_instances), (change, change_top, change_instances)):
        view = layout.create_cell("gds_xor_view")
        for key in keys:
            view.shapes(layout.layer(*key)).insert(top.shapes(layout.layer(*key)))
        for instance in top.each_inst():
            key = instance_key(layout, instance)
            if unmatched.get(key, 0) > 0:
                view.insert(instance.cell_inst)
                unmatched[key] -= 1
        views.append(view)
    moved_instances = sum(1 for instance in views[0].each_inst()) + sum(1 for instance in views[1].each_inst())

    # the views XORed tile by tile, each tile's result clipped to the tile
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    processor.frame = (base_top.bbox() + change_top.bbox()).to_dtype(base.dbu)
    candidates = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", base, views[0].cell_index(), base.layer(*key))
        processor.input(f"b{number}", change, views[1].cell_index(), change.layer(*key))
        candidates[key] = db.Region()
        processor.output(f"x{number}", candidates[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("gds xor")

    # where the views differ, the whole layouts are XORed again, since a shape of one view can lie
    # over a shape of a cancelled instance
    lines = []
    forbidden = []
    for key in keys:
        candidate = candidates[key].merged()
        region = db.Region()
        if not candidate.is_empty():
            near = candidate.sized(1)
            base_shapes = db.Region(db.RecursiveShapeIterator(base, base_top, base.layer(*key), near, False))
            change_shapes = db.Region(db.RecursiveShapeIterator(change, change_top, change.layer(*key), near, False))
            region = ((base_shapes ^ change_shapes) & candidate).merged()
        base_labels = labels(db.Texts(views[0].begin_shapes_rec(base.layer(*key))))
        change_labels = labels(db.Texts(views[1].begin_shapes_rec(change.layer(*key))))
        moved = sum(((base_labels - change_labels) + (change_labels - base_labels)).values())
        if region.is_empty() and moved == 0:
            continue
        name = names.get(key, "unnamed")
        layer, _, purpose = name.partition(".")
        line = f"{key[0]}/{key[1]} {name}  area {region.area() * base.dbu ** 2:.3f} um2 in {region.count()} polygons, {moved} labels"
        if not region.is_empty():
            box = region.bbox().to_dtype(base.dbu)
            line += f", within ({box.left:.2f} {box.bottom:.2f}) to ({box.right:.2f} {box.top:.2f}) um"
        lines.append(line)
        if layer not in CHANGEABLE_LAYERS or purpose not in CHANGEABLE_PURPOSES:
            forbidden.append(f"{name} {key[0]}/{key[1]}")

    for line in lines:
        print(f"differs  {line}")
    if changed:
        print(f"cells drawn differently or on one side only: {', '.join(sorted(changed)[:10])}"
              f"{' and more' if len(changed) > 10 else ''}")
    if forbidden:
        verdict = f"FAIL  gds xor: {len(forbidden)} of {len(lines)} differing layers lie outside mcon to met4: {', '.join(forbidden)}"
    else:
        verdict = f"PASS  gds xor: {len(lines)} of {len(keys)} layers differ, all between mcon and met4"
    print(verdict)
    print(f"gds xor: {len(keys)} layers, {len(changed)} cells changed, {moved_instances} instances unmatched, "
          f"{time.time() - start:.0f} s on {arguments.threads} threads in tiles of {arguments.tile:.0f} um")

    with open(arguments.result, "w") as stream:
        stream.write(f"{arguments.base} against {arguments.change}\n")
        for line in lines:
            stream.write(line + "\n")
        stream.write(verdict + "\n")
    sys.exit(1 if forbidden else 0)


if __name__ == "__main__":
    main()
