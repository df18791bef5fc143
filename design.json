{
  "top": "qrx",
  "files": [
    "rtl/qrx_clock_gate.sv",
    "rtl/qrx_clock_mux.sv",
    "rtl/qrx_sync.sv",
    "rtl/qrx_reset_sync.sv",
    "rtl/qrx_divider.sv",
    "rtl/qrx_clock_reset.sv",
    "rtl/qrx_ahb_regs.sv",
    "rtl/qrx_core_link.sv",
    "rtl/qrx_stat_mem.sv",
    "rtl/qrx_kernel_mem.sv",
    "rtl/qrx_sine_table.sv",
    "rtl/qrx_nco.sv",
    "rtl/qrx_mixer.sv",
    "rtl/qrx_boxcar.sv",
    "rtl/qrx_integrator.sv",
    "rtl/qrx_stats.sv",
    "rtl/qrx_solver.sv",
    "rtl/qrx_calib.sv",
    "rtl/qrx_tone.sv",
    "rtl/qrx_sample_input.sv",
    "rtl/qrx_window_ctrl.sv",
    "rtl/qrx_core.sv",
    "rtl/qrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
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
      "sync": false
    }
  ],
  "bench": {
    "top": "qrx_tb",
    "files": [
      "model/qrx_ref_pkg.sv",
      "tb/qrx_tb_pkg.sv",
      "tb/qrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=calibration",
      "+test=variance",
      "+test=scale",
      "+test=swap",
      "+test=mask_edges",
      "+test=mask_calibration",
      "+test=mask_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrx_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/qrx_func_1100.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
