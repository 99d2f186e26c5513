.. ===========================================================================
.. r19_release.rst: release 1.1 sign-off from a clean clone
.. ===========================================================================

============================================
r19: release 1.1 sign-off from a clean clone
============================================

1. Run
======

Release 1.1 is commit ae09d8f. ``make release`` ran in a fresh clone of
that commit beside the project's other folders, with an empty build
folder. It synthesized the RTL, built every layout stage to GDS on eight
threads, built the views, ran the project's own checks and then the
sign-off run with the release bars:

.. code-block:: text

   make release
   signoff run signoff/titanite_vtx.toml -j 4 --release --out build/signoff/full

The whole target took 2 h 32 min (9,146 s), of which the sign-off run took
2 h 20 min (8,424 s), with 16.6 GB at its peak, and ended with exit status
0. The DRC draws and IR cases of r20 ran beside it on up to six further
cores, and a global-route probe of r20 on four. The release run compares
its figures with runs/signoff.csv, which the recording run r18 wrote on
commit 958b57c. Commits between the two
change only the README, the integration notes, the review table, the run
records and runs/signoff.csv. The final DEF, the synthesized netlist and
the final netlist of this clone are byte-identical to those of r18, and
the rebuilt LEF and Liberty views to the committed ones.

2. Verdict
==========

The verdict was SIGNOFF PASS with the release bars, so nothing was open.
The last lines of the report are quoted below.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 7911 s
   PASS  drc          3 of 3 items passed, 8206 s
           note: the deck ran on 143 of the die's 713 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 8388 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS titanite_vtx: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the 15 recorded figures with r18's and found
each equal. The project's own checks passed in the same target, each with
its bad inputs failing as they must:

=====================================  =============================================
Check                                  Result
=====================================  =============================================
scan flush on the final netlist        8 chains, 64,584 bits, 0 errors; a swapped
                                       flop and a cut chain fail
four-state reset check                 0 errors; two bad inputs fail
lane registers behind closed gates     12 of 12 bench runs, no register changed at
(make lane-hold)                       a held edge; two bad inputs fail
clock and cell-share targets           skew 64.8 / 41.9 ps, insertion 312.4 /
                                       188.8 ps (SS / FF), hold buffers 1.77%,
                                       SLVT 6.38%; no tree and an unclassified
                                       sink fail
views in a stub top                    47 of 47, port slacks within 0.78 ps of
                                       flat timing; a missing OVERLAP and a
                                       shifted arc fail
floorplan check                        0 failures, 0 open misses, all nine units
                                       in their regions; a moved pin and a moved
                                       unit fail
outline stop                           the floorplan stops at 56.35%
=====================================  =============================================

3. Release 1.0 against release 1.1
==================================

