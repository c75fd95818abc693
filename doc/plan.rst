.. ============================================================================
.. plan.rst  Design plan, floorplan and clocking of the block
.. ============================================================================

======================
Platte-SAE Design Plan
======================

1 Design overview
=================

Platte-SAE (top module ``platte_sae``) aligns the sample streams of four acquisition
boards to the chip's sync pulse before the chip sums its beams. Each board forwards a
40 MHz lane clock and sends two 16-bit partial beams with it, beam 0 on the rising edge
and beam 1 on the falling edge. Every lane writes its samples into its own ring of 1,024
samples on its own clock. On ``core_clk`` a digital PLL per lane steers a 40-bit phase
accumulator so that the lane's marked sample falls on the sync event, and a Farrow
resampler interpolates both beams of the lane at the accumulator's phase. The eight
samples leave the block together as one aligned set on a 128-bit registered output,
one set per 2.875 core_clk cycles, which is 40 MHz at 115 MHz.

The block is implemented flat in IHP SG13G2. OpenROAD-flow-scripts synthesizes it, and
the team's own Tcl stages take the netlist from floorplan to GDS. It contains eight
``RM_IHPSG13_2P_512x32_c2_bm_bist`` two-port SRAM macros and was estimated at about 32,000
placed cells. The parameter ``FARROW_ORDER`` (2 to 4) sizes the design. Order 3 was
planned, and the first synthesis fixed the order at 2, the value that comes nearest to
32,000 cells. Run r08 synthesizes the frozen RTL to 58,512 cells, and its final layout
holds 64,885 (section 8.1). Every order gives the same throughput.

What is seen at the ports and in the registers is given in the Platte-SAE Interface
Specification. This plan gives the structure behind it, the floorplan, the clock trees,
the power grid and the budgets.

1.1 Targets
-----------

The targets below are the specification's. The sign-off limits hold the same values.

================================================  ==========================================
Target                                            Value
================================================  ==========================================
Setup                                             met at slow (1.08 V, 125 C), 5% OCV
Hold                                              met at slow and fast (1.32 V, -40 C)
Setup uncertainty                                 3% of each period
Hold uncertainty                                  50 ps
core_clk and axi_clk insertion                    at most 2.7 ns from the port
core_clk and axi_clk skew                         at most 0.6 ns
Lane clock skew over the capture flops            at most 0.5 ns
Lane port-to-flop data delay spread               at most 0.5 ns
Lane clock insertion                              at most 2.7 ns
Lane capture slack                                positive on both edges at both corners
Steering latency, timestamp to resampler phase    at most 6 core_clk cycles
Throughput                                        one set per 2.875 core_clk cycles
Static IR drop                                    at most 3% per rail
Synthesized cells                                 about 32,000 (estimate), sign-off bar
                                                  1.5 x 64,000
================================================  ==========================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has six clocks, listed below. Their SDC names are the port names.

================================  ===================  ============  ===========  ===============================================
Clock                             Functional period    Shift period  Setup        Source
                                                                     uncertainty
================================  ===================  ============  ===========  ===============================================
``core_clk``                      8.695 ns (115 MHz)   40 ns         0.261 ns     chip clock pad, enters at the south-west corner
``axi_clk``                       17.39 ns (57.5 MHz)  40 ns         0.522 ns     ``core_clk`` divided by two at the clock pad
``lane_clk0`` to ``lane_clk3``    25.0 ns (40 MHz)     40 ns         0.75 ns      forwarded by board N
================================  ===================  ============  ===========  ===============================================

Setup uncertainty in shift mode is 1.2 ns on every clock. Hold uncertainty is 0.05 ns
everywhere. Cells and nets are derated by 5% early and late.

Each rising edge of ``axi_clk`` follows every other rising edge of ``core_clk`` by 0.10
to 0.50 ns at the pins, the window of the divider outside the block that the Platte-SAE
Integration Notes, section 4, derive. The two clocks are timed as one synchronous pair in
both directions across that window, so a path between them has one ``core_clk`` period,
and half the window's width (0.20 ns) is added to the capture clock's setup and hold
uncertainty. Each lane clock is asynchronous to every other clock, and every path
between a lane clock and ``core_clk`` passes through a synchronizer or through the
qualified marker crossing of section 4.3.

2.2 Modes
---------

The block has two modes, ``func`` and ``shift``. In ``func``, ``scan_en`` and
``test_mode`` are 0. In ``shift``, both are held at 1 by case analysis and every clock
runs at 25 MHz. ``test_mode`` bypasses the reset synchronizers. It also masks the lane
enable bits out of the lane resets, because a 0 shifted through an enable flop would
otherwise reset the lane in the middle of a shift. ``scan_en`` forces every clock gate
open, so that every chain shifts on an ungated clock (section 9.4).

2.3 Resets
----------

Each clock domain has its own reset, as the table below shows. The minimum low times are
given in the Platte-SAE Interface Specification, section 3.1.

====================  ==============================================  ===================================================
Reset                 Logic held in reset                             Assertion and release
====================  ==============================================  ===================================================
``core_rst_n``        core domain with ``sae_regs``, and every lane   asserted at once, released through a two-stage
                      domain through its own reset synchronizer       synchronizer on ``core_clk`` and on each lane clock
``axi_rst_n``         ``sae_axi_slave`` handshake and response        asserted and released on ``axi_clk`` edges through
                      logic only                                      a two-stage synchronizer
LANE_ENABLE[N] = 0    lane domain N                                   asserted at once, released through the lane's
                                                                      reset synchronizer on ``lane_clkN``
====================  ==============================================  ===================================================

