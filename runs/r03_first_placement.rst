.. ===========================================================================
.. r03_first_placement.rst: first full-size placement on the L
.. ===========================================================================

===================================
r03: first placement on the L
===================================

1. Run
======

The full design was synthesized at the slow corner and placed on the L
outline of 300.0 x 225.2 um, with scan flops swapped in after the floorplan,
eight chains stitched after global placement, and timing repair in detailed
placement. Timing uses ideal clocks and estimated wires.

2. Figures
==========

The stage figures are given below.

======================================  ==========  ===========  ==========  ============
Stage                                   WNS (ps)    TNS (ps)     Time (s)    Memory (GB)
======================================  ==========  ===========  ==========  ============
synthesis (119,057 cells)               -           -            21          0.9
global placement                        -54.9       -1,179.3     34          1.4
after stitching and electrical repair   -62.1       -1,815.5     -           -
detailed placement                      -14.9       -113.4       29          1.6
======================================  ==========  ===========  ==========  ============

The 24 failing endpoints after detailed placement lie in multiplier stages:

.. code-block:: text

   u_lin -> u_lin       5  -14.9  u_lin.s4_x[3][2]/QN -> u_lin.s4_p[3][32]/D
   u_norm -> u_norm     8  -14.3  u_norm.newton_d[1]/QN -> u_norm.y1[13]/D
   u_solver -> u_solver 10  -6.3  u_solver.bank_x[1][1]/QN -> u_solver.bank_p[1][33]/D
   u_sched -> u_norm    1   -4.2  u_sched.step_beta[3]/QN -> u_norm.x1_arg[0][10]/D

The result is within the goal of -59 ps for a placed trial netlist. Each
failing path is a chain of about ten full-adder cells; these are the places
to cut if the clock tree and routing take the margin away. The global
placement overflow ended at 0.099. SLVT is 4.8% of the cells after
placement. No clock tree, hold repair or routing was run.
