# Bad copies of the hand-off views

import re
import shutil
import sys
from pathlib import Path

import klayout.db as kdb

good, out = Path(sys.argv[1]), Path(sys.argv[2])
VIEWS = ["cfe.gds", "cfe.lef", "cfe.v", "cfe_pg.v", "cfe_func.sdc", "cfe_shift.sdc"] + [
    f"cfe_{corner}.{kind}" for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C") for kind in ("lib", "spef")]

# Each case: the file it changes, how, and the checks that must fail on it
CASES = []


def case(name, view, checks):
    def register(change):
        CASES.append((name, view, change, checks))
        return change
    return register


def edit(text, pattern, replacement, count=1):
    changed, done = re.subn(pattern, replacement, text, count=count, flags=re.S | re.M)
    if done != count:
        sys.exit(f"make_bad: the pattern {pattern!r} matched {done} times, not {count}")
    return changed


@case("lef_pin_missing", "cfe.lef", ["lef ports"])
def drop_pin(text):
    return edit(text, r"^  PIN smp_valid\n.*?^  END smp_valid\n", "")


@case("lef_supply_on_metal5", "cfe.lef", ["lef VDD"])
def move_supply(text):
    return edit(text, r"(^  PIN VDD\n.*?LAYER )TopMetal1", r"\1Metal5")


@case("lef_stock_obstructions", "cfe.lef", [f"lef obstruction Metal{n}" for n in range(1, 6)])
def stock_obstructions(text):
    # The stock abstract stops at the wiring's extent, short of the GDS fill along the north edge
    return edit(text, r"^(     RECT  0 0 [0-9.]+ )1243\.62 ;", r"\g<1>1232.91 ;", count=6)


@case("lef_not_lef", "cfe.lef", ["lef read"])
def not_lef(text):
    return "this is not a LEF file\n" + text


@case("lib_port_missing", "cfe_slow_1p08V_125C.lib", ["liberty slow_1p08V_125C ports", "liberty read"])
def drop_port(text):
    return edit(text, r'^    pin\("sb_ready"\) \{\n.*?^    \}\n', "")


@case("lib_clock_lost", "cfe_fast_1p32V_m40C.lib", ["liberty fast_1p32V_m40C clocks"])
def lose_clock(text):
    return edit(text, r'(pin\("core_clk"\) \{\n      direction : input;\n)      clock : true;\n', r"\1")


@case("lib_fast_from_slow", "cfe_fast_1p32V_m40C.lib", ["liberty clock to output"])
def slow_as_fast(text):
    # A fast view written beside the slow corner takes the slow clock to output
    slow = (good / "cfe_slow_1p08V_125C.lib").read_text()
    return edit(slow, r"library \(cfe_slow_1p08V_125C\)", "library (cfe_fast_1p32V_m40C)")


@case("lib_not_liberty", "cfe_typ_1p20V_25C.lib", ["liberty read", "liberty typ_1p20V_25C ports", "liberty typ_1p20V_25C clocks"])
def not_liberty(text):
    return edit(text, r"^  cell \(\"cfe\"\) \{", "  cell (\"cfe\") { this is not liberty")


@case("spef_unscaled", "cfe_slow_1p08V_125C.spef", ["spef slow_1p08V_125C"])
def unscaled(path):
    # Copy the slow SPEF with the nominal capacitance unit
    with open(good / "cfe_slow_1p08V_125C.spef") as source, open(path, "w") as target:
        for line in source:
            target.write("*C_UNIT 1 PF\n" if line.startswith("*C_UNIT") else line)
            if line.startswith("*C_UNIT"):
                break
        shutil.copyfileobj(source, target)


@case("netlist_port_missing", "cfe.v", ["netlist cfe.v", "sdc func", "sdc shift"])
def drop_netlist_port(text):
    return edit(text, r"^    sb_ready,\n", "")


@case("sdc_func_from_shift", "cfe_func.sdc", ["sdc func"])
def shift_as_func(text):
    return (good / "cfe_shift.sdc").read_text()


@case("sdc_shift_scan_en_held", "cfe_shift.sdc", ["sdc shift"])
def hold_scan_en(text):
    return edit(text, r"^(set_case_analysis 1 \[get_ports \{?test_mode\}?\])$", "\\1\nset_case_analysis 1 [get_ports scan_en]")


@case("gds_topmetal2", "cfe.gds", ["gds TopMetal2"])
def draw_topmetal2(path):
    layout = kdb.Layout()
    layout.read(str(good / "cfe.gds"))
    top = layout.top_cell()
    top.shapes(layout.layer(134, 0)).insert(kdb.DBox(100, 100, 110, 200))
    layout.write(str(path))


@case("view_missing", "cfe_typ_1p20V_25C.spef", ["files"])
def leave_out(path):
    pass


for name, view, change, checks in CASES:
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for other in VIEWS:
        if other != view:
            (folder / other).symlink_to((good / other).resolve())
    target = folder / view
    if view.endswith(".gds") or view.endswith(".spef"):
        change(target)
    else:
        target.write_text(change((good / view).read_text()))
    print(f"make_bad: {name}: {view} changed, expecting {', '.join(checks)} to fail", flush=True)

with open(out / "cases.txt", "w") as listing:
    for name, view, change, checks in CASES:
        listing.write(f"{name}|{'|'.join(checks)}\n")
