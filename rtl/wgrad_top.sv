// -----------------------------------------------------------------------------
// wgrad_top.sv
// Weight-gradient engine top level
// -----------------------------------------------------------------------------

module wgrad_top
  import wgrad_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,
  output logic                   cfg_phase,

  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   w_op_valid,
  output logic                   w_op_ready,
  input  logic [OP_WIDTH-1:0]    w_op_data,
  input  logic                   w_desc_valid,
  output logic                   w_desc_ready,
  input  logic [DESC_WIDTH-1:0]  w_desc_data,

  output logic                   e_valid,
  input  logic                   e_ready,
  output logic [BEAT_WIDTH-1:0]  e_data,
  output logic                   e_last,
  output logic [DESC_WIDTH-1:0]  e_desc,

  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp
);

  localparam int TOKEN_INDEX_WIDTH = $clog2(BUFFER_TOKENS);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic             core_rst_n;
  logic             core_port_reset_n;
  logic [TILES-1:0] tile_rst_n;
  logic             core_in_reset;
  logic             cfg_reset_n;
  logic             cfg_port_reset_n;
  logic             cfg_port_open;
  logic             divider_phase;
  logic             cfg_clk;

  clock_reset u_clock_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .core_port_reset_n (core_port_reset_n),
    .tile_rst_n        (tile_rst_n),
    .core_in_reset     (core_in_reset),
    .cfg_reset_n       (cfg_reset_n),
    .cfg_port_reset_n  (cfg_port_reset_n),
    .cfg_port_open     (cfg_port_open),
    .cfg_phase         (divider_phase),
    .cfg_phase_port    (cfg_phase),
    .cfg_clk           (cfg_clk)
  );

  // ---------------------------------------------------------------------------
  // West ports and descriptor queue
  // ---------------------------------------------------------------------------

  logic                  op_valid;
  logic [OP_WIDTH-1:0]   op_data;
  logic                  desc_valid;
  logic [DESC_WIDTH-1:0] desc_data;
  logic                  token_free;
  logic                  desc_pop;
  logic                  buffer_full;
  logic                  ports_busy;

  west_ports u_west_ports (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_reset_n),
    .w_op_valid   (w_op_valid),
    .w_op_ready   (w_op_ready),
    .w_op_data    (w_op_data),
    .w_desc_valid (w_desc_valid),
    .w_desc_ready (w_desc_ready),
    .w_desc_data  (w_desc_data),
    .op_valid     (op_valid),
    .op_data      (op_data),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .token_free   (token_free),
    .desc_pop     (desc_pop),
    .buffer_full  (buffer_full),
    .busy         (ports_busy)
  );

  logic                  head_valid;
  logic [DESC_WIDTH-1:0] head_desc;

  desc_fifo u_desc_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .write_valid (desc_valid),
    .write_desc  (desc_data),
    .pop         (desc_pop),
    .head_valid  (head_valid),
    .head_desc   (head_desc)
  );

  // ---------------------------------------------------------------------------
  // Token buffer and sequencer
  // ---------------------------------------------------------------------------

  logic                         token_complete;
  logic [TOKEN_INDEX_WIDTH:0]   write_token;
  logic                         issue_valid;
  logic [PHASE_WIDTH-1:0]       issue_phase;
  logic                         issue_first;
  logic                         issue_last;
  logic                         issue_zero;
  logic [TOKEN_INDEX_WIDTH-1:0] issue_token;
  logic [GRAD_WIDTH-1:0]        read_grad;
  logic [ACT_WIDTH-1:0]         read_act;

  token_buffer u_token_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .token_complete (token_complete),
    .write_token    (write_token),
    .issue_valid    (issue_valid),
    .issue_phase    (issue_phase),
    .issue_zero     (issue_zero),
    .issue_token    (issue_token),
    .read_grad      (read_grad),
    .read_act       (read_act)
  );

  logic                  hold;
  logic                  slot_free;
  logic                  slot_free_east;
  logic                  slot_reserve;
  logic [DESC_WIDTH-1:0] slot_desc;
  logic                  stall;
  logic                  sequencer_busy;

  // the reservation of a segment's block retires its descriptor
  assign desc_pop = slot_reserve;

  segment_sequencer u_segment_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .head_valid     (head_valid),
    .head_desc      (head_desc),
    .write_token    (write_token),
    .token_complete (token_complete),
    .hold           (hold),
    .slot_free      (slot_free),
    .issue_valid    (issue_valid),
    .issue_phase    (issue_phase),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_zero     (issue_zero),
    .issue_token    (issue_token),
    .token_free     (token_free),
    .slot_reserve   (slot_reserve),
    .slot_desc      (slot_desc),
    .stall          (stall),
    .busy           (sequencer_busy)
  );

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------

  logic                   grad_valid [TILES+1];
  logic [PHASE_WIDTH-1:0] grad_phase [TILES+1];
  logic                   grad_first [TILES+1];
  logic                   grad_last  [TILES+1];
  logic [GRAD_WIDTH-1:0]  grad_data  [TILES+1];
  logic                   act_load   [TILES+1];
  logic [ACT_WIDTH-1:0]   act_data   [TILES+1];
  logic [DRAIN_WIDTH-1:0] drain_data [TILES+1];
  logic                   drain_valid [TILES];

  array_feed u_array_feed (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .issue_valid     (issue_valid),
    .issue_phase     (issue_phase),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .read_grad       (read_grad),
    .read_act        (read_act),
    .feed_grad_valid (grad_valid[0]),
    .feed_grad_phase (grad_phase[0]),
    .feed_grad_first (grad_first[0]),
    .feed_grad_last  (grad_last[0]),
    .feed_grad_data  (grad_data[0]),
    .feed_act_load   (act_load[0]),
    .feed_act_data   (act_data[0])
  );

  // tile 0 has no west neighbour on the drain bus
  assign drain_data[0] = '0;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    wgrad_tile u_tile (
      .clk             (clk),
      .rst_n           (tile_rst_n[tile]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[TILE_CHAINS*tile +: TILE_CHAINS]),
      .scan_out        (scan_out[TILE_CHAINS*tile +: TILE_CHAINS]),
      .grad_in_valid   (grad_valid[tile]),
      .grad_in_phase   (grad_phase[tile]),
      .grad_in_first   (grad_first[tile]),
      .grad_in_last    (grad_last[tile]),
      .grad_in_data    (grad_data[tile]),
      .act_in_load     (act_load[tile]),
      .act_in_data     (act_data[tile]),
      .drain_in_data   (drain_data[tile][DRAIN_WIDTH-FP32_WIDTH-1:0]),
      .grad_out_valid  (grad_valid[tile+1]),
      .grad_out_phase  (grad_phase[tile+1]),
      .grad_out_first  (grad_first[tile+1]),
      .grad_out_last   (grad_last[tile+1]),
      .grad_out_data   (grad_data[tile+1]),
      .act_out_load    (act_load[tile+1]),
      .act_out_data    (act_data[tile+1]),
      .drain_out_valid (drain_valid[tile]),
      .drain_out_data  (drain_data[tile+1])
    );
  end

  // top chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Block buffer and east link
  // ---------------------------------------------------------------------------

  logic                  slot_reserve_east;
  logic [DESC_WIDTH-1:0] slot_desc_east;
  logic                  back_busy_east;
  logic                  block_sent_east;
  logic                  nan_block_east;
  logic                  infinity_block_east;
  logic                  back_busy;
  logic                  block_sent;
  logic                  nan_block;
  logic                  infinity_block;

  block_buffer u_block_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_port_reset_n),
    .slot_reserve   (slot_reserve_east),
    .slot_desc      (slot_desc_east),
    .slot_free      (slot_free_east),
    .drain_valid    (drain_valid[TILES-1]),
    .drain_data     (drain_data[TILES]),
    .e_valid        (e_valid),
    .e_ready        (e_ready),
    .e_data         (e_data),
    .e_last         (e_last),
    .e_desc         (e_desc),
    .back_busy      (back_busy_east),
    .block_sent     (block_sent_east),
    .nan_block      (nan_block_east),
    .infinity_block (infinity_block_east)
  );

  // Reservations, free slots and events cross the die between the sequencer
  // and the configuration registers in the west and the block buffer in the
  // east, so each takes registers on its way. Swaps are at least 32 cycles
  // apart, so a few cycles of lag on slot_free cannot over-reserve a slot.
  pipe_register #(.WIDTH(1), .STAGES(1)) u_slot_free_pipe (
    .clk   (clk),
    .rst_n (core_rst_n),
    .in    (slot_free_east),
    .out   (slot_free)
  );

  pipe_register #(.WIDTH(1 + DESC_WIDTH), .STAGES(1)) u_reserve_pipe (
    .clk   (clk),
    .rst_n (core_rst_n),
    .in    ({slot_reserve, slot_desc}),
    .out   ({slot_reserve_east, slot_desc_east})
  );

  // A block whose last beat has left is counted even if a core reset follows,
  // so the event registers take the configuration reset, not the core reset.
  pipe_register #(.WIDTH(4), .STAGES(2)) u_event_pipe (
    .clk   (clk),
    .rst_n (cfg_reset_n),
    .in    ({back_busy_east, block_sent_east, nan_block_east, infinity_block_east}),
    .out   ({back_busy, block_sent, nan_block, infinity_block})
  );

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic front_busy;

  assign front_busy = ports_busy | sequencer_busy;

  cfg_regs u_cfg_regs (
    .cfg_clk          (cfg_clk),
    .cfg_reset_n      (cfg_reset_n),
    .cfg_port_reset_n (cfg_port_reset_n),
    .cfg_port_open    (cfg_port_open),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .cfg_phase        (divider_phase),
    .block_sent       (block_sent),
    .nan_block        (nan_block),
    .infinity_block   (infinity_block),
    .stall            (stall),
    .core_in_reset    (core_in_reset),
    .front_busy       (front_busy),
    .back_busy        (back_busy),
    .buffer_full      (buffer_full),
    .hold             (hold)
  );

endmodule
