// -----------------------------------------------------------------------------
// wgrad_top_tb.sv
// Self-checking top-level testbench of wgrad_top
// -----------------------------------------------------------------------------

module wgrad_top_tb;

  import wgrad_model_pkg::*;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic          clk          = 1'b0;
  logic          rst_n        = 1'b0;
  logic          cfg_rst_n    = 1'b0;
  wire           cfg_phase;
  logic          test_mode    = 1'b0;
  logic          scan_en      = 1'b0;
  logic [35:0]   scan_in      = '0;
  wire  [35:0]   scan_out;

  logic          w_op_valid   = 1'b0;
  wire           w_op_ready;
  logic [159:0]  w_op_data    = '0;
  logic          w_desc_valid = 1'b0;
  wire           w_desc_ready;
  logic [63:0]   w_desc_data  = '0;

  wire           e_valid;
  logic          e_ready      = 1'b0;
  wire  [127:0]  e_data;
  wire           e_last;
  wire  [63:0]   e_desc;

  logic          axi_awvalid  = 1'b0;
  wire           axi_awready;
  logic [11:0]   axi_awaddr   = '0;
  logic          axi_wvalid   = 1'b0;
  wire           axi_wready;
  logic [31:0]   axi_wdata    = '0;
  logic [3:0]    axi_wstrb    = '0;
  wire           axi_bvalid;
  logic          axi_bready   = 1'b0;
  wire  [1:0]    axi_bresp;
  logic          axi_arvalid  = 1'b0;
  wire           axi_arready;
  logic [11:0]   axi_araddr   = '0;
  wire           axi_rvalid;
  logic          axi_rready   = 1'b0;
  wire  [31:0]   axi_rdata;
  wire  [1:0]    axi_rresp;

  wgrad_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_phase    (cfg_phase),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .w_op_valid   (w_op_valid),
    .w_op_ready   (w_op_ready),
    .w_op_data    (w_op_data),
    .w_desc_valid (w_desc_valid),
    .w_desc_ready (w_desc_ready),
    .w_desc_data  (w_desc_data),
    .e_valid      (e_valid),
    .e_ready      (e_ready),
    .e_data       (e_data),
    .e_last       (e_last),
    .e_desc       (e_desc),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp)
  );

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_PARAMS      = 12'h004;
  localparam logic [11:0] ADDR_CONTROL     = 12'h008;
  localparam logic [11:0] ADDR_COMMAND     = 12'h00C;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h014;
  localparam logic [11:0] ADDR_NAN_COUNT   = 12'h018;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_INF_COUNT   = 12'h020;

  localparam logic [31:0] ID_VALUE     = 32'h5747_5244;
  localparam logic [31:0] PARAMS_VALUE = 32'h0004_0808;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // A reset pin change is first sampled at edge F (or R). Allowing two to
  // three synchronizer cycles, the domain is in reset for certain from F+4
  // and still at R+1.
  localparam int RESET_CERTAIN_LOW  = 5;
  localparam int RESET_CERTAIN_HIGH = 2;

  // The configuration reset ends two to three cycles after cfg_rst_n rises
  // and cfg_phase is first high in the second cycle after that, sampled
  // four or five edges after the one that first samples cfg_rst_n high.
  // A pulse shorter than four edges is held four cycles from its effect,
  // which moves that window by the missing edges.
  localparam int CFG_PHASE_FIRST_MIN = 4;
  localparam int CFG_PHASE_FIRST_MAX = 5;
  localparam int RESET_HELD_EDGES    = 4;

  // Likewise the core reset has ended when the edge R + 3 has passed, so a
  // STATUS read taken at R + 4 or later reads core_reset 0.
  localparam int CORE_RESET_ENDED = 5;

  localparam int EVENT_EDGES      = 4;
  localparam int TOKEN_LEAD_LIMIT = 500;
  localparam int LATENCY_LIMIT    = 27;
  localparam int PROGRESS_LIMIT   = 4000;

  typedef enum int {
    VALUES_NORMAL,
    VALUES_WIDE,
    VALUES_SPECIAL
  } value_kind_t;

  // ===========================================================================
  // Run control
  // ===========================================================================

  string test_name;
  int    seed;
  int    errors     = 0;
  int    cycle      = 0;
  int    max_cycles = 200000;
  int    test_start = 0;
  real   period_ns  = 0.833;
  bit    checks_on  = 1'b0;
  bit    verbose    = 1'b0;

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%s): %s", cycle, test_name, message);
    if (errors >= 20)
      finish_run();
  endfunction

  // Test code runs a quarter period after each rising edge, after the
  // monitor and before the drivers, so the three never race.
  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  // ===========================================================================
  // Monitor state
  // ===========================================================================

  logic         s_cfg_phase, s_w_op_valid, s_w_op_ready, s_w_desc_valid, s_w_desc_ready;
  logic         s_e_valid, s_e_ready, s_e_last;
  logic [127:0] s_e_data;
  logic [63:0]  s_e_desc, s_w_desc_data;
  logic [159:0] s_w_op_data;
  logic         s_rst_n, s_cfg_rst_n;
  logic [4:0]   s_axi_slave_ready_valid;
  logic [36:0]  s_axi_slave_data;
  logic [64:0]  s_axi_master;

  logic         p_cfg_phase = 1'b0;
  logic         p_e_valid   = 1'b0;
  logic         p_e_ready   = 1'b0;
  logic [127:0] p_e_data;
  logic         p_e_last;
  logic [63:0]  p_e_desc;
  logic [4:0]   p_axi_slave_ready_valid;
  logic [36:0]  p_axi_slave_data;
  logic [64:0]  p_axi_master;
  bit           p_cfg_edge = 1'b0;
  bit           p_east_judged = 1'b0;
  bit           p_bvalid_waiting = 1'b0;
  bit           p_rvalid_waiting = 1'b0;
  logic [1:0]   p_bresp;
  logic [33:0]  p_rresp_data;

  int  rst_low_count      = 0;
  int  rst_high_count     = 0;
  int  rst_low_run        = 0;
  int  cfg_low_count      = 0;
  int  cfg_high_count     = 0;
  int  cfg_low_run        = 0;
  bit  cfg_alternating    = 1'b0;
  int  cfg_first_edge     = -1;
  bit  cfg_edge_now       = 1'b0;

  int  east_segment       = 0;
  int  east_beat_index    = 0;
  int  held_since         = 0;
  int  last_transfer_cycle = 0;
  int  last_progress_cycle = 0;
  int  op_beats_total     = 0;
  int  desc_total         = 0;
  int  blocks_received    = 0;
  int  last_block_cycle   = -1;
  int  nan_blocks_received = 0;
  int  infinity_blocks_received = 0;
  int  latency_worst      = -1;
  bit  check_latency      = 1'b0;

  // readies and e_valid all low, one bit a cycle from the edge that first
  // samples rst_n low
  int          pulse_fall  = -1;
  logic [15:0] pulse_quiet = '0;

  // cfg_phase low, one bit a cycle from the edge that first samples
  // cfg_rst_n low
  int          cfg_pulse_fall  = -1;
  logic [15:0] cfg_pulse_quiet = '0;

  // workload window
  bit  measure            = 1'b0;
  int  op_first_cycle     = -1;
  int  op_last_cycle      = -1;
  int  op_window_gaps     = 0;
  int  op_window_idle     = 0;
  int  op_idle_running    = 0;
  int  op_gaps_running    = 0;
  int  east_first_cycle   = -1;
  int  east_idle_running  = 0;
  int  east_idle_at_last  = 0;
  int  tokens_measured    = 0;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned xorshift32(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random32();
    random_state = xorshift32(random_state);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ===========================================================================
  // Values and tokens
  // ===========================================================================

  localparam int SPECIAL_COUNT = 20;
  localparam bf16_t SPECIALS [SPECIAL_COUNT] = '{
    16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h3F80, 16'hBF80, 16'h7F80,
    16'hFF80, 16'h7FC0, 16'h7F81, 16'hFFFF, 16'h0080, 16'h8080, 16'h7F7F,
    16'hFF7F, 16'h1A00, 16'h9A00, 16'h3980, 16'h5980, 16'h2000
  };

  // A token is drawn from its own generator state in one call
  function automatic bf16_t shape_bf16(value_kind_t kind, ref int unsigned state);
    bf16_t value;
    state = xorshift32(state);
    value = bf16_t'(state);
    state = xorshift32(state);
    case (kind)
      VALUES_NORMAL: begin
        value[14:7] = 8'(118 + state % 19);
        if (state[31:24] < 8'd8)
          value[14:0] = '0;
      end
      VALUES_WIDE: begin
        value[14:7] = 8'(1 + state % 254);
      end
      default: begin
        if (state[31])
          value = SPECIALS[state % SPECIAL_COUNT];
        else if (state[30])
          value[14:7] = 8'(100 + state % 55);
      end
    endcase
    return value;
  endfunction

  function automatic token_t shape_token(value_kind_t kind, int unsigned state);
    token_t token;
    for (int k = 0; k < ROWS + COLUMNS; k++)
      if (k < ROWS)
        token.act[k] = shape_bf16(kind, state);
      else
        token.grad[k - ROWS] = shape_bf16(kind, state);
    return token;
  endfunction

  function automatic token_t random_token(value_kind_t kind);
    return shape_token(kind, random32() | 1);
  endfunction

  function automatic bf16_t int_to_bf16(int value);
    int msb = 0;
    for (int b = 0; b < 8; b++)
      if (value[b])
        msb = b;
    return {1'b0, 8'(127 + msb), 7'((value << (7 - msb)) & 8'h7F)};
  endfunction

  function automatic fp32_t int_to_fp32(int value);
    int msb = 0;
    if (value == 0)
      return 32'h0;
    for (int b = 0; b < 24; b++)
      if (value[b])
        msb = b;
    return {1'b0, 8'(127 + msb), 23'((value << (23 - msb)) & 24'h7F_FFFF)};
  endfunction

  // ===========================================================================
  // Traffic plan
  // ===========================================================================

  typedef struct {
    descriptor_t               desc;
    int                        count;
    block_t                    block;
    bit                        has_nan;
    bit                        has_infinity;
    int                        offer_after;
    int                        beats_sent;
    int                        tokens_sent;
    bit                        desc_sent;
    int                        last_beat_cycle;
    bit                        presented;
  } segment_t;

  typedef struct packed {
    logic [159:0] data;
    int           segment;
    int           token;
    int           beat;
  } op_entry_t;

  segment_t  segs[$];
  op_entry_t op_queue[$];
  int        desc_queue[$];
  int        segment_serial = 0;
  fp32_t     direct_expect[int];

  function automatic int plan_segment(token_t tokens[$], int offer_after = 0);
    segment_t segment;
    int       id;
    segment.count           = tokens.size();
    segment.desc            = {16'(random32()), 16'(segment_serial), 16'(random32()),
                               16'(tokens.size())};
    segment.block           = wgrad_model::segment_block(tokens);
    segment.has_nan         = wgrad_model::block_has_nan(segment.block);
    segment.has_infinity    = wgrad_model::block_has_infinity(segment.block);
    segment.offer_after     = (offer_after > tokens.size()) ? tokens.size() : offer_after;
    segment.beats_sent      = 0;
    segment.tokens_sent     = 0;
    segment.desc_sent       = 1'b0;
    segment.last_beat_cycle = -1;
    segment.presented       = 1'b0;
    segment_serial++;
    segs.push_back(segment);
    id = segs.size() - 1;
    foreach (tokens[t])
      for (int b = 0; b < BEATS_PER_TOKEN; b++)
        op_queue.push_back('{wgrad_model::operand_beat(tokens[t], b), id, t, b});
    desc_queue.push_back(id);
    return id;
  endfunction

  // An element value that a test knows without the model
  function automatic void expect_element(int id, int row, int column, fp32_t value);
    direct_expect[(id * ROWS + row) * COLUMNS + column] = value;
  endfunction

  function automatic int plan_random_segment(int count, value_kind_t kind, int offer_after = 0);
    token_t tokens[$];
    for (int t = 0; t < count; t++)
      tokens.push_back(random_token(kind));
    return plan_segment(tokens, offer_after);
  endfunction

  function automatic bit traffic_done();
    return op_queue.size() == 0 && desc_queue.size() == 0 && east_segment == segs.size();
  endfunction

  // ===========================================================================
  // Stimulus controls
  // ===========================================================================

  bit core_reset_request = 1'b1;
  bit cfg_reset_request  = 1'b1;
  bit op_paused          = 1'b0;
  int op_gap_percent     = 0;
  int desc_gap_percent   = 0;
  int e_ready_percent    = 100;
  bit e_ready_block      = 1'b0;
  int e_ready_pulse      = 0;
  bit axi_ready_random   = 1'b0;

  bit west_withdrawn  = 1'b0;
  bit op_offer_open   = 1'b0;
  bit desc_offer_open = 1'b0;

  // ===========================================================================
  // Register model
  // ===========================================================================

  typedef struct packed {
    int t;
    bit nan;
    bit infinity;
  } event_t;

  bit          model_hold        = 1'b0;
  logic [31:0] model_block_count = '0;
  logic [31:0] model_nan_count   = '0;
  logic [31:0] model_inf_count   = '0;
  event_t      pending_events[$];
  bit          stall_known       = 1'b1;
  logic [31:0] stall_value       = '0;
  int          full_expect       = -1;
  int          counted_now       = 0;
  int          counted_nan_now   = 0;
  int          counted_inf_now   = 0;
  bit          clear_met_event   = 1'b0;
  bit          clear_met_infinity = 1'b0;
  int          last_cfg_edge     = -1;

  function automatic bit register_listed(logic [11:0] address);
    return address[11:2] <= 10'd8;
  endfunction

  function automatic int held_segments();
    int held = 0;
    for (int s = east_segment; s < segs.size(); s++)
      if (segs[s].desc_sent || segs[s].beats_sent > 0)
        held++;
    return held;
  endfunction

  // STATUS bits are judged only where the port history fixes them
  function automatic void status_expectation(output logic [31:0] value, output logic [31:0] mask);
    value = '0;
    mask  = 32'hFFFF_FFF8;
    if (rst_low_count >= 8) begin
      mask[2:0]  = 3'b111;
      value[2:0] = 3'b001;
    end else if (rst_high_count >= CORE_RESET_ENDED) begin
      mask[0] = 1'b1;
    end
    if (rst_high_count >= 8) begin
      if (held_segments() > 0 && cycle - held_since >= 8) begin
        mask[1]  = 1'b1;
        value[1] = 1'b1;
      end else if (held_segments() == 0 && cycle - last_transfer_cycle >= 16) begin
        mask[2:1] = 2'b11;
      end
      if (full_expect >= 0) begin
        mask[2]  = 1'b1;
        value[2] = full_expect[0];
      end
    end
  endfunction

  function automatic void register_expectation(logic [11:0] address, output logic [31:0] value,
                                               output logic [31:0] mask, output logic [1:0] resp);
    value = '0;
    mask  = '1;
    resp  = register_listed(address) ? RESP_OKAY : RESP_SLVERR;
    case (address[11:2])
      10'd0: value = ID_VALUE;
      10'd1: value = PARAMS_VALUE;
      10'd2: value = {31'd0, model_hold};
      10'd3: value = '0;
      10'd4: status_expectation(value, mask);
      10'd5: value = model_block_count;
      10'd6: value = model_nan_count;
      10'd7: begin
        value = stall_value;
        mask  = stall_known ? '1 : '0;
      end
      10'd8: value = model_inf_count;
      default: value = '0;
    endcase
  endfunction

  // ===========================================================================
  // AXI4-Lite master state
  // ===========================================================================

  // A write with a positive lead offers its address that many configuration
  // edges before its data, with a negative one its data first.
  typedef struct packed {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          lead;
    int          id;
  } axi_request_t;

  axi_request_t axi_write_queue[$];
  axi_request_t axi_read_queue[$];
  int           axi_next_id = 0;
  bit           axi_done[int];
  logic [31:0]  axi_data[int];
  int           axi_taken[int];

  int           axi_address_taken[int];
  int           axi_data_taken[int];
  int           axi_answered[int];

  bit           aw_active = 1'b0;
  axi_request_t aw_request;
  int           write_age;
  int           aw_transfers;
  int           w_transfers;
  bit           b_pending = 1'b0;
  bit           b_overdue = 1'b0;
  axi_request_t b_request;
  int           b_taken_at;
  int           b_answered_at = -1;
  bit           ar_active = 1'b0;
  axi_request_t ar_request;
  bit           r_pending = 1'b0;
  bit           r_overdue = 1'b0;
  axi_request_t r_request;
  int           r_taken_at;
  int           r_answered_at = -1;
  logic [31:0]  r_expect_value;
  logic [31:0]  r_expect_mask;
  logic [1:0]   r_expect_resp;

  // responses held by the master, and responses that a configuration reset
  // is to discard
  bit           axi_responses_held = 1'b0;
  bit           axi_reset_discards = 1'b0;

  function automatic int axi_post(bit write, logic [11:0] address, logic [31:0] data = '0,
                                  logic [3:0] strobe = 4'hF, int lead = 0);
    axi_request_t request;
    request = '{write, address, data, strobe, lead, axi_next_id};
    axi_next_id++;
    if (write)
      axi_write_queue.push_back(request);
    else
      axi_read_queue.push_back(request);
    return request.id;
  endfunction

  task automatic axi_wait(int id);
    while (!axi_done.exists(id))
      tick();
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_wait(axi_post(1'b1, address, data, strobe));
  endtask

  // The read is checked against the register model at the edge that takes it
  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int id = axi_post(1'b0, address);
    axi_wait(id);
    data = axi_data[id];
  endtask

  task automatic axi_check(logic [11:0] address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  // ===========================================================================
  // Monitor: samples every output at each rising edge and checks it
  // ===========================================================================

  function automatic bit core_in_reset_certain();
    return (rst_low_count >= RESET_CERTAIN_LOW) ||
           (rst_high_count >= 1 && rst_high_count <= RESET_CERTAIN_HIGH && rst_low_run >= RESET_CERTAIN_LOW);
  endfunction

  function automatic bit cfg_in_reset_certain();
    return (cfg_low_count >= RESET_CERTAIN_LOW) ||
           (cfg_high_count >= 1 && cfg_high_count <= RESET_CERTAIN_HIGH && cfg_low_run >= RESET_CERTAIN_LOW);
  endfunction

  // core reset: the source has withdrawn, the receiver drops its partial block
  function automatic void core_reset_begin();
    segs.delete();
    direct_expect.delete();
    op_queue.delete();
    desc_queue.delete();
    east_segment    = 0;
    east_beat_index = 0;
    op_offer_open   = 1'b0;
    desc_offer_open = 1'b0;
  endfunction

  function automatic void cfg_reset_begin();
    if ((aw_active || b_pending || ar_active || r_pending) && !axi_reset_discards)
      fail("bench: AXI4-Lite request outstanding at a configuration reset");
    model_hold        = 1'b0;
    model_block_count = '0;
    model_nan_count   = '0;
    model_inf_count   = '0;
    pending_events.delete();
    cfg_alternating   = 1'b0;
    cfg_first_edge    = -1;
  endfunction

  function automatic void check_west();
    int id;
    op_entry_t entry;

    if (s_w_op_valid && s_w_op_ready) begin
      if (rst_low_count > 0)
        fail("bench: operand beat offered while rst_n is low");
      else if (op_queue.size() == 0)
        fail("bench: operand transfer with nothing planned");
      else begin
        entry = op_queue.pop_front();
        if (entry.data !== s_w_op_data)
          fail("bench: operand beat changed before its transfer");
        id = entry.segment;
        segs[id].beats_sent++;
        if (entry.beat == BEATS_PER_TOKEN - 1) begin
          segs[id].tokens_sent++;
          if (segs[id].tokens_sent == segs[id].count)
            segs[id].last_beat_cycle = cycle;
        end
        op_offer_open = 1'b0;
        op_beats_total++;
        last_transfer_cycle = cycle;
        last_progress_cycle = cycle;
        if (measure) begin
          if (op_first_cycle < 0)
            op_first_cycle = cycle;
          else begin
            op_window_idle = op_idle_running;
            op_window_gaps = op_gaps_running;
          end
          op_last_cycle = cycle;
          if (entry.beat == BEATS_PER_TOKEN - 1)
            tokens_measured++;
        end
      end
    end else if (measure && op_first_cycle >= 0) begin
      op_idle_running++;
      if (!s_w_op_valid)
        op_gaps_running++;
    end

    if (s_w_desc_valid && s_w_desc_ready) begin
      if (rst_low_count > 0)
        fail("bench: descriptor offered while rst_n is low");
      else if (desc_queue.size() == 0)
        fail("bench: descriptor transfer with nothing planned");
      else begin
        id = desc_queue.pop_front();
        if (segs[id].desc !== s_w_desc_data)
          fail("bench: descriptor changed before its transfer");
        segs[id].desc_sent = 1'b1;
        desc_offer_open = 1'b0;
        desc_total++;
        last_transfer_cycle = cycle;
        last_progress_cycle = cycle;
      end
    end
  endfunction

  function automatic void check_east_beat();
    east_beat_t expected;
    segment_t   segment;
    int         row;
    int         column;
    if (east_segment >= segs.size()) begin
      fail($sformatf("e_valid with no block due (e_desc %h)", s_e_desc));
      return;
    end
    segment = segs[east_segment];
    if (!segment.desc_sent)
      fail($sformatf("block %0d presented before its descriptor was taken", east_segment));
    if (segment.tokens_sent < segment.count)
      fail($sformatf("block %0d presented before its last token was taken", east_segment));
    expected = wgrad_model::east_beat(segment.block, east_beat_index);
    if (s_e_data !== expected)
      fail($sformatf("block %0d beat %0d: e_data %h, expected %h", east_segment,
                     east_beat_index, s_e_data, expected));
    if (s_e_last !== (east_beat_index == BEATS_PER_BLOCK - 1))
      fail($sformatf("block %0d beat %0d: e_last %b", east_segment, east_beat_index, s_e_last));
    if (s_e_desc !== segment.desc)
      fail($sformatf("block %0d beat %0d: e_desc %h, expected %h", east_segment,
                     east_beat_index, s_e_desc, segment.desc));

    // direct expectations, independent of the model's beat order
    column = east_beat_index / 2;
    for (int q = 0; q < 4; q++) begin
      int key;
      row = q + 4 * (east_beat_index % 2);
      key = (east_segment * ROWS + row) * COLUMNS + column;
      if (direct_expect.exists(key) && s_e_data[32*q +: 32] !== direct_expect[key])
        fail($sformatf("block %0d element (%0d, %0d): %h, expected %h", east_segment, row,
                       column, s_e_data[32*q +: 32], direct_expect[key]));
    end

    // latency from the last operand beat to the first presentation
    if (east_beat_index == 0 && !segment.presented) begin
      segs[east_segment].presented = 1'b1;
      if (segment.count > 0 && segment.last_beat_cycle >= 0) begin
        int latency = (cycle - 1) - segment.last_beat_cycle;
        if (latency > latency_worst)
          latency_worst = latency;
        if (check_latency && latency > LATENCY_LIMIT)
          fail($sformatf("block %0d latency %0d cycles, limit %0d", east_segment, latency,
                         LATENCY_LIMIT));
      end
    end
  endfunction

  function automatic void check_east();
    bit judged = checks_on && rst_low_count == 0 && !(rst_high_count <= RESET_CERTAIN_HIGH + 1 &&
                                                      rst_low_run > 0);
    if (core_in_reset_certain() && checks_on && s_e_valid !== 1'b0)
      fail("e_valid high while the core is in reset");

    // valid/ready stability
    if (judged && p_east_judged && p_e_valid && !p_e_ready) begin
      if (s_e_valid !== 1'b1)
        fail("e_valid dropped before e_ready");
      else if (s_e_data !== p_e_data || s_e_last !== p_e_last || s_e_desc !== p_e_desc)
        fail("e_data, e_last or e_desc changed before e_ready");
    end

    // a block that has started leaving is complete or in drain, so it
    // keeps e_valid high up to its last beat
    if (judged && p_east_judged && east_beat_index > 0 && s_e_valid !== 1'b1)
      fail($sformatf("e_valid low inside block %0d, after beat %0d", east_segment,
                     east_beat_index - 1));

    if (judged && s_e_valid) begin
      check_east_beat();
      if (s_e_ready) begin
        last_transfer_cycle = cycle;
        last_progress_cycle = cycle;
        if (measure) begin
          if (east_first_cycle < 0)
            east_first_cycle = cycle;
          east_idle_at_last = east_idle_running;
        end
        if (east_beat_index == BEATS_PER_BLOCK - 1) begin
          if (east_segment < segs.size()) begin
            pending_event(segs[east_segment].has_nan, segs[east_segment].has_infinity);
            last_block_cycle = cycle;
            blocks_received++;
            if (segs[east_segment].has_nan)
              nan_blocks_received++;
            if (segs[east_segment].has_infinity)
              infinity_blocks_received++;
          end
          east_segment++;
          east_beat_index = 0;
        end else begin
          east_beat_index++;
        end
      end
    end else if (judged && s_e_ready && measure && east_first_cycle >= 0) begin
      east_idle_running++;
    end
    p_east_judged = judged;
  endfunction

  // A block is counted at the first configuration edge at least
  // EVENT_EDGES clk edges after the edge of its last beat, unless the
  // configuration reset drops it.
  function automatic void pending_event(bit nan, bit infinity);
    if (cfg_low_count > 0 || (cfg_high_count <= 1 && cfg_low_run > 0))
      return;
    if (cfg_high_count <= 4 && cfg_low_run > 0)
      fail("bench: block sent while the configuration reset ends, count undecided");
    pending_events.push_back('{cycle, nan, infinity});
    if (verbose)
      $display("cycle %0d: block %0d sent%s%s", cycle, east_segment, nan ? " with NaN" : "",
               infinity ? " with an infinity" : "");
  endfunction

  function automatic bit event_due(event_t entry);
    return cycle - entry.t >= EVENT_EDGES;
  endfunction

  // A read taken at the counting edge returns the count from before it, and
  // a clear taken at that edge acts first, so the event survives it.
  function automatic void count_events();
    counted_now     = 0;
    counted_nan_now = 0;
    counted_inf_now = 0;
    while (pending_events.size() > 0 && event_due(pending_events[0])) begin
      event_t entry = pending_events.pop_front();
      counted_now++;
      model_block_count++;
      if (entry.nan) begin
        counted_nan_now++;
        model_nan_count++;
      end
      if (entry.infinity) begin
        counted_inf_now++;
        model_inf_count++;
      end
    end
  endfunction

  function automatic void apply_write(axi_request_t request);
    if (!register_listed(request.address))
      return;
    case (request.address[11:2])
      10'd2: if (request.strobe[0]) model_hold = request.data[0];
      10'd3: begin
        if (request.strobe[0] && request.data[0]) begin
          model_block_count = counted_now;
          model_nan_count   = counted_nan_now;
          model_inf_count   = counted_inf_now;
          if (counted_now > 0)
            clear_met_event = 1'b1;
          if (counted_inf_now > 0)
            clear_met_infinity = 1'b1;
          if (stall_known)
            stall_value = '0;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void check_cfg();
    bit in_reset = cfg_in_reset_certain();

    if (!checks_on)
      return;

    // Configuration edges are never one clk cycle apart, so cfg_phase is
    // never high twice in a row. It is 0 in reset and then alternates.
    if (s_cfg_phase === 1'b1 && p_cfg_phase === 1'b1)
      fail("cfg_phase high in two consecutive cycles (configuration edges one cycle apart)");
    if (in_reset && s_cfg_phase !== 1'b0)
      fail("cfg_phase high during a configuration reset");
    // after a short pulse cfg_phase may alternate until the reset acts
    if (cfg_low_count == 0 && cfg_low_run > 0 && !cfg_alternating &&
        cycle - cfg_pulse_fall >= RESET_CERTAIN_LOW - 1) begin
      if (s_cfg_phase === 1'b1) begin
        int shift = (cfg_low_run < RESET_HELD_EDGES) ? RESET_HELD_EDGES - cfg_low_run : 0;
        if (cfg_high_count < CFG_PHASE_FIRST_MIN + shift || cfg_high_count > CFG_PHASE_FIRST_MAX + shift)
          fail($sformatf("cfg_phase first high at the edge %0d after the first that samples cfg_rst_n high, expected %0d to %0d (cfg_rst_n low for %0d edges)",
                         cfg_high_count - 1, CFG_PHASE_FIRST_MIN - 1 + shift,
                         CFG_PHASE_FIRST_MAX - 1 + shift, cfg_low_run));
        cfg_alternating = 1'b1;
      end else if (cfg_high_count > 40) begin
        fail("cfg_phase did not rise after the configuration reset");
        cfg_alternating = 1'b1;
      end
    end else if (cfg_low_count == 0 && cfg_alternating && s_cfg_phase === p_cfg_phase) begin
      fail("cfg_phase stopped alternating");
    end

    // slave outputs in reset, awready with wready unless one write channel
    // has transferred alone and waits for the other
    if (in_reset && s_axi_slave_ready_valid !== '0)
      fail($sformatf("AXI4-Lite ready or valid high during a configuration reset (%b)",
                     s_axi_slave_ready_valid));
    if (!in_reset && s_axi_slave_ready_valid[4] !== s_axi_slave_ready_valid[3] &&
        !(aw_active && (aw_transfers > 0) != (w_transfers > 0)))
      fail($sformatf("axi_awready %b and axi_wready %b differ with no write channel waiting for the other",
                     s_axi_slave_ready_valid[4], s_axi_slave_ready_valid[3]));

    // outputs and the bench master change only after configuration edges
    if (cfg_low_count == 0 && cfg_alternating && !p_cfg_edge &&
        ({s_axi_slave_ready_valid, s_axi_slave_data} !== {p_axi_slave_ready_valid, p_axi_slave_data}))
      fail("AXI4-Lite output changed after a clk edge that is no configuration edge");
    if (!p_cfg_edge && s_axi_master !== p_axi_master)
      fail("bench: AXI4-Lite master changed its outputs off a configuration edge");
  endfunction

  function automatic void check_axi_responses(logic bvalid, logic [1:0] bresp, logic rvalid,
                                               logic [1:0] rresp, logic [31:0] rdata);
    logic [1:0] bresp_expected;

    // write response
    if (bvalid === 1'b1) begin
      if (!b_pending)
        fail("axi_bvalid without a write");
      else begin
        bresp_expected = register_listed(b_request.address) ? RESP_OKAY : RESP_SLVERR;
        if (bresp !== bresp_expected)
          fail($sformatf("write to %h: bresp %b, expected %b", b_request.address, bresp,
                         bresp_expected));
        if (p_bvalid_waiting && bresp !== p_bresp)
          fail("axi_bresp changed before axi_bready");
        if (axi_bready) begin
          b_pending = 1'b0;
          b_answered_at = cycle;
          axi_answered[b_request.id] = cycle;
          axi_done[b_request.id] = 1'b1;
          last_progress_cycle = cycle;
        end
      end
    end else if (p_bvalid_waiting) begin
      fail("axi_bvalid dropped before axi_bready");
    end else if (b_pending && !b_overdue && cycle >= b_taken_at + 2) begin
      fail($sformatf("no write response one configuration period after the write to %h, taken at cycle %0d",
                     b_request.address, b_taken_at));
      b_overdue = 1'b1;
    end
    p_bvalid_waiting = (bvalid === 1'b1) && !axi_bready;
    p_bresp = bresp;

    // read response
    if (rvalid === 1'b1) begin
      if (!r_pending)
        fail("axi_rvalid without a read");
      else begin
        if (rresp !== r_expect_resp)
          fail($sformatf("read of %h: rresp %b, expected %b", r_request.address, rresp,
                         r_expect_resp));
        if (((rdata ^ r_expect_value) & r_expect_mask) !== '0)
          fail($sformatf("read of %h: rdata %h, expected %h (mask %h)", r_request.address,
                         rdata, r_expect_value, r_expect_mask));
        if (p_rvalid_waiting && {rresp, rdata} !== p_rresp_data)
          fail("axi_rdata or axi_rresp changed before axi_rready");
        if (axi_rready) begin
          r_pending = 1'b0;
          r_answered_at = cycle;
          axi_data[r_request.id] = rdata;
          axi_done[r_request.id] = 1'b1;
          last_progress_cycle = cycle;
        end
      end
    end else if (p_rvalid_waiting) begin
      fail("axi_rvalid dropped before axi_rready");
    end else if (r_pending && !r_overdue && cycle >= r_taken_at + 2) begin
      fail($sformatf("no read response one configuration period after the read of %h, taken at cycle %0d",
                     r_request.address, r_taken_at));
      r_overdue = 1'b1;
    end
    p_rvalid_waiting = (rvalid === 1'b1) && !axi_rready;
    p_rresp_data = {rresp, rdata};
  endfunction

  function automatic bit core_reset_ended();
    int shift = (rst_low_run < RESET_HELD_EDGES) ? RESET_HELD_EDGES - rst_low_run : 0;
    return rst_low_count == 0 && rst_high_count >= CORE_RESET_ENDED + shift;
  endfunction

  // Readies against the handshakes before this edge. A ready is low while
  // its channel is held or a response waits, and high otherwise once both
  // resets have ended. Edges from a configuration reset up to the first
  // edge after it are left to the reset checks, as are responses that the
  // reset is to discard.
  function automatic void check_axi_readies();
    logic awready = s_axi_slave_ready_valid[4];
    logic wready  = s_axi_slave_ready_valid[3];
    logic arready = s_axi_slave_ready_valid[2];
    bit   idle_allowed;

    if (cfg_first_edge < 0 || axi_reset_discards)
      return;
    idle_allowed = core_reset_ended();

    // write address and data
    if (b_pending) begin
      if (awready !== 1'b0)
        fail($sformatf("axi_awready %b at cycle %0d, expected 0 while the response to the write taken at cycle %0d waits",
                       awready, cycle, b_taken_at));
      if (wready !== 1'b0)
        fail($sformatf("axi_wready %b at cycle %0d, expected 0 while the response to the write taken at cycle %0d waits",
                       wready, cycle, b_taken_at));
    end else begin
      if (aw_active && aw_transfers > 0) begin
        if (awready !== 1'b0)
          fail($sformatf("axi_awready %b at cycle %0d, expected 0 while the address taken at cycle %0d waits for its data",
                         awready, cycle, axi_address_taken[aw_request.id]));
      end else if (idle_allowed && awready !== 1'b1) begin
        fail($sformatf("axi_awready %b at cycle %0d, expected 1 with no address held and no write response waiting (last response taken at cycle %0d)",
                       awready, cycle, b_answered_at));
      end
      if (aw_active && w_transfers > 0) begin
        if (wready !== 1'b0)
          fail($sformatf("axi_wready %b at cycle %0d, expected 0 while the data taken at cycle %0d waits for its address",
                         wready, cycle, axi_data_taken[aw_request.id]));
      end else if (idle_allowed && wready !== 1'b1) begin
        fail($sformatf("axi_wready %b at cycle %0d, expected 1 with no data held and no write response waiting (last response taken at cycle %0d)",
                       wready, cycle, b_answered_at));
      end
    end

    // read address
    if (r_pending) begin
      if (arready !== 1'b0)
        fail($sformatf("axi_arready %b at cycle %0d, expected 0 while the response to the read taken at cycle %0d waits",
                       arready, cycle, r_taken_at));
    end else if (idle_allowed && arready !== 1'b1) begin
      fail($sformatf("axi_arready %b at cycle %0d, expected 1 with no read response waiting (last response taken at cycle %0d)",
                     arready, cycle, r_answered_at));
    end
  endfunction

  function automatic void check_axi_edge();
    logic        bvalid = s_axi_slave_ready_valid[1];
    logic        rvalid = s_axi_slave_ready_valid[0];
    logic [1:0]  bresp  = s_axi_slave_data[35:34];
    logic [1:0]  rresp  = s_axi_slave_data[33:32];
    logic [31:0] rdata  = s_axi_slave_data[31:0];
    bit          write_taken;
    bit          read_taken;
    axi_request_t taken_write;

    last_cfg_edge = cycle;
    check_axi_readies();

    // The responses that a configuration reset is to discard are judged by
    // the test that set it up.
    if (!axi_reset_discards)
      check_axi_responses(bvalid, bresp, rvalid, rresp, rdata);

    // requests taken at this edge: a write once both its address and its
    // data have been transferred, a read returning the value before a write
    // or a count at the same edge
    if (aw_active && axi_awvalid && s_axi_slave_ready_valid[4] === 1'b1) begin
      aw_transfers++;
      axi_address_taken[aw_request.id] = cycle;
    end
    if (aw_active && axi_wvalid && s_axi_slave_ready_valid[3] === 1'b1) begin
      w_transfers++;
      axi_data_taken[aw_request.id] = cycle;
    end
    write_taken = aw_active && aw_transfers > 0 && w_transfers > 0;
    read_taken  = ar_active && axi_arvalid && s_axi_slave_ready_valid[2] === 1'b1;
    if (read_taken) begin
      register_expectation(ar_request.address, r_expect_value, r_expect_mask, r_expect_resp);
      r_request  = ar_request;
      r_pending  = 1'b1;
      r_overdue  = 1'b0;
      r_taken_at = cycle;
      ar_active  = 1'b0;
      if (verbose)
        $display("cycle %0d: read of %h taken", cycle, ar_request.address);
      axi_taken[ar_request.id] = cycle;
    end
    count_events();
    if (write_taken) begin
      taken_write = aw_request;
      b_request   = aw_request;
      b_pending   = 1'b1;
      b_overdue   = 1'b0;
      b_taken_at  = cycle;
      aw_active   = 1'b0;
      axi_taken[aw_request.id] = cycle;
      apply_write(taken_write);
      if (verbose)
        $display("cycle %0d: write of %h to %h taken", cycle, aw_request.data, aw_request.address);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // sample
    s_rst_n        = rst_n;
    s_cfg_rst_n    = cfg_rst_n;
    s_cfg_phase    = cfg_phase;
    s_w_op_valid   = w_op_valid;
    s_w_op_ready   = w_op_ready;
    s_w_op_data    = w_op_data;
    s_w_desc_valid = w_desc_valid;
    s_w_desc_ready = w_desc_ready;
    s_w_desc_data  = w_desc_data;
    s_e_valid      = e_valid;
    s_e_ready      = e_ready;
    s_e_data       = e_data;
    s_e_last       = e_last;
    s_e_desc       = e_desc;
    s_axi_slave_ready_valid = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
    s_axi_slave_data        = {1'b0, axi_bresp, axi_rresp, axi_rdata};
    s_axi_master = {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready,
                    axi_arvalid, axi_araddr, axi_rready};

    // reset pins
    if (!s_rst_n) begin
      if (rst_low_count == 0)
        core_reset_begin();
      rst_low_count++;
      rst_high_count = 0;
      rst_low_run    = rst_low_count;
    end else begin
      rst_low_count = 0;
      rst_high_count++;
    end
    if (!s_cfg_rst_n) begin
      if (cfg_low_count == 0)
        cfg_reset_begin();
      cfg_low_count++;
      cfg_high_count = 0;
      cfg_low_run    = cfg_low_count;
    end else begin
      cfg_low_count = 0;
      cfg_high_count++;
    end
    if (!checks_on && rst_low_count >= RESET_CERTAIN_LOW && cfg_low_count >= RESET_CERTAIN_LOW)
      checks_on = 1'b1;

    // west readies in reset
    if (checks_on && core_in_reset_certain() && (s_w_op_ready !== 1'b0 || s_w_desc_ready !== 1'b0))
      fail("w_op_ready or w_desc_ready high while the core is in reset");

    if (!s_rst_n && rst_low_count == 1) begin
      pulse_fall  = cycle;
      pulse_quiet = '0;
    end
    if (pulse_fall >= 0 && cycle - pulse_fall < 16)
      pulse_quiet[cycle - pulse_fall] = s_w_op_ready === 1'b0 && s_w_desc_ready === 1'b0 &&
                                        s_e_valid === 1'b0;
    if (!s_cfg_rst_n && cfg_low_count == 1) begin
      cfg_pulse_fall  = cycle;
      cfg_pulse_quiet = '0;
    end
    if (cfg_pulse_fall >= 0 && cycle - cfg_pulse_fall < 16)
      cfg_pulse_quiet[cycle - cfg_pulse_fall] = s_cfg_phase === 1'b0;

    // configuration clock and AXI4-Lite
    cfg_edge_now = checks_on && s_cfg_phase === 1'b1 && cfg_low_count == 0;
    check_cfg();
    if (cfg_edge_now) begin
      // the port takes a request at the first configuration edge
      if (cfg_first_edge < 0 && cfg_alternating) begin
        cfg_first_edge = cycle;
        if (s_axi_slave_ready_valid[4:2] !== 3'b111)
          fail("AXI4-Lite not ready at the first configuration edge after the reset");
      end
      check_axi_edge();
    end

    // streams
    if (checks_on) begin
      check_west();
      check_east();
    end
    if (held_segments() == 0)
      held_since = cycle;

    // watchdogs
    if (cycle - test_start >= max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
    if (cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", PROGRESS_LIMIT));
      finish_run();
    end

    p_cfg_phase             = s_cfg_phase;
    p_cfg_edge              = cfg_edge_now;
    p_e_valid               = s_e_valid;
    p_e_ready               = s_e_ready;
    p_e_data                = s_e_data;
    p_e_last                = s_e_last;
    p_e_desc                = s_e_desc;
    p_axi_slave_ready_valid = s_axi_slave_ready_valid;
    p_axi_slave_data        = s_axi_slave_data;
    p_axi_master            = s_axi_master;
  end

  // ===========================================================================
  // Drivers: every input changes at the falling edge
  // ===========================================================================

  function automatic bit op_lead_allows(op_entry_t entry);
    int lead = 0;
    int first;
    if (entry.beat != 0 || desc_queue.size() == 0)
      return 1'b1;
    first = desc_queue[0];
    if (entry.segment < first)
      return 1'b1;
    for (int s = first; s <= entry.segment; s++)
      lead += (segs[s].beats_sent + BEATS_PER_TOKEN - 1) / BEATS_PER_TOKEN;
    return lead + 1 < TOKEN_LEAD_LIMIT;
  endfunction

  function automatic void drive_west();
    int id;

    // operands
    if (core_reset_request || west_withdrawn) begin
      w_op_valid    = 1'b0;
      op_offer_open = 1'b0;
    end else if (!(w_op_valid && op_offer_open)) begin
      if (!op_paused && op_queue.size() > 0 && op_lead_allows(op_queue[0]) &&
          !chance(op_gap_percent)) begin
        w_op_valid    = 1'b1;
        w_op_data     = op_queue[0].data;
        op_offer_open = 1'b1;
      end else begin
        w_op_valid = 1'b0;
        w_op_data  = {random32(), random32(), random32(), random32(), random32()};
      end
    end

    // descriptors, never waiting on w_op_ready
    if (core_reset_request || west_withdrawn) begin
      w_desc_valid    = 1'b0;
      desc_offer_open = 1'b0;
    end else if (!(w_desc_valid && desc_offer_open)) begin
      id = (desc_queue.size() > 0) ? desc_queue[0] : -1;
      if (id >= 0 && segs[id].tokens_sent >= segs[id].offer_after && !chance(desc_gap_percent)) begin
        w_desc_valid    = 1'b1;
        w_desc_data     = segs[id].desc;
        desc_offer_open = 1'b1;
      end else begin
        w_desc_valid = 1'b0;
        w_desc_data  = {random32(), random32()};
      end
    end
  endfunction

  function automatic void drive_east();
    if (e_ready_pulse > 0) begin
      e_ready       = 1'b1;
      e_ready_pulse = e_ready_pulse - 1;
    end else if (e_ready_block) begin
      e_ready = 1'b0;
    end else begin
      e_ready = chance(e_ready_percent);
    end
  endfunction

  // The master acts only right after a configuration edge. Each write
  // channel is offered until its own handshake.
  function automatic void drive_axi();
    bit address_offer;
    bit data_offer;
    if (!cfg_edge_now)
      return;
    if (aw_active) begin
      write_age++;
    end else if (!b_pending && axi_write_queue.size() > 0) begin
      aw_request   = axi_write_queue.pop_front();
      aw_active    = 1'b1;
      write_age    = 0;
      aw_transfers = 0;
      w_transfers  = 0;
    end
    if (!ar_active && !r_pending && axi_read_queue.size() > 0) begin
      ar_request = axi_read_queue.pop_front();
      ar_active  = 1'b1;
    end
    address_offer = aw_active && aw_transfers == 0 && write_age >= -aw_request.lead;
    data_offer    = aw_active && w_transfers == 0 && write_age >= aw_request.lead;
    axi_awvalid = address_offer;
    axi_wvalid  = data_offer;
    axi_awaddr  = address_offer ? aw_request.address : 12'(random32());
    axi_wdata   = data_offer ? aw_request.data : random32();
    axi_wstrb   = data_offer ? aw_request.strobe : 4'(random32());
    axi_arvalid = ar_active;
    axi_araddr  = ar_active ? ar_request.address : 12'(random32());
    axi_bready  = !axi_responses_held && (axi_ready_random ? chance(60) : 1'b1);
    axi_rready  = !axi_responses_held && (axi_ready_random ? chance(60) : 1'b1);
  endfunction

  always @(negedge clk) begin
    rst_n     = !core_reset_request;
    cfg_rst_n = !cfg_reset_request;
    drive_west();
    drive_east();
    drive_axi();
  end

  // ===========================================================================
  // Common sequences
  // ===========================================================================

  task automatic reset_both(bit core_first);
    core_reset_request = 1'b1;
    cfg_reset_request  = 1'b1;
    tick(10);
    if (core_first) begin
      core_reset_request = 1'b0;
      tick(3);
      cfg_reset_request = 1'b0;
    end else begin
      cfg_reset_request = 1'b0;
      tick(3);
      core_reset_request = 1'b0;
    end
    tick(12);
    last_progress_cycle = cycle;
  endtask

  task automatic wait_traffic_done();
    while (!traffic_done())
      tick();
  endtask

  task automatic check_all_registers();
    for (int a = 0; a < 9; a++)
      axi_check(12'(4 * a));
  endtask

  // Hold e_ready low at the last beat of the next block
  task automatic stop_at_last_beat();
    e_ready_block = 1'b0;
    while (!(east_beat_index >= BEATS_PER_BLOCK - 2 && east_segment < segs.size()))
      tick();
    e_ready_block = 1'b1;
    tick(2);
    while (east_beat_index != BEATS_PER_BLOCK - 1) begin
      e_ready_pulse = 1;
      tick();
    end
    while (!s_e_valid)
      tick();
  endtask

  // Releases the held last beat so that it is taken at an edge that is, or
  // is not, a configuration edge
  task automatic release_last_beat(bit on_cfg_edge);
    // the beat is taken at the next edge; it is a configuration edge when
    // cfg_phase is high in the current cycle, which is low in the last one
    while (!(p_cfg_phase == !on_cfg_edge))
      tick();
    e_ready_pulse = 1;
    tick();
  endtask

  // Takes the held last beat at edge L, so that the block is counted at
  // E = L + EVENT_EDGES + delay, and has a counter read taken at
  // E + read_offset and, when asked, a clear at E + clear_offset. The model
  // judges the read and the counters read after it.
  task automatic count_edge_trial(int delay, int read_offset, bit with_clear, int clear_offset);
    int          last_edge;
    int          count_edge;
    int          read_id  = -1;
    int          write_id = -1;
    logic [11:0] address;

    stop_at_last_beat();
    if (segs[east_segment].has_infinity)
      address = ADDR_INF_COUNT;
    else if (segs[east_segment].has_nan)
      address = ADDR_NAN_COUNT;
    else
      address = ADDR_BLOCK_COUNT;
    while ((cycle + 1 - last_cfg_edge) % 2 != delay)
      tick();
    e_ready_pulse = 1;
    last_edge     = cycle + 1;
    count_edge    = last_edge + EVENT_EDGES + delay;

    // A request posted after edge T - 3 is launched after the configuration
    // edge T - 2 and taken at T.
    while (read_id < 0 || (with_clear && write_id < 0)) begin
      if (read_id < 0 && cycle >= count_edge + read_offset - 3)
        read_id = axi_post(1'b0, address);
      if (with_clear && write_id < 0 && cycle >= count_edge + clear_offset - 3)
        write_id = axi_post(1'b1, ADDR_COMMAND, 32'h1);
      if (read_id < 0 || (with_clear && write_id < 0))
        tick();
    end
    axi_wait(read_id);
    if (with_clear)
      axi_wait(write_id);

    if (last_block_cycle != last_edge)
      fail($sformatf("bench: held last beat taken at %0d, wanted %0d", last_block_cycle,
                     last_edge));
    if (axi_taken[read_id] != count_edge + read_offset)
      fail($sformatf("bench: read taken at %0d, wanted %0d", axi_taken[read_id],
                     count_edge + read_offset));
    if (with_clear && axi_taken[write_id] != count_edge + clear_offset)
      fail($sformatf("bench: clear taken at %0d, wanted %0d", axi_taken[write_id],
                     count_edge + clear_offset));
    if (verbose)
      $display("cycle %0d: last beat at %0d, counted at %0d, read at %0d", cycle, last_edge,
               count_edge, axi_taken[read_id]);
    tick(8);
    axi_check(ADDR_BLOCK_COUNT);
    axi_check(ADDR_NAN_COUNT);
    axi_check(ADDR_INF_COUNT);
  endtask

  // Sixteen finished blocks wait at the east port. Blocks 2, 3, 6, 7 and so
  // on hold an infinity, 7 and 10 a NaN as well.
  task automatic plan_held_blocks();
    e_ready_block = 1'b1;
    for (int s = 0; s < 16; s++)
      if (s % 4 >= 2)
        void'(plan_infinity_segment(16, s % 2 == 1, s % 3 == 1));
      else if (s % 3 == 1)
        void'(plan_nan_segment(16));
      else
        void'(plan_random_segment(16, VALUES_NORMAL));
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  task automatic test_workload();
    real macs;
    int  window;
    int  idle;

    max_cycles = 20000;
    reset_both(1'b1);
    axi_check(ADDR_ID);
    check_latency = 1'b1;
    for (int s = 0; s < 72; s++)
      void'(plan_random_segment(16, VALUES_NORMAL));
    measure = 1'b1;
    wait_traffic_done();
    measure = 1'b0;

    window = op_last_cycle - op_first_cycle + 1;
    if (op_window_gaps != 0)
      fail($sformatf("bench: source dropped w_op_valid %0d times in the window", op_window_gaps));
    macs = 256.0 * tokens_measured / window;
    idle = op_window_idle + east_idle_at_last;
    $display("workload: %0d segments, %0d tokens, window %0d cycles, west idle %0d, east idle %0d",
             blocks_received, tokens_measured, window, op_window_idle, east_idle_at_last);

    tick(40);
    axi_check(ADDR_BLOCK_COUNT);
    axi_check(ADDR_NAN_COUNT);
    axi_check(ADDR_INF_COUNT);
    axi_check(ADDR_STALL_COUNT);
    axi_check(ADDR_STATUS);
    if (model_block_count != 72)
      fail($sformatf("bench: %0d blocks counted by the model", model_block_count));
    if (idle != 0)
      fail($sformatf("%0d idle cycles on back-to-back segments of 16 tokens", idle));

    $display("FIGURE macs_per_cycle %0.2f", macs);
    $display("FIGURE array_idle_cycles %0d", idle);
    $display("FIGURE segment_latency_cycles %0d", latency_worst);
  endtask

  // ===========================================================================
  // Test: stalls
  // ===========================================================================

  bit background_stop = 1'b0;

  task automatic east_bursts();
    while (!background_stop) begin
      tick(random_range(200, 700));
      e_ready_block = 1'b1;
      tick(random_range(50, 400));
      e_ready_block = 1'b0;
    end
  endtask

  // Counter reads during traffic. The model counts at the same configuration
  // edges, so a read next to a block event is still exact.
  task automatic counter_reads();
    while (!background_stop) begin
      tick(random_range(100, 400));
      case (random_range(0, 2))
        0:       axi_check(ADDR_BLOCK_COUNT);
        1:       axi_check(ADDR_NAN_COUNT);
        default: axi_check(ADDR_INF_COUNT);
      endcase
      axi_check(ADDR_CONTROL);
    end
  endtask

  task automatic test_stalls();
    int          long_position;
    int          count;
    int          offer_after;
    logic [31:0] first;
    logic [31:0] second;

    max_cycles = 60000;
    reset_both(seed[0]);
    stall_known      = 1'b0;
    op_gap_percent   = 25;
    desc_gap_percent = 40;
    e_ready_percent  = 70;
    axi_ready_random = 1'b1;
    long_position    = random_range(5, 25);
    for (int s = 0; s < 36; s++) begin
      count       = (s == long_position) ? random_range(520, 640) : random_range(0, 15);
      offer_after = chance(60) ? 0 : random_range(0, (count < 480) ? count : 480);
      void'(plan_random_segment(count, chance(20) ? VALUES_SPECIAL : VALUES_WIDE, offer_after));
    end
    fork
      east_bursts();
      counter_reads();
    join_none
    wait_traffic_done();
    background_stop = 1'b1;
    e_ready_block   = 1'b0;
    tick(500);

    // idle: STALL_COUNT holds, then clears
    axi_read(ADDR_STALL_COUNT, first);
    tick(20);
    axi_read(ADDR_STALL_COUNT, second);
    if (first != second)
      fail($sformatf("STALL_COUNT moved while idle: %0d then %0d", first, second));
    $display("stalls: %0d blocks, %0d NaN blocks, %0d infinity blocks, STALL_COUNT %0d",
             blocks_received, nan_blocks_received, infinity_blocks_received, first);
    axi_write(ADDR_COMMAND, 32'h1);
    stall_known = 1'b1;
    stall_value = '0;
    check_all_registers();
  endtask

  // ===========================================================================
  // Test: fp
  // ===========================================================================

  typedef struct packed {
    fp32_t accumulator;
    bf16_t activation;
    bf16_t gradient;
    fp32_t result;
  } fp_case_t;

  fp_case_t fp_cases[$];

  function automatic void read_fp_cases();
    int       file;
    int       fields;
    int       line_number = 0;
    string    line;
    fp_case_t entry;
    logic [31:0] accumulator, result;
    logic [15:0] activation, gradient;

    file = $fopen("tests/cases/fp_cases.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/fp_cases.txt");
      return;
    end
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == " ")
        continue;
      fields = $sscanf(line, "%h %h %h %h", accumulator, activation, gradient, result);
      if (fields != 4) begin
        fail($sformatf("fp_cases.txt line %0d not parsed", line_number));
        continue;
      end
      entry = '{accumulator, activation, gradient, result};
      if (!wgrad_model::is_accumulator_state(entry.accumulator))
        fail($sformatf("fp_cases.txt line %0d: %h is no accumulator state", line_number,
                       entry.accumulator));
      else if (wgrad_model::accumulate(entry.accumulator, entry.activation,
                                       entry.gradient) !== entry.result)
        fail($sformatf("model disagrees with fp_cases.txt line %0d: %h", line_number,
                       wgrad_model::accumulate(entry.accumulator, entry.activation,
                                               entry.gradient)));
      fp_cases.push_back(entry);
    end
    $fclose(file);
    if (fp_cases.size() < 50)
      fail($sformatf("only %0d cases read from fp_cases.txt", fp_cases.size()));
  endfunction

  // Products that bring a fresh element to the accumulator state A. The
  // significand is added in three 8-bit parts, largest first, so every
  // partial sum is exact and normal.
  typedef struct packed {
    bf16_t activation;
    bf16_t gradient;
  } factor_pair_t;

  function automatic void accumulator_prefix(fp32_t accumulator, ref factor_pair_t pairs[$]);
    logic [23:0] significand;
    int          exponent;
    int          chunk;
    int          msb;
    int          total;
    int          half;
    pairs.delete();
    if (accumulator == 32'h0000_0000)
      return;
    if (accumulator == 32'h8000_0000) begin
      pairs.push_back('{16'h8D80, 16'h0D80});
      return;
    end
    if (accumulator[30:23] == 8'hFF) begin
      pairs.push_back('{(accumulator == FP32_QNAN) ? 16'h7FC0 : {accumulator[31], 15'h7F80},
                        16'h3F80});
      return;
    end
    significand = {1'b1, accumulator[22:0]};
    exponent    = int'(accumulator[30:23]) - 127 - 23;
    for (int part = 2; part >= 0; part--) begin
      chunk = int'(significand[8*part +: 8]);
      if (chunk == 0)
        continue;
      msb = 0;
      for (int b = 0; b < 8; b++)
        if (chunk[b])
          msb = b;
      total = exponent + 8 * part + msb;
      half  = (total >= 0) ? total / 2 : -((1 - total) / 2);
      pairs.push_back('{{accumulator[31], 8'(half + 127), 7'((chunk << (7 - msb)) & 8'h7F)},
                        {1'b0, 8'(total - half + 127), 7'd0}});
    end
  endfunction

  // Cases placed in one segment: case k at row rows[k], column columns[k].
  // Idle activations are -0.0 and idle gradients +0.0, so an element of
  // another case takes -0.0 products, which leave every accumulator state
  // as it is.
  task automatic plan_fp_segment(int indices[$], int rows[$], int columns[$], bit fill_final);
    token_t       tokens[$];
    token_t       token;
    factor_pair_t pairs[$];
    int           id;
    fp32_t        element;

    foreach (indices[k]) begin
      accumulator_prefix(fp_cases[indices[k]].accumulator, pairs);
      element = 32'h0;
      foreach (pairs[p]) begin
        token = '0;
        for (int r = 0; r < ROWS; r++)
          token.act[r] = 16'h8000;
        token.act[rows[k]]     = pairs[p].activation;
        token.grad[columns[k]] = pairs[p].gradient;
        element = wgrad_model::accumulate(element, pairs[p].activation, pairs[p].gradient);
        tokens.push_back(token);
      end
      if (element !== fp_cases[indices[k]].accumulator)
        fail($sformatf("bench: prefix for %h builds %h", fp_cases[indices[k]].accumulator, element));
    end
    token = fill_final ? random_token(VALUES_SPECIAL) : '0;
    if (!fill_final)
      for (int r = 0; r < ROWS; r++)
        token.act[r] = 16'h8000;
    foreach (indices[k]) begin
      token.act[rows[k]]     = fp_cases[indices[k]].activation;
      token.grad[columns[k]] = fp_cases[indices[k]].gradient;
    end
    tokens.push_back(token);
    id = plan_segment(tokens, chance(30) ? tokens.size() : 0);
    foreach (indices[k])
      expect_element(id, rows[k], columns[k], fp_cases[indices[k]].result);
  endtask

  task automatic test_fp();
    int indices[$];
    int rows[$];
    int columns[$];
    token_t tokens[$];
    token_t token;
    int id;

    max_cycles = 60000;
    read_fp_cases();
    reset_both(1'b0);
    e_ready_percent  = 90;
    op_gap_percent   = 10;

    // every case's product as a one-token segment
    foreach (fp_cases[c]) begin
      int row    = c % ROWS;
      int column = (c * 5) % COLUMNS;
      tokens.delete();
      token = random_token(VALUES_SPECIAL);
      token.act[row]     = fp_cases[c].activation;
      token.grad[column] = fp_cases[c].gradient;
      tokens.push_back(token);
      id = plan_segment(tokens);
      expect_element(id, row, column,
                     wgrad_model::accumulate(32'h0, token.act[row], token.grad[column]));
      if (fp_cases[c].accumulator == 32'h0)
        expect_element(id, row, column, fp_cases[c].result);
    end
    wait_traffic_done();

    // every case alone, its accumulator built by earlier tokens
    foreach (fp_cases[c]) begin
      indices = '{c};
      rows    = '{(c * 3) % ROWS};
      columns = '{(c * 7) % COLUMNS};
      plan_fp_segment(indices, rows, columns, 1'b1);
    end
    wait_traffic_done();

    // eight cases a segment
    for (int c = 0; c < fp_cases.size(); c += ROWS) begin
      indices.delete();
      rows.delete();
      columns.delete();
      for (int k = 0; k < ROWS && c + k < fp_cases.size(); k++) begin
        indices.push_back(c + k);
        rows.push_back((k + c / ROWS) % ROWS);
        columns.push_back(4 * k + (c / ROWS) % 4);
      end
      plan_fp_segment(indices, rows, columns, 1'b0);
    end
    wait_traffic_done();

    // special values at random
    for (int s = 0; s < 30; s++)
      void'(plan_random_segment(random_range(1, 12), VALUES_SPECIAL));
    wait_traffic_done();
    tick(40);
    axi_check(ADDR_BLOCK_COUNT);
    axi_check(ADDR_NAN_COUNT);
    axi_check(ADDR_INF_COUNT);
    $display("fp: %0d cases, %0d blocks, %0d NaN blocks, %0d infinity blocks", fp_cases.size(),
             blocks_received, nan_blocks_received, infinity_blocks_received);
  endtask

  // ===========================================================================
  // Test: rowmap
  // ===========================================================================

  task automatic test_rowmap();
    token_t tokens[$];
    token_t token;
    int     id;

    max_cycles = 20000;
    reset_both(1'b1);

    // one-hot activations, one-token segments
    for (int hot = 0; hot < ROWS; hot++) begin
      token = '0;
      token.act[hot] = int_to_bf16(hot + 1);
      for (int n = 0; n < COLUMNS; n++)
        token.grad[n] = int_to_bf16(n + 1);
      tokens = '{token};
      id = plan_segment(tokens);
      for (int e = 0; e < ROWS * COLUMNS; e++)
        expect_element(id, e / COLUMNS, e % COLUMNS,
                       (e / COLUMNS == hot) ? int_to_fp32((hot + 1) * (e % COLUMNS + 1)) : 32'h0);
    end

    // every row distinct
    token = '0;
    for (int r = 0; r < ROWS; r++)
      token.act[r] = int_to_bf16(r + 1);
    for (int n = 0; n < COLUMNS; n++)
      token.grad[n] = int_to_bf16(n + 1);
    tokens = '{token};
    id = plan_segment(tokens);
    for (int e = 0; e < ROWS * COLUMNS; e++)
      expect_element(id, e / COLUMNS, e % COLUMNS, int_to_fp32((e / COLUMNS + 1) * (e % COLUMNS + 1)));

    // one-hot rows summed over two tokens
    for (int hot = 0; hot < ROWS; hot++) begin
      tokens.delete();
      token = '0;
      token.act[hot] = int_to_bf16(1);
      for (int n = 0; n < COLUMNS; n++)
        token.grad[n] = int_to_bf16(n + 1);
      tokens.push_back(token);
      token = '0;
      token.act[ROWS - 1 - hot] = int_to_bf16(2);
      for (int n = 0; n < COLUMNS; n++)
        token.grad[n] = int_to_bf16(32 - n);
      tokens.push_back(token);
      id = plan_segment(tokens);
      for (int e = 0; e < ROWS * COLUMNS; e++) begin
        int value = 0;
        if (e / COLUMNS == hot)
          value += e % COLUMNS + 1;
        if (e / COLUMNS == ROWS - 1 - hot)
          value += 2 * (32 - e % COLUMNS);
        expect_element(id, e / COLUMNS, e % COLUMNS, int_to_fp32(value));
      end
    end

    // one-hot gradients, so each column is told apart
    for (int hot = 0; hot < COLUMNS; hot += 5) begin
      token = '0;
      for (int r = 0; r < ROWS; r++)
        token.act[r] = int_to_bf16(r + 1);
      token.grad[hot] = int_to_bf16(3);
      tokens = '{token};
      id = plan_segment(tokens);
      for (int e = 0; e < ROWS * COLUMNS; e++)
        expect_element(id, e / COLUMNS, e % COLUMNS,
                       (e % COLUMNS == hot) ? int_to_fp32(3 * (e / COLUMNS + 1)) : 32'h0);
    end
    wait_traffic_done();
    tick(30);
    axi_check(ADDR_BLOCK_COUNT);
  endtask

  // ===========================================================================
  // Test: late_desc
  // ===========================================================================

  task automatic test_late_desc();
    int counts[$];
    max_cycles = 40000;
    reset_both(1'b0);
    stall_known     = 1'b0;
    e_ready_percent = 100;
    counts = '{16, 16, 3, 700, 16, 0, 40, 520, 1, 16, 16, 200, 8};
    foreach (counts[s]) begin
      int offer_after;
      if (counts[s] > 480)
        offer_after = (counts[s] == 700) ? 480 : 300;
      else
        offer_after = (s % 3 == 0) ? counts[s] : counts[s] / 2;
      void'(plan_random_segment(counts[s], VALUES_NORMAL, offer_after));
    end
    wait_traffic_done();
    tick(40);
    axi_check(ADDR_BLOCK_COUNT);
    axi_check(ADDR_STATUS);
  endtask

  // ===========================================================================
  // Test: core_reset
  // ===========================================================================

  // Asserts rst_n with the west offers withdrawn, checks the port during
  // the reset, then restarts at a segment start with an operand beat and a
  // descriptor offered in the first cycle after rst_n rises.
  task automatic core_reset_pulse(int length);
    core_reset_request = 1'b1;
    tick(RESET_CERTAIN_LOW + 4);

    // AXI4-Lite keeps working
    stall_known = 1'b1;
    stall_value = '0;
    full_expect = -1;
    axi_check(ADDR_STATUS);
    axi_check(ADDR_STALL_COUNT);
    axi_check(ADDR_CONTROL);
    axi_check(ADDR_BLOCK_COUNT);
    while (rst_low_count < length)
      tick();

    // restart
    op_gap_percent = 0;
    for (int s = 0; s < 6; s++)
      void'(plan_random_segment(random_range(1, 24), VALUES_WIDE));
    core_reset_request = 1'b0;
    tick();
    if (!(w_op_valid && w_desc_valid))
      fail("bench: no offer in the first cycle after rst_n rose");

    // STATUS at the first configuration edge at which the reset has ended
    begin
      int rise = cycle;
      int target;
      int read_id;
      target = rise + CORE_RESET_ENDED - 1;
      if ((target - last_cfg_edge) % 2 != 0)
        target++;
      while (cycle < target - 3)
        tick();
      read_id = axi_post(1'b0, ADDR_STATUS);
      axi_wait(read_id);
      if (axi_taken[read_id] != target)
        fail($sformatf("bench: STATUS read taken at %0d, wanted %0d", axi_taken[read_id], target));
    end
  endtask

  // rst_n low for one or two edges. A pulse that the synchronizer sees
  // holds the core in reset for four cycles, taking effect two to three
  // cycles after rst_n falls, so both readies and e_valid must be low in
  // four consecutive cycles that start by F + 4 (F: the first edge that
  // samples rst_n low). The receiver holds e_ready low meanwhile to keep
  // every last beat clear of the reset. After the reset has certainly
  // ended, with the receiver ready and nothing planned, no old block may
  // leave and STATUS must read idle before the source restarts.
  task automatic core_reset_short(int low_edges);
    int fall;
    bit quiet_found = 1'b0;

    if (held_segments() == 0)
      fail("bench: nothing held at a short reset");
    if (verbose)
      $display("cycle %0d: rst_n low for %0d edges", cycle + 1, low_edges);
    e_ready_block      = 1'b1;
    west_withdrawn     = 1'b1;
    core_reset_request = 1'b1;
    tick(low_edges);
    core_reset_request = 1'b0;
    fall = pulse_fall;
    while (cycle - fall < 16)
      tick();
    for (int k = 1; k <= 4; k++)
      if (&pulse_quiet[k +: 4])
        quiet_found = 1'b1;
    if (!quiet_found)
      fail($sformatf("rst_n low for %0d edges from cycle %0d: w_op_ready, w_desc_ready and e_valid not low together for four cycles (all low at edges F+15..F+0: %b)",
                     low_edges, fall, pulse_quiet));
    if (verbose)
      $display("cycle %0d: port quiet after the pulse at edges F+15..F+0: %b", cycle, pulse_quiet);

    // nothing held before the pulse comes out
    e_ready_block = 1'b0;
    tick(24);
    axi_check(ADDR_STATUS);

    for (int s = 0; s < 3; s++)
      void'(plan_random_segment(random_range(1, 20), VALUES_WIDE));
    west_withdrawn = 1'b0;
  endtask

  // A short reset two to eleven cycles after a segment's last beat, while
  // its last token enters the tiles and their drains start. The delays put
  // the drain start of each tile, tile 7 included, one or two cycles ahead
  // of the reset reaching it. With hold_east the receiver stops inside the
  // first block, so a block whose east beats have started is held at the
  // pulse.
  task automatic short_reset_after_segment(int delay, int low_edges, bit hold_east = 1'b0);
    int watched;
    int first;
    first = segs.size();
    for (int s = 0; s < 3; s++)
      void'(plan_random_segment(random_range(8, 20), VALUES_WIDE));
    watched = segs.size() - 2;
    while (segs[watched].last_beat_cycle < 0) begin
      if (hold_east && east_segment == first && east_beat_index >= 8)
        e_ready_block = 1'b1;
      tick();
    end
    tick(delay);
    core_reset_short(low_edges);
    wait_traffic_done();
  endtask

  task automatic test_core_reset();
    max_cycles = 40000;
    reset_both(1'b1);
    stall_known = 1'b0;

    // 1: mid-segment on the west, mid-block on the east
    e_ready_percent = 80;
    op_gap_percent  = 10;
    for (int s = 0; s < 24; s++)
      void'(plan_random_segment(random_range(4, 30), VALUES_WIDE));
    while (!(s_e_valid && east_beat_index >= 8 && east_beat_index <= 40 &&
             op_queue.size() > 0 && op_queue[0].token > 0))
      tick();
    core_reset_pulse(40);
    stall_known = 1'b0;
    wait_traffic_done();

    // 2: inside a long segment, with descriptors queued behind it
    e_ready_percent = 60;
    void'(plan_random_segment(300, VALUES_NORMAL));
    for (int s = 0; s < 10; s++)
      void'(plan_random_segment(random_range(0, 6), VALUES_NORMAL));
    while (!(segs.size() > 6 && segs[6].beats_sent > 400 && east_beat_index < 50))
      tick();
    core_reset_pulse(25);
    stall_known = 1'b0;
    wait_traffic_done();

    // 3: blocks held in the output slots by the receiver
    e_ready_block = 1'b1;
    for (int s = 0; s < 6; s++)
      void'(plan_random_segment(16, VALUES_NORMAL));
    while (op_queue.size() > 0)
      tick();
    tick(200);
    axi_check(ADDR_STATUS);
    core_reset_pulse(30);
    e_ready_block = 1'b0;
    stall_known   = 1'b0;
    wait_traffic_done();

    // 4: rst_n low for two edges while drains start
    e_ready_percent = 100;
    for (int trial = 0; trial < 10; trial++)
      short_reset_after_segment(2 + trial, 2);

    tick(40);
    axi_check(ADDR_BLOCK_COUNT);
    axi_check(ADDR_NAN_COUNT);
    axi_check(ADDR_INF_COUNT);
    axi_check(ADDR_STATUS);
    $display("core_reset: %0d blocks checked, %0d with an infinity", blocks_received,
             infinity_blocks_received);
  endtask

  // ===========================================================================
  // Test: cfg_reset
  // ===========================================================================

  // NaN in activation 0 of one token: row 0 of the block reads 0x7FC00000
  function automatic int plan_nan_segment(int count);
    token_t tokens[$];
    token_t token;
    for (int t = 0; t < count; t++) begin
      token = random_token(VALUES_NORMAL);
      if (t == count / 2)
        token.act[0] = 16'h7FC0;
      tokens.push_back(token);
    end
    return plan_segment(tokens);
  endfunction

  // An infinity of either sign in activation 1 of one token, with the
  // token's zero gradients made 1.0 so that row 1 holds no NaN from
  // infinity times zero. A NaN in activation 0 may join it.
  function automatic int plan_infinity_segment(int count, bit negative, bit with_nan);
    token_t tokens[$];
    token_t token;
    for (int t = 0; t < count; t++) begin
      token = random_token(VALUES_NORMAL);
      if (t == count / 2) begin
        token.act[1] = negative ? 16'hFF80 : 16'h7F80;
        for (int n = 0; n < COLUMNS; n++)
          if (token.grad[n][14:7] == 8'd0)
            token.grad[n] = 16'h3F80;
        if (with_nan)
          token.act[0] = 16'h7FC0;
      end
      tokens.push_back(token);
    end
    return plan_segment(tokens);
  endfunction

  task automatic test_cfg_reset();
    int          blocks_at_entry;
    int          nan_at_entry;
    int          infinity_at_entry;
    int          read_id;
    int          write_id;
    int          first_edge;

    max_cycles = 30000;
    reset_both(1'b0);
    stall_known     = 1'b1;
    stall_value     = '0;
    e_ready_percent = 100;

    // traffic through the reset, NaN blocks at 2 and 6, infinities at 1, 3,
    // 5 and 6
    for (int s = 0; s < 12; s++)
      if (s == 1 || s == 3 || s == 5 || s == 6)
        void'(plan_infinity_segment(16, s == 3, s == 6));
      else if (s == 2)
        void'(plan_nan_segment(16));
      else
        void'(plan_random_segment(16, VALUES_NORMAL));
    while (blocks_received < 2)
      tick();
    axi_check(ADDR_BLOCK_COUNT);
    axi_check(ADDR_NAN_COUNT);
    axi_write(ADDR_CONTROL, 32'h0);

    // reset entry in mid-block, blocks, a NaN block and infinity blocks sent
    // while in reset
    while (blocks_received < 4 || east_beat_index < 20)
      tick();
    blocks_at_entry   = blocks_received;
    nan_at_entry      = nan_blocks_received;
    infinity_at_entry = infinity_blocks_received;
    if (model_inf_count == 0)
      fail("bench: no infinity block counted before the configuration reset");
    cfg_reset_request = 1'b1;
    tick(196);
    e_ready_block = 1'b1;
    tick(4);
    if (blocks_received - blocks_at_entry < 2 || nan_blocks_received - nan_at_entry < 1 ||
        infinity_blocks_received - infinity_at_entry < 1)
      fail($sformatf("bench: %0d blocks, %0d NaN blocks and %0d infinity blocks sent during the reset",
                     blocks_received - blocks_at_entry, nan_blocks_received - nan_at_entry,
                     infinity_blocks_received - infinity_at_entry));

    // an access in the first configuration edge after the reset
    read_id  = axi_post(1'b0, ADDR_BLOCK_COUNT);
    write_id = axi_post(1'b1, ADDR_CONTROL, 32'h0);
    cfg_reset_request = 1'b0;
    tick(5);
    e_ready_block = 1'b0;
    axi_wait(read_id);
    axi_wait(write_id);
    first_edge = cfg_first_edge;
    if (axi_taken[read_id] != first_edge + 2 || axi_taken[write_id] != first_edge + 2)
      fail($sformatf("first access after the configuration reset taken at %0d and %0d, expected %0d",
                     axi_taken[read_id], axi_taken[write_id], first_edge + 2));
    axi_check(ADDR_CONTROL);
    axi_check(ADDR_NAN_COUNT);
    axi_check(ADDR_INF_COUNT);
    axi_check(ADDR_STALL_COUNT);

    // traffic after, counted from zero
    for (int s = 0; s < 5; s++)
      if (s == 1)
        void'(plan_nan_segment(16));
      else if (s == 3)
        void'(plan_infinity_segment(16, 1'b0, 1'b0));
      else
        void'(plan_random_segment(16, VALUES_NORMAL));
    wait_traffic_done();
    tick(30);
    axi_check(ADDR_BLOCK_COUNT);
    axi_check(ADDR_NAN_COUNT);
    axi_check(ADDR_INF_COUNT);
    if (model_block_count < 5 || model_nan_count < 1 || model_inf_count < 1)
      fail("bench: blocks after the configuration reset not counted by the model");

    // CONTROL.hold reads 0 from the reset on, and the held segment goes
    axi_write(ADDR_CONTROL, 32'h1);
    axi_check(ADDR_CONTROL);
    void'(plan_random_segment(16, VALUES_NORMAL));
    tick(150);
    if (east_segment == segs.size() && segs.size() > 0)
      fail("block sent while CONTROL.hold was set");
    cfg_reset_request = 1'b1;
    tick(20);
    cfg_reset_request = 1'b0;
    tick(10);
    axi_check(ADDR_CONTROL);
    wait_traffic_done();
    tick(30);
    axi_check(ADDR_BLOCK_COUNT);
    axi_check(ADDR_STATUS);
    $display("cfg_reset: %0d blocks checked, %0d counted after the reset", blocks_received,
             model_block_count);

    // pulses of one and two edges on an idle port, CONTROL.hold set and
    // blocks counted before each
    for (int low_edges = 1; low_edges <= 2; low_edges++) begin
      void'(plan_infinity_segment(4, low_edges == 2, 1'b0));
      wait_traffic_done();
      tick(30);
      axi_write(ADDR_CONTROL, 32'h1);
      axi_check(ADDR_CONTROL);
      axi_check(ADDR_BLOCK_COUNT);
      axi_check(ADDR_INF_COUNT);
      cfg_reset_short(low_edges);
      axi_check(ADDR_CONTROL);
      axi_check(ADDR_BLOCK_COUNT);
      axi_check(ADDR_NAN_COUNT);
      axi_check(ADDR_INF_COUNT);
      axi_write(ADDR_CONTROL, 32'h0);
    end
  endtask

  // cfg_rst_n low for one or two edges. The pulse holds the configuration
  // domain in reset for four cycles, taking effect two to three cycles after
  // cfg_rst_n falls, so cfg_phase must be low in four consecutive cycles
  // that start by F + 4. The first rise of cfg_phase and the first access
  // after it are judged by the monitor, the reset register values by the
  // reads that follow.
  task automatic cfg_reset_short(int low_edges);
    int fall;
    bit quiet_found = 1'b0;

    cfg_reset_request = 1'b1;
    tick(low_edges);
    cfg_reset_request = 1'b0;
    fall = cfg_pulse_fall;
    while (cycle - fall < 16)
      tick();
    for (int k = 1; k <= 4; k++)
      if (&cfg_pulse_quiet[k +: 4])
        quiet_found = 1'b1;
    if (!quiet_found)
      fail($sformatf("cfg_rst_n low for %0d edges from cycle %0d: cfg_phase not low for four cycles (low at edges F+15..F+0: %b)",
                     low_edges, fall, cfg_pulse_quiet));
    if (verbose)
      $display("cycle %0d: cfg_phase low after the pulse at edges F+15..F+0: %b", cycle,
               cfg_pulse_quiet);
  endtask

  // ===========================================================================
  // Test: axi
  // ===========================================================================

  task automatic test_axi();
    logic [31:0] first;
    logic [31:0] second;
    int          write_id;
    int          read_id;
    int          met = 0;
    int          accepted;
    int          edge_at;
    logic [11:0] unlisted [8] = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800,
                                  12'hFFC};

    max_cycles = 40000;
    reset_both(1'b0);
    axi_ready_random = 1'b1;

    // reset values and the map
    check_all_registers();
    axi_check(12'h001);
    axi_check(12'h006);
    axi_check(12'h023);
    foreach (unlisted[a]) begin
      axi_check(unlisted[a]);
      axi_write(unlisted[a], 32'hFFFF_FFFF);
    end
    check_all_registers();

    // writes to read-only registers
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_PARAMS, 32'h0);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_BLOCK_COUNT, 32'h1234);
    axi_write(ADDR_STALL_COUNT, 32'h1234);
    axi_write(ADDR_INF_COUNT, 32'h1234);
    axi_write(12'h022, 32'hFFFF_FFFF);
    check_all_registers();

    // CONTROL strobes and unused bits
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hE);
    axi_check(ADDR_CONTROL);
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'h1);
    axi_check(ADDR_CONTROL);
    axi_write(ADDR_CONTROL, 32'h0, 4'hE);
    axi_check(ADDR_CONTROL);
    axi_write(12'h00B, 32'h0, 4'h1);
    axi_check(ADDR_CONTROL);

    // read and write of one register at one edge
    axi_ready_random = 1'b0;
    for (int trial = 0; trial < 4; trial++) begin
      tick(trial);
      write_id = axi_post(1'b1, ADDR_CONTROL, {31'd0, !model_hold});
      read_id  = axi_post(1'b0, ADDR_CONTROL);
      axi_wait(write_id);
      axi_wait(read_id);
      if (axi_taken[write_id] == axi_taken[read_id])
        met++;
    end
    if (met == 0)
      fail("a read and a write offered together were never taken at one edge");
    axi_write(ADDR_CONTROL, 32'h0);

    // events in both clk cycles of a configuration period, clear meeting them
    stall_known = 1'b1;
    stall_value = '0;
    plan_held_blocks();
    for (int b = 0; b < 4; b++) begin
      stop_at_last_beat();
      release_last_beat(b[0]);
      tick(8);
      axi_check(ADDR_BLOCK_COUNT);
      axi_check(ADDR_NAN_COUNT);
      axi_check(ADDR_INF_COUNT);
    end

    // reads and clears one configuration edge before and after the counting
    // edge, and a clear at it, for a last beat four and five edges ahead
    for (int delay = 0; delay < 2; delay++) begin
      count_edge_trial(delay, -2, 1'b0, 0);
      count_edge_trial(delay, 2, 1'b0, 0);
      count_edge_trial(delay, -2, 1'b1, -2);
      count_edge_trial(delay, -2, 1'b1, 0);
      count_edge_trial(delay, 2, 1'b1, 2);
    end
    if (!clear_met_event)
      fail("no block event met a clear at one configuration edge");
    e_ready_block = 1'b0;
    wait_traffic_done();
    tick(30);
    check_all_registers();

    // STALL_COUNT: exact while the output slots are full
    e_ready_block = 1'b1;
    for (int s = 0; s < 7; s++)
      void'(plan_random_segment(16, VALUES_NORMAL));
    while (op_queue.size() > 0)
      tick();
    tick(300);
    stall_known = 1'b0;
    read_id = axi_post(1'b0, ADDR_STALL_COUNT);
    axi_wait(read_id);
    first   = axi_data[read_id];
    edge_at = axi_taken[read_id];
    tick(37);
    read_id = axi_post(1'b0, ADDR_STALL_COUNT);
    axi_wait(read_id);
    second  = axi_data[read_id];
    if (first == 0 || second - first != axi_taken[read_id] - edge_at)
      fail($sformatf("STALL_COUNT %0d then %0d over %0d cycles of stall", first, second,
                     axi_taken[read_id] - edge_at));
    write_id = axi_post(1'b1, ADDR_COMMAND, 32'h1);
    axi_wait(write_id);
    read_id = axi_post(1'b0, ADDR_STALL_COUNT);
    axi_wait(read_id);
    if (axi_data[read_id] > axi_taken[read_id] - axi_taken[write_id] + 4 ||
        axi_data[read_id] + 4 < axi_taken[read_id] - axi_taken[write_id])
      fail($sformatf("STALL_COUNT %0d, %0d cycles after the clear", axi_data[read_id],
                     axi_taken[read_id] - axi_taken[write_id]));
    axi_check(ADDR_STATUS);
    e_ready_block = 1'b0;
    wait_traffic_done();
    tick(30);
    read_id = axi_post(1'b0, ADDR_STALL_COUNT);
    axi_wait(read_id);
    first = axi_data[read_id];
    tick(21);
    axi_read(ADDR_STALL_COUNT, second);
    if (first != second)
      fail("STALL_COUNT moved while idle");
    axi_write(ADDR_COMMAND, 32'h1, 4'hE);
    axi_read(ADDR_STALL_COUNT, second);
    if (first != second)
      fail("COMMAND write without strobe 0 cleared STALL_COUNT");
    axi_write(ADDR_COMMAND, 32'h1);
    stall_known = 1'b1;
    stall_value = '0;
    check_all_registers();

    // CONTROL.hold in mid-segment: the started token completes, a finished
    // block still leaves, and the held tokens are no swap stall
    begin
      int finished;
      int open;
      finished = plan_random_segment(16, VALUES_NORMAL);
      open     = plan_random_segment(40, VALUES_NORMAL);
      while (segs[open].tokens_sent < 10)
        tick();
      axi_write(ADDR_CONTROL, 32'h1);
      tick(300);
      if (east_segment <= finished)
        fail("finished block held back by CONTROL.hold");
      if (east_segment > open || segs[open].presented)
        fail("block sent while CONTROL.hold was set");
      axi_check(ADDR_STALL_COUNT);
      axi_write(ADDR_CONTROL, 32'h0);
      wait_traffic_done();
    end

    // CONTROL.hold: a segment waits, the buffer fills at 512 tokens
    axi_write(ADDR_CONTROL, 32'h1);
    void'(plan_random_segment(600, VALUES_NORMAL));
    tick(100);
    while (cycle - last_transfer_cycle < 200)
      tick();
    if (segs[segs.size() - 1].beats_sent != 512 * BEATS_PER_TOKEN)
      fail($sformatf("%0d operand beats taken while held, expected %0d",
                     segs[segs.size() - 1].beats_sent, 512 * BEATS_PER_TOKEN));
    if (east_segment == segs.size() || s_e_valid)
      fail("block sent while CONTROL.hold was set");
    full_expect = 1;
    axi_check(ADDR_STATUS);
    axi_check(ADDR_STALL_COUNT);
    full_expect = -1;
    axi_write(ADDR_CONTROL, 32'h0);
    wait_traffic_done();
    tick(30);
    full_expect = 0;
    axi_check(ADDR_STATUS);
    full_expect = -1;

    // descriptor queue depth, with one-token segments that cost swap stalls
    stall_known = 1'b0;
    op_paused   = 1'b1;
    for (int s = 0; s < 20; s++)
      void'(plan_random_segment(1, VALUES_NORMAL));
    tick(100);
    accepted = 20 - desc_queue.size();
    if (accepted < 16 || accepted > 17)
      fail($sformatf("%0d descriptors taken with no tokens, expected 16 queued", accepted));
    op_paused = 1'b0;
    wait_traffic_done();
    tick(30);
    axi_write(ADDR_COMMAND, 32'h1);
    stall_known = 1'b1;
    stall_value = '0;
    check_all_registers();
  endtask

  // ===========================================================================
  // Test: short_reset
  // ===========================================================================

  // rst_n low for a single edge while drains start
  task automatic test_short_reset();
    max_cycles = 20000;
    reset_both(1'b1);
    stall_known     = 1'b0;
    e_ready_percent = 100;
    for (int trial = 0; trial < 10; trial++)
      short_reset_after_segment(2 + trial, 1, trial % 2);
    tick(40);
    axi_check(ADDR_BLOCK_COUNT);
    axi_check(ADDR_INF_COUNT);
    axi_check(ADDR_STATUS);
  endtask

  // ===========================================================================
  // Test: count_edge
  // ===========================================================================

  // Counter reads taken exactly at the counting edge of a block return the
  // count without it, alone and with a clear at the same edge. A read one
  // configuration edge later includes the block, also after a clear at the
  // counting edge.
  task automatic test_count_edge();
    max_cycles = 20000;
    reset_both(1'b1);
    stall_known = 1'b0;
    plan_held_blocks();
    for (int trial = 0; trial < 8; trial++)
      count_edge_trial(trial % 2, 0, trial >= 4, 0);
    for (int delay = 0; delay < 2; delay++)
      count_edge_trial(delay, 2, 1'b1, 0);
    if (!clear_met_event)
      fail("no block event met a clear at one configuration edge");
    if (!clear_met_infinity)
      fail("no infinity event met a clear at one configuration edge");
    e_ready_block = 1'b0;
    wait_traffic_done();
    tick(30);
    axi_check(ADDR_BLOCK_COUNT);
    axi_check(ADDR_NAN_COUNT);
    axi_check(ADDR_INF_COUNT);
  endtask

  // ===========================================================================
  // Test: reset_flight
  // ===========================================================================

  // A core reset while a segment's tokens are in the tiles, at each offset of
  // the tile pipeline. The source offers again while the core is still in
  // reset, so that its first beat is taken in the first cycle after it.
  task automatic reset_in_flight(int delay, int low_edges);
    int first;
    int fall;

    first = segs.size();
    for (int s = 0; s < 3; s++)
      void'(plan_random_segment(random_range(1, 12), VALUES_WIDE));
    while (segs[first].tokens_sent < 1)
      tick();
    tick(delay);

    // the receiver stops and the source withdraws with the pulse
    e_ready_block      = 1'b1;
    west_withdrawn     = 1'b1;
    core_reset_request = 1'b1;
    tick();
    fall = cycle;
    tick(low_edges - 1);
    core_reset_request = 1'b0;

    // From F + 4 the core is in reset for certain and stays so for at least
    // one more edge, so offers made now are first taken when it ends.
    while (cycle - fall < ((low_edges < RESET_CERTAIN_LOW - 1) ? RESET_CERTAIN_LOW - 1 : low_edges))
      tick();
    for (int s = 0; s < 3; s++)
      void'(plan_random_segment(random_range(1, 12), VALUES_WIDE));
    west_withdrawn = 1'b0;
    e_ready_block  = 1'b0;
    wait_traffic_done();
  endtask

  task automatic test_reset_flight();
    int lengths[4] = '{1, 2, 4, 6};
    max_cycles = 40000;
    reset_both(1'b1);
    stall_known     = 1'b0;
    e_ready_percent = 100;
    foreach (lengths[l])
      for (int delay = 0; delay < 20; delay++)
        reset_in_flight(delay, lengths[l]);
    tick(40);
    axi_check(ADDR_BLOCK_COUNT);
    axi_check(ADDR_INF_COUNT);
    axi_check(ADDR_STATUS);
    $display("reset_flight: %0d core resets, %0d blocks checked", 4 * 20, blocks_received);
  endtask

  // ===========================================================================
  // Test: infinity
  // ===========================================================================

  // Every gradient one value, the activation of one row another and -0.0 in
  // the other rows, which then stay +0.0
  function automatic token_t row_token(int row, bf16_t activation, bf16_t gradient);
    token_t token;
    for (int r = 0; r < ROWS; r++)
      token.act[r] = 16'h8000;
    token.act[row] = activation;
    for (int n = 0; n < COLUMNS; n++)
      token.grad[n] = gradient;
    return token;
  endfunction

  // A segment whose block must hold, or lack, a NaN and an infinity by the
  // model, so that the counts check what the case was written for
  function automatic int plan_class_segment(token_t tokens[$], bit nan, bit infinity);
    int id = plan_segment(tokens);
    if (segs[id].has_nan != nan || segs[id].has_infinity != infinity)
      fail($sformatf("bench: segment %0d holds NaN %b and infinity %b by the model, planned with %b and %b",
                     id, segs[id].has_nan, segs[id].has_infinity, nan, infinity));
    return id;
  endfunction

  function automatic void expect_row(int id, int row, fp32_t value);
    for (int n = 0; n < COLUMNS; n++)
      expect_element(id, row, n, value);
  endfunction

  // The tokens that bring every element of a row to the accumulator state A,
  // followed by one more product
  function automatic void row_sum_tokens(int row, fp32_t accumulator, bf16_t activation,
                                         bf16_t gradient, ref token_t tokens[$]);
    factor_pair_t pairs[$];
    tokens.delete();
    accumulator_prefix(accumulator, pairs);
    foreach (pairs[p])
      tokens.push_back(row_token(row, pairs[p].activation, pairs[p].gradient));
    tokens.push_back(row_token(row, activation, gradient));
  endfunction

  // cfg_rst_n first sampled low at edge L + offset, where L takes the last
  // beat of a block with a NaN and an infinity. Whether its event is counted
  // before the reset acts or dropped by it, the counters read 0 at the first
  // access after the reset, so no held event may outlive it.
  task automatic cfg_reset_near_last_beat(int offset);
    int read_id;

    void'(plan_infinity_segment(4, offset % 2 != 0, 1'b1));
    stop_at_last_beat();
    if (offset <= 0) begin
      cfg_reset_request = 1'b1;
      tick(-offset);
      e_ready_pulse = 1;
      tick();
    end else begin
      e_ready_pulse = 1;
      tick(offset);
      cfg_reset_request = 1'b1;
      tick();
    end
    e_ready_block = 1'b0;
    tick(12);

    read_id = axi_post(1'b0, ADDR_INF_COUNT);
    cfg_reset_request = 1'b0;
    axi_wait(read_id);
    if (axi_taken[read_id] != cfg_first_edge + 2)
      fail($sformatf("first read of INF_COUNT after the configuration reset taken at %0d, expected %0d",
                     axi_taken[read_id], cfg_first_edge + 2));
    axi_check(ADDR_NAN_COUNT);
    axi_check(ADDR_BLOCK_COUNT);
    wait_traffic_done();
  endtask

  task automatic test_infinity();
    token_t tokens[$];
    token_t token;
    int     id;
    int     planned = 0;
    int     sent;
    int     read_id;
    int     rise;
    int     target;

    max_cycles = 20000;
    reset_both(1'b1);
    stall_known     = 1'b0;
    e_ready_percent = 100;

    // infinite inputs: +infinity and -infinity activations, an infinite gradient
    tokens = '{row_token(2, 16'h7F80, 16'h3F80)};
    expect_row(plan_class_segment(tokens, 1'b0, 1'b1), 2, 32'h7F80_0000);
    tokens = '{row_token(5, 16'hFF80, 16'h3F80)};
    expect_row(plan_class_segment(tokens, 1'b0, 1'b1), 5, 32'hFF80_0000);
    token = row_token(0, 16'h3F80, 16'h0000);
    for (int r = 0; r < ROWS; r++)
      token.act[r] = 16'h3F80;
    token.grad[7] = 16'hFF80;
    tokens = '{token};
    id = plan_class_segment(tokens, 1'b0, 1'b1);
    for (int r = 0; r < ROWS; r++)
      expect_element(id, r, 7, 32'hFF80_0000);

    // overflow of the sum: 2^64 x 2^63 = 2^127 is finite, twice it is not
    tokens = '{row_token(3, 16'h5F80, 16'h5F00)};
    expect_row(plan_class_segment(tokens, 1'b0, 1'b0), 3, 32'h7F00_0000);
    tokens = '{row_token(3, 16'h5F80, 16'h5F00), row_token(3, 16'h5F80, 16'h5F00)};
    expect_row(plan_class_segment(tokens, 1'b0, 1'b1), 3, 32'h7F80_0000);
    tokens = '{row_token(4, 16'hDF80, 16'h5F00), row_token(4, 16'hDF80, 16'h5F00)};
    expect_row(plan_class_segment(tokens, 1'b0, 1'b1), 4, 32'hFF80_0000);

    // the largest finite value plus half an ulp ties to even past it, plus a
    // quarter ulp it stays
    row_sum_tokens(6, 32'h7F7F_FFFF, 16'h5980, 16'h5900, tokens);
    expect_row(plan_class_segment(tokens, 1'b0, 1'b1), 6, 32'h7F80_0000);
    row_sum_tokens(6, 32'h7F7F_FFFF, 16'h5900, 16'h5900, tokens);
    expect_row(plan_class_segment(tokens, 1'b0, 1'b0), 6, 32'h7F7F_FFFF);

    // a NaN and an infinity in one block count in both registers
    token = row_token(1, 16'h7F80, 16'h3F80);
    token.act[0] = 16'h7FC0;
    tokens = '{token};
    id = plan_class_segment(tokens, 1'b1, 1'b1);
    expect_row(id, 0, FP32_QNAN);
    expect_row(id, 1, 32'h7F80_0000);

    // +infinity plus -infinity is a NaN and no infinity
    tokens = '{row_token(6, 16'h7F80, 16'h3F80), row_token(6, 16'hFF80, 16'h3F80)};
    expect_row(plan_class_segment(tokens, 1'b1, 1'b0), 6, FP32_QNAN);

    foreach (segs[s])
      planned += segs[s].has_infinity;
    wait_traffic_done();
    tick(30);
    axi_check(ADDR_BLOCK_COUNT);
    axi_check(ADDR_NAN_COUNT);
    axi_check(ADDR_INF_COUNT);
    if (model_inf_count != planned)
      fail($sformatf("bench: %0d infinity blocks counted by the model, %0d planned", model_inf_count,
                     planned));

    // Configuration reset: infinity blocks sent inside it are not counted,
    // and the first access after it reads INF_COUNT as 0.
    e_ready_block = 1'b1;
    void'(plan_infinity_segment(8, 1'b0, 1'b0));
    void'(plan_infinity_segment(8, 1'b1, 1'b0));
    while (op_queue.size() > 0)
      tick();
    tick(60);
    sent = infinity_blocks_received;
    cfg_reset_request = 1'b1;
    tick(RESET_CERTAIN_LOW + 2);
    e_ready_block = 1'b0;
    while (east_segment < segs.size())
      tick();
    tick(8);
    if (infinity_blocks_received - sent != 2)
      fail($sformatf("bench: %0d infinity blocks sent during the configuration reset, planned 2",
                     infinity_blocks_received - sent));
    read_id = axi_post(1'b0, ADDR_INF_COUNT);
    cfg_reset_request = 1'b0;
    axi_wait(read_id);
    if (axi_taken[read_id] != cfg_first_edge + 2)
      fail($sformatf("first read of INF_COUNT after the configuration reset taken at %0d, expected %0d",
                     axi_taken[read_id], cfg_first_edge + 2));
    tick(20);
    axi_check(ADDR_INF_COUNT);
    axi_check(ADDR_BLOCK_COUNT);
    for (int offset = -1; offset <= 5; offset++)
      cfg_reset_near_last_beat(offset);

    // Core reset right after the last beat of an infinity block: the event
    // has left the core's registers, so the block is counted, and INF_COUNT
    // holds through the reset.
    void'(plan_infinity_segment(8, 1'b1, 1'b0));
    stop_at_last_beat();
    e_ready_pulse = 1;
    tick();
    core_reset_request = 1'b1;
    tick(RESET_CERTAIN_LOW + 4);
    core_reset_request = 1'b0;
    e_ready_block      = 1'b0;
    tick();
    rise   = cycle;
    target = rise + CORE_RESET_ENDED - 1;
    if ((target - last_cfg_edge) % 2 != 0)
      target++;
    while (cycle < target - 3)
      tick();
    read_id = axi_post(1'b0, ADDR_INF_COUNT);
    axi_wait(read_id);
    if (axi_taken[read_id] != target)
      fail($sformatf("bench: INF_COUNT read after the core reset taken at %0d, wanted %0d",
                     axi_taken[read_id], target));
    if (model_inf_count == 0)
      fail("bench: the block before the core reset not counted by the model");

    // both resets, then the first access
    core_reset_request = 1'b1;
    cfg_reset_request  = 1'b1;
    tick(10);
    read_id = axi_post(1'b0, ADDR_INF_COUNT);
    cfg_reset_request = 1'b0;
    tick(3);
    core_reset_request = 1'b0;
    axi_wait(read_id);
    if (axi_taken[read_id] != cfg_first_edge + 2)
      fail($sformatf("first read of INF_COUNT after both resets taken at %0d, expected %0d",
                     axi_taken[read_id], cfg_first_edge + 2));
    last_progress_cycle = cycle;

    // counted from zero again
    void'(plan_infinity_segment(8, 1'b0, 1'b1));
    wait_traffic_done();
    tick(30);
    axi_check(ADDR_NAN_COUNT);
    axi_check(ADDR_INF_COUNT);
    $display("infinity: %0d blocks, %0d with an infinity", blocks_received, infinity_blocks_received);
  endtask

  // ===========================================================================
  // Test: axi_apart
  // ===========================================================================

  localparam int RESPONSE_EDGES = 4;
  localparam int RESPONSE_LIMIT = 200;

  function automatic string lead_name(int lead);
    if (lead > 0)
      return $sformatf("address %0d cfg_clk cycles ahead of the data", lead);
    if (lead < 0)
      return $sformatf("data %0d cfg_clk cycles ahead of the address", -lead);
    return "address and data together";
  endfunction

  function automatic string handshake_edge(int taken[int], int id);
    if (taken.exists(id))
      return $sformatf("at cycle %0d", taken[id]);
    return "none";
  endfunction

  // A write to CONTROL that changes it, with its address and data offered
  // apart by lead configuration edges. A write that is never answered is
  // abandoned and the slave is reset, so that the next one starts clean.
  task automatic apart_write(int lead);
    logic [31:0] value = {31'd0, !model_hold};
    logic [31:0] data;
    string       name  = lead_name(lead);
    int          id;
    int          start;
    int          later;

    id    = axi_post(1'b1, ADDR_CONTROL, value, 4'hF, lead);
    start = cycle;
    while (!axi_done.exists(id) && cycle - start < RESPONSE_LIMIT)
      tick();
    if (!axi_done.exists(id)) begin
      fail($sformatf("write of %0d to CONTROL, %s: no axi_bvalid within %0d clk cycles, expected one (address handshake %s, data handshake %s)",
                     value, name, RESPONSE_LIMIT, handshake_edge(axi_address_taken, id),
                     handshake_edge(axi_data_taken, id)));
      aw_active        = 1'b0;
      b_pending        = 1'b0;
      p_bvalid_waiting = 1'b0;
      while (!cfg_edge_now)
        tick();
      tick();
      cfg_reset_request = 1'b1;
      tick(10);
      cfg_reset_request = 1'b0;
      tick(12);
      return;
    end

    // one response, soon after the later handshake
    later = axi_taken[id];
    if (axi_answered[id] > later + 2 * RESPONSE_EDGES)
      fail($sformatf("write of %0d to CONTROL, %s: axi_bvalid %0d clk edges after the later handshake at cycle %0d, expected within %0d cfg_clk edges",
                     value, name, axi_answered[id] - later, later, RESPONSE_EDGES));
    start = cycle;
    while (cycle - start < 2 * RESPONSE_EDGES) begin
      tick();
      if (cfg_edge_now && s_axi_slave_ready_valid[1] === 1'b1)
        fail($sformatf("write of %0d to CONTROL, %s: second axi_bvalid at cycle %0d, answered at %0d, expected none",
                       value, name, cycle, axi_answered[id]));
    end

    axi_read(ADDR_CONTROL, data);
    if (data !== value)
      fail($sformatf("write of %0d to CONTROL, %s: CONTROL reads %h, expected %h", value, name,
                     data, value));
  endtask

  task automatic test_axi_apart();
    int leads[6] = '{1, 2, 5, -1, -2, 0};
    max_cycles = 10000;
    reset_both(1'b0);
    axi_check(ADDR_CONTROL);
    foreach (leads[l])
      apart_write(leads[l]);
    axi_write(ADDR_CONTROL, 32'h0);
    axi_check(ADDR_CONTROL);
  endtask

  // ===========================================================================
  // Test: reset_ports
  // ===========================================================================

  // E is the first edge that samples the reset pin low, R the first that
  // samples it high again. The ports must be low from E + 3 while the pin is
  // low, and for a pin low at one edge from E + 3 to E + 6.
  localparam int PORTS_QUIET_FIRST = 3;
  localparam int PULSE_QUIET_LAST  = 6;
  localparam int LONG_RESET_EDGES  = 20;
  localparam int WEST_READY_AFTER  = 4;

  // Each signal that is not low somewhere in a window is reported once, at
  // the first edge that sees it so.
  int    quiet_edges;
  string quiet_span;
  string quiet_first[string];
  int    quiet_misses[string];

  function automatic void quiet_open();
    quiet_edges = 0;
    quiet_span  = "";
    quiet_first.delete();
    quiet_misses.delete();
  endfunction

  function automatic void expect_low(string signal, logic value, string at);
    if (value === 1'b0)
      return;
    if (!quiet_misses.exists(signal)) begin
      quiet_first[signal]  = $sformatf("%s (%b)", at, value);
      quiet_misses[signal] = 0;
    end
    quiet_misses[signal]++;
  endfunction

  function automatic void quiet_edge(string at);
    if (quiet_edges == 0)
      quiet_span = at;
    quiet_edges++;
  endfunction

  function automatic void quiet_close(string label, string at);
    foreach (quiet_misses[signal])
      fail($sformatf("%s: %s not low at edge %s, expected 0 at every edge from %s to %s (%0d of %0d edges not low)",
                     label, signal, quiet_first[signal], quiet_span, at, quiet_misses[signal],
                     quiet_edges));
  endfunction

  function automatic void core_ports_low(string at);
    quiet_edge(at);
    expect_low("w_op_ready", s_w_op_ready, at);
    expect_low("w_desc_ready", s_w_desc_ready, at);
    expect_low("e_valid", s_e_valid, at);
  endfunction

  function automatic void cfg_ports_low(string at);
    quiet_edge(at);
    expect_low("cfg_phase", s_cfg_phase, at);
    expect_low("axi_awready", s_axi_slave_ready_valid[4], at);
    expect_low("axi_wready", s_axi_slave_ready_valid[3], at);
    expect_low("axi_arready", s_axi_slave_ready_valid[2], at);
    expect_low("axi_bvalid", s_axi_slave_ready_valid[1], at);
    expect_low("axi_rvalid", s_axi_slave_ready_valid[0], at);
  endfunction

  function automatic string pin_low_name(string pin, int low_edges);
    if (low_edges == 1)
      return $sformatf("%s low at one edge", pin);
    return $sformatf("%s low for %0d edges", pin, low_edges);
  endfunction

  // A block waits at the east port with the west port idle, then rst_n is
  // low for low_edges edges. The port is checked at every edge, then a
  // segment runs through.
  task automatic core_reset_ports(int low_edges);
    string label = pin_low_name("rst_n", low_edges);
    string at;
    int    fall;
    int    offset;
    int    last;

    // a block at the east port
    e_ready_block = 1'b1;
    void'(plan_random_segment(4, VALUES_NORMAL));
    while (!(s_e_valid === 1'b1 && op_queue.size() == 0 && desc_queue.size() == 0))
      tick();
    tick(4);
    if (s_w_op_ready !== 1'b1 || s_w_desc_ready !== 1'b1 || s_e_valid !== 1'b1)
      fail($sformatf("%s: w_op_ready %b, w_desc_ready %b, e_valid %b before the reset, expected 1 1 1",
                     label, s_w_op_ready, s_w_desc_ready, s_e_valid));

    // rst_n falls after this edge, so the next one is E
    core_reset_request = 1'b1;
    tick();
    fall = cycle;
    last = (low_edges == 1) ? PULSE_QUIET_LAST : low_edges + WEST_READY_AFTER - 1;
    quiet_open();
    forever begin
      offset = cycle - fall;
      if (low_edges > 1 && offset >= low_edges)
        at = $sformatf("R+%0d", offset - low_edges);
      else
        at = $sformatf("E+%0d", offset);
      if (offset == low_edges - 1)
        core_reset_request = 1'b0;
      if (offset >= PORTS_QUIET_FIRST)
        core_ports_low(at);
      if (offset == last)
        break;
      tick();
    end
    quiet_close(label, at);

    // release: R = E + low_edges
    if (low_edges > 1) begin
      tick();
      if (s_w_op_ready !== 1'b1)
        fail($sformatf("%s: w_op_ready %b at edge R+%0d, expected 1", label, s_w_op_ready,
                       WEST_READY_AFTER));
      if (s_w_desc_ready !== 1'b1)
        fail($sformatf("%s: w_desc_ready %b at edge R+%0d, expected 1", label, s_w_desc_ready,
                       WEST_READY_AFTER));
      if (s_e_valid !== 1'b0)
        fail($sformatf("%s: e_valid %b at edge R+%0d, expected 0", label, s_e_valid,
                       WEST_READY_AFTER));
    end

    // the core works again
    while (s_w_op_ready !== 1'b1 && cycle - fall < 40)
      tick();
    if (s_w_op_ready !== 1'b1)
      fail($sformatf("%s: w_op_ready still 0 at edge E+%0d", label, cycle - fall));
    e_ready_block = 1'b0;
    void'(plan_random_segment(6, VALUES_WIDE));
    wait_traffic_done();
  endtask

  // cfg_rst_n low for low_edges edges, E chosen so that E + 3 is, or is
  // not, a cfg_clk edge of the running port. With waiting, a write and a
  // read response are held by the master, and the reset must drop them.
  task automatic cfg_reset_ports(int low_edges, bit on_cfg_edge, bit waiting);
    string label = pin_low_name("cfg_rst_n", low_edges);
    string at;
    int    fall;
    int    offset;
    int    last;
    int    start;

    if (on_cfg_edge)
      label = {label, ", E+3 a cfg_clk edge"};
    else
      label = {label, ", E+3 no cfg_clk edge"};
    if (waiting) begin
      label = {label, ", responses waiting"};
      axi_responses_held = 1'b1;
      void'(axi_post(1'b1, ADDR_CONTROL, {31'd0, !model_hold}));
      void'(axi_post(1'b0, ADDR_ID));
      start = cycle;
      while (!(p_bvalid_waiting && p_rvalid_waiting) && cycle - start < 40)
        tick();
    end else begin
      tick(4);
    end

    // E + 3 is a cfg_clk edge when the edge before E is one
    while (cycle - last_cfg_edge != (on_cfg_edge ? 0 : 1))
      tick();
    if (waiting && s_axi_slave_ready_valid[1:0] !== 2'b11)
      fail($sformatf("%s: axi_bvalid, axi_rvalid %b before the reset, expected 11", label,
                     s_axi_slave_ready_valid[1:0]));
    if (!waiting && s_axi_slave_ready_valid[4:2] !== 3'b111)
      fail($sformatf("%s: axi_awready, axi_wready, axi_arready %b before the reset, expected 111",
                     label, s_axi_slave_ready_valid[4:2]));

    // cfg_rst_n falls after this edge, so the next one is E
    axi_reset_discards = waiting;
    cfg_reset_request  = 1'b1;
    tick();
    fall = cycle;
    last = (low_edges == 1) ? PULSE_QUIET_LAST : low_edges - 1;
    quiet_open();
    forever begin
      offset = cycle - fall;
      at     = $sformatf("E+%0d", offset);
      if (offset == low_edges - 1)
        cfg_reset_request = 1'b0;
      if (offset >= PORTS_QUIET_FIRST)
        cfg_ports_low(at);
      if (offset == last)
        break;
      tick();
    end
    quiet_close(label, at);

    // the port works again, the held responses gone
    while (!cfg_alternating)
      tick();
    tick(4);
    if (waiting) begin
      b_pending          = 1'b0;
      r_pending          = 1'b0;
      p_bvalid_waiting   = 1'b0;
      p_rvalid_waiting   = 1'b0;
      axi_responses_held = 1'b0;
      axi_reset_discards = 1'b0;
    end
    axi_check(ADDR_CONTROL);
    axi_write(ADDR_CONTROL, 32'h1);
    axi_check(ADDR_CONTROL);
    axi_write(ADDR_CONTROL, 32'h0);
  endtask

  task automatic test_reset_ports();
    max_cycles = 20000;
    reset_both(1'b1);
    stall_known = 1'b0;
    core_reset_ports(LONG_RESET_EDGES);
    core_reset_ports(1);
    for (int low = 0; low < 2; low++)
      for (int phase = 0; phase < 2; phase++)
        for (int waiting = 0; waiting < 2; waiting++)
          cfg_reset_ports((low == 1) ? 1 : LONG_RESET_EDGES, phase[0], waiting[0]);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "fp":          test_fp();
      "core_reset":  test_core_reset();
      "cfg_reset":   test_cfg_reset();
      "axi":         test_axi();
      "rowmap":      test_rowmap();
      "late_desc":   test_late_desc();
      "short_reset": test_short_reset();
      "count_edge":  test_count_edge();
      "reset_flight": test_reset_flight();
      "infinity":    test_infinity();
      "axi_apart":   test_axi_apart();
      "reset_ports": test_reset_ports();
      default:       fail($sformatf("unknown test %s", name));
    endcase
    if (!traffic_done())
      fail($sformatf("traffic left over at the end of %s", name));
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    forever begin
      #(period_ns - real'($rtoi(period_ns * 500.0)) / 1000.0) clk = 1'b1;
      #(real'($rtoi(period_ns * 500.0)) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    void'(random32());
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    // a run may hold several tests, separated by commas, one after another
    begin
      string part = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_start = cycle;
          run_test(part);
          part = "";
        end else begin
          part = {part, string'(test_name[i])};
        end
      end
    end

    if (!traffic_done())
      fail("traffic left over at the end of the run");
    $display("%s: %0d blocks, %0d operand beats, %0d descriptors, %0d cycles", test_name,
             blocks_received, op_beats_total, desc_total, cycle);
    finish_run();
  end

endmodule
