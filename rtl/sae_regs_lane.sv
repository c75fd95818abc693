// ============================================================================
// sae_regs_lane.sv  One lane's registers, decode and read
// ============================================================================

module sae_regs_lane #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    // bus request
    input  logic        request,
    input  logic        request_write,
    input  logic [9:0]  request_address,
    input  logic [31:0] request_data,
    input  logic [3:0]  request_strobe,
    // configuration
    output logic [4:0]  kp,
    output logic [4:0]  ki_next,
    output logic [7:0]  seek_threshold,
    output logic [7:0]  lock_threshold,
    output logic [25:0] offset,
    output logic [25:0] delay,
    output logic        seek_command,
    // status
    input  logic        live,
    input  logic        locked,
    input  logic        no_clock,
    input  logic [39:0] phase,
    input  logic [31:0] frequency,
    input  logic        lock_lost,
    input  logic        underrun,
    input  logic        overrun,
    input  logic        marker_dropped_event,
    input  logic [2:0]  dropped_count,
    input  logic        marker_unmatched,
    input  logic        marker_missed,
    input  logic        seeked,
    input  logic        sync_loaded,
    input  logic [39:0] sync_phase,
    input  logic        pair_loaded,
    input  logic [9:0]  marker,
    input  logic [39:0] phase_error,
    input  logic [39:0] arrival,
    input  logic        steer_loaded,
    input  logic [7:0]  steer_cycles,
    output logic [31:0] lane_read
);

    localparam logic [3:0] LOOP        = 4'd0;
    localparam logic [3:0] OFFSET      = 4'd1;
    localparam logic [3:0] DELAY       = 4'd2;
    localparam logic [3:0] COMMAND     = 4'd3;
    localparam logic [3:0] LANE_STATUS = 4'd4;
    localparam logic [3:0] MARKER      = 4'd5;
    localparam logic [3:0] PHASE_ERROR = 4'd6;
    localparam logic [3:0] SYNC_PHASE  = 4'd7;
    localparam logic [3:0] ARRIVAL     = 4'd8;
    localparam logic [3:0] FREQUENCY   = 4'd9;
    localparam logic [3:0] STEER       = 4'd10;
    localparam logic [3:0] DROP_COUNT  = 4'd11;
    localparam logic [3:0] PHASE       = 4'd12;

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    // The lane keeps its own copy of the acknowledge flop, so that the carry
    // condition is formed beside the lane's registers. It follows the request
    // exactly as the register file's acknowledge does.
    logic        acknowledge_copy;
    logic        carry_out;
    logic        write_access;
    logic [31:0] strobe_mask;
    logic [3:0]  register_index;

    always_ff @(posedge clk) begin
        acknowledge_copy <= request;
    end

    assign carry_out      = request ^ acknowledge_copy;
    assign write_access   = carry_out & request_write;
    assign strobe_mask    = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};
    assign register_index = request_address[3:0];

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic        lane_write;
    logic        loop_write;
    logic [4:0]  ki;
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

    assign lane_write = write_access & (request_address[9:6] == 4'd1) & (request_address[5:4] == 2'(LANE));
    assign loop_write = lane_write & (register_index == LOOP);

    // The loop filter keeps its own copy of KI beside its shifter, loaded
    // from the same next value, so that KI never crosses the block on the
    // filter's path.
    assign ki_next = loop_write ? (ki & ~strobe_mask[12:8]) | (request_data[12:8] & strobe_mask[12:8]) : ki;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    // Each group below loads only on its own strobe, so its clock runs only
    // then. Every gate also stays open while the reset is asserted, so that
    // its registers take their reset values at a clock edge as the free
    // running ones do, also when the reset is low from time zero. scan_en
    // opens every gate during a shift.
    logic in_reset;
    logic config_clk;
    logic pair_clk;
    logic sync_clk;
    logic steer_clk;
    logic drop_clk;

    assign in_reset = ~rst_n;

    sae_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (lane_write | in_reset),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    sae_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (pair_loaded | in_reset),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    sae_clock_gate u_sync_gate (
        .clk         (clk),
        .enable      (sync_loaded | in_reset),
        .test_enable (scan_en),
        .gated_clk   (sync_clk)
    );

    sae_clock_gate u_steer_gate (
        .clk         (clk),
        .enable      (steer_loaded | in_reset),
        .test_enable (scan_en),
        .gated_clk   (steer_clk)
    );

    sae_clock_gate u_drop_gate (
        .clk         (clk),
        .enable      (marker_dropped_event | in_reset),
        .test_enable (scan_en),
        .gated_clk   (drop_clk)
    );

    // configuration
    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            kp             <= 5'd4;
            ki             <= 5'd12;
            seek_threshold <= 8'd4;
            lock_threshold <= 8'd128;
            offset         <= 26'h200_0000;
            delay          <= '0;
        end else begin
            if (register_index == LOOP) begin
                kp             <= (kp & ~strobe_mask[4:0]) | (request_data[4:0] & strobe_mask[4:0]);
                ki             <= ki_next;
                seek_threshold <= (seek_threshold & ~strobe_mask[23:16]) | (request_data[23:16] & strobe_mask[23:16]);
                lock_threshold <= (lock_threshold & ~strobe_mask[31:24]) | (request_data[31:24] & strobe_mask[31:24]);
            end
            if (register_index == OFFSET) begin
                offset <= (offset & ~strobe_mask[25:0]) | (request_data[25:0] & strobe_mask[25:0]);
            end
            if (register_index == DELAY) begin
                delay <= (delay & ~strobe_mask[25:0]) | (request_data[25:0] & strobe_mask[25:0]);
            end
        end
    end

    // seek command pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seek_command <= 1'b0;
        end else begin
            seek_command <= lane_write & (register_index == COMMAND) & request_strobe[0] & request_data[0];
        end
    end

    // Sticky bits, write 1 to clear. A set at the same edge wins.
    assign sticky_set = {seeked, marker_missed, marker_unmatched, marker_dropped_event,
                         overrun, underrun, lock_lost};
    assign sticky_clear = (lane_write && register_index == LANE_STATUS) ? request_data[14:8] & strobe_mask[14:8] : 7'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= '0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_set;
        end
    end

    // pair and sync records
    always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_value      <= '0;
            phase_error_value <= '0;
            arrival_value     <= '0;
        end else begin
            marker_value      <= marker;
            phase_error_value <= phase_error[39:8];
            arrival_value     <= arrival[39:8];
        end
    end

    always_ff @(posedge sync_clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_phase_value <= '0;
        end else begin
            sync_phase_value <= sync_phase[39:8];
        end
    end

    // steering latency
    always_ff @(posedge steer_clk or negedge rst_n) begin
        if (!rst_n) begin
            steer_last    <= '0;
            steer_largest <= '0;
        end else begin
            steer_last <= steer_cycles;
            if (steer_cycles > steer_largest) begin
                steer_largest <= steer_cycles;
            end
        end
    end

    // dropped markers, saturating
    assign drop_sum = {1'b0, drop_count} + {14'd0, dropped_count};

    always_ff @(posedge drop_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
        end else begin
            drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
        end
    end

    // Read, zero unless this lane is addressed, so that the register file
    // only ORs the lanes together.
    logic        lane_selected;
    logic [31:0] register_read;

    assign lane_selected = (request_address[9:4] == {4'd1, 2'(LANE)});
    assign lane_read     = lane_selected ? register_read : '0;

    always_comb begin
        case (register_index)
            LOOP:        register_read = {lock_threshold, seek_threshold, 3'd0, ki, 3'd0, kp};
            OFFSET:      register_read = {6'd0, offset};
            DELAY:       register_read = {6'd0, delay};
            LANE_STATUS: register_read = {17'd0, sticky, 5'd0, no_clock, locked, live};
            MARKER:      register_read = {22'd0, marker_value};
            PHASE_ERROR: register_read = phase_error_value;
            SYNC_PHASE:  register_read = sync_phase_value;
            ARRIVAL:     register_read = arrival_value;
            FREQUENCY:   register_read = frequency;
            STEER:       register_read = {16'd0, steer_largest, steer_last};
            DROP_COUNT:  register_read = {16'd0, drop_count};
            PHASE:       register_read = phase[39:8];
            default:     register_read = '0;
        endcase
    end

endmodule
