.. ===========================================================================
.. r18_recording_signoff.rst: recording run of the plan 3 layout
.. ===========================================================================

========================================================
r18: recording run of the plan 3 layout (SIGNOFF PASS)
========================================================

1. Run
======

``make signoff`` ran in a fresh clone of commit 958b57c beside the
project's other folders, with an empty build folder. It synthesized the
RTL with the registered hand-over, built every layout stage to GDS on
eight threads, built the views, ran the project's own checks and then
``signoff run signoff/titanite_vtx.toml -j 4 --record``. The whole target
took 148 min 55 s and exited 0. The sign-off run took 8,285 s with a peak
of 15.4 GB. The final DEF is byte-identical to that of run 3c in r17
(commit cbc52f5, whose layout files 958b57c leaves unchanged).

An earlier start on cbc52f5 was stopped after its first sign-off lines:
the check of rebuilt views failed, since the committed Liberty files were
still release 1.0's. Commit 958b57c hands over the plan 3 views, and this
run then passed that check.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        57 of 57 items passed, 4917 s
   PASS  ir           2 of 2 items passed, 5241 s
   PASS  routing      6 of 6 items passed, 7610 s
   PASS  drc          3 of 3 items passed, 8052 s
   PASS  mutants      2 of 2 items passed, 8258 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS titanite_vtx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed in the same clone, each with its bad
inputs failing: the scan flush of the final netlist (8 chains, 64,584 bits,
0 errors), the four-state reset check (0 errors), make lane-hold (12 runs,
no lane register changed at a held edge), the clock and cell targets,
check-views (47 of 47; the model's port slacks within 0.78 ps of flat
timing at SS and 0.57 ps at FF) and the floorplan check (0 failures, 0 open
misses). The outline stop still refuses a netlist of scan flops.

2. Release 1.0 against this layout
==================================

The table compares release 1.0 (r16) with this layout. Slack is the
sign-off command's, with extracted parasitics and 5% derates, and every
figure that rests on the typical-only SRAM views is an estimate. The worst
bump offsets were measured on the same layout (the final DEF of r17's run
3c, identical to this run's) by ``signoff run CASE.toml --only ir -j 1``,
each case a copy of the configuration with the sources that flow/bumps.tcl
writes for its offset (2,956 to 2,973 s each).

==============================================  ======================  ======================
Figure                                          1.0 (r16)               this run (r18)
==============================================  ======================  ======================
synthesized cells                               118,926                 121,474
standard cells, final / cell area               137,769 / 20,153.3      138,562 / 20,415.6 um^2
signal wire, detailed route                     989,982 um              1,102,300 um
placer's routing estimate, busiest 1%           1.07                    17.5
global route, edges over adjusted capacity      1, 0 short              41, 0 short
setup, func, SS                                 +97.0 ps                +41.3 ps
setup, func, FF                                 -                       +294.8 ps
setup, shift and capture, SS                    +4.321 ns (capture)     +4.379 ns
hold, func, FF / SS                             +10.7 / +28.7 ps        +10.4 / +28.6 ps
hold, shift and capture, FF                     +10.7 ps                +9.9 ps
clock skew, SS / FF                             64.7 / 47.5 ps          64.8 / 41.9 ps
insertion delay, SS / FF                        307.0 / 182.4 ps        312.4 / 188.8 ps
clock-tree buffers                              -                       833
hold buffers, share of cell area                3.62%                   1.77%
SLVT share of cells                             9.93%                   6.38%
power on the workload                           132.5 mW                134.3 mW
IR drop, nominal offset, VDD / VSS              1.38% / 1.75%           1.39% / 1.75%
IR drop at (12.1, 7.9), VDD's worst             2.64% / 1.33%           2.66% / 1.33%
IR drop at (32.1, 27.9), VSS's worst            1.78% / 2.49%           1.78% / 2.52%
IR drop at (32.1, 20.4), vertex state (R35)     -                       1.64% / 2.44%
units in their regions                          2 of 9                  9 of 9
==============================================  ======================  ======================

The worst setup path is inside lin (u_lin.s2_x to u_lin.s2_p), which the
west column now holds at 0.48 of its area.
Every drop still peaks at the south-east weight store of lane 1, which did
not move, so the vertex state's new place sets no new peak. The capture
mode's setup in 1.0 came from r16b on the release layout.

3. Open
=======

- The release run of this commit has not been made. ``make release`` must
  run in a fresh clone of 958b57c or a later commit with the same layout,
  and compare with the figures that this run recorded.
- Global route leaves 41 edges over the adjusted capacity, all with free
  tracks, against the target of none (r17).
- DRC ran on 143 of the die's 713 windows, as in release 1.0.
- The worst bump offset rests on r10's derivation and the three cases
  above, not on a scan of every offset.
