// ============================================================================
// platte_sae.sv  Cross-board sample alignment engine, top level
// ============================================================================

module platte_sae #(
    parameter int FARROW_ORDER = 2
) (
    input  logic         core_clk,
    input  logic         axi_clk,
    input  logic         core_rst_n,
    input  logic         axi_rst_n,
    input  logic         lane_clk0,
    input  logic         lane_clk1,
    input  logic         lane_clk2,
    input  logic         lane_clk3,
    input  logic [15:0]  lane_data0,
    input  logic [15:0]  lane_data1,
    input  logic [15:0]  lane_data2,
    input  logic [15:0]  lane_data3,
    input  logic         lane_marker0,
    input  logic         lane_marker1,
    input  logic         lane_marker2,
    input  logic         lane_marker3,
    input  logic         sync_in,
    output logic [127:0] out_data,
    output logic         out_strobe,
    input  logic [11:0]  s_axi_awaddr,
    input  logic [2:0]   s_axi_awprot,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic [2:0]   s_axi_arprot,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    logic core_rst_sync_n;

    sae_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_sync_n)
    );

    // ------------------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------------------

    logic        set_issue;
    logic        set_issue_next;
    logic [29:0] sub_fraction;
    logic        sync_event;
    logic [4:0]  position;
    logic [31:0] set_count;

    sae_timebase u_timebase (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .sync_in        (sync_in),
        .set_issue      (set_issue),
        .set_issue_next (set_issue_next),
        .sub_fraction   (sub_fraction),
        .sync_event     (sync_event),
        .position       (position),
        .set_count      (set_count)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [3:0]       enable;
    logic [3:0][4:0]  kp;
    logic [3:0][4:0]  ki_next;
    logic [3:0][7:0]  seek_threshold;
    logic [3:0][7:0]  lock_threshold;
    logic [3:0][25:0] offset;
    logic [3:0][25:0] delay;
    logic [3:0]       seek_command;
    logic [9:0]       pair_before;
    logic [9:0]       pair_after;
    logic [7:0]       guard;

    logic [3:0]       live;
    logic [3:0]       locked;
    logic [3:0]       no_clock;
    logic [3:0][39:0] phase;
    logic [3:0][31:0] frequency;
    logic [3:0]       lock_lost;
    logic [3:0]       underrun;
    logic [3:0]       overrun;
    logic [3:0]       marker_dropped_event;
    logic [3:0][2:0]  dropped_count;
    logic [3:0]       marker_unmatched;
    logic [3:0]       marker_missed;
    logic [3:0]       seeked;
    logic [3:0]       sync_loaded;
    logic [3:0][39:0] sync_phase;
    logic [3:0]       pair_loaded;
    logic [3:0][9:0]  marker;
    logic [3:0][39:0] phase_error;
    logic [3:0][39:0] arrival;
    logic [3:0]       steer_loaded;
    logic [3:0][7:0]  steer_cycles;
    logic [3:0][15:0] sample0;
    logic [3:0][15:0] sample1;
    logic [3:0]       sample_valid;

    sae_lane #(
        .FARROW_ORDER (FARROW_ORDER)
    ) u_lane0 (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_sync_n),
        .core_rst_raw_n       (core_rst_n),
        .test_mode            (test_mode),
        .scan_en              (scan_en),
        .lane_clk             (lane_clk0),
        .lane_data            (lane_data0),
        .lane_marker          (lane_marker0),
        .set_issue            (set_issue),
        .set_issue_next       (set_issue_next),
        .sub_fraction         (sub_fraction),
        .sync_event           (sync_event),
        .enable               (enable[0]),
        .kp                   (kp[0]),
        .ki_next              (ki_next[0]),
        .seek_threshold       (seek_threshold[0]),
        .lock_threshold       (lock_threshold[0]),
        .offset               (offset[0]),
        .delay                (delay[0]),
        .seek_command         (seek_command[0]),
        .pair_before          (pair_before),
        .pair_after           (pair_after),
        .guard                (guard),
        .live                 (live[0]),
        .locked               (locked[0]),
        .no_clock             (no_clock[0]),
        .phase                (phase[0]),
        .frequency            (frequency[0]),
        .lock_lost            (lock_lost[0]),
        .underrun             (underrun[0]),
        .overrun              (overrun[0]),
        .marker_dropped_event (marker_dropped_event[0]),
        .dropped_count        (dropped_count[0]),
        .marker_unmatched     (marker_unmatched[0]),
        .marker_missed        (marker_missed[0]),
        .seeked               (seeked[0]),
        .sync_loaded          (sync_loaded[0]),
        .sync_phase           (sync_phase[0]),
        .pair_loaded          (pair_loaded[0]),
        .marker               (marker[0]),
        .phase_error          (phase_error[0]),
        .arrival              (arrival[0]),
        .steer_loaded         (steer_loaded[0]),
        .steer_cycles         (steer_cycles[0]),
        .sample0              (sample0[0]),
        .sample1              (sample1[0]),
        .sample_valid         (sample_valid[0])
    );

    sae_lane #(
        .FARROW_ORDER (FARROW_ORDER)
    ) u_lane1 (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_sync_n),
        .core_rst_raw_n       (core_rst_n),
        .test_mode            (test_mode),
        .scan_en              (scan_en),
        .lane_clk             (lane_clk1),
        .lane_data            (lane_data1),
        .lane_marker          (lane_marker1),
        .set_issue            (set_issue),
        .set_issue_next       (set_issue_next),
        .sub_fraction         (sub_fraction),
        .sync_event           (sync_event),
        .enable               (enable[1]),
        .kp                   (kp[1]),
        .ki_next              (ki_next[1]),
        .seek_threshold       (seek_threshold[1]),
        .lock_threshold       (lock_threshold[1]),
        .offset               (offset[1]),
        .delay                (delay[1]),
        .seek_command         (seek_command[1]),
        .pair_before          (pair_before),
        .pair_after           (pair_after),
        .guard                (guard),
        .live                 (live[1]),
        .locked               (locked[1]),
        .no_clock             (no_clock[1]),
        .phase                (phase[1]),
        .frequency            (frequency[1]),
        .lock_lost            (lock_lost[1]),
        .underrun             (underrun[1]),
        .overrun              (overrun[1]),
        .marker_dropped_event (marker_dropped_event[1]),
        .dropped_count        (dropped_count[1]),
        .marker_unmatched     (marker_unmatched[1]),
        .marker_missed        (marker_missed[1]),
        .seeked               (seeked[1]),
        .sync_loaded          (sync_loaded[1]),
        .sync_phase           (sync_phase[1]),
        .pair_loaded          (pair_loaded[1]),
        .marker               (marker[1]),
        .phase_error          (phase_error[1]),
        .arrival              (arrival[1]),
        .steer_loaded         (steer_loaded[1]),
        .steer_cycles         (steer_cycles[1]),
        .sample0              (sample0[1]),
        .sample1              (sample1[1]),
        .sample_valid         (sample_valid[1])
    );

    sae_lane #(
        .FARROW_ORDER (FARROW_ORDER)
    ) u_lane2 (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_sync_n),
        .core_rst_raw_n       (core_rst_n),
        .test_mode            (test_mode),
        .scan_en              (scan_en),
        .lane_clk             (lane_clk2),
        .lane_data            (lane_data2),
        .lane_marker          (lane_marker2),
        .set_issue            (set_issue),
        .set_issue_next       (set_issue_next),
        .sub_fraction         (sub_fraction),
        .sync_event           (sync_event),
        .enable               (enable[2]),
        .kp                   (kp[2]),
        .ki_next              (ki_next[2]),
        .seek_threshold       (seek_threshold[2]),
        .lock_threshold       (lock_threshold[2]),
        .offset               (offset[2]),
        .delay                (delay[2]),
        .seek_command         (seek_command[2]),
        .pair_before          (pair_before),
        .pair_after           (pair_after),
        .guard                (guard),
        .live                 (live[2]),
        .locked               (locked[2]),
        .no_clock             (no_clock[2]),
        .phase                (phase[2]),
        .frequency            (frequency[2]),
        .lock_lost            (lock_lost[2]),
        .underrun             (underrun[2]),
        .overrun              (overrun[2]),
        .marker_dropped_event (marker_dropped_event[2]),
        .dropped_count        (dropped_count[2]),
        .marker_unmatched     (marker_unmatched[2]),
        .marker_missed        (marker_missed[2]),
        .seeked               (seeked[2]),
        .sync_loaded          (sync_loaded[2]),
        .sync_phase           (sync_phase[2]),
        .pair_loaded          (pair_loaded[2]),
        .marker               (marker[2]),
        .phase_error          (phase_error[2]),
        .arrival              (arrival[2]),
        .steer_loaded         (steer_loaded[2]),
        .steer_cycles         (steer_cycles[2]),
        .sample0              (sample0[2]),
        .sample1              (sample1[2]),
        .sample_valid         (sample_valid[2])
    );

    sae_lane #(
        .FARROW_ORDER (FARROW_ORDER)
    ) u_lane3 (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_sync_n),
        .core_rst_raw_n       (core_rst_n),
        .test_mode            (test_mode),
        .scan_en              (scan_en),
        .lane_clk             (lane_clk3),
        .lane_data            (lane_data3),
        .lane_marker          (lane_marker3),
        .set_issue            (set_issue),
        .set_issue_next       (set_issue_next),
        .sub_fraction         (sub_fraction),
        .sync_event           (sync_event),
        .enable               (enable[3]),
        .kp                   (kp[3]),
        .ki_next              (ki_next[3]),
        .seek_threshold       (seek_threshold[3]),
        .lock_threshold       (lock_threshold[3]),
        .offset               (offset[3]),
        .delay                (delay[3]),
        .seek_command         (seek_command[3]),
        .pair_before          (pair_before),
        .pair_after           (pair_after),
        .guard                (guard),
        .live                 (live[3]),
        .locked               (locked[3]),
        .no_clock             (no_clock[3]),
        .phase                (phase[3]),
        .frequency            (frequency[3]),
        .lock_lost            (lock_lost[3]),
        .underrun             (underrun[3]),
        .overrun              (overrun[3]),
        .marker_dropped_event (marker_dropped_event[3]),
        .dropped_count        (dropped_count[3]),
        .marker_unmatched     (marker_unmatched[3]),
        .marker_missed        (marker_missed[3]),
        .seeked               (seeked[3]),
        .sync_loaded          (sync_loaded[3]),
        .sync_phase           (sync_phase[3]),
        .pair_loaded          (pair_loaded[3]),
        .marker               (marker[3]),
        .phase_error          (phase_error[3]),
        .arrival              (arrival[3]),
        .steer_loaded         (steer_loaded[3]),
        .steer_cycles         (steer_cycles[3]),
        .sample0              (sample0[3]),
        .sample1              (sample1[3]),
        .sample_valid         (sample_valid[3])
    );

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // Every lane's sample_valid has the same timing, so lane 0's loads all four.
    sae_out u_out (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .scan_en    (scan_en),
        .load       (sample_valid[0]),
        .data       ({sample1[3], sample0[3], sample1[2], sample0[2],
                      sample1[1], sample0[1], sample1[0], sample0[0]}),
        .out_data   (out_data),
        .out_strobe (out_strobe)
    );

    // ------------------------------------------------------------------------
    // Bus slave and register file
    // ------------------------------------------------------------------------

    logic        request;
    logic        request_write;
    logic [9:0]  request_address;
    logic [31:0] request_data;
    logic [3:0]  request_strobe;
    logic        acknowledge;
    logic [31:0] response_data;
    logic        response_error;

    sae_axi_slave u_axi_slave (
        .axi_clk         (axi_clk),
        .axi_rst_n       (axi_rst_n),
        .core_rst_n      (core_rst_n),
        .core_rst_sync_n (core_rst_sync_n),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_strobe  (request_strobe),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_error  (response_error)
    );

    sae_regs #(
        .FARROW_ORDER (FARROW_ORDER)
    ) u_regs (
        .clk                  (core_clk),
        .rst_n                (core_rst_sync_n),
        .scan_en              (scan_en),
        .request              (request),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_data         (request_data),
        .request_strobe       (request_strobe),
        .acknowledge          (acknowledge),
        .response_data        (response_data),
        .response_error       (response_error),
        .set_count            (set_count),
        .position             (position),
        .sync_event           (sync_event),
        .enable               (enable),
        .kp                   (kp),
        .ki_next              (ki_next),
        .seek_threshold       (seek_threshold),
        .lock_threshold       (lock_threshold),
        .offset               (offset),
        .delay                (delay),
        .seek_command         (seek_command),
        .pair_before          (pair_before),
        .pair_after           (pair_after),
        .guard                (guard),
        .live                 (live),
        .locked               (locked),
        .no_clock             (no_clock),
        .phase                (phase),
        .frequency            (frequency),
        .lock_lost            (lock_lost),
        .underrun             (underrun),
        .overrun              (overrun),
        .marker_dropped_event (marker_dropped_event),
        .dropped_count        (dropped_count),
        .marker_unmatched     (marker_unmatched),
        .marker_missed        (marker_missed),
        .seeked               (seeked),
        .sync_loaded          (sync_loaded),
        .sync_phase           (sync_phase),
        .pair_loaded          (pair_loaded),
        .marker               (marker),
        .phase_error          (phase_error),
        .arrival              (arrival),
        .steer_loaded         (steer_loaded),
        .steer_cycles         (steer_cycles)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains are stitched after placement, which drives scan_out and
    // connects scan_in, and scan_en to the scan flops.
    assign scan_out = '0;

endmodule
