# Test layouts for the GDS comparison: a reference and its changed copies

import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
ACTIV, GATPOLY, METAL1, VIA1, METAL2, TEXT, BOUNDARY = (1, 0), (5, 0), (8, 0), (19, 0), (10, 0), (63, 0), (189, 0)
ACTIV_FILL, METAL2_FILL, METAL1_LABEL = (1, 22), (10, 22), (8, 25)


def build(change=None):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = lambda pair: layout.layer(*pair)
    top = layout.create_cell("cfe")

    # A standard cell with front-end and Metal1 shapes
    cell = layout.create_cell("sg13g2_inv_1")
    cell.shapes(layer(ACTIV)).insert(db.Box(100, 100, 1800, 700))
    gate_poly = db.Box(800, 0, 950, 3000) if change != "gatpoly_in_cell" else db.Box(800, 0, 1000, 3000)
    cell.shapes(layer(GATPOLY)).insert(gate_poly)
    cell.shapes(layer(METAL1)).insert(db.Box(200, 1000, 400, 2800))
    places = [db.Trans(0, 0), db.Trans(5000, 0), db.Trans(db.Trans.M0, 10000, 7560)]
    if change == "instance_moved":
        places[1] = db.Trans(5480, 0)
    for place in places:
        top.insert(db.CellInstArray(cell.cell_index(), place))

    # A via cell, which routing may add or move
    via = layout.create_cell("via1_xy")
    via.shapes(layer(METAL1)).insert(db.Box(-145, -105, 145, 105))
    via.shapes(layer(VIA1)).insert(db.Box(-95, -95, 95, 95))
    via.shapes(layer(METAL2)).insert(db.Box(-100, -145, 100, 145))
    vias = [db.Trans(300, 2500)]
    if change in ("metal_only", "same_flat"):
        vias.append(db.Trans(5300, 2500))
    for place in vias:
        top.insert(db.CellInstArray(via.cell_index(), place))

    # Routing, fill, labels and the outline in the top cell
    route = db.Box(200, 2400, 5400, 2600) if change in ("metal_only", "same_flat") else db.Box(200, 2400, 3000, 2600)
    top.shapes(layer(METAL2)).insert(route)
    for x in range(0, 20000, 5000):
        top.shapes(layer(METAL2_FILL)).insert(db.Box(x, 9000, x + 4000, 13000) if change != "metal_only" else db.Box(x, 9500, x + 4000, 13500))
    fill = [db.Box(x, 15000, x + 3400, 18400) for x in range(0, 20000, 5000)]
    if change == "activ_moved":
        fill[2] = fill[2].moved(100, 0)
    if change == "same_flat":
        # The same Activ fill, held in a cell of its own
        holder = layout.create_cell("activ_fill")
        for box in fill:
            holder.shapes(layer(ACTIV_FILL)).insert(box)
        top.insert(db.CellInstArray(holder.cell_index(), db.Trans(0, 0)))
    else:
        for box in fill:
            top.shapes(layer(ACTIV_FILL)).insert(box)
    top.shapes(layer(METAL1_LABEL)).insert(db.Text("A" if change != "metal_only" else "A_moved", db.Trans(300, 1500)))
    top.shapes(layer(TEXT)).insert(db.Text("sg13g2_inv_1" if change != "text_changed" else "sg13g2_inv_2", db.Trans(900, 1500)))
    top.shapes(layer(BOUNDARY)).insert(db.Box(0, 0, 20000, 20000))
    return layout


for name in ("reference", "metal_only", "same_flat", "activ_moved", "gatpoly_in_cell", "instance_moved", "text_changed"):
    build(None if name == "reference" else name).write(f"{folder}/{name}.gds")
    print(f"make_gds: wrote {folder}/{name}.gds")
open(f"{folder}/garbage.gds", "w").write("this is no GDS\n")
print(f"make_gds: wrote {folder}/garbage.gds")
