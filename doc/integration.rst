.. ===========================================================================
.. integration.rst: notes for chip integration
.. ===========================================================================

==============================
Titanite-VTX integration notes
==============================

1. Block
========

``titanite_vtx`` is delivered as one hardened ASAP7 block with an L-shaped
outline. The north-east corner of its bounding rectangle is left to the
output merger, and the result link leaves on the notch's inner edges near
the inner corner. Every figure below that rests on the SRAMs' typical-only
timing views (slack, insertion delay, skew, power and IR drop) is an
estimate. Figures name the run that made them.

These notes describe release 1.2, commit 353d82f, signed off by its
release run (r23): release 1.1's RTL, outline, pins and LEF on a new
layout. A chip takes release 1.2's views from that commit. Its Liberty
views, insertion delays and IR figures differ from 1.1's (commit ae09d8f),
and sections 3.2 and 6.3 give both.

``make views`` builds the hand-off views from the final layout, and every
clean rebuild by ``make signoff`` builds and checks them. The abstract and
both timing models are also kept under ``views/``, and every whole sign-off
run compares them with those just built. The files are listed below.

============================  ==================================================
File                          Contents
============================  ==================================================
``titanite_vtx.gds``          layout with the cells merged
``titanite_vtx.v``            netlist without fill cells
``titanite_vtx.lef``          abstract with the L outline, pins and obstructions
``titanite_vtx_slow.lib``     timing model, func mode, SS 0.63 V 100 C
``titanite_vtx_fast.lib``     timing model, func mode, FF 0.77 V 0 C
``titanite_vtx_slow.spef``    parasitics at the slow corner
``titanite_vtx_fast.spef``    parasitics at the fast corner
``titanite_vtx_func.sdc``     mission-mode constraints, budgets as numbers
``titanite_vtx_shift.sdc``    scan-shift constraints, budgets as numbers
``titanite_vtx_capture.sdc``  scan-capture constraints, budgets as numbers
============================  ==================================================

2. Outline and pins
===================

2.1 Outline
-----------

The origin is the south-west corner of the die. The outline's corners are
(0, 0), (300.024, 0), (300.024, 112.590), (200.016, 112.590),
(200.016, 225.180) and (0, 225.180) um, so the notch is 100.008 um wide and
112.590 um high.

======================  ======================================
Quantity                Value
======================  ======================================
bounding box            300.024 x 225.180 um
notch                   100.008 x 112.590 um, north-east
L area                  56,299.5 um^2
core margin             1.08 um on every edge
======================  ======================================

The abstract's SIZE is the bounding box, and an OVERLAP polygon gives the
L. The top's technology LEF must define the OVERLAP layer. The platform's
file leaves it commented out, and a reader then drops the shape with a
warning and takes the whole bounding box for the block. The block
obstructs every layer from M1 to M9 over the whole L, so the top routes
around the block and never over it.

The block must be placed with its origin on a multiple of 0.048 um in x
and y, so that its pins stay on the platform's track grid (M4 at
y = 0.012 + 0.048k um, M5 at x = 0.012 + 0.048k um). A top whose tracks
were off this grid found no access to any result pin when the views were
checked.

2.2 Pins
--------

Signal pins lie on routing tracks at a pitch of 0.384 um, on M4 along
vertical edges and on M5 along horizontal ones. Each pin shape is 0.24 um
deep and 0.024 um wide, from the edge inward. The pin groups of the r08
layout are given below, with the centre coordinate along the edge.

=====================================  =====  ================  ===============================
Pins                                   Layer  Edge              Position (um)
=====================================  =====  ================  ===============================
trk_first, trk_valid, trk_ready        M4     west, x = 0       y = 93.564 to 94.332
trk_data[0] to [95]                    M4     west, x = 0       y = 94.716 to 131.196
res_valid, res_ready, res_first,       M4     notch, x =        y = 114.972 to 116.124
res_last                                      200.016
res_data[0] to [29]                    M4     notch, x =        y = 116.508 to 127.644
                                              200.016
