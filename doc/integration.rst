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
the inner corner. The hand-off views are the GDS, the LEF abstract with the
L outline and pins, the netlist, Liberty timing models at the slow and fast
corners, the SPEF and the SDC of each mode. Every timing figure that rests
on the three SRAM shapes is an estimate, because their views are
typical-only.

2. Clocks and resets
====================

The block has two asynchronous clocks. Both resets may be asserted at any
time. Integration must keep each clock running for at least three cycles
while its reset is asserted, because all logic behind the synchronizers
uses synchronous reset.

=========  ==========  ==================================================
Clock      Period      Notes
=========  ==========  ==================================================
clk        1.176 ns    core, all 15 macros; 10 ns in scan shift
reg_clk    10 ns       register port; asynchronous to clk
=========  ==========  ==================================================

3. Port timing
==============

The block's port budgets count from the mean clock arrival at its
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

Every port is characterized with a BUFx4_ASAP7_75t_R driver and a 10 fF
load.

4. Test
=======

Scan has eight chains on scan_in[7:0] and scan_out[7:0], shifted at
100 MHz with test_mode and scan_en high. scan_out is held low while
test_mode is low. Leaving test mode requires a reset of both domains,
because shifting leaves arbitrary state in every register, res_valid
included.

5. Power
========

Signals route on M1 to M7. M8 and M9 carry the block's power mesh, which
the chip's bump array feeds on M9 at a pitch of 40 um or less for each
rail, at the positions that the specification gives (section 10.4) and
that the sign-off configuration's [power] table lists. The pads of the
outer columns reach past the block's west and east edges. The static IR-drop limit of 3% per rail is the block's own share. At
the chip level the package and bump drop add to it and must be budgeted
separately.
