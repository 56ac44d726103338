# Floorplan of cfe

import json
import math
import os
import re

import odb

from common import (BUILD, LANES, fail, log, open_design, plain_name, save, sram_role, srams)

# Outline frozen at RTL freeze, from the specification's outline table
CORE_WIDTH = 2196.00
CORE_HEIGHT = 1220.94
UTILIZATION_RANGE = (52.0, 54.0)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 20 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT
SPINE = 200.0
HALO_PINS = 40.0
HALO_SIDES = 20.0
SOUTH_KEEPOUT = 150.0
PIN_WIDTH = 0.2
PIN_LENGTH = 1.0

tech, design = open_design(liberty=True)
design.readVerilog(f"{BUILD}/1_synth.v")
design.link("cfe")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def snap(value, grid, up=False):
    steps = value / grid
    return (math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid


# Drop the buffers that ABC left, so that areas count logic only
buffers_before = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_buf_"))
design.evalTclString("remove_buffers")
buffers_after = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_buf_"))
log(f"removed {buffers_before - buffers_after} synthesis buffers, {buffers_after} remain")

# Measure the synthesized areas
cell_area = 0.0
sram_area = 0.0
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        sram_area += area
        continue
    cells += 1
    cell_area += area
macros = srams(block)
if len(macros) != LANES + 4:
    fail(f"found {len(macros)} SRAMs, expected LANES + 4 = {LANES + 4}")

# Take the lane band's share from the synthesized units, since most logic cells carry no hierarchical name
units = json.load(open(f"{BUILD}/reports/synth_cells.json"))
band_units = [name for name in units if re.match(r"(cfe_lane|lane clock gate|u_winner|u_bank_mux)", name)]
band_share = sum(units[name]["area_without_buffers_um2"] for name in band_units) / \
    sum(unit["area_without_buffers_um2"] for unit in units.values())
log(f"cells {cells}, cell area {cell_area:.0f} um2, SRAM area {sram_area:.0f} um2, lane band share {band_share:.3f}")

# Take the frozen core, and hold the netlist's starting utilization to its range
core_width = CORE_WIDTH
core_height = CORE_HEIGHT
utilization = 100 * (cell_area + sram_area) / (core_width * core_height)
log(f"core {core_width:.2f} x {core_height:.2f} um, starting utilization {utilization:.2f}%")
if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
    fail(f"starting utilization {utilization:.2f}% lies outside {UTILIZATION_RANGE[0]}% to {UTILIZATION_RANGE[1]}% "
         f"of the frozen core")

# Create the die, core, rows and tracks
die = odb.Rect(0, 0, to_dbu(core_width + 2 * MARGIN_X), to_dbu(core_height + 2 * MARGIN_Y))
core = odb.Rect(to_dbu(MARGIN_X), to_dbu(MARGIN_Y), to_dbu(MARGIN_X + core_width), to_dbu(MARGIN_Y + core_height))
floorplan = design.getFloorplan()
site = floorplan.findSite("CoreSite")
floorplan.initFloorplan(die, core, site)
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# Sort the SRAMs into their slots
master = macros[0].getMaster()
width = master.getWidth() / dbu
height = master.getHeight() / dbu
copies = {}
captures = []
traceback = []
output = []
for inst in macros:
    role, key = sram_role(inst.getName())
    if role == "copy":
        copies[key] = inst
    elif role == "capture":
        captures.append(inst)
    elif role == "traceback":
        traceback.append(inst)
    elif role == "output":
        output.append(inst)
    else:
        fail(f"SRAM {key} belongs to no known unit")
if sorted(copies) != list(range(LANES)) or len(captures) != 2 or len(traceback) != 1 or len(output) != 1:
    fail(f"SRAM roles do not match LANES = {LANES}: copies {sorted(copies)}, {len(captures)} capture, "
         f"{len(traceback)} traceback, {len(output)} output")
captures.sort(key=lambda inst: plain_name(inst.getName()))

# Split the copies between rows A and B, the odd one to row A
row_a_count = (LANES + 1) // 2
row_b_count = LANES - row_a_count
if row_b_count > 4:
    fail(f"LANES = {LANES} puts {row_b_count} copies in row B, which has four slots")

# Split the free height between the hub band and the lane band by their cell areas
gap_bc = HALO_SIDES
free_height = core_height - 3 * height - gap_bc
hub_height = max(SOUTH_KEEPOUT, free_height * (1 - band_share))
row_c_y = snap(hub_height, ROW_HEIGHT, up=True)
row_b_y = snap(row_c_y + height + gap_bc, ROW_HEIGHT, up=True)
row_a_y = snap(core_height - height, ROW_HEIGHT)
lane_band = row_a_y - (row_b_y + height)
if lane_band < 2 * HALO_PINS + 40:
    fail(f"lane band of {lane_band:.1f} um leaves no room between the SRAM halos")
log(f"hub band {row_c_y:.1f} um, lane band {lane_band:.1f} um")

# Split rows B and C two and two around the spine
half = core_width / 2
west_outer = 0.0
west_inner = snap(half - SPINE / 2 - width, SITE_WIDTH)
east_inner = snap(half + SPINE / 2, SITE_WIDTH, up=True)
east_outer = snap(core_width - width, SITE_WIDTH)
pair_gap = west_inner - west_outer - width
if pair_gap < HALO_SIDES:
    fail(f"core width {core_width:.1f} um leaves {pair_gap:.1f} um between paired SRAMs, under the {HALO_SIDES} um halo")
split_slots = [west_outer, west_inner, east_inner, east_outer]

slots = []
for index in range(row_a_count):
    centre = core_width * (2 * index + 1) / (2 * row_a_count)
    slots.append((copies[index], "A", snap(centre - width / 2, SITE_WIDTH), row_a_y, "R0"))
west_b = (row_b_count + 1) // 2
row_b_x = split_slots[2 - west_b:2] + split_slots[2:2 + row_b_count - west_b]
for index, x in enumerate(row_b_x):
    slots.append((copies[row_a_count + index], "B", x, row_b_y, "MX"))
for inst, x in zip([captures[0], captures[1], traceback[0], output[0]], split_slots):
    slots.append((inst, "C", x, row_c_y, "R0"))

# Place the SRAMs, each with its halo as a hard blockage
records = []
for inst, row, x, y, orient in slots:
    inst.setOrient(orient)
    inst.setLocation(core.xMin() + to_dbu(x), core.yMin() + to_dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    pins_north = orient == "MX"
    north = HALO_PINS if pins_north else HALO_SIDES
    south = HALO_SIDES if pins_north else HALO_PINS
    halo = (HALO_SIDES, south, HALO_SIDES, north)
    keepout = odb.Rect(max(core.xMin(), box.xMin() - to_dbu(halo[0])), max(core.yMin(), box.yMin() - to_dbu(halo[1])),
                       min(core.xMax(), box.xMax() + to_dbu(halo[2])), min(core.yMax(), box.yMax() + to_dbu(halo[3])))
    odb.dbBlockage_create(block, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())
    records.append({"name": plain_name(inst.getName()), "row": row, "orient": orient,
                    "bbox": [box.xMin(), box.yMin(), box.xMax(), box.yMax()], "halo_um": halo})
    log(f"  {plain_name(inst.getName()):40s} row {row:4s} {orient:4s} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})")


# Keep the placer out of the channels between SRAMs and the spine's mouths, softly
def soft(x1, y1, x2, y2):
    if x2 - x1 > 0 and y2 - y1 > 0:
        blockage = odb.dbBlockage_create(block, core.xMin() + to_dbu(x1), core.yMin() + to_dbu(y1),
                                         core.xMin() + to_dbu(x2), core.yMin() + to_dbu(y2))
        blockage.setSoft()


row_a_x = sorted(x for _, row, x, _, _ in slots if row == "A")
for left, right in zip(row_a_x, row_a_x[1:]):
    soft(left + width + HALO_SIDES, row_a_y, right - HALO_SIDES, row_a_y + height)
for left, right in [(west_outer, west_inner), (east_inner, east_outer)]:
    soft(left + width + HALO_SIDES, row_c_y, right - HALO_SIDES, row_b_y + height)
soft(west_inner + width + HALO_SIDES, row_b_y + height, east_inner - HALO_SIDES, row_b_y + height + HALO_PINS)
soft(west_inner + width + HALO_SIDES, row_c_y - HALO_PINS, east_inner - HALO_SIDES, row_c_y)

# Remove the rows under the SRAMs and their narrow halos
design.evalTclString(f"cut_rows -halo_width_x {HALO_SIDES} -halo_width_y {HALO_SIDES}")

# Place the pins in the frozen order
order = [line.split() for line in open("flow/pin_order.txt") if line.strip() and not line.startswith("#")]
ports = {bterm.getName() for bterm in block.getBTerms()}
listed = {name for _, name in order}
if ports != listed:
    fail(f"flow/pin_order.txt differs from the netlist's ports (missing {sorted(ports - listed)}, extra {sorted(listed - ports)}); run make pin-order")
edges = {edge: [name for side, name in order if side == edge] for edge in ("south", "west", "east")}
metal2 = tech.getDB().getTech().findLayer("Metal2")
metal3 = tech.getDB().getTech().findLayer("Metal3")


def pin(name, layer, x, y, vertical):
    bterm = block.findBTerm(name)
    bpin = odb.dbBPin_create(bterm)
    half_width = to_dbu(PIN_WIDTH / 2)
    length = to_dbu(PIN_LENGTH)
    if vertical:
        odb.dbBox_create(bpin, layer, x - half_width, y, x + half_width, y + length)
    else:
        odb.dbBox_create(bpin, layer, x, y - half_width, x + length, y + half_width)
    bpin.setPlacementStatus("FIRM")


# South pins spread over the core's width on Metal2 tracks
south = edges["south"]
pitch = (core_width - 2 * HALO_SIDES) / (len(south) - 1)
for index, name in enumerate(south):
    x = core.xMin() + to_dbu(snap(HALO_SIDES + index * pitch, 0.48))
    pin(name, metal2, x, die.yMin(), True)

# Ring pins in the hub band, from the south upwards, on Metal3 tracks
ring_pitch = min(10.0, (row_c_y - HALO_PINS - HALO_SIDES) / max(len(edges["west"]), len(edges["east"])))
for index, name in enumerate(edges["west"]):
    pin(name, metal3, die.xMin(), core.yMin() + to_dbu(snap(HALO_SIDES + index * ring_pitch, 0.42)), False)
for index, name in enumerate(edges["east"]):
    pin(name, metal3, die.xMax() - to_dbu(PIN_LENGTH), core.yMin() + to_dbu(snap(HALO_SIDES + index * ring_pitch, 0.42)), False)
log(f"placed {len(south)} south, {len(edges['west'])} west and {len(edges['east'])} east pins, south pitch {pitch:.2f} um")

# Record the settings for the checks
settings = {
    "utilization_range": UTILIZATION_RANGE, "utilization": utilization, "cell_area_um2": cell_area, "sram_area_um2": sram_area,
    "cells": cells, "lane_band_share": band_share, "synthesis_buffers_removed": buffers_before - buffers_after, "lanes": LANES,
    "core": [core.xMin(), core.yMin(), core.xMax(), core.yMax()], "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
    "halo_pins_um": HALO_PINS, "halo_sides_um": HALO_SIDES, "south_keepout_um": SOUTH_KEEPOUT, "spine_um": SPINE,
    "rows_um": {"A": row_a_y, "B": row_b_y, "C": row_c_y}, "srams": records,
}
with open(f"{BUILD}/floorplan.json", "w") as handle:
    json.dump(settings, handle, indent=1)
save(design, f"{BUILD}/2_1_floorplan.odb")
