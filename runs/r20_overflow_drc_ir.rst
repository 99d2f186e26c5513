.. ===========================================================================
.. r20_overflow_drc_ir.rst: the edges over the reserve, DRC draws, IR offsets
.. ===========================================================================

=======================================================================
r20: the edges over the reserve, three more DRC draws, two more offsets
=======================================================================

1. Scope
========

Release 1.1 (r19) leaves three items open: 41 global-route edges over the
adjusted capacity, a DRC deck run on a sample of the die's windows, and
worst bump offsets derived for the south-east of the die and measured
there. This record reads the first and widens the other two on the same
layout. Every run below used the layout of commit 958b57c, whose layout
files are those of r19's commit ae09d8f: the global route of section 2
on commit ae09d8f's flow, the rest on the routed database of r18 (a fresh
clone of 958b57c). Nothing here changes a committed layout file.

2. The edges over the adjusted capacity
=======================================

2.1 Where they are and what they carry
--------------------------------------

``make overflow-units`` (scripts/overflow_units.tcl) reads the congestion
report after repair, which lists each edge with its nets, traces every net
to the instances that it connects in the global-route database, and sums
the edges by place. Its places are boxes in um: the vertex state's face
from (160, 130), the band north of the track store from (130, 95) to
(175, 116), the west from x = 0 to 70, and the east arm from x = 200 below
the notch. A net that the database lacks stops it (make
overflow-units-bad). Its summary on the 3c layout:

==============================  =====  ======  ======  =============================================
Place                           Edges  Tracks  Net     Units the nets reach, by passes
                                       over    passes
==============================  =====  ======  ======  =============================================
vertex state's pin face and     17     18      238     vertex state 225, solver 3
its south-west corner
band north of the third track   17     16      326     solver 72, vertex state 35, lane 0 11,
store pair                                             res_tx 9
west, at the first track-store  4      4       50      track store 44, lin 14
pair's channel
east arm, lane 1                2      2       25      lane 1 6, norm 1
elsewhere (153.3, 143.6 um,     1      1       27      solver 2
in the hub)
==============================  =====  ======  ======  =============================================

A pass counts a net on an edge once. Every net on these edges also reaches
a cell that the flow inserted or one at the top level (named after no
unit), so the counts give the units that a net reaches beside those;
most nets of the band reach inserted cells alone. Each edge is over by
one or two tracks. Three are listed by the router with a usage at or
under the capacity that the report gives; the flow counts them with the
rest, and so does the table's edge count.

The vertex state's edges carry its own pin nets. The macro's 521 signal
pins sit on every M4 track of its west edge (0.048 um apart, in the
kit's abstract of fakeram7_64x256), about 12 to each row of gcells of
0.57 um. The face at x = 165.672 um lies inside a gcell, so a pin's wire
ends in that gcell; a route that goes on east over the macro has only M6
in that direction, 6 tracks of a gcell after the reserve, and ten of the
edges are of that kind, from y = 136.8 to 143.6 um. The other seven are
vertical, at and just south of the macro's south-west corner (gcells
from y = 136.2 to 137.4 um), where the read data leave the pin strip:
256 bits to res_tx, south-east of the macro, and 257 to the register
port, in the south-west corner of the die (specification, section 10.2).

2.2 The router's rounds
-----------------------

The router's extra rounds stop after the seventh of 50 once every edge
has free tracks, with 49 edges over the adjusted capacity (GRT-9010 in
the stage's log). The same stage with ``-congestion_iterations 100`` on
the first route, run on the tree-repaired database of the 3c layout, took
the same seven rounds and gave the same 47 and 41 edges. More rounds are
therefore not a remedy with this router.

2.3 A probe: the pin face on a gcell line
-----------------------------------------

If the face's position inside a gcell mattered, a face on a gcell line
would move the pins' wires to the edge in front of the macro. The probe
placed the vertex state at x = 164.160, y = 136.800 um, the nearest
points below its place that lie on both the macros' placement grid (0.054
um in x, 0.048 um in y) and the 0.57 um gcell grid, whose common steps
are 5.13 and 4.56 um. It ran the flow from the floorplan to global route
on four threads, and ``make overflow-units`` on its failed stage's
database. A control run of the
unchanged flow on four threads gave a global-route DEF byte-identical to
that of the eight-thread build, so the probe's difference is its move.

