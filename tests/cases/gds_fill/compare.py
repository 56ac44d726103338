#!/usr/bin/env python3
# Fill comparison of two GDS files

import argparse
import sys

import klayout.db as db

FILLER_DATATYPE = 22
FILL_LAYERS = {1, 8, 10, 30, 50, 67, 126}

parser = argparse.ArgumentParser(description="Check that a filled GDS differs from its source only by top-level fill")
parser.add_argument("original")
parser.add_argument("filled")
parser.add_argument("--fill-only", help="also write the filler layers of the filled GDS, flat, to this file")
args = parser.parse_args()


def fail(message):
    print("compare: %s" % message)
    print("compare: FAIL")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail("cannot read %s: %s" % (path, error))
    if len(layout.top_cells()) != 1:
        fail("%s has %d top cells" % (path, len(layout.top_cells())))
    return layout


def shape_list(cell, index):
    return sorted(str(shape) for shape in cell.shapes(index).each())


def instance_list(cell):
    entries = []
    for instance in cell.each_inst():
        entry = "%s %s" % (instance.cell.name, instance.cplx_trans)
        if instance.is_regular_array():
            entry += " %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
        entries.append(entry)
    return sorted(entries)


original = read(args.original)
filled = read(args.filled)
original_top = original.top_cell()
filled_top = filled.top_cell()
print("compare: %s against %s, top cell %s" % (args.filled, args.original, filled_top.name))
if original_top.name != filled_top.name:
    fail("top cell %s became %s" % (original_top.name, filled_top.name))

# Compare the cell lists
original_names = {cell.name for cell in original.each_cell()}
filled_names = {cell.name for cell in filled.each_cell()}
if original_names != filled_names:
    fail("cells added %s, removed %s" % (sorted(filled_names - original_names)[:5], sorted(original_names - filled_names)[:5]))
print("compare: same %d cells" % len(original_names))

# Compare every layer of every cell, shape by shape
layers = {(info.layer, info.datatype) for info in [original.get_info(index) for index in original.layer_indexes()]}
layers |= {(info.layer, info.datatype) for info in [filled.get_info(index) for index in filled.layer_indexes()]}
differences = 0
for original_cell in original.each_cell():
    filled_cell = filled.cell(original_cell.name)
    if instance_list(original_cell) != instance_list(filled_cell):
        print("compare: instances of %s differ" % original_cell.name)
        differences += 1
    for layer, datatype in sorted(layers):
        original_index = original.find_layer(layer, datatype)
        filled_index = filled.find_layer(layer, datatype)
        before = shape_list(original_cell, original_index) if original_index is not None else []
        after = shape_list(filled_cell, filled_index) if filled_index is not None else []
        if before == after:
            continue
        is_top = original_cell.name == original_top.name
        if is_top and datatype == FILLER_DATATYPE and layer in FILL_LAYERS:
            missing = set(before) - set(after)
            if missing:
                print("compare: %d existing %d/%d shapes removed from %s" % (len(missing), layer, datatype, original_cell.name))
                differences += 1
            else:
                print("compare: %d/%d in %s: %d shapes added" % (layer, datatype, original_cell.name, len(after) - len(before)))
            continue
        print("compare: %d/%d in %s differs (%d shapes before, %d after)" % (layer, datatype, original_cell.name, len(before), len(after)))
        differences += 1
print("compare: every other layer of every cell compared shape by shape")

# Write the filler layers for a rule check of the fill on its own
if args.fill_only:
    fill_layout = db.Layout()
    fill_layout.dbu = filled.dbu
    fill_top = fill_layout.create_cell(filled_top.name)
    for layer in sorted(FILL_LAYERS | {5, 134}):
        index = filled.find_layer(layer, FILLER_DATATYPE)
        if index is None:
            continue
        region = db.Region(filled_top.begin_shapes_rec(index))
        fill_top.shapes(fill_layout.layer(layer, FILLER_DATATYPE)).insert(region)
    fill_top.shapes(fill_layout.layer(189, 4)).insert(filled_top.bbox())
    fill_layout.write(args.fill_only)
    print("compare: filler layers written to %s" % args.fill_only)

if differences:
    fail("%d differences outside the added fill" % differences)
print("compare: PASS")
