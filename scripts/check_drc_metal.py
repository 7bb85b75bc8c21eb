#!/usr/bin/env python3
# Judges the flow's deck run over a whole die's metal, M2 and up. A marker of
# any rule fails the check, except the rules below, which the flow breaks by
# construction and which are counted and printed. M4.W.3 is held to the kit
# SRAMs' pins by check_macro_pin_markers.py.

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TRACK_RULES = "tip-to-tip and run-length spacing between adjacent tracks, which the technology LEF gives the router only as an end-of-line keep-out"
GRID_VIAS = "the cuts of a supply grid via array, each narrower than the grid metal above it"
COUNTED = {
    **{f"M{layer}.S.{rule}": TRACK_RULES for layer in range(4, 8) for rule in (3, 4, 5)},
    **{f"V{layer}.M{layer + 1}.AUX.2": GRID_VIAS for layer in range(2, 8)},
    "M4.W.3": "the M4 supply pins of the kit's fakeram7 abstracts, 0.096 um tall",
}


def fail(message):
    print(f"check_drc_metal: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True, help="drc_markers.py output")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    path = Path(args.violations)
    if not path.is_file():
        fail(f"{path} does not exist")
    counts = Counter()
    first = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5 or not re.fullmatch(r"[A-Za-z0-9.\-]+", words[0]):
            fail(f"{path} line {number} is not 'rule x1 y1 x2 y2'")
        counts[words[0]] += 1
        first.setdefault(words[0], " ".join(words[1:]))

    broken = sorted(rule for rule in counts if rule not in COUNTED)
    print(f"check_drc_metal: {args.level}, {sum(counts.values())} markers of {len(counts)} rules")
    for rule in sorted(counts):
        verdict = "counted" if rule in COUNTED else "FAIL"
        print(f"  {rule:14s} {counts[rule]:8d}  {verdict:8s} first at {first[rule]}")
    for rule in sorted(set(counts) & set(COUNTED)):
        print(f"  {rule}: {COUNTED[rule]}")
    if broken:
        fail(f"{sum(counts[rule] for rule in broken)} markers of {' '.join(broken)} on {args.level}")
    print(f"check_drc_metal: pass, {args.level} breaks no rule beyond the counted ones")


if __name__ == "__main__":
    main()
