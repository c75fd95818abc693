// ============================================================================
// sae_regs.sv  Register file on core_clk
// ============================================================================

module sae_regs #(
    parameter int FARROW_ORDER = 3
) (
    input  logic             clk,
    input  logic             rst_n,

    // bus request
    input  logic             request,
    input  logic             request_write,
    input  logic [9:0]       request_address,
    input  logic [31:0]      request_data,
    input  logic [3:0]       request_strobe,
    output logic             acknowledge,
    output logic [31:0]      response_data,
    output logic             response_error,

    // time base
    input  logic [31:0]      set_count,
    input  logic [4:0]       position,
    input  logic             sync_event,

    // lane configuration
    output logic [3:0]       enable,
    output logic [3:0][4:0]  kp,
    output logic [3:0][4:0]  ki,
    output logic [3:0][7:0]  seek_threshold,
    output logic [3:0][7:0]  lock_threshold,
    output logic [3:0][25:0] offset,
    output logic [3:0][25:0] delay,
    output logic [3:0]       seek_command,
    output logic [9:0]       pair_before,
    output logic [9:0]       pair_after,
    output logic [7:0]       guard,

    // lane status
    input  logic [3:0]       live,
    input  logic [3:0]       locked,
    input  logic [3:0]       no_clock,
    input  logic [3:0][39:0] phase,
    input  logic [3:0][31:0] frequency,
    input  logic [3:0]       lock_lost,
    input  logic [3:0]       underrun,
    input  logic [3:0]       overrun,
    input  logic [3:0]       marker_dropped_event,
    input  logic [3:0][2:0]  dropped_count,
    input  logic [3:0]       marker_unmatched,
    input  logic [3:0]       marker_missed,
    input  logic [3:0]       seeked,
    input  logic [3:0]       sync_loaded,
    input  logic [3:0][39:0] sync_phase,
    input  logic [3:0]       pair_loaded,
    input  logic [3:0][9:0]  marker,
    input  logic [3:0][39:0] phase_error,
    input  logic [3:0][39:0] arrival,
    input  logic [3:0]       steer_loaded,
    input  logic [3:0][7:0]  steer_cycles
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [3:0] ID            = 4'd0;
    localparam logic [3:0] CONTROL       = 4'd1;
    localparam logic [3:0] STATUS        = 4'd2;
    localparam logic [3:0] SET_COUNT     = 4'd3;
    localparam logic [3:0] SYNC_COUNT    = 4'd4;
    localparam logic [3:0] SYNC_SET      = 4'd5;
    localparam logic [3:0] SYNC_POSITION = 4'd6;
    localparam logic [3:0] PAIR_WINDOW   = 4'd7;
    localparam logic [3:0] GUARD         = 4'd8;

    localparam logic [3:0] LOOP          = 4'd0;
    localparam logic [3:0] OFFSET        = 4'd1;
    localparam logic [3:0] DELAY         = 4'd2;
    localparam logic [3:0] COMMAND       = 4'd3;
    localparam logic [3:0] LANE_STATUS   = 4'd4;
    localparam logic [3:0] MARKER        = 4'd5;
    localparam logic [3:0] PHASE_ERROR   = 4'd6;
    localparam logic [3:0] SYNC_PHASE    = 4'd7;
    localparam logic [3:0] ARRIVAL       = 4'd8;
    localparam logic [3:0] FREQUENCY     = 4'd9;
    localparam logic [3:0] STEER         = 4'd10;
    localparam logic [3:0] DROP_COUNT    = 4'd11;
    localparam logic [3:0] PHASE         = 4'd12;

    localparam logic [31:0] ID_VALUE = {24'h5AE100, 4'h0, 4'(FARROW_ORDER)};

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    // A request is carried out at the first edge after its toggle changes,
    // one core_clk cycle after the axi_clk edge that launched it.
    logic        carry_out;
    logic        write_access;
    logic [31:0] strobe_mask;
    logic        global_select;
    logic        lane_select;
    logic [1:0]  lane_index;
    logic [3:0]  register_index;
    logic        global_write;

    assign carry_out      = request ^ acknowledge;
    assign write_access   = carry_out & request_write;
    assign strobe_mask    = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};
    assign global_select  = (request_address[9:4] == 6'd0);
    assign lane_select    = (request_address[9:6] == 4'd1);
    assign lane_index     = request_address[5:4];
    assign register_index = request_address[3:0];
    assign global_write   = write_access & global_select;

    // ------------------------------------------------------------------------
    // Global registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable      <= '0;
            pair_before <= 10'd64;
            pair_after  <= 10'd960;
            guard       <= 8'd8;
        end else if (global_write) begin
            if (register_index == CONTROL) begin
                enable <= (enable & ~strobe_mask[3:0]) | (request_data[3:0] & strobe_mask[3:0]);
            end
            if (register_index == PAIR_WINDOW) begin
                pair_before <= (pair_before & ~strobe_mask[9:0]) | (request_data[9:0] & strobe_mask[9:0]);
                pair_after  <= (pair_after & ~strobe_mask[25:16]) | (request_data[25:16] & strobe_mask[25:16]);
            end
            if (register_index == GUARD) begin
                guard <= (guard & ~strobe_mask[7:0]) | (request_data[7:0] & strobe_mask[7:0]);
            end
        end
    end

    // sync event record
    logic [31:0] sync_count;
    logic [31:0] sync_set;
    logic [4:0]  sync_position;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_count    <= '0;
            sync_set      <= '0;
            sync_position <= '0;
        end else if (sync_event) begin
            sync_count    <= sync_count + 32'd1;
            sync_set      <= set_count;
            sync_position <= position;
        end
    end

    logic [31:0] global_read;

    always_comb begin
        case (register_index)
            ID:            global_read = ID_VALUE;
            CONTROL:       global_read = {28'd0, enable};
            STATUS:        global_read = {20'd0, locked, 4'd0, live};
            SET_COUNT:     global_read = set_count;
            SYNC_COUNT:    global_read = sync_count;
            SYNC_SET:      global_read = sync_set;
            SYNC_POSITION: global_read = {27'd0, sync_position};
            PAIR_WINDOW:   global_read = {6'd0, pair_after, 6'd0, pair_before};
            GUARD:         global_read = {24'd0, guard};
            default:       global_read = '0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Lane registers
    // ------------------------------------------------------------------------

    logic [3:0][31:0] lane_read;

    for (genvar n = 0; n < 4; n++) begin : g_lane

        logic        lane_write;
        logic [6:0]  sticky;
        logic [6:0]  sticky_set;
        logic [6:0]  sticky_clear;
        logic [9:0]  marker_value;
        logic [31:0] phase_error_value;
        logic [31:0] sync_phase_value;
        logic [31:0] arrival_value;
        logic [7:0]  steer_last;
        logic [7:0]  steer_largest;
        logic [15:0] drop_count;
        logic [16:0] drop_sum;

        assign lane_write = write_access & lane_select & (lane_index == 2'(n));

        // configuration
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                kp[n]             <= 5'd4;
                ki[n]             <= 5'd12;
                seek_threshold[n] <= 8'd4;
                lock_threshold[n] <= 8'd128;
                offset[n]         <= 26'h200_0000;
                delay[n]          <= '0;
            end else if (lane_write) begin
                if (register_index == LOOP) begin
                    kp[n]             <= (kp[n] & ~strobe_mask[4:0]) | (request_data[4:0] & strobe_mask[4:0]);
                    ki[n]             <= (ki[n] & ~strobe_mask[12:8]) | (request_data[12:8] & strobe_mask[12:8]);
                    seek_threshold[n] <= (seek_threshold[n] & ~strobe_mask[23:16]) | (request_data[23:16] & strobe_mask[23:16]);
                    lock_threshold[n] <= (lock_threshold[n] & ~strobe_mask[31:24]) | (request_data[31:24] & strobe_mask[31:24]);
                end
                if (register_index == OFFSET) begin
                    offset[n] <= (offset[n] & ~strobe_mask[25:0]) | (request_data[25:0] & strobe_mask[25:0]);
                end
                if (register_index == DELAY) begin
                    delay[n] <= (delay[n] & ~strobe_mask[25:0]) | (request_data[25:0] & strobe_mask[25:0]);
                end
            end
        end

        // seek command pulse
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                seek_command[n] <= 1'b0;
            end else begin
                seek_command[n] <= lane_write & (register_index == COMMAND) & request_strobe[0] & request_data[0];
            end
        end

        // Sticky bits, write 1 to clear. A set at the same edge wins.
        assign sticky_set = {seeked[n], marker_missed[n], marker_unmatched[n], marker_dropped_event[n],
                             overrun[n], underrun[n], lock_lost[n]};
        assign sticky_clear = (lane_write && register_index == LANE_STATUS) ? request_data[14:8] & strobe_mask[14:8] : 7'd0;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sticky <= '0;
            end else begin
                sticky <= (sticky & ~sticky_clear) | sticky_set;
            end
        end

        // pair and sync records
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                marker_value      <= '0;
                phase_error_value <= '0;
                arrival_value     <= '0;
            end else if (pair_loaded[n]) begin
                marker_value      <= marker[n];
                phase_error_value <= phase_error[n][39:8];
                arrival_value     <= arrival[n][39:8];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sync_phase_value <= '0;
            end else if (sync_loaded[n]) begin
                sync_phase_value <= sync_phase[n][39:8];
            end
        end

        // steering latency
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                steer_last    <= '0;
                steer_largest <= '0;
            end else if (steer_loaded[n]) begin
                steer_last <= steer_cycles[n];
                if (steer_cycles[n] > steer_largest) begin
                    steer_largest <= steer_cycles[n];
                end
            end
        end

        // dropped markers, saturating
        assign drop_sum = {1'b0, drop_count} + {14'd0, dropped_count[n]};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                drop_count <= '0;
            end else if (marker_dropped_event[n]) begin
                drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
            end
        end

        // read
        always_comb begin
            case (register_index)
                LOOP:        lane_read[n] = {lock_threshold[n], seek_threshold[n], 3'd0, ki[n], 3'd0, kp[n]};
                OFFSET:      lane_read[n] = {6'd0, offset[n]};
                DELAY:       lane_read[n] = {6'd0, delay[n]};
                LANE_STATUS: lane_read[n] = {17'd0, sticky, 5'd0, no_clock[n], locked[n], live[n]};
                MARKER:      lane_read[n] = {22'd0, marker_value};
                PHASE_ERROR: lane_read[n] = phase_error_value;
                SYNC_PHASE:  lane_read[n] = sync_phase_value;
                ARRIVAL:     lane_read[n] = arrival_value;
                FREQUENCY:   lane_read[n] = frequency[n];
                STEER:       lane_read[n] = {16'd0, steer_largest, steer_last};
                DROP_COUNT:  lane_read[n] = {16'd0, drop_count};
                PHASE:       lane_read[n] = phase[n][39:8];
                default:     lane_read[n] = '0;
            endcase
        end

    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        if (global_select) begin
            read_value = global_read;
        end else if (lane_select) begin
            read_value = lane_read[lane_index];
        end else begin
            read_value = '0;
        end
    end

    // These flops have no reset, so that the acknowledge keeps following the
    // request through a core reset. The reset level itself is sampled as the
    // error flag: a request taken in reset is answered SLVERR.
    always_ff @(posedge clk) begin
        acknowledge <= request;
        if (carry_out) begin
            response_data  <= read_value;
            response_error <= ~rst_n;
        end
    end

endmodule
