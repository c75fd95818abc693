# ============================================================================
# platte_sae.settings.toml  Sign-off settings shared by the block and its ECOs
# ============================================================================

design   = "design.json"
patience = 4

# axi_clk is core_clk divided by two at the chip's clock pad. Its rising edge
# follows every other rising edge of core_clk by 0.10 to 0.50 ns at the pins,
# so the two keep a fixed phase within that window
related_clocks = [["axi_clk", "core_clk"]]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------
# Clock inputs are driven by the strongest buffer allowed
[[timing.port]]
name   = "core_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "axi_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "lane_clk*"
driver = "sg13g2_buf_8"

# Scan ports give the tester 40% of the 40 ns shift period on each side, and
# 20% of the chain's period in functional mode, where they carry nothing
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 1.739]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 1.739]

# axi_rst_n comes from the bus master, and reaches the AXI ready and valid
# outputs through a gate
[[timing.port]]
name     = "axi_rst_n"
input_ns = [0.0, 7.0]

# core_rst_n closes the AXI ready outputs through a gate. It comes from the
# chip's reset synchronizer on core_clk, within 3.0 ns of the edge
[[timing.port]]
name     = "core_rst_n"
input_ns = [0.0, 3.0]

# Shift mode keeps the functional budgets
[[timing.port]]
name       = "lane_data*"
modes      = ["shift"]
input_ns   = [4.0, 8.5]
both_edges = true

[[timing.port]]
name       = "lane_marker*"
modes      = ["shift"]
input_ns   = [4.0, 8.5]
both_edges = true

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]

# Every other input and output
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Further benches
# ----------------------------------------------------------------------------
# Integrator limits and the hold at KI = 31, with errors pointing away from
# each limit and, from just above the low limit, toward it, which the locked
# bench does not reach
[[extra_bench]]
top       = "sae_integrator_tb"
files     = ["tb/sae_tb_pkg.sv", "tb/sae_tb_axi.sv", "tests/bench/sae_integrator_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2"]

# ARRIVAL against each board's latency and sampling phase, lane alignment
# with DELAY at the latency, the integer part of ARRIVAL against the latency
# and lanes whose DELAY it puts one off, ARRIVAL over every position of the
# 23-cycle pattern, the accumulator's fraction after a seek at each position,
# and output from ring words not written since a core reset or a lane enable
[[extra_bench]]
top       = "sae_alignment_tb"
files     = ["tb/sae_tb_pkg.sv", "tb/sae_tb_axi.sv", "tests/bench/sae_alignment_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=calibrate +seed=1", "+test=calibrate +seed=2",
             "+test=calibrate_arrival +seed=1", "+test=calibrate_arrival +seed=2",
             "+test=pattern +seed=3", "+test=pattern +seed=4", "+test=pattern_phase +seed=7",
             "+test=unwritten +seed=5", "+test=unwritten_loop +seed=6"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties scan_out low, and the flow stitches the chains after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["sync_in", "axi_rst_n"]
reason = "outside pins with no clock, each taken through sae_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*/u_ring_wr/write_pointer_gray*", "u_lane*/u_ring_wr/marker_request*", "u_lane*/u_ring_wr/ready*"]
reason = "Gray write pointer, marker request toggle and lane-ready flag into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*/u_timestamp/marker_acknowledge*"]
reason = "marker acknowledge toggle back into the lane"

[[crossing]]
scheme = "qualified"
from   = ["u_lane*/u_ring_wr/marker_address*", "u_lane*/u_ring_wr/marker_dropped*"]
reason = "held until acknowledged, and taken as one bus after the synchronized request toggle changes"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asserted at once and released through sae_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from   = ["enable"]
modes  = ["func"]
reason = "a lane enable bit of 0 holds its lane in reset through that lane's sae_reset_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds core_rst_n high throughout"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are 32-bit words, so address bits 1 and 0 are ignored, and so is the protection type"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"
