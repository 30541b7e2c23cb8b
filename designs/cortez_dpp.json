{
  "top": "cortez_dpp",
  "files": [
    "rtl/dpp_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/channel/*.sv",
    "rtl/core/*.sv",
    "rtl/cortez_dpp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "adc_a_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "adc_b_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "cmd_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cortez_dpp_tb",
    "files": [
      "tb/cortez_dpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=fast_adc",
      "+test=dwell_boundary",
      "+test=domain_reset",
      "+test=resets",
      "+test=registers",
      "+test=backpressure",
      "+test=bist",
      "+test=bist_requests",
      "+test=strobes",
      "+test=veto",
      "+test=pairs"
    ],
    "seconds": 13
  },
  "spec": "doc/interface.rst",
  "model": "model/cortez_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "dpp_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cortez_dpp/config.mk",
    "sdc": [
      "flow/cortez_dpp/*.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}