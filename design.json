{
  "top": "cas_sequencer",
  "files": [
    "rtl/cas_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/retry_queue.sv",
    "rtl/hot_table.sv",
    "rtl/issue_arbiter.sv",
    "rtl/bank_channel.sv",
    "rtl/slice_ingress.sv",
    "rtl/slice_egress.sv",
    "rtl/slice_stats.sv",
    "rtl/cas_slice.sv",
    "rtl/reset_pipe.sv",
    "rtl/axil_clock.sv",
    "rtl/axil_regs.sv",
    "rtl/register_bridge.sv",
    "rtl/port_ingress.sv",
    "rtl/request_arbiter.sv",
    "rtl/request_xbar.sv",
    "rtl/return_xbar.sv",
    "rtl/cas_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cas_tb",
    "files": [
      "model/cas_ref_model.sv",
      "tb/cas_bench_pkg.sv",
      "tb/cas_bank.sv",
      "tb/cas_cluster.sv",
      "tb/cas_axil_master.sv",
      "tb/cas_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 52,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_address",
      "+test=hot_nack",
      "+test=full",
      "+test=no_credit",
      "+test=rsp_stall",
      "+test=axil",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=both_reset",
      "+test=reset_xfer",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cas_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "cas_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "sdc/cas_sequencer.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
