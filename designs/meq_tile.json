{
  "top": "meq_tile",
  "files": [
    "rtl/meq_pkg.sv",
    "rtl/meq_clock_gate.sv",
    "rtl/meq_tile_cmul.sv",
    "rtl/meq_tile_cma.sv",
    "rtl/meq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.727,
      "target_ns": 0.727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "meq_tile_tb",
    "files": [
      "tb/meq_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=tile"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/meq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/meq_tile.sdc"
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
