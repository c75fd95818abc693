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
    localparam logic [4:0] LAST_POSITION = 5'd22;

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
    // issue edge. sub_fraction is the time since position 0 less the
    // accumulator's whole steps, floor((8p mod 23) * 2^30 / 23) at position p,
    // so the phase at an edge moves 8/23 sample at every edge, across the
    // two-edge issue gap at position 22 too.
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
            case (next_position)
                5'd1 :   sub_fraction <= 30'd373475417;
                5'd2 :   sub_fraction <= 30'd746950834;
                5'd3 :   sub_fraction <= 30'd46684427;
                5'd4 :   sub_fraction <= 30'd420159844;
                5'd5 :   sub_fraction <= 30'd793635261;
                5'd6 :   sub_fraction <= 30'd93368854;
                5'd7 :   sub_fraction <= 30'd466844271;
                5'd8 :   sub_fraction <= 30'd840319688;
                5'd9 :   sub_fraction <= 30'd140053281;
                5'd10:   sub_fraction <= 30'd513528698;
                5'd11:   sub_fraction <= 30'd887004115;
                5'd12:   sub_fraction <= 30'd186737708;
                5'd13:   sub_fraction <= 30'd560213125;
                5'd14:   sub_fraction <= 30'd933688542;
                5'd15:   sub_fraction <= 30'd233422135;
                5'd16:   sub_fraction <= 30'd606897552;
                5'd17:   sub_fraction <= 30'd980372969;
                5'd18:   sub_fraction <= 30'd280106562;
                5'd19:   sub_fraction <= 30'd653581979;
                5'd20:   sub_fraction <= 30'd1027057396;
                5'd21:   sub_fraction <= 30'd326790989;
                5'd22:   sub_fraction <= 30'd700266406;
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
