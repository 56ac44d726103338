# Spare cells of cfe

import math

import odb

from common import BUILD, domain_of, fail, is_flop, log, open_design, plain_name, save

SPARE_SHARE = 0.025
# Ties, repair buffers and the clock trees add about 19% to the cell area after global placement (run r10),
# and the share counts on the final cells
LATER_GROWTH = 1.19

# Contents of each group as (cell, count), with flops named by their clock
COMPARE_GROUP = [("sg13g2_mux2_1", 16), ("sg13g2_xor2_1", 4), ("sg13g2_nor2_1", 6), ("sg13g2_nand2_1", 3),
                 ("sg13g2_inv_1", 3), ("sg13g2_a21oi_1", 2), ("core_clk", 2)]
RING_GROUP = [("sg13g2_mux2_1", 4), ("sg13g2_xor2_1", 2), ("sg13g2_nor2_1", 4), ("sg13g2_nand2_1", 4),
              ("sg13g2_inv_1", 4), ("sg13g2_a21oi_1", 2), ("ring_clk", 2)]
GRID_GROUP = [("sg13g2_mux2_1", 2), ("sg13g2_xor2_1", 1), ("sg13g2_nor2_1", 2), ("sg13g2_nand2_1", 2),
              ("sg13g2_inv_1", 2), ("sg13g2_a21oi_1", 1), ("core_clk", 1)]
SPARE_FLOP = "sg13g2_sdfrbpq_1"

tech, design = open_design(f"{BUILD}/3_1_sram_edge.odb")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
scan_enable = block.findBTerm("scan_en").getNet()


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no master {name}")
    return found


def area_of(name):
    cell = master(SPARE_FLOP if name.endswith("_clk") else name)
    return cell.getWidth() * cell.getHeight() / dbu / dbu


# Flops of each clock with their clock nets, to hang the spare flops on existing leaves
flops = {"core_clk": [], "ring_clk": []}
cell_area = 0.0
for inst in block.getInsts():
    cell = inst.getMaster()
    if cell.isBlock():
        continue
    cell_area += cell.getWidth() * cell.getHeight() / dbu / dbu
    if is_flop(inst):
        domain = domain_of(inst)
        if domain in flops:
            flops[domain].append(inst)


def centroid(prefix):
    members = [inst for inst in flops["core_clk"] + flops["ring_clk"] if plain_name(inst.getName()).startswith(prefix)]
    if not members:
        fail(f"no flops under {prefix} to place its spare group beside")
    points = [inst.getLocation() for inst in members]
    return sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points), members


def nearest_clock(domain, x, y):
    best = min(flops[domain], key=lambda inst: (inst.getLocation()[0] - x) ** 2 + (inst.getLocation()[1] - y) ** 2)
    return best.findITerm("CLK").getNet()


def free_point(x, y):
    """True when the point lies in a row and outside every hard blockage"""
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            return False
    return any(row.getBBox().xMin() <= x <= row.getBBox().xMax() and row.getBBox().yMin() <= y <= row.getBBox().yMax()
               for row in block.getRows())


report = []
gates = []
held_nets = []


