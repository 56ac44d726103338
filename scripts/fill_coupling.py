#!/usr/bin/env python3
# Timing with the GDS metal fill of cfe

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SCALES = {"slow_1p08V_125C": 1.12, "fast_1p32V_m40C": 0.88}
WORST = 20

# Parasitics from the database as sign-off extracts it, with the GDS fill grounded,
# and with the database's own fill grounded as well
VARIANTS = {
    "no_fill": {"gds": False, "objects": False, "title": "no fill (as sign-off)"},
    "gds_fill": {"gds": True, "objects": False, "title": "GDS fill grounded"},
    "all_fill": {"gds": True, "objects": True, "title": "GDS and database fill grounded"},
}

parser = argparse.ArgumentParser(description="Slack of the worst setup endpoints with the GDS metal fill in extraction")
parser.add_argument("database", help="final database (6_final.odb)")
parser.add_argument("stream", help="GDS streamed from the database (6_stream.gds)")
parser.add_argument("final", help="GDS with the metal fill (6_final.gds)")
parser.add_argument("--out", default="build/fill_coupling", help="folder for fill_coupling.txt, the SPEF and the logs")
parser.add_argument("--jobs", type=int, default=2, help="OpenROAD sessions at once, one thread each")
parser.add_argument("--timeout", type=int, default=2400, help="seconds allowed for each session")
parser.add_argument("--reuse", action="store_true",
                    help="keep the fill shapes, SPEF and slack lists already in the folder and only report")
parser.add_argument("--extract-only", action="store_true",
                    help="extract with all fill grounded and stop, for the ECO rounds' timing view")
args = parser.parse_args()
if args.extract_only:
    VARIANTS = {"all_fill": VARIANTS["all_fill"]}

failures = []
start = time.time()


printing = threading.Lock()


def log(message):
    with printing:
        print(f"fill_coupling: {message}", flush=True)


def fail(message):
    if message not in failures:
        failures.append(message)
        with printing:
            print(f"FAIL fill_coupling: {message}", flush=True)


def shown(path):
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def stop():
    print(f"FAIL fill_coupling: {len(failures)} problems, no report written", flush=True)
    sys.exit(1)


# Resolve the inputs before moving to the project's root
database = os.path.abspath(args.database)
stream_path = os.path.abspath(args.stream)
final_path = os.path.abspath(args.final)
out = os.path.abspath(args.out)
os.chdir(ROOT)
os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
os.environ.setdefault("PDK_ROOT", "/opt/pdk")
openroad = os.environ.get("OPENROAD", "openroad")
layer_map = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map")
rules = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")
libraries = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
             os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"),
             os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
             os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib")]

# Check the inputs
for path in [database, stream_path, final_path, layer_map, rules, *libraries,
             "constraints/cfe_func.sdc", "constraints/cfe_ports.sdc", "scripts/fill_coupling.tcl"]:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"cannot read {path}")
try:
    import klayout.db as db
except ImportError as error:
    fail(f"cannot import the klayout module ({error}), run this with $PYTHON_EXE")
if failures:
    stop()
os.makedirs(out, exist_ok=True)
log(f"{shown(database)}, {shown(stream_path)}, {shown(final_path)}")

# Read the GDS layer of each metal from the platform's map
layer_numbers = {}
for line in open(layer_map):
    words = line.split()
    if len(words) == 4 and words[0] in METALS and "NET" in words[1].split(","):
        layer_numbers[words[0]] = int(words[2])
for name in METALS:
    if name not in layer_numbers:
        fail(f"{layer_map} gives no NET layer for {name}")
if failures:
    stop()
shapes_path = os.path.join(out, "fill_shapes.txt")
counts_path = os.path.join(out, "fill_shapes.json")


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
        return None, None
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
        return None, None
    return layout, tops[0]


def metal_layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, number in layer_numbers.items():
            if info.layer == number:
                found[(name, info.datatype)] = index
    return found


