{
  "top": "hagg_bucket",
  "files": [
    "build/hagg_1200/src/rtl/hagg_clock_gate.sv",
    "build/hagg_1200/src/rtl/hagg_sram_256x64.sv",
    "build/hagg_1200/src/rtl/hagg_sram_256x32.sv",
    "build/hagg_1200/src/rtl/hagg_bucket_*.sv",
    "build/hagg_1200/src/rtl/hagg_bucket.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hagg_tb",
    "files": [
      "build/hagg_1200/src/rtl/hagg.sv",
      "build/hagg_1200/src/rtl/hagg_csr.sv",
      "build/hagg_1200/src/rtl/hagg_dispatch.sv",
      "build/hagg_1200/src/rtl/hagg_feed.sv",
      "build/hagg_1200/src/rtl/hagg_fifo.sv",
      "build/hagg_1200/src/rtl/hagg_hash.sv",
      "build/hagg_1200/src/rtl/hagg_ingress.sv",
      "build/hagg_1200/src/rtl/hagg_input.sv",
      "build/hagg_1200/src/rtl/hagg_merge.sv",
      "build/hagg_1200/src/rtl/hagg_output.sv",
      "build/hagg_1200/src/rtl/hagg_receive.sv",
      "build/hagg_1200/src/rtl/hagg_reg_port.sv",
      "build/hagg_1200/src/rtl/hagg_regfile_128x64.sv",
      "build/hagg_1200/src/rtl/hagg_reset_sync.sv",
      "build/hagg_1200/src/rtl/hagg_spill.sv",
      "build/hagg_1200/src/rtl/hagg_sweep.sv",
      "build/hagg_1200/src/rtl/hagg_sync.sv",
      "build/hagg_1200/src/tb/hagg_tb_pkg.sv",
      "build/hagg_1200/src/tb/hagg_table_pkg.sv",
      "build/hagg_1200/src/tb/hagg_scoreboard_pkg.sv",
      "build/hagg_1200/src/tb/hagg_tb_if.sv",
      "build/hagg_1200/src/tb/hagg_source_pkg.sv",
      "build/hagg_1200/src/tb/hagg_sink_pkg.sv",
      "build/hagg_1200/src/tb/hagg_host_pkg.sv",
      "build/hagg_1200/src/tb/hagg_tests_pkg.sv",
      "build/hagg_1200/src/tb/hagg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "instance": "dut.u_bucket0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sweep +seed=2",
      "+test=hazards +seed=3",
      "+test=stalls +seed=4",
      "+test=watermark +seed=5",
      "+test=registers +seed=6",
      "+test=resets +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_transfers +seed=9",
      "+test=mixed +seed=10",
      "+test=cases +case=hazards,burst,mixed +seed=11",
      "+test=stall_counters +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hagg_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hagg_bucket_1200/setup.tcl",
    "sdc": [
      "constraints/hagg_bucket_1200_func.sdc"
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
