#!/usr/bin/env python3
# Fill test layouts

import os
import sys

import klayout.db as db

folder = sys.argv[1] if len(sys.argv) > 1 else "build/fill/test"
os.makedirs(folder, exist_ok=True)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cfe")

# Draw a block cell with front-end layers and Metal1
block = layout.create_cell("block")
block.shapes(layout.layer(1, 0)).insert(db.DBox(0.0, 0.0, 100.0, 100.0))
block.shapes(layout.layer(5, 0)).insert(db.DBox(0.0, 0.0, 100.0, 100.0))
block.shapes(layout.layer(31, 0)).insert(db.DBox(0.0, 50.0, 100.0, 100.0))
block.shapes(layout.layer(8, 0)).insert(db.DBox(0.0, 0.0, 100.0, 40.0))
block.shapes(layout.layer(189, 4)).insert(db.DBox(0.0, 0.0, 100.0, 100.0))

# Place a 4 x 4 array of blocks, 40 % of the chip
for column in range(4):
    for row in range(4):
        top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(30.0 + 250.0 * column, 30.0 + 250.0 * row))))

# Route a few lines on the metals, one in the top cell and one in a child cell
route = layout.create_cell("route")
for layer in [10, 30, 50, 67]:
    index = layout.layer(layer, 0)
    for step in range(10):
        top.shapes(index).insert(db.DBox(0.0, 5.0 + 100.0 * step, 1000.0, 5.4 + 100.0 * step))
        route.shapes(index).insert(db.DBox(7.0 + 100.0 * step, 0.0, 7.4 + 100.0 * step, 1000.0))
top.insert(db.DCellInstArray(route.cell_index(), db.DTrans()))

# Leave a strap on TopMetal1 and the chip outline
top.shapes(layout.layer(126, 0)).insert(db.DBox(480.0, 0.0, 520.0, 1000.0))
top.shapes(layout.layer(189, 4)).insert(db.DBox(0.0, 0.0, 1000.0, 1000.0))

layout.write(os.path.join(folder, "small.gds"))

# Write a file that is no GDS
with open(os.path.join(folder, "garbage.gds"), "w") as garbage:
    garbage.write("not a layout\n")
print("test layouts written to %s" % folder)
