// ============================================================================
// scan_shift_tb.sv  Shift of every scan chain of the netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain lengths and enable flop positions, traced from the netlist
  `include "chains.svh"

  localparam int FIRST_LANE_CHAIN = 5;

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------

  logic         core_clk = 0;
  logic         axi_clk = 0;
  logic         core_rst_n = 0;
  logic         axi_rst_n = 0;
  logic         lane_clk0 = 0;
  logic         lane_clk1 = 0;
  logic         lane_clk2 = 0;
  logic         lane_clk3 = 0;
  logic [15:0]  lane_data0 = '0;
  logic [15:0]  lane_data1 = '0;
  logic [15:0]  lane_data2 = '0;
  logic [15:0]  lane_data3 = '0;
  logic         lane_marker0 = 0;
  logic         lane_marker1 = 0;
  logic         lane_marker2 = 0;
  logic         lane_marker3 = 0;
  logic         sync_in = 0;
  logic [127:0] out_data;
  logic         out_strobe;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 0;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 0;
  logic         scan_en = 1;
  logic         test_mode = 1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  platte_sae dut (.*);

  // Every clock at the 25 MHz shift rate, in phase
  always #20 begin
    core_clk  = ~core_clk;
    axi_clk   = ~axi_clk;
    lane_clk0 = ~lane_clk0;
    lane_clk1 = ~lane_clk1;
    lane_clk2 = ~lane_clk2;
    lane_clk3 = ~lane_clk3;
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // scan_out is sampled and scan_in driven after the falling edge, so a bit
  // driven in cycle k leaves a chain of length L in cycle k + L whatever the
  // edges of its flops.
  localparam int CYCLES = 2 * LONGEST + 256;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int cycles;
  int failures;

  task automatic shift(input logic [CHAINS-1:0] bits);
    @(posedge core_clk);
    #24;
    seen[cycles] = scan_out;
    sent[cycles] = bits;
    cycles++;
    scan_in = bits;
  endtask

  function automatic int mismatches(int chain, int delay);
    int count;
    count = 0;
    for (int cycle = 0; cycle + delay < cycles; cycle++) begin
      if (seen[cycle + delay][chain] !== sent[cycle][chain]) count++;
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int errors;
  int measured;
  int chain;

  initial begin
    failures = 0;

    // Reset in test mode
    repeat (4) @(posedge core_clk);
    #5;
    core_rst_n = 1;
    axi_rst_n  = 1;

    // Flush of every chain with a random pattern
    cycles = 0;
    repeat (LONGEST + 64) shift(CHAINS'($urandom));
    for (int index = 0; index < CHAINS; index++) begin
      errors = mismatches(index, LENGTH[index]);
      measured = -1;
      for (int delay = 1; delay <= LONGEST + 32 && measured < 0; delay++) begin
        if (mismatches(index, delay) == 0) measured = delay;
      end
      $display("FLUSH chain %0d length %0d measured %0d errors %0d", index, LENGTH[index], measured, errors);
      if (errors != 0 || measured != LENGTH[index]) failures++;
    end

    // Enable bits set, then zeros shifted through them while the lanes flush
    repeat (LONGEST) shift({4'($urandom), 5'b11111});
    cycles = 0;
    repeat (LATEST_ENABLE + LONGEST_LANE + 64) shift({4'($urandom), 5'b00000});
    for (int lane = 0; lane < 4; lane++) begin
      chain = ENABLE_CHAIN[lane];
      errors = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== (cycle < LENGTH[chain])) errors++;
      end
      $display("ENABLE lane %0d chain %0d position %0d fell in cycle %0d, chain errors %0d",
               lane, chain, ENABLE_POSITION[lane], ENABLE_POSITION[lane], errors);
      if (errors != 0) failures++;
    end
    for (int index = FIRST_LANE_CHAIN; index < CHAINS; index++) begin
      errors = mismatches(index, LENGTH[index]);
      $display("LANE chain %0d length %0d errors %0d over %0d cycles while the enable bits fell",
               index, LENGTH[index], errors, cycles - LENGTH[index]);
      if (errors != 0) failures++;
    end

    $display("SCAN SHIFT %s", failures ? "FAIL" : "PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #10ms;
    $display("SCAN SHIFT FAIL watchdog");
    $finish;
  end

endmodule