res_data[30] to [63]                   M5     notch, y =        x = 202.380 to 215.052
                                              112.590
reg_clk, reg_rst_n, reg_req, reg_we,   M5     south, y = 0      x = 1.980 to 3.516
reg_ack
reg_addr, reg_wdata, reg_rdata         M5     south, y = 0      x = 3.900 to 34.236
rst_n                                  M5     south, y = 0      x = 35.628
clk                                    M5     south, y = 0      x = 130.956
test_mode, scan_en                     M5     south, y = 0      x = 201.996, 202.380
scan_in[0] to [7], scan_out[0] to [7]  M5     south, y = 0      x = 202.764 to 208.524
=====================================  =====  ================  ===============================

Bus bits follow each other in index order within a group, res_data[29:0]
on the vertical notch edge and res_data[63:30] on the horizontal one. The
abstract of r12 has the same positions. The result pins may move along the
notch's inner edges in a later layout, so positions must be taken from the
delivered abstract.

The supply pins VDD and VSS are the M9 straps of the block's mesh
(section 6.1).

3. Clocks
=========

3.1 Clocks and modes
--------------------

The block has two clocks, listed below. In func mode they are
asynchronous, but the register port's crossing needs the clk period to be
shorter than the reg_clk period (specification, section 11). At 1.176 ns
against 10 ns the margin is a factor of 8.5. In scan shift and capture
both clocks must come from one source and run at 100 MHz in phase, because
chain 0 passes from reg_clk flops to clk flops through a lockup latch and
the test modes time every path between the clocks as a synchronous one.

=========  =============  ========================  =====================================
Clock      Func period    Shift and capture period  Clocks
=========  =============  ========================  =====================================
clk        1.176 ns       10 ns                     core, all 15 macros
reg_clk    10 ns          10 ns                     register port's side of the crossing
=========  =============  ========================  =====================================

Every path between the clocks is a qualified crossing or a two-register
synchronizer, and is bounded by one core period of delay in the func mode.

3.2 Insertion delay and skew
----------------------------

One tree on clk balances the flops and the macros' clock pins. The tree of
release 1.2's layout (r21, make targets on the final database of commit
aad2483) gave the figures below with extracted parasitics, beside those of
release 1.1 (r17, commit cbc52f5). They include the macro pins and are
estimates.

======================================  ==================  ==================  =========
Figure                                  1.2, SS / FF        1.1, SS / FF        Limit
======================================  ==================  ==================  =========
insertion delay, flops and SRAM pins    314.6 / 197.0 ps    312.4 / 188.8 ps    350 ps
skew, flops and SRAM pins               71.4 / 48.8 ps      64.8 / 41.9 ps      80 ps
======================================  ==================  ==================  =========

Each timing model is one Liberty cell of the func mode at one corner, and
its arcs count from the edge at its clk or reg_clk pin. The insertion delay
is carried as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of each clock pin, which a top's timer uses in place of the measured tree.
Their values in the models under ``views/`` (release 1.2, the layout of
r21) at zero input slew and a rising edge are given below, with release
1.1's. They rest in part on the SRAMs' typical view and are estimates. A
top that timed against 1.1's models must time again: the clk arcs are
14.6 to 20.9 ps later at SS and 6.9 to 13.3 ps later at FF.

========  ======================  ======================  ======================  ======================
Clock     1.2, SS, early / late   1.2, FF, early / late   1.1, SS, early / late   1.1, FF, early / late
========  ======================  ======================  ======================  ======================
clk       241.7 / 284.0 ps        149.8 / 180.9 ps        227.2 / 263.1 ps        142.8 / 167.7 ps
reg_clk   48.7 / 55.7 ps          31.9 / 36.2 ps          58.7 / 67.0 ps          37.6 / 43.3 ps
========  ======================  ======================  ======================  ======================

