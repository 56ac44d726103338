# Bad databases for the A1 gate count, made from the good A1 database

import sys

import odb

good, folder = sys.argv[1], sys.argv[2]


def load():
    database = odb.dbDatabase.create()
    odb.read_db(database, good)
    return database, database.getChip().getBlock()


def free_gates(block, group):
    low = block.findNet(f"{group}_tie_low")
    found = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(group + "_") or inst.getMaster().getName().startswith(("sg13g2_tie", "sg13g2_sdf")):
            continue
        if all(iterm.getNet() == low for iterm in inst.getITerms() if iterm.isInputSignal()):
            found.append(inst)
    return found


def hang(inst, net):
    """Move a spare's first input from its tie onto a net"""
    inst.setDoNotTouch(False)
    iterm = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())
    old = iterm.getNet()
    old.setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)
    old.setDoNotTouch(True)


# Every free compare gate on a margin net, which takes the margin over 30 (it uses 29)
database, block = load()
target = block.findNet("a1_margin_nonzero_0")
spares = free_gates(block, "spare_compare")
if target is None or len(spares) < 2:
    sys.exit(f"make_bad: no margin net or too few free compare gates ({len(spares)}) in {good}")
for inst in spares:
    hang(inst, target)
odb.write_db(database, f"{folder}/margin_over.odb")
print(f"make_bad: margin_over, {', '.join(inst.getName() for inst in spares)} on {target.getName()}")

# One grid spare put to use, outside either change's group
database, block = load()
target = block.findNet("a1_flag_set")
spares = free_gates(block, "spare_grid_0")
if target is None or not spares:
    sys.exit(f"make_bad: no flag net or no free grid gate in {good}")
hang(spares[0], target)
odb.write_db(database, f"{folder}/grid_used.odb")
print(f"make_bad: grid_used, {spares[0].getName()} on {target.getName()}")
