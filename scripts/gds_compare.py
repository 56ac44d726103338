#!/usr/bin/env python3
# Layer-by-layer comparison of two GDS files of cfe

import argparse
import sys
import time

import klayout.db as db

# Metal and via layers of IHP SG13G2, by GDS layer number, with every datatype (drawing, pin, fill, text and the rest)
METAL_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
                67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
BASE_NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 26: "TRANS", 31: "NWell", 46: "PWell",
              63: "TEXT", 189: "prBoundary"}


def log(message):
    print(message, flush=True)


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells in {path}")
    return layout, tops[0]


def layer_name(layer, datatype):
    name = METAL_LAYERS.get(layer) or BASE_NAMES.get(layer) or "layer"
    return f"{name} {layer}/{datatype}"


def local_shapes(layout, cell, index):
    region = db.Region(cell.shapes(index))
    texts = sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                   for shape in cell.shapes(index).each() if shape.is_text())
    return region, texts


def instances(layout, cell, index):
    """Child instances that hold the layer somewhere below, as comparable keys"""
    keys = []
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.bbox_per_layer(index).empty():
            continue
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb) if instance.is_regular_array() else ()
        keys.append((child.name, str(instance.cplx_trans), array))
    return sorted(keys)


def same_hierarchically(first, second, layer, datatype):
    """True when every cell holding the layer has the same own shapes and the same placed children"""
    layout_a, top_a = first
    layout_b, top_b = second
    index_a = layout_a.find_layer(layer, datatype)
    index_b = layout_b.find_layer(layer, datatype)
    if index_a is None or index_b is None:
        return False
    if top_a.name != top_b.name:
        return False
    names = set()
    for layout, top, index in ((layout_a, top_a, index_a), (layout_b, top_b, index_b)):
        for cell_index in top.called_cells() + [top.cell_index()]:
            cell = layout.cell(cell_index)
            if not cell.bbox_per_layer(index).empty():
                names.add(cell.name)
    for name in names:
        cell_a = layout_a.cell(name)
        cell_b = layout_b.cell(name)
        if cell_a is None or cell_b is None:
            return False
        region_a, texts_a = local_shapes(layout_a, cell_a, index_a)
        region_b, texts_b = local_shapes(layout_b, cell_b, index_b)
        if texts_a != texts_b or not (region_a ^ region_b).is_empty():
            return False
        if instances(layout_a, cell_a, index_a) != instances(layout_b, cell_b, index_b):
            return False
    return True


def flat_difference(first, second, layer, datatype):
    """Area of the flat XOR in um2, the box of the difference, and whether the texts differ"""
    regions = []
    texts = []
    for layout, top in (first, second):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
            texts.append([])
            continue
        regions.append(db.Region(top.begin_shapes_rec(index)))
        found = []
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if shapes.shape().is_text():
                position = shapes.trans() * shapes.shape().text_pos
                found.append((shapes.shape().text_string, position.x, position.y))
            shapes.next()
        texts.append(sorted(found))
    difference = regions[0] ^ regions[1]
    dbu = first[0].dbu
    return difference.area() * dbu * dbu, difference.bbox().to_dtype(dbu), texts[0] != texts[1]


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer; only metal and via layers may differ")
    parser.add_argument("reference", help="GDS of A0")
    parser.add_argument("changed", help="GDS of A1")
    arguments = parser.parse_args()
    start = time.time()

    try:
        first = read(arguments.reference)
        second = read(arguments.changed)
    except Exception as error:
        log(f"FAIL gds compare: {error}")
        return 1
    log(f"gds compare: {arguments.reference} against {arguments.changed}, top cell {first[1].name}, {time.time() - start:.0f} s")
    if abs(first[0].dbu - second[0].dbu) > 1e-12:
        log(f"FAIL gds compare: database units differ ({first[0].dbu} and {second[0].dbu})")
        return 1

    # Every layer and datatype that either file holds
    pairs = set()
    for layout, _ in (first, second):
        for info in layout.layer_infos():
            pairs.add((info.layer, info.datatype))
    if not pairs:
        log("FAIL gds compare: no layers read")
        return 1

    failures = []
    metal_changed = []
    log(f"  {'layer':24s} {'result'}")
    for layer, datatype in sorted(pairs):
        name = layer_name(layer, datatype)
        if same_hierarchically(first, second, layer, datatype):
            result = "equal"
        else:
            area, box, texts_differ = flat_difference(first, second, layer, datatype)
            if area == 0 and not texts_differ:
                result = "equal (flat)"
            elif layer in METAL_LAYERS:
                result = f"differs, {area:.2f} um2 within {box}, allowed"
                metal_changed.append(name)
            else:
                result = f"DIFFERS, {area:.4f} um2 within {box}{', texts too' if texts_differ else ''}"
                failures.append(name)
        log(f"  {name:24s} {result}")

    log(f"{len(pairs)} layers compared, {len(metal_changed)} metal or via layers changed, "
        f"{len(failures)} base layers changed, {time.time() - start:.0f} s")
    if failures:
        log(f"FAIL gds compare: layers other than metal and via differ: {', '.join(failures)}")
        return 1
    log("PASS gds compare: only metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
