{
  "top": "wgrad_top",
  "files": [
    "build/eco/rtl/wgrad_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/register_bank.sv",
    "build/eco/rtl/bf16_multiply.sv",
    "build/eco/rtl/fp32_add.sv",
    "build/eco/rtl/pe_column.sv",
    "build/eco/rtl/tile_drain.sv",
    "build/eco/rtl/wgrad_tile.sv",
    "build/eco/rtl/reset_synchronizer.sv",
    "build/eco/rtl/clock_reset.sv",
    "build/eco/rtl/west_ports.sv",
    "build/eco/rtl/desc_fifo.sv",
    "build/eco/rtl/sram_token.sv",
    "build/eco/rtl/token_buffer.sv",
    "build/eco/rtl/segment_sequencer.sv",
    "build/eco/rtl/array_feed.sv",
    "build/eco/rtl/sram_block.sv",
    "build/eco/rtl/block_buffer.sv",
    "build/eco/rtl/cfg_regs.sv",
    "build/eco/rtl/pipe_register.sv",
    "build/eco/rtl/wgrad_top.sv"
  ],
  "inc": [
    "build/eco/rtl"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wgrad_top_tb",
    "files": [
      "model/wgrad_model_pkg.sv",
      "tb/wgrad_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_cases.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=fp",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=cfg_reset",
      "+test=axi",
      "+test=rowmap,late_desc",
      "+test=short_reset,reset_flight",
      "+test=count_edge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wgrad_model_pkg.sv",
  "macros": [
    "wgrad_tile",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wgrad_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": 64.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
