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

``make views`` writes the hand-off views into ``build/views``. They are
listed below.

==========================  ===================================================
File                        Contents
==========================  ===================================================
``titanite_vtx.gds``        layout with the cells' own shapes
``titanite_vtx.lef``        abstract with the L outline, pins and blockages
``titanite_vtx.v``          final netlist
``titanite_vtx_slow.lib``   timing model at SS, 0.63 V, 100 C
``titanite_vtx_fast.lib``   timing model at FF
``titanite_vtx_slow.spef``  parasitics of the routed block, one per corner
``titanite_vtx_func.sdc``   constraints of the func mode
``titanite_vtx_shift.sdc``  constraints of the scan-shift mode
==========================  ===================================================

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
res_data, 30 bits                      M4     notch, x =        y = 116.508 to 127.644
                                              200.016
res_data, 34 bits                      M5     notch, y =        x = 202.380 to 215.052
                                              112.590
reg_clk, reg_rst_n, reg_req, reg_we,   M5     south, y = 0      x = 1.980 to 3.516
reg_ack
reg_addr, reg_wdata, reg_rdata         M5     south, y = 0      x = 3.900 to 34.236
rst_n                                  M5     south, y = 0      x = 35.628
clk                                    M5     south, y = 0      x = 130.956
test_mode, scan_en                     M5     south, y = 0      x = 201.996, 202.380
scan_in[0] to [7], scan_out[0] to [7]  M5     south, y = 0      x = 202.764 to 208.524
=====================================  =====  ================  ===============================

Bus bits follow each other in index order within a group. The LEF gives
the position of every bit. Every port is characterized with a
BUFx4_ASAP7_75t_R driver and a 10 fF load.

The supply pins VDD and VSS are the M9 straps of the block's mesh, 1.6 um
wide at a 20 um pitch for each rail, VDD at x = 16.08 + 20k um and VSS at
x = 6.08 + 20k um. Straps west of the notch run the full height, the
others stop below the notch.

3. Clocks
=========

3.1 Clocks and modes
--------------------

The block has two clocks, listed below. In func mode they are
asynchronous. In scan shift both run at 100 MHz and must come from one
source in phase, because chain 0 passes from reg_clk flops to clk flops
(through a lockup latch) and shift mode times that path as synchronous.

=========  =============  ==============  =====================================
Clock      Func period    Shift period    Clocks
=========  =============  ==============  =====================================
clk        1.176 ns       10 ns           core, all 15 macros
reg_clk    10 ns          10 ns           register port's side of the crossing
=========  =============  ==============  =====================================

Every path between the clocks is a qualified crossing or a two-register
synchronizer, and is bounded by one core period of delay in the func mode.

3.2 Insertion delay and skew
----------------------------

One tree balances the flops and the macros' clock pins on clk. The
figures of r08 with extracted parasitics are given below (estimates,
since the macro pins are included).

======================================  ==========  ==========  =========
Figure                                  SS          FF          Limit
======================================  ==========  ==========  =========
insertion delay, flops and SRAM pins    285.0 ps    175.9 ps    350 ps
skew, flops and SRAM pins               76.1 ps     50.8 ps     80 ps
======================================  ==========  ==========  =========

The timing models carry the insertion delay as ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs on the clk and reg_clk pins, and the port arcs
are measured from the clock pin through the tree. The chip's tree must
therefore balance the block's clock pin against its own sinks with the
insertion delay of the corner taken from the model.

The port budgets count from the mean clock arrival at the block's
registers. They are given below in ns for the func mode at the slow
corner.

==================  =============  =============
Ports               Input delay    Output delay
==================  =============  =============
trk_*               0.590          0.590
res_*               0.410          0.410
reg_*               5.0            5.0
scan and test       5.0 (shift)    5.0 (shift)
==================  =============  =============

4. Resets
=========

