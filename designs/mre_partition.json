{
  "top": "mre_partition",
  "files": [
    "rtl/mre_rr_arbiter.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_sram_256x32.sv",
    "rtl/mre_sram_256x64.sv",
    "rtl/mre_rf_128x64.sv",
    "rtl/mre_desc_fifo.sv",
    "rtl/mre_engine.sv",
    "rtl/mre_voq.sv",
    "rtl/mre_notice_tracker.sv",
    "rtl/mre_window.sv",
    "rtl/mre_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mre_tb",
    "files": [
      "rtl/mre_sync.sv",
      "rtl/mre_reset_sync.sv",
      "rtl/mre_ahb_slave.sv",
      "rtl/mre_cfg_bridge.sv",
      "rtl/mre_dispatch.sv",
      "rtl/mre_xbar_alloc.sv",
      "rtl/mre_xbar.sv",
      "rtl/mre_cluster.sv",
      "tb/mre_tb.sv"
    ],
    "instance": "dut.u_part0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=whole_partition",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=reset_first_access,busy_core_reset,power_up_request",
      "+test=table_write",
      "+test=corner_cases",
      "+test=release_order",
      "+test=wrap_jump,first_of_32",
      "+test=group_rewrite,held_command",
      "+test=error_each_engine"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mre_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "constraints/mre_partition.func.sdc"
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
