#!/usr/bin/env python3
# Floorplan and scan check of cfe

import json
import math
import os
import re
import sys

import numpy
import odb
from openroad import Design, Tech

UTILIZATION_RANGE = (0.52, 0.54)
ASPECT = 1.8
CORE_UM = (2196.00, 1220.94)
DIE_UM = (2215.20, 1243.62)
if not os.environ.get("LANES", "").isdigit():
    print("FAIL LANES is not set; run the check through make, which reads it from rtl/cfe.sv")
    sys.exit(1)
LANES = int(os.environ["LANES"])

# The outline is rounded to whole rows (3.78 um) and sites (0.48 um), about 0.3% of a side at this size
ASPECT_TOLERANCE = 0.01

# Scan, spares, ties and repair add about 8 points before the tree, and the clock tree and timing repair need room below 70%
PLACED_UTILIZATION_LIMIT = 0.70
HALO_PINS = 40.0
HALO_SIDES = 20.0
SOUTH_KEEPOUT = 150.0
SPINE = 200.0
SPINE_TOLERANCE = 20.0
# Row B stands on the row grid above row C's 20 um side halo, so the gap may round up by one row
BACK_TO_BACK_GAP = 20.0 + 3.78
SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SCAN_MASTERS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfbbp_1"}
FLOP_PREFIXES = ("sg13g2_df", "sg13g2_sdf")
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
FILL_PREFIX = "sg13g2_fill_"
DIODE_MASTER = "sg13g2_antennanp"
# Hold repair puts delay cells into the scan paths, as it does into any other short path
SCAN_PATH_PREFIXES = ("sg13g2_buf", "sg13g2_dlygate")
CLOCK_DRIVER = re.compile(r"sg13g2_(buf|inv|s?lgcp)")

# Spare cells, with the share counted as flow/spares.py counts it
SPARE_SHARE = 0.025
SPARE_SHARE_TOLERANCE = 0.003
SPARE_REACH = 100.0
GRID_REACH = 150.0
GRID_STEP = 2.0
COMPARE_MINIMUM = {"mux2": 16, "xor2": 4, "nor2": 6, "nand2": 3, "inv": 3, "core_clk flop": 2}
RING_FLOPS = 2
RING_GATES = 20

if len(sys.argv) < 2:
    print("usage: openroad -python -exit scripts/check_floorplan.py DATABASE [FLOORPLAN_JSON] [PIN_ORDER] [SPARES_REPORT]")
    sys.exit(2)
database = sys.argv[1]
settings_file = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(database), "floorplan.json")
order_file = sys.argv[3] if len(sys.argv) > 3 else "flow/pin_order.txt"
spares_file = sys.argv[4] if len(sys.argv) > 4 else os.path.join(os.path.dirname(settings_file), "reports", "spares.txt")
for path in (database, settings_file, order_file, spares_file):
    if not os.path.exists(path):
        print(f"FAIL cannot read {path}")
        sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    print(f"FAIL {database} holds no block")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
settings = json.load(open(settings_file))
core = block.getCoreArea()
die = block.getDieArea()
failures = []
not_checked = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def skip(name, detail):
    print(f"NOT CHECKED {name}: {detail}", flush=True)
    not_checked.append(name)


def um(value):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu


def cell_centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# Outline
print(f"checking {database} against {settings_file} and {order_file} at LANES = {LANES}")
check("LANES", settings.get("lanes") == LANES, f"floorplan made for LANES = {settings.get('lanes')}, checked for {LANES}")
core_area = um(core.dx()) * um(core.dy())
synthesized = (settings["cell_area_um2"] + settings["sram_area_um2"]) / core_area
check("utilization", UTILIZATION_RANGE[0] <= synthesized <= UTILIZATION_RANGE[1],
      f"synthesized cells and SRAMs fill {100 * synthesized:.2f}% of the core, range {100 * UTILIZATION_RANGE[0]:.0f}% to {100 * UTILIZATION_RANGE[1]:.0f}%")
check("outline", (round(um(core.dx()), 2), round(um(core.dy()), 2)) == CORE_UM and (round(um(die.dx()), 2), round(um(die.dy()), 2)) == DIE_UM,
      f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, "
      f"frozen core {CORE_UM[0]:.2f} x {CORE_UM[1]:.2f} um and die {DIE_UM[0]:.2f} x {DIE_UM[1]:.2f} um")
