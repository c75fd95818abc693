// ============================================================================
// sae_regs.sv  Register file on core_clk
// ============================================================================

module sae_regs #(
    parameter int FARROW_ORDER = 3
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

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
    output logic [3:0][4:0]  ki_next,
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
    logic [3:0]  register_index;
    logic        global_write;

    assign carry_out      = request ^ acknowledge;
    assign write_access   = carry_out & request_write;
    assign strobe_mask    = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};
    assign global_select  = (request_address[9:4] == 6'd0);
    assign register_index = request_address[3:0];
    assign global_write   = write_access & global_select;

    // ------------------------------------------------------------------------
    // Global registers
    // ------------------------------------------------------------------------

    // Each group below loads only on its own strobe, so its clock runs only
    // then. The gates of groups with a reset also stay open while it is
    // asserted, so that those registers take their reset values at a clock
    // edge as the free running ones do. scan_en opens every gate during a
    // shift.
    logic in_reset;
    logic config_clk;
    logic sync_clk;
    logic response_clk;

    assign in_reset = ~rst_n;

    sae_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (global_write | in_reset),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    sae_clock_gate u_sync_gate (
        .clk         (clk),
        .enable      (sync_event | in_reset),
        .test_enable (scan_en),
        .gated_clk   (sync_clk)
    );

    sae_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (carry_out),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable      <= '0;
            pair_before <= 10'd64;
            pair_after  <= 10'd960;
            guard       <= 8'd8;
        end else begin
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

    always_ff @(posedge sync_clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_count    <= '0;
            sync_set      <= '0;
            sync_position <= '0;
        end else begin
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

    // Each lane's registers are a module of their own with their own decode,
    // so that no decoded enable is shared across the block.
    logic [3:0][31:0] lane_read;

    for (genvar n = 0; n < 4; n++) begin : g_lane
        sae_regs_lane #(
            .LANE (n)
        ) u_lane (
            .clk                  (clk),
            .rst_n                (rst_n),
            .scan_en              (scan_en),
            .request              (request),
            .request_write        (request_write),
            .request_address      (request_address),
            .request_data         (request_data),
            .request_strobe       (request_strobe),
            .kp                   (kp[n]),
            .ki_next              (ki_next[n]),
            .seek_threshold       (seek_threshold[n]),
            .lock_threshold       (lock_threshold[n]),
            .offset               (offset[n]),
            .delay                (delay[n]),
            .seek_command         (seek_command[n]),
            .live                 (live[n]),
            .locked               (locked[n]),
            .no_clock             (no_clock[n]),
            .phase                (phase[n]),
            .frequency            (frequency[n]),
            .lock_lost            (lock_lost[n]),
            .underrun             (underrun[n]),
            .overrun              (overrun[n]),
            .marker_dropped_event (marker_dropped_event[n]),
            .dropped_count        (dropped_count[n]),
            .marker_unmatched     (marker_unmatched[n]),
            .marker_missed        (marker_missed[n]),
            .seeked               (seeked[n]),
            .sync_loaded          (sync_loaded[n]),
            .sync_phase           (sync_phase[n]),
            .pair_loaded          (pair_loaded[n]),
            .marker               (marker[n]),
            .phase_error          (phase_error[n]),
            .arrival              (arrival[n]),
            .steer_loaded         (steer_loaded[n]),
            .steer_cycles         (steer_cycles[n]),
            .lane_read            (lane_read[n])
        );
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // Each lane's read is zero unless that lane is addressed.
    logic [31:0] read_value;

    assign read_value = (global_select ? global_read : '0)
                      | lane_read[0] | lane_read[1] | lane_read[2] | lane_read[3];

    // These flops have no reset, so that the acknowledge keeps following the
    // request through a core reset. The reset level itself is sampled as the
    // error flag: a request taken in reset is answered SLVERR.
    always_ff @(posedge clk) begin
        acknowledge <= request;
    end

    always_ff @(posedge response_clk) begin
        response_data  <= read_value;
        response_error <= ~rst_n;
    end

endmodule
