include = ["signoff/cfe.limits.toml", "signoff/cfe_power.toml", "signoff/cfe.coverage.toml"]
design = "$source/design.json"

# The patched copy that make a1-source writes, and the A1 layout's build folder
[vars]
source = "build/a1"
flow = "build/flow_a1"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Metal-only ECO on A0's final database. The layers listed are held exactly as they are: the
# supply grid's top layers and TopMetal2, which is the chip's. Metal1 to Metal5 and Via1 to Via4
# carry the rerouted nets, which the figure nets_rerouted counts, so they cannot be listed.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Respin A1 rewires spare cells of A0's final database and changes only metal and via layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/cfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfe_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis; functional mode holds both test inputs low"

# Directed ring reset test: a frame for another node across a ring reset, and one starting at each of the
# first four ring_clk edges after the release, which the locked bench's traffic keeps clear of
[[extra_bench]]
top = "ring_reset_tb"
files = ["tests/ring_reset/ring_reset_tb.sv"]
plusargs = [""]

[power]
mode = "func"
workload = "test=workload"

# Scan ports in functional mode: the ring chain at 30% of the ring period, the core chains at 30% of the core period
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 11.54]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 11.54]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.163]
output_ns = [0.0, 2.163]

# Shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "sb_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 15.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Crossings between the clocks, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_request", "u_ring.snap_acknowledge", "u_ring_link.cfg_acknowledge", "u_ring_link.snap_request"]
reason = "toggles of the configuration and snapshot handshakes, each taken through three cfe_sync stages in the other clock"

# Shift mode leaves scan_en live, so the functional paths are searched there too. Test mode bypasses the
# reset synchronizers, and the tester holds both reset ports as static controls through a test.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses cfe_reset_sync, so each reset port reaches the flops and the logic that takes the reset level directly; the tester drives both ports as held controls, changed only with the clocks stopped"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
modes = ["func"]
reason = "ring reset pin, asserted at once and released through cfe_reset_sync's two stages; test mode bypasses it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "core reset pin, asserted at once and released through cfe_reset_sync's two stages; test mode bypasses it"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]", "u_ring_reset_sync.stage[1]"]
reason = "each domain's reset level reaches the other domain as a level through a two-stage cfe_sync, which clears it synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_bundle"]
to = ["u_ring_link.received_force_rounds", "u_ring_link.received_threshold"]
reason = "configuration bundle, held in the ring clock while its request toggle crosses, and loaded in the core clock only by the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_link.snap_bundle"]
to = ["u_ring.offset", "u_ring.status_fields", "spare_ring_flop_ring_*"]
reason = "snapshot bundle, held in the core clock while its request toggle crosses, and loaded in the ring clock only by the synchronized toggle; the sticky flag, a ring-clock spare flop of spare_ring in the A1 layout, takes the rounds and threshold bits under the same load"
