# Bad databases for the floorplan check, one case a run

import json
import os
import sys

import odb
from openroad import Design, Tech

source, folder, case = sys.argv[1], sys.argv[2], sys.argv[3]
os.makedirs(folder, exist_ok=True)
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def sram(prefix):
    return next(inst for inst in block.getInsts() if inst.getName().replace("\\", "").startswith(prefix)
                and inst.getMaster().isBlock())


if case == "turned_sram":
    # Turn the first copy of row B back to R0
    first_b = (int(os.environ["LANES"]) + 1) // 2
    inst = sram(f"g_lane[{first_b}].")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    note = f"copy {first_b} in R0"
elif case == "off_grid_sram":
    # Move copy 0 by 1 nm, off the manufacturing grid
    inst = sram("g_lane[0].")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + 1, y)
    inst.setPlacementStatus("FIRM")
    note = "copy 0 off the 5 nm grid"
elif case == "moved_pin":
    # Swap two south pins
    pins = [block.findBTerm(name).getBPins()[0] for name in ("smp_i[0]", "rpt_data[0]")]
    boxes = [pin.getBoxes()[0] for pin in pins]
    shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]
    for pin, box, shape in zip(pins, boxes, reversed(shapes)):
        odb.dbBox_destroy(box)
        odb.dbBox_create(pin, *shape)
    note = "smp_i[0] and rpt_data[0] swapped"
elif case == "cell_in_halo":
    # Put one inverter into the pin-edge halo of copy 0
    box = sram("g_lane[0].").getBBox()
    cell = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_inv_1")
    cell.setLocation(box.xMin() + 10000, box.yMin() - 20000)
    note = f"{cell.getName()} below copy 0"
elif case == "broken_chain":
    # Cut chain 3 before its tenth flop, which then shifts its own value
    chains = json.load(open(os.path.join(os.path.dirname(source), "scan_chains.json")))
    flop = block.findInst(chains[3]["flops"][9])
    scan_data = flop.findITerm("SCD")
    scan_data.disconnect()
    scan_data.connect(flop.findITerm("Q").getNet())
    note = f"chain 3 cut before {flop.getName()}"
elif case == "no_metal5_straps":
    # Remove the core grid's Metal5 straps beside the SRAMs
    srams = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    removed = 0
    for net in (block.findNet("VDD"), block.findNet("VSS")):
        for wire in net.getSWires():
            for shape in list(wire.getWires()):
                if shape.isVia() or shape.getTechLayer().getName() != "Metal5":
                    continue
                if not any(shape.xMin() < box.xMax() and box.xMin() < shape.xMax() and shape.yMin() < box.yMax()
                           and box.yMin() < shape.yMax() for box in srams):
                    odb.dbSBox_destroy(shape)
                    removed += 1
    note = f"{removed} Metal5 strap shapes removed"
else:
    sys.exit(f"error: unknown case {case}")

design.writeDb(f"{folder}/{case}.odb")
print(f"wrote {folder}/{case}.odb: {note}")
