{
  "top": "hakea_ier",
  "files": [
    "rtl/ier_pkg.sv",
    "rtl/ier_sync.sv",
    "rtl/ier_reset_sync.sv",
    "rtl/ier_reset_catch.sv",
    "rtl/ier_clock_gate.sv",
    "rtl/ier_sram_512x64.sv",
    "rtl/ier_sram_256x32.sv",
    "rtl/ier_cmul.sv",
    "rtl/ier_intake.sv",
    "rtl/ier_regs.sv",
    "rtl/ier_survey.sv",
    "rtl/ier_quality.sv",
    "rtl/ier_seq.sv",
    "rtl/ier_lane_intake.sv",
    "rtl/ier_fft.sv",
    "rtl/ier_mask.sv",
    "rtl/ier_lane.sv",
    "rtl/hakea_ier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_adc",
      "period_ns": 125.0,
      "target_ns": 125.0
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hakea_ier_tb",
    "files": [
      "tb/hakea_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/hakea_ier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passthrough",
      "+test=strobes",
      "+test=strobes_lead0",
      "+test=quality",
      "+test=lane_disable",
      "+test=reenable",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_apb",
      "+test=apb",
      "+test=handshake"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/hakea_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hakea_ier_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_interval_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}