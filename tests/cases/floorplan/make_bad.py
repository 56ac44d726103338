# Bad databases for the floorplan check, one case a run

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

source, folder, case = sys.argv[1], sys.argv[2], sys.argv[3]
os.makedirs(folder, exist_ok=True)
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def spares(prefix):
    return [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]


def is_flop(inst):
    return inst.getMaster().getName().startswith(("sg13g2_df", "sg13g2_sdf"))


def is_tie(inst):
    return inst.getMaster().getName().startswith("sg13g2_tie")


def remove(members):
    # Spare gates and their tie nets are held against the resizer, so release them first
    for inst in members:
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        odb.dbInst_destroy(inst)


def shift(members, distance):
    for inst in members:
        x, y = inst.getLocation()
        inst.setLocation(x + int(distance * dbu), y)
    return len(members)


GRID_GATES = [("sg13g2_mux2_1", 2), ("sg13g2_xor2_1", 1), ("sg13g2_nor2_1", 2), ("sg13g2_nand2_1", 2), ("sg13g2_inv_1", 2),
              ("sg13g2_a21oi_1", 1)]


def fill_in_grid():
    """Add the gates of a grid group on each free point of the spares stage's grid that holds no group"""
    report = open(os.path.join(os.path.dirname(source), "reports", "spares.txt")).readline()
    taken, columns, rows = (int(value) for value in re.search(r"\((\d+) on a (\d+) x (\d+) grid\)", report).groups())
    core = block.getCoreArea()
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    free = []
    for row in range(rows):
        for column in range(columns):
            x = core.xMin() + (2 * column + 1) * core.dx() // (2 * columns)
            y = core.yMin() + (2 * row + 1) * core.dy() // (2 * rows)
            blocked = any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in hard)
            in_row = any(r.getBBox().xMin() <= x <= r.getBBox().xMax() and r.getBBox().yMin() <= y <= r.getBBox().yMax()
                         for r in block.getRows())
            if in_row and not blocked:
                free.append((x, y))
    # The spares stage takes the free points in this order from the south, so the ones after its count are empty
    for index, (x, y) in enumerate(free[taken:]):
        gates = [(cell, number) for cell, count in GRID_GATES for number in range(count)]
        for position, (cell, number) in enumerate(gates):
            inst = odb.dbInst_create(block, tech.getDB().findMaster(cell), f"spare_grid_{taken + index}_{cell[7:]}_{number}")
            inst.setLocation(x + (position % 4) * 4000, y + (position // 4) * 3780)
            inst.setPlacementStatus("PLACED")
    return len(free) - taken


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
elif case == "spare_group_gone":
    # Delete the gates of one grid group, leaving its flop and ties
    gates = [inst for inst in spares("spare_grid_40_") if not is_flop(inst) and not is_tie(inst)]
    remove(gates)
    note = f"{len(gates)} gates of spare_grid_40 deleted"
elif case == "spare_share_low":
    # Delete the gates of every odd grid group
    gates = [inst for inst in spares("spare_grid_") if int(inst.getName().split("_")[2]) % 2 == 1
             and not is_flop(inst) and not is_tie(inst)]
    remove(gates)
    note = f"{len(gates)} gates of the odd grid groups deleted"
elif case == "compare_far":
    # Move the compare group 500 um west, still in the lane band
    note = f"{shift(spares('spare_compare_'), -500)} cells of spare_compare moved 500 um west"
elif case == "compare_short":
    # Delete one of the compare group's 16 multiplexers
    remove([block.findInst("spare_compare_mux2_1_15")])
    note = "spare_compare_mux2_1_15 deleted"
elif case == "ring_far":
    # Move the ring group 500 um east, still in the hub band
    note = f"{shift(spares('spare_ring_'), 500)} cells of spare_ring moved 500 um east"
elif case == "ring_on_core_clock":
    # Hang both ring spare flops on the compare group's core_clk leaf
    leaf = block.findInst("spare_compare_flop_core_0").findITerm("CLK").getNet()
    for inst in spares("spare_ring_flop_"):
        inst.findITerm("CLK").disconnect()
        inst.findITerm("CLK").connect(leaf)
    note = f"ring spare flops on {leaf.getName()}"
elif case == "grid_filled_in":
    # Put the gates of a grid group on every free grid point that the spares stage left empty
    note = f"{fill_in_grid()} grid groups of gates added on the spare grid"
elif case == "grid_gap":
    # Move the grid groups out of the south-west corner, 900 um east along the hub band
    core = block.getCoreArea()
    moved = []
    for index in range(1000):
        members = spares(f"spare_grid_{index}_")
        if members and all(inst.getLocation()[0] < core.xMin() + 450 * dbu and inst.getLocation()[1] < core.yMin() + 350 * dbu
                           for inst in members):
            shift(members, 900)
            moved.append(index)
    note = f"grid groups {moved} moved 900 um east"
elif case == "spare_on_clock_port":
    # Put one buffer under each clock port, so that even a placed database has a tree, then hang a spare flop on the port net
    for port in ("core_clk", "ring_clk"):
        net = block.findBTerm(port).getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        buffer = odb.dbInst_create(block, tech.getDB().findMaster("sg13g2_buf_16"), f"clkbuf_bad_{port}")
        branch = odb.dbNet_create(block, f"clknet_bad_{port}")
        branch.setSigType("CLOCK")
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(branch)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(branch)
        buffer.setLocation(*loads[0].getInst().getLocation())
        buffer.setPlacementStatus("PLACED")
    flop = block.findInst("spare_compare_flop_core_0")
    flop.findITerm("CLK").disconnect()
    flop.findITerm("CLK").connect(block.findBTerm("core_clk").getNet())
    note = "a buffer under each clock port, spare_compare_flop_core_0 on the core_clk port net"
elif case == "spare_off_chain":
    # Take the first spare flop of chain 0 out of the chain, its scan input holding its own output
    chains = json.load(open(os.path.join(os.path.dirname(source), "scan_chains.json")))
    flop = block.findInst(next(name for name in chains[0]["flops"] if name.startswith("spare_")))
    scan_data = flop.findITerm("SCD")
    upstream = scan_data.getNet()
    output = flop.findITerm("Q").getNet()
    for iterm in list(output.getITerms()):
        if iterm.isInputSignal():
            iterm.disconnect()
            iterm.connect(upstream)
    scan_data.disconnect()
    scan_data.connect(output)
    note = f"{flop.getName()} taken out of chain 0"
elif case == "filled":
    # Fill every free site and add four unconnected diodes, none of which may count as logic
    cell = block.findInst("spare_grid_0_inv_1_0")
    for index in range(4):
        diode = odb.dbInst_create(block, tech.getDB().findMaster("sg13g2_antennanp"), f"sram_diode_bad_{index}")
        diode.setLocation(*cell.getLocation())
        diode.setPlacementStatus("PLACED")
    design.evalTclString("filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}")
    note = "rows filled, four diodes added"
else:
    sys.exit(f"error: unknown case {case}")

design.writeDb(f"{folder}/{case}.odb")
print(f"wrote {folder}/{case}.odb: {note}")
