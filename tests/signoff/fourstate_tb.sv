// ============================================================================
// fourstate_tb.sv  Unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------

  logic         core_clk = 0;
  logic         axi_clk = 0;
  logic         core_rst_n = 1;
  logic         axi_rst_n = 1;
  logic         lane_clk0 = 0;
  logic         lane_clk1 = 0;
  logic         lane_clk2 = 0;
  logic         lane_clk3 = 0;
  logic [15:0]  lane_data0 = 0;
  logic [15:0]  lane_data1 = 0;
  logic [15:0]  lane_data2 = 0;
  logic [15:0]  lane_data3 = 0;
  logic         lane_marker0 = 0;
  logic         lane_marker1 = 0;
  logic         lane_marker2 = 0;
  logic         lane_marker3 = 0;
  logic         sync_in = 0;
  logic [127:0] out_data;
  logic         out_strobe;
  logic [11:0]  s_axi_awaddr = 0;
  logic [2:0]   s_axi_awprot = 0;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = 0;
  logic [3:0]   s_axi_wstrb = 0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 0;
  logic [11:0]  s_axi_araddr = 0;
  logic [2:0]   s_axi_arprot = 0;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [8:0]   scan_in = 0;
  logic [8:0]   scan_out;

  platte_sae dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // axi_clk is core_clk divided by two, rising edges aligned
  always #4.3475 core_clk = ~core_clk;
  always @(posedge core_clk) axi_clk <= ~axi_clk;

  // Lane clocks at 40 MHz, each with its own phase
  initial begin #3.0;  forever #12.5 lane_clk0 = ~lane_clk0; end
  initial begin #9.0;  forever #12.5 lane_clk1 = ~lane_clk1; end
  initial begin #15.0; forever #12.5 lane_clk2 = ~lane_clk2; end
  initial begin #21.0; forever #12.4 lane_clk3 = ~lane_clk3; end

  // Lane data changes between edges
  always @(lane_clk0) begin #6.0; lane_data0 = $urandom; end
  always @(lane_clk1) begin #6.0; lane_data1 = $urandom; end
  always @(lane_clk2) begin #6.0; lane_data2 = $urandom; end
  always @(lane_clk3) begin #6.0; lane_data3 = $urandom; end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Outputs are judged at the falling edge of core_clk, between the edges
  // that move them. Control outputs count in functional mode, scan_out in
  // shift once every chain has been flushed.
  logic checking = 0;
  logic shift_checking = 0;
  localparam int OUTPUTS = 9;

  function automatic string name_of(int index);
    case (index)
      0: return "out_strobe";
      1: return "s_axi_awready";
      2: return "s_axi_wready";
      3: return "s_axi_bvalid";
      4: return "s_axi_arready";
      5: return "s_axi_rvalid";
      6: return "s_axi_bresp";
      7: return "s_axi_rresp";
      8: return "scan_out";
      default: return "?";
    endcase
  endfunction

  int   unknown [OUTPUTS];
  real  first_unknown [OUTPUTS];
  int   samples = 0;
  int   strobes = 0;
  int   unknown_sets = 0;
  real  first_strobe = -1.0;
  real  last_unknown_set = -1.0;
  logic [3:0] unknown_lanes = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) unknown[index] = 0;
  end

  task automatic judge(input int index, input logic unknown_value);
    if (unknown_value) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      judge(0, $isunknown(out_strobe));
      judge(1, $isunknown(s_axi_awready));
      judge(2, $isunknown(s_axi_wready));
      judge(3, $isunknown(s_axi_bvalid));
      judge(4, $isunknown(s_axi_arready));
      judge(5, $isunknown(s_axi_rvalid));
      judge(6, s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp));
      judge(7, s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp));
      if (out_strobe === 1'b1) begin
        strobes++;
        if (first_strobe < 0.0) first_strobe = $realtime;
      end
      if (first_strobe >= 0.0 && $isunknown(out_data)) begin
        unknown_sets++;
        last_unknown_set = $realtime;
        for (int lane = 0; lane < 4; lane++) begin
          if ($isunknown(out_data[32 * lane +: 32])) unknown_lanes[lane] = 1'b1;
        end
      end
    end
    if (shift_checking) begin
      judge(8, $isunknown(scan_out));
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite
  // --------------------------------------------------------------------------

  // Inputs move at the falling edge of axi_clk, and a handshake seen there
  // completes at the next rising edge.
  int timeouts = 0;
  int transfers = 0;
  logic [31:0] read_data;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    int   waited;
    @(negedge axi_clk);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1;
    s_axi_bready  = 1;
    address_done  = 0;
    data_done     = 0;
    waited        = 0;
    while (!(address_done && data_done) && waited < 64) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1;
      @(negedge axi_clk);
      if (address_done) s_axi_awvalid = 0;
      if (data_done) s_axi_wvalid = 0;
      waited++;
    end
    while (s_axi_bvalid !== 1'b1 && waited < 64) begin
      @(negedge axi_clk);
      waited++;
    end
    @(negedge axi_clk);
    s_axi_bready  = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    if (waited >= 64) timeouts++;
    transfers++;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited;
    @(negedge axi_clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1;
    s_axi_rready  = 1;
    waited        = 0;
    while (s_axi_arready !== 1'b1 && waited < 64) begin
      @(negedge axi_clk);
      waited++;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 0;
    while (s_axi_rvalid !== 1'b1 && waited < 64) begin
      @(negedge axi_clk);
      waited++;
    end
    read_data = s_axi_rdata;
    @(negedge axi_clk);
    s_axi_rready = 0;
    if (waited >= 64) timeouts++;
    transfers++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Markers and sync pulse together, so that each lane can pair and seek
  task automatic pulse_with_markers();
    #7.0;
    sync_in      = 1;
    lane_marker0 = 1;
    lane_marker1 = 1;
    lane_marker2 = 1;
    lane_marker3 = 1;
    #25.0;
    lane_marker0 = 0;
    lane_marker1 = 0;
    lane_marker2 = 0;
    lane_marker3 = 0;
    #15.0;
    sync_in = 0;
  endtask

  int flush_cycles;
  int run_ns;
  int failures;
  logic [31:0] status;
  logic [31:0] lane_status [4];

  initial begin
    if (!$value$plusargs("flush_cycles=%d", flush_cycles)) flush_cycles = 0;
    if (!$value$plusargs("run_ns=%d", run_ns)) run_ns = 16000;

    // Both resets, held past their minimum lengths
    #1.0;
    core_rst_n = 0;
    axi_rst_n  = 0;
    #2.0;
    checking = 1;
    #200.0;
    core_rst_n = 1;
    axi_rst_n  = 1;

    // Lanes enabled, register traffic, pairs
    repeat (8) @(posedge core_clk);
    axi_read(12'h000);
    axi_write(12'h004, 32'h0000_000F);
    axi_read(12'h004);
    axi_write(12'h3F0, 32'h1234_5678);
    axi_read(12'h3F0);
    repeat (200) @(posedge core_clk);
    pulse_with_markers();
    while ($realtime < run_ns / 2) axi_read(12'h008);
    pulse_with_markers();
    while ($realtime < run_ns) begin
      axi_read(12'h110);
      axi_write(12'h10C, 32'h0000_0001);
    end

    // Lane state at the end of the functional run
    axi_read(12'h008);
    status = read_data;
    for (int lane = 0; lane < 4; lane++) begin
      axi_read(12'h110 + 12'h040 * lane);
      lane_status[lane] = read_data;
    end

    // Shift mode, every chain flushed with known bits before scan_out counts
    @(negedge core_clk);
    checking   = 0;
    scan_en    = 1;
    test_mode  = 1;
    repeat (flush_cycles) begin
      @(negedge core_clk);
      scan_in = $urandom;
    end
    shift_checking = 1;
    repeat (256) begin
      @(negedge core_clk);
      scan_in = $urandom;
    end
    shift_checking = 0;

    // Results
    $display("SAMPLES %0d core cycles, %0d bus transfers, %0d timed out", samples, transfers, timeouts);
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("UNKNOWN %s in %0d samples, first at %0.3f ns", name_of(index), unknown[index], first_unknown[index]);
        failures++;
      end
    end
    $display("STROBES %0d, first at %0.3f ns", strobes, first_strobe);
    $display("STATUS %h, LANE_STATUS %h %h %h %h at the end of the functional run",
             status, lane_status[0], lane_status[1], lane_status[2], lane_status[3]);
    $display("OUT_DATA unknown in %0d samples after the first strobe, last at %0.3f ns, lanes %b",
             unknown_sets, last_unknown_set, unknown_lanes);
    $display("FOURSTATE %s", (failures == 0 && timeouts == 0 && strobes > 0) ? "PASS" : "FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
