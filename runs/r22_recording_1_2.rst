.. ===========================================================================
.. r22_recording_1_2.rst: recording sign-off of the release 1.2 candidate
.. ===========================================================================

==================================================================
r22: recording sign-off of the release 1.2 candidate, IR offsets
==================================================================

1. Run
======

The release 1.2 candidate is the layout of r21 (commit aad2483) with its
Liberty views and pictures (commit cc5bb55). ``make signoff`` ran in a
fresh clone of cc5bb55 beside the project's other folders, with an empty
build folder. It synthesized the RTL, built every layout stage to GDS on
eight threads, built the views, ran the project's own checks and then the
recording sign-off run:

.. code-block:: text

   make signoff
   signoff run signoff/titanite_vtx.toml -j 4 --record --out build/signoff/full

The whole target took 2 h 37 min (9,423 s), of which the sign-off run
took 2 h 25 min (8,715 s), with 15.4 GB at its peak, and ended with exit
status 0. One IR case of section 5 at a time ran beside it on one core.

An earlier attempt of the same target with ``SIGNOFF_JOBS=8``, with three
IR cases and a CI run beside it, was killed by the kernel for want of
memory after 3,059 s of its sign-off run, when its own process held 11 GB;
none of its results is used.

The recording run's synthesized netlist is byte-identical to that of
release 1.1's release run (r19), its final DEF to that of the build of
r21, and its rebuilt LEF and Liberty views to the committed ones.

2. Verdict
==========

.. code-block:: text

   PASS  routing      6 of 6 items passed, 8079 s
   PASS  drc          3 of 3 items passed, 8560 s
           note: the deck ran on 143 of the die's 713 windows; --seed draws others
           note: 131904 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 8687 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS titanite_vtx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The verdict was SIGNOFF PASS without the release bars: the pending list is
empty, and the record check does not compare in a recording run, so the
release run is still needed to compare the figures with this record. The
mutant check caught 27 of 30 in the default draw and 19 of 20 in the
control draw, with survivors 17, 18, 22 and 101, as in r19. The worst
setup path at SS is inside lin, u_lin.s3_x to u_lin.s3_p; the worst hold
path at FF is trk_data[9] into u_trk_rx.event_seeds.

3. The project's own checks
===========================

All passed in the same target, each with its bad inputs failing as they
must:

=====================================  =============================================
Check                                  Result
=====================================  =============================================
scan flush on the final netlist        8 chains, 64,584 bits, 0 errors; a swapped
                                       flop and a cut chain fail
four-state reset check                 0 errors; the bad input fails
lane registers behind closed gates     12 of 12 bench runs, no register changed;
                                       the bad input fails
clock targets (make targets)           skew 71.4 / 48.8 ps, insertion 314.6 / 197.0
                                       ps at SS / FF, hold buffers 2.12%, SLVT
                                       7.41%; a placed database and a missing sink
                                       fail
views in a stub top (check-views)      47 passed; port slacks within 1.29 ps at SS
                                       and 0.59 ps at FF of flat timing (484 a
                                       corner); a missing OVERLAP and a shifted arc
                                       fail
floorplan (check-floorplan)            0 failures, 0 open misses, 9 of 9 units in
                                       their regions; a moved pin and a moved unit
                                       fail; the outline stops at 56.35%
=====================================  =============================================

4. Figures against release 1.1
==============================