A reset of the bus leaves the gains, offsets, enables, lock and output of the working
lanes untouched, because the register file sits in the core domain. The slave's ready and
valid outputs are gated with the raw ``axi_rst_n``, and its ready outputs also with the
raw ``core_rst_n``, so they fall as soon as a reset is asserted, while the slave's own
state changes only on clock edges. The slave sees the core's synchronized reset through a
two-stage synchronizer of its own on ``axi_clk``, so after a core reset its ready outputs
rise again just after the fourth rising edge of ``axi_clk`` after ``core_rst_n`` rises
(Platte-SAE Interface Specification, section 3.1). No flop of the slave takes a raw
reset as data. Each handshake is held for two ``axi_clk`` edges, until both
synchronizers show the resets as they were at the handshake edge, and it reaches the
register file only if both were high then. The request toggle,
held address, data and strobes between the slave and the register file have no
asynchronous reset. A reset of either side therefore never changes them between clock
edges, and the register file answers every request that reaches it while the core
domain is in reset with SLVERR.

When a lane domain leaves reset it sets a ready flag, which reaches the core through
``sae_sync``. The core treats a lane as live only after it has seen ready low since the
enable bit last fell and then high again. Until then it ignores the lane's write
pointer and marker toggle, holds their synchronized copies cleared, performs no window
check and outputs zero for the lane. A re-seek starts from the live condition, not from
the enable bit. A lane whose clock has stopped never becomes live, and its NO_CLOCK bit
reports it.

3 Units
=======

The RTL is hand-written SystemVerilog, one module per file. SRAMs, clock gates and
synchronizers are instantiated only through their wrappers. The modules are listed below
in the order of the data flow.

==============================  ==========  ==============================================================
Module                          Clock       Contents
==============================  ==========  ==============================================================
``sae_lane_rx``                 lane        capture flops for ``lane_dataN`` and ``lane_markerN`` on both
                                            edges, placed at the west pins
``sae_ring_wr``                 lane        32-bit word per lane cycle (beam 1 high, beam 0 low), bank
                                            select by sample parity, write address, Gray write pointer,
                                            held marker address with its request toggle and drop count
``sae_ring``                    lane, core  the lane's even and odd ``sae_sram_2p`` banks
``sae_sram_2p``                 lane, core  wrapper of the SRAM macro with port A writing on the lane
                                            clock and port B reading on ``core_clk``
``sae_ring_rd``                 core        write pointer synchronizer, read guard, bank reads, read data
                                            capture at the macro pins, tap window
``sae_timestamp``               core        marker address capture, pairing with the sync event, phase
                                            error
``sae_dpll``                    core        proportional-integral loop filter with shift gains, 40-bit
                                            phase accumulator, lock detect
``sae_add``                     core        adder of the wide phase sums, whole or carry-select
``sae_add_segment``             core        one segment of ``sae_add``, kept as a module of its own
``sae_add_carry``               core        group generate and propagate of the segments below a carry
``sae_farrow``                  core        Farrow resampler of order ``FARROW_ORDER`` in Horner form,
                                            one beam per cycle
``sae_timebase``                core        ``sync_in`` synchronizer, 23-cycle set pattern, set count
``sae_out``                     core        128-bit output register and ``out_strobe``
``sae_axi_slave``               axi         AXI4-Lite handshakes and responses
``sae_regs``                    core        register file, status and sticky bits
``sae_regs_lane``               core        one lane's registers with their own decode and read
                                            multiplexer
``sae_lane``                    lane, core  one lane slice, instantiated four times
``sae_sync``                    any         two-flop synchronizer
``sae_reset_sync``              any         reset synchronizer with test bypass
``sae_clock_gate``              any         ``sg13g2_slgcp_1`` clock gate with test enable
``platte_sae``                  all         top level
==============================  ==========  ==============================================================

The macro wrapper ties the macro's DLY pins to 1, its write mask to all ones and its BIST
pins inactive.

4 Steering loop
===============

4.1 Phase accumulator
---------------------

Each lane's accumulator holds a 40-bit phase with 10 integer bits, which address the
ring, and 30 fraction bits, which set the interpolation phase. It is written at every
``core_clk`` edge. It adds the step word (nominally one sample) at each set issue edge
and the loop's correction at the edge at which the correction arrives. The next state is
a single-cycle 40-bit add and must not be pipelined, because the loop latency of section
4.2 is part of the function.

The proportional correction is limited to half a sample and the integrator to 1/64 of a
sample per set. The phase therefore advances by 0.48 to 1.52 samples per set in filter
steps, so each set needs at most two new ring words. Consecutive words lie in different
banks, so both are read in one cycle. The tap window holds the last ``FARROW_ORDER + 1``
words. A seek reloads it over ``ceil((FARROW_ORDER + 1) / 2)`` read cycles, and the two
sets after a seek are output as zero. A failed read guard invalidates the window, since a
word read inside the guard may have been overwritten, so the failing set is zero and the
next two sets reload the window as after a seek. The guard's distance is taken modulo
the ring, so it cannot tell a word left from before the lane's reset. Each lane therefore
keeps a flag that its synchronized write pointer has passed address 1,023 since the lane
became live, and until then a set whose oldest tap lies at or above the pointer fails
the check in the same way, without an error flag. Until the first pair of a live lane
has seeked, the read point lies in words not written since the lane's reset, and every
set is zero. The Farrow computes beam 0 and beam 1 of a set in
consecutive cycles. With sets on 8 of every 23 cycles this keeps every order from 2 to 4
at one set per 2.875 cycles, and strobes are never closer than two cycles.

4.2 Steering pipeline
---------------------

The loop registers each stage at a fixed edge whatever the set pattern. The stages are
listed below, counted from the edge that registers a marker paired with a sync event.

========  ==================  ================================================================
Edge      Unit                Register loaded
========  ==================  ================================================================
0         ``sae_timestamp``   marker address paired with its sync event
1         ``sae_timestamp``   phase error e
2         ``sae_dpll``        seek or filter decision, correction and integrator
3         ``sae_dpll``        accumulator with the correction
========  ==================  ================================================================

