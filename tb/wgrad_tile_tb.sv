// -----------------------------------------------------------------------------
// wgrad_tile_tb.sv
// Self-checking testbench of one MAC tile
// -----------------------------------------------------------------------------

module wgrad_tile_tb;

  import wgrad_model_pkg::*;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic          clk            = 1'b0;
  logic          rst_n          = 1'b0;
  logic          scan_en        = 1'b0;
  logic [3:0]    scan_in        = '0;
  wire  [3:0]    scan_out;

  logic          grad_in_valid  = 1'b0;
  logic [1:0]    grad_in_phase  = '0;
  logic          grad_in_first  = 1'b0;
  logic          grad_in_last   = 1'b0;
  logic [127:0]  grad_in_data   = '0;
  logic          act_in_load    = 1'b0;
  logic [127:0]  act_in_data    = '0;
  logic [223:0]  drain_in_data  = '0;

  wire           grad_out_valid;
  wire  [1:0]    grad_out_phase;
  wire           grad_out_first;
  wire           grad_out_last;
  wire  [127:0]  grad_out_data;
  wire           act_out_load;
  wire  [127:0]  act_out_data;
  wire           drain_out_valid;
  wire  [255:0]  drain_out_data;

  wgrad_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .grad_in_valid   (grad_in_valid),
    .grad_in_phase   (grad_in_phase),
    .grad_in_first   (grad_in_first),
    .grad_in_last    (grad_in_last),
    .grad_in_data    (grad_in_data),
    .act_in_load     (act_in_load),
    .act_in_data     (act_in_data),
    .drain_in_data   (drain_in_data),
    .grad_out_valid  (grad_out_valid),
    .grad_out_phase  (grad_out_phase),
    .grad_out_first  (grad_out_first),
    .grad_out_last   (grad_out_last),
    .grad_out_data   (grad_out_data),
    .act_out_load    (act_out_load),
    .act_out_data    (act_out_data),
    .drain_out_valid (drain_out_valid),
    .drain_out_data  (drain_out_data)
  );

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int PHASES       = 4;
  localparam int LANES        = 8;
  localparam int DRAIN_BEATS  = 32;

  // A drain's column 0 leaves at T0 + 8 (specification section 5), and two
  // last tokens come at least 32 cycles apart (section 6).
  localparam int DRAIN_DELAY  = 8;
  localparam int LAST_SPACING = 32;

  // The drain answers a reset through the tile's registered reset copies, so
  // its outputs are judged again from the second edge after the reset's last.
  localparam int DRAIN_RESET_EDGES = 2;

  localparam int INITIAL_RESET_EDGES = 5;

  // A phase taken by the input register at edge T is written to its bank at
  // T + 7 only if rst_n is high at edges T to T + 5, because the registered
  // reset copy clears the PE column's valid pipeline and write enables.
  localparam int WRITE_EDGES = 6;

  typedef enum int {
    VALUES_NORMAL,
    VALUES_WIDE,
    VALUES_SPECIAL,
    VALUES_CANCEL,
    VALUES_ZERO
  } value_kind_t;

  // ===========================================================================
  // Run control
  // ===========================================================================

  string test_name;
  int    seed;
  int    errors     = 0;
  int    cycle      = 0;
  int    max_cycles = 20000;
  real   period_ns  = 0.833;

  int    phases_taken   = 0;
  int    blocks_checked = 0;
  int    resets_given   = 0;
  int    load_checks    = 0;
  int    resumes        = 0;
  int    phases_dropped = 0;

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

  // ===========================================================================
  // Random numbers and values
  // ===========================================================================

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  localparam int SPECIAL_COUNT = 16;
  localparam bf16_t SPECIALS [SPECIAL_COUNT] = '{
    16'h0000, 16'h8000, 16'h0001, 16'h3F80, 16'hBF80, 16'h7F80, 16'hFF80,
    16'h7FC0, 16'h7F81, 16'h0080, 16'h7F7F, 16'hFF7F, 16'h1A00, 16'h5980,
    16'h7F00, 16'hFF00
  };

  function automatic bf16_t random_bf16(value_kind_t kind);
    bf16_t       value = bf16_t'(random32());
    int unsigned draw  = random32();
    case (kind)
      VALUES_NORMAL: begin
        value[14:7] = 8'(118 + draw % 19);
        if (draw[31:24] < 8'd8)
          value[14:0] = '0;
      end
      VALUES_WIDE:
        value[14:7] = 8'(1 + draw % 254);
      default:
        if (draw[31])
          value = SPECIALS[draw % SPECIAL_COUNT];
    endcase
    return value;
  endfunction

  token_t cancel_base;
  int     cancel_step = 0;

  // Cancelling segments repeat three tokens: a normal one, one with each
  // gradient 2^-8 to 2^-14 of the first one's, and the first one negated, so
  // that the sum drops most of its leading bits and keeps the small term.
  // Zero segments start from products below the normal range, which leave
  // signed zeros, and go on with signed zero and tiny products.
  function automatic token_t random_token(value_kind_t kind, bit first);
    token_t token;
    if (first)
      cancel_step = 0;
    if (kind == VALUES_CANCEL && cancel_step % 3 != 0) begin
      token = cancel_base;
      for (int n = 0; n < COLUMNS; n++)
        if (cancel_step % 3 == 1)
          token.grad[n] = {1'(random32()), token.grad[n][14:7] - 8'(random_range(8, 14)), 7'(random32())};
        else
          token.grad[n] = {~token.grad[n][15], token.grad[n][14:0]};
    end else if (kind == VALUES_ZERO) begin
      for (int r = 0; r < ROWS; r++)
        token.act[r] = {1'(random32()), first || chance(40) ? 15'h0D80 : 15'h0};
      for (int n = 0; n < COLUMNS; n++)
        token.grad[n] = {1'(random32()), chance(90) ? 15'h0D80 : 15'h3F80};
    end else begin
      for (int r = 0; r < ROWS; r++)
        token.act[r] = random_bf16(kind == VALUES_CANCEL ? VALUES_NORMAL : kind);
      for (int n = 0; n < COLUMNS; n++)
        token.grad[n] = random_bf16(kind == VALUES_CANCEL ? VALUES_NORMAL : kind);
      cancel_base = token;
    end
    cancel_step++;
    return token;
  endfunction

  function automatic value_kind_t random_kind();
    int draw = random_range(0, 99);
    if (draw < 40)
      return VALUES_NORMAL;
    if (draw < 60)
      return VALUES_WIDE;
    if (draw < 75)
      return VALUES_SPECIAL;
    return (draw < 88) ? VALUES_CANCEL : VALUES_ZERO;
  endfunction

  // ===========================================================================
  // Inputs
  // ===========================================================================

  typedef struct {
    logic         rst_n;
    logic         valid;
    logic [1:0]   phase;
    logic         first;
    logic         last;
    logic [127:0] gradient;
    logic         load;
    logic [127:0] activation;
    logic [223:0] drain;
  } inputs_t;

  // inputs on the pins at the last edge
  inputs_t applied;

  bit quiet_inputs = 1'b0;

  // Idle cycles carry noise on every bus that valid or load qualifies. Quiet
  // inputs hold their last values instead, with the drain bus low, as tile 0
  // sees them in the top.
  function automatic inputs_t idle_inputs();
    inputs_t pins;
    if (quiet_inputs) begin
      pins       = applied;
      pins.rst_n = 1'b1;
      pins.valid = 1'b0;
      pins.load  = 1'b0;
      pins.drain = '0;
      return pins;
    end
    pins.rst_n      = 1'b1;
    pins.valid      = 1'b0;
    pins.phase      = 2'(random32());
    pins.first      = random32() % 2 == 0;
    pins.last       = random32() % 2 == 0;
    pins.gradient   = random128();
    pins.load       = 1'b0;
    pins.activation = random128();
    pins.drain      = {random32(), random128(), random32(), random32(), random32()};
    return pins;
  endfunction

  function automatic void drive(inputs_t pins);
    rst_n         = pins.rst_n;
    grad_in_valid = pins.valid;
    grad_in_phase = pins.phase;
    grad_in_first = pins.first;
    grad_in_last  = pins.last;
    grad_in_data  = pins.gradient;
    act_in_load   = pins.load;
    act_in_data   = pins.activation;
    drain_in_data = pins.drain;
    applied       = pins;
  endfunction

  // ===========================================================================
  // Traffic
  // ===========================================================================

  token_t      token;
  value_kind_t kind;
  int          tokens_left     = 0;
  bit          segment_first   = 1'b0;
  bit          token_first     = 1'b0;
  bit          token_last      = 1'b0;
  int          next_phase      = 0;
  int          last_issue_edge = -1000;
  int          reset_left      = 0;
  int          segments_left   = 0;
  int          idle_percent    = 25;
  int          segment_tokens  = 0;
  bit          fixed_kind      = 1'b0;
  bit          resume_segments = 1'b0;
  int          first_done_edge = 1 << 30;
  int          workload_start  = -1;
  int          workload_end    = -1;
  int          workload_tokens = 0;

  function automatic logic [127:0] phase_gradient(token_t value, int phase);
    logic [127:0] lanes;
    for (int j = 0; j < LANES; j++)
      lanes[16*j +: 16] = value.grad[LANES*phase + j];
    return lanes;
  endfunction

  // The token in progress is dropped, as the tile drops it. So is the segment,
  // unless resume_segments is set and its first token has been written to
  // every bank, in which case the segment goes on after the reset with the
  // first flag clear and reads the banks as the reset left them.
  function automatic void start_reset(int edges);
    bit resume = resume_segments && tokens_left > 0 && first_done_edge <= cycle + 1 - WRITE_EDGES;
    reset_left      = edges;
    next_phase      = 0;
    last_issue_edge = -1000;
    resets_given++;
    if (resume)
      resumes++;
    else
      tokens_left = 0;
  endfunction

  // inputs for the coming edge, which is edge cycle + 1
  function automatic inputs_t next_inputs();
    inputs_t pins = idle_inputs();

    // reset, with noise on valid and load too
    if (reset_left > 0) begin
      reset_left--;
      pins.rst_n = 1'b0;
      pins.valid = chance(50);
      pins.load  = chance(50);
      return pins;
    end

    // phases 1 to 3 follow phase 0 in consecutive cycles
    if (next_phase != 0) begin
      pins.valid    = 1'b1;
      pins.phase    = 2'(next_phase);
      pins.first    = token_first;
      pins.last     = token_last;
      pins.gradient = phase_gradient(token, next_phase);
      next_phase  = (next_phase + 1) % PHASES;
      return pins;
    end

    // phase 0 of a new token, after an optional gap
    if (tokens_left == 0) begin
      if (segments_left == 0)
        return pins;
      segments_left--;
      tokens_left     = segment_tokens != 0 ? segment_tokens : random_range(1, 8);
      segment_first   = 1'b1;
      first_done_edge = 1 << 30;
      if (!fixed_kind)
        kind = random_kind();
    end
    if (chance(idle_percent))
      return pins;
    token_last = tokens_left == 1;
    if (token_last && cycle + 1 - last_issue_edge < LAST_SPACING)
      return pins;
    token           = random_token(kind, segment_first);
    token_first     = segment_first;
    segment_first   = 1'b0;
    pins.valid      = 1'b1;
    pins.phase      = 2'd0;
    pins.first      = token_first;
    pins.last       = token_last;
    pins.gradient   = phase_gradient(token, 0);
    pins.load       = 1'b1;
    pins.activation = token.act;
    next_phase      = 1;
    tokens_left--;
    if (token_last)
      last_issue_edge = cycle + 1;
    return pins;
  endfunction

  // ===========================================================================
  // Expected behaviour
  // ===========================================================================

  typedef struct {
    int    start;
    fp32_t column [DRAIN_BEATS];
  } drain_t;

  typedef struct {
    int    edge_taken;
    int    phase;
    fp32_t previous [LANES];
  } bank_write_t;

  // sums holds each column's latest result, accumulators the bank contents
  fp32_t        sums [DRAIN_BEATS];
  fp32_t        accumulators [DRAIN_BEATS];
  bank_write_t  writes[$];
  drain_t       drains[$];
  logic [127:0] word;
  bit           word_known        = 1'b0;
  bit           reset_seen        = 1'b0;
  int           drain_judged_from = 1 << 30;
  int           last_phase0_edge  = -1;

  // lane l + 1 moves into lane l and lane 0 into lane 7
  function automatic logic [127:0] rotate(logic [127:0] value);
    return {value[15:0], value[127:16]};
  endfunction

  // PE column j accumulates the tile's activation (lane 0) times gradient
  // lane j into block column 8p + j, from +0.0 at a first token.
  function automatic void take_phase(inputs_t pins);
    int          p = int'(pins.phase);
    bank_write_t write;
    phases_taken++;
    if (p == 0)
      last_phase0_edge = cycle;
    if (pins.first && p == PHASES - 1)
      first_done_edge = cycle;
    if (workload_start < 0)
      workload_start = cycle;
    workload_end = cycle;
    write.edge_taken = cycle;
    write.phase      = p;
    for (int j = 0; j < LANES; j++) begin
      write.previous[j]   = accumulators[LANES*p + j];
      sums[LANES*p + j] = wgrad_model::accumulate(pins.first ? 32'h0 : accumulators[LANES*p + j],
                                                   word[15:0], pins.gradient[16*j +: 16]);
      if (!pins.last)
        accumulators[LANES*p + j] = sums[LANES*p + j];
    end
    if (!pins.last)
      writes.push_back(write);
    if (pins.last && p == PHASES - 1) begin
      drain_t drain;
      drain.start  = last_phase0_edge + DRAIN_DELAY;
      drain.column = sums;
      drains.push_back(drain);
    end
  endfunction

  // A reset at this edge drops the bank writes of the phases taken at the
  // WRITE_EDGES - 1 edges before it, latest first.
  function automatic void drop_writes();
    while (writes.size() != 0 && writes[0].edge_taken < cycle + 1 - WRITE_EDGES)
      void'(writes.pop_front());
    while (writes.size() != 0) begin
      bank_write_t write = writes.pop_back();
      for (int j = 0; j < LANES; j++)
        accumulators[LANES*write.phase + j] = write.previous[j];
      phases_dropped++;
    end
  endfunction

  function automatic void check_drain();
    logic  valid = 1'b0;
    fp32_t value = '0;
    while (drains.size() != 0 && cycle >= drains[0].start + DRAIN_BEATS) begin
      blocks_checked++;
      void'(drains.pop_front());
    end
    if (drains.size() != 0 && cycle >= drains[0].start) begin
      valid = 1'b1;
      value = drains[0].column[cycle - drains[0].start];
    end
    if (cycle < drain_judged_from)
      return;
    if (drain_out_valid !== valid)
      fail($sformatf("drain_out_valid %b, expected %b", drain_out_valid, valid));
    else if (drain_out_data[31:0] !== value)
      fail($sformatf("drain lane 0 %h, expected %h%s", drain_out_data[31:0], value,
                     valid ? $sformatf(" (column %0d)", cycle - drains[0].start) : " outside a drain"));
  endfunction

  // Outputs after edge cycle, against the inputs on the pins at that edge
  function automatic void check_edge();
    inputs_t pins = applied;

    // registered copies, with and without reset
    if (cycle >= 2) begin
      if ({grad_out_phase, grad_out_first, grad_out_last} !== {pins.phase, pins.first, pins.last})
        fail($sformatf("grad_out phase %0d first %b last %b, expected %0d %b %b", grad_out_phase,
                       grad_out_first, grad_out_last, pins.phase, pins.first, pins.last));
      if (grad_out_data !== pins.gradient)
        fail($sformatf("grad_out_data %h, expected %h", grad_out_data, pins.gradient));
      if (drain_out_data[255:32] !== pins.drain)
        fail($sformatf("drain lanes 1 to 7 %h, expected %h", drain_out_data[255:32], pins.drain));
    end
    if (pins.rst_n === 1'b0)
      reset_seen = 1'b1;
    if (reset_seen) begin
      if (grad_out_valid !== (pins.rst_n && pins.valid))
        fail($sformatf("grad_out_valid %b, expected %b", grad_out_valid, pins.rst_n && pins.valid));
      if (act_out_load !== (pins.rst_n && pins.load))
        fail($sformatf("act_out_load %b, expected %b", act_out_load, pins.rst_n && pins.load));
      load_checks++;
    end

    // The word loads at every edge with act_in_load high, reset or not.
    if (pins.load === 1'b1) begin
      word       = pins.activation;
      word_known = 1'b1;
    end
    if (word_known && act_out_data !== rotate(word))
      fail($sformatf("act_out_data %h, expected %h", act_out_data, rotate(word)));

    // phases and drains
    if (pins.rst_n === 1'b0) begin
      drop_writes();
      drains.delete();
      drain_judged_from = cycle + DRAIN_RESET_EDGES;
    end else if (pins.valid === 1'b1) begin
      take_phase(pins);
    end
    check_drain();
  endfunction

  // ===========================================================================
  // Cycle
  // ===========================================================================

  // Checks and drivers run a quarter period after each rising edge.
  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
      cycle++;
      check_edge();
      if (cycle >= max_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
        finish_run();
      end
      drive(next_inputs());
    end
  endtask

  task automatic wait_idle();
    while (segments_left != 0 || tokens_left != 0 || next_phase != 0 || reset_left != 0 ||
           drains.size() != 0)
      tick();
    tick(DRAIN_DELAY + DRAIN_BEATS);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // back-to-back and spaced segments of one to eight tokens
  task automatic test_segments();
    segments_left = 70;
    wait_idle();
  endtask

  // Resets of one to six edges at random points of the traffic, in segments,
  // drains and gaps, with noise on valid and load while rst_n is low.
  task automatic test_resets();
    int lengths[4] = '{1, 2, 4, 6};
    idle_percent = 15;
    for (int trial = 0; trial < 40; trial++) begin
      segments_left = random_range(1, 3);
      tick(random_range(4, 90));
      start_reset(lengths[trial % 4]);
      tick(random_range(0, 3) + lengths[trial % 4]);
    end
    segments_left = 3;
    wait_idle();
  endtask

  // Resets of one to six edges inside segments of four to eight tokens. A
  // segment whose first token is in every bank goes on after the reset, so
  // its next token reads what the reset left in the accumulators.
  task automatic test_resume();
    int lengths[4] = '{1, 2, 4, 6};
    idle_percent    = 10;
    resume_segments = 1'b1;
    for (int trial = 0; trial < 60; trial++) begin
      segments_left  = 1;
      segment_tokens = random_range(4, 8);
      tick(random_range(10, 30));
      start_reset(lengths[trial % 4]);
      tick(lengths[trial % 4]);
      while (tokens_left != 0 || next_phase != 0)
        tick();
      tick(DRAIN_DELAY + DRAIN_BEATS + random_range(0, 20));
    end
    wait_idle();
    if (resumes < 20 || phases_dropped < 20)
      fail($sformatf("only %0d segments resumed and %0d bank writes dropped", resumes, phases_dropped));
  endtask

  // Back-to-back segments of 16 tokens of normal values, as the top issues
  // them in its workload, for the tile's power.
  task automatic test_workload();
    real macs;
    idle_percent   = 0;
    quiet_inputs   = 1'b1;
    segment_tokens = 16;
    fixed_kind     = 1'b1;
    kind           = VALUES_NORMAL;
    segments_left  = 72;
    wait_idle();
    workload_tokens = phases_taken / PHASES;
    macs = real'(LANES * PHASES * workload_tokens) / real'(workload_end - workload_start + 1);
    if (workload_end - workload_start + 1 != phases_taken)
      fail($sformatf("%0d idle cycles between the first and last phase",
                     workload_end - workload_start + 1 - phases_taken));
    $display("FIGURE macs_per_cycle %0.2f", macs);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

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
      test_name = "segments";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    void'(random32());
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    // rst_n low from the start
    drive(idle_inputs());
    rst_n         = 1'b0;
    applied.rst_n = 1'b0;
    reset_left    = INITIAL_RESET_EDGES - 1;
    tick(INITIAL_RESET_EDGES + 2);

    case (test_name)
      "segments": test_segments();
      "resets":   test_resets();
      "resume":   test_resume();
      "workload": test_workload();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    if (blocks_checked == 0 || phases_taken == 0 || load_checks == 0)
      fail($sformatf("nothing judged: %0d blocks, %0d phases", blocks_checked, phases_taken));
    $display("%s: %0d blocks drained and checked, %0d phases, %0d resets, %0d segments resumed, %0d bank writes dropped, %0d cycles",
             test_name, blocks_checked, phases_taken, resets_given, resumes, phases_dropped, cycle);
    finish_run();
  end

endmodule
