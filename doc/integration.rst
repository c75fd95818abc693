.. ============================================================================
.. integration.rst  What chip integration needs from the block
.. ============================================================================

=============================
Platte-SAE Integration Notes
=============================

1 Block
=======

Platte-SAE (top module ``platte_sae``) aligns four forwarded-clock sample lanes of two
16-bit beams each at 40 MSPS to the chip's sync pulse, and delivers the eight streams as
one aligned set on a 128-bit registered output. It is a flat hard block in IHP SG13G2,
clocked at 115 MHz, with eight two-port SRAM macros inside. The Platte-SAE Interface
Specification gives its ports and registers, and the Platte-SAE Design Plan gives its
floorplan, clocking and budgets. These notes collect what the chip needs to place,
connect, supply, test and start the block.

2 Hand-off views
================

``make views`` builds the views below into ``build/views/`` from the routed database, with
the parasitics of sign-off's own extraction of that database, and ``make signoff`` runs it
ahead of the sign-off run. The small views are committed in ``views/`` of the repository:
the LEF abstract ``platte_sae.lef``, the Liberty models ``platte_sae_slow.lib`` and
``platte_sae_fast.lib``, and the constraints of each mode in one file,
``platte_sae_func.sdc`` and ``platte_sae_shift.sdc``. The sign-off run holds each
committed view equal to the one just built, with Liberty figures within 1% or 0.5 ps.
The committed views are those of run r17 (release 1.1), and ``make views-update`` replaces them with
the views just built when the design changes.
The GDS (``platte_sae.gds``), the netlist (``platte_sae.v``) and the SPEF files
(``platte_sae_slow.spef`` and ``platte_sae_fast.spef``) are not committed. They come from
``make views``, and the Platte-SAE Release Notes give the SHA-256 of each. Each
Liberty model is written in an OpenROAD session with only its own corner loaded, from the
functional constraints with their driving cells and output load left out, so that no arc
carries a port driver and no output table counts a load that the chip adds again. Each
input is held at the slew that its constraint driver gives into the routed pin, since
the model keeps one setup and hold value per arc. The writer keeps only the late path of
each output, so a lowered copy of the arc, conditioned on ``axi_rst_n``, carries the
block's own minimum clock-to-output where that is smaller (the five AXI ready and valid
outputs). ``make views`` then reads both models, the netlist and both SPEF files in
OpenSTA, and the abstract and the GDS in KLayout, and fails on any read error or on a
signal pin of the abstract without its label in the GDS.

``make views`` also times both models against the routed netlist with the sign-off
parasitics, port by port, and fails where an arc differs by more than 20 ps. The table
below gives, for each interface, the largest setup, hold and maximum clock-to-output and
the smallest minimum clock-to-output over its ports, from the views of run r17 (1,546
arcs, all within 20 ps). The model and block columns are each taken on their own.
Times are in ns from the clock's edge at its pin, without derates, with inputs at their
drivers' slews and outputs at 10 fF. The full table is written to
``build/views/port_timing.txt``, and the copy of run r17 is in the project's run records
(``runs/excerpts/r17_port_timing.txt``).

================  ======================  =================  =================
Interface         Arc                     Model, slow/fast   Block, slow/fast
================  ======================  =================  =================
Lane inputs       setup, worst lane       0.175 / 0.039      0.174 / 0.036
Lane inputs       hold, worst lane        0.309 / 0.149      0.312 / 0.152
AXI write inputs  setup                   1.250 / 0.372      1.249 / 0.371
AXI write inputs  hold                    0.918 / 0.425      0.918 / 0.425
AXI read inputs   setup                   0.890 / 0.218      0.889 / 0.218
AXI read inputs   hold                    0.735 / 0.345      0.736 / 0.345
AXI outputs       clock to output, max    3.989 / 1.637      3.990 / 1.638
AXI outputs       clock to output, min    3.131 / 1.309      3.132 / 1.309
``out_data``      clock to output, max    3.407 / 1.389      3.408 / 1.390
``out_data``      clock to output, min    2.541 / 1.073      2.542 / 1.074
================  ======================  =================  =================

======================  ==========================================================================
View                    Contents
======================  ==========================================================================
GDS                     the routed block with its cells and macros merged
LEF                     abstract with signal pins on four sides, supply pins on TopMetal1 and
                        obstructions up to TopMetal1
