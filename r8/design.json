{
  "top": "gorzowa_cli",
  "files": [
    "build/r8/rtl/cli_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_copy.sv",
    "rtl/clock_gate.sv",
    "build/r8/rtl/clock_stagger.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/cli_regs.sv",
    "rtl/cli_mbist.sv",
    "rtl/cli_gold.sv",
    "rtl/cli_ingest.sv",
    "rtl/cli_estimate.sv",
    "rtl/cli_lane.sv",
    "rtl/cli_mask.sv",
    "rtl/cli_accum.sv",
    "rtl/cli_combiner.sv",
    "rtl/cli_filter.sv",
    "build/r8/rtl/gorzowa_cli.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gorzowa_cli_tb",
    "files": ["model/cli_model_pkg.sv", "tb/gorzowa_cli_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=masks",
      "+test=stream",
      "+test=mbist",
      "+test=mbist_stuck +stuck_macro=fakeram_256x128",
      "+test=backpressure",
      "+test=regs",
      "+test=stream +seed=2",
      "+test=reset_core +seed=3",
      "+test=shift_power +period_ns=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cli_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "r8/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
