{
  "top": "wgrad_tile",
  "files": [
    "rtl/wgrad_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/register_bank.sv",
    "rtl/bf16_multiply.sv",
    "rtl/fp32_add.sv",
    "rtl/pe_column.sv",
    "rtl/tile_drain.sv",
    "rtl/wgrad_tile.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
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
    "top": "wgrad_tile_tb",
    "files": [
      "model/wgrad_model_pkg.sv",
      "tb/wgrad_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=segments +seed=1",
      "+test=segments +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resume +seed=1",
      "+test=resume +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wgrad_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wgrad_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