Liberty, slow           ``slow_1p08V_125C``, timing at the pins, for setup and hold
Liberty, fast           ``fast_1p32V_m40C``, timing at the pins, for hold
Netlist                 gate-level Verilog of the routed block, scan chains stitched
SPEF                    extracted parasitics, maximum RC for the slow corner and minimum RC for
                        the fast corner
SDC, ``func``           functional mode, all six clocks, port budgets, crossing bounds
SDC, ``shift``          scan shift mode, all clocks at 25 MHz, ``scan_en`` and ``test_mode`` at 1
Capture report          per lane and corner, the slack of each clock edge at the capture flops,
                        the port-to-flop data delay spread and the capture clock skew
======================  ==========================================================================

3 Outline and pins
==================

The outline is a 1.5:1 rectangle with its long edges west and east. It is fixed at
release 1.0's figures, so a later change of the block's cell area moves no pin. The die
of run r08 is 1,650.40 um wide and 2,455.61 um tall, and its core of 1,609.9 by
2,411.6 um starts 20.16 um from the west edge and 22.68 um from the south edge. The
committed LEF abstract gives the outline and every pin exactly, and the CI floorplan check
holds the placed block to it. The block routes signals on
Metal1 to TopMetal1 and leaves TopMetal2 free for the chip.

The pins are placed by side as listed below. The order within each side is given in the
Platte-SAE Design Plan, section 7.2.

======  ====  ================================================================================
Side    Pins  Ports, in order
======  ====  ================================================================================
West    72    lanes 0 to 3 from north to south, each lane north to south
              ``lane_dataN[15]`` to ``[8]``, ``lane_clkN``, ``lane_markerN``,
              ``lane_dataN[7]`` to ``[0]``
East    129   lanes 0 to 3 from north to south, each lane ``out_data[32N+31]`` to
              ``[32N]``, and ``out_strobe`` alone between lanes 1 and 2
North   114   from west to east ``axi_rst_n``, the write address, write data, write
              response, read address and read data channels, each in the order of the
              port list with buses from their highest bit, and ``sync_in``
South   23    from the west corner ``core_clk``, ``axi_clk``, ``core_rst_n``, ``scan_en``,
              ``test_mode``, ``scan_in[8]`` to ``[0]``, ``scan_out[8]`` to ``[0]``
======  ====  ================================================================================

The west and east pins are on Metal3 and the north and south pins on Metal2. The pitch is
10.08 um on the west, east and south edges and 5.28 um on the north edge. The positions
of run r08 are listed below, in um from the die's south-west corner.

==========================================  ==================================================
Pins                                        Position
==========================================  ==================================================
Lane 0 to 3 groups, west and east           centred at y = 2,132.76, 1,530.06, 926.94 and
                                            324.24, the pin centres of a group spanning
                                            171.36 um on the west and 312.48 um on the east
``out_strobe``                              y = 1,228.50, the middle of the core
North pins                                  x = 949.44 (``axi_rst_n``) to 1,546.08
                                            (``sync_in``)
South pins                                  x = 20.16 (``core_clk``) to 241.92 (``scan_out[0]``)
==========================================  ==================================================

The west pins follow the pad ring's order of the lane pads, so the lane wiring needs no
crossings. The block's own constraints time every input with an ``sg13g2_buf_4`` driver, every clock
input with an ``sg13g2_buf_8`` driver, and every output with a 10 fF load. The Liberty
models carry no driver: their tables give the timing at each input slew and output load,
so the chip times the block with its own drivers and loads.

The signed-off GDS carries no fill. ``make fill`` writes a filled copy beside it
(``build/flow/final/6_filled.gds``) for the chip's fill step, and ``make checks`` holds
that copy to the GDS. The copy has fill in the top cell, on the kit's filler datatype
(22) of Activ, GatPoly and Metal1 to TopMetal1, within the abstract's obstructions. The
fill keeps off the macro outlines, and the Activ and GatPoly fill keeps 1.1 um from
every cell. TopMetal2 carries no shape, since the chip's straps run there. The kit's
density rules give the figures below on the filled copy of run r17's GDS (run r19),
with the whole die as the chip area. Every global and 800 um window rule passes except
the global TopMetal2 minimum (TM2.c), which only the chip's straps and the chip's own
fill over the block can meet.

