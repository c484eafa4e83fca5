// -----------------------------------------------------------------------------
// copy_reset_tb.sv
// Register copies against originals after a reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module copy_reset_tb;

  localparam real PERIOD_NS = 0.833;

  // The reset that integration asks for after a scan test, in clk cycles,
  // and the random traffic that follows it.
  localparam int RESET_EDGES   = 8;
  localparam int TRAFFIC_EDGES = 2000;

  // Ports, the level's instance, the pairs and their drivers, written by
  // copy_pairs.py.
  `include "copy_dut.svh"

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  function automatic int apart();
    int count = 0;
    for (int pair = 0; pair < PAIRS; pair++)
      count += (copy_bits[pair] !== original_bits[pair]);
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // The simulator starts every register at a random value, as a scan load
  // may leave it. Inputs change a quarter period after each edge and the
  // pairs are compared just ahead of the next one.
  int at_start;
  int last_apart = 0;
  int failures   = 0;

  initial begin
    set_resets(1'b0);
    drive_inputs();
    #(PERIOD_NS / 4.0);
    at_start = apart();
    $display("COPIES %0d pairs, %0d apart at the start", PAIRS, at_start);

    for (int edge_count = 1; edge_count <= RESET_EDGES + TRAFFIC_EDGES; edge_count++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      set_resets(edge_count >= RESET_EDGES ? 1'b1 : 1'b0);
      drive_inputs();
      #(PERIOD_NS / 2.0);
      if (apart() != 0) begin
        last_apart = edge_count;
        if (edge_count >= RESET_EDGES) begin
          for (int pair = 0; pair < PAIRS && failures < 20; pair++) begin
            if (copy_bits[pair] !== original_bits[pair]) begin
              failures++;
              $display("MISS copies: %s, %b against %b after edge %0d", pair_names[pair],
                       copy_bits[pair], original_bits[pair], edge_count);
            end
          end
        end
      end
    end

    if (at_start == 0)
      $display("COPIES FAIL: the start gave every copy its original's value, so nothing was tested");
    else if (failures != 0)
      $display("COPIES FAIL: copies apart from their originals after the %0d reset edges", RESET_EDGES);
    else
      $display("COPIES PASS: %0d of %0d pairs apart at the start, all equal from edge %0d, within the %0d reset edges, and through %0d edges of traffic",
               at_start, PAIRS, last_apart + 1, RESET_EDGES, TRAFFIC_EDGES);
    $finish;
  end

endmodule
