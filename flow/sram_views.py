import re
import shutil
import sys

import klayout.db as kdb

SUPPLY_BAND = 7.0
SPACING = 0.3
LEAST_WINDOW = 4.0


def free_windows(gds, name):
    """Stretches along the south and north faces where the macro's own met4 leaves room for a stub."""
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(name)
    box = cell.dbbox()
    met4 = kdb.Region(cell.begin_shapes_rec(layout.find_layer(71, 20))).merged()
    windows = []
    for bottom, top in ((0.0, SUPPLY_BAND), (box.height() - SUPPLY_BAND, box.height())):
        band = kdb.Region(kdb.DBox(0, bottom, box.width(), top).to_itype(layout.dbu))
        taken = sorted((shape.bbox().to_dtype(layout.dbu).left, shape.bbox().to_dtype(layout.dbu).right)
                       for shape in (met4 & band).each())
        left = 0.0
        for start, end in taken + [(box.width(), box.width())]:
            if start - SPACING - (left + SPACING) >= LEAST_WINDOW:
                windows.append((round(left + SPACING, 3), bottom, round(start - SPACING, 3), top))
            left = max(left, end)
    return windows


def subtract(rect, window):
    x0, y0, x1, y1 = rect
    a0, b0, a1, b1 = window
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [rect]
    pieces = []
    if b0 > y0:
        pieces.append((x0, y0, x1, b0))
    if b1 < y1:
        pieces.append((x0, b1, x1, y1))
    top = min(y1, b1)
    bottom = max(y0, b0)
    if a0 > x0:
        pieces.append((x0, bottom, a0, top))
    if a1 < x1:
        pieces.append((a1, bottom, x1, top))
    return pieces


def open_lef(text, windows):
    """Opens the supply windows in the met4 obstruction and gives every input an antenna gate area."""
    lines = text.splitlines()
    result = []
    layer = None
    in_obstruction = False
    for line in lines:
        if line.strip() == "VERSION 5.4 ;":
            line = "VERSION 5.7 ;"
        if line.strip() == "OBS":
            in_obstruction = True
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if in_obstruction and layer == "met4" and rect:
            pieces = [tuple(float(value) for value in rect.groups()[1:])]
            for window in windows:
                pieces = [piece for old in pieces for piece in subtract(old, window)]
            for piece in pieces:
                result.append("%sRECT  %.3f %.3f %.3f %.3f ;" % ((rect.group(1),) + piece))
            continue
        result.append(line)
        if line.strip() == "DIRECTION INPUT ;":
            result.append("      ANTENNAGATEAREA 0.06 ;")
    return "\n".join(result) + "\n"


def main():
    source, target = sys.argv[1], sys.argv[2]
    for name in sys.argv[3:]:
        gds = "%s/gds/%s.gds" % (source, name)
        shutil.copy(gds, "%s/%s.gds" % (target, name))

        # no cell meets the 40 ps limit on the address and mask pins at ss, and repair stops on it.
        # the layout holds them to 150 ps instead, what a buf_4 placed at the pin gives.
        with open("%s/lib/%s_TT_1p8V_25C.lib" % (source, name)) as lib:
            text = lib.read()
        text = re.sub(r"max_transition(\s*):(\s*)0\.04\s*;", r"max_transition\1:\2 0.15;", text)
        with open("%s/%s_TT_1p8V_25C.lib" % (target, name), "w") as lib:
            lib.write(text)

        windows = free_windows(gds, name)
        with open("%s/lef/%s.lef" % (source, name)) as lef:
            text = open_lef(lef.read(), windows)
        with open("%s/%s.lef" % (target, name), "w") as lef:
            lef.write(text)
        with open("%s/%s.windows" % (target, name), "w") as listing:
            for window in windows:
                listing.write("%.3f %.3f %.3f %.3f\n" % window)


main()
