import sys

import klayout.db as kdb

# li1, met1 to met5: pin shapes on datatype 16, drawn metal on 20
LAYERS = (67, 68, 69, 70, 71, 72)
PIN = 16
DRAWING = 20


def main():
    source, target = sys.argv[1], sys.argv[2]
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()

    # the stream has pins on datatype 16 alone, and the wires stop short of them
    copied = 0
    for layer in LAYERS:
        pin = layout.find_layer(layer, PIN)
        if pin is None:
            continue
        drawing = layout.layer(layer, DRAWING)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    layout.write(target)
    print("pin shapes copied to drawing: %d" % copied)


main()
