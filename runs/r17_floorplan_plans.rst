.. ===========================================================================
.. r17_floorplan_plans.rst: three floorplans from the measured connections
.. ===========================================================================

=====================================================
r17: three floorplans planned from the connections
=====================================================

1. Runs
=======

The runs below took the layout flow from synthesis to global route on
eight threads, each in a build folder of its own, and judged each plan
there. They started from commit 74760be (release 1.0's RTL and flow), and
the chosen plan went on to GDS at commit cbc52f5. Runs 1a to 2a used the
frozen netlist of release 1.0 (118,926 cells). Runs 2b to 3e used the
netlist with the lanes' hand-over registered (121,474 cells, commit
6ef1972, review entry R38).

``make connections`` (scripts/connections.py) measured the buses of the
frozen netlist before the first plan. Its widest rows, from the table that
the script generated:

.. code-block:: text

   From        To          Bits
   lane0       solver        1968
   lane1       solver        1968
   tstore      lane0          658
   tstore      lane1          658
   trk_rx      sched          417
   lin         tstore         337
   solver      vstate         263
   vstate      regs           257
   vstate      res_tx         256

On the registered hand-over the two rows of the lanes to the solver read
528 and the rest are unchanged. A netlist with one cell master unknown to
the LEFs stops the script ("connections: no LEF for DFFHQNx9_ASAP7_75t_R",
exit 1).

The first plan was read by a reviewer with no part in it before its
layout runs, and its findings are R33 to R37 of the design review.

2. Plans and causes
===================

Plan 1 moved the track store east to end at the east arm (x 58.6 to
187.0 in its run), held lane 0 in the north arm and lane 1 in the east
arm, and put the solver, norm and res_tx in a hub north of the track
store and west of the notch. Three rules for what a fence holds were
tried on it. In run 1a the lanes' candidate muxes joined the lanes: the
solver's select then crossed to both arms and back in one cycle, and
global placement read -457.2 ps (u_solver.cand to u_solver.sum_a). The
run then stopped in the scan stitching on a name clash in the flow
script, so it has no global route. In runs 1b and 1c the muxes were left
free or went to the solver. Both overflowed along the east arm's edge at
x = 200 from y = 0 to 112 (congestion pictures r17/congestion_1b.png and
_1c.png): 6,026 and 5,433 nets of the placed design cross that edge,
against about 1,700 to 2,200 tracks, since behind most of that edge the
track store leaves only M6.

Plan 2 put the track store back at release 1.0's place (x 46.7 to
175.0) and gave the hub the 24 um strip east of it, so that lane 1 met
the hub across the whole edge. Run 2a still crossed it with 4,760 nets
and overflowed on 24% of the die. The candidate muxes of the frozen
netlist mix both lanes at their first level, so whatever the fence, about
1,000 to 2,000 hand-over bits of lane 1 must leave the arm. This is the
cause of R38: the lanes now register the selected candidate's sums
(528 bits), and run 2b repeated plan 2 on that netlist. The edge was then
no longer the worst place. The overflow moved to the hub's strip, where
norm was drawn out along 96 um, and to the north-west corner, where the
macro wrappers' registers, free of any fence, had been pushed far from
their macros (congestion_2b.png).

Plan 3 keeps the track store of plan 2, gives the strip to lane 1, moves
norm to the notch's inner corner beside lane 1, and puts the macro
wrappers and the logic that a macro's read data reach in the fence of the
unit that owns the macro. In run 3a the logic fed by the track store was
still free and piled up in the north-west corner. In run 3b it went with
the lane that it feeds, and global route came within 77 edges of the
adjusted capacity, none short of tracks. The rest sat at the vertex
state's pin edge and in the band above the track store. Run 3c thinned
the cells in front of the vertex state's 523 pins with an 8 um strip at
30% and moved the hub and lane 0 off the band's lowest 4 um: 41 edges
over the adjusted capacity after repair. Runs 3d and 3e gave the vertex
state's readers a region of their own in front of its pins. 3d lost
106 ps in the solver, whose fence that region split, and 3e left one
edge short of tracks, so plan 3 goes on as run 3c.

3. Figures
==========

The table gives each run's figures at global placement and global route.
The estimate is the global placer's routing demand in its busiest 1% of
bins as a share of the target. It rose from about 1 to 11 to 21 with the
fences whether the route was clean or not, so it did not judge the plans.
Slack is the layout tool's at SS. "After CTS" is after the tree's repair.
Global-route figures are the first route's, with the edges over the
adjusted capacity that remained after the stage's repair.

=====  ============================  ==========  ============  ========  ========  ============================  =========
Run    Change                        Estimate    Wire, GPL     DP WNS    CTS WNS   Global route                  E edge
=====  ============================  ==========  ============  ========  ========  ============================  =========
1.0    release 1.0 flow, this        1.07        866,991 um    +13.7     -17.2     8,088 tracks on 6,180 edges;  1,844
       machine                                                                      1 over adjusted, 0 short
1a     plan 1, muxes with the lanes  12.5        1,582,551 um  -457.2    -         not reached (script fault)    -
                                                               (GPL)
1b     plan 1, interface logic free  11.5        1,610,433 um  -48.7     -56.8     164,074 tracks on 70,016      6,026
                                                                                   edges, 9.5% of the die over
1c     plan 1, logic by fanout only  13.9        1,590,915 um  -87.3     +26.7     168,331 tracks on 64,520      5,433
                                                                                   edges, 7.0% of the die over
2a     plan 2, frozen netlist        20.8        1,896,252 um  +14.0     +4.3      377,210 tracks on 82,685      4,760
                                                                                   edges, 24.1% of the die over
