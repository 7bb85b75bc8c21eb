#!/usr/bin/env python3
# The ASAP7 design rule manual sets the spacing of M1 to M3 and of M8 and M9
# by the lengths of the two facing edges, so a line end needs more room than
# a side. The flow's deck drops every marker that also touches an edge of
# another length class, which on a wire is nearly every line end, so these
# gaps are measured here on the whole layout.

import argparse
from pathlib import Path

import klayout.db as db

from check_macro_pin_markers import fail
from gds_layout import read_layout

GDS_LAYER = {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}
NONE = None

# rule, spacing (nm), length class of one edge, of the other (nm, lower bound
# included, upper bound excluded)
LOWER_RULES = [
    ("S.1", 18, (36.25, NONE), (36.25, NONE)),
    ("S.2", 25, (NONE, 36.25), (36.25, NONE)),
    ("S.3", 27, (24, 36.25), (24, 36.25)),
    ("S.4", 31, (NONE, 24), (NONE, 24)),
    ("S.5", 31, (24, 36.25), (NONE, 24)),
]
UPPER_RULES = [
    ("S.1", 40, (80, NONE), (80, NONE)),
    ("S.2", 43, (NONE, 80), (80, NONE)),
    ("S.3", 46, (NONE, 80), (NONE, 80)),
    ("S.4", 60, (60, 80), (NONE, NONE)),
    ("S.5", 80, (80, 120), (NONE, NONE)),
    ("S.6", 120, (120, 500), (NONE, NONE)),
    ("S.7", 500, (500, 1000), (NONE, NONE)),
    ("S.8", 1000, (1000, NONE), (NONE, NONE)),
]
CORNER_RULE = ("S.6", 20)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--layers", nargs="+", required=True, choices=sorted(GDS_LAYER))
    parser.add_argument("--output", required=True, help="one gap under its rule a line, in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--kit-layers", nargs="*", default=[], choices=sorted(GDS_LAYER))
    parser.add_argument("--kit-cells", default="*_ASAP7_75t_*", help="name pattern of the kit's cells")
    args = parser.parse_args()

    layout, top = read_layout(args.layout)

    def dbu(value_nm):
        return None if value_nm is None else int(round(value_nm / 1000 / layout.dbu))

    store = db.DeepShapeStore()
    store.threads = args.threads

    def measure(name, region):
        region.merge()
        edges = region.edges()

        def length_class(bounds):
            low, high = bounds
            if low is None and high is None:
                return edges
            return edges.with_length(dbu(low), dbu(high), False)

        measured = []
        rules = LOWER_RULES if name in ("M1", "M2", "M3") else UPPER_RULES
        for rule, spacing, first, second in rules:
            if first == second:
                pairs = length_class(first).space_check(dbu(spacing), False, db.Metrics.Projection)
            else:
                pairs = length_class(first).separation_check(length_class(second), dbu(spacing), False,
                                                             db.Metrics.Projection)
            pairs.flatten()
            measured.append((f"{name}.{rule}", spacing, list(pairs.each())))

        # corner to corner, where the two edges have no run in common
        if name in ("M1", "M2", "M3"):
            rule, spacing = CORNER_RULE
            euclidian = region.space_check(dbu(spacing), False, db.Metrics.Euclidian)
            facing = region.space_check(dbu(spacing), False, db.Metrics.Projection)
            corners = euclidian.not_interacting(facing.polygons(1))
            corners.flatten()
            measured.append((f"{name}.{rule}", spacing, list(corners.each())))
        return measured

    found, in_kit, summary = [], [], []
    for name in args.layers:
        index = layout.find_layer(GDS_LAYER[name], 0)
        if index is None:
            fail(f"{args.layout} has no {name} ({GDS_LAYER[name]}/0)")
        region = db.Region(top.begin_shapes_rec(index), store)
        if region.is_empty():
            fail(f"{args.layout} draws nothing on {name}")
        measured = measure(name, region)

        # A gap that the kit's cells show alone, inside a cell or between
        # abutting cells, is the kit's and is listed apart.
        kit = {}
        if name in args.kit_layers:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells(args.kit_cells)
            for rule, _, pairs in measure(name, db.Region(shapes, store)):
                kit[rule] = {str(pair) for pair in pairs}
        for rule, spacing, pairs in measured:
            own = [pair for pair in pairs if str(pair) not in kit.get(rule, ())]
            summary.append((rule, spacing, own, len(pairs) - len(own)))
            found += [(rule, pair) for pair in own]
            in_kit += [(rule, pair) for pair in pairs if str(pair) in kit.get(rule, ())]

    def write(path, gaps):
        lines = []
        for rule, pair in sorted(gaps, key=lambda item: (item[0], item[1].bbox().left, item[1].bbox().bottom)):
            box = pair.bbox().to_dtype(layout.dbu)
            lines.append(f"{rule} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f} "
                         f"{pair.distance() * layout.dbu * 1000:.1f}\n")
        partial = path.with_name(path.name + ".partial")
        partial.write_text("".join(lines))
        partial.replace(path)

    write(Path(args.output), found)
    if args.kit_layers:
        write(Path(args.output).with_suffix(".kit.txt"), in_kit)

    print(f"metal_spacing: {top.name}, layers {' '.join(args.layers)}"
          + (f", gaps of the kit's cells alone ({args.kit_cells}) on {' '.join(args.kit_layers)} listed apart"
             if args.kit_layers else ""))
    print(f"  {'rule':8s} {'min (nm)':>9s} {'gaps under':>11s} {'smallest (nm)':>14s} {'kit cells':>10s}")
    for rule, spacing, pairs, kit_count in summary:
        smallest = min((pair.distance() for pair in pairs), default=None)
        shown = "-" if smallest is None else f"{smallest * layout.dbu * 1000:.1f}"
        print(f"  {rule:8s} {spacing:9d} {len(pairs):11d} {shown:>14s} {kit_count:10d}")
    if found:
        fail(f"{len(found)} gaps under the rule, listed in {args.output}")
    print("metal_spacing: pass, no gap under its rule outside the kit's cells")


if __name__ == "__main__":
    main()
