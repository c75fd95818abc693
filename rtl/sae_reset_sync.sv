// ============================================================================
// sae_reset_sync.sv  Reset synchronizer with test bypass
// ============================================================================

module sae_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic stage1_reg;
    logic stage2_reg;

    // asynchronous assert, two-edge release
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_reg <= 1'b0;
            stage2_reg <= 1'b0;
        end else begin
            stage1_reg <= 1'b1;
            stage2_reg <= stage1_reg;
        end
    end

    // Test mode hands the raw reset straight through so that scan controls every reset pin.
    assign rst_sync_n = test_mode ? rst_n : stage2_reg;

endmodule
