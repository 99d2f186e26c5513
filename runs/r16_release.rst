.. ===========================================================================
.. r16_release.rst: release 1.0 sign-off from a clean clone
.. ===========================================================================

============================================
r16: release 1.0 sign-off from a clean clone
============================================

1. Run
======

Release 1.0 is commit 44e2521. ``make release`` ran in a fresh clone of
that commit with an empty build folder. It synthesized the RTL, built
every layout stage to GDS on eight threads, built the views, ran the
project's own checks and then the sign-off run with the release bars:

.. code-block:: text

   make release
   signoff run signoff/titanite_vtx.toml -j 4 --release --out build/signoff/full

The whole target took 3 h 2 min (10,898 s), of which the sign-off run took
2 h 40 min (9,601 s), with 15.6 GB at its peak. The target ended with exit
status 0. The release run compares its figures with runs/signoff.csv,
which the recording run r15 wrote on commit 1d1e764. Commits between the
two change only documents, records, runs/signoff.csv and the release
target, and the final DEF, the synthesized netlist and the final netlist of
this clone are byte-identical to those of r15.

2. Verdict
==========

The verdict was SIGNOFF PASS with the release bars, so nothing was open.
The last lines of the report are quoted below.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 8646 s
   PASS  drc          3 of 3 items passed, 9477 s
           note: the deck ran on 143 of the die's 713 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 9572 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS titanite_vtx: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks passed in the same target, each with its bad
inputs failing as they must. Their lines are listed below.

=====================================  =============================================
Check                                  Result
=====================================  =============================================
scan flush on the final netlist        8 chains, 61,416 bits, 0 errors; a swapped
                                       flop and a cut chain fail
four-state reset check                 0 errors; two bad inputs fail
clock and cell-share targets           skew 64.7 / 47.5 ps, insertion 307.0 /
                                       182.4 ps (SS / FF), hold buffers 3.62%,
                                       SLVT 9.93%; no tree and an unclassified
                                       sink fail
views in a stub top                    46 of 46; a missing OVERLAP and a shifted
                                       arc fail
floorplan check                        0 failures, 12 open misses; a moved pin
                                       and a moved unit fail
outline stop                           the floorplan stops at 55.46%
=====================================  =============================================

3. Figures
==========

The figures below come from the report of this run and equal those of r15.
The README's table of targets was compared with them line by line, and
every figure that it credits to the whole sign-off run is the same here.
Figures that rest on the typical-only SRAM views are estimates.

=========================================  ==========================
Figure                                     r16 (44e2521)
=========================================  ==========================
setup slack, SS, func                      +97.0 ps
hold slack, FF / SS, func and shift        +10.7 / +28.7 ps
setup slack, SS, shift                     +4,320.7 ps
IR drop, nominal bump offset, VDD / VSS    1.38% / 1.75%
power on the workload                      132.5 mW
router markers                             0
DRC markers judged                         0
synthesized cells                          118,926
placed cells                               137,769
cell area, placed and routed               20,153.3 um^2
wire length                                989,982 um
mutants, default draw                      26/30, 19/20
coverage, lines / branches                 98.9% / 97.2%
bench, cycles per event / turnaround       6,987 / 110
=========================================  ==========================

4. Worst bump offsets on this layout
====================================

The worst offsets of r10 were measured on a routed layout with older RTL.
Both were measured again on the layout of r15, which is this run's, with
``signoff run build/ir/CASE.toml --only ir -j 1``, where each case is a
copy of the configuration that includes the sources that flow/bumps.tcl
writes for its offset, run as ``make bumps`` runs it with BUMP_DX and
BUMP_DY set. The cases took 3,790 s and 4,197 s. The offsets are those that
section 3 of r10 derives: the rail's nearest column as far west of the east
edge and its lowest row as far north as the pad rule allows. The 7 um mesh
puts two whole straps under every pad at every offset.

=================  ===========  ==========  ==========  ========
Case               Offset (um)  VDD         VSS         Pads a
                                                        rail
=================  ===========  ==========  ==========  ========
nominal (r16)      0, 0         1.38%       1.75%       26, 31
worst for VDD      12.1, 7.9    **2.64%**   1.33%       29, 26
worst for VSS      32.1, 27.9   1.78%       **2.49%**   26, 29
=================  ===========  ==========  ==========  ========

Both drops peak at the weight store u_wstore1.buffer0_m1 (294.7, 22.3 um),
as in r10. On the older layout r10 had measured 2.61% and 2.15% at offsets
3 um nearer the east edge, (15.1, 7.9) and (35.1, 27.9). The worst cases
were first started beside the release run and stopped after 40 minutes to
keep its memory free, then run again one at a time. The figures are
estimates, because the SRAM views are typical-only.

5. After the release
====================

Commits after 44e2521 are not part of release 1.0. They add a bench event
that catches mutant 26 and a check of the lane registers behind closed
gates (r16a), and a capture mode in sign-off with its hand-off SDC (r16b).
The capture mode adds 61,298 timed endpoints and one exception, so the
next whole run must record (``make signoff``) before ``make release``
can compare with it.

On commit ccf27a7, with the release layout, the bench on both netlists and
coverage passed with the new framing event:

.. code-block:: text

   signoff run signoff/titanite_vtx.toml --only gatesim,coverage -j 4 --out build/signoff/head_gatesim
   PASS  coverage     3 of 3 items passed, 457 s
   PASS  gatesim      24 of 24 items passed, 2006 s

Coverage stays at 98.9% of lines and 97.2% of branches.

6. Unchecked and open
=====================

- Seven of nine units lie outside their floorplan regions (r09); the
  floorplan check lists them open.
- One gcell edge is over the adjusted capacity by a track, inside the
  reserve; none is short of tracks.
- The DRC deck ran on sampled windows (143 of 713). A second draw on the
  identical layout passed in r15.
- The worst bump offset rests on the reasoning of r10, section 3, and on
  the cases above, not on a scan of every offset.
- Release 1.0 carries no capture-mode timing. That mode was timed on the
  same layout by a partial run (r16b), which passed.
