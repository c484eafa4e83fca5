// -----------------------------------------------------------------------------
// clock_gate_cells.v
// Zero-delay models of the kit's integrated clock gates
// -----------------------------------------------------------------------------

// The Liberty views describe these cells by a state table, which the cell
// model generator does not read, so they are modelled here: a latch open
// while CLK is low holds ENA or SE, and GCLK is CLK and the latch.
`define CLOCK_GATE_CELL(name) \
  module name (CLK, ENA, SE, GCLK); \
    input  CLK; \
    input  ENA; \
    input  SE; \
    output GCLK; \
    reg    enabled; \
    always @* if (!CLK) enabled = ENA | SE; \
    assign GCLK = CLK & enabled; \
  endmodule

`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_SL)

`undef CLOCK_GATE_CELL
