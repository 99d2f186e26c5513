.. ===========================================================================
.. r21_leaf_slew_corner.rst: the raised vertex state, the leaf slew aim and
.. the inner corner
.. ===========================================================================

====================================================================
r21: the raised vertex state, the leaves' slew aim, the inner corner
====================================================================

1. Scope
========

Release 1.1 (r19) leaves 41 global-route edges over the adjusted capacity.
r20 read them and found that raising the vertex state to the core's north
edge cleared the 17 at its pin face and left 14, but that its clock tree
missed the insertion cap, 363.4 ps at SS against 350 ps, for a cause not
found. This record finds that cause, judges seven more attempts at global
route, each from a cause read in the one before, and carries the best one
through the flow. The RTL, the outline, the pins and the regions are those
of release 1.1, and the synthesized netlist is the same.

Attempt A ran on eight threads in a worktree of commit 2657226; attempts B
to H ran on four threads, each in a worktree of its own. The chosen plan,
G, was then built on eight threads on this record's commit from the
synthesized netlist to GDS. Its DEF of every stage, from detailed placement
to the final one, is byte-identical to that of the four-thread run, so the
figures of both are the same layout's.

2. Why the raised vertex state's tree was deeper
================================================

The tree builder's log (LPN-0154) states the rule: where the rows have
room, the leaves aim at a slew of 37.5 ps at the registers, the libraries'
pace, and drive at most 30 pins (the flow's cluster size). On the packed
layout of release 1.1 the leaves drove 30 pins each and reached 45.1 ps;
with the vertex state raised, the hub's east part below it holds rows with
room, and the builder filled its clusters only up to the slew aim.

=======================================  ==================  ==================
Tree before the repairs (CTS-0901)       release 1.1 (3c)    attempt A
=======================================  ==================  ==================
clock buffers                            833                 1,029
leaf buffers                             728                 846
pins a leaf drives, most                 30 (631 leaves)     21 to 28
levels                                   7 to 8              8 to 11
latency, earliest to latest              278.5 to 307.4 ps   324.7 to 351.0 ps
largest slew at a register               45.1 ps             37.3 ps
=======================================  ==================  ==================

Attempt C gives the tree builder a slew aim of 45 ps (``-max_slew``), what
the registers of release 1.1 already saw, and its tree has 846 buffers over
7 to 8 levels with latencies of 282.8 to 313.3 ps. The aim is a setting of
flow/cts.tcl (``leaf_slew``), with this reason beside it.

3. Attempts at global route
===========================

Each attempt ran the flow from the floorplan to global route and its
repair. The edge counts are those of the flow's count (gcell edges over
the capacity after the 25% reserve), after the first route and after the
repair; none is short of tracks. The slack is the worst setup slack at SS
after global route's repair, with the clock tree's estimate.

=====  ====================================================  ======  =====  ==========  =========
Name   Change, from the attempt named                        Tree    Edges  Slack (ps)  Placer's
                                                             levels                     HPWL (um)
=====  ====================================================  ======  =====  ==========  =========
A      r20's second probe: vertex state at y = 177.26 um     8-11    22/14  +23.4       1,007,409
       (release 1.1's flow otherwise)
B      A, and routability-driven global placement            7-8     25/13  +27.3       1,116,412
C      A, and a leaf slew aim of 45 ps (section 2)           7-8     23/13  +34.0       1,007,409
D      C, with solver and res_tx held in the hub alone,      9-11    69/68  +23.6       935,777
       without the band north of the track store
E      C, and routability-driven placement aiming at 75%     6-8     24/20  +13.1       1,125,739
       of the routes' capacity, the reserve's line
F      D and E together                                      7-9     53/42  +34.9       1,012,158
G      C, and a 30% partial blockage at the inner corner,    7-8     13/8   +19.8       991,894
       x 196 to 214, y 92 to 111.5 um
H      G, and a second one over the band, x 140 to 196,      6-7     23/18  +31.6       972,045
       y 96 to 106 um
=====  ====================================================  ======  =====  ==========  =========

The reasons and the readings:

- B: the placer swells cells where its routes are crowded. It gave a tree
  like 3c's (the hub's rows lost their room), but the same edges.
