include = "signoff/cfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
