#!/usr/bin/env python3
# A 6 um clip from the middle of a layout, and beside it an M5 wire with one
# bend, which the deck's M5.AUX.3 must flag.

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
middle = top.dbbox().center()
window = db.DBox(middle.x - 3.0, middle.y - 3.0, middle.x + 3.0, middle.y + 3.0)
clip = layout.cell(layout.clip(top.cell_index(), window))
clip.name = f"{top.name}_bend"
m5 = layout.layer(50, 0)
x, y = window.left - 2.0, window.bottom
clip.shapes(m5).insert(db.DPolygon([db.DPoint(x, y), db.DPoint(x + 0.024, y), db.DPoint(x + 0.024, y + 1.0),
                                    db.DPoint(x + 0.5, y + 1.0), db.DPoint(x + 0.5, y + 1.024),
                                    db.DPoint(x, y + 1.024)]))
options = db.SaveLayoutOptions()
options.select_cell(clip.cell_index())
layout.write(sys.argv[2], options)
