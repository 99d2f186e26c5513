.. ===========================================================================
.. r24_roof_probes_drc.rst: the edges over the first track-store macro, more
.. DRC draws on the release 1.2 layout
.. ===========================================================================

==============================================================================
r24: the edges over the first track-store macro, more DRC draws on release 1.2
==============================================================================

1. Scope
========

Release 1.2 (r23) leaves 8 global-route edges over the adjusted capacity,
4 of them in a row over the first track-store macro (r21, section 4).
This record reads their cause, judges probes at global route that act on
it and on the band north of the track store, reads why the best probe's
clock tree misses the insertion cap, and runs more DRC draws on release
1.2's routed layout. Nothing of it changes the released layout: the
probes ran in worktrees of commit 353d82f with changes to
flow/macros.tcl, flow/config.tcl, flow/place_detail.tcl and
flow/global_route.tcl, each behind an environment variable, that are
given below and were not committed. Each probe ran on four threads in a
build folder of its own. R1 ran twice, in two sessions, and gave the same
figures at every stage both times.

2. The edges over the first track-store macro
=============================================

The four edges lie at y = 73.53 um, x = 60.99 to 62.7 um, the last four
gcells of 0.57 um before the macro's east face (x = 63.376 um), where its
pins are. Each carries 7 nets on M6, against a capacity of 6 after the
reserve; over a macro only M6 runs east-west below M8. The nets, read from
the guides and the DEF of the flow's global route (build of r21's layout):

=================================  =================================================
Nets                               Ends
=================================  =================================================
4 write-data nets, wd_in[107],     an inverter at (52.2 to 61.3, 86.4 to 91.8) um,
[112], [117] and [119] of          north of the macro and over its x span, to the
u_tstore.bank0_m0                  pin at y = 71.1 to 74.6 um on the east face
3 nets from lin's region           cells at x = 29.8 to 41.6 um to cells in the
                                   pin channel or east of it (x = 64.9 to 81.9 um)
=================================  =================================================

The pin channel between the pair is 8 um wide at 30% density, too little
for the 512 write-data drivers and registers of both macros, so the
drivers of the upper write-data bits stand north of the macros: 53 of the
128 drivers of the first macro (u_tstore.bank0_m0), 56 of the second
(bank1_m0). Those north of the first macro and over its x span reach their
pins by a route down over the macro on M5 or M7 and east on M6 at the
pin's row, and meet there the nets that cross the macro from lin's region
to its west. The same holds for the second pair (43 drivers north of
bank0_m1), where no net from lin crosses, and no edge is over.

3. Probes at global route
=========================

Each probe placed a partial blockage of 1% density, the "roof", over the
strip north of an east-facing track-store macro, 6 um high from the
macro's halo and as wide as the macro and its west halo, so that the
drivers of its upper pins stand in the channel's mouth or further north.
A full blockage there stops detailed placement on the tap cells under it
(DPL-0033). Each probe ran the flow from the floorplan to global route on
four threads; the first went on to GDS. Edges are the flow's count (first
route / after the repair); slack is the worst setup slack at SS after
global route's repair, with the clock tree's estimate.

=====  ====================================================  =====  ==========  ==============================
Name   Change from release 1.2's flow                        Edges  Slack (ps)  Where the edges lie
=====  ====================================================  =====  ==========  ==============================
R1     roof over the three east-facing macros (bank0_m0,     4/2    +11.9       the band north of the track
       bank0_m1, bank0_m2)                                                      store, x = 130.5 and 141.4 um
