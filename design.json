{
  "top": "rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_sync.sv",
    "rtl/rce_reset_sync.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sram_256x128.sv",
    "rtl/rce_sram_256x64.sv",
    "rtl/rce_ring_node.sv",
    "rtl/rce_config_sync.sv",
    "rtl/rce_pose_in.sv",
    "rtl/rce_range_buffer.sv",
    "rtl/rce_beam_setup.sv",
    "rtl/rce_marcher.sv",
    "rtl/rce_bank_xbar.sv",
    "rtl/rce_grid_banks.sv",
    "rtl/rce_scorer.sv",
    "rtl/rce_score_out.sv",
    "rtl/rce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rce_tb",
    "files": ["model/rce_model_pkg.sv", "tb/rce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset +seed=3 +verilator+rand+reset+2",
      "+test=ring_reset +seed=4 +verilator+rand+reset+2",
      "+test=both_reset +seed=5 +verilator+rand+reset+2",
      "+test=scans +seed=6",
      "+test=commit +seed=7",
      "+test=edges +seed=8",
      "+test=tiles +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rce_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rce_func.sdc"]},
  "goal": {"figure": "particle_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
