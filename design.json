{
  "top": "pde",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/core_sleep.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/pix_fifo.sv",
    "rtl/stream_decoder.sv",
    "rtl/channel_unit.sv",
    "rtl/compressor.sv",
    "rtl/window_scheduler.sv",
    "rtl/band_fetch.sv",
    "rtl/lane.sv",
    "rtl/lane_array.sv",
    "rtl/det_output.sv",
    "rtl/pde.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_pix", "period_ns": 41.667, "target_ns": 41.667}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_pix_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pde_tb",
    "files": ["tb/pde_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 14,
    "plusargs": [
      "+case=workload",
      "+case=rate +rate=1",
      "+case=idle +test_mode=1",
      "+case=quarter",
      "+case=reset_pix",
      "+case=reset_core",
      "+case=reset_both +sweep=1 +seed=7",
      "+case=config",
      "+case=backpressure +seed=3",
      "+case=geometry",
      "+case=extremes",
      "+case=collide"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pde_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
