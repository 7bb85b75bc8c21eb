#!/usr/bin/env python3
# Two M2 wires whose line ends stand 28 nm apart (31 nm asked), and a line
# end 22 nm from the side of a third wire (25 nm asked), drawn below the die's
# lower left corner, where nothing else is. The lines that the check must
# report go to the third file.

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
m2 = layout.layer(20, 0)
corner = top.dbbox()
x, y = round(corner.left) - 5.0, round(corner.bottom) - 5.0
for box in (db.DBox(x, y, x + 1.0, y + 0.018), db.DBox(x + 1.028, y, x + 2.0, y + 0.018),
            db.DBox(x + 3.0, y, x + 4.0, y + 0.018), db.DBox(x + 4.022, y - 0.5, x + 4.1, y + 0.5)):
    top.shapes(m2).insert(box)
layout.write(sys.argv[2])
with open(sys.argv[3], "w") as expected:
    expected.write(f"M2.S.4 {x + 1.0:.4f} {y:.4f} {x + 1.028:.4f} {y + 0.018:.4f} 28.0\n")
    expected.write(f"M2.S.2 {x + 4.0:.4f} {y:.4f} {x + 4.022:.4f} {y + 0.018:.4f} 22.0\n")
