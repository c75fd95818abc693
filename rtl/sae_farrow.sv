// ============================================================================
// sae_farrow.sv  Farrow resampler in Horner form, two beams interleaved
// ============================================================================

module sae_farrow #(
    parameter int FARROW_ORDER = 3
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           scan_en,
    input  logic                           run,
    input  logic [32*(FARROW_ORDER+1)-1:0] taps,
    input  logic [13:0]                    tap_mu,
    input  logic                           tap_strobe,
    input  logic                           tap_zero,
    output logic [15:0]                    sample0,
    output logic [15:0]                    sample1,
    output logic                           sample_valid
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    // WIDTH holds the largest Horner sum for full-scale taps without
    // saturation: 196,605 for order 2, 1,048,560 for order 3 and 6,487,965
    // for order 4. RECIPROCAL is 2^17 / D, rounded.
    localparam int ORDER      = FARROW_ORDER;
    localparam int TAPS       = ORDER + 1;
    localparam int WIDTH      = (ORDER == 2) ? 19 : (ORDER == 3) ? 21 : 24;
    localparam int RECIPROCAL = (ORDER == 2) ? 65536 : (ORDER == 3) ? 21845 : 5461;
    localparam int STAGES     = 2 * ORDER + 3;
    localparam int LEVELS     = STAGES + 1;

    localparam logic signed [9:0] RECIPROCAL_HIGH = 10'(RECIPROCAL >> 8);
    localparam logic signed [8:0] RECIPROCAL_LOW  = 9'(RECIPROCAL % 256);

    typedef logic [4:0][7:0] matrix_row_t;

    // rows a_1 to a_N, columns x[-1] to x[3] from the left
    function automatic matrix_row_t matrix_row(input int row);
        case (ORDER * 10 + row)
            21:      return {-8'sd1,   8'sd0,   8'sd1,   8'sd0,   8'sd0};
            22:      return { 8'sd1,  -8'sd2,   8'sd1,   8'sd0,   8'sd0};
            31:      return {-8'sd2,  -8'sd3,   8'sd6,  -8'sd1,   8'sd0};
            32:      return { 8'sd3,  -8'sd6,   8'sd3,   8'sd0,   8'sd0};
            33:      return {-8'sd1,   8'sd3,  -8'sd3,   8'sd1,   8'sd0};
            41:      return {-8'sd6,  -8'sd20,  8'sd36, -8'sd12,  8'sd2};
            42:      return { 8'sd11, -8'sd20,  8'sd6,   8'sd4,  -8'sd1};
            43:      return {-8'sd6,   8'sd20, -8'sd24,  8'sd12, -8'sd2};
            44:      return { 8'sd1,  -8'sd4,   8'sd6,  -8'sd4,   8'sd1};
            default: return '0;
        endcase
    endfunction

    // product of a Horner value and one 7-bit half of mu
    function automatic logic signed [WIDTH+7:0] half_product(
        input logic signed [WIDTH-1:0] value,
        input logic        [6:0]       half
    );
        logic signed [7:0] multiplier;
        multiplier = {1'b0, half};
        return value * multiplier;
    endfunction

    // a + floor(h * mu / 2^14) from the two half products of h * mu
    function automatic logic signed [WIDTH-1:0] horner_sum(
        input logic signed [WIDTH+7:0] high,
        input logic signed [WIDTH+7:0] low,
        input logic signed [WIDTH-1:0] addend
    );
        logic signed [WIDTH+15:0] sum;
        sum = (WIDTH+16)'($signed({high, 7'd0})) + (WIDTH+16)'(low) + (WIDTH+16)'($signed({addend, 14'd0}));
        return WIDTH'(sum >>> 14);
    endfunction

    localparam logic signed [WIDTH+18:0] ROUNDING = 1 << 16;

    // x[0] + floor((v * R + 2^16) / 2^17) from the two byte products of v * R,
    // before the 16-bit limit
    function automatic logic signed [WIDTH+1:0] output_sum(
        input logic signed [WIDTH+9:0] high,
        input logic signed [WIDTH+8:0] low,
        input logic signed [15:0]      center
    );
        logic signed [WIDTH+18:0] sum;
        sum = (WIDTH+19)'($signed({high, 8'd0})) + (WIDTH+19)'(low) + (WIDTH+19)'($signed({center, 17'd0})) + ROUNDING;
        return (WIDTH+2)'(sum >>> 17);
    endfunction

    function automatic logic signed [15:0] limit(input logic signed [WIDTH+1:0] value);
        if (value > $signed((WIDTH+2)'(32767))) begin
            return 16'sh7FFF;
        end else if (value < -$signed((WIDTH+2)'(32768))) begin
            return 16'sh8000;
        end else begin
            return value[15:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------

    // Beam 0 is taken in the strobe cycle and beam 1 in the cycle after.
    logic                    beam_select;
    logic signed [15:0]      tap [0:ORDER];
    logic signed [WIDTH-1:0] coefficient_next [1:ORDER];

    always_comb begin
        for (int k = 0; k < TAPS; k++) begin
            tap[k] = beam_select ? taps[32*k+16 +: 16] : taps[32*k +: 16];
        end
    end

    always_comb begin
        matrix_row_t row_value;
        for (int j = 1; j <= ORDER; j++) begin
            row_value           = matrix_row(j);
            coefficient_next[j] = '0;
            for (int k = 0; k < TAPS; k++) begin
                coefficient_next[j] = coefficient_next[j] + $signed(row_value[4-k]) * tap[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Horner pipeline
    // ------------------------------------------------------------------------

    // Step s takes two stages. The first forms h * mu as two half products,
    // the second adds them with a_(N-s) and takes the floor, giving h_(N-s).
    // Step N gives v with no coefficient. The output takes two more stages,
    // v * R as two byte products and then the sum with x[0]. The arrays are
    // indexed by step, with 0 for the coefficient stage.
    // The arrays are packed, because each level is written on a clock of its
    // own and synthesis would take an unpacked one for a memory. Their
    // elements are read as signed where the sign matters.
    logic [0:ORDER][1:ORDER][WIDTH-1:0] coefficient;
    logic [1:ORDER][1:ORDER][WIDTH-1:0] product_coefficient;
    logic [0:ORDER][WIDTH-1:0]          horner;
    logic [1:ORDER][WIDTH+7:0]          product_high;
    logic [1:ORDER][WIDTH+7:0]          product_low;
    logic [0:ORDER][15:0]               center;
    logic [1:ORDER][15:0]               product_center;
    logic [0:ORDER-1][13:0]             mu;
    logic [1:ORDER-1][13:0]             product_mu;
    logic signed [WIDTH+9:0] scaled_high;
    logic signed [WIDTH+8:0] scaled_low;
    logic signed [15:0]      scaled_center;
    logic signed [WIDTH+1:0] result;
    logic signed [15:0]      result_previous;

    // ------------------------------------------------------------------------
    // Level clocks
    // ------------------------------------------------------------------------

    // Level n of the pipeline takes beam 0 at the n-th edge after the strobe
    // and beam 1 at the edge after that, so its clock runs at those two edges
    // alone. The last level needs only beam 0. run stops the whole pipeline
    // while the lane is disabled.
    logic            strobe_delayed [0:STAGES];
    logic [LEVELS:1] level_enable;
    logic [LEVELS:1] level_clk;

    for (genvar n = 1; n <= LEVELS; n++) begin : g_level
        if (n < LEVELS) begin : g_two_edges
            assign level_enable[n] = run & (strobe_delayed[n-1] | strobe_delayed[n]);
        end else begin : g_one_edge
            assign level_enable[n] = run & strobe_delayed[n-1];
        end

        sae_clock_gate u_gate (
            .clk         (clk),
            .enable      (level_enable[n]),
            .test_enable (scan_en),
            .gated_clk   (level_clk[n])
        );
    end

    // ------------------------------------------------------------------------
    // Horner pipeline
    // ------------------------------------------------------------------------

    // level 1
    always_ff @(posedge level_clk[1]) begin
        beam_select <= tap_strobe;
        for (int j = 1; j < ORDER; j++) begin
            coefficient[0][j] <= coefficient_next[j];
        end
        horner[0] <= coefficient_next[ORDER];
        center[0] <= tap[1];
        mu[0]     <= tap_mu;
    end

    for (genvar s = 1; s <= ORDER; s++) begin : g_step
        // level 2s, the half products
        always_ff @(posedge level_clk[2*s]) begin
            product_high[s]   <= half_product(horner[s-1], mu[s-1][13:7]);
            product_low[s]    <= half_product(horner[s-1], mu[s-1][6:0]);
            product_center[s] <= center[s-1];
            for (int j = 1; j < ORDER; j++) begin
                if (j <= ORDER - s) begin
                    product_coefficient[s][j] <= coefficient[s-1][j];
                end
            end
        end

        // level 2s + 1, the sum, with mu carried on the inner steps
        if (s < ORDER) begin : g_inner
            always_ff @(posedge level_clk[2*s]) begin
                product_mu[s] <= mu[s-1];
            end

            always_ff @(posedge level_clk[2*s+1]) begin
                horner[s] <= horner_sum(product_high[s], product_low[s], product_coefficient[s][ORDER-s]);
                mu[s]     <= product_mu[s];
            end
        end else begin : g_last
            always_ff @(posedge level_clk[2*s+1]) begin
                horner[s] <= horner_sum(product_high[s], product_low[s], '0);
            end
        end

        always_ff @(posedge level_clk[2*s+1]) begin
            for (int j = 1; j < ORDER; j++) begin
                if (j < ORDER - s) begin
                    coefficient[s][j] <= product_coefficient[s][j];
                end
            end
            center[s] <= product_center[s];
        end
    end

    // output scaling
    always_ff @(posedge level_clk[LEVELS-2]) begin
        scaled_high   <= $signed(horner[ORDER]) * RECIPROCAL_HIGH;
        scaled_low    <= $signed(horner[ORDER]) * RECIPROCAL_LOW;
        scaled_center <= center[ORDER];
    end

    always_ff @(posedge level_clk[LEVELS-1]) begin
        result <= output_sum(scaled_high, scaled_low, scaled_center);
    end

    always_ff @(posedge level_clk[LEVELS]) begin
        result_previous <= limit(result);
    end

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    // Strobe and zero flags run on the free clock so that the output keeps
    // its cadence and reads zero while the pipeline is stopped.
    logic valid_stage [0:STAGES];
    logic zero_stage [0:STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s <= STAGES; s++) begin
                valid_stage[s] <= 1'b0;
                zero_stage[s]  <= 1'b1;
            end
        end else begin
            valid_stage[0] <= tap_strobe;
            zero_stage[0]  <= tap_zero;
            for (int s = 1; s <= STAGES; s++) begin
                valid_stage[s] <= valid_stage[s-1];
                zero_stage[s]  <= zero_stage[s-1];
            end
        end
    end

    assign strobe_delayed[0] = tap_strobe;

    for (genvar k = 1; k <= STAGES; k++) begin : g_strobe
        assign strobe_delayed[k] = valid_stage[k-1];
    end

    assign sample_valid = valid_stage[STAGES];
    assign sample0      = zero_stage[STAGES] ? 16'd0 : result_previous;
    assign sample1      = zero_stage[STAGES] ? 16'd0 : limit(result);

endmodule
