.. ===========================================================================
.. r06_first_route.rst: first clock tree, route and GDS
.. ===========================================================================

====================================
r06: first clock tree and route
====================================

1. Run
======

The placed design of r03 was taken through the clock tree, timing repair
at both corners, global and detailed routing, the scripted ECO stage, the
final database and the GDS merge. The SRAM clock pins were hung on the
register tree with a lead of 21 to 31 ps at the slow corner (an estimate,
as below). Every stage
ran in under a minute (the whole flow in about six minutes on eight
threads, 3.4 GB at most).

2. Figures
==========

The figures below are the layout tool's, with its own extracted
parasitics, and the project's targets script on the final database. The
SRAMs have typical timing views only, which the slow and fast corners use
as well, so slack, skew and insertion delay are estimates.

=============================================  =====================  ===========
Figure                                         Value                  Limit
=============================================  =====================  ===========
setup WNS at SS (estimate)                     +38.9 ps               0
hold WNS at FF (estimate)                      +6.6 ps                0
skew, flops and SRAM pins, SS / FF (estimate)  77.3 / 50.4 ps         80 ps
insertion delay, SS / FF (estimate)            325.3 / 196.8 ps       350 ps
hold buffers                                   8,872 cells, 3.57%     10% of area
SLVT                                           10.56% of cells        25%
global-route overflow                          22 tracks on 22 edges  none
router markers after the ECO stage             1,022                  none
=============================================  =====================  ===========

The skew is measured from the earliest SRAM clock pin to the latest flop,
so the SRAMs' intended lead is part of it; the flops alone spread 13.8 ps.

3. Open
=======

The router markers are 886 metal spacing, 68 shorts and 68 end-of-line
faults. The shorts and most end-of-line faults lie on the result pins at
y = 112.59 um, the notch's horizontal inner edge, where the M5 pins meet
the notch's routing blockage:

.. code-block:: text

   violation type: Short
     srcs: net:res_data[62] obstruction:
     bbox = (214.6560, 112.5890) - (214.6800, 112.5910) on Layer M5

The global route also left 22 tracks of overflow near the same corner, so
the detailed route started with overflow, which the flow should not do. The
pins on that edge must move off the blockage before the next route. The
whole sign-off run on this database had not ended when this record was
written.
