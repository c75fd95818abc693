// ============================================================================
// sae_farrow.sv  Farrow resampler in Horner form, two beams interleaved
// ============================================================================

module sae_farrow #(
    parameter int FARROW_ORDER = 3
) (
    input  logic                           clk,
    input  logic                           gated_clk,
    input  logic                           rst_n,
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

    always_ff @(posedge gated_clk) begin
        beam_select <= tap_strobe;
    end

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
    logic signed [WIDTH-1:0] coefficient [0:ORDER][1:ORDER];
    logic signed [WIDTH-1:0] product_coefficient [1:ORDER][1:ORDER];
    logic signed [WIDTH-1:0] horner [0:ORDER];
    logic signed [WIDTH+7:0] product_high [1:ORDER];
    logic signed [WIDTH+7:0] product_low [1:ORDER];
    logic signed [15:0]      center [0:ORDER];
    logic signed [15:0]      product_center [1:ORDER];
    logic        [13:0]      mu [0:ORDER-1];
    logic        [13:0]      product_mu [1:ORDER-1];
    logic signed [WIDTH+9:0] scaled_high;
    logic signed [WIDTH+8:0] scaled_low;
    logic signed [15:0]      scaled_center;
    logic signed [WIDTH+1:0] result;
    logic signed [15:0]      result_previous;

    always_ff @(posedge gated_clk) begin
        for (int j = 1; j < ORDER; j++) begin
            coefficient[0][j] <= coefficient_next[j];
        end
        horner[0] <= coefficient_next[ORDER];
        center[0] <= tap[1];
        mu[0]     <= tap_mu;

        for (int s = 1; s <= ORDER; s++) begin
            product_high[s]   <= half_product(horner[s-1], mu[s-1][13:7]);
            product_low[s]    <= half_product(horner[s-1], mu[s-1][6:0]);
            product_center[s] <= center[s-1];
            for (int j = 1; j < ORDER; j++) begin
                if (j <= ORDER - s) begin
                    product_coefficient[s][j] <= coefficient[s-1][j];
                end
            end
            if (s < ORDER) begin
                product_mu[s] <= mu[s-1];
            end

            if (s < ORDER) begin
                horner[s] <= horner_sum(product_high[s], product_low[s], product_coefficient[s][ORDER-s]);
                mu[s]     <= product_mu[s];
            end else begin
                horner[s] <= horner_sum(product_high[s], product_low[s], '0);
            end
            for (int j = 1; j < ORDER; j++) begin
                if (j < ORDER - s) begin
                    coefficient[s][j] <= product_coefficient[s][j];
                end
            end
            center[s] <= product_center[s];
        end

        scaled_high     <= horner[ORDER] * RECIPROCAL_HIGH;
        scaled_low      <= horner[ORDER] * RECIPROCAL_LOW;
        scaled_center   <= center[ORDER];
        result          <= output_sum(scaled_high, scaled_low, scaled_center);
        result_previous <= limit(result);
    end

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    // Strobe and zero flags run on the free clock so that the output keeps
    // its cadence and reads zero while the datapath clock is stopped.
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

    assign sample_valid = valid_stage[STAGES];
    assign sample0      = zero_stage[STAGES] ? 16'd0 : result_previous;
    assign sample1      = zero_stage[STAGES] ? 16'd0 : limit(result);

endmodule
