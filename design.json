{
  "top": "ncs_top",
  "files": [
    "rtl/ncs_apb_bridge.sv",
    "rtl/ncs_capture.sv",
    "rtl/ncs_clock_gate.sv",
    "rtl/ncs_crs.sv",
    "rtl/ncs_crs_divider.sv",
    "rtl/ncs_crs_sequence.sv",
    "rtl/ncs_crs_square.sv",
    "rtl/ncs_fft.sv",
    "rtl/ncs_fft_multiplier.sv",
    "rtl/ncs_fft_pss_table.sv",
    "rtl/ncs_fft_radix8.sv",
    "rtl/ncs_fft_twiddle.sv",
    "rtl/ncs_nco_table.sv",
    "rtl/ncs_pss.sv",
    "rtl/ncs_pss_multiplier.sv",
    "rtl/ncs_pss_taps.sv",
    "rtl/ncs_regs.sv",
    "rtl/ncs_report_fifo.sv",
    "rtl/ncs_reset_sync.sv",
    "rtl/ncs_sched.sv",
    "rtl/ncs_sched_align.sv",
    "rtl/ncs_sched_context.sv",
    "rtl/ncs_sched_lowest.sv",
    "rtl/ncs_sram_128x64.sv",
    "rtl/ncs_sram_2048x39.sv",
    "rtl/ncs_sram_256x128.sv",
    "rtl/ncs_sram_256x32.sv",
    "rtl/ncs_sram_64x256.sv",
    "rtl/ncs_sss.sv",
    "rtl/ncs_sss_group.sv",
    "rtl/ncs_sss_hypothesis.sv",
    "rtl/ncs_sss_lane.sv",
    "rtl/ncs_sss_metric.sv",
    "rtl/ncs_sync.sv",
    "rtl/ncs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94,
      "target_ns": 0.94
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncs_tb",
    "files": [
      "tb/ncs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers",
      "+test=backpressure",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=idle",
      "+test=measure_load",
      "+test=measure",
      "+test=full_load",
      "+test=search",
      "+test=detect",
      "+test=fade",
      "+test=search16"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ncs_model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ncs_func_1g2.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sss_symbol_cycles",
    "claimed": 2688
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