Both resets are active low and may be asserted at any time, asynchronously.
Each domain takes its reset through a two-register synchronizer and one
more register, and all logic behind it uses synchronous reset, so each
clock must run while its reset is asserted. The minimum lengths are given
below.

==========  =========  ===========================================
Reset       Clock      Minimum assertion
==========  =========  ===========================================
rst_n       clk        3 clk cycles with clk running
reg_rst_n   reg_clk    3 reg_clk cycles with reg_clk running
==========  =========  ===========================================

A core reset alone clears the fit, both track banks, the settings and the
counters, and truncates a packet in flight on the result link. A reset of
the register port alone drops the access in progress and leaves the core's
registers as they are. Leaving test mode requires a reset of both domains,
because shifting leaves arbitrary state in every register, res_valid
included.

5. Test
=======

Scan has eight chains, shifted at 100 MHz with test_mode and scan_en high
and both clocks in phase. test_mode holds both reset synchronizers
released. scan_out is held low while test_mode is low, and the system must
hold test_mode, scan_en and scan_in low in func mode. The chains of r08 are
listed below.

=========  ===========  ============  =======  ==================================
Chain      Input        Output        Flops    Notes
=========  ===========  ============  =======  ==================================
0          scan_in[0]   scan_out[0]   2,494    reg_clk flops first, then a
                                               lockup latch and clk flops
1 to 6     scan_in[n]   scan_out[n]   2,494    clk flops
7          scan_in[7]   scan_out[7]   2,495    clk flops
=========  ===========  ============  =======  ==================================

The 19,953 scan flops are every register but the six with asynchronous
clear, which form the two-register chains of the three reset
synchronizers. Each scan flop passes its state inverted to the next, and
the lockup latch does not invert. The chain order is written by the layout
flow with the layout (``scan_chains.txt``).

6. Power
========

6.1 Grid and bumps
------------------

Signals route on M2 to M7, and clock wires on M5 to M7. M8 and M9 carry
only the supply mesh. M1 and M2 follow the cell rails, M5 and M6 carry the
platform's strap pattern, and M7 straps of 0.544 um at a 10.8 um pitch tie
them to the mesh of 1.6 um straps at a 20 um pitch on M8 and M9.

The chip's bump array feeds each rail on the block's M9 at a 40 um pitch,
on every other strap of that rail. The positions are listed below.

=====  ===========================  ===========================
Rail   Columns (x, um)              Rows (y, um)
=====  ===========================  ===========================
VDD    16.08 + 40k                  20 + 40k
VSS    6.08 + 40k                   40 + 40k
=====  ===========================  ===========================

Only bumps over the L are used. The pads of the outer columns, 16 um wide,
reach past the block's west and east edges onto the chip's top metal.

6.2 IR drop and power
---------------------

The static IR-drop limit of 3% per rail is the block's own share, with the
bumps taken as ideal sources. The package and the chip's own grid up to the
bumps add their drop to it, and the chip must budget that separately. The
analysis takes each 256x128 macro at 5 mW (all six active), each 256x32 at
2 mW and the 64x256 at 4 mW. The figures of r08 are given below.

===================================  ====================  ==========
Figure                               Value (estimate)      Limit
===================================  ====================  ==========
static IR drop, VDD                  2.57%                 3%
static IR drop, VSS                  2.84%                 3%
power on the workload                132.1 mW              -
===================================  ====================  ==========

Both rails peak at the east arm's south-east weight store, near
(294.7, 22.3) um.

7. Notch edges
==============

The notch holds no cells, no wires and no grid of the block. The layout
carries placement and routing blockages over the whole notch on every
layer, and the merger meets the block only at the notch's two inner edges,
where the result pins are (section 2.2). The pins on the vertical edge are
M4 and those on the horizontal edge M5, each reaching 0.24 um into the
block. The merger's wires reach them from inside the notch on the same
layer. The block's M9 straps east of x = 200 end 1 um below the horizontal
inner edge.