The first set issued at or after edge 3 uses the corrected phase. The steering latency
is measured from edge 0 to that issue edge, at which ``sae_ring_rd`` takes the set's
phase for the tap fetch. Issue edges are at most three cycles apart, so the latency is
at most 5 cycles against the specification's 6. The register STEER holds the last and
the largest latency, and the testbench's sustained workload prints the largest as
``FIGURE steer_cycles``.

4.3 Time stamping and crossings
-------------------------------

The sync pulse sets the output time base. At the sync event each lane records its
phase, and the block records the set count and the position in the 23-cycle pattern. A
lane's phase at an edge is its accumulator plus the time since the pattern's position 0
less the accumulator's whole steps since then, so it grows by 8/23 sample at every edge,
although issue edges are three edges apart except for two at position 22. The phase
error is the marker's ring address plus the lane's OFFSET, less that phase, and less the
board's sampling phase after the sync pulse. That phase is the marker's arrival after the
sync event, less the block's own 1.5 samples from the lane pins to the marker request,
less the board's latency in DELAY. It aligns lanes whose sampling clocks differ by a
fraction of a sample.

Data crosses from a lane into the core in two ways. The Gray write pointer
crosses bit by bit through ``sae_sync``. The marker address never crosses bit by bit.
The lane holds it with a request toggle, only the toggle is synchronized, and the core
captures the held address as one bus in the cycle after the synchronized toggle changes.
The lane accepts no new marker until the core's acknowledge toggle returns, and counts
the markers that it drops in the meantime. A marker pulse marks exactly one word, the
first on which it is seen. The bus delay bound of section 11.5 keeps the held address
settled well before its capture.

Every status bit, sticky bit and timestamp is set or loaded on ``core_clk`` in
``sae_regs``. The AXI side only reads them, so an event that lasts one core cycle is
never lost between the two clocks.

5 Fixed latency
===============

The fixed latency L is the number of ``core_clk`` cycles from a set issue edge to the
edge that loads that set into ``out_data`` and raises ``out_strobe``. It covers the read
address register, the macro read, the read data register at the macro pins, the tap
window, the Farrow stages of both beams and the output register. L lies outside the
steering loop and is the same for every lane and every set, so it shifts the output time
base of all lanes alike and does not change their alignment. The lanes' OFFSET registers
absorb it with the rest of the output delay.

L is 2 x ``FARROW_ORDER`` + 9 cycles: 13 at the chosen order of 2, 15 at order 3 and 17
at order 4. Each multiply-add of the Farrow takes two pipeline stages.

6 Memories
==========

Each lane's ring is a pair of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros, each 685.49 by
219.77 um (150,650 um\ :sup:`2`). The even bank holds the even sample addresses and the
odd bank the odd ones, at row address / 2, so the pair holds 1,024 consecutive samples of
both beams. Port A writes on ``lane_clkN`` and port B reads on ``core_clk``. The macro has
no conflict handling between its ports. The read window is therefore kept at least GUARD
samples away from the write pointer, and a read inside the guard sets UNDERRUN or
OVERRUN.

The macro timing that the plan is built around comes from the kit's Liberty, as listed
below. The kit gives the macro at the slow, typical and fast corners, but its fast view is
at -55 C, not -40 C. The flow's fast corner takes that view, so every fast-corner figure
through the macros is an estimate. The Liberty also limits each ``B_DOUT`` pin to 64 fF
of load.

==============================================  ==================  ===========
Figure                                          Slow corner         Fast corner
==============================================  ==================  ===========
Read clock to ``B_DOUT``                        6.56 to 6.70 ns     2.39 ns
Hold on ``A_DIN`` and ``A_BM``                  up to 1.03 ns       0.40 ns
Hold on ``B_ADDR`` at 8 ps clock slew           0.85 ns             0.34 ns
Hold on ``B_ADDR`` at 0.15 to 0.30 ns slew      0.92 to 1.06 ns
Hold on ``B_REN`` and ``B_MEN``                 about 0.5 ns
==============================================  ==================  ===========

All pins of the macro lie on one long edge. The supply pins are vertical Metal4 stripes
named ``VDD!``, ``VDDARRAY!`` and ``VSS!``.

7 Interfaces and pins
=====================

7.1 Pins by side
----------------

The ports are grouped by interface on the four sides, as listed below. The block has
338 signal pins.

======  ==========================================================================  ====
Side    Ports                                                                       Pins
======  ==========================================================================  ====
West    ``lane_clkN``, ``lane_dataN[15:0]``, ``lane_markerN`` for N = 0 to 3         72
East    ``out_data[127:0]``, ``out_strobe``                                          129
North   ``s_axi_*``, ``axi_rst_n``, ``sync_in``                                      114
South   ``core_clk``, ``axi_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,       23
        ``scan_in[8:0]``, ``scan_out[8:0]``
======  ==========================================================================  ====

7.2 Pin order
-------------

The west pins follow the pad ring's order. Lane 0 is northmost, and the lanes follow to
the south in the order 0, 1, 2 and 3. Each lane's 18 pins form one group centred on the
lane's stripe of the floorplan and run from north to south as follows:
``lane_dataN[15]`` to ``lane_dataN[8]``, ``lane_clkN``, ``lane_markerN``, and
``lane_dataN[7]`` to ``lane_dataN[0]``. The clock pin is thus in the middle of its group.

The east pins are grouped by lane in the same order, each lane's 32 bits centred on its
stripe and running from bit 32N + 31 in the north to bit 32N in the south.
``out_strobe`` stands alone between the groups of lanes 1 and 2, at the middle of the
east side.

The north pins lie over the core region, from west to east in the order ``axi_rst_n``,
the write address, write data and write response channels, the read address and read
data channels, and ``sync_in``.

