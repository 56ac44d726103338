# Scan flops for cfe

from collections import Counter

import odb

from common import BUILD, PLAIN_FLOPS, SCAN_TWIN, domain_of, fail, log, open_design, save

tech, design = open_design(f"{BUILD}/2_1_floorplan.odb")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    fail("scan_en drives nothing")

# Swap each flop for its scan twin, keeping its name and nets
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in PLAIN_FLOPS]
swapped = Counter()
domains = Counter()
area_added = 0
for inst in flops:
    name = inst.getName()
    master = inst.getMaster()
    twin_name = SCAN_TWIN.get(master.getName())
    twin = db.findMaster(twin_name) if twin_name else None
    if twin is None:
        fail(f"{name}: no scan twin for {master.getName()}")
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None}
    odb.dbInst_destroy(inst)
    replacement = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        replacement.findITerm(pin).connect(net)
    output = nets.get("Q")
    if output is None:
        output = odb.dbNet_create(block, f"{name}_scan_q")
        replacement.findITerm("Q").connect(output)

    # Hold each flop's own value in shift until the chains are stitched
    replacement.findITerm("SCE").connect(scan_enable)
    replacement.findITerm("SCD").connect(output)
    swapped[f"{master.getName()} -> {twin_name}"] += 1
    domains[domain_of(replacement)] += 1
    area_added += twin.getWidth() * twin.getHeight() - master.getWidth() * master.getHeight()

for change, count in sorted(swapped.items()):
    log(f"  {count:6d} {change}")
log(f"swapped {len(flops)} flops, {area_added / dbu / dbu:.0f} um2 added; by clock: {dict(domains)}")
if None in domains:
    fail(f"{domains[None]} flops trace to no clock port")
save(design, f"{BUILD}/2_2_scan.odb")