aspect = core.dx() / core.dy()
check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
      f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, {aspect:.3f}:1, target {ASPECT}:1 +/- {ASPECT_TOLERANCE}")
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]

# Count fill cells and antenna diodes apart, since neither is logic
fill = [inst for inst in cells if inst.getMaster().getName().startswith(FILL_PREFIX)]
diodes = [inst for inst in cells if inst.getMaster().getName() == DIODE_MASTER]
fill_area = sum(area(inst) for inst in fill)
diode_area = sum(area(inst) for inst in diodes)
placed_area = sum(area(inst) for inst in block.getInsts()) - fill_area - diode_area
check("placed utilization", placed_area / core_area <= PLACED_UTILIZATION_LIMIT,
      f"{100 * placed_area / core_area:.1f}% of the core in logic and SRAMs with scan, spares, tree and repair, "
      f"limit {100 * PLACED_UTILIZATION_LIMIT:.0f}%; apart: {len(fill)} fill cells ({100 * fill_area / core_area:.1f}%), "
      f"{len(diodes)} diodes ({100 * diode_area / core_area:.2f}%)")

# SRAMs: count, legality, rows and orientation
check("SRAM count", len(macros) == LANES + 4, f"{len(macros)} SRAMs for LANES = {LANES}")
grid = tech.getDB().getTech().getManufacturingGrid()
for inst in macros:
    box = inst.getBBox()
    on_grid = all(value % grid == 0 for value in (box.xMin(), box.yMin()))
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    if not (on_grid and inside and fixed):
        check("macro legality", False, f"{plain(inst.getName())} on grid {on_grid}, inside core {inside}, fixed {fixed}")


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


overlaps = [(plain(a.getName()), plain(b.getName())) for index, a in enumerate(macros) for b in macros[index + 1:]
            if overlap(a.getBBox(), b.getBBox())]
check("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs {overlaps[:3]}")
if "macro legality" not in failures:
    check("macro legality", True, f"every SRAM fixed, on the {grid} nm grid and inside the core")


def role(inst):
    name = plain(inst.getName())
    if name.startswith("g_lane["):
        return ("copy", int(name[len("g_lane["):name.index("]")]))
    for prefix, kind in (("u_capture.", "capture"), ("u_equalizer.", "traceback"), ("u_output.", "output")):
        if name.startswith(prefix):
            return (kind, name)
    return (None, name)


roles = {inst.getName(): role(inst) for inst in macros}
copies = sorted(roles[inst.getName()][1] for inst in macros if roles[inst.getName()][0] == "copy")
check("copies", copies == list(range(LANES)), f"copy SRAMs {copies}, expected 0 to {LANES - 1}")

# Rows A and B hold half of the copies each, the odd one in row A, and row B has four slots
row_a_count = (LANES + 1) // 2
row_b_count = LANES - row_a_count
if row_b_count > 4:
    check("row B slots", False, f"LANES = {LANES} needs {row_b_count} slots in row B, which has four; the rows cannot be checked")
row_a = [inst for inst in macros if roles[inst.getName()][0] == "copy" and roles[inst.getName()][1] < row_a_count]
row_b = [inst for inst in macros if roles[inst.getName()][0] == "copy" and roles[inst.getName()][1] >= row_a_count]
row_c = [inst for inst in macros if roles[inst.getName()][0] in ("capture", "traceback", "output")]
north = max(inst.getBBox().yMax() for inst in macros) if macros else 0
row_a_y = {inst.getBBox().yMin() for inst in row_a}
bad_a = [plain(inst.getName()) for inst in row_a if inst.getOrient() != "R0" or core.yMax() - inst.getBBox().yMax() > 4 * dbu]
if len(row_a_y) > 1:
    bad_a.append("not in one row")
check("row A", len(row_a) == row_a_count and not bad_a,
      f"copies 0 to {row_a_count - 1} in R0 against the north edge; wrong: {bad_a}")
row_b_y = {inst.getBBox().yMin() for inst in row_b}
row_c_y = {inst.getBBox().yMin() for inst in row_c}
bad_b = [plain(inst.getName()) for inst in row_b if inst.getOrient() != "MX"]
bad_c = [plain(inst.getName()) for inst in row_c if inst.getOrient() != "R0"]
check("row B", len(row_b_y) == 1 and not bad_b and len(row_b) == row_b_count,
      f"copies {row_a_count} to {LANES - 1} in MX in one row; wrong: {bad_b}")
