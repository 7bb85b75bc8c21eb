#!/usr/bin/env python3
# Draws the pin shapes of a level's own cell on their metal layers.
#
# The DEF's pins reach the layout on the pin purpose (datatype 251) only. A
# wire that ends inside a pin then stops short of the pin's outer edge, and the
# wire of the level above, which joins the same pin from outside, can end
# inside it as well, so the two leave a gap between them on the pin's track
# (264 M4.S.2 markers at the partitions' edge pins in final-8's top).

import argparse
import sys

import klayout.db as db

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.layout)
    if len(layout.top_cells()) != 1:
        sys.exit(f"pin_metal: {args.layout} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()

    drawn = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        metal = layout.layer(number, 0)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon():
                top.shapes(metal).insert(shape.polygon)
                drawn += 1
    if drawn == 0:
        sys.exit(f"pin_metal: {top.name} in {args.layout} has no pin shapes")
    layout.write(args.layout)
    print(f"pin_metal: {drawn} pin shapes of {top.name} drawn on their metal layers")


if __name__ == "__main__":
    main()
