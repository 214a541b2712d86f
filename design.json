{
  "top": "xcor",
  "files": [
    "rtl/xcor_sync.sv",
    "rtl/xcor_reset_sync.sv",
    "rtl/xcor_reset_flag.sv",
    "rtl/xcor_clock_gate.sv",
    "rtl/xcor_sram_sp512x64.sv",
    "rtl/xcor_sram_tp256x32.sv",
    "rtl/xcor_sram_tp512x32.sv",
    "rtl/xcor_capture.sv",
    "rtl/xcor_burst_store.sv",
    "rtl/xcor_nco.sv",
    "rtl/xcor_rotator.sv",
    "rtl/xcor_fft_twiddle.sv",
    "rtl/xcor_fft_butterfly.sv",
    "rtl/xcor_fft_issue.sv",
    "rtl/xcor_fft.sv",
    "rtl/xcor_combiner.sv",
    "rtl/xcor_detector.sv",
    "rtl/xcor_sequencer.sv",
    "rtl/xcor_regs.sv",
    "rtl/xcor_ahb_bridge.sv",
    "rtl/xcor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_smp",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xcor_tb",
    "files": [
      "tb/xcor_tb_if.sv",
      "tb/xcor_ahb_master.sv",
      "tb/xcor_sample_driver.sv",
      "tb/xcor_tb_pkg.sv",
      "tb/xcor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=exponent_order",
      "+test=full_scale",
      "+test=registers",
      "+test=core_reset_bus",
      "+test=bus_reset",
      "+test=smp_reset_capture",
      "+test=core_reset_capture",
      "+test=burst_owner",
      "+test=test_mode_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xcor_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/xcor_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypothesis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
