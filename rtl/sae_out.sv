// ============================================================================
// sae_out.sv  Aligned output register and strobe
// ============================================================================

module sae_out (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         load,
    input  logic [127:0] data,
    output logic [127:0] out_data,
    output logic         out_strobe
);

    logic output_clk;

    sae_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= '0;
        end else begin
            out_data <= data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_strobe <= 1'b0;
        end else begin
            out_strobe <= load;
        end
    end

endmodule
