// -----------------------------------------------------------------------------
// west_ports.sv
// Operand and descriptor port registers with credit
// -----------------------------------------------------------------------------

module west_ports
  import wgrad_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,

  input  logic                  w_op_valid,
  output logic                  w_op_ready,
  input  logic [OP_WIDTH-1:0]   w_op_data,
  input  logic                  w_desc_valid,
  output logic                  w_desc_ready,
  input  logic [DESC_WIDTH-1:0] w_desc_data,

  output logic                  op_valid,
  output logic [OP_WIDTH-1:0]   op_data,
  output logic                  desc_valid,
  output logic [DESC_WIDTH-1:0] desc_data,

  input  logic                  token_free,
  input  logic                  desc_pop,

  output logic                  buffer_full,
  output logic                  busy
);

  localparam int BUFFER_BEATS      = BUFFER_TOKENS * BEATS_PER_TOKEN;
  localparam int BEAT_COUNT_WIDTH  = $clog2(BUFFER_BEATS + 1);
  localparam int DESC_COUNT_WIDTH  = $clog2(DESC_QUEUE_DEPTH + 1);

  localparam logic [BEAT_COUNT_WIDTH-1:0] BEATS_FULL = BEAT_COUNT_WIDTH'(BUFFER_BEATS);
  localparam logic [DESC_COUNT_WIDTH-1:0] DESCS_FULL = DESC_COUNT_WIDTH'(DESC_QUEUE_DEPTH);

  // Neither stream is ever pushed back past the port register. The token
  // buffer and the descriptor queue take a beat or descriptor in every cycle,
  // so each ready is kept by a credit count of what is held behind it. A beat
  // or descriptor counts from its port transfer until the token is freed or
  // the descriptor popped. The counts take a transfer one cycle late, from
  // the port register, so that a port input only drives the final select of
  // the ready register.

  // ---------------------------------------------------------------------------
  // Operand stream
  // ---------------------------------------------------------------------------

  logic                        op_ready_q;
  logic                        op_valid_q;
  logic [OP_WIDTH-1:0]         op_data_q;
  logic [BEAT_COUNT_WIDTH-1:0] beats_held_q;
  logic [BEAT_COUNT_WIDTH-1:0] beats_next;
  logic                        op_accept;
  logic                        op_ready_next;
  logic [BEAT_COUNT_WIDTH-1:0] beats_choice [4];
  logic [3:0]                  beats_below_full;
  logic [3:0]                  beats_below_last;
  logic [3:0]                  beats_empty;
  logic [1:0]                  beats_select;

  // The four counts that the next cycle can bring, and their compares, are
  // formed from the count register alone. The beat taken and the token freed
  // then only select among them, so that no carry chain runs between the
  // count and the ready and status registers.
  assign beats_choice[0] = beats_held_q;
  assign beats_choice[1] = beats_held_q - BEAT_COUNT_WIDTH'(BEATS_PER_TOKEN);
  assign beats_choice[2] = beats_held_q + 1'b1;
  assign beats_choice[3] = beats_held_q + 1'b1 - BEAT_COUNT_WIDTH'(BEATS_PER_TOKEN);

  for (genvar choice = 0; choice < 4; choice++) begin : gen_beat_choice
    assign beats_below_full[choice] = beats_choice[choice] < BEATS_FULL;
    assign beats_below_last[choice] = beats_choice[choice] < BEATS_FULL - 1'b1;
    assign beats_empty[choice]      = beats_choice[choice] == '0;
  end

  // The ready registers also take port_rst_n, one cycle ahead of rst_n, so
  // that no beat is taken at the first edge of a reset.
  assign op_accept     = w_op_valid && op_ready_q;
  assign beats_select  = {op_valid_q, token_free};
  assign beats_next    = beats_choice[beats_select];
  assign op_ready_next = op_accept ? beats_below_last[beats_select] : beats_below_full[beats_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready_q   <= 1'b0;
      op_valid_q   <= 1'b0;
      beats_held_q <= '0;
    end else begin
      op_ready_q   <= port_rst_n && op_ready_next;
      op_valid_q   <= op_accept;
      beats_held_q <= beats_next;
    end
  end

  always_ff @(posedge clk) begin
    op_data_q <= w_op_data;
  end

  // ---------------------------------------------------------------------------
  // Descriptor stream
  // ---------------------------------------------------------------------------

  logic                        desc_ready_q;
  logic                        desc_valid_q;
  logic [DESC_WIDTH-1:0]       desc_data_q;
  logic [DESC_COUNT_WIDTH-1:0] descs_held_q;
  logic [DESC_COUNT_WIDTH-1:0] descs_next;
  logic                        desc_accept;
  logic                        desc_ready_next;

  assign desc_accept     = w_desc_valid && desc_ready_q;
  assign descs_next      = descs_held_q + desc_valid_q - desc_pop;
  assign desc_ready_next = desc_accept ? (descs_next < DESCS_FULL - 1'b1) : (descs_next < DESCS_FULL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready_q <= 1'b0;
      desc_valid_q <= 1'b0;
      descs_held_q <= '0;
    end else begin
      desc_ready_q <= port_rst_n && desc_ready_next;
      desc_valid_q <= desc_accept;
      descs_held_q <= descs_next;
    end
  end

  always_ff @(posedge clk) begin
    desc_data_q <= w_desc_data;
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic full_q;
  logic busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      full_q <= !op_ready_next;
      busy_q <= !beats_empty[beats_select] || op_accept || (descs_next != '0) || desc_accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign w_op_ready   = op_ready_q;
  assign op_valid     = op_valid_q;
  assign op_data      = op_data_q;
  assign w_desc_ready = desc_ready_q;
  assign desc_valid   = desc_valid_q;
  assign desc_data    = desc_data_q;

  assign buffer_full = full_q;
  assign busy        = busy_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  `define ARMING_RESET rst_n
  `include "assert_arming.svh"

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    token_free |-> beats_held_q + op_valid_q >= BEAT_COUNT_WIDTH'(BEATS_PER_TOKEN));

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    desc_pop |-> descs_held_q + desc_valid_q != '0);

  // Never more held than the buffer and the queue can take
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    op_ready_q |-> beats_held_q + op_valid_q < BEATS_FULL);

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    desc_ready_q |-> descs_held_q + desc_valid_q < DESCS_FULL);

endmodule
