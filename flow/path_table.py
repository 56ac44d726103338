#!/usr/bin/env python3
"""Worst setup paths as a table: start, end and where the time goes"""

import json
import re
import sys

paths_file, output_file = sys.argv[1], sys.argv[2]
unit_files = sys.argv[3:]
checks = json.load(open(paths_file)).get("checks", [])
if not checks:
    sys.exit(f"error: no paths in {paths_file}")
unit_checks = []
for name in unit_files:
    unit_checks += json.load(open(name)).get("checks", [])


def unit(name):
    """Unit of an instance from its flat name, or the port"""
    match = re.match(r"(g_lane\[\d+\]\.u_lane|u_\w+)\.", name.replace("\\", ""))
    return match.group(1) if match else "port"


def row_of(check):
    points = check["source_path"]
    edge = check["source_clock_path"][0]["arrival"] if check.get("source_clock_path") else 0.0
    launch = points[0]["arrival"] - edge
    cells = 0.0
    wires = 0.0
    levels = 0
    for previous, point in zip(points, points[1:]):
        step = point["arrival"] - previous["arrival"]
        if point.get("instance") == previous.get("instance"):
            cells += step
            levels += 1
        else:
            wires += step
    start = check["startpoint"].split("/")[0]
    end = check["endpoint"].split("/")[0]
    return {
        "group": check.get("path_group", ""), "slack": check["slack"] * 1e9, "start": start, "end": end,
        "start_unit": unit(start), "end_unit": unit(end), "launch": launch * 1e9, "cells": cells * 1e9,
        "wires": wires * 1e9, "levels": levels, "setup": (check.get("margin") or 0.0) * 1e9,
        "arrival": check["data_arrival_time"] * 1e9, "required": check["required_time"] * 1e9,
    }


rows = sorted((row_of(check) for check in checks), key=lambda row: row["slack"])
unit_rows = sorted((row_of(check) for check in unit_checks), key=lambda row: row["slack"])
lines = ["Worst setup paths at the slow corner, ideal clocks; times in ns (launch is the start flop's clock-to-output, or a port's input delay)", ""]
lines.append(f"{'slack':>7s} {'arrival':>7s} {'launch':>6s} {'cells':>6s} {'wires':>6s} {'setup':>6s} {'lvls':>4s}  start -> end")
for row in rows:
    lines.append(f"{row['slack']:7.2f} {row['arrival']:7.2f} {row['launch']:6.2f} {row['cells']:6.2f} {row['wires']:6.2f} "
                 f"{row['setup']:6.2f} {row['levels']:4d}  {row['start']} -> {row['end']}")

# Worst path into each unit, and of each pair of units, for the owners
lines += ["", "Worst setup path into each unit", ""]
for row in unit_rows:
    lines.append(f"{row['slack']:7.2f} {row['arrival']:7.2f} {row['launch']:6.2f} {row['cells']:6.2f} {row['wires']:6.2f} "
                 f"{row['setup']:6.2f} {row['levels']:4d}  {row['start']} -> {row['end']}")
lines += ["", "Worst slack by start and end unit", ""]
worst = {}
for row in rows + unit_rows:
    key = (row["start_unit"], row["end_unit"])
    if key not in worst:
        worst[key] = row
for (start, end), row in sorted(worst.items(), key=lambda item: item[1]["slack"]):
    lines.append(f"{row['slack']:7.2f}  {start} -> {end}  ({row['levels']} levels, {row['cells']:.2f} ns in cells, "
                 f"{row['wires']:.2f} ns in wires)")
open(output_file, "w").write("\n".join(lines) + "\n")
print("\n".join(lines[:14]))