def add_group(name, contents, x, y, clock_net=None):
    tie_cell = odb.dbInst_create(block, master("sg13g2_tielo"), f"{name}_tie_low_cell")
    tie_net = odb.dbNet_create(block, f"{name}_tie_low")
    tie_cell.findITerm("L_LO").connect(tie_net)
    tie_high_cell = odb.dbInst_create(block, master("sg13g2_tiehi"), f"{name}_tie_high_cell")
    tie_high_net = odb.dbNet_create(block, f"{name}_tie_high")
    tie_high_cell.findITerm("L_HI").connect(tie_high_net)
    placed = [tie_cell, tie_high_cell]
    for cell_name, count in contents:
        for index in range(count):
            if cell_name.endswith("_clk"):
                inst = odb.dbInst_create(block, master(SPARE_FLOP), f"{name}_flop_{cell_name[:4]}_{index}")
                inst.findITerm("CLK").connect(clock_net or nearest_clock(cell_name, x, y))
                inst.findITerm("D").connect(tie_net)
                inst.findITerm("RESET_B").connect(tie_high_net)
                inst.findITerm("SCE").connect(scan_enable)
                output = odb.dbNet_create(block, f"{name}_flop_{cell_name[:4]}_{index}_q")
                inst.findITerm("Q").connect(output)
                inst.findITerm("SCD").connect(output)
            else:
                inst = odb.dbInst_create(block, master(cell_name), f"{name}_{cell_name[7:]}_{index}")
                for iterm in inst.getITerms():
                    if iterm.isInputSignal():
                        iterm.connect(tie_net)
                gates.append(inst)
            placed.append(inst)

    # Stack the group in a small square around its point, for detailed placement to legalize
    side = math.ceil(math.sqrt(len(placed)))
    for index, inst in enumerate(placed):
        inst.setLocation(x + (index % side) * 4000 - side * 2000, y + (index // side) * 3780 - side * 1890)
        inst.setPlacementStatus("PLACED")
    gates.extend([tie_cell, tie_high_cell])
    held_nets.extend([tie_net, tie_high_net])
    summary = ", ".join(f"{count} {cell[7:] if cell.startswith('sg13g2_') else cell + ' flop'}" for cell, count in contents)
    clock_names = sorted({inst.findITerm("CLK").getNet().getName() for inst in placed if inst.findITerm("CLK")})
    report.append(f"{name:18s} at ({x / dbu:7.1f}, {y / dbu:7.1f}) um: {summary}; flops on {', '.join(clock_names)}")
    return sum(area_of(cell) * count for cell, count in contents)


# Dense groups beside the winner compare and the ring registers
# Their flops share the clock leaf of the unit's own registers, which no lane gate stops
budget = SPARE_SHARE * LATER_GROWTH * cell_area
x, y, members = centroid("u_winner.")
spent = add_group("spare_compare", COMPARE_GROUP, x, y, members[0].findITerm("CLK").getNet())
x, y, members = centroid("u_ring.")
spent += add_group("spare_ring", RING_GROUP, x, y, members[0].findITerm("CLK").getNet())

# Spread the rest on a grid over the free rows, with the core's aspect ratio
group_area = sum(area_of(cell) * count for cell, count in GRID_GROUP)
wanted = max(0, math.ceil((budget - spent) / group_area))
columns = max(1, round(math.sqrt(wanted * core.dx() / core.dy())))
rows = max(1, math.ceil(wanted / columns))
points = []
while len(points) < wanted:
    points = []
    for row in range(rows):
        for column in range(columns):
            x = core.xMin() + (2 * column + 1) * core.dx() // (2 * columns)
            y = core.yMin() + (2 * row + 1) * core.dy() // (2 * rows)
            if free_point(x, y):
                points.append((x, y))
    if len(points) < wanted:
        rows += 1
        columns += 1

# Take the points of a grid twice as fine that lie farthest from those already taken, so that the groups reach
# every part of the core, the strips between the SRAMs too
points = []
for row in range(2 * rows):
    for column in range(2 * columns):
        x = core.xMin() + (2 * column + 1) * core.dx() // (4 * columns)
        y = core.yMin() + (2 * row + 1) * core.dy() // (4 * rows)
        if free_point(x, y):
            points.append((x, y))
chosen = [min(points, key=lambda point: abs(point[0] - core.xCenter()) + abs(point[1] - core.yCenter()))]
while len(chosen) < wanted:
    chosen.append(max((point for point in points if point not in chosen),
                      key=lambda point: min((point[0] - x) ** 2 + (point[1] - y) ** 2 for x, y in chosen)))
chosen.sort(key=lambda point: (point[1], point[0]))
reach = max(min(math.hypot(x - cx, y - cy) for cx, cy in chosen) for x, y in points) / dbu
log(f"spare cells: {len(chosen)} grid groups from {len(points)} free points, every free point within {reach:.1f} um of one")
for index, (x, y) in enumerate(chosen):
    spent += add_group(f"spare_grid_{index}", GRID_GROUP, x, y)

log(f"spare cells: {spent:.0f} um2 for a budget of {budget:.0f} um2 ({100 * spent / cell_area:.2f}% of {cell_area:.0f} um2)")
with open(f"{BUILD}/reports/spares.txt", "w") as handle:
    handle.write(f"Spare area {spent:.0f} um2, {100 * spent / cell_area:.2f}% of the cell area {cell_area:.0f} um2 at global placement "
                 f"({100 * spent / cell_area / LATER_GROWTH:.2f}% of the expected final area), "
                 f"in {2 + wanted} groups ({wanted} on a {columns} x {rows} grid)\n")
    handle.write("\n".join(report) + "\n")
for line in report[:3]:
    log(line)

# Connect the new cells' supply pins, then hold the gates and ties, which global_connect would skip after
design.evalTclString("global_connect")
for inst in gates:
    inst.setDoNotTouch(True)
for net in held_nets:
    net.setDoNotTouch(True)
save(design, f"{BUILD}/3_2_spares.odb")
