// ============================================================================
// sae_ring.sv  Lane ring of two banks, even and odd addresses
// ============================================================================

module sae_ring (
    input  logic        lane_clk,
    input  logic        core_clk,
    input  logic        even_write_enable,
    input  logic        odd_write_enable,
    input  logic [8:0]  write_row,
    input  logic [31:0] write_data,
    input  logic        even_read_enable,
    input  logic        odd_read_enable,
    input  logic [8:0]  even_read_row,
    input  logic [8:0]  odd_read_row,
    output logic [31:0] even_read_data,
    output logic [31:0] odd_read_data
);

    sae_sram_2p u_even (
        .write_clk     (lane_clk),
        .write_enable  (even_write_enable),
        .write_address (write_row),
        .write_data    (write_data),
        .read_clk      (core_clk),
        .read_enable   (even_read_enable),
        .read_address  (even_read_row),
        .read_data     (even_read_data)
    );

    sae_sram_2p u_odd (
        .write_clk     (lane_clk),
        .write_enable  (odd_write_enable),
        .write_address (write_row),
        .write_data    (write_data),
        .read_clk      (core_clk),
        .read_enable   (odd_read_enable),
        .read_address  (odd_read_row),
        .read_data     (odd_read_data)
    );

endmodule
