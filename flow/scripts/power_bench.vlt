// ============================================================================
// power_bench.vlt  Tracing limited to the netlist
// ============================================================================

`verilator_config

// Tracing the testbench's own variables stops version 5.046 with an internal
// error (V3Localize), and the package would be written as a second top
// scope, which the timer's reader rejects.
tracing_off -scope "power_bench.bench" -levels 1
tracing_off -file "*/sae_tb_pkg.sv"
