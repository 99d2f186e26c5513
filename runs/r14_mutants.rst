.. ===========================================================================
.. r14_mutants.rst: both mutant draws on the port and reset RTL
.. ===========================================================================

================================================
r14: both mutant draws on the port and reset RTL
================================================

1. Runs
=======

The RTL of review entries R15 and R17 to R22 (the register port and the
ports across resets) was taken through the sign-off's design, bench and
mutant checks with both draws. The two runs went side by side at two jobs
each, from a copy of commit 71a4a87.

.. code-block:: text

   signoff run signoff/titanite_vtx.toml --only design,bench,mutants -j 2 --out build/signoff/mut1
   signoff run signoff/titanite_vtx.toml --only design,bench,mutants -j 2 --seed 2 --out build/signoff/mut2

The results are given in the following table. The bars are 26 of 30 for
the draw over all modules and 14 of 20 for the control draw.

=========  ===========  ==============  ===============  ==========  ======
Draw       Commit       All modules     Control logic    Mutants     Result
=========  ===========  ==============  ===============  ==========  ======
seed 1     71a4a87      26 of 30        18 of 20         1,542 s     PASS
seed 2     71a4a87      25 of 30        18 of 20         1,656 s     FAIL
seed 2     6dd6e3a      27 of 30        18 of 20         1,462 s     PASS
=========  ===========  ==============  ===============  ==========  ======

The draw-2 run was repeated from a copy of commit 6dd6e3a, which holds the
new lengths case but not the acknowledge bound of section 2, with the same
command and ``--out build/signoff/mut2_after``. Design and bench passed in
every run (14 of 14 and 16 of 16 items). The
counts leave out the mutants that a proof showed to change no output
(draw 1: 23 and 106, draw 2: 14, 18, 25 and 100) and those set aside by
the sign-off's RAM rule (draw 1: 98, draw 2: 103), which were redrawn.

2. Changes
==========

The lengths case gained the one-track event of r08a (commit 2bec9e3).
At the reset settings its step-5 determinant test fails by one bit at
h = 16 on candidate 0 and passes by one bit at a 27-bit dn on candidate 1,
so a bit length that is one short changes the status at the result link.
The case generator now holds the event and checks both margins before it
writes the case, and two model tests show the check passing the event and
failing it with seed 0 moved by 1 u and 2 u (commit ec45426). The model
tests pass (42 of 42) and test=directed, which ends with the lengths case,
passes in 0.7 s. The length probe (``python3 model/probe_lengths.py``),
which had stopped on the 19-word settings files and now reads them
(commit 263e927), counts one step-5 solve of the lengths case in which
each of mutants 22 and 23 changes low_det.

The register port rules of the bench gained a bound on the acknowledge
after a core reset (commit 0756658). Once the port has seen the reset, at
reg_clk edge 2 after rst_n falls, it raises no request before edge 4 after
rst_n rises (specification, section 11). The acknowledge then passes the
two synchronizer registers and the reg_ack register (microarchitecture,
section 2.9), so reg_ack must stay low up to edge 7 after the rise. The
first version of the check also judged acknowledges before the port had
seen the reset, and test=read_reset failed on the unchanged design with an
acknowledge at edge 1 after a short reset. That acknowledge belongs to an
access completed before the reset, and the check now starts at edge 2
after the fall.

The twelve runs pass with the new check, on the RTL (4.3 s together) and
on the mutant bench of draw 1 with no mutant on. That mutant bench was built again with
the new testbench from the sign-off's own build command, and each run was
given the options of mutants/runs/108.log.cmd. Mutant 108 of draw 1 is
caught in four runs, as listed below (first lines).

.. code-block:: text

   test=core_reset    BENCH FAIL at 2248.100 ns: reg_ack at reg_clk edge 7 after
                      rst_n rises, before the port can raise a request again
   test=reset_edges   BENCH FAIL at 338.100 ns: (the same)
   test=read_reset    BENCH FAIL at 348.100 ns: (the same)
   test=reset_order   BENCH FAIL at 588.100 ns: (the same)
   test=port_reset    BENCH PASS
   test=registers     BENCH PASS

3. Survivors of draw 2
======================

Each survivor is listed below with its catch or the reason that no port
shows it. Mutants 22 and 23 were rerun with the command of their log
(mutants/runs/22.log.cmd and 23.log.cmd, test=directed) from the worktree
at 2bec9e3, with the mutant bench that the draw-2 run had built.

