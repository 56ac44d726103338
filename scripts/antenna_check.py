#!/usr/bin/env python3
# Antenna check of a GDS with the gates and metal inside the macros, a driver or diode counted only from the metal
# that joins it
#
# The kit's antenna deck counts a diode on a net once any metal joins it, so a gate whose lower metal is charged
# before a higher metal reaches the diode passes there. This check runs a copy of that deck, made at run time
# in the output folder, in which each layer's metal counts unless a diode is joined on that layer or below, and
# every gate is held to the limit without a diode. The copy is made by the three substitutions below; if the
# kit's deck no longer holds each of them exactly once, the check fails rather than run a deck it did not make.
#
# Any violation fails the check. With --odb, each one is named by the instance that holds its gate; for a gate
# inside an SRAM, the SRAM's input pin nearest to the gate is given as a hint, with its net, since the GDS holds
# no net names.

import argparse
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description="Strict antenna check of a GDS")
parser.add_argument("gds")
parser.add_argument("--top", default="cfe", help="top cell")
parser.add_argument("--out", required=True, help="folder for the deck, its log, its report and the summary")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=5400, help="seconds for the deck")
parser.add_argument("--odb", help="database of the same layout, to name the instances at the violations")
parser.add_argument("--label", default="antenna", help="name in the result lines")
args = parser.parse_args()
label = args.label


def fail(message):
    print(f"{label}: {message}")
    print(f"{label}: FAIL")
    sys.exit(1)


os.makedirs(args.out, exist_ok=True)
out = os.path.abspath(args.out)
gds = os.path.abspath(args.gds)
if not os.path.isfile(gds):
    fail(f"cannot read {args.gds}: no such file")

# Make the strict deck from the kit's
decks = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                     "rule_decks")
kit_deck = os.path.join(decks, "antenna.drc")
rules_file = os.path.join(decks, "sg13g2_tech_default.json")
for path in (kit_deck, rules_file):
    if not os.path.isfile(path):
        fail(f"cannot read the kit's {path}")
deck = open(kit_deck).read()
SUBSTITUTIONS = [
    # The diode flag is never set, so every gate is held to the limit without a diode
    ("the diode flag", re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    # Each layer's ratio also sees the diodes joined on that layer or below ...
    ("the diodes beside each layer", re.escape("{ var =>"), '{ "d" => diode, var =>'),
    # ... and counts the layer's metal only where no diode is joined yet
    ("the layer's metal", re.escape("area(#{var})"), r"area(d) > 0.16 ? 0 : area(#{var})"),
    # The deck finds its rule values beside the kit's deck, not beside the copy
    ("the rule folder", r"(?m)^ *script_dir = .*$", f"script_dir = '{decks}'"),
]
for name, pattern, replacement in SUBSTITUTIONS:
    deck, count = re.subn(pattern, lambda match: replacement, deck)
    if count != 1:
        fail(f"the kit's {kit_deck} holds {count} places for {name}, not one: cannot make the strict deck")
strict_deck = os.path.join(out, "strict_antenna.drc")
with open(strict_deck, "w") as handle:
    handle.write("# Made by scripts/antenna_check.py from the kit's antenna.drc at run time\n")
    handle.write(deck)
try:
    rules = json.load(open(rules_file))["drc_rules"]
    metal_limit = float(rules["Ant_b"])
    via_limit = float(rules["Ant_d"])
except (ValueError, KeyError, TypeError) as error:
    fail(f"cannot read Ant.b and Ant.d from {rules_file}: {error}")
print(f"{label}: cumulative metal over gate area at most {metal_limit:g} (Ant.b), via area {via_limit:g} (Ant.d), "
      f"counted until a diode joins")

# Run the deck
report = os.path.join(out, "antenna.lyrdb")
log = os.path.join(out, "antenna.log")
for path in (report, log):
    if os.path.exists(path):
        os.remove(path)
command = ["klayout", "-b", "-r", strict_deck, "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
           "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={log}"]
print(f"{label}: running the strict deck on {args.gds}, top cell {args.top}, {args.threads} threads")
started = time.time()
try:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the deck did not end within {args.timeout} s")
except OSError as error:
    fail(f"cannot run klayout: {error}")
seconds = time.time() - started
with open(os.path.join(out, "klayout.txt"), "w") as handle:
    handle.write(result.stdout)
if result.returncode != 0:
    print("\n".join(result.stdout.splitlines()[-10:]))
    fail(f"klayout ended with exit code {result.returncode} after {seconds:.0f} s")
# The deck's last rule is Ant.i; a run that did not log it did not finish
if "Executing rule Ant.i" not in result.stdout:
    print("\n".join(result.stdout.splitlines()[-10:]))
    fail("the deck's log does not reach its last rule, Ant.i")
# A layout without gates has nothing to check
poly_count = re.search(r"gatpoly_drw has (\d+) polygons", result.stdout)
if poly_count is None:
    fail("the deck's log does not count the GatPoly polygons")
if int(poly_count.group(1)) == 0:
    fail("the layout has no GatPoly, so no gates to check")
print(f"{label}: the deck ran in {seconds:.0f} s")

# Read the report
if not os.path.isfile(report):
    fail(f"the deck wrote no report {report}")
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"cannot parse {report}: {error}")
if root.find("categories") is None or root.find("items") is None:
    fail(f"{report} has no categories or no items section")