- C: section 2. The edges of C are those of A; C's 13 lie in the west at
  the first track-store pair (4), in the band north of the track store
  (4), in the east arm at x = 206 um from y = 100 to 106 um, the top of
  norm's region beside the notch's inner corner (4), and one elsewhere.
- D: the band north of the track store belongs to the solver's and
  res_tx's region; without it their cells crowd the hub, and 12 edges
  appear at the vertex state's face again and 34 in the east arm.
  Rejected.
- E: the placer's routability aim at the reserve's line. It spreads the
  whole die, lengthens the wire by a tenth and leaves more edges. Rejected,
  and F, with D, confirms both.
- G: C's east-arm edges lie where the buses that turn the inner corner
  (specification, section 10.2: lane 1's hand-over to the solver and
  norm's exchange with lane 0) cross the top of norm's region. The
  pin channels' partial blockage of 30% over that corner keeps the logic
  there thin. G leaves 8 edges: none at the corner's x = 206 um, 4 over
  the first track-store macro, and one each in the band, the east arm and
  lane 0 (two).
- H: G's band edge called for the same at the band. The east arm cleared,
  but 13 edges appeared at the first track-store pair, and H was rejected.

The placer's own routing estimate (GPL-0047) gives its top 1% of gcells at
15 to 20 times the target in every attempt; it counts the macros' pin
faces and did not tell the attempts apart.

4. The chosen plan, G, through the flow
=======================================

=========================================  ==================  ==================
Figure                                     release 1.1 (r19)   G (this record)
=========================================  ==================  ==================
edges over the adjusted capacity, first    47 / 41, 0 short    13 / 8, 0 short
route / after repair
worst setup slack after global route's     +27.1 ps            +19.8 ps
repair, SS
flow's final setup / hold slack            +33.3 / +8.5 ps     +62.8 / +12.1 ps
signal wire, detailed route                1,102,282 um        1,126,003 um
router markers (flow)                      0                   0
clock buffers / leaves / levels            833 / 728 / 7-8     941 / 803 / 7-8
insertion delay, SS / FF                   312.4 / 188.8 ps    314.6 / 197.0 ps
skew, SS / FF                              64.8 / 41.9 ps      71.4 / 48.8 ps
hold buffers / SLVT share                  1.77% / 6.38%       2.12% / 7.41%
standard cells, final / area               138,562 /           139,313 /
                                           20,415.6 um^2       20,512.0 um^2
units in their regions                     9 of 9              9 of 9
=========================================  ==================  ==================

The insertion, skew, hold-buffer and SLVT figures are those of ``make
targets`` on the final database, with extracted parasitics; the units are
those of ``make check-floorplan``, which passed with 0 failures and 0 open
misses (res_tx 98.7% near the hub, every other unit 100%). The figures at
SS and FF rest on the SRAMs' typical views and are estimates.

The 8 edges over the reserve, each over by one track or listed by the
router at its capacity (``make overflow-units``):

================================  =====  ==========================================
Place                             Edges  Nets
================================  =====  ==========================================
over the first track-store macro  4      the same 7 nets on four gcells in a row at
(x 61.0 to 62.7, y 73.5 um)              y = 73.5 um, on M6 to the macro's pins:
                                         write data from inserted buffers and lin
band north of the track store     1      15 nets, the solver's and lane 0's
(173.9, 103.7)
east arm (238.8, 97.5)            1      19 nets, inserted buffers and norm
lane 0's region (108.9, 186.4     2      lane 0's nets and inserted buffers; the
and 189.2)                               second at the router's capacity
================================  =====  ==========================================

Over a macro only M6 runs east-west, with 6 tracks a gcell after the
reserve and the straps. The four edges over the first track-store macro
carry write data from the west column that the router takes over the
macro to its pins, a gcell row short of one track; the placement does not
reach them.

5. Open
=======

- Global route leaves 8 edges over the adjusted capacity, all with free
  tracks, against the target of none.
- The figures of section 4 are the flow's; the sign-off run on this layout
  is recorded in r22.
