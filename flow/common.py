# Shared settings of the OpenDB stages

import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
BUILD = os.environ.get("FLOW_BUILD", "build/flow")
THREADS = int(os.environ.get("THREADS", "4"))

PLATFORM = f"{FLOW_HOME}/platforms/ihp-sg13g2"
SRAM_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram"
SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
LEFS = [
    f"{PLATFORM}/lef/sg13g2_tech.lef",
    f"{PLATFORM}/lef/sg13g2_stdcell.lef",
    f"{SRAM_DIR}/lef/{SRAM_MASTER}.lef",
]
SLOW_LIBS = [
    f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{SRAM_DIR}/lib/{SRAM_MASTER}_slow_1p08V_125C.lib",
]

# Flops and their scan twins
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SCAN_MASTERS = set(SCAN_TWIN.values()) | {"sg13g2_sdfbbp_1"}
PLAIN_FLOPS = set(SCAN_TWIN) | {"sg13g2_dfrbp_2"}

# Chains: 0 to 7 on core_clk, 8 on ring_clk
CORE_CHAINS = 8
RING_CHAIN = 8


def log(message):
    print(message, flush=True)


def fail(message):
    print(f"error: {message}", flush=True)
    sys.exit(1)


# Take LANES from make, which reads it from rtl/cfe.sv
if not os.environ.get("LANES", "").isdigit():
    fail("LANES is not set; run the stage through make")
LANES = int(os.environ["LANES"])


def open_design(db_path=None, liberty=False):
    openroad.set_thread_count(THREADS)
    tech = Tech()
    if db_path is None:
        for lef in LEFS:
            tech.readLef(lef)
    if liberty:
        for lib in SLOW_LIBS:
            tech.readLiberty(lib)
    design = Design(tech)
    if db_path is not None:
        design.readDb(db_path)
    return tech, design


def save(design, path):
    design.writeDb(path)
    log(f"wrote {path}")


def um(design, value):
    return design.micronToDBU(value)


def plain_name(name):
    """Instance name without the escapes that the Verilog reader adds"""
    return name.replace("\\", "")


def srams(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]


def sram_role(name):
    """Slot of an SRAM from its hierarchical name: ('copy', k), ('capture', n), ('traceback', 0) or ('output', 0)"""
    name = plain_name(name)
    lane = re.match(r"g_lane\[(\d+)\]\.", name)
    if lane:
        return ("copy", int(lane.group(1)))
    if name.startswith("u_capture."):
        return ("capture", name)
    if name.startswith("u_equalizer."):
        return ("traceback", name)
    if name.startswith("u_output."):
        return ("output", name)
    return (None, name)


def is_flop(inst):
    master = inst.getMaster().getName()
    return master in SCAN_MASTERS or master in PLAIN_FLOPS


def driver_of(net):
    """The driving instance terminal of a net, or the input port"""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def clock_source(iterm):
    """Follow a clock pin back through buffers, inverters and clock gates to its port"""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_(s?lgcp)", master):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def domain_of(inst):
    clock = inst.findITerm("CLK")
    return clock_source(clock) if clock is not None else None
