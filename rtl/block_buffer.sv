// -----------------------------------------------------------------------------
// block_buffer.sv
// Block slots, cut-through and east port registers
// -----------------------------------------------------------------------------

module block_buffer
  import wgrad_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,

  // slot reservation
  input  logic                   slot_reserve,
  input  logic [DESC_WIDTH-1:0]  slot_desc,
  output logic                   slot_free,

  // drain from tile 7
  input  logic                   drain_valid,
  input  logic [DRAIN_WIDTH-1:0] drain_data,

  // east link
  output logic                   e_valid,
  input  logic                   e_ready,
  output logic [BEAT_WIDTH-1:0]  e_data,
  output logic                   e_last,
  output logic [DESC_WIDTH-1:0]  e_desc,

  // status and events
  output logic                   back_busy,
  output logic                   block_sent,
  output logic                   nan_block,
  output logic                   infinity_block
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int SLOT_BITS     = $clog2(BLOCK_SLOTS);
  localparam int COLUMN_BITS   = $clog2(BLOCK_COLUMNS);
  localparam int BEAT_BITS     = $clog2(BEATS_PER_BLOCK);
  localparam int ADDRESS_WIDTH = SLOT_BITS + COLUMN_BITS;

  // Each SRAM word holds two rows of one column, and one beat is half a
  // column, so a beat is read from half of the SRAMs.
  localparam int ROWS_PER_WORD  = 2;
  localparam int WORD_WIDTH     = ROWS_PER_WORD * FP32_WIDTH;
  localparam int SRAMS          = ROWS / ROWS_PER_WORD;
  localparam int SRAMS_PER_BEAT = SRAMS / 2;
  localparam int ELEMENTS       = BEAT_WIDTH / FP32_WIDTH;
  localparam int DESC_GROUPS    = DESC_WIDTH / FP32_WIDTH;

  // Beats held behind the read stage: the output queue and the port register.
  localparam int QUEUE_DEPTH = 2;

  typedef logic [SLOT_BITS:0]       pointer_t;
  typedef logic [SLOT_BITS-1:0]     slot_t;
  typedef logic [COLUMN_BITS-1:0]   column_t;
  typedef logic [BEAT_BITS-1:0]     beat_t;
  typedef logic [ADDRESS_WIDTH-1:0] address_t;
  typedef logic [WORD_WIDTH-1:0]    word_t;

  // ---------------------------------------------------------------------------
  // Reservation
  // ---------------------------------------------------------------------------

  pointer_t              reserve_pointer;
  pointer_t              free_pointer;
  logic [DESC_WIDTH-1:0] descriptor [BLOCK_SLOTS];
  logic                  port_valid;

  // The request crosses the macro from the sequencer, so it is registered
  // on arrival. Its drain follows about 15 cycles later.
  logic                  reserve_request;
  logic [DESC_WIDTH-1:0] reserve_descriptor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_request <= 1'b0;
    end else begin
      reserve_request <= slot_reserve;
    end
  end

  always_ff @(posedge clk) begin
    reserve_descriptor <= slot_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_pointer <= '0;
    end else if (reserve_request) begin
      reserve_pointer <= reserve_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_request) begin
      descriptor[reserve_pointer[SLOT_BITS-1:0]] <= reserve_descriptor;
    end
  end

  // Slot count. A slot is freed when its last beat is taken. The next state
  // is found for both values of e_ready, which arrives late and only selects.
  // The kept nets stop synthesis from folding e_ready back into the sums.
  pointer_t reserve_next;
  pointer_t used_if_ready;
  pointer_t used_if_stall;
  logic     last_beat_shown;

  (* keep = "true" *) pointer_t free_if_ready;
  (* keep = "true" *) logic     slot_free_if_ready;
  (* keep = "true" *) logic     slot_free_if_stall;
  (* keep = "true" *) logic     back_busy_if_ready;
  (* keep = "true" *) logic     back_busy_if_stall;

  assign last_beat_shown    = port_valid && e_last;
  assign reserve_next       = reserve_pointer + pointer_t'(reserve_request);
  assign free_if_ready      = free_pointer + pointer_t'(last_beat_shown);
  assign used_if_ready      = reserve_next - free_if_ready;
  assign used_if_stall      = reserve_next - free_pointer;
  assign slot_free_if_ready = used_if_ready != pointer_t'(BLOCK_SLOTS);
  assign slot_free_if_stall = used_if_stall != pointer_t'(BLOCK_SLOTS);
  assign back_busy_if_ready = used_if_ready != '0;
  assign back_busy_if_stall = used_if_stall != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pointer <= '0;
      slot_free    <= 1'b1;
      back_busy    <= 1'b0;
    end else if (e_ready) begin
      free_pointer <= free_if_ready;
      slot_free    <= slot_free_if_ready;
      back_busy    <= back_busy_if_ready;
    end else begin
      slot_free    <= slot_free_if_stall;
      back_busy    <= back_busy_if_stall;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain writes
  // ---------------------------------------------------------------------------

  pointer_t drain_pointer;
  column_t  drain_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pointer <= '0;
      drain_column  <= '0;
    end else if (drain_valid) begin
      drain_column <= drain_column + 1'b1;
      if (drain_column == column_t'(BLOCK_COLUMNS - 1)) begin
        drain_pointer <= drain_pointer + 1'b1;
      end
    end
  end

  // Lane l of the drain bus carries row ROWS-1-l. SRAM s takes rows 2s and
  // 2s+1 of each column, lower row in the lower half of the word.
  word_t    write_data [SRAMS];
  address_t write_address;

  assign write_address = {drain_pointer[SLOT_BITS-1:0], drain_column};

  for (genvar s = 0; s < SRAMS; s++) begin : gen_write_data
    for (genvar k = 0; k < ROWS_PER_WORD; k++) begin : gen_row
      localparam int ROW  = ROWS_PER_WORD * s + k;
      localparam int LANE = ROWS - 1 - ROW;
      assign write_data[s][k*FP32_WIDTH +: FP32_WIDTH] = drain_data[LANE*FP32_WIDTH +: FP32_WIDTH];
    end
  end

  // NaN check on arrival
  logic [ROWS-1:0] lane_nan;
  logic            column_nan;
  slot_t           column_slot;
  logic            nan_seen [BLOCK_SLOTS];

  for (genvar l = 0; l < ROWS; l++) begin : gen_lane_nan
    assign lane_nan[l] = drain_data[l*FP32_WIDTH +: FP32_WIDTH] == FP32_QNAN;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_nan <= 1'b0;
    end else begin
      column_nan <= drain_valid && (lane_nan != '0);
    end
  end

  always_ff @(posedge clk) begin
    column_slot <= drain_pointer[SLOT_BITS-1:0];
  end

  // A slot's flag is cleared when it is reserved, well ahead of its drain.
  always_ff @(posedge clk) begin
    if (reserve_request) begin
      nan_seen[reserve_pointer[SLOT_BITS-1:0]] <= 1'b0;
    end
    if (column_nan) begin
      nan_seen[column_slot] <= 1'b1;
    end
  end

  // Infinity check on arrival
  logic [ROWS-1:0] lane_infinity;
  logic            column_infinity;
  logic            infinity_seen [BLOCK_SLOTS];

  for (genvar l = 0; l < ROWS; l++) begin : gen_lane_infinity
    assign lane_infinity[l] = drain_data[l*FP32_WIDTH +: FP32_WIDTH-1] == FP32_INFINITY[FP32_WIDTH-2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_infinity <= 1'b0;
    end else begin
      column_infinity <= drain_valid && (lane_infinity != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_request) begin
      infinity_seen[reserve_pointer[SLOT_BITS-1:0]] <= 1'b0;
    end
    if (column_infinity) begin
      infinity_seen[column_slot] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Cut-through register
  // ---------------------------------------------------------------------------

  // Rows 0 to 3 of every drain column, so that the first beat of a block can
  // leave in the cycle after its column arrives, ahead of the SRAM read.
  logic [BEAT_WIDTH-1:0] cut_data;

  always_ff @(posedge clk) begin
    for (int q = 0; q < ELEMENTS; q++) begin
      cut_data[q*FP32_WIDTH +: FP32_WIDTH] <= drain_data[(ROWS-1-q)*FP32_WIDTH +: FP32_WIDTH];
    end
  end

  // ---------------------------------------------------------------------------
  // Read scheduling
  // ---------------------------------------------------------------------------

  pointer_t   read_pointer;
  beat_t      read_beat;
  logic       stage_valid;
  logic [1:0] queue_count;

  logic head_present;
  logic head_draining;
  logic column_written;
  logic first_column_arriving;
  logic room;
  logic read_issue;
  logic cut_issue;
  logic beat_issue;

  // Columns of the slot in drain are readable from the cycle after their
  // write, so the SRAM never sees a read and a write of one word together.
  assign head_present          = read_pointer != reserve_pointer;
  assign head_draining         = read_pointer == drain_pointer;
  assign column_written        = !head_draining || (read_beat[BEAT_BITS-1:1] < drain_column);
  assign first_column_arriving = head_draining && drain_valid && (drain_column == '0) && (read_beat == '0);

  // Issue only when the beat is sure of a place behind the read stage if the
  // port stops now, so that e_ready stays out of the read path.
  assign room = (3'(stage_valid) + 3'(queue_count) + 3'(port_valid)) <= 3'(QUEUE_DEPTH);

  assign read_issue = head_present && room && column_written;
  assign cut_issue  = head_present && room && first_column_arriving;
  assign beat_issue = read_issue || cut_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_beat    <= '0;
    end else if (beat_issue) begin
      read_beat <= read_beat + 1'b1;
      if (read_beat == beat_t'(BEATS_PER_BLOCK - 1)) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  word_t    read_data [SRAMS];
  address_t read_address;

  assign read_address = {read_pointer[SLOT_BITS-1:0], read_beat[BEAT_BITS-1:1]};

  // Even beats read SRAMs 0 and 1 (rows 0 to 3), odd beats SRAMs 2 and 3.
  for (genvar s = 0; s < SRAMS; s++) begin : gen_sram
    logic read_enable;

    assign read_enable = read_issue && (read_beat[0] == (s >= SRAMS_PER_BEAT));

    sram_block u_sram (
      .write_clk     (clk),
      .write_enable  (drain_valid),
      .write_address (write_address),
      .write_data    (write_data[s]),
      .read_clk      (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  // The wide selects are cloned, one copy for each 32-bit element, and
  // marked so that synthesis does not join the copies again.
  (* dont_touch = "true" *) logic [ELEMENTS-1:0] stage_valid_copy;
  (* dont_touch = "true" *) logic [ELEMENTS-1:0] stage_cut;
  (* dont_touch = "true" *) logic [ELEMENTS-1:0] stage_odd;

  slot_t stage_slot;
  logic  stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid      <= 1'b0;
      stage_valid_copy <= '0;
    end else begin
      stage_valid      <= beat_issue;
      stage_valid_copy <= {ELEMENTS{beat_issue}};
    end
  end

  always_ff @(posedge clk) begin
    stage_cut  <= {ELEMENTS{cut_issue}};
    stage_odd  <= {ELEMENTS{read_beat[0]}};
    stage_slot <= read_pointer[SLOT_BITS-1:0];
    stage_last <= read_beat == beat_t'(BEATS_PER_BLOCK - 1);
  end

  // ---------------------------------------------------------------------------
  // Output queue and port register
  // ---------------------------------------------------------------------------

  (* dont_touch = "true" *) logic [ELEMENTS-1:0] queue_write_pointer;
  (* dont_touch = "true" *) logic [ELEMENTS-1:0] queue_read_pointer;
  (* dont_touch = "true" *) logic [ELEMENTS-1:0] queue_filled;

  // Copies of port_valid, one for each 32-bit group of the port register,
  // so that the load enable of each group is e_ready and one gate.
  (* dont_touch = "true" *) logic [ELEMENTS-1:0]    port_full_data;
  (* dont_touch = "true" *) logic [DESC_GROUPS-1:0] port_full_desc;

  slot_t queue_slot [QUEUE_DEPTH];
  logic  queue_last [QUEUE_DEPTH];
  slot_t port_slot;

  // Queue and port control, found for both values of e_ready from registers
  // alone, so that the late e_ready only selects the next state.
  typedef struct packed {
    logic       port_valid;
    logic [1:0] queue_count;
    logic       queue_filled;
    logic       write_pointer;
    logic       read_pointer;
  } flow_t;

  function automatic flow_t flow_step(
    input logic       ready,
    input logic       valid,
    input logic [1:0] count,
    input logic       write_entry,
    input logic       read_entry,
    input logic       stage
  );
    flow_t next;
    logic  take;
    logic  filled;
    logic  push;
    logic  pop;
    take               = !valid || ready;
    filled             = count != '0;
    pop                = take && filled;
    push               = stage && !(take && !filled);
    next.port_valid    = take ? (filled || stage) : valid;
    next.queue_count   = count + 2'(push) - 2'(pop);
    next.queue_filled  = next.queue_count != '0;
    next.write_pointer = write_entry ^ push;
    next.read_pointer  = read_entry ^ pop;
    return next;
  endfunction

  (* keep = "true" *) flow_t flow_if_ready;
  (* keep = "true" *) flow_t flow_if_stall;
  flow_t flow_next;

  assign flow_if_ready = flow_step(1'b1, port_valid, queue_count, queue_write_pointer[0], queue_read_pointer[0], stage_valid);
  assign flow_if_stall = flow_step(1'b0, port_valid, queue_count, queue_write_pointer[0], queue_read_pointer[0], stage_valid);
  assign flow_next     = e_ready ? flow_if_ready : flow_if_stall;

  // The port's valid also takes port_rst_n, one cycle ahead of rst_n, so
  // that no beat leaves at the first edge of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid          <= 1'b0;
      port_full_data      <= '0;
      port_full_desc      <= '0;
      queue_count         <= '0;
      queue_filled        <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
    end else begin
      port_valid          <= port_rst_n && flow_next.port_valid;
      port_full_data      <= {ELEMENTS{port_rst_n && flow_next.port_valid}};
      port_full_desc      <= {DESC_GROUPS{port_rst_n && flow_next.port_valid}};
      queue_count         <= flow_next.queue_count;
      queue_filled        <= {ELEMENTS{flow_next.queue_filled}};
      queue_write_pointer <= {ELEMENTS{flow_next.write_pointer}};
      queue_read_pointer  <= {ELEMENTS{flow_next.read_pointer}};
    end
  end

  // The port register loads whenever it is empty or its beat is taken, from
  // the queue if it holds a beat, else straight from the read stage.
  logic  port_take;
  slot_t next_slot;
  logic  next_last;

  assign port_take = !port_valid || e_ready;
  assign next_slot = queue_filled[0] ? queue_slot[queue_read_pointer[0]] : stage_slot;
  assign next_last = queue_filled[0] ? queue_last[queue_read_pointer[0]] : stage_last;

  // The entry under the write pointer is always free while the read stage
  // holds a beat, so it is written whether or not the beat is queued.
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      queue_slot[queue_write_pointer[0]] <= stage_slot;
      queue_last[queue_write_pointer[0]] <= stage_last;
    end
  end

  // port control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_last <= 1'b0;
    end else if (port_take) begin
      e_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      port_slot <= next_slot;
    end
  end

  for (genvar g = 0; g < DESC_GROUPS; g++) begin : gen_desc_group
    localparam int LSB = g * FP32_WIDTH;

    logic [FP32_WIDTH-1:0] port_group;

    always_ff @(posedge clk) begin
      if (e_ready || !port_full_desc[g]) begin
        port_group <= descriptor[next_slot][LSB +: FP32_WIDTH];
      end
    end

    assign e_desc[LSB +: FP32_WIDTH] = port_group;
  end

  assign e_valid = port_valid;

  // data path, one element at a time
  for (genvar q = 0; q < ELEMENTS; q++) begin : gen_element
    localparam int LSB       = q * FP32_WIDTH;
    localparam int SRAM_EVEN = q / ROWS_PER_WORD;
    localparam int SRAM_ODD  = SRAM_EVEN + SRAMS_PER_BEAT;
    localparam int WORD_LSB  = (q % ROWS_PER_WORD) * FP32_WIDTH;

    logic [FP32_WIDTH-1:0] from_sram;
    logic [FP32_WIDTH-1:0] from_stage;
    logic [FP32_WIDTH-1:0] from_queue;
    logic [FP32_WIDTH-1:0] queue_entry [QUEUE_DEPTH];
    logic [FP32_WIDTH-1:0] port_element;

    assign from_sram  = stage_odd[q] ? read_data[SRAM_ODD][WORD_LSB +: FP32_WIDTH] : read_data[SRAM_EVEN][WORD_LSB +: FP32_WIDTH];
    assign from_stage = stage_cut[q] ? cut_data[LSB +: FP32_WIDTH] : from_sram;
    assign from_queue = queue_entry[queue_read_pointer[q]];

    always_ff @(posedge clk) begin
      if (stage_valid_copy[q]) begin
        queue_entry[queue_write_pointer[q]] <= from_stage;
      end
    end

    always_ff @(posedge clk) begin
      if (e_ready || !port_full_data[q]) begin
        port_element <= queue_filled[q] ? from_queue : from_stage;
      end
    end

    assign e_data[LSB +: FP32_WIDTH] = port_element;
  end

  // ---------------------------------------------------------------------------
  // Block end
  // ---------------------------------------------------------------------------

  logic last_nan_shown;
  logic last_infinity_shown;

  assign last_nan_shown      = last_beat_shown && nan_seen[port_slot];
  assign last_infinity_shown = last_beat_shown && infinity_seen[port_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_sent     <= 1'b0;
      nan_block      <= 1'b0;
      infinity_block <= 1'b0;
    end else begin
      block_sent     <= e_ready && last_beat_shown;
      nan_block      <= e_ready && last_nan_shown;
      infinity_block <= e_ready && last_infinity_shown;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  `define ARMING_RESET rst_n
  `include "assert_arming.svh"

  drain_into_reserved_slot : assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    drain_valid |-> drain_pointer != reserve_pointer
  );

  // slot_free answers a request two cycles later, so requests must not
  // come in consecutive cycles (the sequencer spaces them by 32 or more).
  reserve_only_when_free : assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    slot_reserve |-> slot_free
  );

  reserve_requests_spaced : assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    slot_reserve |=> !slot_reserve
  );

  no_read_of_word_in_write : assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (read_issue && drain_valid) |-> read_address != write_address
  );

  queue_never_overflows : assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    flow_next.queue_count <= 2'(QUEUE_DEPTH)
  );

  copies_agree : assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (stage_valid_copy == {ELEMENTS{stage_valid}}) && (queue_filled == {ELEMENTS{queue_count != '0}}) &&
    (queue_write_pointer == {ELEMENTS{queue_write_pointer[0]}}) && (queue_read_pointer == {ELEMENTS{queue_read_pointer[0]}}) &&
    (stage_cut == {ELEMENTS{stage_cut[0]}}) && (stage_odd == {ELEMENTS{stage_odd[0]}}) &&
    (port_full_data == {ELEMENTS{port_valid}}) && (port_full_desc == {DESC_GROUPS{port_valid}})
  );

endmodule
