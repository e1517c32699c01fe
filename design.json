{
  "top": "craterellus",
  "files": [
    "rtl/lane/lane_farrow_pkg.sv",
    "rtl/lane/lane.sv",
    "rtl/lane/lane_correct.sv",
    "rtl/lane/lane_farrow.sv",
    "rtl/lane/lane_hist.sv",
    "rtl/lane/lane_hist_bin.sv",
    "rtl/lane/lane_hist_engine.sv",
    "rtl/lane/lane_window.sv",
    "rtl/common/crt_clock_gate.sv",
    "rtl/common/crt_clock_mux.sv",
    "rtl/common/crt_scan_gate.sv",
    "rtl/common/crt_sync.sv",
    "rtl/top/craterellus.sv",
    "rtl/top/crt_ahb_bridge.sv",
    "rtl/top/crt_ahb_slave.sv",
    "rtl/top/crt_calib_regs.sv",
    "rtl/top/crt_divider.sv",
    "rtl/top/crt_exchange.sv",
    "rtl/top/crt_hist_mem.sv",
    "rtl/top/crt_output_bank.sv",
    "rtl/top/crt_read_bus.sv",
    "rtl/top/crt_sequencer.sv",
    "rtl/top/crt_solver.sv",
    "rtl/top/crt_solver_ensemble.sv",
    "rtl/top/crt_solver_sums.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "craterellus_tb",
    "files": [
      "tb/craterellus_tb_if.sv",
      "tb/craterellus_tb_pkg.sv",
      "tb/ahb_master_pkg.sv",
      "tb/craterellus_test_pkg.sv",
      "tb/craterellus_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=model_ramp",
      "+test=model_tone",
      "+test=forwarding",
      "+test=zero_sum",
      "+test=gates_clear",
      "+test=ahb_reset",
      "+test=crossing_min",
      "+test=resets",
      "+test=reset_crossing",
      "+test=reset_random",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/craterellus_model.py",
  "macros": [
    "lane",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/craterellus_func.sdc",
      "constraints/craterellus_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
