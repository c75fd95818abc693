.. ============================================================================
.. interface.rst  Ports, registers and behaviour at the boundary
.. ============================================================================

=============================================
Platte-SAE Interface Specification
=============================================

Platte-SAE (top module ``platte_sae``) takes four forwarded-clock sample lanes, each
carrying two 16-bit partial beams at 40 MSPS, and delivers all eight streams as one
aligned set on a 128-bit registered output. This document gives what is seen at the
ports and in the registers, fully enough to verify the block from. The internal
structure is in the Platte-SAE Design Plan.

1 Conventions
=============

Times are in core_clk cycles unless a unit is given. An edge is a rising edge of
core_clk. "Sample" is one sample period of a lane, 25 ns at the nominal rate. Phases
are held in the 40-bit format of section 6.1, and all phase arithmetic is modulo
2\ :sup:`40`, that is modulo the 1,024-sample ring. ``floor`` of a signed value is an
arithmetic shift right. A field marked "reset" takes the given value while
core_rst_n is low.

2 Ports
=======

2.1 Port list
-------------

The ports, their direction, clock and function are listed below. Every input is
driven by ``sg13g2_buf_4`` and every clock input by ``sg13g2_buf_8``. Every output
carries 10 fF.

=====================  =====  ========  ==========  ================================================================
Port                   Dir    Width     Clock       Function
=====================  =====  ========  ==========  ================================================================
core_clk               in     1         (clock)     core clock, 115 MHz
axi_clk                in     1         (clock)     bus clock, core_clk divided by two, rising 0.10 to 0.50 ns after core_clk
core_rst_n             in     1         axi_clk     core reset, active low, falls at most 3.0 ns after axi_clk rises
axi_rst_n              in     1         axi_clk     bus reset, active low, falls at most 7.0 ns after axi_clk rises
lane_clk0..3           in     1 each    (clock)     forwarded lane clocks, 40 MHz
lane_data0..3          in     16 each   lane_clkN   beam samples, both edges
lane_marker0..3        in     1 each    lane_clkN   sync marker, both edges
sync_in                in     1         async       chip sync pulse
out_data               out    128       core_clk    aligned set (section 5)
out_strobe             out    1         core_clk    high for one cycle when out_data is loaded
s_axi_awaddr           in     12        axi_clk     write address
s_axi_awprot           in     3         axi_clk     ignored
s_axi_awvalid          in     1         axi_clk
s_axi_awready          out    1         axi_clk
s_axi_wdata            in     32        axi_clk
s_axi_wstrb            in     4         axi_clk     byte strobes
s_axi_wvalid           in     1         axi_clk
s_axi_wready           out    1         axi_clk
s_axi_bresp            out    2         axi_clk     OKAY (00) or SLVERR (10)
s_axi_bvalid           out    1         axi_clk
s_axi_bready           in     1         axi_clk
s_axi_araddr           in     12        axi_clk     read address
s_axi_arprot           in     3         axi_clk     ignored
s_axi_arvalid          in     1         axi_clk
s_axi_arready          out    1         axi_clk
s_axi_rdata            out    32        axi_clk
s_axi_rresp            out    2         axi_clk     OKAY (00) or SLVERR (10)
s_axi_rvalid           out    1         axi_clk
s_axi_rready           in     1         axi_clk
scan_en                in     1         static      scan shift enable, 0 in functional mode
test_mode              in     1         static      test mode, 0 in functional mode
scan_in                in     9         (scan)      chain inputs
scan_out               out    9         (scan)      chain outputs, 0 in the RTL
=====================  =====  ========  ==========  ================================================================

The block has 338 signal pins: 72 on the west edge, 129 on the east, 114 on the north
and 23 on the south.

2.2 Lane input timing
---------------------

Lane data and markers are valid from 4.0 ns before to 4.0 ns after every edge of
their lane clock, rising and falling. The sample on a rising edge is beam 0 of sample
k, and the sample on the following falling edge is beam 1 of the same sample k.

2.3 Port budgets
----------------

The port budgets below are the specification's. They count from the mean clock
arrival at the block's registers, except on the lanes, where they count from the pin.

