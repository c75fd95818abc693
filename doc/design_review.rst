.. ============================================================================
.. design_review.rst  Findings of the design review and their cover
.. ============================================================================

===========================
Platte-SAE Design Review
===========================

1 Review
========

The design plan was reviewed before any design work, against the requirements and the
plan alone, by reviewers who had no part in writing it. Each finding below is a fault
shown by a concrete failing case. The fixes are part of the Platte-SAE Design Plan, the
Platte-SAE Interface Specification and the flow. A finding is closed when the record of a
run shows its covering test or check passing, and its status names that run. It stays
open otherwise. The sign-off ``bench`` check runs every testbench run on the RTL, and
``gatesim`` runs them on the synthesized and final netlists.

2 Findings
==========

The findings, their fixes and the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R1
     - With the accumulator advancing only on set cycles, a pair registered at edge 0 had
       its filter output at edge 2 but waited for the next strobe, and the new taps
       reached the Farrow at edge 8.
     - high
     - The accumulator is written every cycle and takes the correction at edge 3. The
       limit is measured at the issue of the next set to the tap fetch, and the fixed
       read and Farrow latency is stated apart.
     - ``+test=workload``, its ``FIGURE steer_cycles`` with pairs at every position of
       the 23-cycle pattern
     - closed, run r08 (steering latency 5)
   * - R2
     - With markers every 5,000 samples the held address moves by 904. When 0x200 became
       0x188, bit 9 could resolve a cycle after the toggle, and 0x388 was captured, 512
       samples wrong.
     - high
     - Only the toggle is synchronized. The held address is captured as one bus in the
       cycle after the synchronized toggle changes, under a bus delay bound.
     - ``+test=markers``, marker addresses that flip many bits at once with drifting
       lane clocks
     - closed, run r08
   * - R3
     - In an AXI-clocked register file a flag high from core edge 2k to 2k + 1 was never
       sampled, so about half of single-set underruns and timestamp loads were lost.
     - medium
     - Every status bit, sticky bit and timestamp is set on ``core_clk`` in
       ``sae_regs``, and the AXI side only reads.
     - ``+test=ring``, single-set underruns on both parities of ``core_clk``
     - closed, run r08
   * - R4
     - The enables, gains and offsets lived in the AXI domain, so ``axi_rst_n`` alone
       reset or re-enabled lanes and every loop lost lock.
     - high
     - The register file is in the core domain under ``core_rst_n``, and ``axi_rst_n``
       resets only the slave's handshakes.
     - ``+test=reset_alone``, ``axi_rst_n`` alone in mid-traffic with lock and output
       checked throughout
     - closed, run r08
   * - R5
     - A 0 shifted through a lane enable flop in chain 4 reset that lane in the middle of
       the shift, and its chain flushed zeros.
     - high
     - ``test_mode`` masks the enable bits out of the lane resets.
     - scan shift simulation with zeros through the enable bits while chains 5 to 8
       flush
     - closed, the scan shift simulation of run r08 passes on the final netlist, with the
       enable flops now in chains 0 and 1
   * - R6
     - Disabling and re-enabling a lane reset the Gray pointer from 11_1111_1111, so the
       core could capture a pointer never written, the toggle's fall looked like a new
       marker, and the re-seek filled the taps before the lane left reset. A stopped lane
       clock was never reported.
     - medium
     - A lane-ready flag, synchronized to the core, gates the pointer, the toggle, the
       window check and the re-seek. NO_CLOCK reports a stopped clock.
     - ``+test=reset_alone`` (lane enable alone in mid-traffic) and ``+test=ring``
       (stopped lane clock, NO_CLOCK)
     - closed, run r08
   * - R7
     - A marker seen on a falling edge and the next rising edge marked two words 25 ns
       apart, and the second change tore the held address from 511 to 512.
     - medium
     - A marker pulse marks one word, the first edge wins, and the lane takes no new
       marker until the acknowledge returns. Dropped markers are counted.
     - ``+test=markers``, markers on both edges, back to back and on a falling edge
     - closed, run r08
   * - R8
     - 0.4 ns of core skew plus 0.3 ns allowed for ``axi_clk`` gave 0.7 ns against
       0.6 ns, and a trunk buffered once per stripe put lane 0's tap 0.48 ns behind lane
       3's.
     - medium
     - The spine is one net driven from its base, ``axi_clk`` is held within 0.1 ns of
       ``core_clk``'s mean, its source latency included (finding A4), and the combined
       skew is planned at 0.5 ns.
     - insertion and skew script over both clocks at both corners after the tree
     - closed, run r15: 0.380 ns of skew at the slow corner and 0.173 ns at the fast,
       and ``axi_clk`` -0.017 and -0.019 ns from ``core_clk``'s mean, with the spines
       held on TopMetal1 by route guides and no ECO route over them. Runs r10 and r11
       had missed the match (-0.128 and +0.159 ns), because their ECO stage rerouted
       the spines (run r07 had 0.714 ns of skew, the spine routed on Metal2).
   * - R9
     - ``set_max_delay -datapath_only`` does not exist in OpenSTA, so no mode or corner
       would read the SDC.
     - high
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on the same
       paths.
     - ``signoff run --early`` in CI, which reads the SDC in every mode and corner
     - closed, the sign-off ``sdc`` and ``slack`` checks of run r08 read the constraints in
       every mode and corner
   * - R10
     - The 0.85 ns ``B_ADDR`` hold is the table entry at 8 ps slew. At 0.15 to 0.30 ns it
       is 0.92 to 1.06 ns, and ``B_REN`` and ``B_MEN`` hold about 0.5 ns against 0.35 ns
       of clock-to-output, a slack of -0.22 ns.
     - medium
     - All 88 port B inputs get delay cells judged at the built tree's slew, ``B_CLK``
       slew stays at or below 0.15 ns, and the channel leaves room for about 90 delay
       chains.
     - hold at the slow corner in the first routed sign-off run
     - closed, run r08 has +0.246 ns of hold at the slow corner and ``B_CLK`` slew at
       most 0.054 ns (run r07 +0.267 ns and 0.056 ns)
   * - R11
     - Block supply pins on TopMetal2 would collide with chip straps of unknown pitch, and
       feeding the drop over their whole length hid the chip's share.
     - medium
     - The block's grid ends on TopMetal1, as the specification's routing limits state,
       and the drop is judged with feed points at an assumed chip strap pitch stated in
       the Platte-SAE Integration Notes.
     - sign-off ``ir`` check with those feed points
     - closed, run r08 reads 0.039% on ``VSS`` and 0.036% on ``VDD`` with those feed
       points (an estimate, at the typical corner alone)
   * - R12
     - Scan flops, the tree and repair grow 0.62 mm\ :sup:`2` of cells to 0.80 to
       0.84 mm\ :sup:`2`, so the final layout reads 57 to 58%, and a check held at 52%
       would fail.
     - medium
     - 52% is the floorplan's figure on the netlist before scan, and the placed and final
       figures are held to a ceiling of 60%.
     - CI floorplan check
     - closed, run r08 reads 52.10% at the floorplan and 55.89% in the final layout
   * - C1
     - The phase error could not see a lane's sub-sample sampling phase. Lanes whose
       clocks differ by 0.4 sample locked 10 ns apart, and a lane wandering across the
       sync edge moved by a whole sample.
     - high
     - The board's sampling phase after the sync pulse enters the phase error as delta:
       the marker's arrival after the sync event in core time, less the block's own
       1.5 samples from the lane pins, less the board's latency in DELAY (finding A1).
     - ``+test=align``, lanes 0 and 1 boards of latency 3 sampling 0.4 sample apart,
       within 0.15 sample with DELAY 3, and ``sae_alignment_tb +test=calibrate``, DELAY
       at each board's latency
     - closed (``+test=align`` puts lane 1 0.018 sample from lane 0 with DELAY 3; run
       r27 passes it on the RTL and both netlists)
   * - C2
     - No rule said which sync pulse a marker belongs to. With pulses 5,000 samples
       apart, a lane whose marker came 2 cycles before the sync and one whose marker came
       100 samples after were 904 ring addresses apart, and both reported lock.
     - high
     - A pairing window with PAIR_BEFORE and PAIR_AFTER, and the MARKER_UNMATCHED and
       MARKER_MISSED flags.
     - ``+test=align``, markers 2 cycles before and 100 samples after the sync event
       with pulses 5,000 samples apart, and short windows for the flags
     - closed, run r08
   * - C3
     - An asynchronous reset of the AXI or core domain alone could clear the write
       strobe inside the register file's setup window, or let the slave accept a write
       and lose it.
     - high
     - The request and acknowledge boundary has no asynchronous reset. The slave's reset
       is asserted on ``axi_clk`` edges with its ports gated by the raw reset, and the
       register file answers requests with SLVERR while the core is in reset. The
       minimum reset lengths include this.
     - ``+test=reset_write``, each reset in each cycle of a write
     - closed, run r08
   * - C4
     - Disabling a lane could create a false marker or ring error, because ready could
       lag the toggle and the pointer by one core cycle through separate synchronizers.
     - medium
     - Marker capture, window check and pointer use are gated with the core-side enable
       bit and the armed condition.
     - ``+test=markers``, disabling a lane whose marker toggle is 1
     - closed, run r08
   * - R13
     - At placement with ideal clocks (run r04b) the slow-corner ``core_clk`` slack was
       +0.008 ns only because timing repair stopped there. Before repair the error at edge 1 in
       ``sae_timestamp`` (``clamp_input[37]`` to ``phase_error[37]``, 47 cells in a row)
       missed by 0.80 ns, the correction into the accumulator in ``sae_dpll``
       (``correction_pending`` to ``phase[38]``, 48 cells) by 0.42 ns, the tap window
       load in ``sae_ring_rd`` by 0.37 ns and the register file's shared decode
       (``request_address[0]`` to ``response_data[31]``) by 3.34 ns. Area mapping had
       rebuilt every 40-bit add as a ripple chain.
     - medium
     - Wide adders kept whole as modules of their own, a carry-select adder with
       segments and lookahead carries as modules for the accumulator, the three
       candidate errors of edge 1 side by side, registered limit flags
       of the integrator and a lane copy of the issue strobe ahead of the accumulator's
       add, a copy of KI beside the loop filter's shifter, one load flop per tap window
       word, and each lane's registers decoded in a module of their own. The edge
       numbering of the steering pipeline is unchanged. No ``core_clk`` endpoint then
       needs setup repair, and the placed slack is +0.819 ns (run r05).
     - ``make place``, ``core_clk`` setup slack at the slow corner in its placement
       report; all testbench runs for the unchanged function
     - closed, run r05 placed with +0.819 ns and no ``core_clk`` endpoint below +0.6 ns
       before repair, and run r08 meets setup at sign-off with +0.205 ns
   * - R14
     - After a single-set underrun the words read inside the guard stayed in the tap
       window, so for up to ``FARROW_ORDER`` - 1 later sets the lane interpolated from
       ring words that the lane may have overwritten, with only UNDERRUN to show it.
     - medium
     - A failed check refills the window as after a seek. The failing set and the next
       two are zero, those two reload the older taps and are checked in turn, and the
       accumulator, integrator, LOCKED and SEEKED are unchanged.
     - ``+test=ring``, forced single-set underruns, and the model check
       ``lane_guard_failure_refills``
     - closed, run r08 (``+test=ring``), the model check in CI
   * - R15
     - From becoming live until its first pair seeked, a lane read 512 samples behind
       the write pointer, in ring words not written since the lane's reset. Whenever the
       guard passed, the lane output whatever those words held, unknown in a four-state
       simulation.
     - medium
     - The lane's samples are zero from the edge at which it becomes live until edge 3
       of its first pair, selected by a multiplexer on the data, and the two sets after
       that seek are zero as after any seek.
     - ``+test=exact`` at becoming live, and the model check
       ``lane_zero_until_first_seek``
     - closed, run r08 (``+test=exact``), the model check in CI
   * - R16
     - The slave's accept, request and held-address flops took their next state from
       the AXI ready outputs, which are gated with the raw ``axi_rst_n`` and
       ``core_rst_n``. A reset falling between two ``axi_clk`` edges therefore reached
       the data inputs of several flops at once, each of which could resolve it
       differently, and the sign-off ``crossings`` check of run r07 failed on it.
     - medium
     - The ready outputs stay gated with the raw resets, but the slave's own state uses
       only its synchronized view. A handshake is held for two edges until the
       synchronizers show both resets as they were at the handshake edge, and reaches
       the register file only if both were high then; one that the master could not see
       is dropped (interface specification, section 3.1).
     - ``+test=reset_write``, a core reset in each cycle of a write (a slave that
       passes the held handshake on without the synchronized core reset answers a write
       that was never accepted); the sign-off ``crossings`` check
     - closed, the ``crossings`` check of run r08 passes (on the rerun without the stale
       pending rows)
   * - R17
     - In run r08 the read data flop of ``B_DOUT[9]`` of lane 3's odd bank was placed far
       from the pin, which drove 68.49 fF against the SRAM's 64 fF limit at the slow
       corner. The flop takes ``B_DOUT`` with no buffer, so repair could not split the
       load.
     - medium
     - After global placement, each read data flop more than 80 um from its ``B_DOUT``
       pin is moved into the channel beside the pin, and repair buffers the flop's
       output net instead.
     - sign-off ``electrical`` check, capacitance at the slow corner in both modes
     - closed, run r09 (largest ``B_DOUT`` load 15.74 fF)

