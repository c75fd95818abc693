.. ============================================================================
.. r09_read_flops.rst  SRAM read flops at their pins
.. ============================================================================

======================================
Run r09: SRAM Read Flops at Their Pins
======================================

1 Run
=====

Run r09 takes the frozen RTL (commit 189a49d) through the whole flow again on eight
threads (87 minutes), and then runs ``make signoff``. It answers the one miss of run r08,
``B_DOUT[9]`` of lane 3's odd bank at 68.49 fF against the SRAM's 64 fF limit.

The cause was placement. Global placement left the read data flop of that bit at
x = 657.6 um, 328 um east of its pin at x = 332 um, pulled by its loads in the resampler
near x = 890 um. Of the 256 read data flops, 84 sat more than 100 um from their pin and
up to 616 um. Repair could add nothing there, since the flop's D pin is the net's only
load. Global placement now moves every flop whose D pin is fed by a macro output and that
lies beyond ``READ_FLOP_REACH`` (80 um) to its pin, on the pin's side of the macro, ahead
of scan stitching; repair then buffers the flop's output net instead
(``flow/scripts/global_place.tcl``, section "SRAM read registers").

.. code-block:: text

   [INFO FLW-0054] 101 SRAM read flops beyond 80.0 um moved to their pins

After placement, all 256 read flops lie within 100 um of their pins, 216 of them within
50 um. The bench gained ``+test=reset_ready``, which checks the edge at which each AXI
ready output rises after a core reset (Platte-SAE Interface Specification, section 3.1),
and catches the surviving mutant of r08 in the slave's read handshake.

2 Flow
======

.. code-block:: text

   place      61,827 cells, 54.5%; setup +0.497 ns core_clk (ideal clocks), hold +0.056 ns
   global     0 overflow; before repair setup +0.104 ns, hold -0.156 ns, 2 slew and load misses;
              after repair setup +0.104 ns core_clk, hold +0.050 ns (fast); 14 diodes
   detailed   0 violations (1,906 s), two antenna rounds (934 and 683 s), 0 antenna nets, 66 diodes
              wire 3,221,421 um, TopMetal1 16,262 um, 452,061 vias

3 Sign-off
==========

``signoff run signoff/platte_sae.toml -j 8 --record`` ended ``SIGNOFF FAIL platte_sae (not
signed off): 28 passed; failed: electrical``. Every other check passed, among them the SRAM
outputs: the largest ``B_DOUT`` load is now 15.74 fF at the fast corner. Setup is +0.222
ns (``func``, slow), hold +0.035 ns (fast, a lane write path). DRC found 0 markers, LVS
passed, IR drop is 0.039%, power 72.65 mW. The mutants check caught 30 of 30 and 19 of 20;
the one survivor is the capture enable in ``sae_timestamp`` (r08: 29 of 30).

``electrical`` failed on three pins that r08 had passed, each a net that the global-route
estimate had left under the repair margins:

==============================================  =============  ========  =====================
Pin                                             Figure         Limit     Net
==============================================  =============  ========  =====================
``u_lane1/u_ring/u_even/u_macro/A_ADDR[0]``     0.678 ns slew  0.5952    ``u_lane1/write_row[0]``
``u_lane1/u_ring/u_odd/u_macro/A_ADDR[0]``      0.678 ns slew  0.5952    ``u_lane1/write_row[0]``
``u_lane0/u_ring_wr/marker_address[1]``, Q      302.6 fF       300       ``u_lane0/marker_address[1]``
==============================================  =============  ========  =====================

The write row flop sits 60 um from both macro pins, but its scan output runs 228 um to
the next flop in the chain; the marker address flop drives a multiplexer of the time
stamper 1,200 um away. Sign-off reads the slow corner at 1.12 times the nominal extracted
capacitance. These are answered by the ECO stage of run r10 (``r10_route_eco.rst``).

The project's checks were run after the sign-off and the run was stopped before the views
were built, since the ECO changes the layout. The views were built instead from a copy of
the r09 database and parasitics, with the models now written at the drivers' slews and
without the output load: 1,546 port arcs of the models lay within 20 ps of the block's
own timing.

4 Found on the way
==================

- The detailed-route stage's table "extracted parasitics" was read without wire
  parasitics: extraction reaches the timer only through a SPEF file, and that stage reads
  none. Its slacks (+1.758 ns in r08) are therefore not those of the routed block. The
  stage is left as it is, since changing it reruns the route; the ECO stage reads its
  extraction back from a SPEF file.
