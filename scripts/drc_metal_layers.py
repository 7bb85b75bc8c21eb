#!/usr/bin/env python3
# Keeps the routing metal and cuts of a layout, M2 and up, in its own
# hierarchy, so that the flow's deck can run over the whole die. With the
# cells' device layers and M1 left out, the deck's latch-up rule, which does
# not finish on a whole die, has nothing to read.

import argparse

from check_macro_pin_markers import fail
from gds_layout import read_layout

LAYERS = {"M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65,
          "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95, "Pad": 96}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--layers", nargs="+", required=True, choices=list(LAYERS))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout, top = read_layout(args.layout)

    kept = {LAYERS[name]: name for name in args.layers}
    drawn = set()
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype == 0 and info.layer in kept:
            if not top.begin_shapes_rec(index).at_end():
                drawn.add(kept[info.layer])
        else:
            layout.delete_layer(index)
    missing = [name for name in args.layers if name not in drawn]
    if missing:
        fail(f"{args.layout} draws nothing on {' '.join(missing)}")
    layout.write(args.output)
    print(f"drc_metal_layers: {top.name} with {' '.join(args.layers)} written to {args.output}")


if __name__ == "__main__":
    main()
