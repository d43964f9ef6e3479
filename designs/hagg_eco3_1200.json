{
  "top": "hagg",
  "files": [
    "build/hagg_eco3_1200/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hagg_tb",
    "files": [
      "build/hagg_eco3_1200/src/tb/hagg_tb_pkg.sv",
      "build/hagg_eco3_1200/src/tb/hagg_table_pkg.sv",
      "build/hagg_eco3_1200/src/tb/hagg_scoreboard_pkg.sv",
      "build/hagg_eco3_1200/src/tb/hagg_tb_if.sv",
      "build/hagg_eco3_1200/src/tb/hagg_source_pkg.sv",
      "build/hagg_eco3_1200/src/tb/hagg_sink_pkg.sv",
      "build/hagg_eco3_1200/src/tb/hagg_host_pkg.sv",
      "build/hagg_eco3_1200/src/tb/hagg_tests_pkg.sv",
      "build/hagg_eco3_1200/src/tb/hagg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sweep +seed=2",
      "+test=hazards +seed=3",
      "+test=stalls +seed=4",
      "+test=watermark +seed=5",
      "+test=registers +seed=6",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_transfers +seed=9",
      "+test=mixed +seed=10",
      "+test=cases +case=hazards,burst,mixed +seed=11",
      "+test=late_cfg_reset,stall_counters +seed=12 +verilator+rand+reset+2 +verilator+seed+11443",
      "+test=late_cfg_clock,reset_edges,sweep_hold +seed=13 +verilator+rand+reset+2 +verilator+seed+154"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hagg_model.py",
  "macros": [
    "hagg_bucket",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hagg_eco3_1200/setup.tcl",
    "sdc": [
      "constraints/hagg_eco3_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
