// ============================================================================
// sae_lane.sv  One lane slice from lane pins to aligned samples
// ============================================================================

module sae_lane #(
    parameter int FARROW_ORDER = 3
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_rst_raw_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        lane_clk,
    input  logic [15:0] lane_data,
    input  logic        lane_marker,
    input  logic        set_issue,
    input  logic        set_issue_next,
    input  logic [29:0] sub_fraction,
    input  logic        sync_event,
    input  logic        enable,
    input  logic [4:0]  kp,
    input  logic [4:0]  ki_next,
    input  logic [7:0]  seek_threshold,
    input  logic [7:0]  lock_threshold,
    input  logic [25:0] offset,
    input  logic [25:0] delay,
    input  logic        seek_command,
    input  logic [9:0]  pair_before,
    input  logic [9:0]  pair_after,
    input  logic [7:0]  guard,
    output logic        live,
    output logic        locked,
    output logic        no_clock,
    output logic [39:0] phase,
    output logic [31:0] frequency,
    output logic        lock_lost,
    output logic        underrun,
    output logic        overrun,
    output logic        marker_dropped_event,
    output logic [2:0]  dropped_count,
    output logic        marker_unmatched,
    output logic        marker_missed,
    output logic        seeked,
    output logic        sync_loaded,
    output logic [39:0] sync_phase,
    output logic        pair_loaded,
    output logic [9:0]  marker,
    output logic [39:0] phase_error,
    output logic [39:0] arrival,
    output logic        steer_loaded,
    output logic [7:0]  steer_cycles,
    output logic [15:0] sample0,
    output logic [15:0] sample1,
    output logic        sample_valid
);

    // ------------------------------------------------------------------------
    // Lane domain
    // ------------------------------------------------------------------------

    // test_mode masks the enable out of the lane reset, so that shifting a 0
    // through the enable flop never resets the lane during a scan shift.
    logic        lane_reset_raw_n;
    logic        lane_rst_n;
    logic [31:0] word;
    logic        word_marked;
    logic        word_valid;
    logic        even_write_enable;
    logic        odd_write_enable;
    logic [8:0]  write_row;
    logic [31:0] write_data;
    logic [9:0]  write_pointer_gray;
    logic        marker_request;
    logic [9:0]  marker_address;
    logic [2:0]  marker_dropped;
    logic        marker_acknowledge;
    logic        ready;

    assign lane_reset_raw_n = core_rst_raw_n & (enable | test_mode);

    sae_reset_sync u_lane_reset_sync (
        .clk        (lane_clk),
        .rst_n      (lane_reset_raw_n),
        .test_mode  (test_mode),
        .rst_sync_n (lane_rst_n)
    );

    sae_lane_rx u_rx (
        .lane_clk    (lane_clk),
        .rst_n       (lane_rst_n),
        .lane_data   (lane_data),
        .lane_marker (lane_marker),
        .word        (word),
        .word_marked (word_marked),
        .word_valid  (word_valid)
    );

    sae_ring_wr u_ring_wr (
        .lane_clk           (lane_clk),
        .rst_n              (lane_rst_n),
        .word               (word),
        .word_marked        (word_marked),
        .word_valid         (word_valid),
        .even_write_enable  (even_write_enable),
        .odd_write_enable   (odd_write_enable),
        .write_row          (write_row),
        .write_data         (write_data),
        .write_pointer_gray (write_pointer_gray),
        .marker_request     (marker_request),
        .marker_address     (marker_address),
        .marker_dropped     (marker_dropped),
        .marker_acknowledge (marker_acknowledge),
        .ready              (ready)
    );

    // ------------------------------------------------------------------------
    // Ring
    // ------------------------------------------------------------------------

    logic        even_read_enable;
    logic        odd_read_enable;
    logic [8:0]  even_read_row;
    logic [8:0]  odd_read_row;
    logic [31:0] even_read_data;
    logic [31:0] odd_read_data;

    sae_ring u_ring (
        .lane_clk          (lane_clk),
        .core_clk          (core_clk),
        .even_write_enable (even_write_enable),
        .odd_write_enable  (odd_write_enable),
        .write_row         (write_row),
        .write_data        (write_data),
        .even_read_enable  (even_read_enable),
        .odd_read_enable   (odd_read_enable),
        .even_read_row     (even_read_row),
        .odd_read_row      (odd_read_row),
        .even_read_data    (even_read_data),
        .odd_read_data     (odd_read_data)
    );

    // ------------------------------------------------------------------------
    // Crossings into the core domain
    // ------------------------------------------------------------------------

    logic [9:0] pointer_gray;
    logic       request_sync;
    logic       ready_sync;

    sae_sync #(.WIDTH(10)) u_pointer_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_pointer_gray),
        .q     (pointer_gray)
    );

    sae_sync #(.WIDTH(1)) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (marker_request),
        .q     (request_sync)
    );

    sae_sync #(.WIDTH(1)) u_ready_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (ready),
        .q     (ready_sync)
    );

    // ------------------------------------------------------------------------
    // Live state
    // ------------------------------------------------------------------------

    // A lane is armed once ready has been seen low since its enable bit last
    // fell, so a stale ready from before a short disable is never taken as
    // new. live drops in the same cycle as the enable bit.
    logic       armed;
    logic       live_state;
    logic       start;
    logic [6:0] clock_wait;

    assign start    = enable & ready_sync & armed & ~live_state;
    assign live     = enable & live_state;
    assign no_clock = clock_wait[6];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            armed      <= 1'b0;
            live_state <= 1'b0;
            clock_wait <= '0;
        end else begin
            armed      <= enable ? (armed | ~ready_sync) : ~ready_sync;
            live_state <= enable & ready_sync & armed;
            if (!enable || ready_sync) begin
                clock_wait <= '0;
            end else if (!clock_wait[6]) begin
                clock_wait <= clock_wait + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Resampler run enable
    // ------------------------------------------------------------------------

    // The resampler's level clocks stay enabled for 31 cycles after the
    // enable bit falls, longer than the read and resampler pipeline of any
    // order (17 cycles at order 4), so sets already issued finish.
    logic [4:0] drain_count;
    logic       datapath_enable;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drain_count <= '0;
        end else if (enable) begin
            drain_count <= 5'h1F;
        end else if (drain_count != 5'd0) begin
            drain_count <= drain_count - 5'd1;
        end
    end

    assign datapath_enable = enable | (drain_count != 5'd0);

    // ------------------------------------------------------------------------
    // Issue strobe for the accumulator
    // ------------------------------------------------------------------------

    // The accumulator adds the step under set_issue. A copy of the time
    // base's flop beside each lane keeps that strobe off a net across the
    // block. It resets to 1 as the original does.
    logic issue_copy;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            issue_copy <= 1'b1;
        end else begin
            issue_copy <= set_issue_next;
        end
    end

    // ------------------------------------------------------------------------
    // Core-side units
    // ------------------------------------------------------------------------

    logic [9:0]                    write_pointer;
    logic                          seek_edge;
    logic [32*(FARROW_ORDER+1)-1:0] taps;
    logic [13:0]                   tap_mu;
    logic                          tap_strobe;
    logic                          tap_zero;

    sae_ring_rd #(.FARROW_ORDER(FARROW_ORDER)) u_ring_rd (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .live             (live),
        .set_issue        (set_issue),
        .start            (start),
        .seek_edge        (seek_edge),
        .base_sample      (phase[39:30]),
        .mu               (phase[29:16]),
        .pointer_gray     (pointer_gray),
        .guard            (guard),
        .write_pointer    (write_pointer),
        .even_read_enable (even_read_enable),
        .odd_read_enable  (odd_read_enable),
        .even_read_row    (even_read_row),
        .odd_read_row     (odd_read_row),
        .even_read_data   (even_read_data),
        .odd_read_data    (odd_read_data),
        .underrun         (underrun),
        .overrun          (overrun),
        .taps             (taps),
        .tap_mu           (tap_mu),
        .tap_strobe       (tap_strobe),
        .tap_zero         (tap_zero)
    );

    sae_timestamp u_timestamp (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .live                 (live),
        .set_issue            (set_issue),
        .sub_fraction         (sub_fraction),
        .sync_event           (sync_event),
        .phase                (phase),
        .marker_request       (request_sync),
        .marker_address       (marker_address),
        .marker_dropped       (marker_dropped),
        .marker_acknowledge   (marker_acknowledge),
        .pair_before          (pair_before),
        .pair_after           (pair_after),
        .offset               (offset),
        .delay                (delay),
        .marker_dropped_event (marker_dropped_event),
        .dropped_count        (dropped_count),
        .marker_unmatched     (marker_unmatched),
        .marker_missed        (marker_missed),
        .sync_loaded          (sync_loaded),
        .sync_phase           (sync_phase),
        .pair_loaded          (pair_loaded),
        .marker               (marker),
        .phase_error          (phase_error),
        .arrival              (arrival)
    );

    sae_dpll u_dpll (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .live           (live),
        .start          (start),
        .start_pointer  (write_pointer),
        .set_issue      (issue_copy),
        .pair_loaded    (pair_loaded),
        .phase_error    (phase_error),
        .kp             (kp),
        .ki_next        (ki_next),
        .seek_threshold (seek_threshold),
        .lock_threshold (lock_threshold),
        .seek_command   (seek_command),
        .phase          (phase),
        .frequency      (frequency),
        .seek_edge      (seek_edge),
        .locked         (locked),
        .lock_lost      (lock_lost),
        .seeked         (seeked),
        .steer_loaded   (steer_loaded),
        .steer_cycles   (steer_cycles)
    );

    sae_farrow #(.FARROW_ORDER(FARROW_ORDER)) u_farrow (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .run          (datapath_enable),
        .taps         (taps),
        .tap_mu       (tap_mu),
        .tap_strobe   (tap_strobe),
        .tap_zero     (tap_zero),
        .sample0      (sample0),
        .sample1      (sample1),
        .sample_valid (sample_valid)
    );

endmodule
