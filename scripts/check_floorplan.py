#!/usr/bin/env python3
# Floorplan and scan check of cfe

import json
import os
import sys

import odb
from openroad import Design, Tech

UTILIZATION = float(os.environ.get("UTILIZATION", "53")) / 100
ASPECT = float(os.environ.get("ASPECT", "1.8"))
if not os.environ.get("LANES", "").isdigit():
    print("FAIL LANES is not set; run the check through make, which reads it from rtl/cfe.sv")
    sys.exit(1)
LANES = int(os.environ["LANES"])

# The outline is rounded to whole rows (3.78 um) and sites (0.48 um), about 0.3% of a side at this size
UTILIZATION_TOLERANCE = 0.005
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

if len(sys.argv) < 2:
    print("usage: openroad -python -exit scripts/check_floorplan.py DATABASE [FLOORPLAN_JSON] [PIN_ORDER]")
    sys.exit(2)
database = sys.argv[1]
settings_file = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(database), "floorplan.json")
order_file = sys.argv[3] if len(sys.argv) > 3 else "flow/pin_order.txt"
for path in (database, settings_file, order_file):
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


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def um(value):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


# Outline
print(f"checking {database} against {settings_file} and {order_file} at LANES = {LANES}")
check("LANES", settings.get("lanes") == LANES, f"floorplan made for LANES = {settings.get('lanes')}, checked for {LANES}")
core_area = um(core.dx()) * um(core.dy())
synthesized = (settings["cell_area_um2"] + settings["sram_area_um2"]) / core_area
check("utilization", abs(synthesized - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"synthesized cells and SRAMs fill {100 * synthesized:.2f}% of the core, target {100 * UTILIZATION:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.1f}")
aspect = core.dx() / core.dy()
check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
      f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, {aspect:.3f}:1, target {ASPECT}:1 +/- {ASPECT_TOLERANCE}")
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu / dbu
check("placed utilization", placed_area / core_area <= PLACED_UTILIZATION_LIMIT,
      f"{100 * placed_area / core_area:.1f}% of the core with scan, spares and repair, limit {100 * PLACED_UTILIZATION_LIMIT:.0f}%")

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
            elif inst.getMaster().getName().startswith("sg13g2_buf") and inst.findITerm("X").getNet() is not None:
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

print(f"{len(failures)} checks failed" + (f": {', '.join(failures)}" if failures else ""))
sys.exit(1 if failures else 0)