The south pins run from the west corner in the order ``core_clk``, ``axi_clk``,
``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]``.
``axi_clk`` enters beside ``core_clk`` because the divider that makes it sits at the
chip's clock pad, so both trees start at the same point.

7.3 Port budgets
----------------

The port budgets are the specification's and are listed in the Platte-SAE Interface
Specification, section 2.3. Lane inputs are timed against the pin on both edges. Every
other port delay counts from the mean clock arrival at the block's registers. Inputs are
driven by ``sg13g2_buf_4``, clock inputs by ``sg13g2_buf_8``, and outputs carry 10 fF.
``sync_in`` is asynchronous. The resets enter the block's state only through
synchronizers, but both gate the AXI ready outputs and ``axi_rst_n`` also the valid
outputs. The constraints therefore time ``core_rst_n`` as arriving at most 3.0 ns after
a rising edge of ``axi_clk``, as from the chip's reset synchronizer, and ``axi_rst_n``
within the 7.0 ns of the AXI inputs. The Platte-SAE Integration Notes, section 5, give
what this asks of the chip.

8 Floorplan
===========

8.1 Size
--------

The outline is a 1.5:1 rectangle with its long edges west and east, at a starting
utilization of 52%. Utilization is the standard-cell and macro area over the core area,
which is how ``initialize_floorplan`` sizes the core. The derivation below uses planned
figures, which the first synthesis replaces. The outline is frozen with the RTL.

=========================================  ===============================
Item                                       Planned figure
=========================================  ===============================
Macros, 8 x 150,650 um\ :sup:`2`           1.205 mm\ :sup:`2`
Standard cells, about 32,000               0.62 mm\ :sup:`2` (estimate)
Placed area                                1.825 mm\ :sup:`2`
Core area at 52%                           3.51 mm\ :sup:`2`
Core width, sqrt(3.51 / 1.5)               1,530 um
Core height, 1.5 x 1,530                   2,295 um
Lane stripe, 2,295 / 4                     574 um
Macro pair with its channel                529.5 um (2 x 219.77 + 90)
Gap between macro pairs                    44 um
=========================================  ===============================

52% is the figure of the netlist before scan. Scan flops, the clock trees and timing
repair were estimated to add 15 to 30% of cell area, so that the placed and final layouts
would read about 57 to 58%. They are held to a ceiling of 60%.

The synthesized netlist replaces the planned cell figures. The table below gives the
outline of run r08, the frozen RTL at ``FARROW_ORDER`` 2.

=========================================  ===============================================
Item                                       Run r08
=========================================  ===============================================
Synthesized cells                          58,512
Core at 52.1%                              1,609.9 x 2,411.6 um
Die                                        1,650.40 x 2,455.61 um, 4.053 mm\ :sup:`2`
Lane stripe, 2,411.6 / 4                   602.9 um
Gap between macro pairs                    71 to 75 um
Placed cells, with scan and repair         61,838, 54.5%
Cells after the clock trees                63,462, 55.6%
Final layout                               64,885 cells, 964,675 um\ :sup:`2`, 55.89%
=========================================  ===============================================

The die lies within the 4.07 mm\ :sup:`2` goal of the sign-off limits.

Since release 1.0 the flow takes this die and core as fixed figures (``DIE_AREA`` and
``CORE_AREA`` in the flow settings), because the chip's floorplan holds the block's
abstract. A change of cell area then moves no macro, pin, spine or feed point, and the
utilization at the floorplan is reported against the planned 52% instead of setting the
core.

8.2 Regions
-----------

The floorplan follows the data flow from west to east in four horizontal lane stripes,
lane 0 at the north. The regions are listed below.

=================  ======================  =================================================================
Region             x from the core's       Contents
                   west edge (um)
=================  ======================  =================================================================
Lane strip         0 to 150                capture flops within 40 um of the lane pins, lane-domain write
                                           logic, lane clock trees
Macro column       150 to 836              per stripe the even bank on top in R0 (pins down) and the odd bank
                                           below in MX (pins up), facing a 90 um channel
Core region        836 to 1,610 (run r08)  the tap windows, ``sae_timestamp``, ``sae_dpll`` and ``sae_farrow``
                                           of each lane, ``sae_out``, ``sae_regs``, ``sae_axi_slave`` and
                                           ``sae_timebase``
=================  ======================  =================================================================

Only the lane strip is fenced, by one region for the capture flops and one for the write
logic of each lane. The core region's units are left where global placement puts them.
In run r08 the AXI slave lies at mid-height, 1,213 to 1,520 um from the die's south edge,
and the output register 1,057 to 1,526 um from its west edge, both within their port
budgets.

8.3 Channels and blockages
--------------------------

Each stripe's channel lies between its two banks, so both banks' pins face it. It holds
the read address and read data registers of both banks and the write drivers of port A.
Each read data flop should sit beside its ``B_DOUT`` pin (within 30 um in the plan),
because the pin drives it with no buffer. Global placement alone does not hold it there,
and in run r08 one such pin drove 68.49 fF against its 64 fF limit. The flow of run r09,
in progress, therefore moves each read data flop that global placement leaves more than
80 um from its pin into the channel beside the pin (Platte-SAE Design Review, finding
R17). The register rows lie next to the macro pins, and soft placement blockages cover
the rest of the channel so that the placer does not crowd its mouths. Each macro pair is
centred in its stripe. The gaps between the pairs, and the strips of about 37 um (run r08)
between the outer banks and the north and south core edges, carry hard placement
blockages and are used for routing only.

Macro positions, orientations, pins and blockages are computed from the die by query in
the floorplan script. A CI check holds them, the placed utilization, the pin sides and
the routing layers to this plan, and the die and every pin to release 1.0's committed
LEF abstract.

8.4 Spare cells
---------------

