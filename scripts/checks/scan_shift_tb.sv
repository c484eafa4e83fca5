// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift bench through every scan chain of a level
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS    = 10.0;
  localparam int  PATTERN_BITS = 96;

  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Chain figures, scan_in, scan_out and the level's instance, written by the
  // chain trace.
  `include "shift_dut.svh"

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  function automatic int longest();
    int result = 0;
    foreach (LENGTHS[i]) begin
      result = LENGTHS[i] > result ? LENGTHS[i] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN_BITS;

  // Each chain gets its own seeded bit stream, so that a chain joined to
  // another one shows.
  bit pattern [CHAINS][CYCLES];

  initial begin
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // The bit driven ahead of edge t leaves the chain's last stage at edge
  // t + LENGTH - 1, so it is seen just ahead of edge t + LENGTH, inverted once
  // for every QN output and inverter on the way.
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int first_bad  [CHAINS];
  int failed;

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[INDICES[chain]] = pattern[chain][cycle];
      end
      #(PERIOD_NS * 0.9);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent = cycle - LENGTHS[chain];
        if (sent >= 0 && sent < PATTERN_BITS) begin
          logic seen;
          logic expected;
          seen     = scan_out[INDICES[chain]];
          expected = pattern[chain][sent] ^ INVERSIONS[chain];
          if ($isunknown(seen)) begin
            unknowns[chain]++;
          end
          if (seen !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = sent;
            end
          end
        end
      end
      @(posedge clk);
      #(PERIOD_NS * 0.05);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $display("MISS shift: chain %0d of %0d stages: %0d of %0d bits wrong (%0d unknown), first at bit %0d",
                 INDICES[chain], LENGTHS[chain], mismatches[chain], PATTERN_BITS, unknowns[chain], first_bad[chain]);
        failed++;
      end else begin
        $display("PASS shift: chain %0d: %0d bits through %0d stages, %s",
                 INDICES[chain], PATTERN_BITS, LENGTHS[chain], INVERSIONS[chain] ? "inverted" : "not inverted");
      end
    end
    if (failed != 0) begin
      $error("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
