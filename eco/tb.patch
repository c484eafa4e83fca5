# ------------------------------------------------------------------------------
# tb.patch
# Top testbench with the INF_COUNT register
# ------------------------------------------------------------------------------

--- a/wgrad_top_tb.sv
+++ b/wgrad_top_tb.sv
@@ -102,6 +102,7 @@
   localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h014;
   localparam logic [11:0] ADDR_NAN_COUNT   = 12'h018;
   localparam logic [11:0] ADDR_STALL_COUNT = 12'h01C;
+  localparam logic [11:0] ADDR_INF_COUNT   = 12'h020;
 
   localparam logic [31:0] ID_VALUE     = 32'h5747_5244;
   localparam logic [31:0] PARAMS_VALUE = 32'h0004_0808;
@@ -227,6 +228,7 @@
   int  blocks_received    = 0;
   int  last_block_cycle   = -1;
   int  nan_blocks_received = 0;
+  int  infinity_blocks_received = 0;
   int  latency_worst      = -1;
   bit  check_latency      = 1'b0;
 
@@ -356,6 +358,7 @@
     int                        count;
     block_t                    block;
     bit                        has_nan;
+    bit                        has_infinity;
     int                        offer_after;
     int                        beats_sent;
     int                        tokens_sent;
@@ -385,6 +388,7 @@
                                16'(tokens.size())};
     segment.block           = wgrad_model::segment_block(tokens);
     segment.has_nan         = wgrad_model::block_has_nan(segment.block);
+    segment.has_infinity    = wgrad_model::block_has_infinity(segment.block);
     segment.offer_after     = (offer_after > tokens.size()) ? tokens.size() : offer_after;
     segment.beats_sent      = 0;
     segment.tokens_sent     = 0;
@@ -442,22 +446,26 @@
   typedef struct packed {
     int t;
     bit nan;
+    bit infinity;
   } event_t;
 
   bit          model_hold        = 1'b0;
   logic [31:0] model_block_count = '0;
   logic [31:0] model_nan_count   = '0;
+  logic [31:0] model_inf_count   = '0;
   event_t      pending_events[$];
   bit          stall_known       = 1'b1;
   logic [31:0] stall_value       = '0;
   int          full_expect       = -1;
   int          counted_now       = 0;
   int          counted_nan_now   = 0;
+  int          counted_inf_now   = 0;
   bit          clear_met_event   = 1'b0;
+  bit          clear_met_infinity = 1'b0;
   int          last_cfg_edge     = -1;
 
   function automatic bit register_listed(logic [11:0] address);
-    return address[11:2] <= 10'd7;
+    return address[11:2] <= 10'd8;
   endfunction
 
   function automatic int held_segments();
@@ -509,6 +517,7 @@
         value = stall_value;
         mask  = stall_known ? '1 : '0;
       end
+      10'd8: value = model_inf_count;
       default: value = '0;
     endcase
   endfunction
@@ -611,6 +620,7 @@
     model_hold        = 1'b0;
     model_block_count = '0;
     model_nan_count   = '0;
+    model_inf_count   = '0;
     pending_events.delete();
     cfg_alternating   = 1'b0;
     cfg_first_edge    = -1;
@@ -757,11 +767,13 @@
         end
         if (east_beat_index == BEATS_PER_BLOCK - 1) begin
           if (east_segment < segs.size()) begin
-            pending_event(segs[east_segment].has_nan);
+            pending_event(segs[east_segment].has_nan, segs[east_segment].has_infinity);
             last_block_cycle = cycle;
             blocks_received++;
             if (segs[east_segment].has_nan)
               nan_blocks_received++;
+            if (segs[east_segment].has_infinity)
+              infinity_blocks_received++;
           end
           east_segment++;
           east_beat_index = 0;
@@ -778,14 +790,15 @@
   // A block is counted at the first configuration edge at least
   // EVENT_EDGES clk edges after the edge of its last beat, unless the
   // configuration reset drops it.
-  function automatic void pending_event(bit nan);
+  function automatic void pending_event(bit nan, bit infinity);
     if (cfg_low_count > 0 || (cfg_high_count <= 1 && cfg_low_run > 0))
       return;
     if (cfg_high_count <= 4 && cfg_low_run > 0)
       fail("bench: block sent while the configuration reset ends, count undecided");
