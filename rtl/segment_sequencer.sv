// -----------------------------------------------------------------------------
// segment_sequencer.sv
// Matches descriptors to tokens and issues phases
// -----------------------------------------------------------------------------

module segment_sequencer
  import wgrad_pkg::*;
#(
  localparam int TOKEN_INDEX_WIDTH = $clog2(BUFFER_TOKENS),
  localparam int COUNT_WIDTH       = DESC_COUNT_MSB - DESC_COUNT_LSB + 1
)
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         head_valid,
  input  logic [DESC_WIDTH-1:0]        head_desc,

  input  logic [TOKEN_INDEX_WIDTH:0]   write_token,
  input  logic                         token_complete,

  input  logic                         hold,
  input  logic                         slot_free,

  output logic                         issue_valid,
  output logic [PHASE_WIDTH-1:0]       issue_phase,
  output logic                         issue_first,
  output logic                         issue_last,
  output logic                         issue_zero,
  output logic [TOKEN_INDEX_WIDTH-1:0] issue_token,
  output logic                         token_free,

  output logic                         slot_reserve,
  output logic [DESC_WIDTH-1:0]        slot_desc,
  output logic                         stall,
  output logic                         busy
);

  // The shadows drain one block column per cycle, so the last tokens of two
  // segments must issue this many cycles apart.
  localparam int SWAP_SPACING = BLOCK_COLUMNS;
  localparam int TIMER_WIDTH  = $clog2(SWAP_SPACING);
  localparam logic [PHASE_WIDTH-1:0] LAST_PHASE = PHASE_WIDTH'(PHASES - 1);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic                         segment_valid_q;
  logic                         segment_first_q;
  logic                         segment_last_q;
  logic                         segment_zero_q;
  logic [COUNT_WIDTH-1:0]       remaining_q;
  logic [TOKEN_INDEX_WIDTH:0]   read_token_q;
  logic [TIMER_WIDTH-1:0]       swap_timer_q;
  logic                         slot_free_q;

  logic                         issue_valid_q;
  logic [PHASE_WIDTH-1:0]       issue_phase_q;
  logic                         issue_first_q;
  logic                         issue_last_q;
  logic                         issue_zero_q;
  logic [TOKEN_INDEX_WIDTH-1:0] issue_token_q;
  logic                         token_free_q;
  logic                         slot_reserve_q;
  logic [DESC_WIDTH-1:0]        slot_desc_q;
  logic                         stall_q;

  // ---------------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------------

  logic                   token_boundary;
  logic                   token_available;
  logic                   issue_ready;
  logic                   swap_ok;
  logic                   start;
  logic                   swap_blocked;
  logic                   segment_load;
  logic [COUNT_WIDTH-1:0] head_count;

  // A token whose last beat sits in the port register this cycle is written
  // at the next edge, before its phase 0 read one edge later.
  assign token_boundary  = !issue_valid_q || (issue_phase_q == LAST_PHASE);
  assign token_available = (write_token != read_token_q) || token_complete;

  assign issue_ready  = token_boundary && !hold && segment_valid_q && (segment_zero_q || token_available);
  assign swap_ok      = (swap_timer_q == '0) && slot_free_q;
  assign start        = issue_ready && (!segment_last_q || swap_ok);
  assign swap_blocked = issue_ready && segment_last_q && !swap_ok;

  // The head is popped by slot_reserve one edge after the last token starts,
  // so it is not loaded again in that cycle.
  assign head_count   = head_desc[DESC_COUNT_MSB:DESC_COUNT_LSB];
  assign segment_load = !segment_valid_q && head_valid && !slot_reserve_q;

  // ---------------------------------------------------------------------------
  // Segment
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_valid_q <= 1'b0;
    end else if (start && segment_last_q) begin
      segment_valid_q <= 1'b0;
    end else if (segment_load) begin
      segment_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_load) begin
      segment_first_q <= 1'b1;
      segment_last_q  <= (head_count <= COUNT_WIDTH'(1));
      segment_zero_q  <= (head_count == '0);
      remaining_q     <= head_count;
    end else if (start) begin
      segment_first_q <= 1'b0;
      segment_last_q  <= (remaining_q == COUNT_WIDTH'(2));
      remaining_q     <= remaining_q - COUNT_WIDTH'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Token pointer and swap spacing
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_token_q <= '0;
    end else if (start && !segment_zero_q) begin
      read_token_q <= read_token_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_timer_q <= '0;
    end else if (start && segment_last_q) begin
      swap_timer_q <= TIMER_WIDTH'(SWAP_SPACING - 1);
    end else if (swap_timer_q != '0) begin
      swap_timer_q <= swap_timer_q - 1'b1;
    end
  end

  // slot_free crosses the die from the block buffer, so it is registered
  // here. It can lag one cycle, far less than the swap spacing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_q <= 1'b0;
    end else begin
      slot_free_q <= slot_free;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_phase_q <= '0;
      issue_first_q <= 1'b0;
      issue_last_q  <= 1'b0;
    end else if (start) begin
      issue_valid_q <= 1'b1;
      issue_phase_q <= '0;
      issue_first_q <= segment_first_q;
      issue_last_q  <= segment_last_q;
    end else if (issue_valid_q && (issue_phase_q != LAST_PHASE)) begin
      issue_phase_q <= issue_phase_q + 1'b1;
    end else begin
      issue_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_zero_q  <= segment_zero_q;
      issue_token_q <= read_token_q[TOKEN_INDEX_WIDTH-1:0];
    end
  end

  // Entry freed with the read of the last phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_free_q <= 1'b0;
    end else begin
      token_free_q <= issue_valid_q && !issue_zero_q && (issue_phase_q == LAST_PHASE - 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot reservation and stall
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_reserve_q <= 1'b0;
      stall_q        <= 1'b0;
    end else begin
      slot_reserve_q <= start && segment_last_q;
      stall_q        <= swap_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (start && segment_last_q) begin
      slot_desc_q <= head_desc;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign issue_valid  = issue_valid_q;
  assign issue_phase  = issue_phase_q;
  assign issue_first  = issue_first_q;
  assign issue_last   = issue_last_q;
  assign issue_zero   = issue_zero_q;
  assign issue_token  = issue_token_q;
  assign token_free   = token_free_q;
  assign slot_reserve = slot_reserve_q;
  assign slot_desc    = slot_desc_q;
  assign stall        = stall_q;
  assign busy         = segment_valid_q || issue_valid_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  `define ARMING_RESET rst_n
  `include "assert_arming.svh"

  // Phases of a token are never split.
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    issue_valid_q && (issue_phase_q != LAST_PHASE)
    |=> issue_valid_q && (issue_phase_q == $past(issue_phase_q) + 1'b1));

endmodule