==================  ========  ==========  ============================================
Ports               Clock     Delay (ns)  Remark
==================  ========  ==========  ============================================
lane_data, marker   lane_clk  4.0 / 8.5   input delay min / max, from both edges
out_data, strobe    core_clk  3.5         output delay
s_axi inputs        axi_clk   7.0         input delay
s_axi outputs       axi_clk   7.0         output delay
==================  ========  ==========  ============================================

3 Resets and clocks
===================

3.1 Reset domains
-----------------

Each clock domain has its own reset. The table states what a reset of one domain does
and the shortest low time that the logic behind it needs.

==============  ======================================================  ============
Reset           Effect                                                  Minimum low
==============  ======================================================  ============
core_rst_n      Resets the core domain, the register file and all four  150 ns
                lane domains. The AXI ready outputs fall at once and
                a transfer in flight is answered SLVERR.
axi_rst_n       Resets the AXI slave only. Registers, lanes, lock and   60 ns
                output are untouched. The AXI ready and valid outputs
                fall as soon as axi_rst_n is low.
lane enable 0   Holds that lane domain in reset. The core stops using   one core_clk
                its pointer and marker in the same cycle.               cycle
==============  ======================================================  ============

core_rst_n must cover four lane_clk periods, so that each lane's two-stage reset
synchronizer and the lane-ready flag are cleared, and two axi_clk periods, so that the
AXI slave sees the core in reset. 150 ns covers both with margin. axi_rst_n is taken
into the slave through a two-stage synchronizer on axi_clk, which asserts and releases
on clock edges so that no write strobe or request toggle changes between edges, and the
ready and valid outputs are gated with the raw axi_rst_n so that they fall at once. Three
axi_clk periods (52.2 ns) are needed, rounded up to 60 ns.

No port accepts a transfer while the logic behind it is in reset. The AXI ready outputs
(s_axi_awready, s_axi_wready, s_axi_arready) are gated with the raw core_rst_n and
axi_rst_n, so they are low while either reset is low, and they stay low until the slave
has seen core_rst_n high through its synchronizer. That takes the core domain's
two-stage reset synchronizer on core_clk and the slave's two-stage synchronizer on
axi_clk. With core_rst_n falling and rising clear of the clock edges, a write or read
that waits with its valid inputs high through a core reset sees its ready outputs rise
just after the fourth rising edge of axi_clk after core_rst_n rises, neither earlier nor
later. The one exception is a transfer whose valid inputs rose in the axi_clk cycle that
follows the one in which core_rst_n fell: the slave offered it at the edge at which its
synchronizer first showed the reset, so its ready rises just after the third edge.
No flop of the slave takes a raw reset
as data: the slave holds each handshake for two axi_clk edges, until its synchronizers
show both resets as they were at the handshake edge, and passes it to the register file
only if both were high then. A handshake taken while core_rst_n was low, which the master
did not see, is dropped and gets no response. Each access therefore reaches the register
file two axi_clk cycles after its handshake.

Each reset must fall within its budget of section 2.1 after a rising edge of axi_clk,
and it may rise at any time. The master and the slave then agree on every handshake. A
reset that falls later in the cycle can make the master count a write that the slave
drops, so that the bus waits for BVALID for ever, or make the slave answer SLVERR to a
write whose handshake the master never made.

A lane writes no sample to its ring until its reset has been released. sync_in is
ignored while core_rst_n is low, and it must stay high and low for at least two core_clk
cycles each (17.4 ns) to be seen. A rise of sync_in is seen only if sync_in is low at
the first core_clk edge after core_rst_n rises, or at a later edge before the rise.
out_data and out_strobe are 0 while core_rst_n is low.

3.2 AXI boundary in reset
-------------------------

The AXI slave passes each access to the register file as one request, with a request
toggle and a held address, data and byte strobe. The register file carries it out on
the first core_clk edge after the toggle changes and answers with an acknowledge
toggle. These flops have no asynchronous reset. While the core domain is in reset, the
register file takes each request without carrying it out and answers it with SLVERR.

A write that was accepted before axi_rst_n fell is still carried out, but its response
is not sent. A write that completes on the same edge at which core_rst_n falls may be
carried out and then cleared by the reset, and is answered OKAY, as a write made just
before the reset.

3.3 Lane ready
--------------