-    pending_events.push_back('{cycle, nan});
+    pending_events.push_back('{cycle, nan, infinity});
     if (verbose)
-      $display("cycle %0d: block %0d sent%s", cycle, east_segment, nan ? " with NaN" : "");
+      $display("cycle %0d: block %0d sent%s%s", cycle, east_segment, nan ? " with NaN" : "",
+               infinity ? " with an infinity" : "");
   endfunction
 
   function automatic bit event_due(event_t entry);
@@ -797,6 +810,7 @@
   function automatic void count_events();
     counted_now     = 0;
     counted_nan_now = 0;
+    counted_inf_now = 0;
     while (pending_events.size() > 0 && event_due(pending_events[0])) begin
       event_t entry = pending_events.pop_front();
       counted_now++;
@@ -805,6 +819,10 @@
         counted_nan_now++;
         model_nan_count++;
       end
+      if (entry.infinity) begin
+        counted_inf_now++;
+        model_inf_count++;
+      end
     end
   endfunction
 
@@ -817,8 +835,11 @@
         if (request.strobe[0] && request.data[0]) begin
           model_block_count = counted_now;
           model_nan_count   = counted_nan_now;
+          model_inf_count   = counted_inf_now;
           if (counted_now > 0)
             clear_met_event = 1'b1;
+          if (counted_inf_now > 0)
+            clear_met_infinity = 1'b1;
           if (stall_known)
             stall_value = '0;
         end
@@ -1195,7 +1216,7 @@
   endtask
 
   task automatic check_all_registers();
-    for (int a = 0; a < 8; a++)
+    for (int a = 0; a < 9; a++)
       axi_check(12'(4 * a));
   endtask
 
@@ -1237,7 +1258,12 @@
     logic [11:0] address;
 
     stop_at_last_beat();
-    address = segs[east_segment].has_nan ? ADDR_NAN_COUNT : ADDR_BLOCK_COUNT;
+    if (segs[east_segment].has_infinity)
+      address = ADDR_INF_COUNT;
+    else if (segs[east_segment].has_nan)
+      address = ADDR_NAN_COUNT;
+    else
+      address = ADDR_BLOCK_COUNT;
     while ((cycle + 1 - last_cfg_edge) % 2 != delay)
       tick();
     e_ready_pulse = 1;
@@ -1273,13 +1299,17 @@
     tick(8);
     axi_check(ADDR_BLOCK_COUNT);
     axi_check(ADDR_NAN_COUNT);
+    axi_check(ADDR_INF_COUNT);
   endtask
 
-  // Sixteen finished blocks wait at the east port
+  // Sixteen finished blocks wait at the east port. Blocks 2, 3, 6, 7 and so
+  // on hold an infinity, 7 and 10 a NaN as well.
   task automatic plan_held_blocks();
     e_ready_block = 1'b1;
     for (int s = 0; s < 16; s++)
-      if (s % 3 == 1)
+      if (s % 4 >= 2)
+        void'(plan_infinity_segment(16, s % 2 == 1, s % 3 == 1));
+      else if (s % 3 == 1)
         void'(plan_nan_segment(16));
       else
         void'(plan_random_segment(16, VALUES_NORMAL));
@@ -1315,6 +1345,7 @@
     tick(40);
     axi_check(ADDR_BLOCK_COUNT);
     axi_check(ADDR_NAN_COUNT);
+    axi_check(ADDR_INF_COUNT);
     axi_check(ADDR_STALL_COUNT);
     axi_check(ADDR_STATUS);
     if (model_block_count != 72)
@@ -1347,7 +1378,11 @@
   task automatic counter_reads();
     while (!background_stop) begin
       tick(random_range(100, 400));
-      axi_check(chance(50) ? ADDR_BLOCK_COUNT : ADDR_NAN_COUNT);
+      case (random_range(0, 2))
+        0:       axi_check(ADDR_BLOCK_COUNT);
+        1:       axi_check(ADDR_NAN_COUNT);
+        default: axi_check(ADDR_INF_COUNT);
+      endcase
       axi_check(ADDR_CONTROL);
     end
   endtask
@@ -1387,8 +1422,8 @@
     axi_read(ADDR_STALL_COUNT, second);
     if (first != second)
       fail($sformatf("STALL_COUNT moved while idle: %0d then %0d", first, second));
-    $display("stalls: %0d blocks, %0d NaN blocks, STALL_COUNT %0d", blocks_received,
-             nan_blocks_received, first);
+    $display("stalls: %0d blocks, %0d NaN blocks, %0d infinity blocks, STALL_COUNT %0d",
+             blocks_received, nan_blocks_received, infinity_blocks_received, first);
     axi_write(ADDR_COMMAND, 32'h1);
     stall_known = 1'b1;
     stall_value = '0;
@@ -1592,8 +1627,9 @@
     tick(40);
     axi_check(ADDR_BLOCK_COUNT);
     axi_check(ADDR_NAN_COUNT);
-    $display("fp: %0d cases, %0d blocks, %0d NaN blocks", fp_cases.size(), blocks_received,
-             nan_blocks_received);
+    axi_check(ADDR_INF_COUNT);
+    $display("fp: %0d cases, %0d blocks, %0d NaN blocks, %0d infinity blocks", fp_cases.size(),
+             blocks_received, nan_blocks_received, infinity_blocks_received);
   endtask
 
   // ===========================================================================
@@ -1861,8 +1897,10 @@
     tick(40);
     axi_check(ADDR_BLOCK_COUNT);
     axi_check(ADDR_NAN_COUNT);
+    axi_check(ADDR_INF_COUNT);
     axi_check(ADDR_STATUS);
-    $display("core_reset: %0d blocks checked", blocks_received);
+    $display("core_reset: %0d blocks checked, %0d with an infinity", blocks_received,
+             infinity_blocks_received);
   endtask
 
   // ===========================================================================
@@ -1882,9 +1920,31 @@
     return plan_segment(tokens);
   endfunction
 
+  // An infinity of either sign in activation 1 of one token, with the
+  // token's zero gradients made 1.0 so that row 1 holds no NaN from
+  // infinity times zero. A NaN in activation 0 may join it.
+  function automatic int plan_infinity_segment(int count, bit negative, bit with_nan);
+    token_t tokens[$];
+    token_t token;
+    for (int t = 0; t < count; t++) begin
+      token = random_token(VALUES_NORMAL);
+      if (t == count / 2) begin
+        token.act[1] = negative ? 16'hFF80 : 16'h7F80;
+        for (int n = 0; n < COLUMNS; n++)
+          if (token.grad[n][14:7] == 8'd0)
+            token.grad[n] = 16'h3F80;
+        if (with_nan)
+          token.act[0] = 16'h7FC0;
+      end
+      tokens.push_back(token);
+    end
+    return plan_segment(tokens);
+  endfunction
+
   task automatic test_cfg_reset();
     int          blocks_at_entry;
     int          nan_at_entry;
+    int          infinity_at_entry;
     int          read_id;
     int          write_id;
     int          first_edge;
@@ -1895,9 +1955,12 @@
     stall_value     = '0;
     e_ready_percent = 100;
 
-    // traffic through the reset, NaN blocks at 2 and 6
+    // traffic through the reset, NaN blocks at 2 and 6, infinities at 1, 3,
+    // 5 and 6
     for (int s = 0; s < 12; s++)
-      if (s == 2 || s == 6)
+      if (s == 1 || s == 3 || s == 5 || s == 6)
+        void'(plan_infinity_segment(16, s == 3, s == 6));
+      else if (s == 2)
         void'(plan_nan_segment(16));
       else
         void'(plan_random_segment(16, VALUES_NORMAL));
@@ -1907,18 +1970,24 @@
     axi_check(ADDR_NAN_COUNT);
     axi_write(ADDR_CONTROL, 32'h0);
 
-    // reset entry in mid-block, blocks and a NaN block sent while in reset
+    // reset entry in mid-block, blocks, a NaN block and infinity blocks sent
+    // while in reset
     while (blocks_received < 4 || east_beat_index < 20)
       tick();
-    blocks_at_entry = blocks_received;
-    nan_at_entry    = nan_blocks_received;
+    blocks_at_entry   = blocks_received;
+    nan_at_entry      = nan_blocks_received;
+    infinity_at_entry = infinity_blocks_received;
+    if (model_inf_count == 0)
+      fail("bench: no infinity block counted before the configuration reset");
     cfg_reset_request = 1'b1;
     tick(196);
     e_ready_block = 1'b1;
     tick(4);
-    if (blocks_received - blocks_at_entry < 2 || nan_blocks_received - nan_at_entry < 1)
-      fail($sformatf("bench: %0d blocks and %0d NaN blocks sent during the reset",
-                     blocks_received - blocks_at_entry, nan_blocks_received - nan_at_entry));
+    if (blocks_received - blocks_at_entry < 2 || nan_blocks_received - nan_at_entry < 1 ||
+        infinity_blocks_received - infinity_at_entry < 1)
+      fail($sformatf("bench: %0d blocks, %0d NaN blocks and %0d infinity blocks sent during the reset",
+                     blocks_received - blocks_at_entry, nan_blocks_received - nan_at_entry,
+                     infinity_blocks_received - infinity_at_entry));
 
     // an access in the first configuration edge after the reset
     read_id  = axi_post(1'b0, ADDR_BLOCK_COUNT);
@@ -1934,19 +2003,23 @@
                      axi_taken[read_id], axi_taken[write_id], first_edge + 2));
     axi_check(ADDR_CONTROL);
     axi_check(ADDR_NAN_COUNT);
+    axi_check(ADDR_INF_COUNT);
     axi_check(ADDR_STALL_COUNT);
 
     // traffic after, counted from zero
     for (int s = 0; s < 5; s++)
       if (s == 1)
         void'(plan_nan_segment(16));
+      else if (s == 3)
+        void'(plan_infinity_segment(16, 1'b0, 1'b0));
       else
         void'(plan_random_segment(16, VALUES_NORMAL));
     wait_traffic_done();
     tick(30);
     axi_check(ADDR_BLOCK_COUNT);
     axi_check(ADDR_NAN_COUNT);
-    if (model_block_count < 5 || model_nan_count < 1)
+    axi_check(ADDR_INF_COUNT);
+    if (model_block_count < 5 || model_nan_count < 1 || model_inf_count < 1)
       fail("bench: blocks after the configuration reset not counted by the model");
 
     // CONTROL.hold reads 0 from the reset on, and the held segment goes
@@ -1971,16 +2044,18 @@
     // pulses of one and two edges on an idle port, CONTROL.hold set and
     // blocks counted before each
     for (int low_edges = 1; low_edges <= 2; low_edges++) begin
-      void'(plan_random_segment(4, VALUES_NORMAL));
+      void'(plan_infinity_segment(4, low_edges == 2, 1'b0));
       wait_traffic_done();
       tick(30);
       axi_write(ADDR_CONTROL, 32'h1);
       axi_check(ADDR_CONTROL);
       axi_check(ADDR_BLOCK_COUNT);
+      axi_check(ADDR_INF_COUNT);
       cfg_reset_short(low_edges);
       axi_check(ADDR_CONTROL);
       axi_check(ADDR_BLOCK_COUNT);
       axi_check(ADDR_NAN_COUNT);
+      axi_check(ADDR_INF_COUNT);
       axi_write(ADDR_CONTROL, 32'h0);
     end
   endtask
@@ -2024,7 +2099,8 @@
     int          met = 0;
     int          accepted;
     int          edge_at;
-    logic [11:0] unlisted [6] = '{12'h020, 12'h024, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
+    logic [11:0] unlisted [8] = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800,
+                                  12'hFFC};
 
     max_cycles = 40000;
     reset_both(1'b0);
@@ -2034,6 +2110,7 @@
     check_all_registers();
     axi_check(12'h001);
     axi_check(12'h006);
+    axi_check(12'h023);
     foreach (unlisted[a]) begin
       axi_check(unlisted[a]);
       axi_write(unlisted[a], 32'hFFFF_FFFF);
@@ -2046,6 +2123,8 @@
     axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
     axi_write(ADDR_BLOCK_COUNT, 32'h1234);
     axi_write(ADDR_STALL_COUNT, 32'h1234);
+    axi_write(ADDR_INF_COUNT, 32'h1234);
+    axi_write(12'h022, 32'hFFFF_FFFF);
     check_all_registers();
 
     // CONTROL strobes and unused bits
@@ -2083,6 +2162,7 @@
       tick(8);
       axi_check(ADDR_BLOCK_COUNT);
       axi_check(ADDR_NAN_COUNT);
+      axi_check(ADDR_INF_COUNT);
     end
 
     // reads and clears one configuration edge before and after the counting
@@ -2222,6 +2302,7 @@
       short_reset_after_segment(2 + trial, 1, trial % 2);
     tick(40);
     axi_check(ADDR_BLOCK_COUNT);
+    axi_check(ADDR_INF_COUNT);
     axi_check(ADDR_STATUS);
   endtask
 
@@ -2244,11 +2325,14 @@
       count_edge_trial(delay, 2, 1'b1, 0);
     if (!clear_met_event)
       fail("no block event met a clear at one configuration edge");
+    if (!clear_met_infinity)
+      fail("no infinity event met a clear at one configuration edge");
     e_ready_block = 1'b0;
     wait_traffic_done();
     tick(30);
     axi_check(ADDR_BLOCK_COUNT);
     axi_check(ADDR_NAN_COUNT);
+    axi_check(ADDR_INF_COUNT);
   endtask
 
   // ===========================================================================
@@ -2300,11 +2384,235 @@
         reset_in_flight(delay, lengths[l]);
     tick(40);
     axi_check(ADDR_BLOCK_COUNT);
+    axi_check(ADDR_INF_COUNT);
     axi_check(ADDR_STATUS);
     $display("reset_flight: %0d core resets, %0d blocks checked", 4 * 20, blocks_received);
   endtask
 
   // ===========================================================================
+  // Test: infinity
+  // ===========================================================================
+
+  // Every gradient one value, the activation of one row another and -0.0 in
+  // the other rows, which then stay +0.0
+  function automatic token_t row_token(int row, bf16_t activation, bf16_t gradient);
+    token_t token;
+    for (int r = 0; r < ROWS; r++)
+      token.act[r] = 16'h8000;
+    token.act[row] = activation;
+    for (int n = 0; n < COLUMNS; n++)
+      token.grad[n] = gradient;
+    return token;
+  endfunction
+
+  // A segment whose block must hold, or lack, a NaN and an infinity by the
+  // model, so that the counts check what the case was written for
+  function automatic int plan_class_segment(token_t tokens[$], bit nan, bit infinity);
+    int id = plan_segment(tokens);
+    if (segs[id].has_nan != nan || segs[id].has_infinity != infinity)
+      fail($sformatf("bench: segment %0d holds NaN %b and infinity %b by the model, planned with %b and %b",
+                     id, segs[id].has_nan, segs[id].has_infinity, nan, infinity));
+    return id;
+  endfunction
+
+  function automatic void expect_row(int id, int row, fp32_t value);
+    for (int n = 0; n < COLUMNS; n++)
+      expect_element(id, row, n, value);
+  endfunction
+
+  // The tokens that bring every element of a row to the accumulator state A,
+  // followed by one more product
+  function automatic void row_sum_tokens(int row, fp32_t accumulator, bf16_t activation,
+                                         bf16_t gradient, ref token_t tokens[$]);
+    factor_pair_t pairs[$];
+    tokens.delete();
+    accumulator_prefix(accumulator, pairs);
+    foreach (pairs[p])
+      tokens.push_back(row_token(row, pairs[p].activation, pairs[p].gradient));
+    tokens.push_back(row_token(row, activation, gradient));
+  endfunction
+
+  // cfg_rst_n first sampled low at edge L + offset, where L takes the last
+  // beat of a block with a NaN and an infinity. Whether its event is counted
+  // before the reset acts or dropped by it, the counters read 0 at the first
+  // access after the reset, so no held event may outlive it.
+  task automatic cfg_reset_near_last_beat(int offset);
+    int read_id;
+
+    void'(plan_infinity_segment(4, offset % 2 != 0, 1'b1));
+    stop_at_last_beat();
+    if (offset <= 0) begin
+      cfg_reset_request = 1'b1;
+      tick(-offset);
+      e_ready_pulse = 1;
+      tick();
+    end else begin
+      e_ready_pulse = 1;
+      tick(offset);
+      cfg_reset_request = 1'b1;
+      tick();
+    end
+    e_ready_block = 1'b0;
+    tick(12);
+
+    read_id = axi_post(1'b0, ADDR_INF_COUNT);
+    cfg_reset_request = 1'b0;
+    axi_wait(read_id);
+    if (axi_taken[read_id] != cfg_first_edge + 2)
+      fail($sformatf("first read of INF_COUNT after the configuration reset taken at %0d, expected %0d",
+                     axi_taken[read_id], cfg_first_edge + 2));
+    axi_check(ADDR_NAN_COUNT);
+    axi_check(ADDR_BLOCK_COUNT);
+    wait_traffic_done();
+  endtask
+
+  task automatic test_infinity();
+    token_t tokens[$];
+    token_t token;
+    int     id;
+    int     planned = 0;
+    int     sent;
+    int     read_id;
+    int     rise;
+    int     target;
+
+    max_cycles = 20000;
+    reset_both(1'b1);
+    stall_known     = 1'b0;
+    e_ready_percent = 100;
+
+    // infinite inputs: +infinity and -infinity activations, an infinite gradient
+    tokens = '{row_token(2, 16'h7F80, 16'h3F80)};
+    expect_row(plan_class_segment(tokens, 1'b0, 1'b1), 2, 32'h7F80_0000);
+    tokens = '{row_token(5, 16'hFF80, 16'h3F80)};
+    expect_row(plan_class_segment(tokens, 1'b0, 1'b1), 5, 32'hFF80_0000);
+    token = row_token(0, 16'h3F80, 16'h0000);
+    for (int r = 0; r < ROWS; r++)
+      token.act[r] = 16'h3F80;
+    token.grad[7] = 16'hFF80;
+    tokens = '{token};
+    id = plan_class_segment(tokens, 1'b0, 1'b1);
+    for (int r = 0; r < ROWS; r++)
+      expect_element(id, r, 7, 32'hFF80_0000);
+
+    // overflow of the sum: 2^64 x 2^63 = 2^127 is finite, twice it is not
+    tokens = '{row_token(3, 16'h5F80, 16'h5F00)};
+    expect_row(plan_class_segment(tokens, 1'b0, 1'b0), 3, 32'h7F00_0000);
+    tokens = '{row_token(3, 16'h5F80, 16'h5F00), row_token(3, 16'h5F80, 16'h5F00)};
+    expect_row(plan_class_segment(tokens, 1'b0, 1'b1), 3, 32'h7F80_0000);
+    tokens = '{row_token(4, 16'hDF80, 16'h5F00), row_token(4, 16'hDF80, 16'h5F00)};
+    expect_row(plan_class_segment(tokens, 1'b0, 1'b1), 4, 32'hFF80_0000);
+
+    // the largest finite value plus half an ulp ties to even past it, plus a
+    // quarter ulp it stays
+    row_sum_tokens(6, 32'h7F7F_FFFF, 16'h5980, 16'h5900, tokens);
+    expect_row(plan_class_segment(tokens, 1'b0, 1'b1), 6, 32'h7F80_0000);
+    row_sum_tokens(6, 32'h7F7F_FFFF, 16'h5900, 16'h5900, tokens);
+    expect_row(plan_class_segment(tokens, 1'b0, 1'b0), 6, 32'h7F7F_FFFF);
+
+    // a NaN and an infinity in one block count in both registers
+    token = row_token(1, 16'h7F80, 16'h3F80);
+    token.act[0] = 16'h7FC0;
+    tokens = '{token};
+    id = plan_class_segment(tokens, 1'b1, 1'b1);
+    expect_row(id, 0, FP32_QNAN);
+    expect_row(id, 1, 32'h7F80_0000);
+
+    // +infinity plus -infinity is a NaN and no infinity
+    tokens = '{row_token(6, 16'h7F80, 16'h3F80), row_token(6, 16'hFF80, 16'h3F80)};
+    expect_row(plan_class_segment(tokens, 1'b1, 1'b0), 6, FP32_QNAN);
+
+    foreach (segs[s])
+      planned += segs[s].has_infinity;
+    wait_traffic_done();
+    tick(30);
+    axi_check(ADDR_BLOCK_COUNT);
+    axi_check(ADDR_NAN_COUNT);
+    axi_check(ADDR_INF_COUNT);
+    if (model_inf_count != planned)
+      fail($sformatf("bench: %0d infinity blocks counted by the model, %0d planned", model_inf_count,
+                     planned));
+
+    // Configuration reset: infinity blocks sent inside it are not counted,
+    // and the first access after it reads INF_COUNT as 0.
+    e_ready_block = 1'b1;
+    void'(plan_infinity_segment(8, 1'b0, 1'b0));
+    void'(plan_infinity_segment(8, 1'b1, 1'b0));
+    while (op_queue.size() > 0)
+      tick();
+    tick(60);
+    sent = infinity_blocks_received;
+    cfg_reset_request = 1'b1;
+    tick(RESET_CERTAIN_LOW + 2);
+    e_ready_block = 1'b0;
+    while (east_segment < segs.size())
+      tick();
+    tick(8);
+    if (infinity_blocks_received - sent != 2)
+      fail($sformatf("bench: %0d infinity blocks sent during the configuration reset, planned 2",
+                     infinity_blocks_received - sent));
+    read_id = axi_post(1'b0, ADDR_INF_COUNT);
+    cfg_reset_request = 1'b0;
+    axi_wait(read_id);
+    if (axi_taken[read_id] != cfg_first_edge + 2)
+      fail($sformatf("first read of INF_COUNT after the configuration reset taken at %0d, expected %0d",
+                     axi_taken[read_id], cfg_first_edge + 2));
+    tick(20);
+    axi_check(ADDR_INF_COUNT);
+    axi_check(ADDR_BLOCK_COUNT);
+    for (int offset = -1; offset <= 5; offset++)
+      cfg_reset_near_last_beat(offset);
+
+    // Core reset right after the last beat of an infinity block: the event
+    // has left the core's registers, so the block is counted, and INF_COUNT
+    // holds through the reset.
+    void'(plan_infinity_segment(8, 1'b1, 1'b0));
+    stop_at_last_beat();
+    e_ready_pulse = 1;
+    tick();
+    core_reset_request = 1'b1;
+    tick(RESET_CERTAIN_LOW + 4);
+    core_reset_request = 1'b0;
+    e_ready_block      = 1'b0;
+    tick();
+    rise   = cycle;
+    target = rise + CORE_RESET_ENDED - 1;
+    if ((target - last_cfg_edge) % 2 != 0)
+      target++;
+    while (cycle < target - 3)
+      tick();
+    read_id = axi_post(1'b0, ADDR_INF_COUNT);
+    axi_wait(read_id);
+    if (axi_taken[read_id] != target)
+      fail($sformatf("bench: INF_COUNT read after the core reset taken at %0d, wanted %0d",
+                     axi_taken[read_id], target));
+    if (model_inf_count == 0)
+      fail("bench: the block before the core reset not counted by the model");
+
+    // both resets, then the first access
+    core_reset_request = 1'b1;
+    cfg_reset_request  = 1'b1;
+    tick(10);
+    read_id = axi_post(1'b0, ADDR_INF_COUNT);
+    cfg_reset_request = 1'b0;
+    tick(3);
+    core_reset_request = 1'b0;
+    axi_wait(read_id);
+    if (axi_taken[read_id] != cfg_first_edge + 2)
+      fail($sformatf("first read of INF_COUNT after both resets taken at %0d, expected %0d",
+                     axi_taken[read_id], cfg_first_edge + 2));
+    last_progress_cycle = cycle;
+
+    // counted from zero again
+    void'(plan_infinity_segment(8, 1'b0, 1'b1));
+    wait_traffic_done();
+    tick(30);
+    axi_check(ADDR_NAN_COUNT);
+    axi_check(ADDR_INF_COUNT);
+    $display("infinity: %0d blocks, %0d with an infinity", blocks_received, infinity_blocks_received);
+  endtask
+
+  // ===========================================================================
   // Run
   // ===========================================================================
 
@@ -2321,6 +2629,7 @@
       "short_reset": test_short_reset();
       "count_edge":  test_count_edge();
       "reset_flight": test_reset_flight();
+      "infinity":    test_infinity();
       default:       fail($sformatf("unknown test %s", name));
     endcase
     if (!traffic_done())
