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


# One antenna diode straight across from each SRAM signal pin, whatever drives it, fixed here so that legalization
# places every other cell around it before the clock trees are built. The SRAM's own wire from an input pin to its
# gates takes up to 41% of the antenna limit, and a diode protects a gate only from the lowest metal that joins them,
# so a diode far from the pin leaves the wire between them charged. An output's diode stands beside the gates that
# the output drives, since those were put across from the pin above. Each diode takes the nearest free sites to its
# pin in the first rows outside the pin halo, its pin A under the SRAM pin where the row has room, the cost being the
# distance along the row plus the distance from the SRAM edge. Detailed placement joins each diode to the net on its
# pin, once the tie cells are in, and routing joins the clock pins' diodes, once the trees are built.
DIODE = "sg13g2_antennanp"
DIODE_ROWS = 6
DIODE_SEARCH_SITES = 40
diode_master = db.findMaster(DIODE)
if diode_master is None:
    fail(f"no master {DIODE}")
diode_width = diode_master.getWidth()
diode_pin_x = [(box.xMin() + box.xMax()) // 2 for mpin in diode_master.findMTerm("A").getMPins()
               for box in mpin.getGeometry()][-1]
rows = list(block.getRows())
band = DIODE_ROWS * rows[0].getSite().getHeight()
taken = {}


def site_free(row, x):
    return all(x >= end or start >= x + diode_width for start, end in taken.get(row.getName(), []))


diode_count = 0
diode_reach = 0
for sram in srams(block):
    box = sram.getBBox()
    keepouts = [blockage.getBBox() for blockage in block.getBlockages()
                if blockage.getBBox().xMin() <= box.xMin() and blockage.getBBox().yMin() <= box.yMin()
                and blockage.getBBox().xMax() >= box.xMax() and blockage.getBBox().yMax() >= box.yMax()]
    if not keepouts:
        fail(f"no placement blockage around {sram.getName()}")
    keepout = keepouts[-1]
    name = plain_name(sram.getName()).replace(".", "_").replace("[", "_").replace("]", "")
    for iterm in sram.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or not (iterm.isInputSignal()
                                                                          or iterm.isOutputSignal()):
            continue
        pin = iterm.getMTerm().getName()
        pin_x = iterm.getBBox().xCenter()
        south = 2 * iterm.getBBox().yCenter() < box.yMin() + box.yMax()
        edge = box.yMin() if south else box.yMax()
        best = None
        for row in rows:
            row_box = row.getBBox()
            if south and (row_box.yMax() > keepout.yMin() or row_box.yMin() < keepout.yMin() - band):
                continue
            if not south and (row_box.yMin() < keepout.yMax() or row_box.yMax() > keepout.yMax() + band):
                continue
            if not row_box.xMin() <= pin_x <= row_box.xMax():
                continue
            site = row.getSite().getWidth()
            origin = row.getOrigin()[0]
            x0 = origin + round((pin_x - diode_pin_x - origin) / site) * site
            rise = edge - row_box.yMax() if south else row_box.yMin() - edge
            for step in range(DIODE_SEARCH_SITES + 1):
                found = [x for x in (x0 - step * site, x0 + step * site)
                         if x >= row_box.xMin() and x + diode_width <= row_box.xMax() and site_free(row, x)]
                if found:
                    cost = abs(found[0] + diode_pin_x - pin_x) + rise
                    if best is None or cost < best[0]:
                        best = (cost, row, found[0])
                    break
        if best is None:
            fail(f"no free site outside the halo for a diode at {sram.getName()}/{pin}")
        cost, row, x = best
        taken.setdefault(row.getName(), []).append((x, x + diode_width))
        tag = pin.replace("[", "_").replace("]", "")
        diode = odb.dbInst_create(block, diode_master, f"sram_diode_{name}_{tag}")
        diode.setOrient(row.getOrient())
        diode.setLocation(x, row.getBBox().yMin())
        diode.setPlacementStatus("FIRM")
        odb.dbStringProperty_create(diode, "sram", sram.getName())
        odb.dbStringProperty_create(diode, "sram_pin", pin)
        diode_count += 1
        diode_reach = max(diode_reach, cost / dbu)
if not diode_count:
    fail("no SRAM pin found for a diode")
log(f"SRAM pins: {diode_count} diodes fixed across from the pins, each pin A within {diode_reach:.1f} um of its pin "
    "(across the halo and along the row)")

# Hold the short nets between the edge buffers and the SRAM pins, since timing repair would otherwise remove the
# buffers and put the pins back on long nets
design.evalTclString("global_connect")
for branch in branches:
    branch.setDoNotTouch(True)
save(design, f"{BUILD}/3_1_sram_edge.odb")
