#!/usr/bin/env python3
# In deep mode KLayout reports a marker once in the cell where it was found,
# with one example reference, so every marker is placed here through every
# instance of its cell in the layout, of the cell variant's orientation.

import argparse
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

from check_macro_pin_markers import fail
from gds_layout import read_layout


def rule_name(category):
    # Some outputs of the ASAP7 deck lack the comma between name and
    # description, so the name runs into the description, and one (M1.S.2)
    # has a blank name. The rule is the first word, taken once.
    text = category.name() if category.name().strip() else category.description
    word = text.split()[0] if text.split() else ""
    half = len(word) // 2
    if word and word[:half] == word[half:]:
        word = word[:half]
    if not word:
        fail(f"category {category.rdb_id()} has neither name nor description")
    return word


def orientation(trans):
    return (round(trans.angle) % 360, trans.is_mirror(), round(trans.mag, 6))


def placements(layout, top, names):
    found = {name: [] for name in names}
    iterator = db.RecursiveInstanceIterator(layout, top)
    while not iterator.at_end():
        name = iterator.inst_cell().name
        if name in found:
            found[name].append(iterator.dtrans() * iterator.inst_dtrans())
        iterator.next()
    return found


def value_box(value):
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--rule", action="append", default=[], help="a rule that the report must hold")
    parser.add_argument("--windows", help="keep only the markers that touch these footprints")
    args = parser.parse_args()

    for path in (args.report, args.layout):
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    report = rdb.ReportDatabase("drc")
    try:
        report.load(args.report)
    except Exception as error:
        fail(f"{args.report} cannot be read: {error}")
    layout, top = read_layout(args.layout)
    if report.top_cell_name != top.name:
        fail(f"{args.report} is for '{report.top_cell_name}', the layout for '{top.name}'")

    rules = {category.rdb_id(): rule_name(category) for category in report.each_category()}
    missing = [rule for rule in args.rule if rule not in rules.values()]
    if missing:
        fail(f"{args.report} has no category {' '.join(missing)}, so the deck did not check it")

    cells = {cell.rdb_id(): cell for cell in report.each_cell()}
    names = {cell.name() for cell in cells.values() if cell.name() != top.name}
    placed = placements(layout, top, names)

    transforms = {}
    for cell_id, cell in cells.items():
        if cell.name() == top.name:
            transforms[cell_id] = [db.DCplxTrans()]
            continue
        if cell.name() not in placed or not placed[cell.name()]:
            fail(f"cell {cell.qname()} of the report is not placed in {args.layout}")
        every = placed[cell.name()]
        if cell.variant():
            try:
                wanted = orientation(db.DCplxTrans.from_s(cell.variant()))
            except Exception:
                fail(f"variant '{cell.variant()}' of cell {cell.name()} cannot be read")
            every = [trans for trans in every if orientation(trans) == wanted]
            if not every:
                fail(f"no instance of {cell.name()} has the variant's orientation {cell.variant()}")
        transforms[cell_id] = every

    markers = []
    for item in report.each_item():
        if item.category_id() not in rules or item.cell_id() not in transforms:
            fail(f"an item of {args.report} has an unknown category or cell")
        boxes = [box for box in (value_box(value) for value in item.each_value()) if box is not None]
        if not boxes:
            fail(f"an item of rule {rules[item.category_id()]} has no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        for trans in transforms[item.cell_id()]:
            placed_box = trans * box
            markers.append((rules[item.category_id()], placed_box.left, placed_box.bottom,
                            placed_box.right, placed_box.top))

    left_out = 0
    if args.windows:
        footprints = [tuple(float(value) for value in line.split()[2:6])
                      for line in Path(args.windows).read_text().splitlines()]
        if not footprints or any(len(footprint) != 4 for footprint in footprints):
            fail(f"{args.windows} is not a list of 'name master x0 y0 x1 y1'")
        kept = [marker for marker in markers
                if any(marker[1] <= x1 and marker[3] >= x0 and marker[2] <= y1 and marker[4] >= y0
                       for x0, y0, x1, y1 in footprints)]
        left_out = len(markers) - len(kept)
        markers = kept

    markers.sort()
    output = Path(args.output)
    partial = output.with_name(output.name + ".partial")
    partial.write_text("".join(f"{rule} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n"
                               for rule, x0, y0, x1, y1 in markers))
    partial.replace(output)

    counts = Counter(marker[0] for marker in markers)
    print(f"drc_markers: {len(markers)} markers from {report.num_items()} report items, "
          f"{len(rules)} rules checked, {len(counts)} with markers"
          f"{f', {left_out} in the clip margins left out' if args.windows else ''}")
    for rule, count in sorted(counts.items()):
        print(f"  {rule:24s} {count}")


if __name__ == "__main__":
    main()