==========  =========  =========  =============
Layer       Unfilled   Filled     Global limit
==========  =========  =========  =============
Activ       32.11%     36.56%     35% to 55%
GatPoly     21.46%     21.55%     at least 15%
Metal1      25.59%     37.49%     35% to 60%
Metal2      16.93%     37.01%     35% to 60%
Metal3      19.68%     39.88%     35% to 60%
Metal4      18.87%     43.29%     35% to 60%
Metal5       8.29%     41.87%     35% to 60%
TopMetal1   17.34%     33.56%     25% to 70%
TopMetal2    0.00%      0.00%     25% to 70%
==========  =========  =========  =============

4 Clocks at the boundary
========================

``core_clk`` comes from the chip's clock pad and enters at the south-west corner.
``axi_clk`` is ``core_clk`` divided by two at that pad and enters on the pin beside it.
At the two pins, each rising edge of ``axi_clk`` must follow the rising edge of
``core_clk`` that it is divided from by at least 0.10 ns and at most 0.50 ns. The rule
holds in both modes and at every corner, with the chip's own on-chip variation
included. The paths between the two clocks lie inside the block, and the Liberty models
give the two clock pins only their clock-tree arcs, so the chip's timing of the models
does not see them. The chip must therefore check the rule on its own clock network.

The block's timing covers the whole window. Its constraints define each clock at
its own pin (8.695 ns and 17.39 ns, both rising at 0), give ``axi_clk`` a source latency
of 0.30 ns, the window's middle, and add half the window's width, 0.20 ns, to the setup
and hold uncertainty of every path between the two clocks in both directions. The
block's clock tree brings the ``axi_clk`` registers, that latency included, to
``core_clk``'s mean arrival at the slow corner, so each direction gives up 0.20 ns there.
Paths within ``axi_clk`` and the AXI port budgets move with the clock and keep its own
uncertainty.

The window is derived from a divider of the kind that the chip places at its clock pad:
an ``sg13g2_dfrbp_1`` clocked from the net that feeds ``core_clk``'s pin buffer, with
its output through an ``sg13g2_buf_8`` like that buffer. The table below gives the delays
of the two branches from the kit's Liberty in OpenSTA, at a clock slew of 0.15 ns, with
both buffers driving 50 fF and the flop's output carrying the buffer and 0 to 10 fF of
wire. Times are in ns.

=====================  ===============  ==============  ===============  ==============
Corner                 Flop clock to Q  axi_clk buffer  core_clk buffer  Difference
=====================  ===============  ==============  ===============  ==============
slow, 1.08 V, 125 C    0.390 to 0.431   0.144 to 0.172  0.181            0.353 to 0.423
fast, 1.32 V, -40 C    0.185 to 0.202   0.059 to 0.068  0.096            0.147 to 0.173
=====================  ===============  ==============  ===============  ==============

The difference barely moves with the clock slew (0.05 to 0.30 ns) or the pin load (20 to
100 fF), since both branches see them alike. With the 5% derates of the block's own
constraints applied late to one branch and early to the other, the difference spans 0.13
to 0.47 ns over those slews and loads, which leaves 0.03 ns at each end of the window. A
divider with more wire on its output, or with other cells, must be checked against the
window in the chip's timing.

Each ``lane_clkN`` is forwarded by its board with its data. The data window of the
specification, valid from 4.0 ns before to 4.0 ns after every edge, applies at the
block's pins. The chip's wiring from the lane pads to the block must therefore keep each
lane's clock and data matched, so that the window seen at the pads still holds at the
pins.

``sync_in`` is asynchronous. It is taken through a two-stage synchronizer on
``core_clk``, and its rising edge is the sync event. It must stay high and stay low for
at least two ``core_clk`` cycles (17.4 ns) each time, because a shorter level can be
missed by the synchronizer. The resets are covered in section 5.

In scan shift mode every clock runs at 25 MHz.

The budgets of the lane, output and AXI ports are the specification's and are given in
the Platte-SAE Interface Specification, section 2.3. The block's constraints add the
budgets below for the ports that the specification leaves out. Every port delay counts
from the mean clock arrival at the block's registers, except on the lane inputs in
functional mode, which count from the pins.

