.. ============================================================================
.. index.rst  Title page of the block's documents
.. ============================================================================

==========
Platte-SAE
==========

Platte-SAE is the cross-board sample alignment engine of a four-board ultrasound
acquisition chip, implemented as a hard block in IHP SG13G2 (top module ``platte_sae``).
It aligns eight beam streams from four forwarded-clock lanes to the chip's sync pulse
and delivers them as one 128-bit set at 40 MHz.

The block is described by the documents below.

======================================  =========================================================
Document                                Contents
======================================  =========================================================
Platte-SAE Design Plan                  structure, steering loop, fixed latency, memories, pins,
                                        floorplan, clock trees, power grid, budgets, scan
Platte-SAE Interface Specification      ports, port budgets, resets, lane protocol, output,
                                        function and registers
Platte-SAE Integration Notes            hand-off views, pins, clocks, resets, power, scan and
                                        software start-up for chip integration
Platte-SAE Design Review                findings of the design review, their fixes and their cover
Platte-SAE Release Notes                releases by commit, their sign-off runs and file hashes
======================================  =========================================================
