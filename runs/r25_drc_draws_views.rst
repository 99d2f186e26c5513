.. ===========================================================================
.. r25_drc_draws_views.rst: DRC draws on release 1.2 and the figures of its
.. views and chains
.. ===========================================================================

======================================================================
r25: DRC draws on release 1.2, and the figures of its views and chains
======================================================================

1. Scope
========

Release 1.2 (commit 353d82f, r23) was signed off with the DRC deck run on
the sign-off command's default draw of windows, and r24 added two draws.
This record runs more draws on the same layout, counts the windows that
they checked together with ``make drc-windows``, and reads the figures
that the integration notes take from the release's views and chain order:
the inputs' hold constraints and the scan chains. Nothing here changes the
layout or the RTL.

2. Layout
=========

``make gds`` ran in a fresh clone of commit fada34c, whose RTL,
constraints and flow equal those of 353d82f (only the README and the run
records differ), with an empty build folder. ``make views`` then rebuilt
the hand-off views: the LEF and both Liberty models are byte-identical to
those under ``views/``, which the release run r23 compared with its own.
The draws below read this layout.

3. DRC draws
============

Each draw ran as ``signoff run signoff/titanite_vtx.toml --only drc
--seed N -j J --out build/signoff/drc_sN`` (no ``--seed`` for the default
draw; J = 4 for seeds 4 to 6 and 5 for the rest), three at a time on 15
cores, and checked 143 windows. The default draw and seeds 2 and 3 repeat
those of r22, r23 and r24, and gave the same counts of stock markers and
of windows in all as there. Placed is the number of a draw's clips that
could be placed on the grid (section 4).

=========  ========  =======  ==========  ===============  =======  ===========
Draw       Run (s)   Result   Judged      Stock markers    Placed   New (total)
                              markers     (not judged)
=========  ========  =======  ==========  ===============  =======  ===========
default       1,947  PASS     0                   131,904      143    143 (143)
seed 2        1,916  PASS     0                   129,334      143     92 (235)
seed 3        2,115  PASS     0                   131,399      143     60 (295)
seed 4        2,618  PASS     0                   133,309      143     43 (338)
seed 5        2,613  PASS     0                   131,057      142     29 (367)
seed 6        2,336  PASS     0                   133,889      142     16 (383)
seed 7        2,284  PASS     0                   128,622      142     19 (402)
seed 8        2,262  PASS     0                   130,494      141      5 (407)
seed 9        2,336  PASS     0                   129,154      142      6 (413)
seed 10       2,183  PASS     0                   131,875      142      6 (419)
seed 11       2,145  PASS     0                   129,150      143      9 (428)
seed 12       2,100  PASS     0                   132,683      143      5 (433)
seed 13       2,182  PASS     0                   130,987      143      2 (435)
seed 14       2,144  PASS     0                   128,044      141      6 (441)
seed 15       2,204  PASS     0                   132,532      143      5 (446)
seed 16       1,979  PASS     0                   132,172      142      2 (448)
seed 17       1,974  PASS     0                   133,319      143      3 (451)
=========  ========  =======  ==========  ===============  =======  ===========

A stock marker lies in a rule that the platform's own blocks break too;
the sign-off command counts such markers and does not judge them. Every
draw passed with no judged marker.

4. Windows checked
==================

``make drc-windows`` (scripts/drc_windows.py) places each window clip of
a draw on the grid of 31 by 23 windows (9.678 by 9.790 um) that divides
the die, by the box of the clip's vias, and counts the distinct windows. With the routed GDS it also
tells the windows that hold standard cells from those that hold only
wires and the supply grid over the macros.

=====================================  ==========  ==========
Windows                                In the die  Checked
=====================================  ==========  ==========
in the die                             713         451
in the notch, outside the outline      110         0
inside the outline                     603         451
inside, holding standard cells         515         438
inside, holding only wires and grid    88          13
=====================================  ==========  ==========

The new windows per draw fell from 92 (seed 2) to between 2 and 9 from
seed 8 on. Of the 152 windows inside the outline that no draw checked,
which ``make drc-windows`` lists, 75 lie over the macros and 77 hold
cells, 25 of these along the outline's edges.

The draws favour windows with cells: 438 of the 515 windows with cells
were checked, and 13 of the 88 over the macros, which hold only signal
wires above the macros and the supply grid. A clip that holds one cell
and no via lies at the notch's edges or its corner, where a cell touches
a window that is otherwise in the notch; 10 such clips were not placed
and are not counted, so the figures can only be too low.

5. Views and chains
===================

The slow and fast Liberty models under ``views/`` give each input a hold
constraint against the edge at its clock pin, in a table over the clock's
and the data's slew. At zero slew of both, the largest are:

=========  ==================================  ==============
Corner     Input and data edge                 Hold (ps)
=========  ==================================  ==============
SS         trk_data[9], falling                211.1
SS         trk_data[49], falling               199.4
SS         trk_valid, falling                  199.4
FF         trk_data[9], falling                140.4
=========  ==================================  ==============

The slow model was written again from the rebuilt layout in two sessions
that differed only in the hold uncertainty of the func constraints, 10 ps
and 0 ps (read_sdc, then set_clock_uncertainty -hold on all clocks), by
a scratch script, not committed, that repeats the steps of
flow/views_model.tcl up to the model. The
two models were identical, and gave 211.12 ps for trk_data[9] as the
delivered one does, while the timer's own hold slack from trk_data[9]
moved by 10 ps. The models' hold constraints therefore leave the
uncertainty out; a top adds its own.

The chain order written by the layout flow (``scan_chains.txt``) holds
21,011 scan flops in eight chains: 2,626 flops in chains 0, 1, 3, 4 and
6, and 2,627 in chains 2, 5 and 7. Chain 0 starts with 82 reg_clk flops,
then the lockup latch and 2,544 clk flops. The placed DEF holds 21,011
scan flops and the six flops with asynchronous clear of the three reset
synchronizers. The scan flush of r22 and r23 compares 64,584 bits: on
each of the eight chains three segments of the longest chain's length
plus 64 bits, 8 x 3 x (2,627 + 64).

6. Open
=======

- DRC has run on 451 of the 603 windows inside the outline in 17 draws,
  all clean, not on all: 77 windows with cells and 75 over the macros
  were never drawn. The last five draws added 2 to 6 windows each, so
  draws alone will not reach every window soon.
- The rest of release 1.2's open items are unchanged (r24, section 7):
  8 global-route edges over the adjusted capacity, and worst bump
  offsets that rest on derivations and seven measured offsets.
