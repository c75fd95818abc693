// ============================================================================
// sae_timestamp.sv  Marker capture, sync pairing and phase error
// ============================================================================

module sae_timestamp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        live,
    input  logic        set_issue,
    input  logic [29:0] sub_fraction,
    input  logic        sync_event,
    input  logic [39:0] phase,
    input  logic        marker_request,
    input  logic [9:0]  marker_address,
    input  logic [2:0]  marker_dropped,
    output logic        marker_acknowledge,
    input  logic [9:0]  pair_before,
    input  logic [9:0]  pair_after,
    input  logic [25:0] offset,
    input  logic [25:0] delay,
    output logic        marker_dropped_event,
    output logic [2:0]  dropped_count,
    output logic        marker_unmatched,
    output logic        marker_missed,
    output logic        sync_loaded,
    output logic [39:0] sync_phase,
    output logic        pair_loaded,
    output logic [9:0]  marker,
    output logic [39:0] phase_error,
    output logic [39:0] arrival
);

    // ------------------------------------------------------------------------
    // Marker capture
    // ------------------------------------------------------------------------

    // The held address is taken as one bus in the cycle after the
    // synchronized request toggle changes. The lane holds it until the
    // acknowledge returns, so it is stable here.
    logic       capture;
    logic [9:0] marker_held;

    assign capture = live & (marker_request ^ marker_acknowledge);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_acknowledge <= 1'b0;
        end else if (!live) begin
            marker_acknowledge <= 1'b0;
        end else if (capture) begin
            marker_acknowledge <= marker_request;
        end
    end

    // The event gate opens on a request toggle or a sync event. It leaves
    // out live, which arrives late from across the block, so the held
    // address keeps its own capture enable.
    logic event_enable;
    logic event_clk;

    assign event_enable = (marker_request ^ marker_acknowledge) | sync_event;

    sae_clock_gate u_event_gate (
        .clk         (clk),
        .enable      (event_enable),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
        if (capture) begin
            marker_held   <= marker_address;
            dropped_count <= marker_dropped;
        end
    end

    // ------------------------------------------------------------------------
    // Pairing window
    // ------------------------------------------------------------------------

    logic       held_valid;
    logic [9:0] held_count;
    logic       unpaired_valid;
    logic [9:0] unpaired_count;
    logic       held_in_window;
    logic       unpaired_in_window;
    logic       held_expires;
    logic       unpaired_expires;
    logic       pair_now;

    assign held_in_window     = held_valid & (held_count <= pair_before);
    assign unpaired_in_window = unpaired_valid & (unpaired_count <= pair_after);
    assign held_expires       = held_valid & set_issue & (held_count >= pair_before);
    assign unpaired_expires   = unpaired_valid & set_issue & (unpaired_count >= pair_after);

    always_comb begin
        if (capture && sync_event) begin
            pair_now = 1'b1;
        end else if (capture) begin
            pair_now = unpaired_in_window;
        end else if (sync_event) begin
            pair_now = live & held_in_window;
        end else begin
            pair_now = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid       <= 1'b0;
            held_count       <= '0;
            unpaired_valid   <= 1'b0;
            unpaired_count   <= '0;
            marker_unmatched <= 1'b0;
            marker_missed    <= 1'b0;
        end else if (!live) begin
            held_valid       <= 1'b0;
            unpaired_valid   <= 1'b0;
            marker_unmatched <= 1'b0;
            marker_missed    <= 1'b0;
        end else begin
            marker_unmatched <= 1'b0;
            marker_missed    <= 1'b0;

            // held marker
            if (capture) begin
                held_valid       <= ~pair_now;
                held_count       <= '0;
                marker_unmatched <= held_valid;
            end else if (sync_event) begin
                held_valid       <= 1'b0;
                marker_unmatched <= held_valid & ~held_in_window;
            end else if (held_expires) begin
                held_valid       <= 1'b0;
                marker_unmatched <= 1'b1;
            end else if (set_issue) begin
                held_count <= held_count + 10'd1;
            end

            // unpaired sync event
            if (sync_event) begin
                unpaired_valid <= ~pair_now;
                unpaired_count <= '0;
                marker_missed  <= unpaired_valid;
            end else if (capture) begin
                unpaired_valid <= unpaired_valid & ~unpaired_in_window;
                marker_missed  <= unpaired_valid & ~unpaired_in_window;
            end else if (unpaired_expires) begin
                unpaired_valid <= 1'b0;
                marker_missed  <= 1'b1;
            end else if (set_issue) begin
                unpaired_count <= unpaired_count + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Phase at the event edge
    // ------------------------------------------------------------------------

    // The phase at an edge is the accumulator loaded at that edge plus G(p).
    // It is formed one cycle later from the accumulator register.
    logic        capture_delayed;
    logic        sync_delayed;
    logic [29:0] fraction_held;
    logic [39:0] phase_now;
    logic [39:0] marker_phase;
    logic [9:0]  marker_stamped;

    // G(p) is taken at every edge of the event gate, whose enable leaves out
    // the late live gate of the capture. Only the copy taken at an event
    // edge is ever read.
    always_ff @(posedge event_clk) begin
        fraction_held <= sub_fraction;
    end

    sae_add #(.WIDTH(40), .SEGMENT(40)) u_phase_now (
        .a         (phase),
        .b         (40'(fraction_held)),
        .carry_in  (1'b0),
        .sum       (phase_now),
        .carry_out ()
    );

    logic marker_phase_clk;
    logic sync_phase_clk;

    sae_clock_gate u_marker_phase_gate (
        .clk         (clk),
        .enable      (capture_delayed),
        .test_enable (scan_en),
        .gated_clk   (marker_phase_clk)
    );

    sae_clock_gate u_sync_phase_gate (
        .clk         (clk),
        .enable      (sync_delayed),
        .test_enable (scan_en),
        .gated_clk   (sync_phase_clk)
    );

    always_ff @(posedge marker_phase_clk) begin
        marker_phase   <= phase_now;
        marker_stamped <= marker_held;
    end

    always_ff @(posedge sync_phase_clk) begin
        sync_phase <= phase_now;
    end

    // ------------------------------------------------------------------------
    // Pair pipeline
    // ------------------------------------------------------------------------

    // The address is copied with its phase, because a capture one edge after
    // the pairing sync event reloads marker_held before edge 0 reads it.
    // A and S are in their registers one edge after the event edge. Edge 0
    // follows and registers the arrival, the clamp input and the base of the
    // error. Edge 1 registers the error.
    logic        pair_delayed;
    logic        pair_stamped;
    logic        pair_registered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_delayed      <= 1'b0;
            sync_delayed         <= 1'b0;
            pair_delayed         <= 1'b0;
            pair_stamped         <= 1'b0;
            pair_registered      <= 1'b0;
            pair_loaded          <= 1'b0;
            sync_loaded          <= 1'b0;
            marker_dropped_event <= 1'b0;
        end else begin
            capture_delayed      <= capture;
            sync_delayed         <= sync_event;
            pair_delayed         <= pair_now;
            pair_stamped         <= pair_delayed & live;
            pair_registered      <= pair_stamped & live;
            pair_loaded          <= pair_registered & live;
            sync_loaded          <= sync_delayed;
            marker_dropped_event <= capture & (marker_dropped != 3'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Edge 0: arrival, clamp input and error base
    // ------------------------------------------------------------------------

    // Each difference adds the inverted subtrahends, and the sums of three or
    // more operands pass carry-save levels first. The clamp input needs +2 for
    // its two inversions, one as bit 0 of the carry vector and one as carry in.
    //
    // The lane toggles its marker request at the second falling edge after the
    // marked word's rising edge, and the request and sync_in pass alike
    // synchronizers, so the arrival and the clamp input add -1.5 samples to
    // count from the word's rising edge at the lane pins.
    localparam logic [39:0] MARKER_PATH = 40'hFF_A000_0000;

    logic [39:0] marker_term;
    logic [39:0] offset_term;
    logic [39:0] delay_inverted;
    logic [39:0] sync_inverted;
    logic [39:0] arrival_save_sum;
    logic [39:0] arrival_save_carry;
    logic [39:0] clamp_save_sum;
    logic [39:0] clamp_save_carry;
    logic [39:0] clamp_path_sum;
    logic [39:0] clamp_path_carry;
    logic [39:0] base_save_sum;
    logic [39:0] base_save_carry;
    logic [39:0] arrival_next;
    logic [39:0] clamp_input_next;
    logic [39:0] error_base_next;
    logic [39:0] clamp_input;
    logic [39:0] error_base;

    assign marker_term    = {marker_stamped, 30'd0};
    assign offset_term    = {offset, 14'd0};
    assign delay_inverted = ~{delay, 14'd0};
    assign sync_inverted  = ~sync_phase;

    assign arrival_save_sum         = marker_phase ^ sync_inverted ^ MARKER_PATH;
    assign arrival_save_carry[0]    = 1'b0;
    assign arrival_save_carry[39:1] = (marker_phase[38:0] & sync_inverted[38:0])
                                    | (marker_phase[38:0] & MARKER_PATH[38:0])
                                    | (sync_inverted[38:0] & MARKER_PATH[38:0]);

    assign clamp_save_sum         = marker_phase ^ sync_inverted ^ delay_inverted;
    assign clamp_save_carry[0]    = 1'b1;
    assign clamp_save_carry[39:1] = (marker_phase[38:0] & sync_inverted[38:0])
                                  | (marker_phase[38:0] & delay_inverted[38:0])
                                  | (sync_inverted[38:0] & delay_inverted[38:0]);

    assign clamp_path_sum         = clamp_save_sum ^ clamp_save_carry ^ MARKER_PATH;
    assign clamp_path_carry[0]    = 1'b0;
    assign clamp_path_carry[39:1] = (clamp_save_sum[38:0] & clamp_save_carry[38:0])
                                  | (clamp_save_sum[38:0] & MARKER_PATH[38:0])
                                  | (clamp_save_carry[38:0] & MARKER_PATH[38:0]);

    assign base_save_sum         = marker_term ^ offset_term ^ sync_inverted;
    assign base_save_carry[0]    = 1'b0;
    assign base_save_carry[39:1] = (marker_term[38:0] & offset_term[38:0])
                                 | (marker_term[38:0] & sync_inverted[38:0])
                                 | (offset_term[38:0] & sync_inverted[38:0]);

    sae_add #(.WIDTH(40), .SEGMENT(40)) u_arrival (
        .a         (arrival_save_sum),
        .b         (arrival_save_carry),
        .carry_in  (1'b1),
        .sum       (arrival_next),
        .carry_out ()
    );

    sae_add #(.WIDTH(40), .SEGMENT(40)) u_clamp_input (
        .a         (clamp_path_sum),
        .b         (clamp_path_carry),
        .carry_in  (1'b1),
        .sum       (clamp_input_next),
        .carry_out ()
    );

    sae_add #(.WIDTH(40), .SEGMENT(40)) u_error_base (
        .a         (base_save_sum),
        .b         (base_save_carry),
        .carry_in  (1'b1),
        .sum       (error_base_next),
        .carry_out ()
    );

    logic edge0_clk;

    sae_clock_gate u_edge0_gate (
        .clk         (clk),
        .enable      (pair_stamped),
        .test_enable (scan_en),
        .gated_clk   (edge0_clk)
    );

    always_ff @(posedge edge0_clk) begin
        arrival     <= arrival_next;
        clamp_input <= clamp_input_next;
        error_base  <= error_base_next;
        marker      <= marker_stamped;
    end

    // ------------------------------------------------------------------------
    // Edge 1: phase error
    // ------------------------------------------------------------------------

    // The three values of delta give three candidate errors, formed side by
    // side and selected by the range of y. delta is below 2^30, so only the
    // low 30 bits are subtracted and the upper bits take the borrow.
    logic [29:0] fitted_lower;
    logic        fitted_carry;
    logic [29:0] limited_lower;
    logic        limited_carry;
    logic [9:0]  base_upper_less;
    logic [39:0] error_fitted;
    logic [39:0] error_limited;
    logic        clamp_negative;
    logic        clamp_high;

    sae_add #(.WIDTH(30), .SEGMENT(30)) u_error_fitted (
        .a         (error_base[29:0]),
        .b         (~clamp_input[29:0]),
        .carry_in  (1'b1),
        .sum       (fitted_lower),
        .carry_out (fitted_carry)
    );

    assign {limited_carry, limited_lower} = {1'b0, error_base[29:0]} + 31'd1;

    assign base_upper_less = error_base[39:30] - 10'd1;
    assign error_fitted    = {fitted_carry ? error_base[39:30] : base_upper_less, fitted_lower};
    assign error_limited   = {limited_carry ? error_base[39:30] : base_upper_less, limited_lower};
    assign clamp_negative  = clamp_input[39];
    assign clamp_high      = |clamp_input[38:30];

    logic edge1_clk;

    sae_clock_gate u_edge1_gate (
        .clk         (clk),
        .enable      (pair_registered),
        .test_enable (scan_en),
        .gated_clk   (edge1_clk)
    );

    always_ff @(posedge edge1_clk) begin
        if (clamp_negative) begin
            phase_error <= error_base;
        end else if (clamp_high) begin
            phase_error <= error_limited;
        end else begin
            phase_error <= error_fitted;
        end
    end

endmodule