The base layers carry spare cells, so that a late change of function or timing can be
made in metal and vias alone. They stand in clusters of one mix. The mix follows the
final netlist's logic cells by function (``make cell_table``, run r20's table in
``runs/excerpts/r20_cell_functions.txt``), in which NAND, NOR, scan flops, inverters,
XOR and AND-OR-invert cells lead, and the changes that come late: a register bit, a
decode, compare or select, an inverted polarity, or a delayed or buffered net. Each
cluster holds the cells below, in two rows of about 28 um.

========================  ========================  ========================================
Role                      Cell                      Use
========================  ========================  ========================================
``flop0``                 ``sg13g2_sdfrbpq_1``      register bit, the design's scan flop
``nand0``                 ``sg13g2_nand2_1``        decode, gating
``nor0``                  ``sg13g2_nor2_1``         decode, gating
``xor0``                  ``sg13g2_xor2_1``         compare, polarity
``mux0``                  ``sg13g2_mux2_1``         select
``aoi0``                  ``sg13g2_a21oi_1``        AND-OR-invert
``oai0``                  ``sg13g2_o21ai_1``        OR-AND-invert
``inv0``                  ``sg13g2_inv_1``          polarity
``buf0``                  ``sg13g2_buf_4``          long or loaded net
``delay0``                ``sg13g2_dlygate4sd3_1``  hold delay
``tiehi0``                ``sg13g2_tiehi``          ties the flop's D and reset and the NAND
``tielo0``, ``tielo1``    ``sg13g2_tielo``          tie the other inputs, eight each
``diode0``, ``diode1``    ``sg13g2_antennanp``      antenna repair by wiring
========================  ========================  ========================================

Every input but the flop's clock and scan pins is tied by the cluster's own tie cells,
within the library's fanout limit of 8, and every output is open but the flop's ``Q``,
which the scan chains take. The flop's reset is tied inactive, its scan enable is
``scan_en``, and the spare flops are stitched into the chains like any flop (section 12), so the
scan shift simulation and the floorplan and scan check see them as ordinary chain
members. Every instance name starts with ``spare_cNNN_``, NNN being the cluster.

The clusters are placed after global placement, ahead of scan stitching and tie sharing,
and fixed there. The nodes of a staggered grid lie 100 um apart in y and 200 um apart
in x, shifted by 100 um from row to row, so every point of the core is at most 100 um
(Manhattan) from a node. A node on a macro, its halo, a blockage or a lane region moves
to the nearest free site within 50 um or is dropped, and so is a node with no register
within 100 um, since each register's nearest node has it within that distance. The
register file and the AXI slave then get a cluster at the centre of each quarter of
their cells where none lies within 50 um, each lane's write region gets one on its own
lane clock, and any ``core_clk`` or ``axi_clk`` register still more than 100 um from
every cluster gets one beside it. The 20 um left of the 120 um reach target covers
legalization. A cluster's flop takes ``core_clk`` or ``axi_clk``, whichever clocks more
registers within 100 um of it, and only the lane strips' clusters take a lane clock.
Spare flops in the channels on a lane clock pulled that lane's write branch buffer
69 um east, and the ``lane_clk0`` net then broke the antenna rule (first attempt of run
r21).
Tie sharing leaves the spare ties alone, and every spare but the flops is
``dont_touch``, so repair and buffer removal leave them as they are. The flops stay
free, because a ``dont_touch`` flop stops the tree builder and hold repair on the scan
path into it, and the spare report (``make spare_report``) fails on any cluster whose
mix differs, on an input off its cluster's ties, on a reach above 120 um and on a lane
strip without a cluster on its own clock.

9 Clock trees
=============

9.1 Core and bus clocks
-----------------------

``core_clk`` enters at the south-west corner, and its farthest registers lie about
4.0 mm of Manhattan distance away (1,610 plus 2,412 um in run r08, 3.8 mm in the plan).
The pin drives a trunk buffer just west of the macro column, and the trunk runs from it
east along the south edge, across the column, to the driver at the foot of the spine. A
vertical spine on TopMetal1 then climbs to the four stripe taps, one at each stripe's
centre. The spine is one net driven from its base, so the four taps see nearly the same
delay. The trunk and spine nets carry a double-width, double-space rule, and route guides
hold the trunk to Metal5 and the spine to TopMetal1. The spine lies in the first gap
between TopMetal1 supply straps east of the macro column, at x = 886 um from the die's
west edge in run r08. Each tap drives a register tree root 15 um east of it, and the tree
builder works below that root and reaches the core region and the channel registers of
its stripe.

Each stripe tap also drives one buffer in the channel that feeds both ``B_CLK`` pins of
the stripe, so the macros are clocked about 1.0 ns before the registers (1.02 ns at the
slow corner in run r08). This is the early macro clock that section 11.1 allows for the
read path, and it also shortens the
hold repair of section 11.2, since the read port inputs are launched after the macro's
edge. ``B_CLK`` slew is held at or below 0.15 ns because the read port hold grows with
it. Clock gates whose registers span two stripes are copied, one for each stripe, so
that every gated branch hangs from one tap. After the tree is built, each group of
registers is padded with buffers to the latest group's mean. Before that padding, every
tree buffer any of whose loads reads more than 0.19 ns of slew at the slow corner on the
tree's estimate takes the next drive strength, since routing adds about 14% to the
estimate and sign-off holds clock pins to 150 ps at the typical corner (about 0.25 ns
at the slow one). After it, any register or macro clock pin still over 0.21 ns gets a
buffer of its own, and the clock network is then held so that timing repair does not
resize or remove its buffers.

