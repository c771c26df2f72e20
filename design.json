{
  "top": "suleja_jd",
  "files": [
    "rtl/jd_sync.sv",
    "rtl/jd_reset_sync.sv",
    "rtl/jd_clock_gate.sv",
    "rtl/jd_sram_512x64.sv",
    "rtl/jd_sram_256x64.sv",
    "rtl/jd_apb_regs.sv",
    "rtl/jd_sample_writer.sv",
    "rtl/jd_response_builder.sv",
    "rtl/jd_scheduler.sv",
    "rtl/jd_rsqrt.sv",
    "rtl/jd_lane.sv",
    "rtl/jd_job_table.sv",
    "rtl/jd_lane_array.sv",
    "rtl/jd_feedback_csa.sv",
    "rtl/jd_feedback_compress.sv",
    "rtl/jd_feedback_adder.sv",
    "rtl/jd_feedback_merge.sv",
    "rtl/jd_feedback_saturate.sv",
    "rtl/jd_feedback_term.sv",
    "rtl/jd_feedback_triple.sv",
    "rtl/jd_feedback.sv",
    "rtl/jd_symbol_out.sv",
    "rtl/suleja_jd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "apb_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "suleja_jd_tb",
    "files": [
      "tb/jd_tb_pkg.sv",
      "tb/suleja_jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=light",
      "+test=twopath",
      "+test=midamble",
      "+test=pivots",
      "+test=setups",
      "+test=backpressure",
      "+test=apb",
      "+test=resets",
      "+test=transfer +verilator+rand+reset+2 +verilator+seed+2",
      "+test=drops",
      "+test=set_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/suleja_jd/setup.tcl",
    "sdc": [
      "constraints/suleja_jd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
