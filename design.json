{
  "top": "umbrail_hsb",
  "files": [
    "rtl/hsb_pkg.sv",
    "rtl/hsb_bank.sv",
    "rtl/hsb_bank_arbiter.sv",
    "rtl/hsb_bank_combine.sv",
    "rtl/hsb_bank_expand.sv",
    "rtl/hsb_bank_port.sv",
    "rtl/hsb_bank_queue.sv",
    "rtl/hsb_bank_readout.sv",
    "rtl/hsb_bank_wbuf.sv",
    "rtl/hsb_clock_gate.sv",
    "rtl/hsb_core_regs.sv",
    "rtl/hsb_ctx_table.sv",
    "rtl/hsb_ctx_victim.sv",
    "rtl/hsb_desc_queue.sv",
    "rtl/hsb_gather.sv",
    "rtl/hsb_page_alloc.sv",
    "rtl/hsb_rd_ctrl.sv",
    "rtl/hsb_reset_sync.sv",
    "rtl/hsb_ring_node.sv",
    "rtl/hsb_sram.sv",
    "rtl/hsb_stream.sv",
    "rtl/hsb_stream_align.sv",
    "rtl/hsb_stream_div.sv",
    "rtl/hsb_stream_issue.sv",
    "rtl/hsb_sync.sv",
    "rtl/hsb_xbar.sv",
    "rtl/umbrail_hsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsb_tb",
    "files": [
      "model/hsb_ref_pkg.sv",
      "tb/hsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=order",
      "+test=evict",
      "+test=ring",
      "+test=banks",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=5",
      "+test=reset",
      "+test=reset_sweep",
      "+test=reset +seed=7 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hsb_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "hsb_bank",
    "hsb_stream"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/umbrail_hsb/config.mk",
    "sdc": [
      "constraints/umbrail_hsb.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