The models were written without a driving cell on the ports, so no arc
holds the delay of a driver that the top replaces with its own. Outputs
have delay tables over load. The setup and hold arcs hold the block's 5%
on-chip-variation derates, but the clock-to-output arcs do not, so the top
must apply the mission constraints' cell and net derates to the model as
to any other cell. The mission constraints derate no timing checks, so the
check arcs are not derated twice. With every port budget at 0, the models'
port slacks agreed with flat timing of the routed block within 0.8 ps at
each corner (r12, 484 slacks a corner), within 0.78 ps at SS and
0.57 ps at FF on release 1.1's models (r18, r19), and within 1.29 ps at
SS and 0.59 ps at FF on release 1.2's (r22).

3.3 Port budgets
----------------

The block's port budgets count from the mean clock arrival at its
registers, and are given below in ns. Against the edge at the clk pin,
which is what the model sees, each budget is later by the insertion delay.
The delivered SDC gives every budget as a number, with the register clock
pin nearest the mean arrival as reference.

Counted from the edge at the clk pin, the delivered models of release 1.2
ask the inputs to be held, at zero clock and data slew, for up to
211.1 ps at SS, on trk_data[9] for falling data (trk_data[49] and
trk_valid 199.4 ps), and 140.4 ps at FF, on trk_data[9]. The constraints
grow with the clock's slew at the pin and are estimates. They leave out
the block's 10 ps hold uncertainty, so the top's own uncertainty adds to
them.

==================  =============  =============
Ports               Input delay    Output delay
==================  =============  =============
trk_*               0.590          0.590
res_*               0.410          0.410
reg_*               5.0            5.0
scan_*              5.0            5.0
==================  =============  =============

The scan ports carry data only in shift and capture, where every port has
5.0 ns in each direction against the tester's 10 ns period. test_mode is
static. Every port is constrained with a BUFx4_ASAP7_75t_R driver and a
10 fF load.

4. Resets
=========

Both resets are active low and may be asserted at any time,
asynchronously. Each domain takes its reset through a two-register
synchronizer and one more register, and all logic behind it uses
synchronous reset. Counting the rising edges of the domain's own clock
after the pin changes, the logic is in reset from edge 2 after the pin
falls and out of reset from edge 4 after it rises. A pin that changes
within the setup time of the first synchronizer register can add one edge
to a release. The minimum assertions are given below.

==========  =========  ===========================================
Reset       Clock      Minimum assertion
==========  =========  ===========================================
rst_n       clk        3 clk cycles with clk running
reg_rst_n   reg_clk    3 reg_clk cycles with reg_clk running
==========  =========  ===========================================

The handshake outputs trk_ready, res_valid and reg_ack are masked by the
reset of their domain, so no transfer completes at an edge where the logic
behind the port is in reset. A core reset clears the fit, both track
banks, the settings and the counters, and truncates a packet in flight on
the result link. The register port sees a core reset of any length through
a synchronizer of its own, and repeats an access that the reset caught. A
reset of the register port alone drops the access in progress and leaves
the core's registers as they are. The interface description ("Titanite-VTX
interface", section 5) gives the edges of each output and the outcome of
every order of the two resets.

Leaving test mode requires a reset of both domains, because shifting
leaves arbitrary state in every register, res_valid included.

5. Test
=======

Scan has eight chains, shifted at 100 MHz with test_mode and scan_en high
and both clocks in phase. test_mode holds both reset synchronizers
released. scan_out is held low while test_mode is low, and the system must
hold test_mode, scan_en and scan_in low in func mode. The chains of
release 1.2's layout are listed below.

=========  ===========  ============  =======  ==================================
Chain      Input        Output        Flops    Notes
=========  ===========  ============  =======  ==================================
0          scan_in[0]   scan_out[0]   2,626    82 reg_clk flops first, then a
                                               lockup latch and 2,544 clk flops