3 Findings on release 1.0
=========================

Release 1.0 was read again before the power recovery of release 1.1. The findings
below name the failing case and what answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - F1
     - The README named a tag ``release-1.0`` that the repository does not hold, so an
       integrator could not find the release by that name.
     - low
     - Releases are named by commit (release 1.0 is commit c82d2f5).
     - README, release statement
     - closed
   * - F2
     - No hand-off view was committed. An integrator needed a rebuild of about 2.5 hours
       to get a LEF abstract or a timing model.
     - medium
     - The LEF abstract, the Liberty models at the slow and fast corners and the
       constraints of both modes are committed under ``views/``, each with a header
       that names its generator. The sign-off ``rebuilt`` check compares them with the
       views built from the same database, whose parasitics are extracted ahead of the
       sign-off run. GDS, netlist and SPEF stay outputs of ``make views``, and the
       Platte-SAE Release Notes give their SHA-256.
     - sign-off ``rebuilt`` check
     - closed by r18 (``rebuilt`` 5 of 5 in the release run, hashes in the
       Platte-SAE Release Notes, section 2)
   * - F3
     - Density is not checked, because the flow adds no metal fill.
     - low
     - ``make fill`` writes a filled copy of the GDS, held to it by ``fill_check``. On
       the copy, every density rule of the kit passes but TM2.c, the global TopMetal2
       minimum, which only the chip's straps can meet (run r19). The signed-off GDS stays
       unfilled and sign-off's density rules stay off, since with them on no run could
       pass while TopMetal2 belongs to the chip, and the extraction does not see fill.
     - run r19 record
     - open

