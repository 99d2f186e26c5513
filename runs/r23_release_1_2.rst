.. ===========================================================================
.. r23_release_1_2.rst: release 1.2 sign-off from a clean clone
.. ===========================================================================

============================================
r23: release 1.2 sign-off from a clean clone
============================================

1. Run
======

Release 1.2 is commit 353d82f. ``make release`` ran in a fresh clone of
that commit with an empty build folder. It synthesized the RTL, built
every layout stage to GDS on eight threads, built the views, ran the
project's own checks and then the sign-off run with the release bars:

.. code-block:: text

   make release
   signoff run signoff/titanite_vtx.toml -j 4 --release --out build/signoff/full

The whole target took 1 h 34 min (5,637 s), of which the sign-off run
took 1 h 27 min (5,238 s), with 15.1 GB at its peak, and ended with exit
status 0. Global-route probes of r24 on four threads and two DRC draws of
r24 on four cores ran beside it. The release run compares its figures
with runs/signoff.csv, which the recording run r22 wrote on commit
cc5bb55; commit 353d82f changes only run records and documents after it.
The synthesized netlist, the final netlist and the final DEF of this
clone are byte-identical to those of a build of cc5bb55 made on the same
machine in the same session, and the rebuilt LEF and Liberty views to the
committed ones.

2. Verdict
==========

The verdict was SIGNOFF PASS with the release bars, so nothing was open.
The last lines of the report:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4887 s
   PASS  drc          3 of 3 items passed, 5047 s
           note: the deck ran on 143 of the die's 713 windows; --seed draws others
           note: 131904 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5221 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS titanite_vtx: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the 15 recorded figures with r22's and found
each equal. The mutant check caught 27 of 30 in the default draw and 19
of 20 in the control draw, with survivors 17, 18, 22 and 101, as in r19
and r22. The project's own checks passed in the same target, each with
its bad inputs failing as they must:

=====================================  =============================================
Check                                  Result
=====================================  =============================================
scan flush on the final netlist        8 chains, 64,584 bits, 0 errors; a swapped
                                       flop and a cut chain fail
four-state reset check                 0 errors; the bad input fails
lane registers behind closed gates     12 of 12 bench runs, no register changed;
                                       the bad inputs fail
clock targets (make targets)           skew 71.4 / 48.8 ps, insertion 314.6 /
                                       197.0 ps (SS / FF), hold buffers 2.12%,
                                       SLVT 7.41%; the bad inputs fail
views in a stub top (check-views)      47 passed; port slacks within 1.29 ps at SS
                                       and 0.59 ps at FF of flat timing; a
                                       missing OVERLAP and a shifted arc fail
floorplan (check-floorplan)            0 failures, 0 open misses; a moved pin and
                                       a moved unit fail; the outline stops at
                                       56.35%
=====================================  =============================================

3. Release 1.1 against release 1.2
==================================

Slack is the sign-off command's, with extracted parasitics and 5%
derates. Every figure that rests on the typical-only SRAM views (slack,
skew, insertion, power, IR) is an estimate. The worst bump offsets of
1.2 were measured in r22 on the same layout; the placer's estimate, the
global route and the clock buffers come from the flow's logs of this
clone; the rest is this run's.

==============================================  ======================  ======================
Figure                                          1.1 (r19, ae09d8f)      1.2 (r23, 353d82f)
==============================================  ======================  ======================
standard cells, final / cell area               138,562 / 20,415.6 um^2 139,313 / 20,512.0 um^2
signal wire, detailed route                     1,102,282 um            1,126,003 um
placer's routing estimate, busiest 1%           17.5                    17.4
global route, edges over adjusted capacity      41, 0 short             8, 0 short
setup, func, SS / TT / FF                       +41.3 / +218.2 /        +83.0 / +236.9 /
                                                +294.8 ps               +304.6 ps
setup, shift and capture, SS                    +4.379 ns               +4.381 ns
hold, func, FF / SS                             +10.4 / +28.6 ps        +10.4 / +33.6 ps
hold, shift and capture, FF                     +9.9 ps                 +10.4 ps
clock skew, SS / FF                             64.8 / 41.9 ps          71.4 / 48.8 ps
insertion delay, SS / FF                        312.4 / 188.8 ps        314.6 / 197.0 ps
clock-tree buffers (clk / reg_clk)              833 / 10                941 / 9
hold buffers, share of cell area                1.77%                   2.12%
SLVT share of cells                             6.38%                   7.41%
power on the workload                           134.3 mW                134.5 mW
IR drop, nominal offset, VDD / VSS              1.39% / 1.75%           1.39% / 1.75%
IR drop, worst measured offset, VDD / VSS       2.66% / 2.52%           2.67% / 2.52% (r22)
router markers, flow / sign-off                 0 / 0                   0 / 0
DRC and LVS                                     clean                   clean; two more DRC
                                                                        draws clean (r24)
mutants, default draw / control                 27 of 30 / 19 of 20     27 of 30 / 19 of 20
bench, cycles per event / turnaround            6,993 / 111             6,993 / 111
units in their regions                          9 of 9                  9 of 9
==============================================  ======================  ======================

The worst setup path at SS lies inside lin (u_lin.s3_x to u_lin.s3_p),
and the worst hold path at FF is trk_data[9] into u_trk_rx.event_seeds.

4. Open
=======

- Global route leaves 8 edges over the adjusted capacity, all with free
  tracks, against the target of none (r21, r24).
- DRC ran on 143 of the die's 713 windows in this run; with the two
  draws of r24 the deck has run on 295 of them on this layout.
- The worst bump offsets rest on the derivations of r10, r20 and r22 and
  on seven measured cases, not on a scan of every offset.
- CI was not run on a fresh clone of the commit that records this run
  before it landed.
