{
  "top": "dpp_channel",
  "files": [
    "rtl/dpp_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/channel/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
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
      "rtl/lib/sram_1024x32.sv",
      "rtl/lib/sram_256x64.sv",
      "rtl/lib/sram_256x48.sv",
      "rtl/lib/clock_mux.sv",
      "rtl/lib/sync_2ff.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/pad_ring.sv",
      "rtl/core/*.sv",
      "rtl/cortez_dpp.sv",
      "tb/cortez_dpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=fast_adc",
      "+test=dwell_boundary",
      "+test=domain_reset",
      "+test=resets",
      "+test=registers",
      "+test=backpressure",
      "+test=bist",
      "+test=strobes",
      "+test=veto",
      "+test=pairs",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+3"
    ],
    "seconds": 13
  },
  "spec": "doc/interface.rst",
  "model": "model/cortez_model/__init__.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dpp_channel/config.mk",
    "sdc": [
      "flow/dpp_channel/dpp_channel.sdc"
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