==============================  ======  =========  ==================================================
Ports                           Mode    Clock      Delay (ns)
==============================  ======  =========  ==================================================
``core_rst_n``                  both    axi_clk    input, 3.0 maximum
``axi_rst_n``                   both    axi_clk    input, 7.0 maximum
``sync_in``                     both    core_clk   0.0, with 8.0 from the pin into registers
``scan_in``, ``scan_out``       shift   own chain  input and output, 16.0 (40% of 40 ns)
``scan_in``, ``scan_out``       func    own chain  input and output, 20% of the chain's period
==============================  ======  =========  ==================================================

5 Resets
========

Both resets reach the block's state only through synchronizers. ``core_rst_n`` is
asserted at once and released through a synchronizer in each domain. ``axi_rst_n``
reaches the slave's state through a synchronizer that asserts and releases on
``axi_clk`` edges. Each reset also gates AXI outputs without a register between: both
gate the ready outputs, and ``axi_rst_n`` gates the valid outputs. These paths from the
pins to the north outputs are timed against ``axi_clk``, with ``core_rst_n`` arriving at
most 3.0 ns and ``axi_rst_n`` at most 7.0 ns after a rising edge of ``axi_clk`` (section
4). The chip must therefore assert ``core_rst_n`` from a flop on the ``core_clk`` edges
that rising edges of ``axi_clk`` are divided from, and the bus master must drive
``axi_rst_n`` like its other AXI outputs. Each reset must fall within its budget after a
rising edge of ``axi_clk``, and it may rise at any time, because only the synchronizers
act on the rise. A reset that falls later in the cycle can make the master count a write
that the slave drops, so that the bus waits for BVALID for ever, or make the slave answer
SLVERR to a write that the master never made (Platte-SAE Interface Specification,
section 3.1).

The minimum low times below are those of the Platte-SAE Interface Specification, section
3.1, and they hold with every clock running.

===============  ===========  ========================================================================
Reset            Minimum low  Effect
===============  ===========  ========================================================================
``core_rst_n``   150 ns       resets the core domain, the register file and all four lane domains.
                              The AXI ready outputs fall at once, and a transfer in flight is
                              answered SLVERR. A transfer that waits through the reset sees its
                              ready rise just after the fourth rising edge of ``axi_clk`` after
                              ``core_rst_n`` rises, with the one exception given in the
                              Platte-SAE Interface Specification, section 3.1.
``axi_rst_n``    60 ns        resets the AXI slave only. Registers, lanes, lock and output are
                              untouched. The ready and valid outputs fall at once.
===============  ===========  ========================================================================

The two resets can be asserted alone or together, in any order and in the middle of
traffic. The AXI ports accept nothing while ``axi_rst_n`` is low, nor until the slave has
seen ``core_rst_n`` high. The bus master only has to wait for the ready outputs. A lane
whose clock does not run during ``core_rst_n`` stays in reset. Its NO_CLOCK bit reports
it once it is enabled, and the other lanes work normally.

6 Power
=======

The block's supply pins are 27 ``VDD`` and 27 ``VSS`` straps on TopMetal1, 5.0 um wide and
upright over the whole height of the die. The pattern repeats every 60 um, with each
``VDD`` strap 30 um east of a ``VSS`` strap, and in run r08 the first ``VSS`` and ``VDD``
straps are centred 35.16 and 65.16 um from the die's west edge. The chip's horizontal
TopMetal2 straps cross them and connect to them at the crossings. Inside the block, via
stacks join the straps to the Metal1 rails of the cell rows, and Metal5 straps 2.0 um wide
at a 20 um pitch join them to the macros' Metal4 supply pins.

The static drop limit of 3% per rail is the block's share of the chip's drop. It is
judged with the block fed at the crossings with an assumed chip strap pitch: one ``VDD``
and one ``VSS`` strap on TopMetal2 in every 100 um of height, ``VDD`` first at 50 um from
the south edge of the core and ``VSS`` midway between the ``VDD`` straps. The sign-off
configuration takes these crossings as its feed points, one for each crossing with a
TopMetal1 strap of the same net. Integration must confirm this pitch, because a coarser one
raises the block's drop. The drops of the chip and the block add, so the chip must keep
its own drop from the pads to the crossings within its own share and leave the block its
3%.

