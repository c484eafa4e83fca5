// -----------------------------------------------------------------------------
// workload_activity.sv
// Bench wrapper that dumps the workload's net activity
// -----------------------------------------------------------------------------

// The bench itself writes no file. The nets of the top's own module are
// dumped, from the rise to the fall of the bench's measure flag, and with
// +activity_tiles those of each tile's module too. The tile names are those
// of the routed netlist.

module workload_activity;

  wgrad_top_tb bench ();

  string file;

  initial begin
    if (!$value$plusargs("activity=%s", file))
      file = "workload.vcd";
    wait (bench.measure === 1'b1);
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    if ($test$plusargs("activity_tiles")) begin
      $dumpvars(1, bench.dut.\gen_tile[0].u_tile );
      $dumpvars(1, bench.dut.\gen_tile[1].u_tile );
      $dumpvars(1, bench.dut.\gen_tile[2].u_tile );
      $dumpvars(1, bench.dut.\gen_tile[3].u_tile );
      $dumpvars(1, bench.dut.\gen_tile[4].u_tile );
      $dumpvars(1, bench.dut.\gen_tile[5].u_tile );
      $dumpvars(1, bench.dut.\gen_tile[6].u_tile );
      $dumpvars(1, bench.dut.\gen_tile[7].u_tile );
    end
    wait (bench.measure === 1'b0);
    $dumpoff;
  end

endmodule
