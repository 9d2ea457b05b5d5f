{
  "top": "datr",
  "files": [
    "rtl/datr_coef_pkg.sv",
    "rtl/datr_clock_gate.sv",
    "rtl/datr_clock_mux.sv",
    "rtl/datr_sync.sv",
    "rtl/datr_reset_sync.sv",
    "rtl/datr_sram_sp.sv",
    "rtl/datr_sram_2c.sv",
    "rtl/datr_cdc_fifo.sv",
    "rtl/datr_capture.sv",
    "rtl/datr_sample_store.sv",
    "rtl/datr_soft_store.sv",
    "rtl/datr_fetch.sv",
    "rtl/datr_interp_csa.sv",
    "rtl/datr_interp_lane.sv",
    "rtl/datr_interp.sv",
    "rtl/datr_loop_detector.sv",
    "rtl/datr_loop_filter.sv",
    "rtl/datr_loop_adder.sv",
    "rtl/datr_loop.sv",
    "rtl/datr_output.sv",
    "rtl/datr_regs.sv",
    "rtl/datr_ctrl.sv",
    "rtl/datr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.925,
      "target_ns": 0.925
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.85,
      "target_ns": 1.85
    },
    {
      "port": "clk_dec",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "datr_tb",
    "files": [
      "tb/datr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=markers",
      "+test=commands",
      "+test=abort",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=reset_sweep",
      "+test=axi"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/datr_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/datr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}