#!/usr/bin/env python3
# Clock tree report of cfe

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
SPEF_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CLOCKS = ("core_clk", "ring_clk")
SIGNOFF_CORNER = "slow"
SESSION_KEYS = {"parasitics", "worst_clock_pin_slew", "worst_clock_pin_slew_pin", "clocks", "srams", "problems"}
CLOCK_KEYS = {"name", "propagated", "registers", "min", "mean", "max", "skew", "sta_setup_skew", "sta_hold_skew",
              "tree_buffers", "tree_other_cells", "tree_sinks", "unbuffered_sinks", "fewest_buffer_levels",
              "most_buffer_levels", "largest_fanout"}
SRAM_KEYS = {"name", "clock", "arrival", "port_flops", "port_flop_mean", "lead", "clock_mean_lead"}

parser = argparse.ArgumentParser(description="Insertion delay, skew and SRAM clock lead of every clock, mode and corner")
parser.add_argument("database", nargs="?", default="build/flow/6_final.odb")
parser.add_argument("--spef", default="", help="read this SPEF in place of estimated parasitics; {corner} stands for "
                    "the corner's name as the SPEF files carry it (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C)")
parser.add_argument("--out", default="build/clock_report", help="folder for clock_report.txt, clock_report.json and the logs")
parser.add_argument("--lead-window", nargs=2, type=float, default=[0.4, 0.7], metavar=("LOW", "HIGH"),
                    help="SRAM clock lead allowed at the slow corner, in ns")
parser.add_argument("--srams", type=int, default=0, help="SRAMs expected (LANES + 4 from rtl/cfe.sv by default)")
parser.add_argument("--jobs", type=int, default=2, help="OpenROAD sessions at once, one thread each")
parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each session")
args = parser.parse_args()

failures = []


def fail(message):
    if message not in failures:
        failures.append(message)
        print(f"FAIL clock_report: {message}", flush=True)


# Resolve the inputs before moving to the project's root
database = os.path.abspath(args.database)
spef = os.path.abspath(args.spef) if args.spef else ""
out = os.path.abspath(args.out)
os.chdir(ROOT)
os.makedirs(out, exist_ok=True)
os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
os.environ.setdefault("PDK_ROOT", "/opt/pdk")
openroad = os.environ.get("OPENROAD", "openroad")
low, high = args.lead_window

# Check the inputs
spefs = {corner: spef.replace("{corner}", SPEF_CORNERS[corner]) for corner in CORNERS} if spef else {corner: "" for corner in CORNERS}
missing = [path for path in [database, *spefs.values()] + [f"constraints/cfe_{mode}.sdc" for mode in MODES] if path and not os.path.isfile(path)]
for path in missing:
    fail(f"cannot read {path}")
expected_srams = args.srams
if not expected_srams:
    match = re.search(r"^\s*parameter int LANES\s*=\s*(\d+)", open("rtl/cfe.sv").read(), re.M)
    if match:
        expected_srams = int(match.group(1)) + 4
    else:
        fail('cannot read "parameter int LANES = N" from rtl/cfe.sv')
if failures:
    print("FAIL clock_report: inputs missing, nothing measured")
    sys.exit(1)
print(f"clock_report: {os.path.relpath(database, ROOT)}, {expected_srams} SRAMs expected, "
      f"lead window {low} to {high} ns at the {SIGNOFF_CORNER} corner", flush=True)


