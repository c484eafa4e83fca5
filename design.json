{
  "top": "wgrad_top",
  "files": [
    "rtl/wgrad_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/register_bank.sv",
    "rtl/bf16_multiply.sv",
    "rtl/fp32_add.sv",
    "rtl/pe_column.sv",
    "rtl/tile_drain.sv",
    "rtl/wgrad_tile.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/port_synchronizer.sv",
    "rtl/clock_reset.sv",
    "rtl/west_ports.sv",
    "rtl/desc_fifo.sv",
    "rtl/sram_token.sv",
    "rtl/token_buffer.sv",
    "rtl/segment_sequencer.sv",
    "rtl/array_feed.sv",
    "rtl/sram_block.sv",
    "rtl/block_buffer.sv",
    "rtl/cfg_regs.sv",
    "rtl/pipe_register.sv",
    "rtl/wgrad_top.sv"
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
      "+test=axi,axi_apart",
      "+test=rowmap,late_desc",
      "+test=short_reset,reset_flight,reset_ports",
      "+test=count_edge,infinity"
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
