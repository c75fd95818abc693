// ============================================================================
// sae_dpll.sv  Loop filter, phase accumulator and lock detect
// ============================================================================

module sae_dpll (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        live,
    input  logic        start,
    input  logic [9:0]  start_pointer,
    input  logic        set_issue,
    input  logic        pair_loaded,
    input  logic [39:0] phase_error,
    input  logic [4:0]  kp,
    input  logic [4:0]  ki_next,
    input  logic [7:0]  seek_threshold,
    input  logic [7:0]  lock_threshold,
    input  logic        seek_command,
    output logic [39:0] phase,
    output logic [31:0] frequency,
    output logic        seek_edge,
    output logic        locked,
    output logic        lock_lost,
    output logic        seeked,
    output logic        steer_loaded,
    output logic [7:0]  steer_cycles
);

    // ------------------------------------------------------------------------
    // Filter state
    // ------------------------------------------------------------------------

    // KI is held here as a copy of the register file's field, loaded from
    // the same next value and reset to the same value, so that it always
    // equals the field.
    logic [4:0] ki;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ki <= 5'd12;
        end else begin
            ki <= ki_next;
        end
    end

    logic signed [26:0] integral_raw;
    logic               integral_cleared;
    logic [39:0]        correction;
    logic               correction_pending;
    logic               correction_seek;
    logic               have_pair;
    logic               seek_pending;
    logic [1:0]         good_count;

    // ------------------------------------------------------------------------
    // Error classification
    // ------------------------------------------------------------------------

    // The limits are whole multiples of 2^30 and 2^22, so only the integer
    // parts floor(e / 2^30) and floor(e / 2^22) are compared, with a test of
    // the fraction where the limit itself is reached. This keeps a 40-bit
    // negate and compare out of the seek decision.
    logic signed [39:0] error;
    logic signed [9:0]  error_samples;
    logic signed [17:0] error_steps;
    logic               fraction_samples;
    logic               fraction_steps;
    logic signed [9:0]  seek_limit;
    logic signed [17:0] lock_limit;
    logic               seek_above;
    logic               seek_below;
    logic               lock_above;
    logic               lock_below;
    logic               error_large;
    logic               error_small;
    logic               filter_step;
    logic               seek_now;

    assign error            = $signed(phase_error);
    assign error_samples    = $signed(phase_error[39:30]);
    assign error_steps      = $signed(phase_error[39:22]);
    assign fraction_samples = |phase_error[29:0];
    assign fraction_steps   = |phase_error[21:0];
    assign seek_limit       = $signed({2'b00, seek_threshold});
    assign lock_limit       = $signed({10'd0, lock_threshold});

    assign seek_above  = (error_samples > seek_limit) || (error_samples == seek_limit && fraction_samples);
    assign seek_below  = error_samples < -seek_limit;
    assign lock_above  = (error_steps > lock_limit) || (error_steps == lock_limit && fraction_steps);
    assign lock_below  = error_steps < -lock_limit;
    assign error_large = seek_above | seek_below;
    assign error_small = ~lock_above & ~lock_below;

    assign filter_step = pair_loaded & live & ~start;
    assign seek_now    = ~have_pair | seek_pending | seek_command | error_large;

    // ------------------------------------------------------------------------
    // Shift limits
    // ------------------------------------------------------------------------

    // floor(e / 2^k) fits in n bits exactly when e[39:n-1+k] all equal the
    // sign. The runs are taken from e and selected by the gain, so the limit
    // settles beside the barrel shift instead of after it.
    logic [39:25] sign_match;
    logic [15:0]  proportional_runs;
    logic [15:0]  integral_runs;
    logic         proportional_fits;
    logic         integral_fits;

    assign sign_match = ~(phase_error[39:25] ^ {15{phase_error[39]}});

    for (genvar k = 0; k < 16; k++) begin : g_runs
        if (k <= 10) begin : g_proportional
            assign proportional_runs[k] = &sign_match[39:29 + k];
        end else begin : g_proportional_wide
            assign proportional_runs[k] = 1'b1;
        end
        if (k <= 14) begin : g_integral
            assign integral_runs[k] = &sign_match[39:25 + k];
        end else begin : g_integral_wide
            assign integral_runs[k] = 1'b1;
        end
    end

    assign proportional_fits = kp[4] | proportional_runs[kp[3:0]];
    assign integral_fits     = ki[4] | integral_runs[ki[3:0]];

    // ------------------------------------------------------------------------
    // Proportional path
    // ------------------------------------------------------------------------

    logic signed [29:0] proportional_shifted;
    logic signed [29:0] proportional;

    assign proportional_shifted = 30'(error >>> kp);

    always_comb begin
        if (kp == 5'd31) begin
            proportional = '0;
        end else if (proportional_fits) begin
            proportional = proportional_shifted;
        end else begin
            proportional = {phase_error[39], {29{~phase_error[39]}}};
        end
    end

    // ------------------------------------------------------------------------
    // Integral path
    // ------------------------------------------------------------------------

    // The register holds the unlimited 27-bit sum and is limited to 25 bits
    // where it is read, so the add ends at the register. A term that does
    // not fit in 26 bits drives the integrator to its limit anyway, so the
    // register then takes a value beyond the limit and the adder needs no
    // clamp in front. A clear only sets a flag that reads as zero, because
    // live and start arrive late from across the block. The two limit flags
    // are registered with the sum, so that the limit selects come straight
    // from flops on the way into the accumulator.
    logic signed [25:0] integral_shifted;
    logic signed [26:0] integral_beyond;
    logic signed [26:0] integral_next;
    logic               integrator_high;
    logic               integrator_low;
    logic signed [24:0] integrator;

    assign integral_shifted = 26'(error >>> ki);
    assign integral_beyond  = {phase_error[39], ~phase_error[39], 25'd0};

    always_comb begin
        if (integral_cleared) begin
            integrator = '0;
        end else if (integrator_high) begin
            integrator = {1'b0, {24{1'b1}}};
        end else if (integrator_low) begin
            integrator = {1'b1, 24'd0};
        end else begin
            integrator = integral_raw[24:0];
        end
    end

    // Carry select in 9-bit segments, so that at most 9 bits ripple behind
    // the shifter. The carried segments add the term to the integrator plus
    // one, which keeps synthesis from rebuilding them as increments.
    logic signed [26:0] integrator_wide;
    logic signed [26:0] term_wide;
    logic [9:0]         integral_lower;
    logic [9:0]         integrator_middle_next;
    logic [9:0]         integral_middle_plain;
    logic [9:0]         integral_middle_carried;
    logic [8:0]         integrator_upper_next;
    logic [8:0]         integral_upper_plain;
    logic [8:0]         integral_upper_carried;
    logic               integral_carry_middle;
    logic               integral_carry_upper;
    logic signed [26:0] integral_sum;

    assign integrator_wide = 27'(integrator);
    assign term_wide       = 27'(integral_shifted);

    assign integral_lower          = {1'b0, integrator_wide[8:0]} + {1'b0, term_wide[8:0]};
    assign integrator_middle_next  = {1'b0, integrator_wide[17:9]} + 10'd1;
    assign integral_middle_plain   = {1'b0, integrator_wide[17:9]} + {1'b0, term_wide[17:9]};
    assign integral_middle_carried = integrator_middle_next + {1'b0, term_wide[17:9]};
    assign integrator_upper_next   = integrator_wide[26:18] + 9'd1;
    assign integral_upper_plain    = integrator_wide[26:18] + term_wide[26:18];
    assign integral_upper_carried  = integrator_upper_next + term_wide[26:18];

    assign integral_carry_middle = integral_lower[9];
    assign integral_carry_upper  = integral_carry_middle ? integral_middle_carried[9] : integral_middle_plain[9];

    assign integral_sum[8:0]   = integral_lower[8:0];
    assign integral_sum[17:9]  = integral_carry_middle ? integral_middle_carried[8:0] : integral_middle_plain[8:0];
    assign integral_sum[26:18] = integral_carry_upper ? integral_upper_carried : integral_upper_plain;

    // ------------------------------------------------------------------------
    // Correction for the next edge
    // ------------------------------------------------------------------------

    // The correction and the integrator run on a clock gated by the pair
    // strobe. The correction is loaded with every pair and added only at the
    // edge after a filter step, so live and start gate the pending flag
    // alone and stay out of the gate's enable. The gate also stays open
    // while the reset is asserted, so that both take their reset values at a
    // clock edge. The step joins in the accumulator, so p + i is never
    // summed here.
    logic pair_clk;

    sae_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (pair_loaded | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
            correction <= '0;
        end else if (seek_now) begin
            correction <= phase_error;
        end else begin
            correction <= 40'(proportional);
        end
    end

    // ------------------------------------------------------------------------
    // Loop state and lock detect
    // ------------------------------------------------------------------------

    // Integrator
    // The sum is loaded with every pair, and the flag decides whether it
    // counts. KI = 31 holds both.
    assign integral_next = integral_fits ? integral_sum : integral_beyond;

    always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
            integral_raw    <= '0;
            integrator_high <= 1'b0;
            integrator_low  <= 1'b0;
        end else if (ki != 5'd31) begin
            integral_raw    <= integral_next;
            integrator_high <= ~integral_next[26] & (|integral_next[25:24]);
            integrator_low  <= integral_next[26] & ~(&integral_next[25:24]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral_cleared <= 1'b0;
        end else if (start || !live || (filter_step && seek_now)) begin
            integral_cleared <= 1'b1;
        end else if (filter_step && ki != 5'd31) begin
            integral_cleared <= 1'b0;
        end
    end

    // Pair state and lock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correction_pending <= 1'b0;
            correction_seek    <= 1'b0;
            have_pair          <= 1'b0;
            seek_pending       <= 1'b0;
            good_count         <= '0;
            locked             <= 1'b0;
            lock_lost          <= 1'b0;
        end else begin
            correction_pending <= filter_step;
            correction_seek    <= filter_step & seek_now;
            seek_pending       <= ~(filter_step | start) & (seek_pending | seek_command);
            lock_lost          <= 1'b0;

            if (start || !live) begin
                have_pair  <= 1'b0;
                good_count <= '0;
                locked     <= 1'b0;
            end else if (filter_step && seek_now) begin
                have_pair  <= 1'b1;
                good_count <= '0;
                locked     <= 1'b0;
                lock_lost  <= locked;
            end else if (filter_step && error_small) begin
                good_count <= (good_count == 2'd3) ? good_count : good_count + 2'd1;
                locked     <= locked | (good_count == 2'd3);
            end else if (filter_step) begin
                good_count <= '0;
                locked     <= 1'b0;
                lock_lost  <= locked;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Phase accumulator
    // ------------------------------------------------------------------------

    // The step is 2^30 + i, which lies in (0, 2^31), so it is the
    // integrator with bit 30 inverted. Phase, step and correction meet in
    // one 3:2 carry-save level ahead of a 40-bit add. set_issue is the lane's
    // own copy of the time base's flop, so it gates the step without a trip
    // across the block.
    logic [39:0] step;
    logic [39:0] step_addend;
    logic [39:0] correction_addend;
    logic [39:0] carry_save_sum;
    logic [39:0] carry_save_carry;
    logic [39:0] phase_next;

    assign step              = {9'd0, ~integrator[24], {5{integrator[24]}}, integrator};
    assign step_addend       = set_issue ? step : '0;
    assign correction_addend = correction_pending ? correction : '0;

    assign carry_save_sum         = phase ^ step_addend ^ correction_addend;
    assign carry_save_carry[0]    = 1'b0;
    assign carry_save_carry[39:1] = (phase[38:0] & step_addend[38:0])
                                  | (phase[38:0] & correction_addend[38:0])
                                  | (step_addend[38:0] & correction_addend[38:0]);

    sae_add #(.WIDTH(40), .SEGMENT(8)) u_phase_next (
        .a         (carry_save_sum),
        .b         (carry_save_carry),
        .carry_in  (1'b0),
        .sum       (phase_next),
        .carry_out ()
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (start) begin
            phase <= {~start_pointer[9], start_pointer[8:0], 30'd0};
        end else begin
            phase <= phase_next;
        end
    end

    assign seek_edge = start | (correction_pending & correction_seek);
    assign frequency = 32'(integrator);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seeked <= 1'b0;
        end else begin
            seeked <= seek_edge;
        end
    end

    // ------------------------------------------------------------------------
    // Steering latency
    // ------------------------------------------------------------------------

    // Edges are counted from the edge that registered the pair, two edges
    // before the filter output, up to the first set issue at or after the
    // correction edge. Issues are at most three edges apart, so the count
    // ends at 5 and 3 bits hold it.
    logic       steer_active;
    logic [2:0] steer_count;
    logic [2:0] steer_count_next;

    assign steer_count_next = steer_count + 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steer_active <= 1'b0;
            steer_count  <= '0;
            steer_cycles <= '0;
            steer_loaded <= 1'b0;
        end else begin
            steer_loaded <= 1'b0;
            if (filter_step) begin
                steer_active <= 1'b1;
                steer_count  <= 3'd2;
            end else if (steer_active) begin
                steer_count <= steer_count_next;
                if (set_issue && steer_count_next >= 3'd3) begin
                    steer_active <= 1'b0;
                    steer_cycles <= 8'(steer_count_next);
                    steer_loaded <= 1'b1;
                end
            end
        end
    end

endmodule
