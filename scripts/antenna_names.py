# Name the instances that hold the gates of the strict antenna check's violations, run by scripts/antenna_check.py
#   openroad -python scripts/antenna_names.py DATABASE VIOLATIONS_JSON
# Each violation gets the instance whose outline holds its gate; for an SRAM, whose GDS gates have no pin in the
# database, the input pin nearest to the gate is given as a hint, with its net.

import json
import sys

import odb
from openroad import Design, Tech

database, violations_file = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
violations = json.load(open(violations_file))
insts = [(inst, inst.getBBox()) for inst in block.getInsts()]
for entry in violations:
    x, y = int(round(entry["x"] * dbu)), int(round(entry["y"] * dbu))
    holders = [inst for inst, box in insts if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()]
    if not holders:
        entry["instance"] = ""
        entry["master"] = "no instance"
        continue
    inst = holders[0]
    entry["instance"] = inst.getName()
    entry["master"] = inst.getMaster().getName()
    if inst.getMaster().isBlock():
        pins = []
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                box = iterm.getBBox()
                pins.append((abs(box.xCenter() - x) + abs(box.yCenter() - y), iterm))
        if pins:
            distance, iterm = min(pins, key=lambda pair: pair[0])
            entry["hint"] = (f"nearest input pin {iterm.getMTerm().getName()} ({distance / dbu:.0f} um), "
                             f"net {iterm.getNet().getName()}")
json.dump(violations, open(violations_file, "w"), indent=1)
print(f"antenna names: {len(violations)} violations named")
