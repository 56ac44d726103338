#!/usr/bin/env python3
# TopMetal2 test layouts

import os
import sys

import klayout.db as db

# GDS numbers of the kit's layers
TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)

# Lines on TopMetal2 as (x, y, width, length) in um, running north
CASES = {
    "empty": [],
    "close": [(0.0, 0.0, 10.0, 100.0), (13.0, 0.0, 2.5, 100.0)],
    "apart": [(0.0, 0.0, 10.0, 100.0), (16.0, 0.0, 2.5, 100.0)],
    "short_run": [(0.0, 0.0, 10.0, 100.0), (13.0, 80.0, 2.5, 40.0)],
    "narrow": [(0.0, 0.0, 4.0, 100.0), (7.0, 0.0, 4.0, 100.0)],
}

folder = sys.argv[1] if len(sys.argv) > 1 else "build/meas/tm2"
os.makedirs(folder, exist_ok=True)
for name, lines in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cfe")
    child = layout.create_cell("strap")
    topmetal1 = layout.layer(*TOPMETAL1)
    topmetal2 = layout.layer(*TOPMETAL2)

    # Draw a TopMetal1 strap in every case, which the check must ignore
    top.shapes(topmetal1).insert(db.DBox(-20.0, 0.0, -10.0, 100.0))

    # Put the first line in the top cell and the second in a placed child cell, to cover the hierarchy
    for index, (x, y, width, length) in enumerate(lines):
        box = db.DBox(x, y, x + width, y + length)
        if index == 0:
            top.shapes(topmetal2).insert(box)
        else:
            child.shapes(topmetal2).insert(box.moved(-5.0, -5.0))
            top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(5.0, 5.0)))
    path = os.path.join(folder, f"{name}.gds")
    layout.write(path)
    print(f"wrote {path}, {len(lines)} TopMetal2 lines")

# Write a file that is no GDS at all
path = os.path.join(folder, "garbage.gds")
with open(path, "w") as handle:
    handle.write("not a GDS stream\n")
print(f"wrote {path}, not a layout")
