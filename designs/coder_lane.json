{
  "top": "coder_lane",
  "files": [
    "rtl/lane_table.sv",
    "rtl/clock_gate.sv",
    "rtl/coder_lane_measure.sv",
    "rtl/coder_lane_fields.sv",
    "rtl/coder_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "coder_lane_tb",
    "files": [
      "tests/lane/coder_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "plusargs": [
      "+vectors=tests/cases/lane/mixed.txt +seed=1",
      "+vectors=tests/cases/lane/offsets.txt +seed=2",
      "+vectors=tests/cases/lane/mixed.txt +seed=3",
      "+vectors=tests/cases/lane/offsets.txt +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/coder.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/coder_lane/config.mk",
    "sdc": [
      "constraints/coder_lane_func.sdc"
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
