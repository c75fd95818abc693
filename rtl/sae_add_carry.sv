// ============================================================================
// sae_add_carry.sv  Group generate and propagate of adder segments
// ============================================================================

module sae_add_carry #(
    parameter int COUNT = 1
) (
    input  logic [COUNT:1] generate_carry,
    input  logic [COUNT:1] propagate_carry,
    output logic           group_generate,
    output logic           group_propagate
);

    always_comb begin
        group_generate  = 1'b0;
        group_propagate = 1'b1;
        for (int k = 1; k <= COUNT; k++) begin
            group_generate  = generate_carry[k] | (propagate_carry[k] & group_generate);
            group_propagate = propagate_carry[k] & group_propagate;
        end
    end

endmodule
