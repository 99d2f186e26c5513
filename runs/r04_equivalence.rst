.. ===========================================================================
.. r04_equivalence.rst: equivalence of the placed netlist with the RTL
.. ===========================================================================

======================================
r04: equivalence of the placed netlist
======================================

1. Failure
==========

The first proof of the placed netlist (scan flops, stitched chains, repair
buffers) against the RTL, in functional mode with scan_en and test_mode
held at 0, ended undecided:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 1267 s; no-proof no relation between the registers was
   found

2. Diagnosis
============

Two causes were read from the proof's report. Synthesis wrote no stages, so
the proof had no guide to pair registers. And 68 registers of the RTL had no
partner in the netlist: the low 17 bits of norm's four final products, which
no weight ever uses and which synthesis removed despite its keep policy.

3. Fix and figures
==================

Synthesis writes its stages as hints for the proof, and norm registers only
the product bits that a weight can use (bit-identical, norm unit test
passes).

=========================  ===================  =================
Run                        Result               Time, memory
=========================  ===================  =================
no hints, 68 unpaired      no answer (exit 2)   1,268 s, 3.5 GB
hints, all paired          equivalent (exit 0)  86 s, 2.8 GB
=========================  ===================  =================

The proof compares the 15 macros at their pins and leaves glitches and
clock-domain crossings to the sign-off's crossing check. A netlist with the
two inputs of one gate swapped was found not equivalent in 154 s.