1, 3, 4,   scan_in[n]   scan_out[n]   2,626    clk flops
6
2, 5, 7    scan_in[n]   scan_out[n]   2,627    clk flops
=========  ===========  ============  =======  ==================================

The 21,011 scan flops are every register but the six with asynchronous
clear, which form the two-register chains of the three reset
synchronizers. Each scan flop passes its state inverted to the next, and
the lockup latch does not invert. The chain order is written by the layout
flow with the layout (``scan_chains.txt``).

A pattern is shifted in with scan_en high, captured by one clock edge with
scan_en low, and shifted out, with test_mode high throughout. The tester
clocks the capture edge as it clocks shift. Sign-off times the two test
modes below beside the func mode.

=======  =========  ==================  ===========================================
Mode     test_mode  scan_en             Paths timed
=======  =========  ==================  ===========================================
shift    held at 1  held at 1           chains from scan_in to scan_out, and the
                                        flops' data pins
capture  held at 1  input, 0 to 5.0 ns  as in shift, and scan_en to the 21,011
                                        scan flops and both lane clock gates
=======  =========  ==================  ===========================================

The kit's scan flops carry setup and hold checks on D that do not depend
on SE, so shift mode also times the functional paths that a capture edge
loads, those between the two clocks included. Capture mode adds the paths
of scan_en itself. The tester must change scan_en no earlier than a clock
edge and no later than 5.0 ns after it, counted as in section 3.3, so that
it has fallen well before the capture edge and rises only after it.

On release 1.2's layout the two test modes together met setup by
4.381 ns at SS and hold by 10.4 ps at FF (r22, equal in the release run
r23; estimates). scan_en's own paths were timed apart on release 1.0's
layout only, where they met setup by 4.544 ns at SS and hold by 30.8 ps at
FF (r16b). The capture edge is timed at the tester's 100 MHz only. A
capture at the mission period, as a transition-fault test would need, is
not constrained.

6. Power
========

6.1 Grid
--------

Signals route on M2 to M7, and clock wires on M5 to M7. M8 and M9 carry
only the block's supply mesh, and the block's supply pins are its M9
straps. The straps are listed below with the pitch of each rail. VDD and
VSS straps alternate at half that pitch.

=====  ===========  ===========  =========================================
Layer  Width (um)   Pitch (um)   Direction and use
=====  ===========  ===========  =========================================
M1     0.018        row          horizontal, on the cell rails
M2     0.018        row          horizontal, on the cell rails
M5     0.12         5.4          vertical, platform pattern
M6     0.288        5.4          horizontal, platform pattern
M7     0.544        10.8         vertical, ties M6 to the mesh
M8     1.8          7.0          horizontal mesh
M9     1.8          7.0          vertical mesh and supply pins
=====  ===========  ===========  =========================================

6.2 Bump array
--------------

The chip's bump array feeds both rails on the block's M9, and must have the
form below.

=====================  ===================================================
Property               Value
=====================  ===================================================
pad                    16 x 16 um on the chip's top metal
pitch of each rail     40 um in x and in y
VSS pads               at the centre of each square of four VDD pads
pads used              those wholly on the die, none over an edge or in
                       the notch
pads per rail          26 to 39, depending on the offset
=====================  ===================================================

Because twice a rail's M9 pitch plus a strap's width is less than a pad's
width, every pad lies over two whole M9 straps of its own rail wherever the
array falls, and must connect to them. No other connection to the block's
supply is needed.

The block's place under the array is given by the offset (dx, dy) of one
VDD pad from the die's origin, in the block's own coordinates, with
0 <= dx, dy < 40 um. The array maps onto itself under both mirrors about a
VDD pad, so the orientations R0, MX, MY and R180 give the same pads as R0
at the same offset. Every offset and all four orientations are allowed.
``make bumps`` with ``BUMP_DX``, ``BUMP_DY`` and ``BUMP_ORIENT`` writes the
feed points of any placement for the sign-off configuration.

