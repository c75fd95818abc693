// ============================================================================
// power_bench.sv  Locked testbench with the netlist's activity recorded
// ============================================================================

module power_bench;

  platte_sae_tb bench ();

  // Activity file
  string activity_file;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file))
      activity_file = "activity.saif";
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
