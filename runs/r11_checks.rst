.. ===========================================================================
.. r11_checks.rst: clock targets, final-netlist scan and the repair stage
.. ===========================================================================

======================================================
r11: clock targets, final-netlist scan and repair stage
======================================================

1. Layout
=========

Every figure below was taken on one routed layout, the one that the
committed flow of 6efd427 built (the layout of r08). The checks were run
from commits 505b967 (clock targets), ff33ac1 (scan) and 84e1049 (repair
stage). No stage of the layout was built again. ``make own-checks`` then
passed as a whole on this layout, and each of its failing demonstrations
failed as it must.

2. Clock targets
================

The clock-target check had taken its sinks by master name, which left out
the lockup latch between the reg_clk and clk parts of the chains. It now
walks each clock from its port. Register clock pins come from the timer's
register query, a register pin on a macro counts as a macro sink, and
buffers, inverters and clock gates are passed through. Any other pin on a
clock net fails the check as unclassified, and so does a register that no
clock port reaches. Each corner now runs in a session of its own.

The sinks and tree cells that the walk found are listed below.

=========  =======  =======  ======  =======  ===========
Clock      Flops    Latches  Macros  Buffers  Clock gates
=========  =======  =======  ======  =======  ===========
clk        19,874   0        15      710      2
reg_clk    85       1        0       13       0
=========  =======  =======  ======  =======  ===========

The figures of the old and the new check are compared below. Skew runs
from the earliest early arrival to the latest late one, with the 5%
derates.

==============================  ==================  ==================
Figure                          name match          every sink
==============================  ==================  ==================
clk skew, SS / FF               76.1 / 50.8 ps      76.1 / 50.8 ps
clk insertion, SS / FF          285.0 / 175.9 ps    285.0 / 175.9 ps
reg_clk skew, SS / FF           23.6 / 15.1 ps      25.3 / 15.8 ps
reg_clk insertion, SS / FF      166.5 / 99.3 ps     166.5 / 99.3 ps
hold-buffer share of cell area  3.29%               3.29%
SLVT share of cells             6.30%               6.30%
==============================  ==================  ==================

Every target passes. The lockup latch is the earliest reg_clk sink at both
corners (141.2 ps at SS), which adds 1.7 ps to that clock's skew at SS. On clk,
most of the 76.1 ps comes from the macros' deliberate lead, as the lines
below from the SS log show. The flops alone spread over 54.1 ps.

.. code-block:: text

   targets: clk      flop   earliest    230.9 at u_lane1.j_product[3][29]$_DFF_P_/CLK (flop)
   targets: clk      flop   latest      285.0 at u_lane0.ring_w[3][1]$_DFFE_PP_/CLK (flop)
   targets: clk      macro  earliest    208.9 at u_tstore.bank0_m0.u_macro/clk (macro)
   targets: clk      macro  latest      247.4 at u_vstate.u_ram.u_macro/clk (macro)
   targets: clk slow skew                           76.1 ps  limit    80.0 ps  PASS

Both failing demonstrations failed as they must. On the placed database
the check stops with "no clock tree: 19975 clock pins without a buffer
above them". On a copy of the tree database with the A input of an AND2
gate (_132920_) moved onto the leaf net clknet_leaf_2_reg_clk, it stops
with "unclassified clock sink _132920_/A".

2.1 Macro clock lead
--------------------

The tree builder gets a latency of -30 ps on each macro clock pin and
builds it as skew, so the macros are clocked ahead of the register mean,
by 26.1 to 32.8 ps at SS and 15.4 to 21.4 ps at FF. The worst hold paths
on both sides of the macros are given below, from the mission-mode
constraints with one corner loaded. They rest on the macros' typical
views and are estimates.

==================================  =========  =========
Hold slack                          SS         FF
==================================  =========  =========
into the macro inputs               77.5 ps    12.7 ps
from the macro read data            196.5 ps   182.3 ps
==================================  =========  =========

Hold into the macros is the tight side, against a library hold time of
50 ps (u_tstore.bank0_m2.u_macro/wd_in[6]). The read data leave the macro
196 ps after its clock, which covers the lead many times over. The lead
therefore serves the design, and the specification's reason for it was
corrected in 0c17939.

3. Scan shift on the final netlist
==================================

The shift simulation now reads a netlist written from the final database,
without fill cells, so that the clock tree, the hold buffers and every
repair are in the chains it flushes. The results are listed below.

===============================  ==========================================
Input                            Result
===============================  ==========================================
final netlist                    pass: 61,416 bits at scan_out, 10,172
                                 cycles, 0 errors on all eight chains
