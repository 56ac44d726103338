# SRAM pin-edge registers of cfe

import odb

from common import BUILD, driver_of, fail, is_flop, log, open_design, plain_name, save, srams

# The floorplan's hard halo on each SRAM's pin side, and the cells that guard the pins
HALO_PINS = 40.0
ROW_HEIGHT = 3.78
EDGE_BUFFER = "sg13g2_buf_4"

tech, design = open_design(f"{BUILD}/3_1_global.odb")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
buffer_master = db.findMaster(EDGE_BUFFER)
if buffer_master is None:
    fail(f"no master {EDGE_BUFFER}")


def constant(net):
    driver = driver_of(net)
    return isinstance(driver, odb.dbITerm) and driver.getInst().getMaster().getName().startswith("sg13g2_tie")


def sram_loads(net):
    return {iterm.getInst().getName() for iterm in net.getITerms() if iterm.getInst().getMaster().isBlock()}


def move(inst, x, y):
    inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y))
    inst.setPlacementStatus("PLACED")


buffers = []
branches = []


def edge_buffer(x, y, name):
    buffer = odb.dbInst_create(block, buffer_master, name)
    move(buffer, x, y)
    buffers.append(buffer)
    return buffer


moved_flops = 0
for sram in srams(block):
    box = sram.getBBox()
    pins_north = sram.getOrient() == "MX"
    step = int(ROW_HEIGHT * dbu) * (1 if pins_north else -1)
    # First row outside the halo, then the rows beyond it
    first_row = box.yMax() + int(HALO_PINS * dbu) if pins_north else box.yMin() - int(HALO_PINS * dbu) + step
    name = plain_name(sram.getName()).replace(".", "_").replace("[", "_").replace("]", "")
    counts = {"read flops": 0, "input flops": 0, "input buffers": 0, "output buffers": 0}
    for iterm in sram.getITerms():
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if net is None or pin == "A_CLK" or net.getSigType() in ("POWER", "GROUND", "CLOCK") or constant(net):
            continue
        x = iterm.getBBox().xCenter()
        tag = pin.replace("[", "_").replace("]", "")

        # Put each read-data register beside its pin, and buffer whatever else the pin drives
        if iterm.isOutputSignal():
            others = []
            for load in net.getITerms():
                if load.getInst() == sram:
                    continue
                if is_flop(load.getInst()):
                    move(load.getInst(), x, first_row + step)
                    counts["read flops"] += 1
                else:
                    others.append(load)
            if others:
                buffer = edge_buffer(x, first_row, f"sram_edge_{name}_{tag}")
                branch = odb.dbNet_create(block, f"sram_edge_{name}_{tag}_out")
                branches.append(branch)
                buffer.findITerm("A").connect(net)
                buffer.findITerm("X").connect(branch)
                for load in others:
                    load.disconnect()
                    load.connect(branch)
                counts["output buffers"] += 1
            continue

        # Put each register that drives only this SRAM beside the pin edge, and drive the pin from a buffer there
        driver = driver_of(net)
        if isinstance(driver, odb.dbITerm) and is_flop(driver.getInst()) and sram_loads(net) == {sram.getName()}:
            move(driver.getInst(), x, first_row + 2 * step)
            counts["input flops"] += 1
        buffer = edge_buffer(x, first_row, f"sram_edge_{name}_{tag}")
        branch = odb.dbNet_create(block, f"sram_edge_{name}_{tag}_in")
        branches.append(branch)
        iterm.disconnect()
        iterm.connect(branch)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(branch)
        counts["input buffers"] += 1
    moved_flops += counts["read flops"] + counts["input flops"]
    log(f"{plain_name(sram.getName()):40s} " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

if not buffers or not moved_flops:
    fail("no SRAM pin found to guard")
log(f"SRAM edges: {moved_flops} registers moved, {len(buffers)} buffers added")

# Hold the short nets between the edge buffers and the SRAM pins, since timing repair would otherwise remove the
# buffers and put the pins back on long nets
design.evalTclString("global_connect")
for branch in branches:
    branch.setDoNotTouch(True)
save(design, f"{BUILD}/3_1_sram_edge.odb")
