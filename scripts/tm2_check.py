#!/usr/bin/env python3
# TopMetal2 check of cfe

import argparse
import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="Count TopMetal2 shapes in a GDS and measure their TM2.bR spacing")
parser.add_argument("gds", nargs="?", default="build/flow/6_final.gds")
parser.add_argument("--top", default="cfe", help="top cell")
args = parser.parse_args()


def fail(message):
    print(f"tm2: {message}")
    print("tm2: FAIL")
    sys.exit(1)


# Kit files
tech = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
properties_file = os.path.join(tech, "sg13g2.lyp")
rules_file = os.path.join(tech, "drc", "rule_decks", "sg13g2_tech_default.json")
for path in (properties_file, rules_file):
    if not os.path.isfile(path):
        fail(f"cannot read the kit's {path}")

# Find the GDS layers of TopMetal2 and IND in the kit's layer properties
layer_names = {}
try:
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if "/" in source:
            number, datatype = source.split("/")
            layer_names[name] = (int(number), int(datatype))
except (ElementTree.ParseError, ValueError) as error:
    fail(f"cannot parse {properties_file}: {error}")
if "TopMetal2.drawing" not in layer_names or "IND.drawing" not in layer_names:
    fail(f"no TopMetal2.drawing or IND.drawing layer in {properties_file}")
tm2_layer, tm2_datatype = layer_names["TopMetal2.drawing"]
ind_layer, ind_datatype = layer_names["IND.drawing"]
purposes = {source: name for name, source in layer_names.items()}
print(f"tm2: TopMetal2 is GDS layer {tm2_layer}, drawn on {tm2_layer}/{tm2_datatype}")

# Read TM2.bR from the kit's rule deck values
try:
    rules = json.load(open(rules_file))["drc_rules"]
    space = float(rules["TM2_bR"])
    width = float(rules["TM2_bR_w"])
    run = float(rules["TM2_bR_cr"])
except (ValueError, KeyError, TypeError) as error:
    fail(f"cannot read TM2.bR from {rules_file}: {error}")
print(f"tm2: TM2.bR is {space} um of space where a line is wider than {width} um over a parallel run above {run} um")

# Read the layout
print(f"tm2: reading {args.gds}, top cell {args.top}")
if not os.path.isfile(args.gds):
    fail(f"cannot read {args.gds}: no such file")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {str(error).splitlines()[0]}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")

# Count the shapes on every datatype of the TopMetal2 layer, through the hierarchy
shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != tm2_layer:
        continue
    count = 0
    shape_iterator = top.begin_shapes_rec(index)
    while not shape_iterator.at_end():
        count += 1
        shape_iterator.next()
    if count:
        purpose = purposes.get((info.layer, info.datatype), "unnamed purpose")
        print(f"tm2: {count} shapes on {info.layer}/{info.datatype} ({purpose})")
    shapes += count
print(f"tm2: {shapes} shapes on TopMetal2")

# Measure TM2.bR as the kit's deck does
# Lines wider than the limit are found by shrinking and regrowing by half of it, and IND regions are left out.
dbu = layout.dbu
drawn = layout.find_layer(tm2_layer, tm2_datatype)
metal = db.Region(top.begin_shapes_rec(drawn)) if drawn is not None else db.Region()
metal.merged_semantics = True
inductor = layout.find_layer(ind_layer, ind_datatype)
outside = metal - db.Region(top.begin_shapes_rec(inductor)) if inductor is not None else metal.dup()
half = int(round(width / 2 / dbu))
wide = outside.sized(-half).sized(half)
violations = metal.separation_check(wide, int(round(space / dbu)), metrics=db.Region.Euclidian,
                                    min_projection=int(round((run + 0.001) / dbu)))
print(f"tm2: {violations.count()} TM2.bR space violations")
for pair in list(violations.each())[:5]:
    box = pair.bbox()
    print(f"tm2: violation at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um, "
          f"{pair.distance() * dbu:.2f} um apart")

# Verdict
if shapes:
    print("tm2: the block's rule is no shape at all on TopMetal2, which is left to the chip")
    print("tm2: FAIL")
    sys.exit(1)
print("tm2: PASS")
