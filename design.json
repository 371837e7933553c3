{
  "top": "rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_sync.sv",
    "rtl/rce_icg.sv",
    "rtl/rce_clk_mux.sv",
    "rtl/rce_sram_128x64.sv",
    "rtl/rce_clk_ctrl.sv",
    "rtl/rce_rsp_in.sv",
    "rtl/rce_alloc.sv",
    "rtl/rce_cmd_table.sv",
    "rtl/rce_key_table.sv",
    "rtl/rce_retire.sv",
    "rtl/rce_cq.sv",
    "rtl/rce_stage.sv",
    "rtl/rce_cpl_out.sv",
    "rtl/rce_regs.sv",
    "rtl/rce_ring.sv",
    "rtl/rce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.2047, "target_ns": 1.2047},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "test_clk0", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "test_clk1", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "test_clk2", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "test_clk3", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "rce_tb",
    "files": ["tb/rce_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/*"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=flood",
      "+test=shift",
      "+test=order",
      "+test=stale",
      "+test=keys",
      "+test=disable",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rce_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/rce_func.sdc", "constraints/rce_shift.sdc", "constraints/rce_capture.sdc"]},
  "goal": {"figure": "bench_flood_cpl_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
