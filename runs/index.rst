.. ===========================================================================
.. index.rst: table of the runs that decided something
.. ===========================================================================

==================
Titanite-VTX runs
==================

1. Run table
============

Each run that decided something has a record beside this file. Timing is
at the SS corner with 5% derates and 35 ps setup uncertainty; before the
clock tree it uses ideal clocks and estimated wires. Hold is at the FF
corner. The SRAMs have typical timing views only, which every corner
uses, so each slack figure is an estimate. A dash means that the stage did
not produce the figure.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps, estimate)
     - TNS (ps, estimate)
     - Hold WNS (ps, estimate)
     - Overflow
     - DRC
     - Cell area (um^2)
   * - r01_model_formats
     - 29ecf03
     - reference model
     - -
     - -
     - -
     - -
     - -
     - -
   * - r02_mutant_read
     - 09f7cff
     - RTL sign-off checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - r03_first_placement
     - e58133a
     - detailed placement
     - -14.9
     - -113.4
     - -
     - -
     - -
     - 17,002.8 (synthesis)
   * - r04_equivalence
     - 1d271c3
     - placed netlist proof
     - -
     - -
     - -
     - -
     - -
     - -
   * - r05_reset_flags
     - a48e5c2
     - four-state RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - r06_first_route
     - 25e8172
     - GDS
     - +38.9
     - 0
     - +6.6
     - 22 tracks
     - 1,022
     - 20,231.8
   * - r07_first_signoff
     - 25e8172
     - whole sign-off
     - +49.3
     - 0
     - +7.0 (func), -127.9 (shift)
     - -
     - 4
     - 20,231.8
   * - r08_clean_signoff
     - 32f3545
     - whole sign-off, PASS
     - +39.5
     - 0
     - +11.4
     - 26 tracks (reserve)
     - 0
     - 20,014.1
   * - r13_unit_size
     - 5d03340
     - cells by unit, frozen netlist
     - -
     - -
     - -
     - -
     - -
     - 16,987.2 (synthesis)

2. Recorded figures
===================

runs/signoff.csv holds the main figures of the last whole sign-off run
(r08). The sign-off command writes it when ``make signoff`` runs it with
``--record``, and later runs compare their figures with it.

3. RTL freeze
=============

The RTL is frozen at commit 32f3545; rtl/ last changed in 191c533. Later
RTL changes need a reason from a report, a review or a failing test, and a
record here. The frozen netlist and the outline that 53% starting
utilization gives are listed below (r08).

=======================================  ==============================
Quantity                                 Value
=======================================  ==============================
cells, synthesized                       118,764 (118,586 logic cells)
registers                                19,959
standard-cell area, synthesized          16,720.2 um^2
standard-cell area with scan flops       16,987.2 um^2
macro area, 15 macros                    12,791.9 um^2
die (bounding box)                       300.024 x 225.180 um
die area of the bounding box             67,559.4 um^2
notch (north-east corner)                100.008 x 112.590 um
L area                                   56,299.5 um^2
starting utilization over the L          52.9%
=======================================  ==============================
