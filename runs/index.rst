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
corner. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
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
