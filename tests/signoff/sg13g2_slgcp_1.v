// ============================================================================
// sg13g2_slgcp_1.v  Clock gate cell model for two-state simulation
// ============================================================================

// Yosys builds no model of this cell from the Liberty file, whose latch is a
// statetable, so the netlist simulation takes this one.
module sg13g2_slgcp_1 (
    input  GATE,
    input  SCE,
    input  CLK,
    output GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
