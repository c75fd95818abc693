// ============================================================================
// sae_timebase.sv  Set pattern, set counter and sync event
// ============================================================================

module sae_timebase (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_in,
    output logic        set_issue,
    output logic        set_issue_next,
    output logic [29:0] sub_fraction,
    output logic        sync_event,
    output logic [4:0]  position,
    output logic [31:0] set_count
);

    // ------------------------------------------------------------------------
    // Pattern position
    // ------------------------------------------------------------------------

    // Every output describes the edge that closes the current cycle. position
    // is the value that edge loads, edge_count its edges since the last issue.
    localparam logic [4:0]  LAST_POSITION = 5'd22;
    localparam logic [29:0] FRACTION_ONE  = 30'd373475417;
    localparam logic [29:0] FRACTION_TWO  = 30'd746950834;

    logic [1:0] edge_count;
    logic [4:0] next_position;
    logic [1:0] next_edge_count;

    always_comb begin
        if (position == LAST_POSITION) begin
            next_position   = '0;
            next_edge_count = 2'd0;
        end else begin
            next_position   = position + 5'd1;
            next_edge_count = (edge_count == 2'd2) ? 2'd0 : edge_count + 2'd1;
        end
    end

    // The lanes keep copies of set_issue, loaded from set_issue_next.
    assign set_issue_next = (next_edge_count == 2'd0);

    // The reset values make the first edge after reset load position 0, an
    // issue edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position     <= '0;
            edge_count   <= 2'd0;
            set_issue    <= 1'b1;
            sub_fraction <= '0;
        end else begin
            position   <= next_position;
            edge_count <= next_edge_count;
            set_issue  <= set_issue_next;
            case (next_edge_count)
                2'd1:    sub_fraction <= FRACTION_ONE;
                2'd2:    sub_fraction <= FRACTION_TWO;
                default: sub_fraction <= '0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Set counter
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_count <= '0;
        end else if (set_issue) begin
            set_count <= set_count + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Sync event
    // ------------------------------------------------------------------------

    // The synchronizer runs through reset and the detector's previous level
    // resets to 1, so a sync_in that rose during reset makes no event.
    logic sync_level;
    logic sync_previous;

    sae_sync #(
        .WIDTH (1)
    ) u_sync_in (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (sync_in),
        .q     (sync_level)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_previous <= 1'b1;
        end else begin
            sync_previous <= sync_level;
        end
    end

    assign sync_event = sync_level & ~sync_previous;

endmodule
