{
  "top": "hagg_bucket",
  "files": [
    "rtl/hagg_clock_gate.sv",
    "rtl/hagg_sram_256x64.sv",
    "rtl/hagg_sram_256x32.sv",
    "rtl/hagg_bucket_*.sv",
    "rtl/hagg_bucket.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "rtl/hagg.sv",
      "rtl/hagg_csr.sv",
      "rtl/hagg_dispatch.sv",
      "rtl/hagg_feed.sv",
      "rtl/hagg_fifo.sv",
      "rtl/hagg_hash.sv",
      "rtl/hagg_ingress.sv",
      "rtl/hagg_input.sv",
      "rtl/hagg_merge.sv",
      "rtl/hagg_output.sv",
      "rtl/hagg_receive.sv",
      "rtl/hagg_reg_port.sv",
      "rtl/hagg_regfile_128x64.sv",
      "rtl/hagg_reset_sync.sv",
      "rtl/hagg_spill.sv",
      "rtl/hagg_sweep.sv",
      "rtl/hagg_sync.sv",
      "tb/hagg_tb_pkg.sv",
      "tb/hagg_table_pkg.sv",
      "tb/hagg_scoreboard_pkg.sv",
      "tb/hagg_tb_if.sv",
      "tb/hagg_source_pkg.sv",
      "tb/hagg_sink_pkg.sv",
      "tb/hagg_host_pkg.sv",
      "tb/hagg_tests_pkg.sv",
      "tb/hagg_tb.sv"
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
      "+test=cases +case=hazards,burst,mixed +seed=11"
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
    "config": "flow/hagg_bucket/setup.tcl",
    "sdc": [
      "constraints/hagg_bucket_func.sdc"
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
