// -----------------------------------------------------------------------------
// array_feed.sv
// Issue registers driving tile 0
// -----------------------------------------------------------------------------

module array_feed
  import wgrad_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   issue_valid,
  input  logic [PHASE_WIDTH-1:0] issue_phase,
  input  logic                   issue_first,
  input  logic                   issue_last,
  input  logic [GRAD_WIDTH-1:0]  read_grad,
  input  logic [ACT_WIDTH-1:0]   read_act,

  output logic                   feed_grad_valid,
  output logic [PHASE_WIDTH-1:0] feed_grad_phase,
  output logic                   feed_grad_first,
  output logic                   feed_grad_last,
  output logic [GRAD_WIDTH-1:0]  feed_grad_data,
  output logic                   feed_act_load,
  output logic [ACT_WIDTH-1:0]   feed_act_data
);

  // The controls follow the issue register through the SRAM read and the
  // read data register, to meet their data here.
  localparam int DELAY = 2;

  typedef struct packed {
    logic                   valid;
    logic [PHASE_WIDTH-1:0] phase;
    logic                   first;
    logic                   last;
  } control_t;

  control_t control_q [DELAY];
  control_t feed_q;
  logic     act_load_q;

  // ---------------------------------------------------------------------------
  // Control delay
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < DELAY; s++) begin
        control_q[s] <= '0;
      end
    end else begin
      control_q[0] <= '{valid: issue_valid, phase: issue_phase, first: issue_first, last: issue_last};
      for (int s = 1; s < DELAY; s++) begin
        control_q[s] <= control_q[s-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_q     <= '0;
      act_load_q <= 1'b0;
    end else begin
      feed_q     <= control_q[DELAY-1];
      act_load_q <= control_q[DELAY-1].valid && (control_q[DELAY-1].phase == '0);
    end
  end

  always_ff @(posedge clk) begin
    feed_grad_data <= read_grad;
    feed_act_data  <= read_act;
  end

  assign feed_grad_valid = feed_q.valid;
  assign feed_grad_phase = feed_q.phase;
  assign feed_grad_first = feed_q.first;
  assign feed_grad_last  = feed_q.last;
  assign feed_act_load   = act_load_q;

endmodule