chain list with flops 100 and    fail as it must: chain 3 flops 100 and
101 of chain 3 exchanged         101 named, 16 errors, none at scan_out
final netlist with the scan      fail as it must: 2,585 errors at
input of chain 3 flop 1200 tied  scan_out[3], 0 at the other seven
low (u_norm.x3_e[1][16])         outputs, 13,162 in all
===============================  ==========================================

The simulation takes about 10 s. It runs on zero-delay cell models, so it
shows the chains' connections and polarities, not their timing.

No sign-off mode times scan_en itself or the capture cycle. Shift mode
holds scan_en at 1 and mission mode holds it at 0, so the enable's own
paths to the flops and a capture clocked in test mode are unchecked.

4. Routed-database repair stage
===============================

The stage had run its repair and the detailed router without removing the
old wires of the nets that the repair changed, and its repair branch had
never run on this design. It now records every cell and net first and
repairs. It then places the new and resized cells with the standing ones
locked, and destroys the wire of every net whose pins changed or whose
cells are new, resized or moved. Last, it ends the incremental global
route and routes again.

On the normal flow no end misses. The stage then logs "repair: no end
misses, so the routed database passes through unchanged", and its DEF and
SPEF were byte-for-byte equal to those of the flow's own run.

To exercise the branch, the 190 cells on the 40 worst hold paths of a copy
of the routed database were swapped to their SLVT twins, which share
footprint and pins, so that every wire stood. With the fast corner alone
that took the worst hold slack from 8.6 to -11.9 ps, with 34 ends missing.
The stage then ran on that copy with four threads, and copy and stage
together took 94 s. The figures are given below, with both corners in one
session on extracted wires.

==============================  =============  ==============
Figure                          before         after
==============================  =============  ==============
worst hold slack                -17.9 ps       +8.2 ps
hold ends missing               34             0
worst setup slack               +26.5 ps       +26.5 ps
hold buffers inserted           -              1,172
cells resized                   -              504
nets routed again               -              3,096
router markers                  138            138
hold-buffer share of cell area  3.29%          3.77%
==============================  =============  ==============

The repair itself removed the wires of 1,113 nets that it changed, and the
stage destroyed the wires of 811 more, which with the 1,172 new nets makes
the 3,096 nets routed again. The router's 138 markers after the repair are
the same 68 end-of-line spacing, 68 short and 2 metal spacing markers that
the routed layout has, between the result pins and the notch and between
abutting track-store macros (r08). The router's wiring check found no open
or dead end, before or after. The worst hold slack of the repaired copy
with the fast corner alone was +8.2 ps.

The repaired copy then went through the final stage, and the sign-off's
slack check alone was run on it, with every mode and corner. It passed 39
of 39 items, with a worst setup slack of +32.5 ps and a worst hold slack
of +7.8 ps (r08: +39.5 and +11.4 ps on the layout before the forced miss).
Paths through the macros rest on their typical views and are estimates.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 2527 s
   figures: period_ns=1.176 setup_slack_ns=0.032463 hold_slack_ns=0.007752

The lines of the stage's log are quoted below.

.. code-block:: text

   repair: 0 setup and 34 hold ends miss
   repair: 1653 cells new, resized or moved; 3096 nets to route again, 811 old wires destroyed
   repair: after the stage, worst setup slack 26.5 ps, worst hold slack 8.2 ps, 0 setup and 0 hold ends miss
   repair-forced: router markers 138 on the routed layout, 138 after the repair

The run is repeatable as ``make repair-forced``, which fails if the copy
does not miss, if hold still misses afterwards, or if the reroute adds
markers. Two other stage scripts were run through it as bad inputs, with
the results below.

================================  =============================================
Stage script                      Result
================================  =============================================
without its detailed route        fail: extraction stops on 3,096 open nets
stage of 6efd427, without the     pass: the same slack, 138 markers and no
wire removal (log names adapted)  wiring fault
================================  =============================================

The second row shows that the missing wire removal did no harm on this
copy, since the repair removes the wires of the nets that it changes by
itself, and the router mends the rest from what is left. The explicit
removal does not rely on that behaviour.

5. Open
=======

The following remain unchecked.

* The setup branch of the repair stage and its fill removal did not run,
  since the forced miss is one of hold and the routed database has no fill.
* The repaired copy passed only the sign-off's slack check. No other
  sign-off check was run on it.
* The repair-forced target cannot tell the stage of 6efd427 from the new
  one on this copy, as shown above.
* The checks ran with make told to take the copied layout as current. A
  whole ``make signoff`` from a clean build was not run.
