// ============================================================================
// sae_ring_rd.sv  Read guard, bank reads and tap window
// ============================================================================

module sae_ring_rd #(
    parameter int FARROW_ORDER = 3
) (
    input  logic                          clk,
    input  logic                          gated_clk,
    input  logic                          rst_n,
    input  logic                          live,
    input  logic                          set_issue,
    input  logic                          seek_edge,
    input  logic [9:0]                    base_sample,
    input  logic [13:0]                   mu,
    input  logic [9:0]                    pointer_gray,
    input  logic [7:0]                    guard,
    output logic [9:0]                    write_pointer,
    output logic                          even_read_enable,
    output logic                          odd_read_enable,
    output logic [8:0]                    even_read_row,
    output logic [8:0]                    odd_read_row,
    input  logic [31:0]                   even_read_data,
    input  logic [31:0]                   odd_read_data,
    output logic                          underrun,
    output logic                          overrun,
    output logic [32*(FARROW_ORDER+1)-1:0] taps,
    output logic [13:0]                   tap_mu,
    output logic                          tap_strobe,
    output logic                          tap_zero
);

    localparam int TAPS = FARROW_ORDER + 1;

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < 10; i++) begin : g_gray
        assign write_pointer[i] = ^pointer_gray[9:i];
    end

    // ------------------------------------------------------------------------
    // Sets after a seek
    // ------------------------------------------------------------------------

    // The first two sets issued at or after a seek are output as zero. They
    // also reload the older taps of the window with a second read.
    logic [1:0] zero_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_count <= '0;
        end else if (seek_edge) begin
            zero_count <= set_issue ? 2'd1 : 2'd2;
        end else if (set_issue && zero_count != 2'd0) begin
            zero_count <= zero_count - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Issue edge
    // ------------------------------------------------------------------------

    logic issued;
    logic issued_live;
    logic seek_zero;
    logic reload_first;
    logic reload_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued        <= 1'b0;
            issued_live   <= 1'b0;
            seek_zero     <= 1'b0;
            reload_first  <= 1'b0;
            reload_second <= 1'b0;
        end else begin
            issued        <= set_issue;
            issued_live   <= set_issue & live;
            seek_zero     <= seek_edge | (zero_count != 2'd0);
            reload_first  <= seek_edge | (zero_count == 2'd2);
            reload_second <= ~seek_edge & (zero_count == 2'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Read guard
    // ------------------------------------------------------------------------

    // The accumulator holds the set's phase in the cycle after the issue edge.
    localparam logic [8:0] GUARD_BASE = 9'(TAPS);

    logic [9:0]  distance;
    logic [8:0]  lower_limit;
    logic [10:0] upper_sum;
    logic        guard_low;
    logic        guard_high;

    assign distance    = write_pointer - base_sample + 10'd1;
    assign lower_limit = GUARD_BASE + 9'(guard);
    assign upper_sum   = 11'(distance) + 11'(guard);
    assign guard_low   = 10'(lower_limit) > distance;
    assign guard_high  = upper_sum > 11'd1024;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun <= 1'b0;
            overrun  <= 1'b0;
        end else begin
            underrun <= issued_live & guard_low;
            overrun  <= issued_live & guard_high;
        end
    end

    // ------------------------------------------------------------------------
    // Read addresses
    // ------------------------------------------------------------------------

    // Each set reads its two newest words b+N-2 and b+N-1, one per bank. A
    // reload set reads two older words one cycle later. For order 4 the first
    // reload set takes b and b+1, the second b-1 and b, which fills all five
    // taps whatever the advance between them.
    localparam logic [9:0] NEWEST_OFFSET = 10'(FARROW_ORDER - 2);

    logic [9:0] newest_pair;
    logic [9:0] previous_base;
    logic [9:0] reload_pair;
    logic [1:0] advance;
    logic       reload_pending;
    logic       reload_upper;

    assign newest_pair = base_sample + NEWEST_OFFSET;
    assign advance     = 2'(base_sample - previous_base);
    assign reload_pair = previous_base - 10'd1 + 10'(reload_upper);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_base    <= '0;
            reload_pending   <= 1'b0;
            reload_upper     <= 1'b0;
            even_read_enable <= 1'b0;
            odd_read_enable  <= 1'b0;
            even_read_row    <= '0;
            odd_read_row     <= '0;
        end else begin
            reload_pending <= issued_live & (reload_first | reload_second);
            reload_upper   <= (FARROW_ORDER == 4) & reload_first;
            if (issued) begin
                previous_base <= base_sample;
            end
            if (issued_live) begin
                even_read_enable <= 1'b1;
                odd_read_enable  <= 1'b1;
                odd_read_row     <= newest_pair[9:1];
                even_read_row    <= newest_pair[9:1] + 9'(newest_pair[0]);
            end else if (reload_pending) begin
                even_read_enable <= 1'b1;
                odd_read_enable  <= 1'b1;
                odd_read_row     <= reload_pair[9:1];
                even_read_row    <= reload_pair[9:1] + 9'(reload_pair[0]);
            end else begin
                even_read_enable <= 1'b0;
                odd_read_enable  <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Set pipeline to the window
    // ------------------------------------------------------------------------

    // set strobe for the resampler, whether or not the lane is live
    logic issued_delayed [1:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= 3; s++) begin
                issued_delayed[s] <= 1'b0;
            end
        end else begin
            issued_delayed[1] <= issued;
            for (int s = 2; s <= 3; s++) begin
                issued_delayed[s] <= issued_delayed[s-1];
            end
        end
    end

    // Stage 2 is loaded with the read address, stage 3 while the macro reads,
    // stage 4 when the read data is captured. The window takes the set at the
    // next edge.
    logic [1:0]  advance_stage [2:4];
    logic        odd_first_stage [2:4];
    logic [13:0] mu_stage [2:4];
    logic        write_stage [2:4];
    logic        zero_stage [2:4];
    logic        reload_odd_first [3:4];
    logic        reload_upper_stage [3:4];
    logic        reload_stage [3:4];
    logic        reload_write;
    logic        reload_odd_first_write;
    logic        reload_upper_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 2; s <= 4; s++) begin
                write_stage[s] <= 1'b0;
                zero_stage[s]  <= 1'b1;
            end
            for (int s = 3; s <= 4; s++) begin
                reload_stage[s] <= 1'b0;
            end
            reload_write <= 1'b0;
            tap_strobe   <= 1'b0;
            tap_zero     <= 1'b1;
        end else begin
            write_stage[2] <= issued_live;
            zero_stage[2]  <= ~issued_live | seek_zero | guard_low | guard_high;
            reload_stage[3] <= reload_pending;
            for (int s = 3; s <= 4; s++) begin
                write_stage[s] <= write_stage[s-1];
                zero_stage[s]  <= zero_stage[s-1];
            end
            reload_stage[4] <= reload_stage[3];
            reload_write    <= reload_stage[4];
            tap_strobe      <= issued_delayed[3];
            tap_zero        <= zero_stage[4];
        end
    end

    always_ff @(posedge clk) begin
        advance_stage[2]      <= advance;
        odd_first_stage[2]    <= newest_pair[0];
        mu_stage[2]           <= mu;
        reload_odd_first[3]   <= reload_pair[0];
        reload_upper_stage[3] <= reload_upper;
        for (int s = 3; s <= 4; s++) begin
            advance_stage[s]   <= advance_stage[s-1];
            odd_first_stage[s] <= odd_first_stage[s-1];
            mu_stage[s]        <= mu_stage[s-1];
        end
        reload_odd_first[4]    <= reload_odd_first[3];
        reload_upper_stage[4]  <= reload_upper_stage[3];
        reload_odd_first_write <= reload_odd_first[4];
        reload_upper_write     <= reload_upper_stage[4];
    end

    // ------------------------------------------------------------------------
    // Read data capture and tap window
    // ------------------------------------------------------------------------

    // The read data registers take B_DOUT with no logic in front of them.
    logic [31:0] even_word;
    logic [31:0] odd_word;
    logic [31:0] window [0:TAPS-1];
    logic [31:0] older_word;
    logic [31:0] newer_word;
    logic [31:0] reload_older_word;
    logic [31:0] reload_newer_word;

    always_ff @(posedge gated_clk) begin
        even_word <= even_read_data;
        odd_word  <= odd_read_data;
    end

    assign older_word        = odd_first_stage[4] ? odd_word : even_word;
    assign newer_word        = odd_first_stage[4] ? even_word : odd_word;
    assign reload_older_word = reload_odd_first_write ? odd_word : even_word;
    assign reload_newer_word = reload_odd_first_write ? even_word : odd_word;

    always_ff @(posedge gated_clk) begin
        if (write_stage[4]) begin
            for (int j = 0; j <= TAPS - 3; j++) begin
                case (advance_stage[4])
                    2'd0:    window[j] <= window[j];
                    2'd1:    window[j] <= window[j+1];
                    default: window[j] <= window[j+2];
                endcase
            end
            window[TAPS-2] <= older_word;
            window[TAPS-1] <= newer_word;
        end else if (reload_write && reload_upper_write) begin
            window[1] <= reload_older_word;
            window[2] <= reload_newer_word;
        end else if (reload_write) begin
            window[0] <= reload_older_word;
            window[1] <= reload_newer_word;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (issued_delayed[3]) begin
            tap_mu <= mu_stage[4];
        end
    end

    always_comb begin
        for (int j = 0; j < TAPS; j++) begin
            taps[32*j +: 32] = window[j];
        end
    end

endmodule
