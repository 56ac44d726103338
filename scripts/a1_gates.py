#!/usr/bin/env python3
# Gates of each Respin A1 change, counted in the layout

import os
import re
import sys

import odb

GATE_LIMIT = 30
CHANGES = {"spare_compare": "margin", "spare_ring": "flag"}
FLOP_PREFIXES = ("sg13g2_sdf", "sg13g2_df")

if len(sys.argv) != 2:
    print("usage: openroad -python -exit scripts/a1_gates.py DATABASE")
    sys.exit(2)
if not os.path.isfile(sys.argv[1]):
    print(f"FAIL a1 gates: cannot read {sys.argv[1]}: no such file")
    sys.exit(1)
database = odb.dbDatabase.create()
try:
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
except Exception as error:
    print(f"FAIL a1 gates: cannot read {sys.argv[1]}: {error}")
    sys.exit(1)
print(f"a1 gates: {sys.argv[1]}", flush=True)


def group_of(name):
    match = re.match(r"(spare_(?:grid_\d+|[a-z]+))_", name)
    return match.group(1) if match else None


# Sort the spare cells by group, each with its own tie nets
ties = {}
members = {}
for inst in block.getInsts():
    group = group_of(inst.getName())
    if group is None:
        continue
    master = inst.getMaster().getName()
    if master.startswith("sg13g2_tie"):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                ties.setdefault(group, set()).add(iterm.getNet().getName())
    else:
        members.setdefault(group, []).append(inst)
if not members:
    print("FAIL a1 gates: the database holds no spare cells")
    sys.exit(1)


# A spare is in use once an input leaves its group's ties or its output drives a net
def in_use(inst, group):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "SCE", "SCD"):
            if net.getName() not in ties.get(group, set()):
                return True
        elif iterm.isOutputSignal() and not inst.getMaster().getName().startswith(FLOP_PREFIXES):
            return True
    return False


def kind(inst):
    master = inst.getMaster().getName()
    return "flop" if master.startswith(FLOP_PREFIXES) else re.sub(r"^sg13g2_|_\d+$", "", master)


counts = {}
for group, cells in sorted(members.items()):
    if group not in ties:
        print(f"FAIL a1 gates: {group} has no tie cells")
        sys.exit(1)
    for inst in cells:
        if in_use(inst, group):
            change = CHANGES.get(group, "other")
            counts.setdefault(change, {}).setdefault(group, {}).setdefault(kind(inst), 0)
            counts[change][group][kind(inst)] += 1

# Report and judge each change
failures = []
for change in list(CHANGES.values()) + sorted(set(counts) - set(CHANGES.values())):
    groups = counts.get(change, {})
    gates = sum(number for kinds in groups.values() for name, number in kinds.items() if name != "flop")
    flops = sum(kinds.get("flop", 0) for kinds in groups.values())
    for group, kinds in sorted(groups.items()):
        listed = ", ".join(f"{number} {name}" for name, number in sorted(kinds.items()))
        print(f"  {change:7s} {group:16s} {listed}")
    print(f"  {change:7s} {gates} gates and {flops} flops, limit {GATE_LIMIT} gates")
    if change == "other":
        failures.append(f"spare cells outside the change groups are in use: {sorted(groups)[:4]}")
    elif gates == 0:
        failures.append(f"no gate of the {change} change found in use")
    elif gates > GATE_LIMIT:
        failures.append(f"the {change} change uses {gates} gates, over {GATE_LIMIT}")

for failure in failures:
    print(f"FAIL a1 gates: {failure}")
if failures:
    sys.exit(1)
print("PASS a1 gates: each change within its limit")