4 Review of the power-recovery plan
===================================

The plan for lowering the workload power of release 1.0 (73.05 mW, run r15) below
55 mW was read against the block's RTL, flow and sign-off rules before the work began.
Its five findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - P1
     - Every resampler level takes beam 0 and then beam 1 on two edges in a row, and the
       tap window takes the reload words one edge after a set's words. A gate opened by
       the set strobe alone loses beam 1 and the reload.
     - high
     - Each resampler level has a gate whose enable follows the set strobe through the
       pipeline, two edges a set. The window's gate opens at every edge at which some
       word loads, and each word keeps its own load enable.
     - ``+test=exact`` and ``+test=ring`` on the RTL (``bench``) and on the netlists
       (``gatesim``)
     - closed, run r16 (``bench`` 19 of 19, ``gatesim`` 22 of 22)
   * - P2
     - A gate that moves a load on the pair path by an edge makes the steering latency 6,
       which the testbench rejects, since the interface specification fixes the edges.
     - high
     - Every gate on the pair path opens at exactly the edge at which its group loaded
       before.
     - ``FIGURE steer_cycles 5`` in ``+test=workload``
     - closed, run r16 (steering latency 5)
   * - P3
     - The library's fanout limit of 8 holds on clock nets, and the tree builder does not
       buffer the tap nets, so a tap cannot drive the new gates directly. Gates also add
       pads at the taps and hold cells at the fast corner.
     - high
     - The gates of a stripe hang on feed buffers of eight gates each, driven by the tap.
       The tree takes smaller buffers, and the pads and hold cells are counted in the
       estimate.
     - sign-off ``electrical`` check, the clock report
     - closed, runs r16 and r17 (``electrical`` 19 of 19; r16's clock report: skew
       0.461 ns, ``axi_clk`` +0.053 ns from ``core_clk``'s mean)
   * - P4
     - Activity from the RTL alone leaves the gated clock nets of a clock-tree netlist
       unannotated, so the timer clocks every register behind a gate at the full rate,
       and the estimate shows the gates' cost without their saving.
     - medium
     - The estimate at the clock-tree stage takes its activity from a simulation of the
       workload on that stage's netlist, with at least 95% of the pins annotated.
     - the estimate and the sign-off figure side by side in the runs table
     - closed, run r16 (51.16 mW estimated at the tree, 51.12 mW at sign-off)
   * - P5
     - The floorplan sized the core at 52% utilization of the synthesized netlist, so a
       resynthesis with gates would have moved the die, the macros, the pins, the spines
       and the supply feed points under a chip floorplan that holds the abstract.
     - medium
     - Release 1.0's die and core are fixed figures, and the floorplan check holds the
       die and every pin against the committed abstract.
     - ``check-abstract-fails`` (a moved ``lane_clk1`` pin) and the floorplan check in CI
     - closed, run r17 (its LEF abstract equals release 1.0's)

5 Findings on release 1.1
=========================

Release 1.1 was read again before the spare cells and the metal-only change stage of
release 1.2. The findings below name the failing case and what answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - F4
     - The block carries no spare cells, so any change of function or any late timing
       fix after the base layers needs every mask again.
     - high
     - Clusters of spare cells in the base layers (Platte-SAE Design Plan, section 8.4)
       and a stage that applies a change list in metal and vias alone.
     - ``make spare_report``, the sign-off ``frozen`` check on a tried change
     - open
   * - F5
     - Clock gating raised the skew of ``core_clk`` and ``axi_clk`` together from
       0.380 to 0.531 ns at the slow corner (run r17), against the plan's 0.5 ns budget
       and the specification's 0.6 ns limit.
     - medium
     - The groups that set the earliest and latest arrivals are found, and the tree is
       balanced where that cause allows.
     - the clock report at both corners
     - open (cause in the record of runs r21 to r23, section 5; 0.562 ns at the slow
       corner in run r25, with the spare leaves' slew buffers latest; 0.522 ns in runs
       r26 and r27, with the spare leaves split by location)
   * - F6
     - A lane a few steps above -2^24 takes a negative error at KI = 31, so that the sum
       would cross the limit. A low-limit flag that loads at KI = 31 then snaps
       FREQUENCY to -2^24, and the integrator bench did not reach this case.
     - low
     - The integrator bench holds every lane a few steps above the low limit at KI = 31
       and gives it an error of about -20 samples, and checks that FREQUENCY keeps its
       value, as section 6.4 of the Platte-SAE Interface Specification requires.
     - ``sae_integrator_tb`` seeds 1 and 2, the sign-off ``mutants`` check (mutant 102)
     - closed, run r21 (``mutants`` 30 of 30 and 20 of 20, mutant 102 caught by the
       integrator bench)
   * - F7
     - The bad cases of the clock and capture reports wrote their corner files into the
       real checks' folders, so after a clean run ``build/flow/checks/clock_report/slow.txt``
       held the late-leaf case's FAIL lines while the real report had passed.
     - low
     - Each bad case writes its corner files under ``build/flow/checks/cases``.
     - ``clock_report-fails`` and ``capture_report-fails`` in ``make checks``
     - closed, run r23 (both bad cases rejected under ``build/flow/checks/cases``)

6 Review of the spare-cell and metal-only change plan
=====================================================

The plan for spare cells in the base layers and a stage that changes metal and vias
alone was read against the block's flow, its project checks and the sign-off rules
before the work began. Its six findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - E1
     - A change that puts a spare buffer ahead of a hold endpoint, or any rewire of
       function, moves a load pin of a design cell onto a new net that a spare drives. A
       stage that rejects every pin of a non-spare cell stops every useful change.
     - high
     - A change line can move a load pin of any cell onto a new net that a spare output
       drives. Only a driver pin of a non-spare cell is rejected.
     - the tried change, and the stage's check rejecting a non-spare driver pin
     - closed, run r23 (the trial moved a design cell's scan input onto a spare
       delay cell, and ``eco_nonspare_driver`` stopped with FLW-0305)
   * - E2
     - Spare flops placed after stitching are in no chain, so the floorplan and scan
       check fails. Placed before stitching with the scan enable tied low, they would
       capture D in shift and break the chain.
     - high
     - The spares are placed after global placement and before stitching and tie
       sharing, and the spare flops are stitched like any flop, with their scan enable on
       ``scan_en``.
     - the floorplan and scan check, the scan shift simulation through every chain
     - closed, run r21 (floorplan and scan check, scan shift with the spare flops in
       the chains)
   * - E3
     - The clock-tree stage hangs at most six feed buffers of eight gates on a stripe's
       tap, and a stripe holds about 27 gates, so spare clock gates on a 120 um grid
       would not fit.
     - medium
     - The spare flops are sinks of their domain's tree, on a spare root of their own on
       each stripe (Platte-SAE Design Plan, section 9.5), and no spare gate is used.
     - the clock-tree stage, the sign-off ``electrical`` check
     - closed, run r21 (clock-tree stage, ``electrical`` 19 of 19)
   * - E4
     - On a 150 um square grid the centre of a square lies 150 um from the nearest
       cluster, so a reach of 120 um fails, and a cluster with one cell of each needed
       function has about 19 inputs to tie.
     - medium
     - A staggered grid of 100 um reach, clusters added where a register is still out of
       reach, and the amount derived from the mix and the cluster count.
     - ``make spare_report`` (reach), the utilization report
     - closed, run r23 (reach 101.2 um, 165 clusters, utilization 57.45%)
   * - E5
     - The router moves neighbouring wires, and ``FIXED`` or ``dont_touch`` do not stop
       it, so a change routed on the full database can move clock wires and skew and
       hold with them.
     - medium
     - Every clock net and every net that the change does not touch is held as special
       wiring in a session read from DEF, only the change's nets are routed, and the
       stage compares the clock wiring before and after.
     - the tried change, and the comparison seen failing once on a moved clock wire
     - closed, run r23 (2,791 clock nets held and unchanged in the trial, and a
       moved ``axi_clk`` wire stopped the comparison)
   * - E6
     - A rerouted net can break an antenna rule, and a new diode would change the base
       layers.
     - low
     - Each cluster holds two spare antenna diodes, and the stage repairs an antenna
       violation only by wiring one of them.
     - the sign-off ``antenna`` check on the tried change
     - closed, run r23 (``antenna`` passed on the trial; a development trial wired a
       spare diode)

7 Findings on the alignment and the axi_clk window
==================================================

Release 1.1 was worked through the software start-up of the Platte-SAE Integration
Notes, section 8, with boards whose latency and sampling phase the testbench knows, and
the constraints were read against the chip's divider. The findings below name the
failing case and what answers it. The alignment testbench
(``tests/bench/sae_alignment_tb.sv``) fails each of A1 to A3 on the RTL of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - A1
     - Four boards of latency 30 sampling 0.25 sample apart read ARRIVAL 32.000,
       32.348, 32.000 and 31.652 samples. ARRIVAL held the block's own 1.5 samples from
       the marked word's rising edge to the marker request, so its integer part took
       L + 1 or L + 2 by the board's phase, and lanes of one latency were aligned a
       whole sample apart.
     - high
     - x is A - S less 1.5 samples, the time from the sync pulse to the marked word at
       the lane pins. DELAY holds the board's latency, since the integer part of ARRIVAL
       names it only when the fraction of ARRIVAL lies between 0.35 and 0.65
       (Platte-SAE Interface Specification, section 6.7).
     - ``sae_alignment_tb +test=calibrate`` seeds 1 and 2, six starts
     - closed (lanes at most 0.21 sample apart on the RTL; run r27, SIGNOFF PASS)
   * - A2
     - With sync events at every position of the 23-cycle pattern, each lane's ARRIVAL
       spread over 0.652 to 0.696 sample, because the phase at an edge lagged time by
       j/23 sample in the j-th issue interval.
     - high
     - The sub-set fraction is G(p) of the pattern position, so the phase at an edge
       grows 8/23 sample at every edge (section 6.2).
     - ``sae_alignment_tb +test=pattern`` seeds 3 and 4, all 23 positions
     - closed (spread 0.348 sample on the RTL; run r27, SIGNOFF PASS)
   * - A3
     - With OFFSET at its reset value, the first seek put the read point in ring words
       not written since the lane's reset, and about 380 sets carried the Farrow
       interpolation of old ring content, 437 after a lane was enabled again.
     - high
     - A set whose oldest tap lies at or above the write pointer, before the pointer has
       passed 1,023 since the lane became live, fails the read check without a flag and
       refills the window (section 4.4).
     - ``sae_alignment_tb +test=unwritten`` and ``+test=unwritten_loop``
     - closed (no stale set on the RTL; run r27, SIGNOFF PASS)
   * - A4
     - The constraints let axi_clk rise with core_clk at the pins, but a divide-by-two
       flop at the clock pad puts it about 0.45 ns later at the slow corner, and the
       paths between the two clocks, of one core_clk period, are timed nowhere in the
       chip's sign-off.
     - high
     - The Platte-SAE Integration Notes, section 4, give the window of axi_clk's rising
       edge at the pins, and the constraints time every path between the two clocks
       at both ends of it, in both modes and at both corners.
     - the sign-off ``slack`` check with the window's constraints
     - closed (run r25: ``slack`` 39 of 39 across the window, setup +0.537 ns, hold
       +0.026 ns)