A lane domain is in reset while core_rst_n is low or its enable bit (CONTROL) is 0. When
the reset releases, through two lane_clk edges, the lane sets its ready flag at the next
lane_clk edge. The core takes ready through a two-stage synchronizer. A lane is *live*
while its enable bit is 1, its synchronized ready is 1, and ready has been seen at 0
since the enable bit last fell. Until a lane is live, the core ignores its write pointer
and marker toggle, performs no window check, and outputs zero for it. The synchronized
copies of the pointer, the marker toggle and ready are held cleared while the enable bit
is 0, so they are current by the time the lane becomes live. The lane's accumulator is loaded when it becomes live (section 6.5).
A lane whose clock has stopped never becomes live, and NO_CLOCK in LANE_STATUS is set
after the lane has been enabled and not ready for 64 cycles. NO_CLOCK clears when the
lane's ready is seen or its enable bit is 0.

4 Lane protocol
===============

4.1 Ring writes
---------------

Each lane writes one 32-bit word per lane_clk cycle into its ring, beam 1 in bits 31 to
16 and beam 0 in bits 15 to 0. The first word after the lane's reset (word 0) is written
at ring address 0 and each further word at the next address, modulo 1,024. Even addresses are
held in the even bank and odd addresses in the odd bank, at row address / 2. The write
pointer is the address of the next word to be written, and it crosses into the core as
a Gray code through a two-stage synchronizer.

4.2 Marker acceptance rule
--------------------------

lane_markerN is sampled on both edges. A marker pulse marks exactly one word: the word
whose rising-edge or falling-edge sample is the first sample at 1 after a sample at 0.
The lane's first marker sample after its reset is taken at the falling edge before
word 0 and belongs to no word. The sample before the first edge after reset counts as
1, so a line held high through reset marks nothing. A pulse that spans several edges
marks only the first of them.

A marked word is accepted when the lane's marker handshake is idle. The lane then holds
the word's ring address and its dropped count, and toggles its marker request. The
core captures the held address as one bus in the cycle after the synchronized request
toggle changes, and returns an acknowledge toggle. The handshake is idle again when the
lane's synchronized acknowledge equals its request. A marked word that arrives while the
handshake is busy is dropped and counted in a 3-bit saturating counter, which travels
with the next accepted marker and is then cleared. The core adds it to DROP_COUNT and
sets MARKER_DROPPED.

4.3 Pairing with the sync event
-------------------------------

A sync event is a rising edge of sync_in, taken through a two-stage synchronizer. Each
lane pairs at most one marker with each sync event. A marker whose capture comes within
PAIR_AFTER sets after an unpaired sync event is paired with it at once. Otherwise it is
held, and it is paired with the next sync event if that comes within PAIR_BEFORE sets;
if not, it is discarded and MARKER_UNMATCHED is set. A held marker that a newer marker
replaces is discarded the same way. A sync event that has no marker paired with it
within PAIR_AFTER sets sets MARKER_MISSED, and so does an unpaired sync event that a
newer sync event replaces.

"Within K sets" counts the set issue edges after the opening event's edge and before
the edge being judged. A held marker or an unpaired sync event lapses at the first issue
edge at which that count has reached K, and an event on that same edge is still inside
the window. When a sync event and a marker capture fall on the same edge, they are
paired with each other, and a marker held from before is discarded as unmatched.

Each lane keeps one unpaired sync event, so a marker whose capture comes after the next
sync event is paired with that one, and the lane aligns a sync period off. Sync pulses
must be further apart than every lane's marker arrival (ARRIVAL). A lane that stops
being live discards its held marker and its open sync event without setting a flag.

4.4 Read guard
--------------

At each set issue a live lane checks its window against the synchronized write pointer
W. With b the integer part of the set's phase, the oldest tap is at b - 1, and the
distance d = (W - (b - 1)) mod 1024. The window is good when
N + 1 + GUARD <= d <= 1024 - GUARD, where N is FARROW_ORDER. A smaller d sets UNDERRUN
and a larger d sets OVERRUN. The lane's samples of that set are then zero.

The check also fails while some tap of the set lies in a ring word not written since the
lane's reset, which is while W has not passed address 1,023 since the lane became live
and b - 1 >= W. The newer taps lie below W whenever d is in range. This failure alone
sets neither UNDERRUN nor OVERRUN, since every start passes through it, and d out of
range sets its flag whatever this check gives.

