// ============================================================================
// sae_ring_rd.sv  Read guard, bank reads and tap window
// ============================================================================

module sae_ring_rd #(
    parameter int FARROW_ORDER = 3
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,
    input  logic                          live,
    input  logic                          set_issue,
    input  logic                          start,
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
    // Sets after a seek or a guard failure
    // ------------------------------------------------------------------------

    // The first two sets issued at or after a seek are output as zero. They
    // also reload the older taps of the window with a second read. A guard
    // failure is registered in the cycle after its issue edge and refills
    // the window the same way, which is early enough because issues are at
    // least two edges apart.
    logic [1:0] zero_count;
    logic       refill;
    logic       refill_edge;

    assign refill_edge = seek_edge | refill;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_count <= '0;
        end else if (refill_edge) begin
            zero_count <= set_issue ? 2'd1 : 2'd2;
        end else if (set_issue && zero_count != 2'd0) begin
            zero_count <= zero_count - 2'd1;
        end
    end

    // Until the first pair has seeked, the read point lies in words not
    // written since the lane's reset, so every set is zero. start is also a
    // seek edge, so the next seek edge is that of the first pair.
    logic unseeded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unseeded <= 1'b1;
        end else if (start) begin
            unseeded <= 1'b1;
        end else if (seek_edge) begin
            unseeded <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Words written since the lane's reset
    // ------------------------------------------------------------------------

    // The lane writes from address 0 after its reset, so until its pointer has
    // passed 1023 only the words below the pointer hold samples of this start.
    logic pointer_top_previous;
    logic ring_filled;
    logic filled_now;

    assign filled_now = ring_filled | (pointer_top_previous & ~write_pointer[9]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer_top_previous <= 1'b0;
            ring_filled          <= 1'b0;
        end else if (!live) begin
            pointer_top_previous <= 1'b0;
            ring_filled          <= 1'b0;
        end else begin
            pointer_top_previous <= write_pointer[9];
            ring_filled          <= filled_now;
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
            seek_zero     <= refill_edge | (zero_count != 2'd0);
            reload_first  <= refill_edge | (zero_count == 2'd2);
            reload_second <= ~refill_edge & (zero_count == 2'd1);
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
    logic [9:0]  oldest_tap;
    logic        guard_low;
    logic        guard_high;
    logic        tap_unwritten;

    assign distance    = write_pointer - base_sample + 10'd1;
    assign lower_limit = GUARD_BASE + 9'(guard);
    assign upper_sum   = 11'(distance) + 11'(guard);
    assign guard_low   = 10'(lower_limit) > distance;
    assign guard_high  = upper_sum > 11'd1024;

    // The distance modulo 1,024 cannot tell a word left from before the
    // lane's reset, so a window that reaches one fails as well. Both flags
    // stay clear, since every start passes through this.
    assign oldest_tap    = base_sample - 10'd1;
    assign tap_unwritten = ~filled_now & (oldest_tap >= write_pointer);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun <= 1'b0;
            overrun  <= 1'b0;
            refill   <= 1'b0;
        end else begin
            underrun <= issued_live & guard_low;
            overrun  <= issued_live & guard_high;
            refill   <= issued_live & (guard_low | guard_high | tap_unwritten);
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
    logic [1:0]  advance_stage [2:3];
    logic        odd_first_stage [2:3];
    logic [13:0] mu_stage [2:4];
    logic        write_stage [2:3];
    logic        zero_stage [2:4];
    logic        reload_odd_first [3:4];
    logic        reload_upper_stage [3:4];
    logic        reload_stage [3:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 2; s <= 3; s++) begin
                write_stage[s] <= 1'b0;
            end
            for (int s = 2; s <= 4; s++) begin
                zero_stage[s] <= 1'b1;
            end
            for (int s = 3; s <= 4; s++) begin
                reload_stage[s] <= 1'b0;
            end
            tap_strobe <= 1'b0;
            tap_zero   <= 1'b1;
        end else begin
            write_stage[2]  <= issued_live;
            zero_stage[2]   <= ~issued_live | seek_zero | unseeded | guard_low | guard_high | tap_unwritten;
            reload_stage[3] <= reload_pending;
            write_stage[3]  <= write_stage[2];
            for (int s = 3; s <= 4; s++) begin
                zero_stage[s] <= zero_stage[s-1];
            end
            reload_stage[4] <= reload_stage[3];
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
        advance_stage[3]      <= advance_stage[2];
        odd_first_stage[3]    <= odd_first_stage[2];
        for (int s = 3; s <= 4; s++) begin
            mu_stage[s] <= mu_stage[s-1];
        end
        reload_odd_first[4]   <= reload_odd_first[3];
        reload_upper_stage[4] <= reload_upper_stage[3];
    end

    // ------------------------------------------------------------------------
    // Window word sources
    // ------------------------------------------------------------------------

    // The source of every window word is decoded one edge ahead into flops
    // of its own, so that no control signal fans out across the whole
    // window. A set's write takes priority over a reload.
    logic [TAPS-1:0] take_any;
    logic [TAPS-1:0] take_even;
    logic [TAPS-1:0] take_odd;
    logic [TAPS-1:0] take_next;
    logic [TAPS-1:0] take_even_next;
    logic [TAPS-1:0] take_odd_next;
    logic [TAPS-1:0] take_next_next;
    logic [TAPS-1:0] take_after_next_next;

    always_comb begin
        take_even_next       = '0;
        take_odd_next        = '0;
        take_next_next       = '0;
        take_after_next_next = '0;
        if (write_stage[3]) begin
            for (int j = 0; j <= TAPS - 3; j++) begin
                take_next_next[j]       = (advance_stage[3] == 2'd1);
                take_after_next_next[j] = advance_stage[3][1];
            end
            take_odd_next[TAPS-2]  = odd_first_stage[3];
            take_even_next[TAPS-2] = ~odd_first_stage[3];
            take_even_next[TAPS-1] = odd_first_stage[3];
            take_odd_next[TAPS-1]  = ~odd_first_stage[3];
        end else if (reload_stage[4] && reload_upper_stage[4]) begin
            take_odd_next[1]  = reload_odd_first[4];
            take_even_next[1] = ~reload_odd_first[4];
            take_even_next[2] = reload_odd_first[4];
            take_odd_next[2]  = ~reload_odd_first[4];
        end else if (reload_stage[4]) begin
            take_odd_next[0]  = reload_odd_first[4];
            take_even_next[0] = ~reload_odd_first[4];
            take_even_next[1] = reload_odd_first[4];
            take_odd_next[1]  = ~reload_odd_first[4];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_any        <= '0;
            take_even       <= '0;
            take_odd        <= '0;
            take_next       <= '0;
        end else begin
            take_any        <= take_even_next | take_odd_next | take_next_next | take_after_next_next;
            take_even       <= take_even_next;
            take_odd        <= take_odd_next;
            take_next       <= take_next_next;
        end
    end

    // ------------------------------------------------------------------------
    // Read data capture and tap window
    // ------------------------------------------------------------------------

    // The read data registers take B_DOUT with no logic in front of them,
    // on a clock that runs only at the edge after a read.
    logic        read_taken;
    logic        read_clk;
    logic [31:0] even_word;
    logic [31:0] odd_word;
    logic [31:0] window [0:TAPS-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_taken <= 1'b0;
        end else begin
            read_taken <= even_read_enable;
        end
    end

    sae_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_taken),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        even_word <= even_read_data;
        odd_word  <= odd_read_data;
    end

    // The window's clock runs at the edges where some word or the phase is
    // loaded. Each word keeps its own load enable.
    logic window_enable;
    logic window_clk;

    assign window_enable = (|take_any) | issued_delayed[3];

    sae_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_enable),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    // The load enable of each word is a flop of its own, so that the enable
    // of the word's 32 flops is never formed from the source selects.
    logic [31:0] word_source [0:TAPS-1];

    always_comb begin
        for (int j = 0; j < TAPS; j++) begin
            word_source[j] = take_even[j] ? even_word : odd_word;
        end
        for (int j = 0; j <= TAPS - 3; j++) begin
            if (!take_even[j] && !take_odd[j]) begin
                word_source[j] = take_next[j] ? window[j+1] : window[j+2];
            end
        end
    end

    always_ff @(posedge window_clk) begin
        for (int j = 0; j < TAPS; j++) begin
            if (take_any[j]) begin
                window[j] <= word_source[j];
            end
        end
    end

    always_ff @(posedge window_clk) begin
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
