.. ===========================================================================
.. r12_views.rst: hand-off views built and checked in a stub top
.. ===========================================================================

==============================================
r12: hand-off views built and checked
==============================================

1. Run
======

The views were built at commit 97bc0a3 and checked at commit 6018af4,
with two threads. They come from the final layout that the flow builds
from the sources of commit 6efd427. That layout was copied with its
content keys, which matched, so no layout stage ran again. The commands
are listed below.

.. code-block:: text

   make views VIEWS_THREADS=2
   make check-views check-views-bad VIEWS_THREADS=2
   make views-commit
   signoff run signoff/titanite_vtx.toml --only rebuilt --out build/signoff/h_views

``make views`` wrote the GDS, the netlist, the LEF abstract, the Liberty
model and SPEF at the slow (SS 0.63 V 100 C) and fast (FF 0.77 V 0 C)
corners, and the SDC of the func and shift modes. Each corner's model was
written in a session of its own, from the func constraints read without
their set_driving_cell lines. The whole ``make signoff`` was not run.

2. Cause and fix
================

Before this run ``make signoff`` built no views, ``make clean`` left
build/views in place, and the abstract had no OVERLAP shape, so that a top
could not place the output merger in the notch. The writer's header,
which names the layout tool, went into the LEF and Liberty unchanged, and
the models did not say which figures rest on the typical SRAM view. A
session that failed after writing its output left a file that make took
as finished.

The views are now built by ``make signoff`` after the GDS, and checked by
``check-views`` and ``check-views-bad``. ``make clean`` removes them. The
abstract gets an OVERLAP polygon of the L beside its obstructions cut to
the L, and every edit of a written view stops the session when it matches
nothing. Each view is put in place last. The abstract and both models are
committed under views/, and two [[rebuilt]] entries make each whole
sign-off run compare them with the views just built.

The states before and after are compared in the table below.

=====================================  ======================  ======================
Item                                   6efd427                 6018af4
=====================================  ======================  ======================
views built by make signoff            no                      yes
views removed by make clean            no                      yes
OVERLAP shape in the abstract          none                    L polygon, 56,299.5 um2
header of LEF and Liberty              the tool's              make views and script
SRAM estimates marked in Liberty       no                      yes
views checked                          no                      46 checks pass
committed views compared by sign-off   no                      3 of 3 equal
=====================================  ======================  ======================

3. Abstract
===========

The abstract's SIZE is 300.024 x 225.180 um, and its notch is 100.008 x
112.590 um with the inner corner at (200.016, 112.590). The obstructions of
M1 to M9 each cover the L's 56,299.5 um2 and leave the notch, and those of
the 11 other layers stay inside the L. The check read every pin's edge and
layer from the abstract and matched them to the interface description's
port table (section 1). VDD and VSS are supply pins of 15 M9 straps each,
inside the L.

==================  =====  ======  ============================================
Edge                Layer  Pins    Ports
==================  =====  ======  ============================================
west                M4     99      track link
south               M5     105     register port, resets, clk, test and scan
notch, vertical     M4     34      res_valid, res_ready, res_first, res_last,
                                   res_data[29:0]
notch, horizontal   M5     34      res_data[63:30]
==================  =====  ======  ============================================

The track link is centred at y = 112.380 um, 0.210 um below mid-height,
and clk stands at x = 130.956 um, 0.946 um east of the L's centroid.

In a stub top with a placeholder merger filling the notch less a 2 um
keep-out, the merger's shapes met none of the block's OVERLAP shapes or
obstructions on any routing layer. Each of the 68 result pins was joined
to a facing merger pin by global and detailed routing on M2 to M7, with 0
violations and 139 um of wire on M4 and M5. The routes had first failed
for want of pin access, because the stub made its tracks from the
technology file's offsets. With the platform's track grid, on which the
block's pins were placed, every pin was reached.

4. Timing models
================

Each model was read into the stub top and timed with the constraints that
its session saw, with every port budget set to 0 against the clock at its
port, so that each slack reads the model's arc. The flat routed block was
timed the same way, with the SPEF of its corner. The stub keeps the
block-wide 5% derates, as a top reading the mission constraints does.
Without them the clock-to-output slacks of the model were 12 to 31 ps
larger than the flat ones, while the input checks agreed. The models
therefore carry the derates in their setup and hold arcs but not in their
clock-to-output arcs.

The worst differences, model less flat, are given below in ps for each
kind of arc. The tolerance is 2 ps at each port. It was chosen after the
first comparison had shown differences under 1 ps, and leaves room for the
model's table lookup between characterized slews and loads, where the
model and the flat timing part. It is 6% of the 35 ps setup uncertainty.

===================================  ==========  ==========
Figure                               SS          FF
===================================  ==========  ==========
port slacks compared                 484         484
input setup                          -0.30       -0.24
input hold                           -0.01       0.00
clock-to-output, late                -0.77       -0.46
clock-to-output, early               -0.39       -0.27
clk insertion, early / late (rise)   191.0 /     121.4 /
                                     241.8       157.1
reg_clk insertion, early / late      123.1 /     78.4 /
                                     132.6       85.0
===================================  ==========  ==========

Insertion delays are the clock-tree arcs of the Liberty at zero input slew.
They are estimates, because the tree also drives the SRAM clock pins,
whose load comes from the typical view. No port arc starts or ends at an
SRAM pin, so the port figures do not rest on that view.

5. Checks failing on bad inputs
===============================

``check-views-bad`` ran the check on two spoiled inputs, and each failed on
its own line:

.. code-block:: text

   FAIL lef: one OVERLAP shape (0 found)
   FAIL place: merger against the block's outline: overlap 10838.705 um2 (no OVERLAP shape, so the bounding box)
   check-views: 43 passed, 2 failed

   FAIL timing slow: res_ready setup slack flat 807.17 ps, model 787.17 ps (-20.00, allowed 2.00)
   check-views: 46 passed, 1 failed

The check of the track link's centre was tried once by hand, on an
abstract whose 99 west pins were moved up 5 um, and failed on that line
alone:

.. code-block:: text

   FAIL lef: track link centred at y 117.380 um, mid-height 112.590 um
   check-views: 45 passed, 1 failed

The guard on the abstract's edits was tried once by hand, with the writer's
OBS line removed before the edit. The session stopped with exit code 1 and
wrote no SDC, so make would not have taken the views as built:

.. code-block:: text

   views_mode: abstract edits matched 1 header, 0 OBS and 20 full-die lines in build/checks/edit_guard/titanite_vtx.lef

6. Not checked
==============

The items below were not judged by this run.

- The whole ``make signoff``, which takes over two hours.
- The reset ports (bounded by a maximum delay), test_mode and scan_en were
  not compared. scan_in, scan_out and reg_wdata[31:24] carry no timed path
  in the func mode, in the flat block and the model alike.
- The models describe the func mode only. The shift mode has an SDC but
  no model.
- The model writer left out the path exceptions with ``-to``, which are the
  crossings between clk and reg_clk. No port slack differed because of
  them.
- The placeholder merger has one pin facing each result pin. A merger with
  another pin order needs more than the 2 um channel, and was not tried.
- That the result pins start near the inner corner was not checked, since
  their positions are about to move.
- The netlist, GDS, SPEF and shift SDC of the views were written but not
  compared with anything. The supply pins were not connected in the stub.
