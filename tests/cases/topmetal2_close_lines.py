# two 6 um TopMetal2 lines 4 um apart over 80 um, near the middle of the die. Every other TopMetal2 shape
# within 6 um of them is cut away first, since the straps and the fill leave no free place of that size.
import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["GDS"])
top = layout.top_cell()
layer = layout.layer(134, 0)
um = int(round(1.0 / layout.dbu))
centre = top.bbox().center()

lines = db.Region()
for offset in (0, 10 * um):
    lines.insert(db.Box(centre.x, centre.y + offset, centre.x + 80 * um, centre.y + offset + 6 * um))
window = db.Region(lines.bbox()).sized(6 * um)

# the shapes near the lines are taken out flat into the top cell, less the window
near = db.Region(top.begin_shapes_rec_touching(layer, window.bbox()))
if near.is_empty():
    raise SystemExit("no TopMetal2 near the middle of the die: not a routed GDS")
flat = db.Region(top.begin_shapes_rec(layer))
for index in range(layout.cells()):
    layout.cell(index).shapes(layer).clear()
top.shapes(layer).insert(flat - window)
top.shapes(layer).insert(lines)
layout.write(os.environ["CASE_GDS"])
