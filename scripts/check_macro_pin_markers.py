#!/usr/bin/env python3
# The fakeram7_256x32 and fakeram7_128x64 abstracts draw their M4 supply pins
# 0.096 um tall, an even multiple of the minimum width, and the deck's M4.W.3
# flags them wherever a window covers one. The check passes only if every marker of the rule lies on
# a pin shape of a kit SRAM, placed in the partition and, for the top's
# markers, through the partition copies.

import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 0.0015


def fail(message):
    print(f"{Path(sys.argv[0]).stem}: FAIL, {message}")
    sys.exit(1)


def read_lef_macros(lef_files, layer):
    macros = {}
    for lef in lef_files:
        text = Path(lef).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                fail(f"{lef}: {name} has no SIZE")
            rects = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                current = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        current = words[1]
                    elif words[:1] == ["RECT"] and current == layer:
                        rects.append(tuple(float(value) for value in words[1:5]))
            macros[name] = (float(size.group(1)), float(size.group(2)), rects)
    return macros


def read_components(def_file, masters):
    text = Path(def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_file} has no UNITS line")
    scale = float(units.group(1))
    placed = []
    pattern = r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master in masters:
            placed.append((name, master, int(x) / scale, int(y) / scale, orient))
    return placed


def read_srams(lef_files, def_file, layer):
    macros = read_lef_macros(lef_files, layer)
    srams = read_components(def_file, macros)
    if not srams:
        fail(f"{def_file} places none of {' '.join(sorted(macros))}")
    return macros, srams


def place(rect, width, height, x, y, orient):
    x1, y1, x2, y2 = rect
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        fail(f"orientation {orient} is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", help="with --top-def, the partition's abstract")
    parser.add_argument("--partition-master", default="rbf_antenna")
    parser.add_argument("--top-def", help="without it, the markers are in the partition's own coordinates")
    args = parser.parse_args()

    if not Path(args.violations).is_file():
        fail(f"{args.violations} does not exist")
    macros, srams = read_srams(args.macro_lef, args.partition_def, args.layer)
    shapes = []
    for name, master, x, y, orient in srams:
        width, height, rects = macros[master]
        shapes += [place(rect, width, height, x, y, orient) for rect in rects]

    if args.top_def:
        if not args.partition_lef:
            fail("--top-def needs --partition-lef")
        partition = read_lef_macros([args.partition_lef], args.layer)
        if args.partition_master not in partition:
            fail(f"{args.partition_lef} has no macro {args.partition_master}")
        width, height, _ = partition[args.partition_master]
        copies = read_components(args.top_def, {args.partition_master})
        if not copies:
            fail(f"{args.top_def} places no {args.partition_master}")
        shapes = [place(shape, width, height, x, y, orient)
                  for _, _, x, y, orient in copies for shape in shapes]

    markers = []
    for number, line in enumerate(Path(args.violations).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            fail(f"{args.violations} line {number} is not 'rule x1 y1 x2 y2'")
        if words[0] == args.rule:
            markers.append(tuple(float(value) for value in words[1:]))

    def inside(marker, shape):
        return (marker[0] >= shape[0] - TOLERANCE and marker[1] >= shape[1] - TOLERANCE
                and marker[2] <= shape[2] + TOLERANCE and marker[3] <= shape[3] + TOLERANCE)

    off = [marker for marker in markers if not any(inside(marker, shape) for shape in shapes)]
    print(f"check_macro_pin_markers: {len(markers)} {args.rule} markers, {len(shapes)} {args.layer} pin shapes "
          f"of {len(srams)} SRAMs{' in each partition copy' if args.top_def else ' in the partition alone'}")
    for marker in off[:20]:
        print(f"  off the SRAM pins: {args.rule} {' '.join(f'{value:.3f}' for value in marker)}")
    if off:
        fail(f"{len(off)} of {len(markers)} {args.rule} markers lie off the SRAM pin shapes")
    print(f"check_macro_pin_markers: pass, every {args.rule} marker lies on an SRAM pin shape")


if __name__ == "__main__":
    main()