With these feed points, 648 on each net, run r16 gives a static drop of at most 0.040%
at the 51.12 mW of the sustained workload with clock gating (run r15: 0.039% on ``VSS``
and 0.037% on ``VDD`` at 73.05 mW). The figures are
estimates, because the power is taken at the typical corner alone and the SRAMs enter
only through their Liberty power tables and LEF abstracts.

7 Scan
======

Every flop of the block is scanned, in nine chains that never mix clocks. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, as listed below.

===========  ==================================  ==========================
Chains       Clock                               Domain
===========  ==================================  ==========================
0 to 3       ``core_clk``                        core and register file
4            ``axi_clk``                         AXI slave
5 to 8       ``lane_clk0`` to ``lane_clk3``      lanes 0 to 3
===========  ==================================  ==========================

To shift, ``scan_en`` and ``test_mode`` are held at 1, and all six clocks run at 25 MHz,
each chain on its own clock. ``test_mode`` bypasses the reset synchronizers, opens every
clock gate and keeps the lane enable bits out of the lane resets. In functional mode both
pins are held at 0. In run r08 chains 0 to 3 hold 1,481, 1,481, 1,481 and 1,479 flops,
chain 4 holds 93 and chains 5 to 8 hold 139 each. The SRAM macros are not in the chains,
and their BIST pins are tied inactive inside the block.

8 Software start-up
===================

The register names below are those of the Platte-SAE Interface Specification, section
7. The start-up sequence is as follows:

1. Run all clocks. Hold ``core_rst_n`` and ``axi_rst_n`` low for at least their minimum
   times, then release them.
2. Read ID. Bits 31 to 8 read 0x5AE100, and bits 3 to 0 give ``FARROW_ORDER``.
3. Program PAIR_WINDOW and GUARD, and for each lane in use LOOP, OFFSET and DELAY.
   DELAY stays 0 until step 6. OFFSET at its reset value keeps the read point about
   half the ring behind the write pointer.
4. Set the bits of the lanes in use in CONTROL.
5. Wait until STATUS shows each enabled lane LIVE. A lane that sets NO_CLOCK in
   LANE_STATUS has no running clock.
6. With sync pulses and markers running, each lane seeks on its first pair and sets
   SEEKED. Write each board's latency in whole samples, from its sampling of a word's
   beam 0 to that word's rising edge at the lane pins, into DELAY bits 25 to 16, with
   bits 15 to 0 at 0. A write of SEEK in COMMAND makes the next pair take the new DELAY
   at once. ARRIVAL, read over several pairs, is steady to within one ``core_clk``
   cycle (0.35 sample) and gives the latency plus the board's sampling phase after the
   pulse. Where its fraction lies between 0.35 and 0.65, its integer part must equal
   the latency, which checks the board and its lane. Nearer a whole sample ARRIVAL cannot
   tell the latency from the one below it (Platte-SAE Interface Specification, section
   6.7).
7. Wait until STATUS shows each enabled lane LOCKED, then clear the sticky bits of
   LANE_STATUS by writing 1 to bits 14 to 8.

Sync pulses must be further apart than every lane's marker arrival (ARRIVAL). Each lane
keeps one unpaired sync event, so a marker that arrives after the next sync event is
paired with that one, and the lane aligns a sync period off.

In operation, LOCKED and the sticky bits of LANE_STATUS show the state of each lane.
LOCK_LOST shows a lost lock. UNDERRUN and OVERRUN show a read window that came within
GUARD of the write pointer, which OFFSET corrects. MARKER_UNMATCHED and MARKER_MISSED show
markers that fell outside the pairing window, which PAIR_WINDOW corrects.
MARKER_DROPPED and DROP_COUNT count markers that came closer together than the marker
handshake allows. STEER gives the last and the largest steering latency.

9 Late changes
==============

The base layers carry spare cells, so that a change after release can be made in metal
and vias alone. They stand in 165 clusters of 15 cells, named ``spare_cNNN_ROLE``, where
NNN is the cluster's number: one scan flop, a NAND, a NOR, an XOR, a multiplexer, an
AND-OR-invert and an OR-AND-invert cell, an inverter, a buffer, a delay cell, three ties
and two antenna diodes (Platte-SAE Design Plan, section 8.4). The clusters lie on a
staggered grid of 100 um reach over the standard-cell area and the macro channels, with
more over the register file and the AXI slave and one in each lane strip on that lane's
clock. ``make spare_report`` lists every cluster with its place and clock, and gives the
largest distance from a ``core_clk`` or ``axi_clk`` register to the nearest cluster.

