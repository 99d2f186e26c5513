.. ===========================================================================
.. r26_turnaround_check.rst: the bench's check of the TURNAROUND register
.. ===========================================================================

=====================================================
r26: the bench's check of the TURNAROUND register
=====================================================

1. Scope
========

A one-line fault in sched's turnaround counter passed every check of the
continuous-integration run on commit 2da611f: the count enable inverted,

.. code-block:: text

   rtl/sched.sv, line 397
   as built:  end else if ((state == SOLVE) & (turnaround != 16'hFFFF)) begin
   fault:     end else if (!((state == SOLVE) & (turnaround != 16'hFFFF))) begin

With the fault the counter holds at 1 while the solver runs, and the
TURNAROUND register (interface description, section 4.2) reads 2 after
an event. The fault shows at the ports only through that register. The
bench accepted any value from 1 to 224 there, so it passed.

Commit 71c0234 adds the missing check. The microarchitecture description
(section 2.6) derives the turnaround from the hand-over and the solver's
sequencing: 3 + 7 x 12 + 23 + 1 = 111 cycles for steps 1 to 5 and 110 for
the sixth, whatever the tracks. After any whole event the bench now
requires TURNAROUND to read 111, beside the bound of 224 (specification,
section 6.2). No RTL changed.

2. Runs
=======

Each bench run below is the sign-off command's bench check, all 12 runs of
the bench, ``signoff run signoff/titanite_vtx.toml --only bench --out
build/signoff/bench_N``.

======================  ==================================  ================
Tree                    Result                              Run time
======================  ==================================  ================
71c0234                 PASS, 16 of 16 items                208 s
71c0234 with the fault  FAIL, 7 of 16 items: 9 of the 12    209 s
                        runs fail with "TURNAROUND is 2,
                        the design gives 111"
======================  ==================================  ================

The three runs that still pass with the fault (reset_edges, read_reset and
reset_order) complete no event, and their TURNAROUND reads are of the reset
value, which the fault does not change.

CI's own command (``.ci/run`` in a fresh clone of 71c0234, with an empty
home folder) passed in 7 min 51 s. Its function checks gave the same
figures as the recording run r22: bench 16 of 16 items, 6,993 cycles an
event and a turnaround of 111 cycles in every run that gives one; 98.9%
of lines and 97.2% of branches; 27 of 30 mutants in the default draw and
19 of 20 in the control draw, with survivors 17, 18, 22 and 101, as before.

The sign-off command's gate-level check (``--only gatesim``) ran the
changed bench on the synthesized and the final netlist that ``make gds``
built from 71c0234, whose RTL, constraints and flow are those of release
1.2: PASS, 24 of 24 items, in 505 s.

3. Open
=======

A fault that leaves the saturation term of the same condition
(``turnaround != 16'hFFFF``) always true changes no output: the
turnaround is fixed at 111 cycles, so the counter never comes near
65,535, and no bench run can show such a fault. A fault that makes the
term false stops the count and fails the new check.
