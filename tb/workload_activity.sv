// -----------------------------------------------------------------------------
// workload_activity.sv
// Bench wrapper that dumps the workload's net activity
// -----------------------------------------------------------------------------

// The bench itself writes no file. Only the nets of the top's own module are
// dumped, from the rise to the fall of the bench's measure flag.

module workload_activity;

  wgrad_top_tb bench ();

  string file;

  initial begin
    if (!$value$plusargs("activity=%s", file))
      file = "workload.vcd";
    wait (bench.measure === 1'b1);
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    wait (bench.measure === 1'b0);
    $dumpoff;
  end

endmodule
