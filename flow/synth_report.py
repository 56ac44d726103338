#!/usr/bin/env python3
"""Cells per unit from the hierarchical Yosys statistics"""

import json
import re
import sys
from collections import defaultdict

units_file, output_file = sys.argv[1], sys.argv[2]

# Collect each module's local cell counts and areas
modules = {}
current = None
for line in open(units_file):
    header = re.match(r"=== (.+) ===", line)
    if header and header.group(1) == "design hierarchy":
        break
    if header:
        current = header.group(1)
        modules[current] = {}
        continue
    row = re.match(r"\s+(\d+)\s+(\S+)\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", line)
    if current and row:
        modules[current][row.group(3)] = (int(row.group(1)), float(row.group(2)))

if not modules:
    sys.exit(f"error: no module statistics in {units_file}")


# Name each module by its instance path, then fold wrappers into their unit
def unit_of(module):
    path = module.split("$", 1)[1] if "$" in module else module
    parts = path.split(".")[1:]
    if not parts:
        return "cfe (top level)"
    if parts[0].startswith("g_lane"):
        index = parts[0][len("g_lane"):].strip("[]")
        return f"cfe_lane {index}" if len(parts) > 1 and parts[1] == "u_lane" else f"lane clock gate {index}"
    return parts[0]


totals = defaultdict(lambda: [0, 0, 0.0, 0, 0, 0.0])
for module, cells in modules.items():
    unit = totals[unit_of(module)]
    for cell, (count, area) in cells.items():
        if cell.startswith("RM_IHPSG13"):
            unit[3] += count
            continue
        unit[0] += count
        if not cell.startswith("sg13g2_buf_"):
            unit[1] += count
            unit[5] += area
        if re.match(r"sg13g2_(s?df|dl)", cell):
            unit[4] += count
        unit[2] += area

# Write the table
lines = [f"{'unit':24s} {'cells':>8s} {'no buf':>8s} {'flops':>7s} {'area um2':>11s} {'no buf um2':>11s} {'SRAMs':>6s}"]
grand = [0, 0, 0.0, 0, 0, 0.0]
for name in sorted(totals):
    if not any(totals[name]):
        continue
    cells, logic, area, srams, flops, logic_area = totals[name]
    lines.append(f"{name:24s} {cells:8d} {logic:8d} {flops:7d} {area:11.0f} {logic_area:11.0f} {srams:6d}")
    grand = [total + value for total, value in zip(grand, totals[name])]
lines.append(f"{'total':24s} {grand[0]:8d} {grand[1]:8d} {grand[4]:7d} {grand[2]:11.0f} {grand[5]:11.0f} {grand[3]:6d}")
text = "\n".join(lines) + "\n"
open(output_file, "w").write(text)
print(text, end="")

# Keep the figures for the floorplan
with open(re.sub(r"\.txt$", "", output_file) + ".json", "w") as handle:
    json.dump({name: dict(zip(["cells", "cells_without_buffers", "area_um2", "srams", "flops", "area_without_buffers_um2"], values))
               for name, values in totals.items()}, handle, indent=1)
