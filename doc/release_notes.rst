.. ============================================================================
.. release_notes.rst  Releases of the block and their files
.. ============================================================================

=========================
Platte-SAE Release Notes
=========================

1 Procedure
===========

A release is named by the commit that it was built from. It is made by a whole
``make signoff`` from a clean checkout of that commit with an empty build folder,
followed by ``signoff run signoff/platte_sae.toml --release`` on the same database. Both
must give SIGNOFF PASS. The views that ``make views`` builds in that run are the
release's hand-off views. The small views are committed under ``views/``, and the
sign-off ``rebuilt`` check holds them equal to the ones built. The GDS, the netlist and
the SPEF files are build outputs, identified below by their SHA-256.

2 Release 1.1
=============

Release 1.1 is commit 01e1582. It lowers the workload power of release 1.0 from
73.05 mW to 51.09 mW by clock gating by function, with the same function, outline,
pins and targets. The clean-checkout ``make signoff`` of this commit is run r18: SIGNOFF
PASS with 30 checks passed, and every project check and view check passed. The release
run on r18's database gave SIGNOFF PASS with 31 checks passed (``record`` held the
figures to ``runs/signoff.csv``), and frozen, levels and faults not applicable. Its
verdicts are kept in ``runs/excerpts/r18_release.txt``.

===========================  ================================================================
File of ``build/views/``     SHA-256 (run r18)
===========================  ================================================================
``platte_sae.gds``           f569c4823820156414e642f1df7618c96bacce0c408699e57f8eae781ced0584
``platte_sae.v``             288b4ec31f0a440954adb67935d83621a19c5575f11ad2e13d1bdd979e172f29
``platte_sae_slow.spef``     6d07256407ce3f7b151bdedba52dfbac0cf5e98a8eae683a587d5339aa363946
``platte_sae_fast.spef``     17f0cbe188a85dc4f8a3779fc2d7a7e1933e67f6175523b1ead08df962cf585d
===========================  ================================================================

The GDS header holds the time at which it was streamed (2026-12-24 11:38:18 in run
r18), so a rebuild of the same commit gives another SHA-256 for the GDS even where the
layout is equal. The final netlist of run r18 was equal to that of run r17, which was
built from the same sources.

================================  ======================  =============
Figure                            Release 1.1             Release 1.0
================================  ======================  =============
Power, workload, typical corner   51.09 mW                73.05 mW
Setup, slow corner, func          +0.314 ns               +0.464 ns
Setup, slow corner, shift         +1.050 ns               +0.410 ns
Hold, fast corner                 +0.037 ns               +0.047 ns
Cells in the final layout         63,508                  65,856
Utilization, final                56.51%                  56.34%
Die                               1,650.40 x 2,455.61 um  the same
================================  ======================  =============

Changed from release 1.0:

* 88 clock gates of the kit's latch type, by function, in the register file, the time
  stampers, the loop filters' integrators and correction, the read data and tap window,
  and each Farrow level following the set strobe. Their test enable is ``scan_en``.
* The outline, the core and every pin are release 1.0's, held by the floorplan check
  against the committed abstract.
* Smaller clock-tree buffers, buffered gate feeds from the stripe taps, a larger core
  reset tree for scan shift, and an ECO stage that delays hold misses and splits slow
  setup stages.
* Hand-off views committed under ``views/`` and compared at sign-off.

Open in release 1.1:

* DRC does not check density, because the flow adds no fill.
* One mutant survives the locked bench in the loop filter's integrator hold
  (``sae_dpll``), within the mutants check's bars. A later bench on main, which sign-off
  does not count at a release, catches it.
* The SRAM read ports read both banks at each set.

3 Release 1.0
=============

Release 1.0 is commit c82d2f5, run r15, signed off at 73.05 mW. Its hand-off views were
not committed, and the SHA-256 of its GDS, netlist and SPEF files was not recorded.
