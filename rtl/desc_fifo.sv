// -----------------------------------------------------------------------------
// desc_fifo.sv
// Segment descriptor queue
// -----------------------------------------------------------------------------

module desc_fifo
  import wgrad_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_valid,
  input  logic [DESC_WIDTH-1:0] write_desc,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [DESC_WIDTH-1:0] head_desc
);

  localparam int INDEX_WIDTH = $clog2(DESC_QUEUE_DEPTH);

  // Pointers carry one wrap bit. The credit count in the port keeps the
  // queue from overflowing, so there is no full flag.
  logic [INDEX_WIDTH:0]  write_pointer_q;
  logic [INDEX_WIDTH:0]  read_pointer_q;
  logic [DESC_WIDTH-1:0] entry_q [DESC_QUEUE_DEPTH];

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (write_valid) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
    end else if (pop) begin
      read_pointer_q <= read_pointer_q + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_q[write_pointer_q[INDEX_WIDTH-1:0]] <= write_desc;
    end
  end

  // Head select as a one-hot AND-OR so that no pointer bit fans out to the
  // whole mux tree
  logic [DESC_QUEUE_DEPTH-1:0] head_select;

  always_comb begin
    head_select = '0;
    head_select[read_pointer_q[INDEX_WIDTH-1:0]] = 1'b1;
  end

  always_comb begin
    head_desc = '0;
    for (int i = 0; i < DESC_QUEUE_DEPTH; i++) begin
      head_desc = head_desc | (entry_q[i] & {DESC_WIDTH{head_select[i]}});
    end
  end

  assign head_valid = (write_pointer_q != read_pointer_q);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  `define ARMING_RESET rst_n
  `include "assert_arming.svh"

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    pop |-> head_valid);

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    write_valid |-> (write_pointer_q - read_pointer_q) != (INDEX_WIDTH+1)'(DESC_QUEUE_DEPTH));

endmodule
