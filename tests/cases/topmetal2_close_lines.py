# two 6 um TopMetal2 lines 4 um apart over 80 um, near the middle of the die and 6 um clear of any other
# TopMetal2
import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["GDS"])
top = layout.top_cell()
layer = layout.layer(134, 0)
metal = db.Region(top.begin_shapes_rec(layer))
um = int(round(1.0 / layout.dbu))
centre = top.bbox().center()

def pair(x, y, across):
    lines = db.Region()
    for offset in (0, 10 * um):
        if across:
            lines.insert(db.Box(x, y + offset, x + 80 * um, y + offset + 6 * um))
        else:
            lines.insert(db.Box(x + offset, y, x + offset + 6 * um, y + 80 * um))
    return lines


places = ((centre.x + step * um, centre.y + step * um, across) for step in range(500) for across in (True, False))
for x, y, across in places:
    lines = pair(x, y, across)
    if metal.interacting(lines.sized(6 * um)).is_empty():
        top.shapes(layer).insert(lines)
        break
else:
    raise SystemExit("no free place for the lines")
layout.write(os.environ["CASE_GDS"])