R2     roof over the first one (bank0_m0) alone              7/2    -6.3        lane 0's weight stores and lin
R3     R1, and a zone of 30% density over the band, x 140    35/32  +21.3       the band
       to 196, y 96 to 106 um (r21's attempt H)
=====  ====================================================  =====  ==========  ==============================

No probe left an edge over the first track-store macro, so the roof
removes the cause that section 2 reads. The edges that remain move with
the placement.

- R1 went on to GDS: setup +13.5 ps and hold +11.9 ps in the flow's final
  report (release 1.2: +62.8 and +12.1 ps), 0 router markers, every unit
  in its region (``make check-floorplan``: 0 failures, 0 open misses),
  hold buffers 1.85%, SLVT 7.86%, skew 73.9 ps at SS. Its clock tree has
  822 buffers, and the latest register, u_solver.d1[17], is clocked at
  355.5 ps at SS, over the insertion cap of 350 ps: ``make targets``
  fails. Its worst setup path lies inside lin. Rejected.
- R2 misses setup at global route by 6.3 ps and leaves 2 edges at lane
  0's weight stores. Rejected.
- R3 brings back the band's crowding that rejected r21's attempt H, now
  without the track-store edges. Rejected.

No probe carries a congestion picture; the edges are placed by the
flow's count. The roof removes the cause of four of release 1.2's eight
edges. R1 leaves two, and section 5 reads why its clock tree is later.

4. The band north of the track store
====================================

R1's two edges and one of release 1.2's lie in the band between the
track store's top (y = 86 um) and the hub, at y = 100 to 105 um. At R1's
edge x = 141.4 um, y = 100.3 um, 19 nets use 18 tracks; 14 of them are
hops of repair buffers that start at x = 101.7 to 137.1 um and end at the
solver's hand-over muxes at x = 172.6 to 191.5 um, all within y = 99.1 to
100.7 um. Each carries one bit of lane 0's registered hand-over
(u_lane0.ho_sa, ho_sb, at y = 176.8 to 186.8 um) to the solver's sum
registers (u_solver.sum_a, sum_b) at x = 166 to 191 um and y = 100 to
108 um, the south-east end of the solver's strip, nearest lane 1. The
repair after detailed placement (flow/place_detail.tcl) placed each
buffer at the lower corner of its hop's L, so the wire goes down lane 0's
side and east along one row of the band.

The nets that cross x = 160 um between y = 86 and 112.6 um on a
horizontal layer, read from the guides of release 1.2's global route and
classed by the units of the registers that drive and take them:

=================================  ======
From and to                        Nets
=================================  ======
lane 0 to the solver               241
inside the solver                  115
lane 1 to the solver               77
norm to lane 0                     67
lane 0 to norm                     19
sched to norm                      19
lane 1's weight store and res_tx,  42
both ways
others                             72
all                                652
=================================  ======

The band's 46 rows of gcells offer at most 828 tracks at 18 a gcell
after the reserve, so at this line it runs at 79% or more, and full
where lane 0's hand-over meets the solver's strip. Five probes act on
that traffic; Q5 ran last and is listed beside Q1 and Q2, which also
move the hand-over's receivers:

=====  ====================================================  =====  ==========  ==============================
Name   Change from release 1.2's flow                        Edges  Slack (ps)  Where the edges lie
=====  ====================================================  =====  ==========  ==============================
Q1     R1, and the solver's and res_tx's strip ends at       50/45  -2.4        a column at x = 152.2 um, y =
       x = 160 um in place of 200 um, so that the                               107 to 138 um, in the hub
       hand-over's receivers stand in the hub
Q2     the strip's end of Q1 alone                           38/33  +13.9       the same column (17), the
                                                                                first track-store macro (7)
Q3     R1, and each repair buffer on a two-pin hop of 30 um  13/11  +32.8       the first track-store macro
       or more moved to the middle of its driver and load                       (3), lane 0's weight-store
       (1,628 moves in three passes)                                            channel (4), band and hub (4)
Q5     R1, and the solver's sum registers (sum_a, sum_b)     83/76  +11.0       a column at x = 168 to 174 um,
       with the logic that feeds only them, 870 cells,                          y = 100 to 133 um
       held in a fence of their own in the hub's south-east
       corner, x 165 to 198.9 um, y 112.6 to 140 um
Q4     R1, and Q3's moves only for buffers that stand in     12/9   +10.4       the first track-store macro
       the band, x = 45 to 200 um, y = 86 to 112.6 um                           (3), the band (2), lane 0's
       (448 moves)                                                              weight-store channel (2),
                                                                                lane 0 (2)
=====  ====================================================  =====  ==========  ==============================

- Q1 and Q2 move the solver's and res_tx's cells from the strip into the
  hub, where the nets that cross x = 152.5 um between y = 107 and 126 um
  rose from 514 on release 1.2 to 669 (Q2), 317 of them inside the
  solver and res_tx and 141 of lane 0's hand-over. The crowding moved
  from the band into the hub. Rejected.
- Q5 was to let lane 0's hand-over arrive through the hub's rows and
  lane 1's turn north at the inner corner. The placer put the 432 sum
  registers low in the fence and towards lane 1 (245 of them east of x =
  180 um, at a mean y of 118.2 um), and 76 edges formed a column at x =
  168 to 174 um, y = 100 to 133 um, west of them; its nets were not
  read. Rejected.
- Q3 turns the L-shaped hops into staircases without changing their
  length, and setup gains 21 ps at global route, but the edges over the
  first macro come back despite the roof, and lane 0's weight-store
  channel gains four. Rejected. Q4 moves only the band's buffers, and
  the edges over the first macro come back all the same, at y = 76.4
  um: there the nets that cross it on M6 join lin's fill registers (x =
  42.7 to 45.3 um) to the first pair's write-data registers in the pin
  channel (x = 62.9 to 67.3 um), by data and by scan links, beside two
  write-data drivers north of the macro. Rejected.

