// -----------------------------------------------------------------------------
// token_buffer.sv
// Elastic token buffer in ten single-port SRAMs
// -----------------------------------------------------------------------------

module token_buffer
  import wgrad_pkg::*;
#(
  localparam int TOKEN_INDEX_WIDTH = $clog2(BUFFER_TOKENS)
)
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         op_valid,
  input  logic [OP_WIDTH-1:0]          op_data,
  output logic                         token_complete,
  output logic [TOKEN_INDEX_WIDTH:0]   write_token,

  input  logic                         issue_valid,
  input  logic [PHASE_WIDTH-1:0]       issue_phase,
  input  logic                         issue_zero,
  input  logic [TOKEN_INDEX_WIDTH-1:0] issue_token,

  output logic [GRAD_WIDTH-1:0]        read_grad,
  output logic [ACT_WIDTH-1:0]         read_act
);

  // Gradient beats take columns 0 to 3, the activation word the last column.
  // Token index bit 0 picks the bank and the upper bits the address.
  localparam int BANKS         = 2;
  localparam int COLUMN_COUNT  = BEATS_PER_TOKEN + 1;
  localparam int ACT_COLUMN    = BEATS_PER_TOKEN;
  localparam int SRAM_DEPTH    = BUFFER_TOKENS / BANKS;
  localparam int ADDRESS_WIDTH = $clog2(SRAM_DEPTH);
  localparam int BEAT_INDEX_WIDTH = $clog2(BEATS_PER_TOKEN);
  localparam int ACT_PER_BEAT  = ACT_WIDTH / BEATS_PER_TOKEN;
  localparam int SRAM_WIDTH    = GRAD_WIDTH;

  // Each read select drives one slice of the read mux.
  localparam int SELECT_COPIES = 4;
  localparam int SELECT_SLICE  = SRAM_WIDTH / SELECT_COPIES;

  localparam logic [BEAT_INDEX_WIDTH-1:0] LAST_BEAT = BEAT_INDEX_WIDTH'(BEATS_PER_TOKEN - 1);

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [BEAT_INDEX_WIDTH-1:0]  beat_q;
  logic [TOKEN_INDEX_WIDTH:0]   write_token_q;
  logic [ACT_PER_BEAT-1:0]      act_stage_q [BEATS_PER_TOKEN-1];
  logic [ACT_WIDTH-1:0]         act_word;
  logic [ADDRESS_WIDTH-1:0]     write_address;
  logic                         write_bank;

  assign token_complete = op_valid && (beat_q == LAST_BEAT);
  assign write_address  = write_token_q[ADDRESS_WIDTH:1];
  assign write_bank     = write_token_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q        <= '0;
      write_token_q <= '0;
    end else if (op_valid) begin
      beat_q <= beat_q + 1'b1;
      if (beat_q == LAST_BEAT) begin
        write_token_q <= write_token_q + 1'b1;
      end
    end
  end

  // Activation fields of beats 0 to 2 wait for the last beat, which brings
  // the final pair and writes the whole word.
  for (genvar b = 0; b < BEATS_PER_TOKEN - 1; b++) begin : gen_act_stage
    always_ff @(posedge clk) begin
      if (op_valid && (beat_q == BEAT_INDEX_WIDTH'(b))) begin
        act_stage_q[b] <= op_data[OP_WIDTH-1:GRAD_WIDTH];
      end
    end
    assign act_word[b*ACT_PER_BEAT +: ACT_PER_BEAT] = act_stage_q[b];
  end

  assign act_word[ACT_WIDTH-1 -: ACT_PER_BEAT] = op_data[OP_WIDTH-1:GRAD_WIDTH];

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  logic [COLUMN_COUNT-1:0][BANKS-1:0] write_request;
  logic [COLUMN_COUNT-1:0][BANKS-1:0] read_request;
  logic [COLUMN_COUNT-1:0][BANKS-1:0] conflict;
  logic [ADDRESS_WIDTH-1:0]           read_address;
  logic                               read_bank;
  logic                               read_any;

  assign read_address = issue_token[ADDRESS_WIDTH:1];
  assign read_bank    = issue_token[0];
  assign read_any     = issue_valid && !issue_zero;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      for (int c = 0; c < BEATS_PER_TOKEN; c++) begin
        write_request[c][k] = op_valid && (beat_q == BEAT_INDEX_WIDTH'(c)) && (write_bank == 1'(k));
        read_request[c][k]  = read_any && (issue_phase == PHASE_WIDTH'(c)) && (read_bank == 1'(k));
      end
      write_request[ACT_COLUMN][k] = token_complete && (write_bank == 1'(k));
      read_request[ACT_COLUMN][k]  = read_any && (issue_phase == '0) && (read_bank == 1'(k));
    end
  end

  assign conflict = write_request & read_request;

  // ---------------------------------------------------------------------------
  // Deferred write
  // ---------------------------------------------------------------------------

  // A read and a write that meet on one SRAM let the read go first and keep
  // the write here for one cycle. The SRAM is then free, because a column is
  // read and written at most once in any four cycles, and only one SRAM can
  // meet in a cycle (the column 3 and activation writes go with phases 3 and
  // 0, which never issue together). A token still reads its own data: its
  // phase 0 issues no earlier than the edge that writes its last beat, and an
  // activation write is deferred only behind a phase 0 read, which keeps the
  // next token at least four cycles away.
  logic [COLUMN_COUNT-1:0][BANKS-1:0] deferred_q;
  logic [ADDRESS_WIDTH-1:0]           deferred_address_q;
  logic [SRAM_WIDTH-1:0]              deferred_data_q;
  logic [COLUMN_COUNT-1:0]            deferred_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_q <= '0;
    end else begin
      deferred_q <= conflict;
    end
  end

  always_ff @(posedge clk) begin
    deferred_address_q <= write_address;
    deferred_data_q    <= (conflict[ACT_COLUMN] != '0) ? act_word : op_data[GRAD_WIDTH-1:0];
  end

  for (genvar c = 0; c < COLUMN_COUNT; c++) begin : gen_deferred_column
    assign deferred_column[c] = (deferred_q[c] != '0);
  end

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  logic [SRAM_WIDTH-1:0] read_data [COLUMN_COUNT][BANKS];

  for (genvar c = 0; c < COLUMN_COUNT; c++) begin : gen_column
    logic [SRAM_WIDTH-1:0] column_data;

    if (c == ACT_COLUMN) begin : gen_act
      assign column_data = deferred_column[c] ? deferred_data_q : act_word;
    end else begin : gen_grad
      assign column_data = deferred_column[c] ? deferred_data_q : op_data[GRAD_WIDTH-1:0];
    end

    for (genvar k = 0; k < BANKS; k++) begin : gen_bank
      logic                     enable;
      logic                     write;
      logic [ADDRESS_WIDTH-1:0] address;

      assign enable = read_request[c][k] || write_request[c][k] || deferred_q[c][k];
      assign write  = !read_request[c][k] && (write_request[c][k] || deferred_q[c][k]);

      always_comb begin
        if (read_request[c][k]) begin
          address = read_address;
        end else if (deferred_q[c][k]) begin
          address = deferred_address_q;
        end else begin
          address = write_address;
        end
      end

      sram_token u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (column_data),
        .read_data  (read_data[c][k])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  // An SRAM without a read in the previous cycle contributes zero, so a
  // zero-count slot and an idle cycle give zero data.
  logic [COLUMN_COUNT-1:0][BANKS-1:0][SELECT_COPIES-1:0] read_select_q;
  logic [GRAD_WIDTH-1:0] grad_next;
  logic [ACT_WIDTH-1:0]  act_next;
  logic [GRAD_WIDTH-1:0] read_grad_q;
  logic [ACT_WIDTH-1:0]  read_act_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q <= '0;
    end else begin
      for (int c = 0; c < COLUMN_COUNT; c++) begin
        for (int k = 0; k < BANKS; k++) begin
          read_select_q[c][k] <= {SELECT_COPIES{read_request[c][k]}};
        end
      end
    end
  end

  always_comb begin
    grad_next = '0;
    for (int i = 0; i < GRAD_WIDTH; i++) begin
      for (int c = 0; c < BEATS_PER_TOKEN; c++) begin
        for (int k = 0; k < BANKS; k++) begin
          grad_next[i] = grad_next[i] | (read_data[c][k][i] & read_select_q[c][k][i / SELECT_SLICE]);
        end
      end
    end
  end

  always_comb begin
    act_next = '0;
    for (int i = 0; i < ACT_WIDTH; i++) begin
      for (int k = 0; k < BANKS; k++) begin
        act_next[i] = act_next[i] | (read_data[ACT_COLUMN][k][i] & read_select_q[ACT_COLUMN][k][i / SELECT_SLICE]);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_grad_q <= grad_next;
    read_act_q  <= act_next;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign write_token = write_token_q;
  assign read_grad   = read_grad_q;
  assign read_act    = read_act_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  `define ARMING_RESET rst_n
  `include "assert_arming.svh"

  // A deferred write always finds its SRAM free.
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (deferred_q & (read_request | write_request)) == '0);

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    $onehot0(conflict));

endmodule