``axi_clk`` has a trunk of its own beside ``core_clk``'s, and a spine of its own 8 um
east of ``core_clk``'s, at x = 894 um in run r08, to one tap at the AXI slave's mean
height. The constraints give ``axi_clk`` a source latency of 0.30 ns, the middle of its
window (section 2.1). Its arrival at the AXI registers, that latency included, is held
within 0.1 ns of ``core_clk``'s mean arrival at the slow corner by pad buffers ahead of
the tap, so its tree is about 0.3 ns shorter than ``core_clk``'s. The window is thus
centred on the core registers, and each direction between the two clocks gives up half
its width. At the fast corner the tree's delays shrink and the source latency does not,
so the AXI registers then arrive later than the core mean by about half that latency,
and hold at that corner is timed with it. Skew is measured over the registers of both
clocks together, with the source latency included. The output registers' arrivals are
held within 0.3 ns of their mean, because the output budget counts from that mean
(0.056 ns of spread at the slow corner after the tree stage of run r08).

9.2 Lane clocks
---------------

Each ``lane_clkN`` pin sits in the middle of its lane's pin group. One short branch feeds
the capture flops, a second branch feeds the write logic and the two ``A_CLK`` pins,
and a third the lane's reset synchronizer.
The falling-edge flops share the branch through one inverter. The lane-side macro inputs
are launched from falling-edge flops, half a lane cycle (12.5 ns) before the write edge,
so their 1.03 ns hold is met by construction.

9.3 Budgets
-----------

The insertion and skew budgets of the trees are listed below against the specification's
limits.

The last column gives the figures of the clock and capture reports of run r08 at the
slow corner, on the sign-off parasitics.

===========================================  ============  ========  =========  ==========
Figure                                       Planned       Limit     Margin     Run r08
===========================================  ============  ========  =========  ==========
core_clk insertion, pin to stripe taps       1.2 ns
core_clk insertion, below a tap with gate    1.2 ns
core_clk insertion, total                    2.4 ns        2.7 ns    0.3 ns     1.919 ns
axi_clk arrival against core_clk mean        0.1 ns                             +0.049 ns
Skew of core_clk and axi_clk together        0.5 ns        0.6 ns    0.1 ns     0.414 ns
Lane clock insertion                         under 1.5 ns  2.7 ns    1.2 ns     1.405 ns
Lane clock skew over the capture flops       0.2 ns        0.5 ns    0.3 ns     0.122 ns
===========================================  ============  ========  =========  ==========

Every tree obeys the library's fanout limit of 8. The project's own scripts measure
insertion, skew and port-to-flop spread per clock at both corners, from the port to the
clock pins at each corner's delays, without the OCV derate that the timing checks add.
Means and skews count from each clock's edge at its source, so ``axi_clk``'s 0.30 ns
source latency enters its mean and the skew of both clocks together, and insertion
counts from the port without it. Run r08 timed the two clocks with aligned edges, so its
``axi_clk`` figures carry no source latency.

9.4 Clock gates
---------------

Most registers of the core domain load far less often than every edge, so each group
with a common load enable runs on a clock of its own behind an ``sae_clock_gate``. The
gated registers have no load multiplexer, and the gate's enable is exactly the group's
load condition, or a wider one where the group keeps a load enable of its own. The
table below lists the groups. Widths are per lane, except for the register file's
global groups and the output register.

==============================  ==========================================  =========  ====================================
Group                           Enable                                      Bits       Edges
==============================  ==========================================  =========  ====================================
Lane configuration              lane register write                         78         bus writes
Pair record                     ``pair_loaded``                             74         one edge a pair
Sync record                     ``sync_loaded``                             32         one edge a sync event
Steering record                 ``steer_loaded``                            16         one edge a pair
Dropped marker count            ``marker_dropped_event``                    16         dropped markers
Global configuration            global register write                       32         bus writes
Sync event count                ``sync_event``                              69         one edge a sync event
Read response                   request toggle changed                      33         one edge a bus access
Marker hold and event phase     request toggle changed, or ``sync_event``   43         marker and sync events
Marker phase                    ``capture_delayed``                         50         one edge a marker
Sync phase                      ``sync_delayed``                            40         one edge a sync event
Steering edge 0                 ``pair_stamped``                            130        one edge a pair
Steering edge 1                 ``pair_registered``                         40         one edge a pair
Correction and integrator       ``pair_loaded``                             69         one edge a pair
Read data                       read issued at the edge before              64         one edge a read
Tap window and set phase        a word or the phase loads                   110        set and reload edges
Resampler level n               set strobe delayed by n - 1 or n            16 to 103  16 of 23 edges (the last: 8)
Output register                 ``sample_valid``                            128        8 of 23 edges
==============================  ==========================================  =========  ====================================

The resampler has no load enable. Each of its levels takes beam 0 and beam 1 of a set
on two edges in a row, one edge after the level before it, so each level has a gate of
its own whose enable follows the set strobe through the pipeline. The steering pipeline
of section 4.2 keeps its edges, because every gate on the pair path opens at exactly the
edge at which its group loaded before. The phase accumulator is written every edge and
has no gate.

Each gate's test enable is ``scan_en``. During a shift every gate is open, and in the
capture cycle of a scan test, with ``scan_en`` at 0, each gate follows its functional
enable. The capture therefore also tests the enable logic, which alone holds a gated
register. ``test_mode`` would keep every gate open in the capture too, and leave that
logic untested. The gates of groups with a reset also open while the core reset is
asserted, so that those registers take their reset values at a clock edge as the
ungated ones do.

The tree builder does not buffer the tap nets, and the library's fanout limit of 8
holds on clock nets, so the gates of a stripe hang on feed buffers of eight gates each,
driven by the stripe's tap. Each gate sits at the centre of its registers, and a gate
whose registers span two stripes is copied into each of them (section 9.1).

9.5 Spare flop clocks
---------------------

A spare flop can serve a change in metal only if its clock is already in the base
layers, since every leaf of the tree drives the library's limit of 8 sinks. The spare
flops are therefore sinks of their domain's tree, not flops behind spare clock gates. A
spare gate would need the same clock wiring to its own pin, a feed buffer level of its
own on each stripe tap (the tap drives its register root, up to five gate feeds and the
read feed), and balancing against the other gated groups, and would add its delay to
the flops behind it.

