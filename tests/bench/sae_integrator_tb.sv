// ============================================================================
// sae_integrator_tb.sv  Integrator limits, hold at KI 31 and release
// ============================================================================

module sae_integrator_tb;

  import sae_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic         core_clk;
  logic         axi_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         lane_clk    [4];
  logic [15:0]  lane_data   [4];
  logic         lane_marker [4];
  logic         sync_in;
  logic [127:0] out_data;
  logic         out_strobe;

  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  platte_sae dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .lane_clk0     (lane_clk[0]),
    .lane_clk1     (lane_clk[1]),
    .lane_clk2     (lane_clk[2]),
    .lane_clk3     (lane_clk[3]),
    .lane_data0    (lane_data[0]),
    .lane_data1    (lane_data[1]),
    .lane_data2    (lane_data[2]),
    .lane_data3    (lane_data[3]),
    .lane_marker0  (lane_marker[0]),
    .lane_marker1  (lane_marker[1]),
    .lane_marker2  (lane_marker[2]),
    .lane_marker3  (lane_marker[3]),
    .sync_in       (sync_in),
    .out_data      (out_data),
    .out_strobe    (out_strobe),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sae_tb_axi u_axi (
    .axi_clk    (axi_clk),
    .axi_rst_n  (axi_rst_n),
    .core_rst_n (core_rst_n),
    .awaddr     (s_axi_awaddr),
    .awprot     (s_axi_awprot),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .bresp      (s_axi_bresp),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .araddr     (s_axi_araddr),
    .arprot     (s_axi_arprot),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real    LANE_PERIOD_NS  = 25.0;
  localparam real    PAIR_PERIOD_NS  = 6000.0;
  localparam real    SETTLE_NS       = 1500.0;
  localparam real    WATCHDOG_NS     = 300000.0;
  localparam longint INTEGRATOR_HIGH = (64'sd1 << 24) - 1;
  localparam longint INTEGRATOR_LOW  = -(64'sd1 << 24);
  localparam int     KP              = 2;
  localparam int     SEEK_THRESHOLD  = 64;
  localparam int     LOCK_THRESHOLD  = 128;

  int  seed           = 1;
  real core_period_ns = 8.695;

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // ==========================================================================
  // Core and bus clocks
  // ==========================================================================

  // axi_clk toggles on every rising edge of core_clk, so both rise together
  longint core_edges = 0;

  initial begin
    core_clk = 0;
    axi_clk  = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.695;
    forever begin
      core_edges++;
      wait_until(real'(core_edges) * core_period_ns / 2.0);
      if (core_edges % 2 == 1) begin
        core_clk = 1;
        axi_clk  = ~axi_clk;
      end else begin
        core_clk = 0;
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  real    lane_start_ns [4];
  longint lane_mark     [4];

  function automatic real lane_rise(int lane, longint sample);
    return lane_start_ns[lane] + LANE_PERIOD_NS * real'(sample);
  endfunction

  function automatic logic [15:0] lane_value(int lane, longint sample, int beam);
    return 16'(sample * 2 + beam + 4096 * lane);
  endfunction

  // Data and marker change half-way between edges, and a marker is high for the rising edge of its sample
  task automatic lane_run(int lane);
    longint sample;
    sample            = 0;
    lane_clk[lane]    = 0;
    lane_data[lane]   = lane_value(lane, 0, 0);
    lane_marker[lane] = 0;
    forever begin
      wait_until(lane_rise(lane, sample));
      lane_clk[lane] = 1;
      #(LANE_PERIOD_NS / 4.0);
      lane_data[lane]   = lane_value(lane, sample, 1);
      lane_marker[lane] = 0;
      #(LANE_PERIOD_NS / 4.0);
      lane_clk[lane] = 0;
      #(LANE_PERIOD_NS / 4.0);
      sample++;
      lane_data[lane]   = lane_value(lane, sample, 0);
      lane_marker[lane] = sample == lane_mark[lane];
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    axi_result_t result;
    u_axi.write(address, data, 4'hF, result);
    check(result.response_done && result.response == RESP_OKAY,
          $sformatf("write %s = 0x%08h: response %0b, done %0b", register_name(address), data, result.response,
                    result.response_done));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    axi_result_t result;
    u_axi.read(address, result);
    check(result.response_done && result.response == RESP_OKAY,
          $sformatf("read %s: response %0b, done %0b", register_name(address), result.response,
                    result.response_done));
    data = result.read_data;
  endtask

  task automatic lane_write(int lane, logic [11:0] offset, logic [31:0] data);
    reg_write(lane_register(lane, offset), data);
  endtask

  task automatic lane_read(int lane, logic [11:0] offset, output logic [31:0] data);
    reg_read(lane_register(lane, offset), data);
  endtask

  // ==========================================================================
  // Loop model of section 6.4
  // ==========================================================================

  int     loop_ki         [4];
  longint loop_integrator [4];
  bit     loop_had_pair   [4];
  bit     loop_seek_asked [4];
  longint loop_error      [4];
  int     loop_offset     [4];
  int     ring_base       [4];

  task automatic set_ki(int lane, int ki);
    loop_ki[lane] = ki;
    lane_write(lane, LANE_LOOP, loop_word(KP, ki, SEEK_THRESHOLD, LOCK_THRESHOLD));
  endtask

  // OFFSET is 512.0 at reset, so a shift of s samples moves e by s samples
  task automatic shift_offset(int lane, int samples);
    loop_offset[lane] = samples;
    lane_write(lane, LANE_OFFSET, (32'h0200_0000 + 32'(samples * 65536)) & MASK_PHASE_FIELD);
  endtask

  task automatic ask_seek(int lane);
    loop_seek_asked[lane] = 1;
    lane_write(lane, LANE_COMMAND, 32'h1);
  endtask

  function automatic longint limit_integrator(longint value);
    if (value > INTEGRATOR_HIGH)
      return INTEGRATOR_HIGH;
    if (value < INTEGRATOR_LOW)
      return INTEGRATOR_LOW;
    return value;
  endfunction

  // The field holds e bits 39 to 8, so below KI 8 the new value is known only where both ends of the
  // 256-wide range of e give the same limited result
  function automatic bit integrator_after(int lane, longint error_low, output longint value);
    longint low_end;
    longint high_end;
    if (loop_ki[lane] == 31) begin
      value = loop_integrator[lane];
      return 1;
    end
    low_end  = limit_integrator(loop_integrator[lane] + (error_low >>> loop_ki[lane]));
    high_end = limit_integrator(loop_integrator[lane] + ((error_low + 255) >>> loop_ki[lane]));
    value    = low_end;
    return low_end == high_end;
  endfunction

  // ==========================================================================
  // Pairs
  // ==========================================================================

  int  pair_count = 0;
  real pair_time  = 0.0;

  function automatic int ring_address(int lane, longint sample);
    return int'(((sample - longint'(ring_base[lane])) % 1024 + 1024) % 1024);
  endfunction

  // Every lane marks the first of its samples that rises at or after the sync pulse
  task automatic sync_pulse_with_markers(output longint marked [4]);
    real pulse_time;
    pair_time  = pair_time + PAIR_PERIOD_NS;
    pulse_time = pair_time + real'($urandom_range(0, 1000)) * LANE_PERIOD_NS / 1000.0;
    if (pulse_time < $realtime + 100.0)
      pulse_time = $realtime + 100.0;
    for (int lane = 0; lane < 4; lane++) begin
      marked[lane] = longint'($ceil((pulse_time - lane_start_ns[lane]) / LANE_PERIOD_NS));
      lane_mark[lane] = marked[lane];
    end
    wait_until(pulse_time);
    sync_in = 1;
    #(40.0);
    sync_in = 0;
  endtask

  // One pair on every lane, held to the seek decision and the integrator rule of section 6.4
  task automatic pair_step(string context_text);
    longint      marked [4];
    logic [31:0] status;
    logic [31:0] marker;
    logic [31:0] error_field;
    logic [31:0] frequency;
    longint      error_low;
    longint      bound;
    longint      expected;
    bit          seek;
    string       summary;

    summary = "";
    for (int lane = 0; lane < 4; lane++)
      lane_write(lane, LANE_STATUS, STICKY_BITS);
    sync_pulse_with_markers(marked);
    #(SETTLE_NS);
    pair_count++;

    for (int lane = 0; lane < 4; lane++) begin
      lane_read(lane, LANE_MARKER, marker);
      lane_read(lane, LANE_PHASE_ERROR, error_field);
      lane_read(lane, LANE_STATUS, status);
      lane_read(lane, LANE_FREQUENCY, frequency);

      // Ring address 0 holds the first word after the lane's reset, learned from the first pair
      if (!loop_had_pair[lane])
        ring_base[lane] = int'(((marked[lane] - longint'(marker[9:0])) % 1024 + 1024) % 1024);
      check(int'(marker[9:0]) == ring_address(lane, marked[lane]),
            $sformatf("%s: lane %0d MARKER %0d, expected the marked sample at ring address %0d", context_text,
                      lane, marker[9:0], ring_address(lane, marked[lane])));

      error_low = longint'(signed'(error_field)) <<< 8;
      bound     = longint'(SEEK_THRESHOLD) <<< 30;
      seek      = !loop_had_pair[lane] || loop_seek_asked[lane] || error_low > bound || error_low + 255 < -bound;
      check(status[BIT_SEEKED] == seek,
            $sformatf("%s: lane %0d e %0.4f samples, SEEKED %0b, section 6.4 gives %0b", context_text, lane,
                      real'(error_low) / real'(ONE_SAMPLE), status[BIT_SEEKED], seek));

      if (seek) begin
        expected = 0;
      end else if (!integrator_after(lane, error_low, expected)) begin
        fail($sformatf("%s: lane %0d e %0.4f samples at KI %0d leaves the integrator open in the low bits",
                       context_text, lane, real'(error_low) / real'(ONE_SAMPLE), loop_ki[lane]));
      end
      check(longint'(signed'(frequency)) == expected,
            $sformatf("%s: lane %0d FREQUENCY %0d after e %0.4f samples at KI %0d from %0d, section 6.4 gives %0d",
                      context_text, lane, signed'(frequency), real'(error_low) / real'(ONE_SAMPLE), loop_ki[lane],
                      loop_integrator[lane], expected));

      summary = {summary, $sformatf("  lane %0d e %7.3f i %9d", lane, real'(error_low) / real'(ONE_SAMPLE),
                                    signed'(frequency))};
      loop_integrator[lane] = longint'(signed'(frequency));
      loop_error[lane]      = error_low;
      loop_had_pair[lane]   = 1;
      loop_seek_asked[lane] = 0;
    end
    info({context_text, ":", summary});
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Each lane is taken to one limit at KI 0, held there at KI 31 by two pairs whose errors point away from
  // it, released at KI 13, and cleared by a seek. Lanes alternate between the limits, and swap in the
  // second round.
  task automatic test_integrator();
    logic [31:0] status;
    logic [31:0] id;
    bit          to_low [4];
    int          toward;
    real         limit;

    reg_read(REG_ID, id);
    check(id[31:8] == ID_CODE, $sformatf("ID reads 0x%08h", id));

    for (int lane = 0; lane < 4; lane++)
      set_ki(lane, 13);
    reg_write(REG_CONTROL, 32'hF);
    limit = $realtime + 5000.0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[3:0] == 4'hF || $realtime > limit)
        break;
    end
    check(status[3:0] == 4'hF, $sformatf("lanes not live 5 us after the enable, STATUS 0x%08h", status));

    pair_time = $realtime;
    pair_step("first pair after live");
    pair_step("pair at KI 13");

    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < 4; lane++)
        to_low[lane] = (lane + round) % 2 == 1;

      // To the limit at KI 0, two samples of error
      for (int lane = 0; lane < 4; lane++) begin
        set_ki(lane, 0);
        shift_offset(lane, to_low[lane] ? -2 : 2);
      end
      pair_step($sformatf("round %0d, KI 0", round));
      for (int lane = 0; lane < 4; lane++)
        check(loop_integrator[lane] == (to_low[lane] ? INTEGRATOR_LOW : INTEGRATOR_HIGH),
              $sformatf("round %0d, KI 0: lane %0d FREQUENCY %0d, not at its %s limit", round, lane,
                        loop_integrator[lane], to_low[lane] ? "low" : "high"));

      // Held at KI 31 while the errors point away from the limit
      for (int lane = 0; lane < 4; lane++) begin
        set_ki(lane, 31);
        shift_offset(lane, to_low[lane] ? 2 : -2);
      end
      for (int pair = 0; pair < 2; pair++) begin
        pair_step($sformatf("round %0d, KI 31 pair %0d", round, pair));
        for (int lane = 0; lane < 4; lane++) begin
          toward = to_low[lane] ? int'(loop_error[lane] < 0) : int'(loop_error[lane] >= 0);
          check(toward == 0,
                $sformatf("testbench: round %0d, KI 31 pair %0d: lane %0d e %0.4f samples points at the limit",
                          round, pair, lane, real'(loop_error[lane]) / real'(ONE_SAMPLE)));
        end
      end

      // Released at KI 13, and cleared by a seek
      for (int lane = 0; lane < 4; lane++)
        set_ki(lane, 13);
      pair_step($sformatf("round %0d, KI 13", round));
      for (int lane = 0; lane < 4; lane++) begin
        ask_seek(lane);
        shift_offset(lane, 0);
      end
      pair_step($sformatf("round %0d, seek", round));
    end
  endtask

  // ==========================================================================
  // Just above the low limit
  // ==========================================================================

  localparam int NEAR_LIMIT_KI    = 30;
  localparam int NEAR_LIMIT_ERROR = -20;
  localparam int NEAR_LIMIT_STEPS = 16;

  // e of the next pair in samples, if the last pair filtered. A step of 1 + i in each set moves e by -i, the
  // last proportional correction moves it by -p, and OFFSET moves it one for one.
  function automatic real next_error(int lane, int offset);
    real error;
    real proportional;
    real sets;
    error        = real'(loop_error[lane]) / real'(ONE_SAMPLE);
    proportional = error / real'(1 << KP);
    if (proportional > 0.5)
      proportional = 0.5;
    if (proportional < -0.5)
      proportional = -0.5;
    sets = PAIR_PERIOD_NS * 8.0 / (23.0 * core_period_ns);
    return error - proportional - sets * real'(loop_integrator[lane]) / real'(ONE_SAMPLE)
           + real'(offset - loop_offset[lane]);
  endfunction

  task automatic aim_error(int lane, real target);
    int offset;
    offset = loop_offset[lane] + int'($floor(target - next_error(lane, loop_offset[lane]) + 0.5));
    shift_offset(lane, offset);
  endtask

  // Each lane is taken to the low limit at KI 0 and raised a few steps above it at KI 30, lane n by about
  // n + 2. At KI 31 an error of about -20 samples then arrives, whose term of about -10 would take the sum
  // below the limit, and the integrator must keep its value.
  task automatic test_near_low_limit();
    longint held [4];
    longint term;
    real    error;

    // To the low limit at KI 0
    for (int lane = 0; lane < 4; lane++) begin
      set_ki(lane, 0);
      shift_offset(lane, -2);
    end
    pair_step("near the low limit, KI 0");
    for (int lane = 0; lane < 4; lane++)
      check(loop_integrator[lane] == INTEGRATOR_LOW,
            $sformatf("near the low limit, KI 0: lane %0d FREQUENCY %0d, not at its low limit", lane,
                      loop_integrator[lane]));

    // A few steps above it at KI 30
    for (int lane = 0; lane < 4; lane++) begin
      set_ki(lane, NEAR_LIMIT_KI);
      aim_error(lane, real'(lane) + 2.5);
    end
    pair_step($sformatf("near the low limit, KI %0d", NEAR_LIMIT_KI));
    for (int lane = 0; lane < 4; lane++)
      check(loop_integrator[lane] > INTEGRATOR_LOW && loop_integrator[lane] <= INTEGRATOR_LOW + NEAR_LIMIT_STEPS,
            $sformatf("testbench: near the low limit, KI %0d: lane %0d FREQUENCY %0d is not 1 to %0d above it",
                      NEAR_LIMIT_KI, lane, loop_integrator[lane], NEAR_LIMIT_STEPS));

    // Held at KI 31 while the sum would fall below the limit
    for (int lane = 0; lane < 4; lane++) begin
      held[lane] = loop_integrator[lane];
      set_ki(lane, 31);
      aim_error(lane, real'(NEAR_LIMIT_ERROR));
    end
    pair_step("near the low limit, KI 31");
    for (int lane = 0; lane < 4; lane++) begin
      error = real'(loop_error[lane]) / real'(ONE_SAMPLE);
      term  = (loop_error[lane] + 255) >>> 31;
      check(loop_error[lane] + 255 >= -(longint'(SEEK_THRESHOLD) <<< 30) && held[lane] + term < INTEGRATOR_LOW,
            $sformatf("testbench: near the low limit, KI 31: lane %0d e %0.4f samples from %0d %s",
                      lane, error, held[lane], "seeks or keeps the sum above the limit"));
      check(loop_integrator[lane] == held[lane],
            $sformatf("near the low limit, KI 31: lane %0d FREQUENCY %0d after e %0.4f samples, %s %0d", lane,
                      loop_integrator[lane], error, "section 6.4 holds it at", held[lane]));
    end
  endtask

  // ==========================================================================
  // Start and finish
  // ==========================================================================

  task automatic finish_run();
    info($sformatf("%0d checks, %0d failed, %0d pairs", checks_done, failure_count, pair_count));
    if (failure_count == 0 && checks_done > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    core_rst_n = 0;
    axi_rst_n  = 0;
    sync_in    = 0;
    scan_en    = 0;
    test_mode  = 0;
    scan_in    = '0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      lane_start_ns[lane]   = 1.0 + real'($urandom_range(0, 2300)) / 100.0;
      lane_mark[lane]       = -1;
      loop_integrator[lane] = 0;
      loop_had_pair[lane]   = 0;
      loop_seek_asked[lane] = 0;
      loop_offset[lane]     = 0;
    end
    fork
      lane_run(0);
      lane_run(1);
      lane_run(2);
      lane_run(3);
    join_none
    info($sformatf("integrator run, seed %0d, core_clk period %0.3f ns", seed, core_period_ns));

    u_axi.monitor_on = 1;
    #(200.0);
    axi_rst_n = 1;
    #(10.3);
    core_rst_n = 1;

    test_integrator();
    test_near_low_limit();
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: still going after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

endmodule