6.3 IR drop and power
---------------------

The block's static drop from the pads to its cells is at most 3% of the
supply per rail at every placement. The analysis takes each 256x128 macro
at 5 mW (all six active), each 256x32 at 2 mW and the 64x256 at 4 mW. The
drop peaks at the east arm's south-east weight store, and is worst for a
rail when its nearest pad column and lowest pad row lie as far from that
corner as the array allows: offset (12.1, 7.9) um for VDD and
(32.1, 27.9) um for VSS. Lane 0's weight stores in the north-west corner
give each rail a worst offset of its own there, (7.9, 17.3) um for VDD and
(27.9, 37.3) um for VSS, by the same reasoning. In release 1.2 the vertex
state stands at the core's north edge, and its worst offsets are those
that leave its nearest pad column at x = 152.1 um, the last that lies
8 um inside the north arm, and its highest pad row at y = 177.3 um, under
its south edge: (32.1, 17.3) um for VDD and (12.1, 37.3) um for VSS. The
figures of each release are given below: release 1.2's from its recording
run and the cases of r22, release 1.1's from r18 and r20 (section 4) and
release 1.0's from r16 (section 4). All are estimates.

============================  ==================  ==================
Placement                     VDD, 1.0/1.1/1.2    VSS, 1.0/1.1/1.2
============================  ==================  ==================
(0, 0) um, nominal            1.38/1.39/1.39%     1.75/1.75/1.75%
(12.1, 7.9) um, VDD's worst   2.64/2.66/2.67%     1.33/1.33/1.33%
(32.1, 27.9) um, VSS's worst  1.78/1.78/1.78%     2.49/2.52/2.52%
(7.9, 17.3) um, north-west    -/1.51/1.40%        -/1.65/1.65%
(27.9, 37.3) um, north-west   -/1.96/1.97%        -/1.25/1.25%
(32.1, 20.4) um, 1.1's        -/1.64/-            -/2.44/-
vertex state
(32.1, 17.3) um, 1.2's        -/-/1.68%           -/-/2.27%
vertex state, VDD
(12.1, 37.3) um, 1.2's        -/-/2.58%           -/-/1.23%
vertex state, VSS
============================  ==================  ==================

In release 1.2 the south-east cases and the vertex state's VDD case peak
at lane 1's south-east weight store; each north-west case peaks in the
north-west on its own rail, as derived; at (12.1, 37.3) um the VSS rail
peaks at the vertex state itself, at 1.23%. The worst figures are still
those of the south-east offsets.

The block's drop adds to the chip's own drop in the package, the bumps and
the chip's top metal up to the pads. The chip's budget for a rail must
therefore leave the block 3% of the supply, and hold the chip's own share
to what remains of the chip's total static limit. A pad that straddles the
block's edge was not counted, so the figures hold whether or not the chip
connects it to the block.

The block drew 132.5 mW on the sign-off workload in the release run
(r16), release 1.1 134.3 mW (r18, and the release run r19) and release
1.2 134.5 mW (r22, and the release run r23). These are estimates, since
the SRAMs' power rests on their typical view.

7. Notch edges
==============

The notch holds no cells, no wires and no grid of the block, and the
output merger meets the block only along the notch's two inner edges. It
faces the M4 result pins on the vertical edge (x = 200.016 um), the M5
result pins on the horizontal edge (y = 112.590 um), and the block's
obstructions on every layer up to both edges. Each pin ends 0.096 um (two
tracks) short of the edge and is 0.24 um long, and must be reached on its
own layer, straight across the edge. On M4 and M5 the abstract's
obstruction ends where the pins end, so a wire from the notch reaches
them. The block's own router kept every wire 0.072 um or more from the
notch edge.

The merger was checked with a keep-out of 2 um from both inner edges,
across which every result pin was routed straight on its own layer without
a violation (r12).