===============================  ==================  ==================
Figure                           3c (r17)            probe
===============================  ==================  ==================
edges over the adjusted          47, 0 short         104, 0 short
capacity, first route
after repair                     41, 0 short         94, 1 short (the
                                                     stage fails)
of these at the vertex state's   17                  40
face / in the band                17                  34
worst slack, detailed            +10.3 ps            +16.1 ps
placement, SS
worst slack after the tree's     +15.7 ps            -148.2 ps
repair, SS
===============================  ==================  ==================

With the face on the gcell line, the edges in front of it count M6 alone,
like those over the macro, and every pin's wire crosses them. The probe
is worse in overflow and in timing after the tree, so the vertex state
stays where it is. Its change was two lines of flow/macros.tcl (the x on
a 5.13 um grid and the bottom at 136.8 um) and is not committed.

2.4 A second probe: the vertex state at the hub's north edge
-------------------------------------------------------------

The vertical edges at the face's south-west corner carry the read data
round the corner towards res_tx and the register port. The second probe
kept the face at x = 165.672 um and raised the macro to the core's north
edge (vstate_bottom 177.26 in flow/config.tcl, placed at y = 177.264 um),
which leaves the hub's east part, from the result pins up to the macro,
to its readers. It ran the flow from the floorplan to GDS on eight
threads, then ``make overflow-units``, ``make check-floorplan`` and ``make
targets`` on its database; nothing of it is committed.

=========================================  ==================  ==================
Figure                                     3c (r17, r19)       second probe
=========================================  ==================  ==================
edges over the adjusted capacity, first    47 / 41, 0 short    22 / 14, 0 short
route / after repair
of these at the face / in the band         17 / 17             0 / 3
worst slack after global route's repair    +27.1 ps            +23.4 ps
flow's final setup / hold slack            +33.3 / +8.5 ps     +50.2 / +12.2 ps
signal wire, detailed route                1,102,282 um        1,117,049 um
router markers                             0                   0
units in their regions                     9 of 9              9 of 9
clock-tree buffers                         833                 1,029
insertion delay, SS                        312.4 ps            **363.4 ps**
skew, SS                                   64.8 ps             72.5 ps
hold buffers / SLVT share                  1.77% / 6.38%       2.24% / 8.07%
=========================================  ==================  ==================

Raised, the macro leaves no edge over the reserve at its face, and the
band's edges fall from 17 to 3; 14 edges remain, in the west (4), the
east arm (4), the band (3) and elsewhere (3). The probe misses the
insertion cap of 350 ps at SS by 13.4 ps: its tree has 196 buffers more
and every sink arrives later, the earliest at 291.0 ps (tstore bank 1)
against 247.6 ps, and the latest at a solver register, 363.4 ps. The tree
builder's log gives the shape: 846 leaf buffers driving mostly 21 to 28
pins each and paths 8 to 11 buffers deep, where 3c's 728 leaves drive 30
each (the clustering limit) at depths of 7 to 8, with 307.4 ps against
351.0 ps of latency before the repairs. Why its leaves cluster smaller
was not found. It is
therefore no release layout as it stands. Its slack, route and floorplan
figures make it the starting point of the next plan, which has to bring
the tree back under the cap and clear the remaining 14 edges; its IR drop
was not measured.

2.5 Reading
-----------

The edges at the vertex state carry its own pin nets, with a pin on every
M4 track and the strip in front of it already held at 30%, so thinning
the cells there further is not expected to clear them, and moving the
face onto a gcell line made them worse (section 2.3). What cleared them
was room for the read data to leave the strip southwards, towards res_tx
and the register port, which the raised macro gives (section 2.4). Other
ways to that end, such as one 256-bit read path shared by res_tx and the
register port, change the RTL and were not tried. The band's edges carry
the solver's and vertex state's nets past the third pair's channel; 3d
and 3e of r17 moved the vertex state's readers and lost timing or left an
edge short, and the raised macro leaves three of them.

