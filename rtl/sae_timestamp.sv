// ============================================================================
// sae_timestamp.sv  Marker capture, sync pairing and phase error
// ============================================================================

module sae_timestamp (
    input  logic        clk,
    input  logic        rst_n,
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

    always_ff @(posedge clk) begin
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

    // The phase at an edge is the accumulator loaded at that edge plus F(c).
    // It is formed one cycle later from the accumulator register.
    logic        capture_delayed;
    logic        sync_delayed;
    logic [29:0] fraction_held;
    logic [39:0] phase_now;
    logic [39:0] marker_phase;
    logic [9:0]  marker_stamped;

    always_ff @(posedge clk) begin
        if (capture || sync_event) begin
            fraction_held <= sub_fraction;
        end
    end

    assign phase_now = phase + 40'(fraction_held);

    always_ff @(posedge clk) begin
        if (capture_delayed) begin
            marker_phase   <= phase_now;
            marker_stamped <= marker_held;
        end
        if (sync_delayed) begin
            sync_phase <= phase_now;
        end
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
    logic [39:0] arrival_next;
    logic [39:0] clamp_input;
    logic [39:0] clamp_input_next;
    logic [39:0] error_base;
    logic [39:0] error_base_next;
    logic [29:0] sub_sample;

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

    assign arrival_next     = marker_phase - sync_phase;
    assign clamp_input_next = marker_phase - sync_phase - {delay, 14'd0};
    assign error_base_next  = {marker_stamped, 30'd0} + {offset, 14'd0} - sync_phase;

    always_ff @(posedge clk) begin
        if (pair_stamped) begin
            arrival     <= arrival_next;
            clamp_input <= clamp_input_next;
            error_base  <= error_base_next;
            marker      <= marker_stamped;
        end
    end

    always_comb begin
        if (clamp_input[39]) begin
            sub_sample = '0;
        end else if (|clamp_input[38:30]) begin
            sub_sample = {30{1'b1}};
        end else begin
            sub_sample = clamp_input[29:0];
        end
    end

    always_ff @(posedge clk) begin
        if (pair_registered) begin
            phase_error <= error_base - 40'(sub_sample);
        end
    end

endmodule