Slack is the sign-off command's, with extracted parasitics and 5%
derates. Every figure that rests on the typical-only SRAM views is an
estimate. The worst bump offsets of release 1.1 were measured on its
layout in r18 (whose final DEF is this run's) and in r20; those of 1.0 in
r16. Wire length, power and the IR drop at the nominal offset are this
run's; the placer's estimate, the global route and the clock-tree buffers
come from the flow's logs of this clone.

==============================================  ======================  ======================
Figure                                          1.0 (r16, 44e2521)      1.1 (r19, ae09d8f)
==============================================  ======================  ======================
synthesized cells                               118,926                 121,474
standard cells, final / cell area               137,769 / 20,153.3      138,562 / 20,415.6 um^2
signal wire, detailed route                     989,982 um              1,102,282 um
placer's routing estimate, busiest 1%           1.07                    17.5
global route, edges over adjusted capacity      1, 0 short              41, 0 short
setup, func, SS                                 +97.0 ps                +41.3 ps
setup, func, TT / FF                            -                       +218.2 / +294.8 ps
setup, shift and capture, SS                    +4.321 ns (capture,     +4.379 ns
                                                r16b)
hold, func, FF / SS                             +10.7 / +28.7 ps        +10.4 / +28.6 ps
hold, shift and capture, FF                     +10.7 ps                +9.9 ps
clock skew, SS / FF                             64.7 / 47.5 ps          64.8 / 41.9 ps
insertion delay, SS / FF                        307.0 / 182.4 ps        312.4 / 188.8 ps
clock-tree buffers (clk / reg_clk)              -                       833 / 10
hold buffers, share of cell area                3.62%                   1.77%
SLVT share of cells                             9.93%                   6.38%
power on the workload                           132.5 mW                134.3 mW
IR drop, nominal offset, VDD / VSS              1.38% / 1.75%           1.39% / 1.75%
IR drop at (12.1, 7.9), VDD's worst             2.64% / 1.33%           2.66% / 1.33%
IR drop at (32.1, 27.9), VSS's worst            1.78% / 2.49%           1.78% / 2.52%
IR drop at (32.1, 20.4), vertex state           -                       1.64% / 2.44%
IR drop at (7.9, 17.3), north-west, VDD         -                       1.51% / 1.65% (r20)
IR drop at (27.9, 37.3), north-west, VSS        -                       1.96% / 1.25% (r20)
router markers, flow / sign-off                 0 / 0                   0 / 0
DRC and LVS                                     clean                   clean
mutants, default draw / control                 26 of 30 / 19 of 20     27 of 30 / 19 of 20
coverage, lines / branches                      98.9% / 97.2%           98.9% / 97.2%
bench, cycles per event / turnaround            6,987 / 110             6,993 / 111
units in their regions                          2 of 9                  9 of 9
==============================================  ======================  ======================

The worst setup path of 1.1 lies inside lin (u_lin.s2_x to u_lin.s2_p),
which the west column holds at 0.48 of its area. Each drop at a
south-east offset peaks at lane 1's south-east weight store, which did
not move. The 1.0 column's capture figure and its TT and FF setup were not
in r16's report; the capture figure comes from r16b on the same layout.

4. Second mutant draw
=====================

The second draw, which r16a ran on the RTL before R38, ran again on
release 1.1's RTL in the same clone after the release run:

.. code-block:: text

   signoff run signoff/titanite_vtx.toml --only design,bench,mutants -j 2 --seed 2 --out build/signoff/mut2
   PASS  mutants      2 of 2 items passed, 1623 s
     all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
     control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors are 0, 4 and 20 over all modules and 91, 97 and 103 in the
control draw. The first five are r16a's, whose reasons were read on the
RTL before R38. R38 changed lane.sv from line 441 on and the solver:
mutants 0, 4, 91 and 97 lie in regs, sched and res_tx, and 20 in the
lane's seq_active at line 96, none of which changed. Mutant 4's count
rests on six steps of equal length, which R38 lengthens by one cycle each
and keeps equal, so 8 + 6 D(N) stays even.
Mutant 103 sets bit 4 of track's reset value in res_tx (res_tx.sv:169),
so that track reads 16 after a reset. On 44e2521 the sign-off set it
aside by its rule for a RAM's idle pins; here it was drawn and survived.
No port shows it: track drives only the weight stores' read address, and
active resets to 0, so the read enable is low until the first edge out of
reset, which loads track with 0 in the branch for an idle transmitter.
This is a reading of the RTL that no kept check covers. The control draw
catches one mutant fewer than on d6b0c97 (18 of 20), and both draws stay
over their bars.

5. Open
========

- Global route leaves 41 edges over the adjusted capacity after repair,
  all with free tracks, against the target of none. r20 reads their
  cause; they stay open in release 1.1.
- DRC ran on 143 of the die's 713 windows in this run; r20 adds draws on
  the same layout, still not all windows.
- The worst bump offsets rest on the reasoning of r10 and r20 and on the
  measured cases, not on a scan of every offset.