The sign-off figures of the two layouts, from this run and from r19
(release 1.1, whose figures equal r18's). Slack, skew, insertion, power
and IR rest on the typical-only SRAM views and are estimates.

=========================================  ==================  ==================
Figure                                     release 1.1 (r19)   1.2 candidate
=========================================  ==================  ==================
setup, func, SS                            +41.3 ps            +83.0 ps
hold, func, FF / SS                        +10.4 / +28.6 ps    +10.4 / +33.6 ps
hold, shift and capture, FF                +9.9 ps             +10.4 ps
setup, shift and capture, SS               +4.379 ns           +4.381 ns
skew, SS / FF (make targets)               64.8 / 41.9 ps      71.4 / 48.8 ps
insertion, SS / FF (make targets)          312.4 / 188.8 ps    314.6 / 197.0 ps
clock buffers (flow)                       833                 941
hold buffers / SLVT share                  1.77% / 6.38%       2.12% / 7.41%
placed cells / cell area                   138,562 /           139,313 /
                                           20,415.6 um^2       20,512.0 um^2
signal wire / vias                         1,102,282 um /      1,126,003 um /
                                           1,499,689           1,494,282
global-route edges over the reserve        41, 0 short         8, 0 short
router markers, sign-off / flow            0 / 0               0 / 0
DRC markers judged (default draw)          0                   0
power on the workload                      134.3 mW            134.5 mW
IR, nominal offset, VDD / VSS              1.39% / 1.75%       1.39% / 1.75%
IR, worst measured offset, VDD / VSS       2.66% / 2.52%       2.67% / 2.52%
units in their regions                     9 of 9              9 of 9
=========================================  ==================  ==================

The worst setup path lies inside lin in both layouts (r18: u_lin.s2_x to
u_lin.s2_p; here u_lin.s3_x to u_lin.s3_p), and why its slack doubled was
not read. The recorded figures that moved are setup slack (+101%),
hold slack (+5%), wire length (+2.2%), cell area (+0.5%) and power
(+0.2%); runs/signoff.csv holds this run's figures.

5. IR drop at the worst bump offsets
====================================

r10 derives the south-east offsets, where lane 1's weight stores stand, and
r20 the north-west ones, where lane 0's stand. In release 1.2 the vertex
state stands at the core's north edge, x 165.7 to 198.9 um and y 177.3 to
224.1 um. Its drop is worst where its nearest pad column lies as far west
of it and its highest pad row as far south as the pad rule allows. A pad's
centre must lie 8 um inside the die, so in the north arm the column at x =
192.1 um falls off with dx = 32.1 um and the row at y = 217.3 um falls
off with dy = 17.3 um, which leaves the column at x = 152.1 um, 13.6 um
west of the macro, and the row at y = 177.3 um, under its south edge:
offset (32.1, 17.3) um for VDD and, with the VSS pads 20 um off in x and
y, (12.1, 37.3) um for VSS. Each case was written by ``make bumps`` with
BUMP_DX and BUMP_DY on the four-thread build of r21, whose DEF is
byte-identical to the final one of the recording run, and ran as
``signoff run build/ir/CASE.toml --only ir -j 1`` on a copy of the
configuration with the case's sources (3,149 to 4,247 s, 4.0 GB each).

=================  ===========  ==========  ==========  ==========================================
Case               Offset (um)  VDD         VSS         Peaks, VDD / VSS
=================  ===========  ==========  ==========  ==========================================
nominal            0, 0         1.39%       1.75%       lane 1's weight store, both
(recording run)
south-east, VDD    12.1, 7.9    **2.67%**   1.33%       lane 1's weight store u_wstore1.buffer0_m1
                                                        (294.7, 22.3), both
south-east, VSS    32.1, 27.9   1.78%       **2.52%**   the same, both
north-west, VDD    7.9, 17.3    **1.40%**   1.65%       clkbuf_leaf_46_clk (60.4, 223.3) / lane
                                                        1's weight store
north-west, VSS    27.9, 37.3   1.97%       **1.25%**   lane 1's weight store / lane 0's weight
                                                        store u_wstore0.buffer1_m1 (66.2, 202.8)
vertex state, VDD  32.1, 17.3   **1.68%**   2.27%       lane 1's weight store, both
vertex state, VSS  12.1, 37.3   2.58%       **1.23%**   lane 1's weight store / the vertex
                                                        state u_vstate (182.3, 200.4)
=================  ===========  ==========  ==========  ==========================================

The vertex state's VSS rail peaks at the macro at its own offset, as
derived, at 1.23%; its VDD case still peaks at lane 1's weight store. The
south-east offsets stay the worst measured, at 2.67% for VDD and 2.52% for
VSS, within 0.01 point of release 1.1's. The figures are estimates, since
the SRAM views are typical-only.

6. CI
=====

``.ci/run`` in a fresh clone of cc5bb55, with an empty HOME and PATH set
to /usr/local/bin:/usr/bin:/bin, printed "ci: passed" and exited 0 after
1,043 s, while the first recording attempt ran beside it.

7. Open
=======

- The release run of the candidate (``make release`` in a fresh clone of
  the commit that holds this run's runs/signoff.csv) is not made, so 1.2
  is not released; release 1.1 (ae09d8f) stays the signed-off release.
- Global route leaves 8 edges over the adjusted capacity, all with free
  tracks, against the target of none (r21).
- DRC ran on the default draw of 143 of the die's 713 windows; no further
  draw ran on this layout.
- The worst bump offsets rest on the derivations of r10, r20 and section 5
  and on the seven measured cases, not on a scan of every offset.