A failed check also invalidates the lane's tap window, since a word read inside the
guard may have been overwritten. The window is refilled as after a seek: the lane's
samples are zero for the next two sets issued after the failing set as well, and those
two sets reload the older taps. Each of them is checked in turn, and a further failure
starts the refill again. A guard failure leaves the accumulator, the integrator, LOCKED
and SEEKED unchanged.

5 Output
========

Sets are issued on 8 of every 23 core_clk cycles, at pattern positions 0, 3, 6, 9, 12,
15, 18 and 21 (section 6.2), which is one set per 2.875 cycles and exactly 40 MHz at the
nominal clock. Each issued set leaves the block as one load of out_data with out_strobe
high for one cycle, a fixed number of cycles L after the issue, the same for every set
and lane. L is given in the Platte-SAE Design Plan, section 5. out_data holds its value
between strobes, and strobes are at least two cycles apart.

Lane n beam B is at out_data bits 32n + 16B + 15 down to 32n + 16B, as a 16-bit two's
complement sample. A lane's samples in a set are zero when the lane was not live at the
issue, when the lane has not yet applied a pair since it became live (section 6.5), when
the set is one of the first two issued at or after a seek of that lane, or when the read
guard failed for that set or for one of the two sets before it (section 4.4). Otherwise
each is the Farrow interpolation of section 6.6 at the set's phase.

6 Function
==========

6.1 Phase format
----------------

A phase is a 40-bit unsigned value, 10 integer bits (a ring address) and 30 fraction
bits. A phase error is the same 40 bits read as two's complement, so its range is -512
to +512 samples. Register fields of phases show bits 39 to 8, in a 10.22 format.

6.2 Time base
-------------

The position counter runs 0 to 22 and advances at every edge, and is 0 at the third
core_clk edge after core_rst_n rises. The edges that load it with 0, 3, 6, 9, 12, 15, 18
or 21 are the set issue edges. SET_COUNT counts them. At an edge that loads position p,
the sub-set fraction is G(p) = floor(k * 2^30 / 23) with k = 8p mod 23, for example
G(1) = 373,475,417, G(3) = 46,684,427 and G(22) = 700,266,406. G(p) is the time since
the last edge that loaded position 0, at 8/23 sample per edge, less the one sample per
issue edge since then.

The *phase at an edge* of a lane is its accumulator value loaded at that edge plus G(p).
With a step of 2^30 it grows by 8/23 sample at every edge of the pattern. A *set's
phase* is the accumulator value loaded at its issue edge, without G(p), so that sets lie
one step apart.

6.3 Time stamper
----------------

The sync event edge is the third core_clk edge after sync_in rises. At that edge each
lane records S, its phase at the edge, and the block records SYNC_SET and SYNC_POSITION.
At the edge that captures a marker's held address (section 4.2), the lane records A,
its phase at that edge, and the address m. When the pair is formed, the phase error is

    x = A - S - 1.5 * 2^30
    y = x - DELAY * 2^14
    delta = 0 if y < 0, 2^30 - 1 if y >= 2^30, else y
    e = m * 2^30 + OFFSET * 2^14 - S - delta

with x, y and e read as two's complement 40-bit values. The 1.5 samples are the block's
delay from the rising edge of a marked word at the lane pins to the lane's marker
request, so x is the time from the rise of sync_in to that rising edge, in samples, to
within one core_clk cycle either way. x is shown in ARRIVAL. y is x less the board's
latency in DELAY, and delta limits it to one sample (section 6.7).

6.4 Loop filter
---------------

The phases A and S are formed one edge after their event edges. The edge that
registers the pair (x, y and the base of e) is edge 0, the second edge after the later
of the marker's capture edge and the sync event edge. The phase error is registered at edge 1,
the filter output at edge 2 and the corrected accumulator at edge 3, whatever the
strobe. At edge 2 the lane decides:

* A seek, when the lane has had no pair since it became live, when SEEK in COMMAND is
  pending, or when abs(e) > SEEK_THRESHOLD * 2^30. The correction is e itself, the
  integrator is cleared and LOCKED is cleared.
* Otherwise a filter step. The proportional correction is p = floor(e / 2^KP), limited to
  -2^29 <= p <= 2^29 - 1 (half a sample either way), and zero when KP = 31. The
  integrator takes i = i + floor(e / 2^KI), limited to -2^24 <= i <= 2^24 - 1 (1/64 of a
  sample per set), and unchanged when KI = 31.