2b     plan 2, hand-over registered  18.5        1,855,916 um  +14.9     -46.4     369,173 tracks on 73,464      4,243
                                                                                   edges, 25.4% of the die over
3a     plan 3, track-store readers   19.0        1,913,526 um  +14.1     +10.8     257,067 tracks on 60,089      1,825
       free                                                                        edges, 20.5% of the die over
3b     plan 3, readers with their    21.0        1,692,944 um  +13.9     -         24,342 tracks on 11,814       -
       lane                                                                        edges; 77 over adjusted,
                                                                                   0 short
3c     3b, vertex-state pin strip,   17.5        1,774,834 um  +10.3     +15.7     23,867 tracks on 12,589       1,588
       band kept clear to y = 100                                                  edges; 41 over adjusted,
                                                                                   0 short
3d     3c, a region for the vertex   15.6        1,781,340 um  -105.8    -101.0    25,436 tracks on 14,333       -
       state's readers, 14.6 um                                                    edges; 25 over adjusted
                                                                                   after the first route
3e     3d, that region 7.6 um wide,  16.1        1,772,812 um  +13.3     +11.5     25,660 tracks on 14,206       -
       no pin strip                                                                edges; 41 over adjusted,
                                                                                   1 short
=====  ============================  ==========  ============  ========  ========  ============================  =========

The E edge column counts the nets of the placed design with pins on both
sides of the east arm's boundary (x = 200.016, y below 112.59). Run 3b's
placement was later redone in its folder by the equivalence target with
3c's settings, so its figures above come from the run's own output before
that, and its tree and edge count were not kept.

The floorplan check on run 3c's placement, which is that of cbc52f5:

.. code-block:: text

   unit trk_rx    599 cells, centroid   17.1  140.2, 100.0 % near the west column
   unit lin      2446 cells, centroid   25.9  114.7, 100.0 % near the west column
   unit sched     359 cells, centroid   36.1   75.6, 100.0 % near the west column
   unit regs      858 cells, centroid   30.5   26.6, 100.0 % near the south-west corner
   unit lane0    5354 cells, centroid  100.7  164.4, 100.0 % near the north arm
   unit lane1    5354 cells, centroid  227.8   55.4, 100.0 % near the east arm
   unit norm     1162 cells, centroid  221.0   84.4, 100.0 % near the inner corner
   unit solver   2856 cells, centroid  146.0  152.0, 100.0 % near the hub
   unit res_tx    706 cells, centroid  177.2  117.2, 100.0 % near the hub
   check_floorplan: PASS, 0 failures, 0 open misses

The same check on release 1.0's placement, with the new regions, fails
15 times: seven units outside their regions and the three macro groups
that moved. Its moved-pin and moved-unit inputs still fail on the new
layout.

4. The chosen plan to GDS
=========================

Run 3c went on to GDS on commit cbc52f5 (make gds, 6 min 42 s on eight
threads). The layout tool's figures at the final database and the clock
and cell targets (make targets) compare with release 1.0 as follows.
Slack rests on the typical-only SRAM views and is an estimate.

=========================================  ===================  ===================
Figure                                     1.0 (r16)            plan 3, cbc52f5
=========================================  ===================  ===================
router markers, flow                       0                    0
global route, edges over adjusted          1                    41, 0 short
capacity after repair
setup slack, flow's final, SS              +72.9 ps             +33.3 ps
hold slack, flow's final                   +11.0 ps             +8.5 ps
signal wire, detailed route                989,982 um           1,102,282 um
standard cells, final                      137,769              138,562
cell area, final                           20,153.3 um^2        20,415.6 um^2
clock skew, SS / FF                        64.7 / 47.5 ps       64.8 / 41.9 ps
insertion delay, SS / FF                   307.0 / 182.4 ps     312.4 / 188.8 ps
hold buffers                               3.62%                1.77%
SLVT share of cells                        9.93%                6.38%
units in their regions                     2 of 9 (old          9 of 9
                                           regions)
=========================================  ===================  ===================

The 1.0 column of flow slack is the flow's own final figure of run 1.0
in section 3, which rebuilt release 1.0's layout on this machine (its
global route matched r15's, one edge over the adjusted capacity). r16's
sign-off slack was +97.0 ps at SS and +10.7 ps of hold at FF.

5. The registered hand-over
===========================

The RTL change of R38 (commit 6ef1972) was checked before the layout runs
that used it. ``signoff run --only lock,design,bench,coverage,mutants``
passed all five checks on it:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 580 s
   figures: bench_cycles_per_event=6993 bench_turnaround_cycles=111

Coverage stayed at 98.9% of lines and 97.2% of branches, and both mutant
draws at 27 of 30 and 19 of 20, with the same survivors as r16a (17, 18,
22 and 101). Every step takes one cycle more in the solver, so the
turnaround rose from 110 to 111 cycles and an event from 6,987 to 6,993
cycles, both within their targets. The unit benches of the lane and the
solver now read the hand-over one cycle after ho_cand, and make lane-hold
now watches the hand-over registers; both pass, and their bad inputs
fail. The placed netlist of run 3c was proved equal to the RTL in
functional mode in 78 s (make equiv-ci).

6. Open
=======

- Global route leaves 41 edges over the adjusted capacity after repair,
  all with free tracks, against a target of none. 19 lie at the vertex
  state's pin edge and 14 in the band above the track store's third
  pair. The detailed router finished with no marker.
- The IR drop at the bump offsets of R35 and the sign-off of this layout
  follow in r18.