check("row C", len(row_c_y) == 1 and not bad_c and len(row_c) == 4, f"capture, traceback and output in R0 in one row; wrong: {bad_c}")
if len(row_b_y) == 1 and len(row_c_y) == 1:
    gap = um(min(row_b_y) - row_c[0].getBBox().yMax())
    check("rows B and C back to back", 0 <= gap <= BACK_TO_BACK_GAP, f"{gap:.2f} um between row C's top and row B's bottom")
lowest = min(um(inst.getBBox().yMin() - core.yMin()) for inst in macros)
check("south keep-out", lowest >= SOUTH_KEEPOUT, f"lowest SRAM {lowest:.1f} um above the south edge, at least {SOUTH_KEEPOUT}")
above_a = [plain(inst.getName()) for inst in row_b + row_c if inst.getBBox().yMax() >= min(i.getBBox().yMin() for i in row_a)]
check("row order", not above_a, f"rows A, B and C from the north; out of order: {above_a}")

# Row C order, and rows B and C split around the spine
centre = (core.xMin() + core.xMax()) / 2
by_x = sorted(row_c, key=lambda inst: inst.getBBox().xMin())
order_c = [roles[inst.getName()][0] for inst in by_x]
check("row C order", order_c == ["capture", "capture", "traceback", "output"], f"west to east: {order_c}")
for label, row in (("B", row_b), ("C", row_c)):
    west = [inst for inst in row if inst.getBBox().xMax() <= centre]
    east = [inst for inst in row if inst.getBBox().xMin() >= centre]
    if west and east:
        spine = um(min(inst.getBBox().xMin() for inst in east) - max(inst.getBBox().xMax() for inst in west))
        check(f"row {label} spine", abs(spine - SPINE) <= SPINE_TOLERANCE and len(west) + len(east) == len(row),
              f"{len(west)} west and {len(east)} east of a {spine:.1f} um spine, target {SPINE} +/- {SPINE_TOLERANCE}")
    else:
        check(f"row {label} spine", False, "no SRAMs on one side of the spine")

# Keep-outs: halo boxes, each covered by a hard blockage and holding no cell
hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
halo_failures = []
intruders = []
for inst in macros:
    box = inst.getBBox()
    pins_north = inst.getOrient() in ("MX", "R180")
    north_halo = HALO_PINS if pins_north else HALO_SIDES
    south_halo = HALO_SIDES if pins_north else HALO_PINS
    keepout = odb.Rect(max(core.xMin(), box.xMin() - int(HALO_SIDES * dbu)), max(core.yMin(), box.yMin() - int(south_halo * dbu)),
                       min(core.xMax(), box.xMax() + int(HALO_SIDES * dbu)), min(core.yMax(), box.yMax() + int(north_halo * dbu)))
    covered = any(blockage.xMin() <= keepout.xMin() and blockage.yMin() <= keepout.yMin() and
                  blockage.xMax() >= keepout.xMax() and blockage.yMax() >= keepout.yMax() for blockage in hard)
    if not covered:
        halo_failures.append(plain(inst.getName()))
    for cell in cells:
        if overlap(cell.getBBox(), keepout):
            intruders.append(f"{plain(cell.getName())} in {plain(inst.getName())}")
check("halo blockages", not halo_failures,
      f"each SRAM's {HALO_PINS:.0f} um pin-edge and {HALO_SIDES:.0f} um side halos are hard blockages; missing: {halo_failures}")
check("halo contents", not intruders, f"{len(intruders)} cells inside SRAM halos {intruders[:3]}")
check("soft blockages", len(soft) > 0, f"{len(soft)} soft blockages in the channels and the spine's mouths")

# Pins against the frozen order
order = [line.split() for line in open(order_file) if line.strip() and not line.startswith("#")]
ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
missing = [name for _, name in order if name not in ports]
extra = sorted(set(ports) - {name for _, name in order})
check("pin list", not missing and not extra, f"{len(order)} frozen pins; missing {missing[:5]}, not frozen {extra[:5]}")
placement = {}
bad_layers = []
for name, bterm in ports.items():
    pins = bterm.getBPins()
    if not pins:
        placement[name] = None
        continue
    box = pins[0].getBBox()
    placement[name] = box
    for pin in pins:
        for shape in pin.getBoxes():
            if shape.getTechLayer().getName() not in PIN_LAYERS:
                bad_layers.append(f"{name} on {shape.getTechLayer().getName()}")
