{
  "top": "lane",
  "files": [
    "rtl/lane/lane_farrow_pkg.sv",
    "rtl/lane/lane.sv",
    "rtl/lane/lane_correct.sv",
    "rtl/lane/lane_farrow.sv",
    "rtl/lane/lane_hist.sv",
    "rtl/lane/lane_hist_bin.sv",
    "rtl/lane/lane_hist_engine.sv",
    "rtl/lane/lane_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dp",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_acc",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "craterellus_tb",
    "files": [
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
      "rtl/top/crt_solver_sums.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/macros/fakeregfile_64x64.sv",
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
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/craterellus_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lane_func.sdc",
      "constraints/lane_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
