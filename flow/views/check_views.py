# Checks of the hand-off views of cfe

import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb
from openroad import Tech

CORNERS = {"slow_1p08V_125C": 1.12, "typ_1p20V_25C": 1.0, "fast_1p32V_m40C": 0.88}
# Each mode's case analysis on the test inputs; None: a live input, under no case analysis
MODES = {"func": {"scan_en": "0", "test_mode": "0"}, "shift": {"scan_en": None, "test_mode": "1"}}
CLOCKS = {"core_clk", "ring_clk"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# GDS layer numbers of the kit's metals
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"

failed = []


def report(name, ok, detail):
    print(f"views: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failed.append(name)


def some(names):
    names = sorted(names)
    return ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")


def read_sta(mode):
    """Run OpenSTA on the views; its lines, and the warnings and errors among them"""
    environment = dict(os.environ, CHECK_VIEWS=str(views), CHECK_MODE=mode)
    result = subprocess.run(["sta", "-no_splash", "-exit", str(Path(__file__).parent / "read_views.tcl")],
                            capture_output=True, text=True, env=environment, timeout=600)
    lines = (result.stdout + result.stderr).splitlines()
    complaints = [line for line in lines if re.match(r"\s*(\[?WARNING|\[?ERROR|Warning|Error)", line, re.I)]
    if result.returncode:
        complaints.append(f"sta exited with {result.returncode}")
    return lines, complaints


def clock_to_output(text):
    """{(output, clock): delay at the smallest load, in ns} from the rising_edge arcs of a Liberty view"""
    found = {}
    for pin, body in re.findall(r'\bpin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for arc in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", arc):
                continue
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', arc).group(1)
            values = [float(row.split(",")[0]) for row in re.findall(r'values\("([^"]+)"\)', arc)]
            found[(pin, clock)] = max(values)
    return found


if len(sys.argv) != 3:
    sys.exit("usage: check_views.py VIEWS_FOLDER PIN_ORDER")
views, pin_order = Path(sys.argv[1]), Path(sys.argv[2])
print(f"views: checking {views}", flush=True)

# Ports of the block, from the frozen pin order
ports = {line.split()[1] for line in pin_order.read_text().splitlines() if line.strip() and not line.startswith("#")}
buses = {re.sub(r"\[\d+\]$", "", port) for port in ports}
report("ports", len(ports) > 0, f"{len(ports)} signal ports in {pin_order}")

# Every view present
names = ["cfe.gds", "cfe.lef", "cfe.v", "cfe_pg.v"] + [f"cfe_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")] \
    + [f"cfe_{mode}.sdc" for mode in MODES]
missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
report("files", not missing, f"missing or empty: {some(missing)}" if missing else f"all {len(names)} views present")
if missing:
    print("views: FAIL, a view is missing, so nothing else is checked", flush=True)
    sys.exit(1)

# GDS: top cell, outline and the extent of each metal
layout = kdb.Layout()
layout.read(str(views / "cfe.gds"))
top = layout.top_cells()
report("gds top", len(top) == 1 and top[0].name == "cfe", f"top cells {[cell.name for cell in top]}")
top = top[0]
extent = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for metal, number in GDS_LAYERS.items():
        if info.layer == number and not top.dbbox_per_layer(index).empty():
            extent[metal] = extent.get(metal, kdb.DBox()) + top.dbbox_per_layer(index)
report("gds TopMetal2", "TopMetal2" not in extent, f"TopMetal2 extent {extent.get('TopMetal2', 'empty')}")

# LEF: read back into OpenROAD after the kit's technology
tech = Tech()
tech.readLef(TECH_LEF)
try:
    tech.readLef(str(views / "cfe.lef"))
    master = tech.getDB().findMaster("cfe")
except RuntimeError as error:
    master = None
    print(f"views: read_lef failed: {error}", flush=True)
report("lef read", master is not None, "read_lef gives the block cfe" if master else "read_lef gives no block cfe")
if master is not None:
    dbu = tech.getDB().getTech().getDbUnitsPerMicron()
    size = kdb.DBox(0, 0, master.getWidth() / dbu, master.getHeight() / dbu)
    report("lef class", master.getType() == "BLOCK", f"CLASS {master.getType()}")
    report("lef size", (size + top.dbbox()) == size, f"SIZE {size.width():.2f} x {size.height():.2f} um, GDS extent {top.dbbox()}")

    pins = {mterm.getName(): mterm for mterm in master.getMTerms()}
    lost = (ports | set(SUPPLIES)) - set(pins)
    extra = set(pins) - ports - set(SUPPLIES)
    report("lef ports", not lost and not extra,
           f"{len(pins)} pins" + (f", missing {some(lost)}" if lost else "") + (f", extra {some(extra)}" if extra else ""))

    # Supply pins on TopMetal1 alone
    for name, use in SUPPLIES.items():
        if name not in pins:
            continue
        boxes = [box for mpin in pins[name].getMPins() for box in mpin.getGeometry()]
        layers = {box.getTechLayer().getName() for box in boxes}
        report(f"lef {name}", pins[name].getSigType() == use and layers == {"TopMetal1"},
               f"USE {pins[name].getSigType()}, {len(boxes)} shapes on {sorted(layers)}")

    # Signal pins on Metal2 to Metal5
    directions = {}
    strays = []
    for name in ports & set(pins):
        directions[name] = pins[name].getIoType().lower()
        layers = {box.getTechLayer().getName() for mpin in pins[name].getMPins() for box in mpin.getGeometry()}
        if not layers or not layers <= {"Metal2", "Metal3", "Metal4", "Metal5"}:
            strays.append(f"{name} on {sorted(layers)}")
    report("lef signal layers", not strays, f"off Metal2 to Metal5: {some(strays)}" if strays else "every signal pin on Metal2 to Metal5")

    # Obstructions over every metal that the GDS draws
    obstructions = {}
    for box in master.getObstructions():
        layer = box.getTechLayer().getName()
        obstructions.setdefault(layer, kdb.Region())
        obstructions[layer].insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    report("lef TopMetal2", "TopMetal2" not in obstructions and not any(
        box.getTechLayer().getName() == "TopMetal2" for mterm in pins.values() for mpin in mterm.getMPins() for box in mpin.getGeometry()),
        "nothing on TopMetal2")
    for metal in METALS:
        drawn = extent.get(metal)
        if drawn is None:
            report(f"lef obstruction {metal}", False, "the GDS draws nothing on it")
            continue
        scale = dbu * layout.dbu
        needed = kdb.Region(kdb.Box(round(drawn.left * dbu), round(drawn.bottom * dbu), round(drawn.right * dbu), round(drawn.top * dbu)))
        uncovered = needed - obstructions.get(metal, kdb.Region())
        report(f"lef obstruction {metal}", uncovered.is_empty() and scale == 1,
               f"GDS extent {drawn}, {uncovered.area() / dbu ** 2:.1f} um2 of it outside the obstructions")

# Liberty: read back into OpenSTA, every port and the clocks
lines, complaints = read_sta("liberty")
report("liberty read", not complaints, some(complaints) if complaints else "every view read without a warning")
for corner in CORNERS:
    listed = {}
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[0] == "PORT" and words[1] == corner:
            listed[words[2]] = (words[3], words[4] == "1")
    bits = {name: value for name, value in listed.items() if name not in buses or name in ports}
    lost = ports - set(bits)
    extra = set(bits) - ports
    report(f"liberty {corner} ports", not lost and not extra and len(bits) > 0,
           f"{len(bits)} ports" + (f", missing {some(lost)}" if lost else "") + (f", extra {some(extra)}" if extra else ""))
    clocks = {name for name, (direction, clock) in bits.items() if clock}
    report(f"liberty {corner} clocks", clocks == CLOCKS, f"clock pins {sorted(clocks)}")
    if master is not None:
        odd = [name for name, (direction, clock) in bits.items() if name in directions and direction != directions[name]]
        report(f"liberty {corner} directions", not odd, f"differ from the LEF: {some(odd)}" if odd else "as in the LEF")
    text = (views / f"cfe_{corner}.lib").read_text()
    supplies = re.findall(r'pg_pin\("(\w+)"\)\s*\{[^}]*pg_type\s*:\s*(\w+)', text)
    report(f"liberty {corner} supplies", sorted(supplies) == [("VDD", "primary_power"), ("VSS", "primary_ground")],
           f"pg_pins {supplies}")

# Clock to output, slow against fast
delays = {corner: clock_to_output((views / f"cfe_{corner}.lib").read_text()) for corner in CORNERS}
for clock in sorted(CLOCKS):
    figures = []
    for corner, found in delays.items():
        arcs = [(delay, pin) for (pin, related), delay in found.items() if related == clock]
        figures.append(f"{corner} {max(arcs)[0]:.3f} ns ({max(arcs)[1]})" if arcs else f"{corner} none")
    print(f"views: {clock} to output, worst at the smallest load: {', '.join(figures)}", flush=True)
slow, fast = delays["slow_1p08V_125C"], delays["fast_1p32V_m40C"]
unpaired = set(slow) ^ set(fast)
slower = [f"{pin} ({fast[(pin, clock)]:.3f} against {slow[(pin, clock)]:.3f} ns)" for pin, clock in set(slow) & set(fast)
          if fast[(pin, clock)] >= slow[(pin, clock)]]
report("liberty clock to output", len(slow) > 0 and not unpaired and not slower,
       f"{len(slow)} arcs, fast below slow on each" if slow and not unpaired and not slower
       else f"no arcs" if not slow else f"arcs in one view only: {some(f'{pin} from {clock}' for pin, clock in unpaired)}" if unpaired
       else f"fast not below slow: {some(slower)}")

# SPEF: design and capacitance unit of each corner
for corner, scale in CORNERS.items():
    header = {}
    nets = 0
    with open(views / f"cfe_{corner}.spef") as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
                if nets > 1:
                    break
            match = re.match(r"\*(DESIGN|C_UNIT|R_UNIT)\s+(.*)", line)
            if match:
                header[match.group(1)] = match.group(2).strip()
    report(f"spef {corner}", header.get("DESIGN") == '"cfe"' and header.get("C_UNIT") == f"{scale:g} PF" and nets > 0,
           f"DESIGN {header.get('DESIGN')}, C_UNIT {header.get('C_UNIT')}, {'nets' if nets else 'no nets'}")

# Netlists: the module's ports, with the supplies in the second
for name, supplies in (("cfe.v", set()), ("cfe_pg.v", set(SUPPLIES))):
    head = ""
    with open(views / name) as netlist:
        for line in netlist:
            head += line
            if ");" in line:
                break
    match = re.search(r"module\s+cfe\s*\(([^)]*)\)", head)
    listed = {word.strip() for word in match.group(1).split(",")} if match else set()
    report(f"netlist {name}", listed == buses | supplies,
           f"module cfe with {len(listed)} ports" if listed == buses | supplies
           else f"ports differ: missing {some(buses | supplies - listed)}, extra {some(listed - buses - supplies)}")

# Mode constraints: read on the netlist, both clocks, the mode's case analysis
for mode, expected in MODES.items():
    lines, complaints = read_sta(mode)
    clocks = {line.split()[2] for line in lines if line.startswith(f"CLOCK {mode} ")}
    text = (views / f"cfe_{mode}.sdc").read_text()
    cases = {port: re.search(rf"set_case_analysis\s+(\S+)\s+\[get_ports \{{?{port}\}}?\]", text) for port in expected}
    held = {port: match.group(1) if match else None for port, match in cases.items()}
    report(f"sdc {mode}", not complaints and clocks == CLOCKS and held == expected,
           (some(complaints) + "; " if complaints else "") + f"clocks {sorted(clocks)}, case analysis {held}, expected {expected}")

if failed:
    print(f"views: FAIL, {len(failed)} checks failed: {', '.join(failed)}", flush=True)
    sys.exit(1)
print(f"views: PASS, every check of {views}", flush=True)