The step is 2^30 + i. The accumulator is loaded at every edge with its value plus the
step (at set issue edges) plus the correction (at edge 3 of a pair), modulo 2^40. The
step and correction over one set therefore lie between 0.48 and 1.52 samples, so each set
needs at most two new ring words.

LOCKED is set after four consecutive filter steps with abs(e) <= LOCK_THRESHOLD * 2^22,
and cleared by a seek or by a filter step with a larger error. LOCKED is 0 while the lane
is not live. LOCK_LOST is set when LOCKED clears while the lane stays live. A pair in
flight when its lane stops being live may or may not load its records and set its
sticky bits.

The steering latency of a pair is the number of edges from edge 0 to the first set
issue edge at or after edge 3. It is at most 6 cycles and is at most 5 with the 23-cycle
pattern. STEER holds the last and the largest latency.

6.5 Accumulator start
---------------------

At the edge at which a lane becomes live, its accumulator is loaded with
(W - 512) * 2^30, where W is the synchronized write pointer, the integrator is cleared
and a seek is counted, so the next two sets are zero. The first pair then seeks.

Until that first seek by a pair, the read point is 512 samples behind the write pointer,
in ring words not written since the lane's reset. The lane's samples are zero from the
edge at which it becomes live until edge 3 of its first pair. The sets issued from that
edge on follow the rules of section 5, so the first two of them are zero as after any
seek, and further sets are zero while their taps reach words not yet written (section
4.4).

6.6 Farrow interpolation
------------------------

For a set with phase P, b = P[39:30] and mu = P[29:16] (14 bits). The taps of beam B are
x[k] = beam B of ring word (b + k) mod 1024, for k = -1 to N - 1, where N is
FARROW_ORDER. The Farrow coefficients are a_j = sum over k of C[j][k] * x[k], with the
integer matrices and denominators D below (Lagrange interpolation through the N + 1
taps, scaled by D).

=====  ====  =====================================================================
N      D     rows a_1 to a_N, columns x[-1] to x[N-1]
=====  ====  =====================================================================
2      2     a1 = (-1, 0, 1), a2 = (1, -2, 1)
3      6     a1 = (-2, -3, 6, -1), a2 = (3, -6, 3, 0), a3 = (-1, 3, -3, 1)
4      24    a1 = (-6, -20, 36, -12, 2), a2 = (11, -20, 6, 4, -1),
             a3 = (-6, 20, -24, 12, -2), a4 = (1, -4, 6, -4, 1)
=====  ====  =====================================================================

Horner's rule then gives, exactly and without saturation,

    h_N = a_N
    h_j = a_j + floor(h_(j+1) * mu / 2^14)      for j = N - 1 down to 1
    v   = floor(h_1 * mu / 2^14)
    y   = x[0] + floor((v * R + 2^16) / 2^17)

with R = 65,536, 21,845 and 5,461 for N = 2, 3 and 4. y is limited to -32,768 to
32,767. At mu = 0, y = x[0].

6.7 Alignment
-------------

DELAY holds the board's latency in whole samples, from the board's sampling of a word's
beam 0 to that word's rising edge at the lane pins. A board marks the first sample that it
takes at or after the sync pulse, so x is that latency plus the board's sampling phase
after the pulse, 0 to 1 sample, and delta is that phase. The loop then holds
m - delta + OFFSET at the phase of the sync event, which is the fractional ring index of
the sample taken at the sync pulse plus the offset. Lanes whose sampling clocks differ
by a fraction of a sample are aligned to within the arrival measurement's resolution of
one core_clk cycle (0.348 sample), averaged by the loop where sync events fall at
different pattern positions.

ARRIVAL alone cannot give the latency near a whole sample. A latency L with a phase just
above 0 and a latency L - 1 with a phase just below 1 give the same x to within the
resolution, and their alignments lie one sample apart. The integer part of ARRIVAL is the
latency whenever the fraction of ARRIVAL lies between 0.35 and 0.65. A DELAY one below
the latency limits delta to just under one sample, and one above it to 0, so the lane
lies up to one sample off. With DELAY left at 0 and x above one sample, delta is
2^30 - 1, and the lane is aligned to the sample after the pulse, as the plain marker
address gives.