check("pin layers", not bad_layers, f"signal pins on Metal2 to Metal5 only; wrong: {bad_layers[:5]}")
for edge in ("south", "west", "east"):
    names = [name for side, name in order if side == edge and name in placement]
    unplaced = [name for name in names if placement[name] is None]
    if edge == "south":
        wrong = [name for name in names if placement[name] is not None and placement[name].yMin() != die.yMin()]
        actual = sorted((name for name in names if placement[name] is not None), key=lambda name: placement[name].xMin())
    elif edge == "west":
        wrong = [name for name in names if placement[name] is not None and placement[name].xMin() != die.xMin()]
        actual = sorted((name for name in names if placement[name] is not None), key=lambda name: placement[name].yMin())
    else:
        wrong = [name for name in names if placement[name] is not None and placement[name].xMax() != die.xMax()]
        actual = sorted((name for name in names if placement[name] is not None), key=lambda name: placement[name].yMin())
    misplaced = [(index, want, got) for index, (want, got) in enumerate(zip(names, actual)) if want != got]
    check(f"{edge} pins", not unplaced and not wrong and not misplaced,
          f"{len(names)} pins in the frozen order; unplaced {unplaced[:3]}, off the edge {wrong[:3]}, "
          f"out of order {misplaced[:2]}")

