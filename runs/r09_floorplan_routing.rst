.. ===========================================================================
.. r09_floorplan_routing.rst: frozen outline, clean route, unit regions
.. ===========================================================================

=================================================
r09: frozen outline, clean route and unit regions
=================================================

1. Run
======

The layout flow ran from the synthesized netlist of the frozen RTL (118,779
cells) to GDS on eight threads, at commit a0bc756. The earlier layout
for comparison is the one that the flow of commit 6efd427 made from the
same netlist. Between them, placement experiments ran to global placement,
detailed placement or global route, and are listed in section 4.

2. Causes and fixes
===================

The outline had been derived from the netlist's area on every run. It is
now frozen at 300.024 x 225.180 um with a notch of 100.008 x 112.590 um,
and the floorplan stage fails when the synthesized cells and the macros
fill the L by more than one point off 53%. The frozen netlist fills 52.89%.
``make check-outline-bad`` hands the floorplan the same netlist with every
plain flop taken as its scan twin, and the stage stops as it must:

.. code-block:: text

   floorplan: cells 18432.7 um2, macros 12791.9 um2, utilization 55.46 % over the L of 56299.5 um2
   floorplan: the netlist fills 55.46 % of the frozen L, more than 1 point from 53 %; the outline stays, ...

The flow's router ended with 138 markers. 136 lay between the result pins
and the notch, which the router counts as an obstruction, and 2
between the abutted M4 blockages of back-to-back track-store pairs. Pins
that end one track (0.048 um) short of the notch still left 68 markers,
because the notch is wide metal to M4 and M5 and wants 0.072 um. The pins
now end two tracks short, and the pairs stand 2 um apart.

Global route left 26 gcell edges over the adjusted capacity, most of them
inside the vertex state's east edge, where its pins are, and the rest at
the mouths of the weight-store and track-store pin channels. The read
data's consumers sat west of the macro, so 256 wires climbed over it on
M6, the only free horizontal layer there. Holding the first loads of the
read data east of the macro moved the crossing one level down the logic,
so the fence now holds the unnamed cells within three levels of the read
data. Partial blockages at 30% keep the five pin channels and their
mouths thin, and the vertex state was lifted 23.8 um above the notch's
level to widen the corridor under it. The fence and the blockages serve
global placement only. Global route now fails the stage on any overflow
left after repair, and detailed route on any marker in the router's own
report.

The congestion map around the inner corner (doc/images/congestion.png) is
the viewer's own global route of the database at the same layers and
reserve, since the flow's routes do not pass through DEF.

3. Figures
==========

The table compares the layout of 6efd427 with this run. Slack is the
layout tool's, with its own extracted parasitics, at the final database.

=========================================  ===================  ===================
Figure                                     6efd427              a0bc756
=========================================  ===================  ===================
router markers, flow                       138                  0
router markers, sign-off routing check     0 (r08, 32f3545)     not run
global-route overflow, first / repaired    27 / 26 edges        0 / 0 edges
setup slack, SS / FF                       +29.9 / +270.0 ps    +23.4 / +235.8 ps
hold slack, SS / FF                        +28.5 / +9.9 ps      +26.1 / +9.0 ps
setup slack after detailed placement       +7.4 ps              +14.6 ps
signal wire length, detailed route         942,121 um           1,003,174 um
placed cells, final                        136,427              138,889
cell area, final                           20,014.1 um^2        20,240.4 um^2
units in their regions                     1 of 9               2 of 9
=========================================  ===================  ===================

The units' places after detailed placement of this run are listed below,
as ``make check-floorplan`` reports them (box and centroid of the named
cells in um, and the share within 20 um of the region).

=======  ==================  ======  ===========================  =============  =====  =============  =====  ======
Unit     Region              Cells   Box, this run                Centroid       Near   Centroid,      Near   In
                                                                  (this run)     (%)    6efd427        (%)    region
