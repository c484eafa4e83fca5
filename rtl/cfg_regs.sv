// -----------------------------------------------------------------------------
// cfg_regs.sv
// AXI4-Lite slave with mode, status and counter registers
// -----------------------------------------------------------------------------

module cfg_regs
  import wgrad_pkg::*;
(
  // configuration domain
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        cfg_port_reset_n,
  input  logic        cfg_port_open,

  // AXI4-Lite slave. The two low address bits, data bits 31:1 and strobes
  // 3:1 are not used by any register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // core domain
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        cfg_phase,
  input  logic        block_sent,
  input  logic        nan_block,
  input  logic        infinity_block,
  input  logic        stall,
  input  logic        core_in_reset,
  input  logic        front_busy,
  input  logic        back_busy,
  input  logic        buffer_full,
  output logic        hold
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam int WORD_BITS = 4;

  localparam logic [WORD_BITS-1:0] ID_WORD          = 4'd0;
  localparam logic [WORD_BITS-1:0] PARAMS_WORD      = 4'd1;
  localparam logic [WORD_BITS-1:0] CONTROL_WORD     = 4'd2;
  localparam logic [WORD_BITS-1:0] COMMAND_WORD     = 4'd3;
  localparam logic [WORD_BITS-1:0] STATUS_WORD      = 4'd4;
  localparam logic [WORD_BITS-1:0] BLOCK_COUNT_WORD = 4'd5;
  localparam logic [WORD_BITS-1:0] NAN_COUNT_WORD   = 4'd6;
  localparam logic [WORD_BITS-1:0] STALL_COUNT_WORD = 4'd7;
  localparam logic [WORD_BITS-1:0] INF_COUNT_WORD   = 4'd8;

  localparam logic [31:0] ID_VALUE     = 32'h5747_5244;
  localparam logic [31:0] PARAMS_VALUE = {8'h00, 8'(PHASES), 8'(COLUMNS), 8'(TILES)};

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic                 address_ready;
  logic                 data_ready;
  logic                 address_take;
  logic                 data_take;
  logic                 address_held;
  logic                 data_held;
  logic                 address_held_next;
  logic                 data_held_next;
  logic [11:2]          held_address;
  logic                 held_data;
  logic                 held_strobe;
  logic [11:2]          write_address;
  logic                 write_data;
  logic                 write_strobe;
  logic                 write_accept;
  logic                 write_listed;
  logic [WORD_BITS-1:0] write_word;
  logic                 write_pending;
  logic                 write_response_next;
  logic                 clear_now;
  logic                 clear_strobe;

  assign address_take = axi_awvalid && axi_awready;
  assign data_take    = axi_wvalid && axi_wready;

  // A channel that transfers alone is kept until the other arrives, and the
  // write is done at the edge that completes the pair.
  assign write_accept  = (address_take || address_held) && (data_take || data_held);
  assign write_address = address_held ? held_address : axi_awaddr[11:2];
  assign write_data    = data_held ? held_data : axi_wdata[0];
  assign write_strobe  = data_held ? held_strobe : axi_wstrb[0];

  assign write_listed = write_address[11:WORD_BITS+2] == '0 && write_word <= INF_COUNT_WORD;
  assign write_word   = write_address[WORD_BITS+1:2];
  assign clear_now    = write_accept && write_listed && (write_word == COMMAND_WORD) && write_strobe && write_data;

  assign address_held_next   = cfg_reset_n && (address_take || address_held) && !write_accept;
  assign data_held_next      = cfg_reset_n && (data_take || data_held) && !write_accept;
  assign write_response_next = cfg_reset_n && (write_accept || (write_pending && !(axi_bvalid && axi_bready)));

  always_ff @(posedge cfg_clk) begin
    address_held <= address_held_next;
    data_held    <= data_held_next;
  end

  // Held address and data need no reset: they are only used while held.
  always_ff @(posedge cfg_clk) begin
    if (address_take) begin
      held_address <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (data_take) begin
      held_data   <= axi_wdata[0];
      held_strobe <= axi_wstrb[0];
    end
  end

  // The ready and response registers take cfg_port_reset_n, which acts and
  // is released one clk cycle ahead of cfg_reset_n. The readies are set at
  // the last held-open edge of the reset, so that a request is taken at the
  // first divided edge.
  always_ff @(posedge cfg_clk) begin
    write_pending <= cfg_port_reset_n && write_response_next;
    address_ready <= cfg_port_reset_n && !write_response_next && !address_held_next;
    data_ready    <= cfg_port_reset_n && !write_response_next && !data_held_next;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      axi_bresp <= RESP_OKAY;
    end else if (write_accept) begin
      axi_bresp <= write_listed ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // The port gate closes before the registers behind the port are in reset,
  // also where a cfg_clk edge falls in the first cycle of the reset.
  assign axi_awready = address_ready && cfg_port_open;
  assign axi_wready  = data_ready && cfg_port_open;
  assign axi_bvalid  = write_pending && cfg_port_open;

  // CONTROL
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      hold <= 1'b0;
    end else if (write_accept && write_listed && (write_word == CONTROL_WORD) && write_strobe) begin
      hold <= write_data;
    end
  end

  // COMMAND, held for one cfg_clk period for the core side
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      clear_strobe <= 1'b0;
    end else begin
      clear_strobe <= clear_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Core events
  // ---------------------------------------------------------------------------

  // Each event is held on clk until the end of the next cycle with cfg_phase
  // high, where the counters on cfg_clk take it, so that an event in either
  // clk cycle of a cfg_clk period is counted once.
  logic sent_held;
  logic nan_held;
  logic infinity_held;

  always_ff @(posedge clk) begin
    sent_held     <= cfg_reset_n && (block_sent || (sent_held && !cfg_phase));
    nan_held      <= cfg_reset_n && (nan_block || (nan_held && !cfg_phase));
    infinity_held <= cfg_reset_n && (infinity_block || (infinity_held && !cfg_phase));
  end

  // ---------------------------------------------------------------------------
  // Block, NaN and infinity counters
  // ---------------------------------------------------------------------------

  logic [31:0] block_count;
  logic [31:0] nan_count;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      block_count <= '0;
    end else if (clear_now) begin
      block_count <= 32'(sent_held);
    end else if (sent_held) begin
      block_count <= block_count + 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      nan_count <= '0;
    end else if (clear_now) begin
      nan_count <= 32'(nan_held);
    end else if (nan_held) begin
      nan_count <= nan_count + 1'b1;
    end
  end

  logic [31:0] infinity_count;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      infinity_count <= '0;
    end else if (clear_now) begin
      infinity_count <= 32'(infinity_held);
    end else if (infinity_held) begin
      infinity_count <= infinity_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stall counter
  // ---------------------------------------------------------------------------

  // The clear strobe lasts both clk cycles of its cfg_clk period. It acts in
  // the first, where cfg_phase is low, so it clears once and a read at the
  // next cfg_clk edge sees the cleared count with the other two.
  logic [31:0] stall_count;
  logic        stall_clear;

  assign stall_clear = clear_strobe && !cfg_phase;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stall_count <= '0;
    end else if (stall_clear) begin
      stall_count <= 32'(stall);
    end else if (stall && (stall_count != '1)) begin
      stall_count <= stall_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic                 read_ready;
  logic                 read_pending;
  logic                 read_accept;
  logic                 read_listed;
  logic [WORD_BITS-1:0] read_word;
  logic                 read_response_next;
  logic [31:0]          read_value;
  logic [31:0]          status;

  assign read_accept = axi_arvalid && axi_arready;
  assign read_listed = axi_araddr[11:WORD_BITS+2] == '0 && read_word <= INF_COUNT_WORD;
  assign read_word   = axi_araddr[WORD_BITS+1:2];

  assign read_response_next = cfg_reset_n && (read_accept || (read_pending && !(axi_rvalid && axi_rready)));

  always_ff @(posedge cfg_clk) begin
    read_pending <= cfg_port_reset_n && read_response_next;
    read_ready   <= cfg_port_reset_n && !read_response_next;
  end

  assign axi_arready = read_ready && cfg_port_open;
  assign axi_rvalid  = read_pending && cfg_port_open;

  assign status = {29'd0, buffer_full, front_busy || back_busy, core_in_reset};

  always_comb begin
    read_value = '0;
    if (read_listed) begin
      case (read_word)
        ID_WORD          : read_value = ID_VALUE;
        PARAMS_WORD      : read_value = PARAMS_VALUE;
        CONTROL_WORD     : read_value = {31'd0, hold};
        STATUS_WORD      : read_value = status;
        BLOCK_COUNT_WORD : read_value = block_count;
        NAN_COUNT_WORD   : read_value = nan_count;
        STALL_COUNT_WORD : read_value = stall_count;
        INF_COUNT_WORD   : read_value = infinity_count;
        default          : read_value = '0;
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      axi_rresp <= RESP_OKAY;
    end else if (read_accept) begin
      axi_rresp <= read_listed ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Read data needs no reset: it is only looked at with rvalid.
  always_ff @(posedge cfg_clk) begin
    if (read_accept) begin
      axi_rdata <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  `define ARMING_RESET core_rst_n
  `include "assert_arming.svh"

  clear_acts_once : assert property (
    @(posedge clk) disable iff (!checks_armed || core_rst_n !== 1'b1 || cfg_reset_n !== 1'b1)
    stall_clear |=> !stall_clear
  );

  events_are_pulses : assert property (
    @(posedge clk) disable iff (!checks_armed || core_rst_n !== 1'b1)
    block_sent |=> !block_sent
  );

endmodule
