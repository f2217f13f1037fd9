{
  "top": "hsb_bank",
  "files": [
    "rtl/hsb_pkg.sv",
    "rtl/hsb_clock_gate.sv",
    "rtl/hsb_sram.sv",
    "rtl/hsb_bank_queue.sv",
    "rtl/hsb_bank_arbiter.sv",
    "rtl/hsb_bank_expand.sv",
    "rtl/hsb_bank_combine.sv",
    "rtl/hsb_bank_wbuf.sv",
    "rtl/hsb_bank_readout.sv",
    "rtl/hsb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hsb_tb",
    "files": [
      "rtl/hsb_core_regs.sv",
      "rtl/hsb_ctx_table.sv",
      "rtl/hsb_ctx_victim.sv",
      "rtl/hsb_desc_queue.sv",
      "rtl/hsb_gather.sv",
      "rtl/hsb_page_alloc.sv",
      "rtl/hsb_rd_ctrl.sv",
      "rtl/hsb_reset_sync.sv",
      "rtl/hsb_ring_node.sv",
      "rtl/hsb_stream.sv",
      "rtl/hsb_stream_align.sv",
      "rtl/hsb_stream_div.sv",
      "rtl/hsb_stream_issue.sv",
      "rtl/hsb_sync.sv",
      "rtl/hsb_xbar.sv",
      "rtl/hsb_bank_port.sv",
      "rtl/umbrail_hsb.sv",
      "model/hsb_ref_pkg.sv",
      "tb/hsb_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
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
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hsb_bank/config.mk",
    "sdc": [
      "constraints/hsb_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
