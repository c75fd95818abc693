// ============================================================================
// sae_alignment_tb.sv  Arrival calibration, pattern phase and unwritten ring words
// ============================================================================

module sae_alignment_tb;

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

  // Lane ports are wired from the arrays, every other port by its own name
  platte_sae dut (
    .lane_clk0    (lane_clk[0]),
    .lane_clk1    (lane_clk[1]),
    .lane_clk2    (lane_clk[2]),
    .lane_clk3    (lane_clk[3]),
    .lane_data0   (lane_data[0]),
    .lane_data1   (lane_data[1]),
    .lane_data2   (lane_data[2]),
    .lane_data3   (lane_data[3]),
    .lane_marker0 (lane_marker[0]),
    .lane_marker1 (lane_marker[1]),
    .lane_marker2 (lane_marker[2]),
    .lane_marker3 (lane_marker[3]),
    .*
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

  localparam real LANE_PERIOD_NS    = 25.0;
  localparam real PULSE_HIGH_NS     = 30.0;
  localparam real PAIR_SETTLE_NS    = 1600.0;
  localparam real CORE_RESET_NS     = 200.0;
  localparam real WATCHDOG_NS       = 2.0e6;
  localparam int  PATTERN           = 23;
  localparam int  STARTS            = 3;
  localparam int  ARRIVAL_PAIRS     = 34;
  localparam int  LOCK_PAIRS        = 30;
  localparam int  COMPARE_PAIRS     = 10;
  localparam int  PATTERN_PAIRS     = 32;
  localparam int  PATTERN_ROUNDS    = 8;
  localparam real ALIGN_LIMIT       = 0.35;
  localparam real WHOLE_LOW         = 0.35;
  localparam real WHOLE_HIGH        = 0.65;
  localparam real SPREAD_LIMIT      = 0.35;

  // One core_clk cycle is 8/23 sample of phase. The limit allows 0.01 sample more for the rate at which
  // the phase counts: 8/23 sample an edge against 8.695 / 25 = 0.3478 sample of time, and the integrator's
  // share of the step while it settles, each a few thousandths over an arrival of about 40 samples.
  localparam real ARRIVAL_LIMIT     = 8.0 / 23.0 + 0.01;

  string test_name      = "calibrate";
  int    seed           = 1;
  real   core_period_ns = 8.695;

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1000000)) / 1.0e6;
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real wrap_angle(real angle);
    while (angle > PI)
      angle -= 2.0 * PI;
    while (angle < -PI)
      angle += 2.0 * PI;
    return angle;
  endfunction

  // ==========================================================================
  // Core and bus clocks
  // ==========================================================================

  // axi_clk toggles on every rising edge of core_clk, so both rise together. Rising edge m of core_clk
  // is at (m + 0.5) periods.
  longint core_half_edges = 0;

  initial begin
    core_clk = 0;
    axi_clk  = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.695;
    forever begin
      core_half_edges++;
      wait_until(real'(core_half_edges) * core_period_ns / 2.0);
      if (core_half_edges % 2 == 1) begin
        core_clk = 1;
        axi_clk  = ~axi_clk;
      end else begin
        core_clk = 0;
      end
    end
  end

  function automatic real core_rise(longint index);
    return (real'(index) + 0.5) * core_period_ns;
  endfunction

  function automatic longint rise_after(real time_ns);
    return longint'($floor(time_ns / core_period_ns - 0.5)) + 1;
  endfunction

  // ==========================================================================
  // Boards and lanes
  // ==========================================================================

  localparam int SOURCE_WAVE     = 0;
  localparam int SOURCE_CONSTANT = 1;

  real    lane_start_ns [4];
  int     lane_latency  [4];
  int     lane_source   [4];
  int     lane_constant [4][2];
  longint lane_mark     [4];

  function automatic real lane_rise(int lane, longint word);
    return lane_start_ns[lane] + LANE_PERIOD_NS * real'(word);
  endfunction

  // A board takes both beams of a word at one instant, its latency ahead of the word's rising edge
  function automatic real board_sample_time(int lane, longint word);
    return lane_rise(lane, word) - LANE_PERIOD_NS * real'(lane_latency[lane]);
  endfunction

  // Common signal, sampled by every board
  function automatic real signal_period_ns(int beam);
    return beam == 0 ? 37.3 * LANE_PERIOD_NS : 53.9 * LANE_PERIOD_NS;
  endfunction

  function automatic int signal_value(int beam, real time_ns);
    real height;
    height = beam == 0 ? 12000.0 : 9000.0;
    return $rtoi($floor(height * $sin(2.0 * PI * time_ns / signal_period_ns(beam)) + 0.5));
  endfunction

  function automatic logic [15:0] lane_value(int lane, longint word, int beam);
    if (lane_source[lane] == SOURCE_CONSTANT)
      return 16'(lane_constant[lane][beam]);
    return 16'(signal_value(beam, board_sample_time(lane, word)));
  endfunction

  // The first word whose beam 0 sample is taken at or after the pulse
  function automatic longint marked_word(int lane, real pulse_ns);
    return longint'($ceil((pulse_ns - lane_start_ns[lane]) / LANE_PERIOD_NS)) + longint'(lane_latency[lane]);
  endfunction

  // Time from the pulse to the marked word's rising edge, the board's latency plus its sampling phase.
  // The lane offsets of 6.25 n ns plus up to 1.5 ns are part of each board's sampling instant, so the
  // phase is exact and the arrival limit holds no share for them.
  function automatic real true_arrival(int lane, real pulse_ns, longint word);
    return (lane_rise(lane, word) - pulse_ns) / LANE_PERIOD_NS;
  endfunction

  // Data and marker change half-way between edges, and a marker is high for both edges of its word
  task automatic lane_run(int lane);
    longint word;
    word              = 0;
    lane_clk[lane]    = 0;
    lane_data[lane]   = lane_value(lane, 0, 0);
    lane_marker[lane] = 0;
    forever begin
      wait_until(lane_rise(lane, word));
      lane_clk[lane] = 1;
      #(LANE_PERIOD_NS / 4.0);
      lane_data[lane] = lane_value(lane, word, 1);
      #(LANE_PERIOD_NS / 4.0);
      lane_clk[lane] = 0;
      #(LANE_PERIOD_NS / 4.0);
      word++;
      lane_data[lane]   = lane_value(lane, word, 0);
      lane_marker[lane] = word == lane_mark[lane];
    end
  endtask

  // ==========================================================================
  // Sync pulses
  // ==========================================================================

  real    pulse_ns;
  longint pulse_word [4];

  task automatic sync_pulse(real time_ns);
    wait_until(time_ns);
    pulse_ns = $realtime;
    for (int lane = 0; lane < 4; lane++) begin
      pulse_word[lane] = marked_word(lane, pulse_ns);
      lane_mark[lane]  = pulse_word[lane];
    end
    sync_in = 1;
    #(PULSE_HIGH_NS);
    sync_in = 0;
  endtask

  // Free-running pulses for the unwritten runs, a random whole number of samples apart
  bit train_on   = 0;
  int train_low  = 90;
  int train_high = 110;

  task automatic pulse_train();
    forever begin
      wait (train_on);
      #(LANE_PERIOD_NS * real'($urandom_range(train_low, train_high)));
      if (train_on)
        sync_pulse($realtime);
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

  function automatic logic [31:0] phase_word(real samples);
    return 32'(longint'($floor(samples * 65536.0 + 0.5))) & MASK_PHASE_FIELD;
  endfunction

  task automatic wait_status(logic [31:0] mask, real timeout_ns, string context_text);
    logic [31:0] status;
    real         limit;
    limit = $realtime + timeout_ns;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == mask || $realtime > limit)
        break;
    end
    check((status & mask) == mask, $sformatf("%s: STATUS 0x%08h after %0.0f ns, waiting for 0x%08h",
                                             context_text, status, timeout_ns, mask));
  endtask

  task automatic clear_sticky();
    for (int lane = 0; lane < 4; lane++)
      lane_write(lane, LANE_STATUS, STICKY_BITS);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int     ring_base       [4];
  bit     ring_base_known [4];

  // Falls 1 ns after a rising edge of axi_clk, inside the specification's 3.0 ns
  task automatic core_reset_fall();
    @(posedge axi_clk);
    #(1.0);
    core_rst_n = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_mark[lane]       = -1;
      ring_base_known[lane] = 0;
    end
  endtask

  // Rises a quarter cycle after the given rising edge of core_clk
  task automatic core_reset_release(longint release_edge);
    wait_until(core_rise(release_edge) + core_period_ns / 4.0);
    core_rst_n = 1;
  endtask

  function automatic longint release_edge_after(real delay_ns);
    return rise_after($realtime + delay_ns);
  endfunction

  task automatic core_reset();
    core_reset_fall();
    core_reset_release(release_edge_after(CORE_RESET_NS));
  endtask

  // The first paired marker after a lane reset gives the word at ring address 0
  task automatic check_marker(int lane, string context_text);
    logic [31:0] marker;
    int          expected;
    lane_read(lane, LANE_MARKER, marker);
    if (!ring_base_known[lane]) begin
      ring_base[lane]       = int'((pulse_word[lane] - longint'(marker[9:0])) % 1024);
      ring_base_known[lane] = 1;
    end
    expected = int'(((pulse_word[lane] - longint'(ring_base[lane])) % 1024 + 1024) % 1024);
    check(int'(marker[9:0]) == expected,
          $sformatf("%s: lane %0d MARKER %0d, the pair of this pulse has ring address %0d", context_text, lane,
                    marker[9:0], expected));
  endtask

  // ==========================================================================
  // Output sets
  // ==========================================================================

  // A least-squares fit of height * sin(angle + phase) + level to each lane's beams, where the angle
  // follows either the strobe's time or the set count at the signal's frequency. The lag of lane n
  // behind lane 0 is the difference of their phases over the angular frequency, which is exact for
  // any shift and needs no interpolation between sets.
  typedef struct {
    real count;
    real sine;
    real cosine;
    real sine_sine;
    real cosine_cosine;
    real sine_cosine;
    real value;
    real value_sine;
    real value_cosine;
    real value_value;
  } fit_sums_t;

  localparam int BY_TIME  = 0;
  localparam int BY_INDEX = 1;

  bit        fit_on = 0;
  fit_sums_t fit_sums [2][4][2];
  longint    strobe_count = 0;

  function automatic void fit_clear();
    for (int axis = 0; axis < 2; axis++)
      for (int lane = 0; lane < 4; lane++)
        for (int beam = 0; beam < 2; beam++)
          fit_sums[axis][lane][beam] = '{default: 0.0};
  endfunction

  function automatic void fit_add(int axis, int lane, int beam, real angle, real value);
    real sine;
    real cosine;
    sine   = $sin(angle);
    cosine = $cos(angle);
    fit_sums[axis][lane][beam].count         += 1.0;
    fit_sums[axis][lane][beam].sine          += sine;
    fit_sums[axis][lane][beam].cosine        += cosine;
    fit_sums[axis][lane][beam].sine_sine     += sine * sine;
    fit_sums[axis][lane][beam].cosine_cosine += cosine * cosine;
    fit_sums[axis][lane][beam].sine_cosine   += sine * cosine;
    fit_sums[axis][lane][beam].value         += value;
    fit_sums[axis][lane][beam].value_sine    += value * sine;
    fit_sums[axis][lane][beam].value_cosine  += value * cosine;
    fit_sums[axis][lane][beam].value_value   += value * value;
  endfunction

  function automatic real determinant(real a, real b, real c, real d, real e, real f, real g, real h, real i);
    return a * (e * i - f * h) - b * (d * i - f * g) + c * (d * h - e * g);
  endfunction

  function automatic void fit_solve(fit_sums_t s, output real phase, output real height, output real residual);
    real whole;
    real a;
    real b;
    real level;
    real left;
    whole = determinant(s.sine_sine, s.sine_cosine, s.sine, s.sine_cosine, s.cosine_cosine, s.cosine, s.sine,
                        s.cosine, s.count);
    if (whole == 0.0) begin
      phase    = 0.0;
      height   = 0.0;
      residual = 0.0;
      return;
    end
    a = determinant(s.value_sine, s.sine_cosine, s.sine, s.value_cosine, s.cosine_cosine, s.cosine, s.value,
                    s.cosine, s.count) / whole;
    b = determinant(s.sine_sine, s.value_sine, s.sine, s.sine_cosine, s.value_cosine, s.cosine, s.sine,
                    s.value, s.count) / whole;
    level = determinant(s.sine_sine, s.sine_cosine, s.value_sine, s.sine_cosine, s.cosine_cosine,
                        s.value_cosine, s.sine, s.cosine, s.value) / whole;
    phase    = $atan2(b, a);
    height   = $sqrt(a * a + b * b);
    left     = s.value_value - a * s.value_sine - b * s.value_cosine - level * s.value;
    residual = $sqrt((left > 0.0 ? left : 0.0) / s.count);
  endfunction

  // Constants per lane and epoch, checked in the unwritten runs
  bit    stale_on = 0;
  int    allowed_now       [4][2];
  int    allowed_next      [4][2];
  real   allowed_switch    [4];
  int    stale_sets        [4][2];
  int    constant_sets     [4][2];
  int    zero_sets         [4][2];
  real   first_stale_ns    [4][2];
  real   last_stale_ns     [4][2];
  real   first_constant_ns [4][2];
  string first_stale_text  [4][2];

  function automatic int out_sample(int lane, int beam);
    return int'(signed'(out_data[32 * lane + 16 * beam +: 16]));
  endfunction

  function automatic void take_constants();
    int  value [2];
    int  epoch;
    bit  stale;
    bit  zero;
    for (int lane = 0; lane < 4; lane++) begin
      epoch = $realtime >= allowed_switch[lane] ? 1 : 0;
      if (epoch == 1)
        allowed_now[lane] = allowed_next[lane];
      stale = 0;
      zero  = 1;
      for (int beam = 0; beam < 2; beam++) begin
        value[beam] = out_sample(lane, beam);
        stale |= value[beam] != 0 && value[beam] != allowed_now[lane][beam];
        zero  &= value[beam] == 0;
      end
      if (stale) begin
        if (stale_sets[lane][epoch] == 0) begin
          first_stale_ns[lane][epoch]   = $realtime;
          first_stale_text[lane][epoch] = $sformatf("%0d, %0d", value[0], value[1]);
        end
        stale_sets[lane][epoch]++;
        last_stale_ns[lane][epoch] = $realtime;
      end else if (zero) begin
        zero_sets[lane][epoch]++;
      end else begin
        if (constant_sets[lane][epoch] == 0)
          first_constant_ns[lane][epoch] = $realtime;
        constant_sets[lane][epoch]++;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && out_strobe) begin
      strobe_count++;
      if (fit_on)
        for (int lane = 0; lane < 4; lane++)
          for (int beam = 0; beam < 2; beam++) begin
            fit_add(BY_TIME, lane, beam, 2.0 * PI * $realtime / signal_period_ns(beam),
                    real'(out_sample(lane, beam)));
            fit_add(BY_INDEX, lane, beam,
                    2.0 * PI * real'(strobe_count) * real'(PATTERN) * core_period_ns / 8.0 / signal_period_ns(beam),
                    real'(out_sample(lane, beam)));
          end
      if (stale_on)
        take_constants();
    end
  end

  // ==========================================================================
  // Calibration after the arrival (calibrate, calibrate_arrival)
  // ==========================================================================

  // Pulses fall on one grid of whole 23-cycle patterns, so every sync event takes the same position
  longint grid_edge  [STARTS];
  real    grid_phase [STARTS];
  int     start_latency [STARTS][4];
  real    start_offset  [STARTS];
  int     whole_checks;
  int     one_off_lanes;

  function automatic real grid_pulse_after(int start, real time_ns);
    longint index;
    index = rise_after(time_ns);
    index += ((grid_edge[start] - index) % PATTERN + PATTERN) % PATTERN;
    return core_rise(index) + grid_phase[start] * core_period_ns;
  endfunction

  task automatic grid_pair(int start);
    sync_pulse(grid_pulse_after(start, $realtime + 100.0));
    wait_until(pulse_ns + PAIR_SETTLE_NS);
  endtask

  // Every start is drawn ahead of the first, so both calibration runs of a seed meet the same starts
  function automatic void draw_starts();
    for (int start = 0; start < STARTS; start++) begin
      grid_edge[start]    = longint'($urandom_range(0, PATTERN - 1));
      grid_phase[start]   = random_real(0.05, 0.95);
      start_offset[start] = 820.0 + real'($urandom_range(0, 80 * 65536 - 1)) / 65536.0;
      for (int lane = 0; lane < 4; lane++)
        start_latency[start][lane] = start == 0 ? 30 : int'($urandom_range(20, 40));
    end
  endfunction

  // Time shift of each lane behind lane 0 on both beams, and the largest distance between two lanes
  task automatic compare_lanes(string context_text, output real largest, output real lag [4][2]);
    real   phase          [4][2];
    real   height         [4][2];
    real   residual       [4][2];
    real   index_residual [4][2];
    real   distance       [2];
    real   index_phase;
    real   index_height;
    string text;

    for (int lane = 0; lane < 4; lane++)
      for (int beam = 0; beam < 2; beam++) begin
        fit_solve(fit_sums[BY_TIME][lane][beam], phase[lane][beam], height[lane][beam], residual[lane][beam]);
        fit_solve(fit_sums[BY_INDEX][lane][beam], index_phase, index_height, index_residual[lane][beam]);
        lag[lane][beam] = wrap_angle(phase[0][beam] - phase[lane][beam]) / (2.0 * PI)
                          * signal_period_ns(beam) / LANE_PERIOD_NS;
        check(height[lane][beam] > 0.8 * (beam == 0 ? 12000.0 : 9000.0)
              && residual[lane][beam] < 0.05 * height[lane][beam],
              $sformatf("%s: lane %0d beam %0d does not carry the common signal (height %0.0f, residual %0.0f)",
                        context_text, lane, beam, height[lane][beam], residual[lane][beam]));
      end

    largest = 0.0;
    for (int beam = 0; beam < 2; beam++) begin
      distance[beam] = 0.0;
      for (int a = 0; a < 4; a++)
        for (int b = a + 1; b < 4; b++)
          if (magnitude(lag[a][beam] - lag[b][beam]) > distance[beam])
            distance[beam] = magnitude(lag[a][beam] - lag[b][beam]);
      if (distance[beam] > largest)
        largest = distance[beam];
      text = "";
      for (int lane = 0; lane < 4; lane++)
        text = {text, $sformatf("  lane %0d %7.3f (fit residual %0.0f by time, %0.0f by set)", lane,
                                lag[lane][beam], residual[lane][beam], index_residual[lane][beam])};
      info($sformatf("%s: beam %0d lag behind lane 0 in samples:%s", context_text, beam, text));
    end
    info($sformatf("%s: largest lane-to-lane distance %0.3f samples on beam 0, %0.3f on beam 1", context_text,
                   distance[0], distance[1]));
  endtask

  // One start: arrival pairs with DELAY 0, DELAY from the board latency (or from the integer part of
  // ARRIVAL with by_arrival), a seek, pairs until every lane is locked, and the lanes compared
  task automatic calibration_start(int start, bit by_arrival);
    logic [31:0] field;
    logic [31:0] status;
    real         arrival      [4];
    real         expected     [4];
    real         low          [4];
    real         high         [4];
    real         lag          [4][2];
    real         largest;
    real         whole_distance;
    real         fraction;
    real         limit;
    int          delay        [4];
    int          pairs;
    int          off          [4];
    string       context_text;
    string       rule_text;

    context_text = $sformatf("start %0d", start);
    rule_text    = by_arrival ? "DELAY from the integer part of ARRIVAL" : "DELAY from the board latency";
    for (int lane = 0; lane < 4; lane++) begin
      lane_latency[lane] = start_latency[start][lane];
      lane_source[lane]  = SOURCE_WAVE;
    end
    core_reset();
    info($sformatf("%s: latencies %0d %0d %0d %0d samples, OFFSET %0.4f, pulses %0.3f cycles after edge %0d",
                   context_text, lane_latency[0], lane_latency[1], lane_latency[2], lane_latency[3],
                   start_offset[start], grid_phase[start], grid_edge[start]));

    for (int lane = 0; lane < 4; lane++) begin
      lane_write(lane, LANE_LOOP, loop_word(3, 13, 4, 100));
      lane_write(lane, LANE_OFFSET, phase_word(start_offset[start]));
      lane_write(lane, LANE_DELAY, 32'h0);
    end
    reg_write(REG_CONTROL, 32'hF);
    wait_status(32'h0000_000F, 5000.0, {context_text, ", lanes live"});

    // Arrival with DELAY 0
    for (int lane = 0; lane < 4; lane++) begin
      low[lane]  = 1.0e9;
      high[lane] = -1.0e9;
    end
    for (int pair = 0; pair < ARRIVAL_PAIRS; pair++) begin
      grid_pair(start);
      for (int lane = 0; lane < 4; lane++) begin
        check_marker(lane, $sformatf("%s pair %0d", context_text, pair));
        lane_read(lane, LANE_ARRIVAL, field);
        arrival[lane]  = phase_samples(field_phase(field));
        expected[lane] = true_arrival(lane, pulse_ns, pulse_word[lane]);
        if (arrival[lane] - expected[lane] < low[lane])
          low[lane] = arrival[lane] - expected[lane];
        if (arrival[lane] - expected[lane] > high[lane])
          high[lane] = arrival[lane] - expected[lane];
        delay[lane] = int'(field[31:22]);

        // Section 6.7: away from a whole sample the integer part is the latency
        fraction = arrival[lane] - $floor(arrival[lane]);
        if (fraction >= WHOLE_LOW && fraction <= WHOLE_HIGH) begin
          whole_checks++;
          check(delay[lane] == lane_latency[lane],
                $sformatf("%s pair %0d: lane %0d ARRIVAL %0.3f has fraction %0.3f, but its integer part %0d is not the latency %0d",
                          context_text, pair, lane, arrival[lane], fraction, delay[lane], lane_latency[lane]));
        end
      end
      if (pair < 2 || pair == ARRIVAL_PAIRS - 1)
        info($sformatf("%s pair %0d: ARRIVAL %0.3f %0.3f %0.3f %0.3f, latency + phase %0.3f %0.3f %0.3f %0.3f",
                       context_text, pair, arrival[0], arrival[1], arrival[2], arrival[3], expected[0], expected[1],
                       expected[2], expected[3]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      info($sformatf("%s: lane %0d ARRIVAL less latency + phase from %0.3f to %0.3f samples over %0d pairs",
                     context_text, lane, low[lane], high[lane], ARRIVAL_PAIRS));
      check(low[lane] >= -ARRIVAL_LIMIT && high[lane] <= ARRIVAL_LIMIT,
            $sformatf("%s: lane %0d ARRIVAL lies %0.3f to %0.3f samples from latency + phase, more than %0.3f",
                      context_text, lane, low[lane], high[lane], ARRIVAL_LIMIT));
    end

    // DELAY by the board latency, or by the integer part of the last ARRIVAL
    for (int lane = 0; lane < 4; lane++) begin
      whole_distance = expected[lane] - $floor(expected[lane] + 0.5);
      if (!by_arrival)
        delay[lane] = lane_latency[lane];
      off[lane] = delay[lane] == lane_latency[lane] ? 0 : 1;
      if (off[lane] == 1)
        one_off_lanes++;
      check(delay[lane] >= lane_latency[lane] - 1 && delay[lane] <= lane_latency[lane] + 1,
            $sformatf("%s: lane %0d DELAY %0d from ARRIVAL %0.3f lies more than one from the latency %0d",
                      context_text, lane, delay[lane], arrival[lane], lane_latency[lane]));
      info($sformatf("%s: lane %0d latency %0d, latency + phase %0.3f, %0.3f from a whole sample, DELAY %0d",
                     context_text, lane, lane_latency[lane], expected[lane], whole_distance, delay[lane]));
      lane_write(lane, LANE_DELAY, 32'(delay[lane]) << 16);
      lane_write(lane, LANE_COMMAND, 32'h1);
    end

    // Locked
    pairs = 0;
    do begin
      grid_pair(start);
      reg_read(REG_STATUS, status);
      pairs++;
    end while (status[11:8] != 4'hF && pairs < LOCK_PAIRS);
    check(status[11:8] == 4'hF, $sformatf("%s: STATUS 0x%08h, lanes not locked after %0d pairs", context_text,
                                          status, pairs));
    info($sformatf("%s: every lane locked after %0d pairs", context_text, pairs));
    clear_sticky();

    // Lanes compared
    fit_clear();
    fit_on = 1;
    for (int pair = 0; pair < COMPARE_PAIRS; pair++)
      grid_pair(start);
    fit_on = 0;
    compare_lanes(context_text, largest, lag);

    // A lane whose DELAY is one off may lie up to one sample further
    for (int beam = 0; beam < 2; beam++)
      for (int a = 0; a < 4; a++)
        for (int b = a + 1; b < 4; b++) begin
          limit = ALIGN_LIMIT + real'(off[a] + off[b]);
          check(magnitude(lag[a][beam] - lag[b][beam]) <= limit,
                $sformatf("%s: lanes %0d and %0d lie %0.3f samples apart on beam %0d after %s (DELAY %0d and %0d, latency %0d and %0d), more than %0.2f",
                          context_text, a, b, magnitude(lag[a][beam] - lag[b][beam]), beam, rule_text, delay[a],
                          delay[b], lane_latency[a], lane_latency[b], limit));
        end
  endtask

  task automatic test_calibrate(bit by_arrival);
    whole_checks  = 0;
    one_off_lanes = 0;
    draw_starts();
    for (int start = 0; start < STARTS; start++)
      calibration_start(start, by_arrival);
    info($sformatf("%0d ARRIVAL reads with a fraction from %0.2f to %0.2f held to the latency, %0d lanes with DELAY one off",
                   whole_checks, WHOLE_LOW, WHOLE_HIGH, one_off_lanes));
    check(whole_checks > 0, $sformatf("testbench: no ARRIVAL read had a fraction from %0.2f to %0.2f", WHOLE_LOW,
                                      WHOLE_HIGH));
  endtask

  // ==========================================================================
  // Arrival over the pattern (pattern)
  // ==========================================================================

  // Pulses keep one phase against the boards, a whole number of samples apart, so the true arrival of
  // each lane stays fixed and the capture follows its sync event by a fixed time. A whole sample moves
  // the sync event by about one issue interval, and a core reset released one edge later moves the
  // pattern by one position against the lanes. Each round therefore takes the release edge that brings
  // the most positions not yet taken within reach, and then moves the pulse by whole samples onto them.
  real    pattern_pulse_phase;
  longint pattern_release;
  int     position_constant;
  bit     position_taken [PATTERN];
  real    pattern_low    [4];
  real    pattern_high   [4];
  bit     phase_run;
  int     phase_checks;

  // Beyond every lane's arrival, so that delta is 0 and each seek leaves the accumulator's fraction at
  // that of OFFSET less G(p) of the sync event's position
  localparam real PHASE_RUN_DELAY = 100.0;

  // Sub-set fraction of position p (Interface Specification, section 6.2)
  function automatic longint sub_fraction(int position);
    return (longint'((8 * position) % PATTERN) << 30) / longint'(PATTERN);
  endfunction

  function automatic real pattern_pulse(longint word);
    return lane_rise(0, word) + pattern_pulse_phase;
  endfunction

  function automatic longint pattern_word_after(real time_ns);
    return longint'($ceil((time_ns - lane_start_ns[0] - pattern_pulse_phase) / LANE_PERIOD_NS));
  endfunction

  function automatic bit clear_of_edges(real time_ns);
    return time_ns - core_rise(rise_after(time_ns) - 1) > 0.3 && core_rise(rise_after(time_ns)) - time_ns > 0.3;
  endfunction

  function automatic int predicted_position(real time_ns, longint release_index);
    return int'(((rise_after(time_ns) - release_index + longint'(position_constant)) % PATTERN + PATTERN)
                % PATTERN);
  endfunction

  function automatic int new_positions(longint release_index, longint first_word);
    bit seen [PATTERN];
    int count;
    int position;
    count = 0;
    for (int p = 0; p < PATTERN; p++)
      seen[p] = 0;
    for (longint word = first_word; word < first_word + 8; word++) begin
      position = predicted_position(pattern_pulse(word), release_index);
      if (!position_taken[position] && !seen[position]) begin
        seen[position] = 1;
        count++;
      end
    end
    return count;
  endfunction

  // The next pulse on an untaken position, else on any position once every one is taken
  function automatic longint pattern_choice(longint first_word, bit all_taken);
    for (longint word = first_word; word < first_word + 48; word++)
      if (clear_of_edges(pattern_pulse(word))
          && (all_taken || !position_taken[predicted_position(pattern_pulse(word), pattern_release)]))
        return word;
    return -1;
  endfunction

  task automatic pattern_round(int round, int offset_word, inout int pairs);
    logic [31:0] field;
    real         arrival [4];
    longint      expected_fraction;
    int          position;
    int          best;
    int          count;
    longint      best_shift;
    int          round_pairs;
    int          covered;
    longint      first_word;
    longint      word;
    string       context_text;

    // Release edge
    core_reset_fall();
    pattern_release = release_edge_after(CORE_RESET_NS);
    if (position_constant >= 0) begin
      first_word = pattern_word_after($realtime + 4000.0);
      best       = -1;
      best_shift = 0;
      for (longint shift = 0; shift < PATTERN; shift++) begin
        count = new_positions(pattern_release + shift, first_word);
        if (count > best) begin
          best       = count;
          best_shift = shift;
        end
      end
      pattern_release += best_shift;
    end
    core_reset_release(pattern_release);

    // The integrator stays at 0 (KI 31), so that the phase advances by exactly one sample a set and
    // ARRIVAL takes at most two values one cycle apart. Its share of the step would otherwise move
    // ARRIVAL by a few thousandths of a sample from pair to pair.
    // The phase run seeks at every pair (SEEK_THRESHOLD 0) and has no filter step (KP and KI 31)
    for (int lane = 0; lane < 4; lane++) begin
      lane_write(lane, LANE_LOOP, phase_run ? loop_word(31, 31, 0, 100) : loop_word(3, 31, 4, 100));
      lane_write(lane, LANE_OFFSET, 32'(offset_word));
      if (phase_run)
        lane_write(lane, LANE_DELAY, phase_word(PHASE_RUN_DELAY));
    end
    reg_write(REG_CONTROL, 32'hF);
    wait_status(32'h0000_000F, 5000.0, $sformatf("round %0d, lanes live", round));

    round_pairs = 0;
    while (pairs < PATTERN_PAIRS) begin
      covered = 0;
      for (int p = 0; p < PATTERN; p++)
        covered += position_taken[p];
      first_word = pattern_word_after($realtime + 100.0);
      word = -1;
      if (position_constant >= 0)
        word = pattern_choice(first_word, covered == PATTERN);
      if (word < 0 && round_pairs > 0 && round < PATTERN_ROUNDS - 1)
        break;
      if (word < 0)
        word = pattern_choice(first_word, 1);
      sync_pulse(pattern_pulse(word));
      wait_until(pulse_ns + PAIR_SETTLE_NS);

      reg_read(REG_SYNC_POSITION, field);
      position = int'(field[4:0]);
      if (position_constant >= 0 && position != predicted_position(pulse_ns, pattern_release))
        info($sformatf("testbench: sync position %0d, %0d was predicted", position,
                       predicted_position(pulse_ns, pattern_release)));
      if (position < PATTERN)
        position_taken[position] = 1;
      position_constant = int'(((longint'(position) - rise_after(pulse_ns) + pattern_release) % PATTERN + PATTERN)
                               % PATTERN);

      context_text = $sformatf("round %0d pair %0d", round, round_pairs);
      for (int lane = 0; lane < 4; lane++) begin
        check_marker(lane, context_text);

        // The steps since the seek are whole samples, so PHASE keeps the seek's fraction to the last bit shown
        if (phase_run && position < PATTERN) begin
          lane_read(lane, LANE_PHASE, field);
          expected_fraction = (((longint'(offset_word) << 14) - sub_fraction(position)) & (ONE_SAMPLE - 1)) >> 8;
          check(longint'(field[21:0]) == expected_fraction,
                $sformatf("%s: lane %0d PHASE fraction 0x%06h after a seek at sync position %0d, OFFSET less G(p) gives 0x%06h",
                          context_text, lane, field[21:0], position, expected_fraction));
          phase_checks++;
        end
        lane_read(lane, LANE_ARRIVAL, field);
        arrival[lane] = phase_samples(field_phase(field));
        if (arrival[lane] < pattern_low[lane])
          pattern_low[lane] = arrival[lane];
        if (arrival[lane] > pattern_high[lane])
          pattern_high[lane] = arrival[lane];
      end
      info($sformatf("%s: sync position %2d, ARRIVAL %0.3f %0.3f %0.3f %0.3f", context_text, position,
                     arrival[0], arrival[1], arrival[2], arrival[3]));
      round_pairs++;
      pairs++;
    end
  endtask

  task automatic test_pattern(bit with_phase);
    real  offset;
    real  truth [4];
    int   covered;
    int   pairs;
    int   rounds;

    pattern_pulse_phase = random_real(0.0, LANE_PERIOD_NS);
    offset              = 820.0 + real'($urandom_range(0, 80 * 65536 - 1)) / 65536.0;
    position_constant   = -1;
    phase_run           = with_phase;
    phase_checks        = 0;
    for (int p = 0; p < PATTERN; p++)
      position_taken[p] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_latency[lane] = int'($urandom_range(20, 40));
      lane_source[lane]  = SOURCE_WAVE;
      pattern_low[lane]  = 1.0e9;
      pattern_high[lane] = -1.0e9;
      truth[lane]        = true_arrival(lane, pattern_pulse(0), marked_word(lane, pattern_pulse(0)));
    end
    info($sformatf("latencies %0d %0d %0d %0d samples, OFFSET %0.4f, pulses %0.3f ns after a lane 0 rise",
                   lane_latency[0], lane_latency[1], lane_latency[2], lane_latency[3], offset, pattern_pulse_phase));

    pairs  = 0;
    rounds = 0;
    while (pairs < PATTERN_PAIRS) begin
      pattern_round(rounds, int'(phase_word(offset)), pairs);
      rounds++;
    end

    covered = 0;
    for (int p = 0; p < PATTERN; p++)
      covered += position_taken[p];
    info($sformatf("%0d pairs in %0d rounds, sync events at %0d of the %0d pattern positions", pairs, rounds,
                   covered, PATTERN));
    check(covered == PATTERN, $sformatf("testbench: sync events took %0d of the %0d pattern positions", covered,
                                        PATTERN));
    if (phase_run) begin
      info($sformatf("%0d PHASE fractions held to OFFSET less G(p)", phase_checks));
      check(phase_checks >= 4 * PATTERN, $sformatf("testbench: only %0d PHASE fractions checked", phase_checks));
    end
    for (int lane = 0; lane < 4; lane++) begin
      info($sformatf("lane %0d: latency + phase %0.3f, ARRIVAL from %0.3f to %0.3f, spread %0.3f samples", lane,
                     truth[lane], pattern_low[lane], pattern_high[lane], pattern_high[lane] - pattern_low[lane]));
      check(pattern_high[lane] - pattern_low[lane] <= SPREAD_LIMIT,
            $sformatf("lane %0d ARRIVAL spreads over %0.3f samples in %0d pairs, more than %0.2f", lane,
                      pattern_high[lane] - pattern_low[lane], pairs, SPREAD_LIMIT));
    end
  endtask

  // ==========================================================================
  // Ring words not written since a reset (unwritten, unwritten_loop)
  // ==========================================================================

  function automatic void set_constants(int lane, int epoch_value);
    for (int beam = 0; beam < 2; beam++)
      lane_constant[lane][beam] = 1000 * epoch_value + 100 * lane + 10 * beam + 7;
  endfunction

  function automatic void expect_constants(int lane);
    for (int beam = 0; beam < 2; beam++) begin
      allowed_now[lane][beam]  = lane_constant[lane][beam];
      allowed_next[lane][beam] = lane_constant[lane][beam];
    end
    allowed_switch[lane] = 1.0e12;
  endfunction

  // Every ring word is written with the first constants, then a core reset starts the lanes again with
  // the second. A lane disabled and enabled again sends the third.
  task automatic test_unwritten(bit loop_run);
    logic [31:0] status;
    real         reset_ns;
    real         locked_ns [4];
    int          stale_at_lock [4];
    int          lane_off;
    int          least;
    string       text;

    for (int lane = 0; lane < 4; lane++) begin
      lane_source[lane]  = SOURCE_CONSTANT;
      lane_latency[lane] = loop_run ? int'($urandom_range(6, 10)) : int'($urandom_range(6, 24));
      set_constants(lane, 1);
      locked_ns[lane] = -1.0;
      for (int epoch = 0; epoch < 2; epoch++) begin
        stale_sets[lane][epoch]    = 0;
        constant_sets[lane][epoch] = 0;
        zero_sets[lane][epoch]     = 0;
      end
    end

    // Rings filled
    core_reset();
    reg_write(REG_CONTROL, 32'hF);
    wait_status(32'h0000_000F, 5000.0, "filling the rings, lanes live");
    #(1100.0 * LANE_PERIOD_NS);

    // Core reset with the macros keeping their words
    core_reset_fall();
    for (int lane = 0; lane < 4; lane++) begin
      set_constants(lane, 2);
      expect_constants(lane);
    end
    stale_on = 1;
    core_reset_release(release_edge_after(CORE_RESET_NS));
    reset_ns = $realtime;
    info($sformatf("core reset released, latencies %0d %0d %0d %0d samples", lane_latency[0], lane_latency[1],
                   lane_latency[2], lane_latency[3]));
    if (loop_run) begin
      train_low  = 20;
      train_high = 25;
      for (int lane = 0; lane < 4; lane++)
        lane_write(lane, LANE_LOOP, loop_word(2, 12, 4, 255));
    end else begin
      train_low  = 90;
      train_high = 110;
    end
    reg_write(REG_CONTROL, 32'hF);
    train_on = 1;

    if (loop_run) begin
      // Lock watched every half microsecond
      while ($realtime < reset_ns + 32000.0) begin
        reg_read(REG_STATUS, status);
        for (int lane = 0; lane < 4; lane++)
          if (status[8 + lane] && locked_ns[lane] < 0.0) begin
            locked_ns[lane]     = $realtime - reset_ns;
            stale_at_lock[lane] = stale_sets[lane][0];
          end
        #(500.0);
      end
      for (int lane = 0; lane < 4; lane++)
        info($sformatf("lane %0d LOCKED first seen %0.1f us after the reset, %0d stale sets after that", lane,
                       locked_ns[lane] / 1000.0,
                       locked_ns[lane] < 0.0 ? 0 : stale_sets[lane][0] - stale_at_lock[lane]));
    end else begin
      // One lane off for 200 core cycles
      wait_until(reset_ns + 22000.0);
      lane_off = int'($urandom_range(0, 3));
      reg_write(REG_CONTROL, 32'hF & ~(32'h1 << lane_off));
      set_constants(lane_off, 3);
      for (int beam = 0; beam < 2; beam++)
        allowed_next[lane_off][beam] = lane_constant[lane_off][beam];

      // Sets issued before the disable leave within the fixed latency, well inside 60 cycles
      allowed_switch[lane_off] = $realtime + 60.0 * core_period_ns;
      #(200.0 * core_period_ns);
      reg_write(REG_CONTROL, 32'hF);
      info($sformatf("lane %0d disabled for 200 cycles and enabled again", lane_off));
      #(18000.0);
    end
    train_on = 0;
    #(2000.0);
    stale_on = 0;

    // UNDERRUN and OVERRUN stay clear through start-up
    for (int lane = 0; lane < 4; lane++) begin
      lane_read(lane, LANE_STATUS, status);
      check(status[BIT_UNDERRUN] == 0 && status[BIT_OVERRUN] == 0,
            $sformatf("lane %0d UNDERRUN %0b OVERRUN %0b after the start from a used ring (LANE_STATUS 0x%08h)",
                      lane, status[BIT_UNDERRUN], status[BIT_OVERRUN], status));
    end

    // Every sample 0 or the lane's constant since its reset
    for (int lane = 0; lane < 4; lane++)
      for (int epoch = 0; epoch < 2; epoch++) begin
        if (epoch == 1 && (loop_run || lane != lane_off))
          continue;
        text = epoch == 0 ? "since the core reset" : "since it was enabled again";
        info($sformatf("lane %0d %s: %0d sets of its constant, %0d zero, %0d stale", lane, text,
                       constant_sets[lane][epoch], zero_sets[lane][epoch], stale_sets[lane][epoch]));
        if (constant_sets[lane][epoch] > 0)
          info($sformatf("lane %0d %s: first constant at %0.1f us after the reset", lane, text,
                         (first_constant_ns[lane][epoch] - reset_ns) / 1000.0));
        if (stale_sets[lane][epoch] > 0)
          info($sformatf("lane %0d %s: stale from %0.1f to %0.1f us after the reset", lane, text,
                         (first_stale_ns[lane][epoch] - reset_ns) / 1000.0,
                         (last_stale_ns[lane][epoch] - reset_ns) / 1000.0));
        check(stale_sets[lane][epoch] == 0,
              $sformatf("lane %0d %s: %0d sets carry words written before its reset, the first at %0.1f us (%s)",
                        lane, text, stale_sets[lane][epoch], (first_stale_ns[lane][epoch] - reset_ns) / 1000.0,
                        first_stale_text[lane][epoch]));
        least = epoch == 0 && !loop_run && lane == lane_off ? 50 : 100;
        check(constant_sets[lane][epoch] >= least,
              $sformatf("lane %0d %s: only %0d sets of its constant", lane, text, constant_sets[lane][epoch]));
      end
  endtask

  // ==========================================================================
  // Start and finish
  // ==========================================================================

  task automatic finish_run();
    info($sformatf("%0d checks, %0d failed, %0d strobes", checks_done, failure_count, strobe_count));
    if (failure_count == 0 && checks_done > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    real         lane_zero;
    logic [31:0] id;
    $timeformat(-9, 1, " ns", 12);
    core_rst_n = 0;
    axi_rst_n  = 0;
    sync_in    = 0;
    scan_en    = 0;
    test_mode  = 0;
    scan_in    = '0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Lane n rises 6.25 n ns after lane 0, plus up to 1.5 ns
    lane_zero = random_real(1.0, 26.0);
    for (int lane = 0; lane < 4; lane++) begin
      lane_start_ns[lane] = lane_zero + 6.25 * real'(lane) + (lane == 0 ? 0.0 : random_real(0.0, 1.5));
      lane_latency[lane]  = 30;
      lane_source[lane]   = SOURCE_WAVE;
      lane_mark[lane]     = -1;
      lane_constant[lane] = '{0, 0};
    end
    fork
      lane_run(0);
      lane_run(1);
      lane_run(2);
      lane_run(3);
      pulse_train();
    join_none
    info($sformatf("run %s, seed %0d, core_clk period %0.3f ns, lanes rise at %0.3f %0.3f %0.3f %0.3f ns",
                   test_name, seed, core_period_ns, lane_start_ns[0], lane_start_ns[1], lane_start_ns[2],
                   lane_start_ns[3]));

    u_axi.monitor_on = 1;
    #(200.0);
    axi_rst_n = 1;
    core_reset_release(release_edge_after(10.0));
    reg_read(REG_ID, id);
    check(id[31:8] == ID_CODE, $sformatf("ID reads 0x%08h", id));

    case (test_name)
      "calibrate":         test_calibrate(0);
      "calibrate_arrival": test_calibrate(1);
      "pattern":           test_pattern(0);
      "pattern_phase":     test_pattern(1);
      "unwritten":         test_unwritten(0);
      "unwritten_loop":    test_unwritten(1);
      default:             fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS));
    finish_run();
  end

endmodule
