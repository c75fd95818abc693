// ============================================================================
// sae_lane_rx.sv  Double-edge lane capture and marker detection
// ============================================================================

module sae_lane_rx (
    input  logic        lane_clk,
    input  logic        rst_n,
    input  logic [15:0] lane_data,
    input  logic        lane_marker,
    output logic [31:0] word,
    output logic        word_marked,
    output logic        word_valid
);

    // ------------------------------------------------------------------------
    // Pin capture
    // ------------------------------------------------------------------------

    logic [15:0] beam0_capture;
    logic [15:0] beam1_capture;
    logic        marker_rise_capture;
    logic        marker_fall_capture;

    always_ff @(posedge lane_clk) begin
        beam0_capture <= lane_data;
    end

    always_ff @(negedge lane_clk) begin
        beam1_capture <= lane_data;
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_rise_capture <= 1'b1;
        end else begin
            marker_rise_capture <= lane_marker;
        end
    end

    always_ff @(negedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_fall_capture <= 1'b1;
        end else begin
            marker_fall_capture <= lane_marker;
        end
    end

    // ------------------------------------------------------------------------
    // Sample assembly
    // ------------------------------------------------------------------------

    // Beam 0 of sample k is overwritten at the next rising edge, so it is
    // copied at the falling edge that captures beam 1. The word then stands
    // for one whole lane cycle, from falling edge to falling edge.
    logic [15:0] beam0_hold;
    logic        marker_rise_hold;
    logic        marker_fall_previous;

    always_ff @(negedge lane_clk) begin
        beam0_hold <= beam0_capture;
    end

    // A marker sample of 1 before the first edge keeps a line held high
    // through reset from marking a word.
    always_ff @(negedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_rise_hold     <= 1'b1;
            marker_fall_previous <= 1'b1;
        end else begin
            marker_rise_hold     <= marker_rise_capture;
            marker_fall_previous <= marker_fall_capture;
        end
    end

    assign word = {beam1_capture, beam0_hold};

    // ------------------------------------------------------------------------
    // Marker rule
    // ------------------------------------------------------------------------

    // first sample at 1 after a sample at 0, in edge order
    assign word_marked = (marker_rise_hold & ~marker_fall_previous) | (marker_fall_capture & ~marker_rise_hold);

    // ------------------------------------------------------------------------
    // Word valid
    // ------------------------------------------------------------------------

    // The rising edge that releases the reset captures nothing, so the first
    // complete sample starts at the following rising edge.
    logic started;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else begin
            started <= 1'b1;
        end
    end

    always_ff @(negedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= started;
        end
    end

endmodule
