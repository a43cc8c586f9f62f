{
  "top": "daly_dmc",
  "files": [
    "build/patch/src/rtl/sync_2ff.v",
    "build/patch/src/rtl/reset_sync.v",
    "build/patch/src/rtl/clock_gate.v",
    "build/patch/src/rtl/time_base.v",
    "build/patch/src/rtl/ctx_ram.v",
    "build/patch/src/rtl/hist_ram.v",
    "build/patch/src/rtl/client_port.v",
    "build/patch/src/rtl/atomizer.v",
    "build/patch/src/rtl/tracker_entry.v",
    "build/patch/src/rtl/lat_tracker.v",
    "build/patch/src/rtl/cpl_unit.v",
    "build/patch/src/rtl/mem_map.v",
    "build/patch/src/rtl/ccsp_arbiter.v",
    "build/patch/src/rtl/bank_timer.v",
    "build/patch/src/rtl/cmd_gen.v",
    "build/patch/src/rtl/stat_unit.v",
    "build/patch/src/rtl/apb_bridge.v",
    "build/patch/src/rtl/cfg_regs.v",
    "build/patch/src/rtl/daly_dmc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "apb_pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "daly_dmc_tb",
    "files": [
      "build/patch/src/tb/macros/fakeregfile_32x46.v",
      "build/patch/src/tb/macros/fakeram7_256x32.v",
      "build/patch/src/tb/lpddr5_monitor.sv",
      "build/patch/src/tb/daly_dmc_tb.sv"
    ],
    "inc": ["build/patch/src/tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throttle",
      "+test=deadline",
      "+test=errors",
      "+test=clk_reset",
      "+test=apb_reset",
      "+test=exhaustion",
      "+test=single_atom",
      "+test=mixed",
      "+test=reprogram",
      "+test=cmdgen",
      "+test=model +vec=tests/cases/runs_and_errors.vec,tests/cases/deadline.vec,tests/cases/mixed.vec"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/patch/src/model/dmc_model.py",
  "macros": ["fakeregfile_32x46", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["T-CREST D4.1, Reconfigurable memory controller concepts"]}
}