categories = [entry.findtext("name").strip("'") for entry in root.find("categories").iter("category")
              if entry.findtext("name")]
for rule in ("Ant.b_Metal1", "Ant.b_Metal4", "Ant.d_Via1", "Ant.i"):
    if rule not in categories:
        fail(f"{report} has no category {rule}")

# The ratio that each cumulative rule compares
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {f"Ant.b_{layer}": total for layer, total in zip(METALS, METAL_SUMS)}
RATIO_OF.update({f"Ant.d_{layer}": total for layer, total in zip(VIAS, VIA_SUMS)})
ORDER = {rule: index for index, rule in enumerate(list(RATIO_OF))}

# One violation a gate: the first layer whose rule it breaks, and its ratio there
violations = {}
for item in root.find("items").iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    polygon = None
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon: ") or text.startswith("box: "):
            polygon = text.split(": ", 1)[1]
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
    if polygon is None:
        fail(f"an item of {rule} in {report} has no polygon")
    points = [tuple(float(number) for number in point.split(",")) for point in polygon.strip("()").split(";")]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    ratio = None
    if rule in RATIO_OF:
        if RATIO_OF[rule] not in values:
            fail(f"an item of {rule} in {report} has no value {RATIO_OF[rule]}")
        ratio = values[RATIO_OF[rule]]
    key = (round(centre[0], 3), round(centre[1], 3))
    entry = {"rule": rule, "ratio": ratio, "x": centre[0], "y": centre[1],
             "limit": metal_limit if rule.startswith("Ant.b") else via_limit if rule.startswith("Ant.d") else None}
    kept = violations.get(key)
    if kept is None or ORDER.get(rule, -1) < ORDER.get(kept["rule"], -1):
        violations[key] = entry
violations = sorted(violations.values(), key=lambda entry: -(entry["ratio"] or 0))
print(f"{label}: {len(violations)} gates break a rule")

# Name the instances at the violations
if violations and args.odb:
    names_file = os.path.join(out, "violations.json")
    with open(names_file, "w") as handle:
        json.dump(violations, handle)
    here = os.path.dirname(os.path.abspath(__file__))
    named = subprocess.run(["openroad", "-no_splash", "-exit", "-python", os.path.join(here, "antenna_names.py"),
                            os.path.abspath(args.odb), names_file], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                           text=True, timeout=1800)
    if named.returncode != 0:
        print("\n".join(named.stdout.splitlines()[-10:]))
        fail(f"cannot name the violations' instances in {args.odb}")
    violations = json.load(open(names_file))
elif violations:
    print(f"{label}: no database given, so the violations are given by place only")

lines = []
for entry in violations:
    ratio = f"{entry['ratio']:.0f} against {entry['limit']:g}" if entry["ratio"] is not None else "no ratio"
    where = f"({entry['x']:.2f}, {entry['y']:.2f})"
    if entry.get("instance"):
        where += f" in {entry['instance']} ({entry['master']})"
    if entry.get("hint"):
        where += f", {entry['hint']}"
    lines.append(f"{entry['rule']}: {ratio}, gate at {where}")
summary = os.path.join(out, "antenna.txt")
with open(summary, "w") as handle:
    handle.write(f"Strict antenna check of {args.gds}: {len(violations)} gates break a rule\n")
    handle.write("".join(line + "\n" for line in lines))
for line in lines[:20]:
    print(f"{label}:   {line}")
if len(lines) > 20:
    print(f"{label}:   and {len(lines) - 20} more in {summary}")
if violations:
    fail(f"{len(violations)} gates break the antenna rules counted until a diode joins")
print(f"{label}: PASS")