7 Registers
===========

7.1 Access rules
----------------

Registers are 32 bits wide at word addresses, and s_axi_awaddr and s_axi_araddr bits 1
and 0 are ignored. Writes honour s_axi_wstrb. Unmapped addresses read 0 and ignore
writes, with an OKAY response. The slave holds one access at a time. At each axi_clk
edge at which the slave holds no access and its synchronizers show both resets high, it
takes the write if AWVALID and WVALID are both high, and otherwise the read if ARVALID
is high. The slave raises s_axi_awready and s_axi_wready together, only after an edge
at which both valid inputs are high, so a write's two handshakes fall on one edge. A
read returns the register's value before any update at the same core_clk edge. A
sticky bit that hardware sets at the same edge as a write of 1 clears it stays set. A
write to CONTROL changes the enable bits at the edge that carries it out, so a set
issued at that edge still sees the old bits.

7.2 Map
-------

The global registers are listed first.

=======  ==============  ====  =========================================================
Offset   Name            Type  Fields
=======  ==============  ====  =========================================================
0x000    ID              RO    [31:8] 0x5AE100, [3:0] FARROW_ORDER
0x004    CONTROL         RW    [3:0] LANE_ENABLE, reset 0
0x008    STATUS          RO    [3:0] LIVE, [11:8] LOCKED, one bit per lane
0x00C    SET_COUNT       RO    sets issued since reset, wraps
0x010    SYNC_COUNT      RO    sync events since reset, wraps
0x014    SYNC_SET        RO    SET_COUNT at the last sync event, not counting a set
                               issued at that edge
0x018    SYNC_POSITION   RO    [4:0] pattern position loaded at the last sync event
0x01C    PAIR_WINDOW     RW    [9:0] PAIR_BEFORE, reset 64; [25:16] PAIR_AFTER, reset 960
0x020    GUARD           RW    [7:0] GUARD in samples, reset 8
=======  ==============  ====  =========================================================

Each lane n has the registers below at 0x100 + 0x40 * n.

=======  ==============  ====  =========================================================
Offset   Name            Type  Fields
=======  ==============  ====  =========================================================
0x00     LOOP            RW    [4:0] KP, reset 4; [12:8] KI, reset 12;
                               [23:16] SEEK_THRESHOLD in samples, reset 4;
                               [31:24] LOCK_THRESHOLD in 1/256 sample, reset 128
0x04     OFFSET          RW    [25:0] 10.16 phase, reset 512.0 (0x0200_0000)
0x08     DELAY           RW    [25:0] 10.16 phase, reset 0
0x0C     COMMAND         WO    [0] SEEK, makes the next pair seek; reads 0
0x10     LANE_STATUS     RO    [0] LIVE, [1] LOCKED, [2] NO_CLOCK
                         W1C   [8] LOCK_LOST, [9] UNDERRUN, [10] OVERRUN,
                               [11] MARKER_DROPPED, [12] MARKER_UNMATCHED,
                               [13] MARKER_MISSED, [14] SEEKED
0x14     MARKER          RO    [9:0] ring address m of the last paired marker
0x18     PHASE_ERROR     RO    e of the last pair, bits 39 to 8
0x1C     SYNC_PHASE      RO    S at the last sync event, bits 39 to 8
0x20     ARRIVAL         RO    x of the last pair, bits 39 to 8
0x24     FREQUENCY       RO    integrator i, sign-extended
0x28     STEER           RO    [7:0] last steering latency, [15:8] largest since reset
0x2C     DROP_COUNT      RO    [15:0] dropped markers, saturating
0x30     PHASE           RO    accumulator, bits 39 to 8
=======  ==============  ====  =========================================================

Fields without a stated reset value read 0 after core_rst_n, the read-only records
(MARKER, PHASE_ERROR, SYNC_PHASE, ARRIVAL, STEER, DROP_COUNT, SYNC_SET and SYNC_POSITION)
included, until the event that loads them. The sticky bits of LANE_STATUS are set by the
core whatever the state of the AXI slave, and only a write of 1 or core_rst_n clears them. SEEKED is set by every seek, the start
at live included. A SEEK written before a lane's first pair does not carry over to a
later pair. While a lane is not live, its SYNC_PHASE, PHASE and FREQUENCY are not
specified.