Two further probes cut the band's capacity with
set_global_routing_region_adjustment to see how much of it is spare.
Cuts of 0.01 and 0.03 on M2, M4 and M6 over x = 45 to 200 um gave the
same route, 84 edges over and 47 short of tracks, with capacities as low
as 4 tracks where the flow's count had 18, so the command's cut does not
follow its value on this block, and the probes give no reading. They are named here
so that the command is not taken as a measure of the band's reserve.

5. R1's clock tree
==================

R1's tree is about 36 ps later than release 1.2's at every register,
earliest and latest alike (315.2 to 344.9 ps against 278.8 to 306.0 ps in
the tree builder's estimate). The difference lies in the first two
levels, read from the trees after the clock-tree stage:

===========================================  ======================  ======================
Level                                        Release 1.2             R1
===========================================  ======================  ======================
root buffer                                  BUFx12f at (112.3,      BUFx16f at (108.0,
                                             1.1) um                 17.8) um
first branch buffer                          BUFx16f at (126.3,      BUFx16f at (165.7,
                                             108.8) um, 5 loads      128.8) um, 2 loads
wire from root to first branch (Manhattan)   121.7 um                168.7 um
arrival at the first branch, SS              56.6 ps                 81.1 ps
latency, earliest to latest (CTS-0901)       278.8 to 306.0 ps       315.2 to 344.9 ps
===========================================  ======================  ======================

The tree builder finds its own places for the tree's cells, and on R1's
placement it put the first branch 47 um further from the root, which
stands near the clock pin (x = 130.963 um on the south edge), and split
the tree in two there, against five on release 1.2. The branches below it zig-zag on both layouts: on
the path to u_solver.d1[17] the second branch stands at (98.5, 140.9) um
and the third back at (107.4, 95.0) um (R1), and at (203.2, 97.2) um and
(160.5, 128.8) um on release 1.2. The flow does not steer the top of the
tree, so its insertion moves with the placement by some 40 ps; a layout
that changes the placement has to be checked against the cap at the
clock-tree stage. The tree builder's bound on the way between two of the
tree's cells (``-distance_between_buffers``), tried at 60 and 100 um on
R1's placement, gave latencies of 323.3 to 353.1 ps and 347.9 to 371.1
ps, later still.

6. More DRC draws on release 1.2
================================

Two more draws ran on the routed layout of release 1.2, built from commit
cc5bb55 in the same session (its final DEF is byte-identical to the
release run's), each as ``signoff run signoff/titanite_vtx.toml --only
drc --seed N -j 4 --out build/signoff/drc_sN``.

=========  ==========  =======  ============  ===============  ==============
Draw       Run         Result   Markers       Stock markers    New windows
                                judged        (not judged)     (total)
=========  ==========  =======  ============  ===============  ==============
default    r22, r23    PASS     0             131,904          143 (143)
seed 2     1,438 s     PASS     0             129,334          92 (235)
seed 3     1,797 s     PASS     0             131,399          60 (295)
=========  ==========  =======  ============  ===============  ==============

The windows were told apart by the box of the via shapes (V1 to V8) in
each window's GDS, placed on the grid of 31 by 23 windows that divides
the die's width and height, each box within 0.8 um of one grid cell; each
draw gave its 143 windows as 143 distinct cells. The deck has run on 295
of the 713 windows of this layout, not on all.

7. Open
=======

- Global route leaves 8 edges over the adjusted capacity on release 1.2.
  The roof of section 3 removes the 4 over the first track-store macro
  and leaves 2 in the band (R1), but R1's clock tree passes the
  insertion cap. No probe of this record reached a layout with none.
- The band north of the track store carries lane 0's hand-over to the
  solver beside the solver's own strip and norm's exchange with lane 0,
  and runs full where they meet. Moving the solver's receivers into the
  hub (Q1, Q2, Q5) or the repair buffers off the band's rows (Q3, Q4) moved
  the crowding rather than removing it. A layout without edges needs
  less traffic through the band, which is a change of the floorplan
  plan of specification section 10.2, not of the flow's settings.
- The flow does not steer the top of the clock tree, whose insertion
  moved by about 40 ps between two placements.
- DRC has run on 295 of the 713 windows of release 1.2, not on all.
