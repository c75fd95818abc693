// ============================================================================
// sae_power_group.sv  Load and change counts of one register group
// ============================================================================

module sae_power_group #(
    parameter string NAME      = "",
    parameter string REGISTERS = "",
    parameter string ENABLE    = "every edge",
    parameter string CLOCK     = "core_clk",
    parameter string EDGES     = "rise",
    parameter int    WIDTH     = 1
) (
    input logic             clock,
    input logic             reference,
    input logic             load,
    input logic [WIDTH-1:0] value
);

    // clock is the register's own clock, gated where the register is, and
    // reference the free clock of its domain, whose edges the shares count.
    longint           edges   = 0;
    longint           loads   = 0;
    longint           changes = 0;
    logic [WIDTH-1:0] previous;
    bit               sampled = 0;

    // Values are taken before the edge's own updates, so load is the enable
    // that decides this edge, and value what the previous load left.
    function automatic void take();
        if (load) begin
            loads++;
        end
        if (sampled && value != previous) begin
            changes++;
        end
        previous = value;
        sampled  = 1;
    endfunction

    if (EDGES == "fall") begin : g_fall
        always @(negedge reference) edges++;
        always @(negedge clock) take();
    end else if (EDGES == "both") begin : g_both
        always @(posedge reference or negedge reference) edges++;
        always @(posedge clock or negedge clock) take();
    end else begin : g_rise
        always @(posedge reference) edges++;
        always @(posedge clock) take();
    end

    final begin
        $display("POWER_GROUP|%m|%s|%s|%s|%s|%s|%0d|%0d|%0d|%0d", NAME, REGISTERS, ENABLE, CLOCK, EDGES, WIDTH,
                 edges, loads, changes);
    end

endmodule
