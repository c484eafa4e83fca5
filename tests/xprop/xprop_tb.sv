// -----------------------------------------------------------------------------
// xprop_tb.sv
// Four-state reset bench of the engine's control outputs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  import wgrad_pkg::*;

  localparam real PERIOD_NS      = 0.833;
  localparam int  RESET_CYCLES   = 8;
  localparam int  CHECKED_CYCLES = 64;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   cfg_rst_n;
  logic                   cfg_phase;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   w_op_valid;
  logic                   w_op_ready;
  logic [OP_WIDTH-1:0]    w_op_data;
  logic                   w_desc_valid;
  logic                   w_desc_ready;
  logic [DESC_WIDTH-1:0]  w_desc_data;
  logic                   e_valid;
  logic                   e_ready;
  logic [BEAT_WIDTH-1:0]  e_data;
  logic                   e_last;
  logic [DESC_WIDTH-1:0]  e_desc;
  logic                   axi_awvalid;
  logic                   axi_awready;
  logic [11:0]            axi_awaddr;
  logic                   axi_wvalid;
  logic                   axi_wready;
  logic [31:0]            axi_wdata;
  logic [3:0]             axi_wstrb;
  logic                   axi_bvalid;
  logic                   axi_bready;
  logic [1:0]             axi_bresp;
  logic                   axi_arvalid;
  logic                   axi_arready;
  logic [11:0]            axi_araddr;
  logic                   axi_rvalid;
  logic                   axi_rready;
  logic [31:0]            axi_rdata;
  logic [1:0]             axi_rresp;

  wgrad_top dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Idle inputs
  // ---------------------------------------------------------------------------

  // Functional mode, no offer on any stream, every receiver ready.
  initial begin
    rst_n        = 1'b0;
    cfg_rst_n    = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    w_op_valid   = 1'b0;
    w_op_data    = '0;
    w_desc_valid = 1'b0;
    w_desc_data  = '0;
    e_ready      = 1'b1;
    axi_awvalid  = 1'b0;
    axi_awaddr   = '0;
    axi_wvalid   = 1'b0;
    axi_wdata    = '0;
    axi_wstrb    = '0;
    axi_bready   = 1'b1;
    axi_arvalid  = 1'b0;
    axi_araddr   = '0;
    axi_rready   = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  localparam int CONTROLS = 10;

  logic [CONTROLS-1:0] controls;
  string               control_names [CONTROLS] = '{
    "w_op_ready", "w_desc_ready", "e_valid", "e_last", "cfg_phase",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"};

  assign controls = {axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready,
                     cfg_phase, e_last, e_valid, w_desc_ready, w_op_ready};

  // ---------------------------------------------------------------------------
  // Reset, release and check
  // ---------------------------------------------------------------------------

  int unknown_cycles [CONTROLS];
  int first_unknown  [CONTROLS];
  int failed;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    // Sampled just ahead of each rising edge, from the first edge after the
    // release on, while the synchronizers still hold the reset.
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS * 0.9);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown_cycles[i]++;
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0) begin
        $display("MISS xprop: %s unknown in %0d of %0d cycles after release, first in cycle %0d",
                 control_names[i], unknown_cycles[i], CHECKED_CYCLES, first_unknown[i]);
        failed++;
      end else begin
        $display("PASS xprop: %s known in all %0d cycles after release", control_names[i], CHECKED_CYCLES);
      end
    end
    if (failed != 0) begin
      $error("XPROP FAIL: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    end else begin
      $display("XPROP PASS: %0d control outputs known after reset", CONTROLS);
    end
    $finish;
  end

endmodule
