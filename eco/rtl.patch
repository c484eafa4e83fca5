diff -ru a/block_buffer.sv b/block_buffer.sv
--- a/block_buffer.sv
+++ b/block_buffer.sv
@@ -28,7 +28,8 @@
   // status and events
   output logic                   back_busy,
   output logic                   block_sent,
-  output logic                   nan_block
+  output logic                   nan_block,
+  output logic                   infinity_block
 );
 
   // ---------------------------------------------------------------------------
@@ -204,6 +205,32 @@
     end
   end
 
+  // Infinity check on arrival
+  logic [ROWS-1:0] lane_infinity;
+  logic            column_infinity;
+  logic            infinity_seen [BLOCK_SLOTS];
+
+  for (genvar l = 0; l < ROWS; l++) begin : gen_lane_infinity
+    assign lane_infinity[l] = drain_data[l*FP32_WIDTH +: FP32_WIDTH-1] == FP32_INFINITY[FP32_WIDTH-2:0];
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      column_infinity <= 1'b0;
+    end else begin
+      column_infinity <= drain_valid && (lane_infinity != '0);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reserve_request) begin
+      infinity_seen[reserve_pointer[SLOT_BITS-1:0]] <= 1'b0;
+    end
+    if (column_infinity) begin
+      infinity_seen[column_slot] <= 1'b1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Cut-through register
   // ---------------------------------------------------------------------------
@@ -487,8 +514,10 @@
   // ---------------------------------------------------------------------------
 
   logic last_nan_shown;
+  logic last_infinity_shown;
 
-  assign last_nan_shown = last_beat_shown && nan_seen[port_slot];
+  assign last_nan_shown      = last_beat_shown && nan_seen[port_slot];
+  assign last_infinity_shown = last_beat_shown && infinity_seen[port_slot];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -500,6 +529,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      infinity_block <= 1'b0;
+    end else begin
+      infinity_block <= e_ready && last_infinity_shown;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Checks
   // ---------------------------------------------------------------------------
diff -ru a/cfg_regs.sv b/cfg_regs.sv
--- a/cfg_regs.sv
+++ b/cfg_regs.sv
@@ -39,6 +39,7 @@
   input  logic        cfg_phase,
   input  logic        block_sent,
   input  logic        nan_block,
+  input  logic        infinity_block,
   input  logic        stall,
   input  logic        core_in_reset,
   input  logic        front_busy,
@@ -51,16 +52,17 @@
   // Register map
   // ---------------------------------------------------------------------------
 
-  localparam int WORD_BITS = 3;
+  localparam int WORD_BITS = 4;
 
-  localparam logic [WORD_BITS-1:0] ID_WORD          = 3'd0;
-  localparam logic [WORD_BITS-1:0] PARAMS_WORD      = 3'd1;
-  localparam logic [WORD_BITS-1:0] CONTROL_WORD     = 3'd2;
-  localparam logic [WORD_BITS-1:0] COMMAND_WORD     = 3'd3;
-  localparam logic [WORD_BITS-1:0] STATUS_WORD      = 3'd4;
-  localparam logic [WORD_BITS-1:0] BLOCK_COUNT_WORD = 3'd5;
-  localparam logic [WORD_BITS-1:0] NAN_COUNT_WORD   = 3'd6;
-  localparam logic [WORD_BITS-1:0] STALL_COUNT_WORD = 3'd7;
+  localparam logic [WORD_BITS-1:0] ID_WORD          = 4'd0;
+  localparam logic [WORD_BITS-1:0] PARAMS_WORD      = 4'd1;
+  localparam logic [WORD_BITS-1:0] CONTROL_WORD     = 4'd2;
+  localparam logic [WORD_BITS-1:0] COMMAND_WORD     = 4'd3;
+  localparam logic [WORD_BITS-1:0] STATUS_WORD      = 4'd4;
+  localparam logic [WORD_BITS-1:0] BLOCK_COUNT_WORD = 4'd5;
+  localparam logic [WORD_BITS-1:0] NAN_COUNT_WORD   = 4'd6;
+  localparam logic [WORD_BITS-1:0] STALL_COUNT_WORD = 4'd7;
+  localparam logic [WORD_BITS-1:0] INF_COUNT_WORD   = 4'd8;
 
   localparam logic [31:0] ID_VALUE     = 32'h5747_5244;
   localparam logic [31:0] PARAMS_VALUE = {8'h00, 8'(PHASES), 8'(COLUMNS), 8'(TILES)};
@@ -81,7 +83,7 @@
   logic                 clear_strobe;
 
   assign write_accept = axi_awvalid && axi_wvalid && write_ready;
-  assign write_listed = axi_awaddr[11:WORD_BITS+2] == '0;
+  assign write_listed = axi_awaddr[11:WORD_BITS+2] == '0 && write_word <= INF_COUNT_WORD;
   assign write_word   = axi_awaddr[WORD_BITS+1:2];
   assign clear_now    = write_accept && write_listed && (write_word == COMMAND_WORD) && axi_wstrb[0] && axi_wdata[0];
 
@@ -133,14 +135,19 @@
   // clk cycle of a cfg_clk period is counted once.
   logic sent_held;
   logic nan_held;
+  logic infinity_held;
 
   always_ff @(posedge clk) begin
     sent_held <= cfg_reset_n && (block_sent || (sent_held && !cfg_phase));
     nan_held  <= cfg_reset_n && (nan_block || (nan_held && !cfg_phase));
   end
 
+  always_ff @(posedge clk) begin
+    infinity_held <= cfg_reset_n && (infinity_block || (infinity_held && !cfg_phase));
+  end
+
   // ---------------------------------------------------------------------------
-  // Block and NaN counters
+  // Block, NaN and infinity counters
   // ---------------------------------------------------------------------------
 
   logic [31:0] block_count;
@@ -166,6 +173,18 @@
     end
   end
 
+  logic [31:0] infinity_count;
+
+  always_ff @(posedge cfg_clk) begin
+    if (!cfg_reset_n) begin
+      infinity_count <= '0;
+    end else if (clear_now) begin
+      infinity_count <= 32'(infinity_held);
+    end else if (infinity_held) begin
+      infinity_count <= infinity_count + 1'b1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Stall counter
   // ---------------------------------------------------------------------------
@@ -201,7 +220,7 @@
   logic [31:0]          status;
 
   assign read_accept = axi_arvalid && read_ready;
-  assign read_listed = axi_araddr[11:WORD_BITS+2] == '0;
+  assign read_listed = axi_araddr[11:WORD_BITS+2] == '0 && read_word <= INF_COUNT_WORD;
   assign read_word   = axi_araddr[WORD_BITS+1:2];
 
   assign read_response_next = cfg_reset_n && (read_accept || (axi_rvalid && !axi_rready));
@@ -226,6 +245,7 @@
         BLOCK_COUNT_WORD : read_value = block_count;
         NAN_COUNT_WORD   : read_value = nan_count;
         STALL_COUNT_WORD : read_value = stall_count;
+        INF_COUNT_WORD   : read_value = infinity_count;
         default          : read_value = '0;
       endcase
     end
diff -ru a/wgrad_pkg.sv b/wgrad_pkg.sv
--- a/wgrad_pkg.sv
+++ b/wgrad_pkg.sv
@@ -16,6 +16,7 @@
   localparam int BF16_WIDTH = 16;
   localparam int FP32_WIDTH = 32;
   localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
+  localparam logic [31:0] FP32_INFINITY = 32'h7F80_0000;
 
   // Product and adder exponents are unsigned, true exponent plus 383, so
   // that an FP32 field e maps to 256 + e and the smallest product stays
diff -ru a/wgrad_top.sv b/wgrad_top.sv
--- a/wgrad_top.sv
+++ b/wgrad_top.sv
@@ -259,26 +259,29 @@
   logic                  back_busy_east;
   logic                  block_sent_east;
   logic                  nan_block_east;
+  logic                  infinity_block_east;
   logic                  back_busy;
   logic                  block_sent;
   logic                  nan_block;
+  logic                  infinity_block;
 
   block_buffer u_block_buffer (
-    .clk          (clk),
-    .rst_n        (core_rst_n),
-    .slot_reserve (slot_reserve_east),
-    .slot_desc    (slot_desc_east),
-    .slot_free    (slot_free_east),
-    .drain_valid  (drain_valid[TILES-1]),
-    .drain_data   (drain_data[TILES]),
-    .e_valid      (e_valid),
-    .e_ready      (e_ready),
-    .e_data       (e_data),
-    .e_last       (e_last),
-    .e_desc       (e_desc),
-    .back_busy    (back_busy_east),
-    .block_sent   (block_sent_east),
-    .nan_block    (nan_block_east)
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .slot_reserve   (slot_reserve_east),
+    .slot_desc      (slot_desc_east),
+    .slot_free      (slot_free_east),
+    .drain_valid    (drain_valid[TILES-1]),
+    .drain_data     (drain_data[TILES]),
+    .e_valid        (e_valid),
+    .e_ready        (e_ready),
+    .e_data         (e_data),
+    .e_last         (e_last),
+    .e_desc         (e_desc),
+    .back_busy      (back_busy_east),
+    .block_sent     (block_sent_east),
+    .nan_block      (nan_block_east),
+    .infinity_block (infinity_block_east)
   );
 
   // Reservations, free slots and events cross the die between the sequencer
@@ -308,6 +311,13 @@
     .out   ({back_busy, block_sent, nan_block})
   );
 
+  pipe_register #(.WIDTH(1), .STAGES(2)) u_infinity_pipe (
+    .clk   (clk),
+    .rst_n (cfg_reset_n),
+    .in    (infinity_block_east),
+    .out   (infinity_block)
+  );
+
   // ---------------------------------------------------------------------------
   // Configuration registers
   // ---------------------------------------------------------------------------
@@ -342,6 +352,7 @@
     .cfg_phase        (cfg_phase),
     .block_sent       (block_sent),
     .nan_block        (nan_block),
+    .infinity_block   (infinity_block),
     .stall            (stall),
     .core_in_reset    (core_in_reset),
     .front_busy       (front_busy),
