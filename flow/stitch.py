# Scan chains of cfe, stitched by placement

import json

import odb

from common import (BUILD, CORE_CHAINS, RING_CHAIN, SCAN_MASTERS, domain_of, driver_of, fail, is_flop, log,
                    open_design, plain_name, save)

STRIPS_PER_CHAIN = 4

tech, design = open_design(f"{BUILD}/3_2_spares.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

flops = [inst for inst in block.getInsts() if is_flop(inst)]
plain = [inst.getName() for inst in flops if inst.getMaster().getName() not in SCAN_MASTERS]
if plain:
    fail(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
domains = {inst.getName(): domain_of(inst) for inst in flops}


def fan_in_flops(net, depth=3):
    """Flops and ports that reach a net through at most depth gates"""
    found = set()
    driver = driver_of(net) if net is not None else None
    if driver is None:
        return found
    if isinstance(driver, odb.dbBTerm):
        found.add(("port", driver.getName()))
        return found
    inst = driver.getInst()
    if is_flop(inst):
        found.add(("flop", inst.getName()))
        return found
    if depth == 0 or inst.getMaster().getName().startswith("sg13g2_tie"):
        return found
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            found |= fan_in_flops(iterm.getNet(), depth - 1)
    return found


def first_stage(inst):
    """A flop that samples another domain, or a reset synchronizer's first flop with its input tied"""
    own = domains[inst.getName()]
    data = inst.findITerm("D").getNet()
    driver = driver_of(data) if data is not None else None
    if driver is not None and not isinstance(driver, odb.dbBTerm) and driver.getInst().getMaster().getName() == "sg13g2_tiehi":
        return True
    for kind, name in fan_in_flops(data):
        if kind == "flop" and domains.get(name) not in (own, None):
            return True
    return False


# Order each domain's flops along strips of the core, serpentine within a chain
core_flops = [inst for inst in flops if domains[inst.getName()] == "core_clk"]
ring_flops = [inst for inst in flops if domains[inst.getName()] == "ring_clk"]
other = [inst.getName() for inst in flops if domains[inst.getName()] not in ("core_clk", "ring_clk")]
if other:
    fail(f"{len(other)} flops trace to neither clock, for example {other[0]}")


def serpentine(members, strips):
    members = sorted(members, key=lambda inst: inst.getLocation()[1])
    ordered = []
    size = -(-len(members) // strips)
    for strip in range(strips):
        band = sorted(members[strip * size:(strip + 1) * size], key=lambda inst: inst.getLocation()[0])
        ordered += band if strip % 2 == 0 else band[::-1]
    return ordered


core_sorted = sorted(core_flops, key=lambda inst: inst.getLocation()[1])
chains = []
for index in range(CORE_CHAINS):
    start = index * len(core_sorted) // CORE_CHAINS
    end = (index + 1) * len(core_sorted) // CORE_CHAINS
    chains.append(serpentine(core_sorted[start:end], STRIPS_PER_CHAIN))
chains.append(serpentine(ring_flops, STRIPS_PER_CHAIN))
if len(chains) != RING_CHAIN + 1:
    fail("chain count does not match the scan ports")

# Keep a synchronizer's first stage off the end of every chain
moved = 0
for chain in chains:
    if first_stage(chain[-1]):
        swap = next((position for position in range(len(chain) - 2, -1, -1) if not first_stage(chain[position])), None)
        if swap is None:
            fail("a chain holds only synchronizer first stages")
        chain[-1], chain[swap] = chain[swap], chain[-1]
        moved += 1

# Wire each chain from scan_in through the flops to scan_out
records = []
for index, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"scan port {index} is missing")
    source = scan_in.getNet()
    if source is None:
        source = odb.dbNet_create(block, f"scan_in_{index}")
        scan_in.connect(source)
    for inst in chain:
        scan_data = inst.findITerm("SCD")
        scan_data.disconnect()
        scan_data.connect(source)
        source = inst.findITerm("Q").getNet()

    # Move each scan output off the tie net that the netlist shares with other constants, onto the last flop
    old = scan_out.getNet()
    if old is not None:
        scan_out.disconnect()
        if old.getName() == scan_out.getName():
            old.rename(f"tie_low_{index}")
    if source.getBTerms():
        buffer_net = odb.dbNet_create(block, f"scan_out_{index}")
        buffer = odb.dbInst_create(block, tech.getDB().findMaster("sg13g2_buf_1"), f"scan_out_buffer_{index}")
        buffer.findITerm("A").connect(source)
        buffer.findITerm("X").connect(buffer_net)
        x, y = chain[-1].getLocation()
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        source = buffer_net
    scan_out.connect(source)
    domain = "ring_clk" if index == RING_CHAIN else "core_clk"
    length = sum(abs(a.getLocation()[0] - b.getLocation()[0]) + abs(a.getLocation()[1] - b.getLocation()[1])
                 for a, b in zip(chain, chain[1:])) / dbu
    records.append({"chain": index, "clock": domain, "length": len(chain), "wire_um": round(length),
                    "first": plain_name(chain[0].getName()), "last": plain_name(chain[-1].getName()),
                    "flops": [inst.getName() for inst in chain]})
    log(f"chain {index} on {domain}: {len(chain)} flops, {length:.0f} um Manhattan, last {plain_name(chain[-1].getName())}")

log(f"{moved} chain ends moved off a synchronizer's first stage")
with open(f"{BUILD}/scan_chains.json", "w") as handle:
    json.dump(records, handle)
with open(f"{BUILD}/reports/scan_chains.txt", "w") as handle:
    handle.write(f"{'chain':>5s} {'clock':9s} {'flops':>6s} {'wire um':>8s}  last flop\n")
    for record in records:
        handle.write(f"{record['chain']:5d} {record['clock']:9s} {record['length']:6d} {record['wire_um']:8d}  {record['last']}\n")
    handle.write(f"{moved} chain ends moved off a synchronizer's first stage\n")
design.evalTclString("global_connect")
save(design, f"{BUILD}/3_3_stitched.odb")
