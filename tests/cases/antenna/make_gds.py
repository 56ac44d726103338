#!/usr/bin/env python3
# Antenna test layouts: one gate on a long Metal4 wire, with and without a diode, and the layer that joins it

import os
import sys

import klayout.db as db

# GDS numbers of the kit's layers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA3 = (49, 0)
METAL4 = (50, 0)
VIA4 = (66, 0)
METAL5 = (67, 0)

# The gate is 0.5 um of GatPoly across 0.4 um of Activ: 0.2 um2, about an SRAM input's gate area
GATE_AREA = 0.2
# A Metal4 wire of 0.2 um by 250 um: 50 um2, a ratio of 250 over the gate, against the limit of 200
LONG_WIRE = 250.0
# One via of each level, 0.19 um square, with metal around it
VIA = 0.19
PAD = 0.5
STACK = [(METAL1, VIA1), (METAL2, VIA2), (METAL3, VIA3), (METAL4, VIA4), (METAL5, None)]


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def stack(layout, cell, x, y, top):
    """A pad of each metal from Metal1 up to the level named top, joined by vias, centred at (x, y)"""
    for level, (metal, via) in enumerate(STACK):
        box(cell, layout.layer(*metal), x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
        if level == top or via is None:
            return
        box(cell, layout.layer(*via), x - VIA / 2, y - VIA / 2, x + VIA / 2, y + VIA / 2)


def gate(layout, cell):
    """A transistor gate with its poly contact at (0, 0), drawn in a cell of its own, as a standard cell holds it"""
    box(cell, layout.layer(*ACTIV), 1.0, -0.2, 2.0, 0.2)
    box(cell, layout.layer(*GATPOLY), -0.3, -0.3, 1.5, 0.3)
    box(cell, layout.layer(*CONT), -0.08, -0.08, 0.08, 0.08)
    box(cell, layout.layer(*METAL1), -PAD / 2, -PAD / 2, PAD / 2, PAD / 2)


def diode(layout, cell, x, y, top):
    """An n-type diode of 1 um2 with its contact at (x, y), joined up to the level named top"""
    box(cell, layout.layer(*ACTIV), x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(cell, layout.layer(*CONT), x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    stack(layout, cell, x, y, top)


# Each case: whether it has a diode, and the level (0 for Metal1 to 4 for Metal5) where the diode's branch
# meets the gate's; the long wire is always on Metal4 on the gate's side
CASES = {
    # A short wire, no diode: the ratio stays far below the limit
    "short": {"long": False, "diode": None},
    # The long wire and no diode: Metal4 breaks the limit
    "long": {"long": True, "diode": None},
    # The long wire, with a diode that Metal1 joins beside the gate: protected from Metal1 up
    "diode_metal1": {"long": True, "diode": 0},
    # The long wire, with a diode that only Metal5 joins: Metal4 is charged before the diode joins, which the
    # kit's own deck does not count
    "diode_metal5": {"long": True, "diode": 4},
}

folder = sys.argv[1] if len(sys.argv) > 1 else "build/meas/antenna"
os.makedirs(folder, exist_ok=True)
for name, case in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cfe")
    device = layout.create_cell("gate")
    gate(layout, device)
    top.insert(db.DCellInstArray(device.cell_index(), db.DTrans(0.0, 0.0)))
    metal4 = layout.layer(*METAL4)
    metal5 = layout.layer(*METAL5)

    # The gate's branch: a stack up to Metal4, then the wire on Metal4 running north
    stack(layout, top, 0.0, 0.0, 3)
    if case["long"]:
        box(top, metal4, -0.1, 0.0, 0.1, LONG_WIRE)

    join = case["diode"]
    if join == 0:
        # Metal1 from the gate's contact to the diode 3 um east
        diode(layout, top, 3.0, 0.0, 0)
        box(top, layout.layer(*METAL1), 0.0, -0.1, 3.0, 0.1)
    elif join == 4:
        # Metal5 from the top of the gate's stack to the diode's stack 10 um west, with nothing lower between
        stack(layout, top, 0.0, 0.0, 4)
        diode(layout, top, -10.0, 0.0, 4)
        box(top, metal5, -10.0, -0.2, 0.0, 0.2)
    path = os.path.join(folder, f"{name}.gds")
    layout.write(path)
    print(f"wrote {path}: {'long' if case['long'] else 'short'} wire, "
          f"{'no diode' if join is None else 'diode joined on level ' + str(join + 1)}")

# Write a layout with metal but no gate, which has nothing to check
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cfe")
box(top, layout.layer(*METAL4), -0.1, 0.0, 0.1, LONG_WIRE)
path = os.path.join(folder, "no_gate.gds")
layout.write(path)
print(f"wrote {path}: a Metal4 wire and no gate")

# Write a file that is no GDS at all
path = os.path.join(folder, "garbage.gds")
with open(path, "w") as handle:
    handle.write("not a GDS stream\n")
print(f"wrote {path}, not a layout")
