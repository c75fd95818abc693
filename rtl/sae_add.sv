// ============================================================================
// sae_add.sv  Carry-select adder for the wide phase sums
// ============================================================================

module sae_add #(
    parameter int WIDTH   = 40,
    parameter int SEGMENT = 8
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    localparam int SEGMENTS = (WIDTH + SEGMENT - 1) / SEGMENT;

    // Area mapping relaxes an adder to a ripple chain when other logic of
    // its module is slower. Each segment is therefore a module of its own,
    // added once with each carry in. The carry into each segment is formed
    // from the segments' carry outs by lookahead rather than a chain of
    // selects. A single segment gives a plain adder kept whole.
    logic [SEGMENTS:0]   carry;
    logic [SEGMENTS-1:0] generate_carry;
    logic [SEGMENTS-1:0] propagate_carry;

    assign carry[0] = carry_in;

    for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
        localparam int LOW  = s * SEGMENT;
        localparam int HIGH = (LOW + SEGMENT < WIDTH ? LOW + SEGMENT : WIDTH) - 1;

        if (s == 0) begin : g_first
            sae_add_segment #(.WIDTH(HIGH - LOW + 1)) u_segment (
                .a         (a[HIGH:LOW]),
                .b         (b[HIGH:LOW]),
                .carry_in  (carry_in),
                .sum       (sum[HIGH:LOW]),
                .carry_out (carry[1])
            );
            assign generate_carry[0]  = 1'b0;
            assign propagate_carry[0] = 1'b0;
        end else begin : g_select
            logic [HIGH:LOW] plain_sum;
            logic [HIGH:LOW] carried_sum;

            sae_add_segment #(.WIDTH(HIGH - LOW + 1)) u_plain (
                .a         (a[HIGH:LOW]),
                .b         (b[HIGH:LOW]),
                .carry_in  (1'b0),
                .sum       (plain_sum),
                .carry_out (generate_carry[s])
            );

            sae_add_segment #(.WIDTH(HIGH - LOW + 1)) u_carried (
                .a         (a[HIGH:LOW]),
                .b         (b[HIGH:LOW]),
                .carry_in  (1'b1),
                .sum       (carried_sum),
                .carry_out (propagate_carry[s])
            );

            assign sum[HIGH:LOW] = carry[s] ? carried_sum : plain_sum;
        end
    end

    // The segments below each carry are combined in a module of their own,
    // so that the carry of segment 0, which arrives last, passes one and-or
    // gate and is not folded into a chain.
    for (genvar k = 2; k <= SEGMENTS; k++) begin : g_carry
        logic group_generate;
        logic group_propagate;

        sae_add_carry #(.COUNT(k - 1)) u_group (
            .generate_carry  (generate_carry[k-1:1]),
            .propagate_carry (propagate_carry[k-1:1]),
            .group_generate  (group_generate),
            .group_propagate (group_propagate)
        );

        assign carry[k] = group_generate | (group_propagate & carry[1]);
    end

    assign carry_out = carry[SEGMENTS];

endmodule