.. code-block:: text

   mutant 22   BENCH FAIL at 81305.700 ns: packet 18 beat 8 (link beat 3590):
               expected 03f0b000170000000, got 03f07000170000000
   mutant 23   BENCH FAIL at 81300.996 ns: packet 18 beat 4 (link beat 3586):
               expected 03f07000001000000, got 03f0b000001000000

The same command with no mutant passes. In the repeated draw-2 run both
are caught by test=directed, and mutants 0, 4, 20, 91 and 97 survive as
before.

=====  ===================================  ======================================
Draw   Mutant                               Catch or reason
=====  ===================================  ======================================
0      regs.sv:260, access fields loaded    unobservable: the port fields change
       on every cycle but the one that      only at the start of an access, which
       takes the request                    needs the acknowledge of the last one
                                            or a port reset. After a port reset
                                            only the vertex-state address of a
                                            dropped read can move, and that read
                                            ends with no acknowledge
4      sched.sv:312, current_number[7]      reason of r08 (section 6), not
       inverted on the hold path            examined again here
20     lane.sv:96, core reset stuck at 0    reason of r08 (section 6), which
       for lane 1's seq_active              rests on the 3-cycle minimum reset
22     solver.sv:38, bit length of len_dn   caught by test=directed (lengths
                                            case), see above
23     solver.sv:38, bit length of len_h    caught by test=directed (lengths
                                            case), see above
91     res_tx.sv:113, rd_start inverted     reason of r08 (section 6), not
       for pending_generation (control)     examined again here
97     res_tx.sv:124, active_short loaded   reason of r08 (section 6), not
       on every cycle (control)             examined again here
=====  ===================================  ======================================

4. Survivors of draw 1
======================

The survivors of the first draw were rerun in the same way with
test=directed and the new lengths case. None of them is caught by it.

=====  ===================================  ======================================
Draw   Mutant                               Catch or reason
=====  ===================================  ======================================
17     cg_cell.sv:12, lane 0 gate's test    reason of r08 (section 5): the gate
       enable inverted                      stays open, which changes power only.
                                            Not proved here
18     solver.sv:38, bit 28 of a final      open, see below
       product's magnitude stuck at 0 in
       final_mag
22     solver.sv:38, constant 17 of the     unobservable, see below
       bit-16 step of final_mag read as 16
26     trk_rx.sv:264, lin_write qualifier   reason of r08 (section 5): the end
       stuck at 1                           marker also writes a row past the
                                            last track, which is never read
101    sched.sv:370, gate_tail[2] stuck     reason of r08 (section 5): the lane
       at 1 (control)                       gates stay open longer, power only
108    rst_sync.sv:19, chain[0] of the      caught by test=core_reset,
       port's core-reset synchronizer       reset_edges, read_reset and
       stuck at 1 (control)                 reset_order: the port sees the core
                                            reset end one reg_clk edge early,
                                            and acknowledges at edge 7 after
                                            the rise (section 2)
=====  ===================================  ======================================

Mutant 22 changes final_mag only where bit 16 is the highest set bit of
the product's magnitude. Every final product is t * rq with an integer t,
and rq lies between 2^23 and 2^24 - 1 for every normalized dn (all 2^23
values, evaluated with the model's reciprocal). The range checks judge
final_mag only in the cycles that hold these products. A product is
therefore 0, where the range check is off, or has its highest bit at 22 or
above. The reason rests on the model's reciprocal being that of the RTL,
which every bench run compares through the results.

Mutant 18 changes final_mag where bit 28 is the highest set bit, and flips
the range check only where the limit of that product is 29 and no other
product of the batch overflows. The reason that r08 gives for it does not
hold for bit 28, because t * rq reaches 2^28 for t of 5 or 6 bits. The
solves of every bench case and of the constructed events of the length
probe hold no final product of 29 bits at a limit of 29, nor did 63,943
random events of one to three tracks at the reset settings in step 5 (a
scratch search with the model, not kept). The mutant is neither caught
nor shown to be unobservable.

5. Open
=======

Mutant 18 of draw 1 is open: no port was seen to show it, and no reason
was found that none can. Mutants 4, 20, 91 and 97 of draw 2 and 17, 26 and
101 of draw 1 keep the reasons of r08, which were not examined again on the
changed RTL. The reasons for 17 and 101 rest on every register behind a
lane gate holding its value in the cycles where the gate would be closed,
which no proof has covered. The catch of mutant 108 was shown by rerunning
that mutant alone, and draw 1 was not run again as a whole. The new
acknowledge bound rests on the request and acknowledge paths of the port
as built, and a port with fewer registers would have to change it.

Record r16a takes up each survivor listed here: mutant 26 is caught, and
mutant 18 and the others have reasons shown on the RTL as built.
