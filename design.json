{
  "top": "cir_top",
  "files": [
    "rtl/cir_sync.sv",
    "rtl/cir_reset_sync.sv",
    "rtl/cir_clock_gate.sv",
    "rtl/cir_sram_2p_256x32.sv",
    "rtl/cir_sram_1p_64x64.sv",
    "rtl/cir_pass_through.sv",
    "rtl/cir_ingest_fifo.sv",
    "rtl/cir_accumulator_lane.sv",
    "rtl/cir_accumulator.sv",
    "rtl/cir_noise_floor.sv",
    "rtl/cir_residual_store.sv",
    "rtl/cir_crossing_test.sv",
    "rtl/cir_edge_scan.sv",
    "rtl/cir_template_fit.sv",
    "rtl/cir_subtract.sv",
    "rtl/cir_report.sv",
    "rtl/cir_search_control.sv",
    "rtl/cir_apb_bridge.sv",
    "rtl/cir_registers.sv",
    "rtl/cir_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "corr_clk",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "apb_pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "corr_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cir_top_tb",
    "files": [
      "tb/cir_tb_pkg.sv",
      "tb/cir_apb_checker.sv",
      "tb/cir_pass_checker.sv",
      "tb/cir_report_checker.sv",
      "tb/cir_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=configs",
      "+test=long",
      "+test=edges",
      "+test=arming",
      "+test=readout",
      "+test=apb_reset_cut,status_slot,status_done,status_abort",
      "+test=reset_core",
      "+test=reset_corr",
      "+test=reset_apb",
      "+test=reset_all",
      "+test=stress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cir_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cir_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