def fill_shapes():
    stream, stream_top = read_layout(stream_path)
    final, final_top = read_layout(final_path)
    if stream is None or final is None:
        return None
    if stream.dbu != final.dbu or stream_top.name != final_top.name:
        fail(f"the two GDS differ in top cell or unit ({stream_top.name} {stream.dbu}, {final_top.name} {final.dbu})")
        return None
    log(f"read both GDS, top cell {final_top.name}, {time.time() - start:.0f} s")

    # Require every cell below the top to be unchanged on the metals, since the fill goes into the top cell alone
    stream_layers = metal_layers(stream)
    final_layers = metal_layers(final)
    changed = []
    for cell in final.each_cell():
        if cell.cell_index() == final_top.cell_index():
            continue
        other = stream.cell(cell.name)
        if other is None:
            changed.append(cell.name)
            continue
        for key, index in final_layers.items():
            stream_count = other.shapes(stream_layers[key]).size() if key in stream_layers else 0
            if cell.shapes(index).size() != stream_count:
                changed.append(cell.name)
                break
    if changed:
        fail(f"{len(changed)} cells below the top differ between the GDS, first {changed[0]}")
    if final_top.child_instances() != stream_top.child_instances():
        fail(f"the top cell has {final_top.child_instances()} instances in {final_path}, "
             f"{stream_top.child_instances()} in {stream_path}")

    # Take the top cell's added metal, layer by layer, and cut it into rectangles for the database
    counts = {}
    lines = []
    for name in METALS:
        added_shapes = 0
        rectangles = 0
        area = 0
        for key in sorted(key for key in final_layers if key[0] == name):
            final_region = db.Region(final_top.shapes(final_layers[key]))
            stream_region = db.Region(stream_top.shapes(stream_layers[key])) if key in stream_layers else db.Region()
            removed = stream_region - final_region
            if not removed.is_empty():
                fail(f"{name} datatype {key[1]} lost {removed.count()} shapes of the stream in the final GDS")
            added = final_region - stream_region
            if added.is_empty():
                continue
            added_shapes += max(0, final_top.shapes(final_layers[key]).size() -
                                (stream_top.shapes(stream_layers[key]).size() if key in stream_layers else 0))
            for polygon in added.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
                if not polygon.is_box():
                    fail(f"{name} holds a fill shape that is not Manhattan near {polygon.bbox()}")
                    return None
                box = polygon.bbox()
                lines.append(f"{name} {box.left * final.dbu:.4f} {box.bottom * final.dbu:.4f} "
                             f"{box.right * final.dbu:.4f} {box.top * final.dbu:.4f}")
                rectangles += 1
                area += box.area()
        counts[name] = {"shapes": added_shapes, "rectangles": rectangles, "area_um2": area * final.dbu ** 2}
        log(f"{name}: {added_shapes} fill shapes, {rectangles} rectangles, {area * final.dbu ** 2:.0f} um2")
    if failures:
        return None
    if not lines:
        fail(f"{final_path} holds no metal beyond {stream_path}, so there is no fill to measure")
        return None
    with open(shapes_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(counts_path, "w") as handle:
        json.dump(counts, handle, indent=1)
    return counts


# Find the fill shapes
if args.reuse and os.path.isfile(counts_path) and os.path.isfile(shapes_path):
    counts = json.load(open(counts_path))
    log(f"reusing {counts_path}")
else:
    counts = fill_shapes()
    if counts is None:
        stop()
gds_time = time.time() - start


def run_session(name, environment, result):
    session_log = os.path.join(out, f"{name}.log")
    if args.reuse and os.path.isfile(result):
        return name, 0.0, None
    if os.path.exists(result):
        os.remove(result)
    log(f"{name} started")
    begun = time.time()
    with open(session_log, "w") as handle:
        try:
            code = subprocess.run([openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", "scripts/fill_coupling.tcl"],
                                  stdout=handle, stderr=subprocess.STDOUT, env=dict(os.environ, **environment),
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return name, None, f"{name}: session timed out after {args.timeout} s, see {session_log}"
        except OSError as error:
            return name, None, f"{name}: cannot run {openroad}: {error}"
    elapsed = time.time() - begun
    errors = [line.strip() for line in open(session_log) if line.startswith(("Error", "[ERROR"))]
    if code != 0 or errors or not os.path.isfile(result):
        detail = errors[-1] if errors else f"exit code {code}"
        return name, None, f"{name}: session failed ({detail}), see {session_log}"
    log(f"{name} done, {elapsed:.0f} s")
    return name, elapsed, None


# Extract each variant once, as sign-off does
extractions = {}
for variant, setting in VARIANTS.items():
    extractions[f"extract_{variant}"] = ({
        "FILL_STEP": "extract", "FILL_DB": database, "FILL_OUT": os.path.join(out, f"{variant}.spef"),
        "FILL_SHAPES": shapes_path if setting["gds"] else "", "FILL_DB_OBJECTS": "1" if setting["objects"] else "0",
    }, os.path.join(out, f"{variant}.spef"))
with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    outcomes = list(pool.map(lambda item: run_session(item[0], *item[1]), extractions.items()))
run_times = {}
for name, elapsed, error in outcomes:
    if error:
        fail(error)
    run_times[name] = elapsed
if failures:
    stop()

# Check that each extraction took every fill shape
rectangles = sum(count["rectangles"] for count in counts.values())
database_fill = None
for variant, setting in VARIANTS.items():
    session_log = os.path.join(out, f"extract_{variant}.log")
    added = re.findall(r"^fill_coupling: (\d+) GDS fill shapes and (\d+) database fill shapes added to VSS$",
                       open(session_log).read(), re.M)
    if len(added) != 1:
        fail(f"cannot find the count of added fill shapes in {session_log}")
        continue
    gds_shapes, objects = (int(value) for value in added[0])
    if gds_shapes != (rectangles if setting["gds"] else 0) or (objects > 0) != setting["objects"]:
        fail(f"{session_log}: {gds_shapes} GDS and {objects} database fill shapes added, "
             f"expected {rectangles if setting['gds'] else 0} and {'some' if setting['objects'] else 'none'}")
    if setting["objects"]:
        database_fill = objects
if failures:
    stop()

# Scale the capacitance to each corner as sign-off does, and total it
total_capacitance = {}
for variant in VARIANTS:
    raw = os.path.join(out, f"{variant}.spef")
    text = open(raw).read()
    if not re.search(r"^\*C_UNIT 1 PF$", text, re.M):
        fail(f"{raw} has no *C_UNIT 1 PF line to scale")
        continue
    totals = re.findall(r"^\*D_NET \S+ (\S+)$", text, re.M)
    if not totals:
        fail(f"{raw} has no *D_NET lines")
        continue
    total_capacitance[variant] = sum(float(value) for value in totals)
    for corner, scale in SCALES.items():
        scaled = os.path.join(out, f"{variant}.{corner}.spef")
        if not (args.reuse and os.path.isfile(scaled)):
            with open(scaled, "w") as handle:
                handle.write(re.sub(r"^\*C_UNIT 1 PF$", f"*C_UNIT {scale} PF", text, count=1, flags=re.M))
    del text
if failures:
    stop()
log(f"scaled the SPEF of {len(VARIANTS)} variants to {len(SCALES)} corners")
if args.extract_only:
    print(f"PASS fill_coupling: extracted with all fill grounded, {rectangles} GDS fill rectangles and "
          f"{database_fill} database fill shapes")
    sys.exit(0)

# Time every variant at both corners
timings = {}
for variant in VARIANTS:
    for corner in SCALES:
        result = os.path.join(out, f"{variant}.{corner}.tsv")
        timings[f"time_{variant}_{corner}"] = ({
            "FILL_STEP": "time", "FILL_DB": database, "FILL_OUT": result, "FILL_CORNER": corner,
            "FILL_SPEF": os.path.join(out, f"{variant}.{corner}.spef"),
        }, result)
with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    outcomes = list(pool.map(lambda item: run_session(item[0], *item[1]), timings.items()))
for name, elapsed, error in outcomes:
    if error:
        fail(error)
    run_times[name] = elapsed
if failures:
    stop()


def read_slacks(path):
    slacks = {"max": {}, "min": {}}
    worst = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        try:
            if ended:
                raise ValueError("text after the end line")
            if words[0] == "slack" and len(words) == 6 and words[1] in slacks:
                slack = float(words[3])
                known = slacks[words[1]].get(words[4])
                if known is None or slack < known[0]:
                    slacks[words[1]][words[4]] = (slack, words[2], words[5])
            elif words[0] == "worst" and len(words) == 3 and words[1] in slacks:
                worst[words[1]] = float(words[2])
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            fail(f"cannot parse line {number} of {path} ({error}): {line.strip()[:80]}")
            return None
    if not ended or set(worst) != {"max", "min"} or not slacks["max"] or not slacks["min"]:
        fail(f"{path} is cut short or lacks a side")
        return None
    for side in slacks:
        listed = min(slack for slack, _, _ in slacks[side].values())
        if abs(listed - worst[side]) > 1e-5:
            fail(f"{path}: the worst {side} slack {worst[side]} is not the worst endpoint's {listed}")
            return None
    return slacks


# Read the slack lists
results = {}
for variant in VARIANTS:
    for corner in SCALES:
        slacks = read_slacks(os.path.join(out, f"{variant}.{corner}.tsv"))
        if slacks is not None:
            results[(variant, corner)] = slacks
if failures:
    stop()


def summary(slacks, side):
    values = [slack for slack, _, _ in slacks[side].values()]
    negative = [value for value in values if value < 0]
    return min(values), sum(negative), len(negative), len(values)


# Report the worst endpoints of sign-off's extraction and their slack with fill
slow = "slow_1p08V_125C"
fast = "fast_1p32V_m40C"
base = results[("no_fill", slow)]["max"]
worst = sorted(base.items(), key=lambda item: (item[1][0], item[0]))[:WORST]
lines = [
    "Fill coupling of cfe",
    "",
    f"Database {shown(database)}, stream {shown(stream_path)}, filled GDS {shown(final_path)}.",
    "Each variant is extracted with OpenRCX and the kit's rules at sign-off's cut resistances, scaled by 1.12 "
    "(slow) and 0.88 (fast),",
    "and timed in functional mode with propagated clocks as sign-off times it. Fill is grounded on VSS, "
    "the bound for a floating fill.",
    "",
    "Fill shapes",
    "",
    f"{'layer':10} {'GDS fill':>9} {'rectangles':>11} {'area um2':>11}",
]
for name in METALS:
    count = counts[name]
    lines.append(f"{name:10} {count['shapes']:>9} {count['rectangles']:>11} {count['area_um2']:>11.0f}")
lines.append(f"{'total':10} {sum(c['shapes'] for c in counts.values()):>9} "
             f"{sum(c['rectangles'] for c in counts.values()):>11} {sum(c['area_um2'] for c in counts.values()):>11.0f}")
lines.append(f"The database's own fill holds {database_fill} shapes on Metal1 to TopMetal1, which OpenRCX skips "
             "as fill objects.")
lines += ["", "Total net capacitance before corner scaling", ""]
for variant, setting in VARIANTS.items():
    change = 100 * (total_capacitance[variant] / total_capacitance["no_fill"] - 1)
    lines.append(f"{setting['title']:32} {total_capacitance[variant]:10.2f} pF  {change:+6.2f}%")

lines += ["", f"The {WORST} worst setup endpoints at {slow} (ns)", ""]
header = f"{'endpoint':58} {'check':9} {'no fill':>9} {'GDS fill':>9} {'change':>7} {'all fill':>9} {'change':>7}"
lines += [header, "-" * len(header)]
for pin, (slack, role, _) in worst:
    row = f"{pin[:58]:58} {role[:9]:9} {slack:9.3f}"
    for variant in ("gds_fill", "all_fill"):
        other = results[(variant, slow)]["max"].get(pin)
        if other is None:
            fail(f"{pin} is no endpoint with {VARIANTS[variant]['title']}")
            row += f" {'-':>9} {'-':>7}"
        else:
            row += f" {other[0]:9.3f} {other[0] - slack:+7.3f}"
    lines.append(row)

# The fill's largest cost on paths through the ports, which the chip's budgets must leave room for: endpoints
# whose worst path starts at an input port, and output ports; a port has no "/" in its name, a pin has
lines += ["", f"The fill's largest cost on paths through the ports at {slow} (ns)", ""]
header = f"{'paths':18} {'endpoint':50} {'from':28} {'check':13} {'no fill':>9} {'all fill':>9} {'change':>7}"
lines += [header, "-" * len(header)]
groups = {"from input ports": [pin for pin, (_, _, source) in base.items() if "/" not in source],
          "to output ports": [pin for pin in base if "/" not in pin]}
for label, pins in groups.items():
    costs = sorted((results[("all_fill", slow)]["max"][pin][0] - base[pin][0], pin)
                   for pin in pins if pin in results[("all_fill", slow)]["max"])
    if not costs:
        fail(f"no setup endpoint {label} at {slow}")
        continue
    change, pin = costs[0]
    slack, role, source = base[pin]
    lines.append(f"{label:18} {pin[:50]:50} {source[:28]:28} {role[:13]:13} {slack:9.3f} {slack + change:9.3f} {change:+7.3f}")

lines += ["", "Totals (ns)", ""]
header = f"{'figure':36} {'no fill':>9} {'GDS fill':>9} {'change':>7} {'all fill':>9} {'change':>7}"
lines += [header, "-" * len(header)]
figures = []
for corner, side, label in ((slow, "max", "setup"), (fast, "max", "setup"), (slow, "min", "hold"), (fast, "min", "hold")):
    values = {variant: summary(results[(variant, corner)], side) for variant in VARIANTS}
    corner_name = corner.split("_")[0]
    figures.append((f"{label} WNS, {corner_name}", [values[variant][0] for variant in VARIANTS], True))
    if side == "max" and corner == slow:
        figures.append((f"{label} TNS, {corner_name}", [values[variant][1] for variant in VARIANTS], True))
        figures.append((f"{label} failing endpoints, {corner_name}", [values[variant][2] for variant in VARIANTS], False))
        figures.append((f"{label} endpoints, {corner_name}", [values[variant][3] for variant in VARIANTS], False))
for label, (bare_value, gds_value, all_value), real in figures:
    if real:
        lines.append(f"{label:36} {bare_value:9.3f} {gds_value:9.3f} {gds_value - bare_value:+7.3f} "
                     f"{all_value:9.3f} {all_value - bare_value:+7.3f}")
    else:
        lines.append(f"{label:36} {bare_value:9d} {gds_value:9d} {gds_value - bare_value:+7d} "
                     f"{all_value:9d} {all_value - bare_value:+7d}")

lines += ["", "Run times (s)", "", f"{'GDS comparison':36} {gds_time:9.0f}"]
for name, elapsed in run_times.items():
    lines.append(f"{name:36} {elapsed:9.0f}" if elapsed else f"{name:36} {'reused':>9}")
lines.append(f"{'total':36} {time.time() - start:9.0f}")

# Hold setup at the slow corner to 0 with the fill grounded, the bound of a floating fill, since sign-off's
# extraction leaves the fill out
for variant in ("gds_fill", "all_fill"):
    value = summary(results[(variant, slow)], "max")[0]
    if value < 0:
        fail(f"setup at {slow} with {VARIANTS[variant]['title']} is {value:.3f} ns, below 0")

if failures:
    verdict = f"FAIL fill_coupling: {len(failures)} problems"
    lines += ["", "Failures", ""] + failures
else:
    verdict = "PASS fill_coupling: every variant extracted and timed, and setup at the slow corner is 0 or more with fill grounded"
lines += ["", verdict]
report = os.path.join(out, "fill_coupling.txt")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[lines.index("Fill shapes"):-2]))
log(f"wrote {report}")
print(verdict)
sys.exit(1 if failures else 0)
