# Bad databases for the floorplan check

import os
import sys

import odb
from openroad import Design, Tech

source, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)


def load():
    design = Design(Tech())
    design.readDb(source)
    return design, design.getBlock()


def sram(block, prefix):
    return next(inst for inst in block.getInsts() if inst.getName().replace("\\", "").startswith(prefix)
                and inst.getMaster().isBlock())


# Turn copy 4 in row B back to R0
design, block = load()
inst = sram(block, "g_lane[4].")
x, y = inst.getLocation()
inst.setOrient("R0")
inst.setLocation(x, y)
design.writeDb(f"{folder}/turned_sram.odb")
print("wrote turned_sram.odb: copy 4 in R0")

# Swap two south pins
design, block = load()
first = block.findBTerm("smp_i[0]").getBPins()[0]
second = block.findBTerm("rpt_data[0]").getBPins()[0]
boxes = [(pin, pin.getBoxes()[0]) for pin in (first, second)]
shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for _, box in boxes]
for (pin, box), shape in zip(boxes, reversed(shapes)):
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, *shape)
design.writeDb(f"{folder}/moved_pin.odb")
print("wrote moved_pin.odb: smp_i[0] and rpt_data[0] swapped")

# Put one cell into the pin-edge halo of copy 0
design, block = load()
box = sram(block, "g_lane[0].").getBBox()
cell = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_inv_1")
cell.setLocation(box.xMin() + 10000, box.yMin() - 20000)
design.writeDb(f"{folder}/cell_in_halo.odb")
print(f"wrote cell_in_halo.odb: {cell.getName()} below copy 0")

# Cut chain 3 after its first flop
design, block = load()
net = block.findBTerm("scan_in[3]").getNet()
first = next(iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "SCD")
following = [iterm for iterm in first.findITerm("Q").getNet().getITerms() if iterm.getMTerm().getName() == "SCD"]
for iterm in following:
    iterm.disconnect()
    iterm.connect(iterm.getInst().findITerm("Q").getNet())
design.writeDb(f"{folder}/broken_chain.odb")
print("wrote broken_chain.odb: chain 3 cut after its first flop")
