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
  "bench": null,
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