In the stripe's register tree the spare flops, then a pair every 100 to 200 um across
the stripe, doubled the leaf clusters (36 to 70 in stripe 0) and added two levels, which
made that tree 0.67 ns later and every other group with it after balancing (first
attempt of run r21). Each stripe's spare flops therefore hang on a root of their own,
``core_clk_sparesN``, driven by the tap beside the register root, and form a balance
group of their own. The tree builder places a spare leaf's buffer at its tree's node,
up to 700 um from its flops, so each spare leaf is split by location before the
balance: its flops are grouped within 120 um, the buffer moves to the first group and
each other group gets a copy on the same input net. Every spare flop keeps the depth of
its tree, and none needs a buffer of its own, which had made the spare flops the latest
registers (0.808 ns of skew in run r24, 0.522 ns with the split in run r26). The
``axi_clk`` and lane spare flops join their domain's register
trees, which they change little. With two flops a cluster, the spare flops and their
trees took 4.58 mW (55.67 mW against 51.09 mW in run r21, 1.61 mW in the flops and
2.90 mW in the clock tree), over the 55.0 mW budget, so each cluster holds one flop.
The cost of this choice in clock power and skew is given in ``runs/r21_spare_cells.rst``.

10 Power grid
=============

TopMetal2 belongs to the chip's straps, so the block's grid ends on TopMetal1. The
block's supply pins are vertical TopMetal1 straps of ``VDD`` and ``VSS``, 5.0 um wide,
over the whole die height. The pattern repeats every 60 um, with each ``VDD`` strap 30 um
east of a ``VSS`` strap, which gives 27 straps of each net in run r08. Via stacks through
Metal2 to Metal5 join them to the 0.44 um Metal1 rails of the standard-cell rows. Over each
macro, Metal5 straps 2.0 um wide at a 20 um pitch cross the macro's Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` stripes and connect them, ``VDDARRAY!`` to ``VDD``. The 25 um
gaps between the straps leave room for the clock spines of section 9.1.

The static drop limit is 3% per rail. It is judged at the power of the sustained
workload, with the feed points at the crossings of the block's straps with the chip's
TopMetal2 straps, and not over the whole length of the block's straps. The chip's strap
pitch is not known yet. The plan assumes horizontal TopMetal2 straps with one ``VDD``
and one ``VSS`` strap in every 100 um of height, ``VDD`` first at 50 um from the south
edge of the core and ``VSS`` midway between the ``VDD`` straps, which gives 648 feed
points on each net in run r08. Chip integration must confirm this pitch, because a
coarser pitch raises the block's drop. Run r08 reads 0.039% on ``VSS`` and 0.036% on
``VDD`` at 72.59 mW. Both are estimates, because the power is taken at the typical corner
alone and the macros enter only through their Liberty power tables and LEF abstracts.

11 Timing budgets
=================

11.1 Macro read path
--------------------

The read of a macro binds the ``core_clk`` budget. The arithmetic is shown below for the
slow corner.

==========================================  ===========
Item                                        Time
==========================================  ===========
core_clk period                             8.695 ns
Setup uncertainty                           -0.261 ns
Clock to ``B_DOUT``, 6.70 ns x 1.05         -7.035 ns
Left for wire and capture flop              1.40 ns
Capture flop setup, about                   -0.34 ns
Left for wire and clock skew                1.06 ns
==========================================  ===========

``B_DOUT`` therefore loads exactly one flop, with no logic between them, and the flop sits
beside the pin (section 8.3). The macro clock pins are clocked early by the tree of
section 9.1, and run r08 meets setup on every path at the slow corner, these included.

11.2 Read port hold
-------------------

Every port B input holds longer than the clock-to-output of its launching flop at the
slow corner. ``B_ADDR`` holds 0.92 to 1.06 ns at a realistic clock slew, and ``B_REN``
and ``B_MEN`` about 0.5 ns, against about 0.35 ns of clock-to-output, which gives a hold
slack of about -0.22 ns on the enables. All 88 port B inputs (eleven on each of eight
macros) are therefore repaired with delay cells of about 0.7 ns each, judged with the
hold table at the built tree's slew. The channel's register rows leave room for about 90
delay chains. Run r08 meets hold at the slow corner with +0.246 ns, the read ports
included, with ``B_CLK`` slew at most 0.054 ns.

11.3 Core and bus paths
-----------------------

The accumulator's add, its correction select and the path to the read address register
take at most 5.5 ns, which leaves about 2.9 ns of the 8.434 ns for the wire into the
channel. The Farrow has one multiply-add per pipeline stage. The output registers have
4.93 ns (8.695 less 0.261 less 3.5) for their clock-to-output and the wire to the east
pins. AXI inputs and outputs have 9.87 ns (17.39 less 0.522 less 7.0) inside the block.

Synthesis maps for area, and it relaxes any logic of a module that is faster than the
module's slowest path, so a wide add inside a large module becomes a ripple chain. The
time stamper's wide sums are therefore adders kept whole as modules of their own
(``sae_add`` with a single segment), the three-operand ones after one carry-save level.
The accumulator's add, the tightest, is a carry-select adder after one carry-save level.
Its 8-bit segments and the lookahead carries between them are modules of their own, so
that the carry out of the lowest segment passes one and-or gate to each segment's
select. Every input of the accumulator's add comes from a flop beside it: the
integrator's limit flags are registered with the integrator, and each lane keeps its own
copy of the issue strobe. The loop filter also keeps its own copy of KI, loaded from the
register file's next value, for its shifter. At edge 1 the three candidate errors for the
three ranges of y are formed side by side and selected by y's range. The register file
decodes each lane's registers in that lane's own module, so that no decoded enable
crosses the block.

11.4 Lane inputs
----------------

