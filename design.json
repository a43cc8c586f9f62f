{
  "top": "daly_dmc",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/time_base.v",
    "rtl/ctx_ram.v",
    "rtl/hist_ram.v",
    "rtl/client_port.v",
    "rtl/atomizer.v",
    "rtl/tracker_entry.v",
    "rtl/lat_tracker.v",
    "rtl/cpl_unit.v",
    "rtl/mem_map.v",
    "rtl/ccsp_arbiter.v",
    "rtl/bank_timer.v",
    "rtl/cmd_gen.v",
    "rtl/stat_unit.v",
    "rtl/apb_bridge.v",
    "rtl/cfg_regs.v",
    "rtl/daly_dmc.v"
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
      "tb/macros/fakeregfile_32x46.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/lpddr5_monitor.sv",
      "tb/daly_dmc_tb.sv"
    ],
    "inc": ["tb"],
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
  "model": "model/dmc_model.py",
  "macros": ["fakeregfile_32x46", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["T-CREST D4.1, Reconfigurable memory controller concepts"]}
}
