{
  "top": "eq_slice",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_clock_mux.sv",
    "rtl/eq_slice_terms.sv",
    "rtl/eq_slice_csa.sv",
    "rtl/eq_slice_lane.sv",
    "rtl/eq_slice_gradient.sv",
    "rtl/eq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_fast",
      "period_ns": 0.9645,
      "target_ns": 0.9645
    },
    {
      "port": "rx_slow",
      "period_ns": 1.929,
      "target_ns": 1.929
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "manama_eq_tb",
    "files": [
      "rtl/eq_window.sv",
      "rtl/eq_lms.sv",
      "rtl/eq_sequencer.sv",
      "rtl/eq_coef_sram.sv",
      "rtl/eq_coef_store.sv",
      "rtl/eq_output.sv",
      "rtl/eq_ahb_rx.sv",
      "rtl/eq_ahb.sv",
      "rtl/manama_eq.sv",
      "tb/manama_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=workload +rate=12g5",
      "+test=training",
      "+test=store",
      "+test=sequence",
      "+test=pipeline",
      "+test=reset_rx",
      "+test=reset_rx +rate=12g5",
      "+test=reset_h",
      "+test=reset_h +rate=12g5",
      "+test=rate_switch",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/manama_eq_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "sim/fakeram_256x128.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_slice/setup.tcl",
    "sdc": [
      "constraints/eq_slice/func_25g.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low Complexity Nonlinear Equalizer for IMDD Optical System, section 1",
      "Volterra Series ADC Nonlinearity Calibration, section 2.2"
    ]
  }
}