Lane data is valid from 4.0 ns before to 4.0 ns after each lane clock edge, which is an
input delay of 4.0 ns minimum and 8.5 ns maximum, and each edge captures 12.5 ns after
the previous one. With matched clock and data delays from the pins to the capture
flops, the setup margin is 12.5 less 8.5, less the 0.75 ns uncertainty and about 0.34 ns
of scan flop setup, or about 2.9 ns. The hold margin is 4.0 ns less the 0.05 ns
uncertainty plus about 0.23 ns of negative flop hold, or about 4.2 ns. A clock insertion
larger than the data delay moves margin from hold to setup, and a smaller one moves it
back. Both stay positive while the two differ by less than 2.9 ns. On the worst lane
edge at the slow corner, run r08 reads +3.072 ns of setup and +3.543 ns of hold, with
0.243 ns of data spread.

11.5 Crossings
--------------

Every path between a lane clock and ``core_clk`` is bounded by
``set_max_delay -ignore_clock_latency 8.0`` with ``set_false_path -hold`` on the same
paths. 8.0 ns lies below the shortest period at either end, the 8.695 ns of
``core_clk``. Every bit of the Gray pointer therefore arrives within one core cycle, so
the synchronizer never sees two bits changing together. The held marker address is
settled long before the core captures it, which is at least two core cycles after the
toggle that announces it. Hold is not meaningful between asynchronous clocks, so it is
cut on the same paths.

``sync_in`` is bounded by 8.0 ns from its pin into every register. The resets are bounded
by their time outside plus the same 8.0 ns, 11.0 ns from ``core_rst_n`` and 15.0 ns from
``axi_rst_n``, both counted from the ``axi_clk`` edge of their input delays. None of the
three has a hold check into registers, because every synchronizer takes any arrival.
Each timing exception has its reason written beside it in the constraints.

11.6 Margins
------------

The main margins of the plan are derived below, in ns where no unit is given.

=========================================  ===========================================  ===========
Figure                                     Derivation                                   Margin
=========================================  ===========================================  ===========
Macro read path, wire and capture flop     8.695 - 0.261 - 6.70 x 1.05                  1.40 ns
Accumulator to read address register       8.695 - 0.261 - 5.5                          2.9 ns
Lane input setup                           12.5 - 8.5 - 0.75 - 0.34                     2.9 ns
Lane input hold                            4.0 - 0.05 + 0.23                            4.2 ns
Crossing bound against core_clk period     8.695 - 8.0                                  0.7 ns
core_clk insertion                         2.7 - (1.2 + 1.2)                            0.3 ns
core_clk and axi_clk skew                  0.6 - 0.5                                    0.1 ns
axi_clk window against the divider         0.13 - 0.10 and 0.50 - 0.47                  0.03 ns
Paths between core_clk and axi_clk         (0.50 - 0.10) / 2 more uncertainty           0.20 ns less
Lane clock skew over the capture flops     0.5 - 0.2                                    0.3 ns
Steering latency                           6 - 5                                        1 cycle
Throughput                                 2.875 - 23 / 8                               none
Utilization, final                         60% - 55.89% (run r08)                       4.1%
=========================================  ===========================================  ===========

The throughput has no margin, because the 23-cycle pattern issues 8 sets, which is
exactly 40 MHz at 115 MHz.

12 Scan and test
================

Every flop is scanned, in nine chains that never mix clocks. The chains are listed below.

=========  ===================  =====================================
Chains     Clock                Flops
=========  ===================  =====================================
0 to 3     ``core_clk``         core domain, register file included
4          ``axi_clk``          AXI slave
5 to 8     ``lane_clk0`` to 3   lane domains 0 to 3
=========  ===================  =====================================

Falling-edge flops come first in their lane's chain. Behind a rising-edge flop, a
falling-edge flop would copy its neighbour's bit half a cycle later, and the two could
not be loaded independently. No chain ends on the first stage of a synchronizer, so that
stage drives only its second stage and keeps its whole resolution time, nor on a flop
that drives a port. The scan ports stand in the RTL with ``scan_out`` tied low, and the
flow stitches the chains by location after global placement. The core flops are split
into chains 0 to 3 by x, a quarter each, and every chain runs out from the south edge and
back, since its scan pins lie there. In run r08 chains 0 to 3 hold 1,481, 1,481, 1,481 and
1,479 flops, chain 4 holds 93 and chains 5 to 8 hold 139 each. The macros are not part of
the chains.

13 Verification
===============

A bit-exact reference model of the lane slice, covering the ring, the loop and the
Farrow, precedes the RTL. The self-checking top-level testbench is written from the
Platte-SAE Interface Specification, independently of the RTL. Its sustained workload
(``+test=workload``) runs four lanes whose clocks wander in phase, with sync pulses and
markers. It prints ``FIGURE core_cycles_per_set`` over a whole number of 23-cycle
patterns and ``FIGURE steer_cycles`` as the longest steering latency seen, and it gives
the activity for power. Further runs cover each reset alone in mid-traffic and at its
minimum length, the first access after each reset, AXI accesses that meet on one
register, ring underrun and overrun, lane disable, loss of markers and re-seek. A second
bench (``tests/bench/sae_integrator_tb.sv``) takes every lane's integrator to each of
its limits at KI = 0, holds it there at KI = 31 over two pairs whose errors point away
from the limit, releases it at KI = 13 and clears it by a seek. It then holds every lane
a few steps above the low limit at KI = 31 while an error of about -20 samples would take
the sum below it, where a low-limit flag that loaded at KI = 31 would set. After every pair it
holds FREQUENCY to section 6.4 of the Platte-SAE Interface Specification. Sign-off
counts it for the mutants and coverage checks, and not at a release. A scan shift
simulation flushes every chain, and a four-state simulation in Icarus shows that no
control output is unknown after reset.