# Scan: every flop a scan flop, and the chains from scan_in to scan_out
flops = [inst for inst in cells if inst.getMaster().getName().startswith(FLOP_PREFIXES)]
plain_flops = [plain(inst.getName()) for inst in flops if inst.getMaster().getName() not in SCAN_MASTERS]
check("scan flops", not plain_flops, f"{len(flops)} flops, {len(plain_flops)} without scan {plain_flops[:3]}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        master = source.getInst().getMaster().getName()
        pin = "CLK" if "lgcp" in master else "A"
        if source.getInst().findITerm(pin) is None:
            return None
        net = source.getInst().findITerm(pin).getNet()
    return None


def samples_other_domain(inst, domain):
    data = inst.findITerm("D").getNet()
    source = driver(data) if data is not None else None
    if source is None:
        return False
    if source.getInst().getMaster().getName() == "sg13g2_tiehi":
        return True
    frontier = [source.getInst()]
    for _ in range(3):
        following = []
        for gate in frontier:
            if gate.getMaster().getName().startswith(FLOP_PREFIXES):
                if clock_port(gate) != domain:
                    return True
                continue
            for iterm in gate.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    upstream = driver(iterm.getNet())
                    if upstream is not None:
                        following.append(upstream.getInst())
        frontier = following
    return False


def scan_loads(net, port):
    """Scan inputs and the scan output reached from a net through repair buffers"""
    loads = []
    ends = False
    pending = [net]
    while pending:
        current = pending.pop()
        if any(bterm.getName() == port for bterm in current.getBTerms()):
            ends = True
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                loads.append(inst)
            elif inst.getMaster().getName().startswith(SCAN_PATH_PREFIXES) and inst.findITerm("X").getNet() is not None:
                pending.append(inst.findITerm("X").getNet())
    return loads, ends


lengths = {}
seen = set()
for index in range(9):
    expected = "ring_clk" if index == 8 else "core_clk"
    scan_in = ports.get(f"scan_in[{index}]")
    scan_out = ports.get(f"scan_out[{index}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        check(f"chain {index}", False, "scan ports missing or scan_in drives nothing")
        continue
    net = scan_in.getNet()
    chain = []
    problem = None
    for _ in range(len(flops) + 2):
        loads, ends = scan_loads(net, scan_out.getName())
        if ends:
            break
        if len(loads) != 1:
            problem = f"net {plain(net.getName())} feeds {len(loads)} scan inputs after {len(chain)} flops"
            break
        flop = loads[0]
        if flop.getName() in seen:
            problem = f"{plain(flop.getName())} is on two chains or a loop"
            break
        seen.add(flop.getName())
        chain.append(flop)
        net = flop.findITerm("Q").getNet()
        if net is None:
            problem = f"{plain(flop.getName())} has no output net"
            break
    else:
        problem = "chain does not reach its scan output"
    if problem is None and not chain:
        problem = "chain holds no flop"
    if problem is None:
        domains = {clock_port(flop) for flop in chain}
        if domains != {expected}:
            problem = f"clocks {sorted(str(domain) for domain in domains)}, expected {expected} only"
        elif samples_other_domain(chain[-1], expected):
            problem = f"ends on a synchronizer's first stage {plain(chain[-1].getName())}"
    lengths[index] = len(chain)
    check(f"chain {index}", problem is None, f"{len(chain)} flops on {expected}" + (f"; {problem}" if problem else ""))
core_lengths = [lengths[index] for index in range(8) if index in lengths]
if core_lengths:
    check("chain balance", max(core_lengths) - min(core_lengths) <= 1, f"core chains hold {min(core_lengths)} to {max(core_lengths)} flops")
unchained = [plain(inst.getName()) for inst in flops if inst.getName() not in seen]
check("every flop on a chain", not unchained, f"{len(unchained)} flops on no chain {unchained[:3]}")

# Spare flops on the chains
spares = [inst for inst in cells if inst.getName().startswith("spare_")]
spare_ties = [inst for inst in spares if inst.getMaster().getName().startswith("sg13g2_tie")]
spare_flops = [inst for inst in spares if inst.getMaster().getName().startswith(FLOP_PREFIXES)]
spare_chained = [inst for inst in spare_flops if inst.getName() in seen]
check("spare flops on chains", bool(spare_flops) and len(spare_chained) == len(spare_flops),
      f"{len(spare_chained)} of {len(spare_flops)} spare flops on a chain; off: "
      f"{[plain(inst.getName()) for inst in spare_flops if inst.getName() not in seen][:3]}")


def function(inst):
    """Cell kind without its drive strength, and flops by the clock they trace to"""
    if inst.getMaster().getName().startswith(FLOP_PREFIXES):
        return f"{clock_port(inst)} flop"
    return re.sub(r"^sg13g2_|_\d+$", "", inst.getMaster().getName())


# Spare groups as the spares report lists them
groups = {}
strays = []
for inst in spares:
    match = re.match(r"(spare_(grid_\d+|[a-z]+))_", inst.getName())
    if match:
        groups.setdefault(match.group(1), []).append(inst)
    else:
        strays.append(inst.getName())
listed = {}
header = None
unread = []
for line in open(spares_file):
    fields = re.match(r"(spare_\S+)\s+at \(\s*[-\d.]+,\s*[-\d.]+\) um: (.+); flops on \S+$", line.strip())
    summary = re.match(r"Spare area (\d+) um2, ([\d.]+)% of the cell area (\d+) um2(?: at global placement \([\d.]+% of the expected final area\))?, in (\d+) groups", line)
    if summary:
        header = summary
    elif fields:
        contents = {}
        for item in fields.group(2).split(", "):
            count, cell = item.split(" ", 1)
            contents[re.sub(r"_\d+$", "", cell)] = int(count)
        listed[fields.group(1)] = contents
    elif line.strip():
        unread.append(line.strip())
short = []
for name, contents in listed.items():
    present = {}
    for inst in groups.get(name, []):
        present[function(inst)] = present.get(function(inst), 0) + 1
    lacking = {kind: f"{present.get(kind, 0)} of {count}" for kind, count in contents.items() if present.get(kind, 0) < count}
    if lacking:
        short.append(f"{name} {lacking}")
unlisted = sorted(set(groups) - set(listed)) + strays
report_groups = int(header.group(4)) if header else None
check("spare groups", header is not None and not unread and report_groups == len(listed) and not short and not unlisted,
      f"{len(groups)} groups in the database, {len(listed)} in {spares_file} (which counts {report_groups}); "
      f"short of their listed cells: {short[:2]}; not listed: {unlisted[:3]}; unread report lines: {unread[:1]}")

# Spare share, counted as flow/spares.py counts it: gates and flops without their tie cells,
# over every other logic cell (spares, fill and diodes excluded)
spare_area = sum(area(inst) for inst in spares) - sum(area(inst) for inst in spare_ties)
logic_area = sum(area(inst) for inst in cells) - fill_area - diode_area - sum(area(inst) for inst in spares)
share = spare_area / logic_area if logic_area > 0 else 0.0
at_placement = f"; flow/spares.py counted {header.group(2)}% of {header.group(3)} um2 at global placement" if header else ""
check("spare share", abs(share - SPARE_SHARE) <= SPARE_SHARE_TOLERANCE,
      f"spare gates and flops {spare_area:.0f} um2 are {100 * share:.2f}% of the other logic cells' {logic_area:.0f} um2, "
      f"target {100 * SPARE_SHARE:.1f}% +/- {100 * SPARE_SHARE_TOLERANCE:.1f} (tie cells apart, {len(spare_ties)} cells){at_placement}")

# Dense groups at the centre of the winner compare's and the ring node's registers
for label, group, unit in (("compare", "spare_compare", "u_winner."), ("ring", "spare_ring", "u_ring.")):
    registers = [inst for inst in flops if plain(inst.getName()).startswith(unit) and not inst.getName().startswith("spare_")]
    members = groups.get(group, [])
    if not registers or not members:
        check(f"{label} spares place", False, f"{len(members)} cells in {group}, {len(registers)} {unit}* registers")
    else:
        points = [cell_centre(inst) for inst in registers]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        farthest = max(math.dist(cell_centre(inst), middle) for inst in members)
        check(f"{label} spares place", farthest <= SPARE_REACH,
              f"{len(members)} cells of {group} at most {farthest:.1f} um from the centre ({middle[0]:.1f}, {middle[1]:.1f}) "
              f"of the {len(registers)} {unit}* registers, limit {SPARE_REACH:.0f} um")
compare = {}
for inst in groups.get("spare_compare", []):
    compare[function(inst)] = compare.get(function(inst), 0) + 1
lacking = {kind: compare.get(kind, 0) for kind, count in COMPARE_MINIMUM.items() if compare.get(kind, 0) < count}
check("compare spares contents", not lacking,
      f"at least {', '.join(f'{count} {kind}' for kind, count in COMPARE_MINIMUM.items())}; short: {lacking}")
ring_members = groups.get("spare_ring", [])
ring_flops = [inst for inst in ring_members if function(inst) == "ring_clk flop"]
ring_gates = [inst for inst in ring_members if not inst.getMaster().getName().startswith(FLOP_PREFIXES + ("sg13g2_tie",))]
check("ring spares contents", len(ring_flops) >= RING_FLOPS and len(ring_gates) >= RING_GATES,
      f"{len(ring_flops)} ring_clk flops and {len(ring_gates)} gates, at least {RING_FLOPS} and {RING_GATES}")

# Grid groups: every placeable point of the core within reach of a group's centre, sampled on a fine grid
grid_centres = []
for name, members in groups.items():
    if name.startswith("spare_grid_"):
        points = [cell_centre(inst) for inst in members]
        grid_centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
xs = numpy.arange(core.xMin() / dbu + GRID_STEP / 2, core.xMax() / dbu, GRID_STEP)
ys = numpy.arange(core.yMin() / dbu + GRID_STEP / 2, core.yMax() / dbu, GRID_STEP)


def span(low, high, axis):
    return numpy.searchsorted(axis, low / dbu), numpy.searchsorted(axis, high / dbu)


placeable = numpy.zeros((len(ys), len(xs)), dtype=bool)
for row in block.getRows():
    box = row.getBBox()
    (top, bottom), (left, right) = span(box.yMin(), box.yMax(), ys), span(box.xMin(), box.xMax(), xs)
    placeable[top:bottom, left:right] = True
for box in hard + [inst.getBBox() for inst in macros]:
    (top, bottom), (left, right) = span(box.yMin(), box.yMax(), ys), span(box.xMin(), box.xMax(), xs)
    placeable[top:bottom, left:right] = False
reach = numpy.full(placeable.shape, numpy.inf)
for x, y in grid_centres:
    reach = numpy.minimum(reach, numpy.hypot(xs[None, :] - x, ys[:, None] - y))
if grid_centres and placeable.any():
    worst = numpy.where(placeable, reach, 0).argmax()
    worst_y, worst_x = numpy.unravel_index(worst, reach.shape)
    check("spare grid reach", reach[worst_y, worst_x] <= GRID_REACH,
          f"{len(grid_centres)} grid groups; every placeable point (rows outside hard blockages, every {GRID_STEP:.0f} um) "
          f"lies within {reach[worst_y, worst_x]:.1f} um of a group's centre (Euclidean), limit {GRID_REACH:.0f} um, "
          f"worst at ({xs[worst_x]:.0f}, {ys[worst_y]:.0f}); over SRAMs and halos the core reaches {reach.max():.1f} um")
else:
    check("spare grid reach", False, f"{len(grid_centres)} grid groups, {int(placeable.sum())} placeable points")

# Spare flops on clock-tree leaves, once a buffer or inverter drives a register's clock pin
leaf_drivers = set()
for inst in flops:
    net = inst.findITerm("CLK").getNet()
    source = driver(net) if net is not None else None
    if source is not None and re.match(r"sg13g2_(buf|inv)", source.getInst().getMaster().getName()):
        leaf_drivers.add(source.getInst().getName())
if not leaf_drivers:
    skip("spare clock leaves", "no buffer or inverter drives a register clock pin, so there is no clock tree yet; "
         f"{len(spare_flops)} spare flops hang on the port nets and gated clocks")
else:
    off_leaf = []
    domains = set()
    for inst in spare_flops:
        net = inst.findITerm("CLK").getNet()
        source = driver(net) if net is not None else None
        domain = clock_port(inst)
        domains.add(domain)
        if net is None or net.getBTerms() or source is None or not CLOCK_DRIVER.match(source.getInst().getMaster().getName()):
            off_leaf.append(f"{plain(inst.getName())} on {plain(net.getName()) if net else 'no net'}")
        elif domain not in ("core_clk", "ring_clk"):
            off_leaf.append(f"{plain(inst.getName())} traces to {domain}")
    check("spare clock leaves", bool(spare_flops) and not off_leaf and {"core_clk", "ring_clk"} <= domains,
          f"{len(spare_flops)} spare flops on leaves of a tree with {len(leaf_drivers)} leaf drivers, "
          f"clocks {sorted(str(domain) for domain in domains)}; off a leaf: {off_leaf[:3]}")

# Routing layers: signals up to Metal5, supplies on TopMetal1 at most, TopMetal2 empty
high_signal = []
top_metal2 = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is not None and not net.isSpecial():
        layers = set()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layers.add(decoder.getLayer().getName())
        if layers - SIGNAL_LAYERS:
            high_signal.append(plain(net.getName()))
    for special in net.getSWires():
        for shape in special.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None and layer.getName() == "TopMetal2":
                top_metal2 += 1
check("signal layers", not high_signal, f"signal wiring on Metal1 to Metal5 only; above: {high_signal[:3]}")
check("TopMetal2", top_metal2 == 0, f"{top_metal2} supply shapes on TopMetal2")
supply_pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
supply_layers = {shape.getTechLayer().getName() for bterm in supply_pins for pin in bterm.getBPins() for shape in pin.getBoxes()}
check("supply pins", bool(supply_pins) and supply_layers == {"TopMetal1"}, f"block supply pins on {sorted(supply_layers)}")


# Power grid: Metal5 straps east to west over the rows and TopMetal1 straps north to south, for both nets
sram_boxes = [inst.getBBox() for inst in macros]


def over_sram(shape):
    return any(shape.xMin() < box.xMax() and box.xMin() < shape.xMax() and shape.yMin() < box.yMax() and box.yMin() < shape.yMax()
               for box in sram_boxes)


for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    shapes = [shape for wire in (net.getSWires() if net is not None else []) for shape in wire.getWires() if not shape.isVia()]
    metal5 = {shape.yMin() for shape in shapes if shape.getTechLayer().getName() == "Metal5" and shape.getDX() > shape.getDY()
              and shape.getDX() > 200 * dbu and not over_sram(shape)}
    top_metal1 = {shape.xMin() for shape in shapes if shape.getTechLayer().getName() == "TopMetal1" and shape.getDY() > shape.getDX()}
    check(f"{net_name} grid", len(metal5) > 0 and len(top_metal1) > 0,
          f"{len(metal5)} Metal5 straps east to west beside the SRAMs, {len(top_metal1)} TopMetal1 straps north to south")

print(f"{len(failures)} checks failed" + (f": {', '.join(failures)}" if failures else "")
      + (f"; not checked: {', '.join(not_checked)}" if not_checked else ""))
sys.exit(1 if failures else 0)