A change is written as a change list and applied to the routed database of the release
with ``make metal-eco ECO_CHANGES=FILE``. The release's database (``ECO_BASE``) is not
changed, and the result (database, DEF, GDS, netlists and constraints) is written to
``build/metal_eco/final``. A released change lives under ``eco/``, and the result is
signed off by a configuration of its own that includes the block's settings and locked
limits and adds a ``[frozen]`` table against the release's database, keeping at least
``base_layers``, ``ports``, ``pins`` and ``outline``, and ``logic`` as well for a change
that keeps the function. ``signoff/platte_sae_eco_trial.toml`` is that configuration for
the trial change of ``tests/cases/eco_hold_trial.txt``.

The change list holds one change a line, and ``#`` starts a comment. The kinds of line
are given in the following table.

=======  ================  ============  ==================================================
Kind     Pin               Net           Effect
=======  ================  ============  ==================================================
drive    SPARE/OUTPUT      NEW_NET       the spare output drives a new net
connect  SPARE/INPUT       NET           the spare input joins an existing or new net
tie      SPARE/INPUT       [low|high]    the spare input returns to a tie of its cluster
diode    SPARE_DIODE       NET           the spare antenna diode joins a net
move     CELL/INPUT        NET           a load pin of any cell moves to another net
=======  ================  ============  ==================================================

A new net begins with ``eco_`` and is made by its drive line. No instance is added,
removed, moved or resized. Without a level, ``tie`` takes the level that the pin had in
the base database. A spare delay cell is put ahead of a register's data pin by these
lines, for example:

.. code-block:: text

   drive   spare_c017_delay0/X   eco_hold0
   connect spare_c017_delay0/A   NET_ON_THE_D_PIN
   move    REGISTER/D            eco_hold0

The list is checked against the base database before any edit. The check stops on a
line it cannot read, an unknown instance, pin or net, an output of a cell that is not a
spare, a new net without the prefix, a spare output onto an existing net, a spare
output left driving nothing, a pin changed twice, a line whose kind does not fit its
pin, a spare already in use (a scan-stitched flop's output among them), a design net
left with its driver alone, and any change to the pins of a clock net.

Only the changed nets are routed, in a session read from DEF in which every other net
is held as special wiring in its exact shapes. A net whose Metal1 or Metal2 lies over a
newly connected spare pin is routed again as well, and the report lists it. Clock nets
are always held. The stage then compares every unchanged net of the final DEF with the
base DEF, clock nets first, and stops on any difference. An antenna violation on a
changed net is repaired only by wiring a free spare diode, and the stage stops where
none serves, since a new diode would change the base layers. On a development database
the stage took 84 to 108 s on 4 threads for a change of three nets.

The stage cannot add, remove, resize or move a cell, so a change that needs more
cells of a kind than a cluster holds takes spares from several clusters, and a register
bit far from every free spare flop needs a long wire. A spare flop is clocked only on
its cluster's clock. A change that needs a new diode, or whose route does not converge
with every other net held, stops. The timing of a change is judged by its sign-off run
alone.

10 Open items
=============

Release 1.0 is signed off: run r15 ended SIGNOFF PASS, and ``signoff run --release``
passed on the same database. Release 1.1 adds clock gating by function (run r17). Its
whole sign-off from a clean checkout decides its release, and the README states it. The
items below remain open.

=================================  =======================================================================
Item                               State
=================================  =======================================================================
Density                            The signed-off GDS has no fill, and sign-off does not run the density
                                   rules. The filled copy of ``make fill`` passes every density rule but
                                   TM2.c, the global TopMetal2 minimum, which needs the chip's straps.
Fill and timing                    Extraction reads the database, which has no fill, so no timing figure
                                   counts the coupling of the filled copy's metal fill, which comes within
                                   0.42 um of signal wires.
Chip strap pitch                   The pitch of section 6 is assumed and must be confirmed.
SRAM fast view                     The SRAM has no -40 C view, so the fast corner of the flow and of the
                                   fast Liberty view takes its -55 C view. Fast-corner timing through the
                                   SRAMs is therefore an estimate.
Power and IR drop                  Estimates at the typical corner alone (section 6).
=================================  =======================================================================