3. More DRC draws
=================

The DRC check runs the deck on 143 of the die's 713 windows of 10 um.
Three more draws ran on the routed layout of r18, each as
``signoff run signoff/titanite_vtx.toml --only drc --seed N -j 4 --out
build/signoff/drc_sN``.

=========  ==========  =======  ============  ===============  ==============
Draw       Run         Result   Markers       Stock markers    New windows
                                judged        (not judged)     (total)
=========  ==========  =======  ============  ===============  ==============
default    r18, r19    PASS     0             133,867          143 (143)
seed 2     2,868 s     PASS     0             132,381          91 (234)
seed 3     3,070 s     PASS     0             133,440          59 (293)
seed 4     2,943 s     PASS     0             135,290          40 (333)
=========  ==========  =======  ============  ===============  ==============

The four draws ran the deck on 333 different windows of the 713, all of
them on the L; 603 windows of the 31 by 23 grid lie at least partly on
it. Each further draw adds fewer new windows, so the remaining 270 would
take many more draws, or a run over every window, which the check does
not offer.

The windows were told apart by the box of the shapes of a via layer in
each window's GDS, placed on the grid of 31 by 23 windows that divides
the die's width and height; each draw gave its 143 windows as 143
distinct places.

4. The north-west bump offsets
==============================

r10 derives the worst offsets for the south-east of the die, where lane
1's weight stores stand and the drop peaks. Lane 0's weight stores stand
in the north-west corner (x 45.7 to 95, y 138 to 224 um), four macros
of 2 mW, with the clock tree's leaf buffers of the north arm. A rail's
drop there is worst when its nearest column lies as far east of the west
edge and its highest row as far south of the north edge as the pad rule
allows. A pad's centre must lie 8 um inside the die (225.18 um high), so
the column at x = 7.9 um and the row at y = 217.3 um fall off, leaving
x = 47.9 and y = 177.3 um: offset (7.9, 17.3) um for VDD and, since the
VSS pads lie 20 um off in x and y, (27.9, 37.3) um for VSS. Each case was
written by ``make bumps`` with BUMP_DX and BUMP_DY in the clone of r18 and
ran as ``signoff run build/ir/CASE.toml --only ir -j 1`` on a copy of the
configuration with the case's sources (3,268 and 3,273 s, 3.8 GB each).

=================  ===========  ==========  ==========  ========  ==========================================
Case               Offset (um)  VDD         VSS         Pads a    Peak of the case's rail
                                                        rail
=================  ===========  ==========  ==========  ========  ==========================================
north-west, VDD    7.9, 17.3    **1.51%**   1.65%       29, 29    clkbuf_leaf_12_clk (60.4, 223.3)
north-west, VSS    27.9, 37.3   1.96%       **1.25%**   29, 29    u_wstore0.buffer1_m1 (66.2, 202.8)
south-east, VDD    12.1, 7.9    **2.66%**   1.33%       29, 26    u_wstore1.buffer0_m1 (294.7, 22.3)
(r18)
south-east, VSS    32.1, 27.9   1.78%       **2.52%**   26, 29    u_wstore1.buffer0_m1 (294.7, 22.3)
(r18)
=================  ===========  ==========  ==========  ========  ==========================================

At its north-west offset each rail peaks in the north-west, as derived,
and stays under its south-east figure by about a point; the other rail
still peaks at lane 1's south-east weight store. The south-east offsets
stay the worst measured. The figures are estimates, since the SRAM views
are typical-only.

5. Open
=======

- The 41 edges over the adjusted capacity stay open in release 1.1
  (section 2). The second probe of section 2.4 leaves 14, misses the
  insertion cap and was not signed off.
- DRC has run on 333 of the 713 windows in four draws, not on all.
- The worst bump offset rests on the reasoning of r10 for the south-east
  and of section 4 for the north-west, and on the five measured cases,
  not on a scan of every offset.
