// ============================================================================
// sae_ring_wr.sv  Ring write port, Gray pointer and marker handshake
// ============================================================================

module sae_ring_wr (
    input  logic        lane_clk,
    input  logic        rst_n,
    input  logic [31:0] word,
    input  logic        word_marked,
    input  logic        word_valid,
    output logic        even_write_enable,
    output logic        odd_write_enable,
    output logic [8:0]  write_row,
    output logic [31:0] write_data,
    output logic [9:0]  write_pointer_gray,
    output logic        marker_request,
    output logic [9:0]  marker_address,
    output logic [2:0]  marker_dropped,
    input  logic        marker_acknowledge,
    output logic        ready
);

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------

    // Launch the macro inputs on the falling edge for the write at the next
    // rising edge, so that half a lane cycle covers the macro's 1.03 ns hold.
    logic [9:0] address;

    always_ff @(negedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            address           <= '0;
            even_write_enable <= 1'b0;
            odd_write_enable  <= 1'b0;
        end else begin
            even_write_enable <= word_valid & ~address[0];
            odd_write_enable  <= word_valid & address[0];
            if (word_valid) begin
                address <= address + 10'd1;
            end
        end
    end

    always_ff @(negedge lane_clk) begin
        write_row  <= address[9:1];
        write_data <= word;
    end

    // ------------------------------------------------------------------------
    // Gray write pointer
    // ------------------------------------------------------------------------

    // updated at the write edge with the next address
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_gray <= '0;
        end else begin
            write_pointer_gray <= address ^ (address >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Marker handshake
    // ------------------------------------------------------------------------

    logic acknowledge_sync;
    logic handshake_idle;
    logic marker_seen;
    logic marker_accepted;
    logic [2:0] dropped_count;

    sae_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (lane_clk),
        .rst_n (rst_n),
        .d     (marker_acknowledge),
        .q     (acknowledge_sync)
    );

    assign handshake_idle  = (acknowledge_sync == marker_request);
    assign marker_seen     = word_valid & word_marked;
    assign marker_accepted = marker_seen & handshake_idle;

    always_ff @(negedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_request <= 1'b0;
            dropped_count  <= '0;
        end else if (marker_accepted) begin
            marker_request <= ~marker_request;
            dropped_count  <= '0;
        end else if (marker_seen && dropped_count != 3'd7) begin
            dropped_count <= dropped_count + 3'd1;
        end
    end

    // held for the core until the acknowledge returns
    always_ff @(negedge lane_clk) begin
        if (marker_accepted) begin
            marker_address <= address;
            marker_dropped <= dropped_count;
        end
    end

    // ------------------------------------------------------------------------
    // Lane ready
    // ------------------------------------------------------------------------

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= 1'b1;
        end
    end

endmodule