=======  ==================  ======  ===========================  =============  =====  =============  =====  ======
trk_rx   west column            599  20.0 133.5 88.3 192.9        50.1 162.5      61.4  42.4 146.1      72.5  no
lin      west column           2446  3.6 21.2 116.3 218.3         41.6 139.4      86.8  74.8 108.2      42.6  yes
regs     south-west corner      856  68.1 99.0 165.1 202.4        96.4 175.0       0.0  89.8 161.8       0.0  no
lane0    north arm             4826  1.9 1.5 285.9 204.3          169.4 76.7      19.6  163.7 75.7      19.0  no
lane1    east arm              4826  2.5 1.2 287.5 207.8          176.4 62.7      67.3  165.5 62.7      61.2  no
norm     hub                   1162  74.2 106.5 216.3 224.0       130.1 207.4     12.1  120.1 198.5     11.3  no
solver   hub                   2856  64.9 49.0 282.8 219.1        137.9 133.8     49.1  166.9 146.9     79.8  no
sched    hub                    359  25.4 104.6 189.1 204.0       95.2 175.2       0.3  91.8 157.2       0.0  no
res_tx   hub                    706  93.2 100.6 196.9 166.5       159.6 119.9     88.5  146.1 113.5     88.4  yes
=======  ==================  ======  ===========================  =============  =====  =============  =====  ======

4. Placement experiments
========================

Fences were tried on the units that stray, each on the same netlist and
during global placement only. A fence held a unit's whole logic (found by
a walk back from its registers) or only its named cells. Runs 1 to 8 were
trials whose settings were not committed, and run 9 differs from this run
only in the pins' inset.

=====  ==========================================  ==========  ==========  =========  ====================================
Run    Fences                                      Estimate    Slack, DP   In region  Global route
=====  ==========================================  ==========  ==========  =========  ====================================
1      none (pins and pairs fixed)                 0.99        +6.0 ps     -          47 edges after repair
2      lanes, trk_rx and lin, regs: whole          6.44        +13.5 ps    6 of 9     4,214 edges, -588 ps
3      lanes, hub, regs: named; trk_rx, lin: whole 4.24        +11.9 ps    8 of 9     24.5% of the die over, stopped
4      trk_rx and lin: whole                       3.32        -           -          -
5      trk_rx and lin: named, 46 x 74 um           1.30        -           3 of 9 *   -
6      as 5, with regs and hub: named              1.65        -           6 of 9 *   -
7      vertex-state first loads only               1.08        +4.4 ps     1 of 9     21 edges after repair
8      as 7, channels thinned, vertex state lifted 1.13        -7.5 ps     -          16 edges after repair
9      as 8, readers to three levels               1.10        +6.0 ps     2 of 9     0 edges; 68 markers at the pins
=====  ==========================================  ==========  ==========  =========  ====================================

The estimate is the global placer's routing demand in its busiest 1% of
bins, as a share of the target. Runs marked * were judged at global
placement. Run 2 placed the lanes in their arms, but then lost 114 ps at
the clock tree (scan_en to the register port's flops) and 588 ps at global
route. Run 3 put eight units in place, and its global route found 8,461
nets that must cross the track store's area with 7,755 tracks to take them,
and the stage stopped. The lanes take the track store's read data, and both
fences that moved them off it left global routing far over capacity with
this macro plan.

5. Open
=======

``make check-floorplan`` fails. Seven units are outside their regions of
the specification (section 10.2): trk_rx, regs, both lanes, norm, solver
and sched. The fences that held the lanes made global routing fail, and
those that held trk_rx, regs and the hub raised the placer's congestion
estimate from 1.08 to 1.65 (run 6, which was not routed for lack of time).
Meeting section 10.2 for the lanes needs a change to the plan, for example
a track store split between the arms, or lane regions over the track store.

The sign-off routing check (``signoff run ... --only routing``) was not run
on this layout, because it takes about two hours (r08), so the flow's count
is the only one given for this run. No sign-off check ran on it.

Setup slack at SS fell from +29.9 to +23.4 ps by the layout tool's count,
and hold buffers rose from 3.29% to 4.14% of the cell area. After the clock
tree the flow's worst paths ran from scan_en to the register port's flops
(-49.2 ps after the tree's repair, -19.0 ps after the global route's), and
met only once extracted. The sign-off slack of r08 (+39.5 ps) was not
measured again. Slack through the SRAMs rests on their typical-only views
and is an estimate.
