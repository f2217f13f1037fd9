{
  "top": "hsb_stream",
  "files": [
    "rtl/hsb_pkg.sv",
    "rtl/hsb_stream_div.sv",
    "rtl/hsb_stream_align.sv",
    "rtl/hsb_stream_issue.sv",
    "rtl/hsb_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/hsb_stream/config.mk",
    "sdc": [
      "constraints/hsb_stream.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
