{
  "top": "cfe",
  "files": [
    "rtl/cfe_sync.sv",
    "rtl/cfe_reset_sync.sv",
    "rtl/cfe_clock_gate.sv",
    "rtl/cfe_sram.sv",
    "rtl/cfe_lane*.sv",
    "rtl/cfe_winner*.sv",
    "rtl/cfe_bank_mux.sv",
    "rtl/cfe_reestimator*.sv",
    "rtl/cfe_equalizer*.sv",
    "rtl/cfe_capture.sv",
    "rtl/cfe_output.sv",
    "rtl/cfe_sequencer*.sv",
    "rtl/cfe_ring*.sv",
    "rtl/cfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.211, "target_ns": 7.211},
    {"port": "ring_clk", "period_ns": 38.46, "target_ns": 38.46}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cfe_tb",
    "files": ["tb/cfe_tb*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=stalls +seed=3",
      "+test=ring +seed=5",
      "+test=reset_core +seed=7",
      "+test=reset_ring +seed=11",
      "+test=reset_sweep +seed=13",
      "+test=review",
      "+test=reset_search +seed=17",
      "+test=reset_transfer +seed=19"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfe_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/cfe_func.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
