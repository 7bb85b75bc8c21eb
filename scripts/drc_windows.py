#!/usr/bin/env python3
# The clip reaches MARGIN beyond each SRAM, farther than any rule of the deck
# but the 30 um latch-up rule, so that a clip edge cannot make a marker on the
# SRAM itself. Windows whose clips overlap are clipped as one.

import argparse
import re
from pathlib import Path

import klayout.db as db

from check_macro_pin_markers import fail, place, read_srams
from gds_layout import read_layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--output", required=True, help="the clipped layout")
    parser.add_argument("--windows", required=True, help="one SRAM footprint a line, in um")
    args = parser.parse_args()

    macros, srams = read_srams(args.macro_lef, args.def_file, "M4")

    footprints = []
    for name, master, x, y, orient in srams:
        width, height, _ = macros[master]
        footprints.append((name, master, place((0, 0, width, height), width, height, x, y, orient)))

    clips = []
    for _, _, (x0, y0, x1, y1) in footprints:
        clips.append(db.DBox(x0, y0, x1, y1).enlarged(args.margin, args.margin))
    merged = True
    while merged:
        merged = False
        for first in range(len(clips)):
            for second in range(first + 1, len(clips)):
                if clips[first].overlaps(clips[second]):
                    clips[first] += clips.pop(second)
                    merged = True
                    break
            if merged:
                break

    layout, top = read_layout(args.layout)
    design = re.search(r"^DESIGN (\S+) ;", Path(args.def_file).read_text(), re.M)
    if not design or design.group(1) != top.name:
        fail(f"{args.layout} holds '{top.name}', which {args.def_file} does not describe")
    pieces = layout.multi_clip(top.cell_index(), [clip.to_itype(layout.dbu) for clip in clips])
    windows = layout.create_cell(f"{top.name}_windows")
    for piece in pieces:
        windows.insert(db.CellInstArray(piece, db.Trans()))
    options = db.SaveLayoutOptions()
    options.select_cell(windows.cell_index())
    layout.write(args.output, options)

    Path(args.windows).write_text("".join(f"{name} {master} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n"
                                          for name, master, (x0, y0, x1, y1) in footprints))
    print(f"drc_windows: {len(footprints)} SRAMs in {len(clips)} clips, "
          f"{sum(clip.area() for clip in clips):.0f} um2 of {top.dbbox().area():.0f} um2")
    for clip in clips:
        print(f"  clip {clip.left:.3f} {clip.bottom:.3f} {clip.right:.3f} {clip.top:.3f}")


if __name__ == "__main__":
    main()
