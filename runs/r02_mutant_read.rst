.. ===========================================================================
.. r02_mutant_read.rst: RTL read differently by the mutant check
.. ===========================================================================

=====================================
r02: seed write in the mutant check
=====================================

1. Failure
==========

The sign-off's mutant check reads the RTL with Yosys, writes it back as one
flat module and runs the bench on that. With no mutant on, every run failed
there while it passed on the RTL, also from random start states:

.. code-block:: text

   error run: with no mutant on, run test=workload of titanite_vtx_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL at 9108.708 ns: packet 0 beat 9
   (link beat 9): expected 0264ffff9e40001a4, got 00000000000000000

Vertex records 0 and 1 were right and records 2 to 7 were zero with status
0x3f07, so candidates 2 to 7 had accumulated nothing.

2. Diagnosis
============

The track receiver wrote its seed register with an indexed part-select
(``event_seeds[96*seed_index +: 96] <= trk_data``). The flat module holds it
as a select with a negative offset, which Verilator 5.046 reads wrongly for
every index but 0, so only seeds 0 and 1 reached the lanes. Replacing that
one line of the flat module with a plain shift made every run pass, which
cleared the clock gates and memories of suspicion.

3. Fix and figures
==================

The seed register is written as four slots with constant part-selects, which
is bit-identical. The mutant check then ran.

=====================================  ==========  ==========
Draw                                   Before      After
=====================================  ==========  ==========
30 over all modules (26 needed)        not run     23
20 in control logic (14 needed)        not run     18
=====================================  ==========  ==========

Later bench work (six-event workload, the lengths and meet runs, reset
checks, directed solves at the solver's length decisions) raised the
figures to 26 of 30 and 19 of 20. The four remaining survivors are listed
in the README.