def run_session(mode, corner):
    name = f"{mode}_{corner}"
    result = os.path.join(out, f"{name}.json")
    log = os.path.join(out, f"{name}.log")
    if os.path.exists(result):
        os.remove(result)
    env = dict(os.environ, CLOCK_REPORT_DB=database, CLOCK_REPORT_MODE=mode, CLOCK_REPORT_CORNER=corner,
               CLOCK_REPORT_SPEF=spefs[corner], CLOCK_REPORT_JSON=result)
    print(f"clock_report: {mode} mode, {corner} corner started", flush=True)
    with open(log, "w") as handle:
        try:
            code = subprocess.run([openroad, "-no_splash", "-threads", "1", "-exit", "scripts/clock_report.tcl"],
                                  stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return name, None, f"{mode} {corner}: session timed out after {args.timeout} s, see {log}"
        except OSError as error:
            return name, None, f"{mode} {corner}: cannot run {openroad}: {error}"
    if code != 0 or not os.path.exists(result):
        errors = [line.strip() for line in open(log) if "Error" in line or "ERROR" in line]
        detail = errors[-1] if errors else f"exit code {code}"
        return name, None, f"{mode} {corner}: session failed ({detail}), see {log}"
    try:
        figures = json.load(open(result))
    except ValueError as error:
        return name, None, f"{mode} {corner}: cannot parse {result}: {error}"
    missing = SESSION_KEYS - set(figures)
    missing |= {key for clock in figures.get("clocks", []) for key in CLOCK_KEYS - set(clock)}
    missing |= {key for sram in figures.get("srams", []) for key in SRAM_KEYS - set(sram)}
    if missing:
        return name, None, f"{mode} {corner}: {result} lacks {', '.join(sorted(missing))}"
    print(f"clock_report: {mode} mode, {corner} corner done", flush=True)
    return name, figures, None


# Run one session for each mode and corner
with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    outcomes = list(pool.map(lambda pair: run_session(*pair), [(mode, corner) for mode in MODES for corner in CORNERS]))
sessions = {}
for name, figures, error in outcomes:
    if error:
        fail(error)
    else:
        sessions[name] = figures


def number(value):
    return "-" if value is None else f"{value:.3f}"


# Check every session's figures
findings = {}


def find(session, message):
    findings.setdefault(message, [])
    if session not in findings[message]:
        findings[message].append(session)


for mode in MODES:
    for corner in CORNERS:
        session = f"{mode} {corner}"
        figures = sessions.get(f"{mode}_{corner}")
        if figures is None:
            continue
        for problem in figures["problems"]:
            find(session, problem)
        if figures["worst_clock_pin_slew"] is None:
            find(session, "no clock pin slew")
        clocks = {clock["name"]: clock for clock in figures["clocks"]}
        for name in CLOCKS:
            clock = clocks.get(name)
            if clock is None:
                find(session, f"{name} is not defined by the constraints")
                continue
            if not clock["propagated"]:
                find(session, f"{name} is ideal: the constraints leave it unpropagated")
            if clock["tree_buffers"] == 0 or clock["unbuffered_sinks"]:
                find(session, f"{name} has no clock tree (ideal clock): {clock['unbuffered_sinks']} of {clock['tree_sinks']} sinks "
                              f"hang on its port net with no buffer, largest clock net fanout {clock['largest_fanout']}")
            for key in ("min", "mean", "max", "skew", "sta_setup_skew", "sta_hold_skew"):
                if clock[key] is None:
                    find(session, f"cannot read {key} of {name}")
        srams = figures["srams"]
        if len(srams) != expected_srams:
            find(session, f"{len(srams)} SRAM clock pins found, {expected_srams} expected")
        for sram in srams:
            if sram["lead"] is None or sram["arrival"] is None:
                find(session, f"cannot read the clock lead of {sram['name']}")
            elif corner == SIGNOFF_CORNER and not low <= sram["lead"] <= high:
                find(session, f"{sram['name']} leads by {sram['lead']:.3f} ns, outside {low} to {high} ns")

# Report each finding once, with the sessions it was seen in unless that is all of them
all_sessions = [f"{mode} {corner}" for mode in MODES for corner in CORNERS]
for message, seen in findings.items():
    fail(message if seen == all_sessions else f"{', '.join(seen)}: {message}")

# Text report
lines = ["Clock report of cfe", "",
         f"Database: {os.path.relpath(database, ROOT)}"]
if spef:
    lines.append(f"Parasitics: {spef}")
else:
    methods = sorted({figures["parasitics"] for figures in sessions.values()})
    lines.append("Parasitics: " + ("; ".join(methods) if methods else "none read"))
lines += ["Arrival is the clock latency at a pin, midway between its early and late value. Times in ns.",
          "The STA skews are report_clock_skew's setup and hold figures, which add uncertainty and on-chip variation.",
          "", "Insertion delay and skew at the register clock pins", ""]
header = f"{'mode':6} {'corner':8} {'clock':9} {'registers':>9} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8} {'STA setup':>9} {'STA hold':>9}"
lines += [header, "-" * len(header)]
for mode in MODES:
    for corner in CORNERS:
        figures = sessions.get(f"{mode}_{corner}")
        for clock in figures["clocks"] if figures else []:
            lines.append(f"{mode:6} {corner:8} {clock['name']:9} {clock['registers']:9d} {number(clock['min']):>8} "
                         f"{number(clock['mean']):>8} {number(clock['max']):>8} {number(clock['skew']):>8} "
                         f"{number(clock['sta_setup_skew']):>9} {number(clock['sta_hold_skew']):>9}")

lines += ["", "Clock tree structure from each clock port", ""]
header = f"{'clock':9} {'buffers':>8} {'other cells':>11} {'sinks':>6} {'unbuffered':>10} {'buffer levels':>13} {'largest fanout':>14}"
lines += [header, "-" * len(header)]
first = next(iter(sessions.values()), None)
for clock in first["clocks"] if first else []:
    lines.append(f"{clock['name']:9} {clock['tree_buffers']:8d} {clock['tree_other_cells']:11d} {clock['tree_sinks']:6d} "
                 f"{clock['unbuffered_sinks']:10d} {str(clock['fewest_buffer_levels']) + ' to ' + str(clock['most_buffer_levels']):>13} "
                 f"{clock['largest_fanout']:14d}")

lines += ["", "Worst clock pin slew (not limited by the constraints)", ""]
header = f"{'mode':6} {'corner':8} {'slew':>8}  pin"
lines += [header, "-" * 40]
for mode in MODES:
    for corner in CORNERS:
        figures = sessions.get(f"{mode}_{corner}")
        if figures:
            lines.append(f"{mode:6} {corner:8} {number(figures['worst_clock_pin_slew']):>8}  {figures['worst_clock_pin_slew_pin']}")

lines += ["", f"SRAM clock lead: the mean arrival at the SRAM's port flops less its A_CLK arrival, "
          f"{low} to {high} ns at the {SIGNOFF_CORNER} corner",
          "The port flops drive the SRAM's inputs or capture its read data, through buffers.",
          "The last column is the lead from the clock's mean register arrival, for comparison.", ""]
columns = [(mode, corner) for mode in MODES for corner in CORNERS]
header = (f"{'SRAM':34} {'flops':>5} " + " ".join(f"{mode + ' ' + corner:>13}" for mode, corner in columns)
          + f" {'from clock mean':>15}")
lines += [header, "-" * len(header)]
names = sorted({sram["name"] for figures in sessions.values() for sram in figures["srams"]})
for name in names:
    found = {}
    for mode, corner in columns:
        figures = sessions.get(f"{mode}_{corner}")
        match = [sram for sram in figures["srams"] if sram["name"] == name] if figures else []
        if match:
            found[(mode, corner)] = match[0]
    reference = found.get(("func", SIGNOFF_CORNER))
    flops = str(reference["port_flops"]) if reference else "-"
    leads = " ".join(f"{number(found[column]['lead']) if column in found else '-':>13}" for column in columns)
    clock_lead = number(reference["clock_mean_lead"]) if reference else "-"
    lines.append(f"{name:34} {flops:>5} {leads} {clock_lead:>15}")

if failures:
    verdict = f"FAIL clock_report: {len(failures)} checks failed"
    lines += ["", "Failures", ""] + failures
else:
    verdict = "PASS clock_report: every clock has a tree and every SRAM lead is in the window"
tables = lines[lines.index("Insertion delay and skew at the register clock pins"):]
lines += ["", verdict]
with open(os.path.join(out, "clock_report.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
summary = {
    "database": os.path.relpath(database, ROOT),
    "spef": spef,
    "lead_window": [low, high],
    "lead_corner": SIGNOFF_CORNER,
    "expected_srams": expected_srams,
    "sessions": sessions,
    "failures": failures,
    "result": "FAIL" if failures else "PASS",
}
with open(os.path.join(out, "clock_report.json"), "w") as handle:
    json.dump(summary, handle, indent=1)

# Show the tables and the verdict
if failures:
    tables = tables[:tables.index("Failures") - 1]
print("\n".join(tables))
print(f"clock_report: wrote {os.path.join(out, 'clock_report.txt')} and clock_report.json")
print(verdict)
if failures:
    sys.exit(1)
