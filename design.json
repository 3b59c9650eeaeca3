{
  "top": "chowan_dnr",
  "files": [
    "rtl/dnr_pkg.sv",
    "rtl/dnr_sync2.sv",
    "rtl/dnr_reset_sync.sv",
    "rtl/dnr_clock_gate.sv",
    "rtl/dnr_clock_mux.sv",
    "rtl/dnr_sram_bank.sv",
    "rtl/dnr_sram_line.sv",
    "rtl/dnr_seq.sv",
    "rtl/dnr_wss.sv",
    "rtl/dnr_ttest.sv",
    "rtl/dnr_nbr.sv",
    "rtl/dnr_ans.sv",
    "rtl/dnr_bist.sv",
    "rtl/dnr_cfg.sv",
    "rtl/dnr_ahb.sv",
    "rtl/chowan_dnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chowan_dnr_tb",
    "files": [
      "tb/chowan_dnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=markers",
      "+test=gaps",
      "+test=thresholds",
      "+test=commit",
      "+test=registers",
      "+test=bist",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=edges",
      "+test=long"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dnr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/chowan_dnr.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
