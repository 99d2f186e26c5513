.. ===========================================================================
.. r16a_mutant_survivors.rst: the survivors of both mutant draws
.. ===========================================================================

==========================================
r16a: the survivors of both mutant draws
==========================================

1. Runs
=======

Both mutant draws were run again on the RTL and bench of r15 (commit
44e2521), the default draw from the working tree and the second draw from
a copy of the commit. Both were then repeated on commit d6b0c97, whose
framing case catches mutant 26 (section 2), the second draw from the tree
of eecbf8b, which has the same RTL, bench and cases. The commands are
listed below.

.. code-block:: text

   signoff run signoff/titanite_vtx.toml --only design,bench,mutants -j 2 --out build/signoff/mut1
   signoff run signoff/titanite_vtx.toml --only design,bench,mutants -j 1 --seed 2 --out build/signoff/mut2
   signoff run signoff/titanite_vtx.toml --only design,bench,mutants -j 2 --out build/signoff/mut1b
   signoff run signoff/titanite_vtx.toml --only design,bench,mutants -j 2 --seed 2 --out build/signoff/mut2b

The results are given in the following table. The bars are 26 of 30 for
the draw over all modules and 14 of 20 for the control draw.

=========  ===========  ==============  ===============  ==========  ======
Draw       Commit       All modules     Control logic    Mutants     Result
=========  ===========  ==============  ===============  ==========  ======
seed 1     44e2521      26 of 30        19 of 20         1,606 s     PASS
seed 2     44e2521      27 of 30        18 of 20         2,678 s     PASS
seed 1     d6b0c97      27 of 30        19 of 20         1,472 s     PASS
seed 2     d6b0c97      27 of 30        18 of 20         1,568 s     PASS
=========  ===========  ==============  ===============  ==========  ======

Design and bench passed in every run (14 of 14 and 16 of 16 items), the
bench in 820 s, 938 s, 657 s and 721 s with its build, so the last two
runs are also the bench check of the changed framing case. The survivors of
44e2521 are those of r14 and r15: 17, 18, 22, 26 and 101 in the default
draw, 0, 4, 20, 91 and 97 in the second. The sign-off set aside mutant 98
of the default draw and 103 of the second by its RAM rule, and replaced
those that its proof showed to change no output (default draw: 23 and 106,
second draw: 14, 18, 25 and 100). On d6b0c97 the second draw leaves the
same five survivors.

2. Changes
==========

The framing case ends with a new event (commit d6b0c97). Its header gives
N = 256, and the link cuts it after its 255th track and the first beat of
the last one. The receiver counts the cut track when the next header
arrives, so its track count reads 256, and the end marker of the short
event carries row index 0. The RTL writes no row with an end marker, and
the event fits its 255 tracks as the model does. Mutant 26 writes the
marker as a row, over track 0 of the same bank, before the fit reads it.
The mutant bench of the first run, given the command of
mutants/runs/26.log.cmd with test=framing, shows it (first lines).

.. code-block:: text

   no mutant    BENCH PASS
   mutant 26    BENCH FAIL at 15635.508 ns: packet 7 beat 5 (link beat 278):
                expected 0d94e00059c0002da, got 0d8ab000624000253
   mutant 26    test=directed (its logged run): BENCH PASS

In the third run of section 1 the sign-off's own draw catches it with
test=framing. The reason that r08 (section 5) gave for mutant 26, a row
past the last track, holds for every short event but this one. The
framing model test now counts 15 discarded beats.

The check ``make lane-hold`` (commit f2cacee) runs the twelve bench runs
with clock gates that pass every edge and a monitor in each lane, which
compares all 61 lane registers across every edge that the real gate holds
back (section 6). ``make lane-hold-bad`` shows it failing on a scheduler
whose gates close during a fit and on a gate decision without the core
reset.

The check model/check_final_mag.py (commit f07595e) evaluates the
reciprocal as the solver's Newton registers build it, with their field
widths, and does the exhaustive step of the proof for mutant 18 (section
5). It took 4 s.

.. code-block:: text

   rq over 2^23 dnn: 8388608 to 16777215, 0 differ from the model
   shortest nonzero product: 23 bits
   dn 1 to 8192 with a hidden product: 38
   cofactor matrices of hidden products only: 0
   CHECK PASS

Three model tests cover it. The matrix search finds the cofactor matrix of
a known 3 x 3 matrix (determinant 3) and rejects it for another
determinant, the hidden-product rule is checked on both sides of its edge,
and the reciprocal of the Newton registers matches the model's on a sample.
The model tests pass (45 of 45).

3. Survivors of the default draw
================================

Each survivor is listed below with its catch or the reason that no port
shows it, as the mutant list of the first run gives it.

=====  ===================================  ======================================
Draw   Mutant                               Catch or reason
=====  ===================================  ======================================
17     cg_cell.sv:12, lane 0 gate's test    unobservable, section 6: the lane 0
       enable inverted at SE                clock never stops, and every lane
                                            register holds wherever the gate
                                            would be closed
18     solver.sv:38, bit 28 of one lane's   unobservable, proof in section 5
       product magnitude stuck at 0 as the
       condition of the length step
22     solver.sv:38, bit 0 of the constant  unobservable: the constant 17 of the
       of the length step for bit 16 of     bit-16 step reads 16, which shows only
       one lane's product magnitude         for a magnitude whose highest bit is
       inverted                             16. The shortest nonzero product is 23
                                            bits, since rq >= 2^23 (section 2)
26     trk_rx.sv:264, lin_write qualifier   caught by test=framing on d6b0c97
       stuck at 1                           (section 2)
101    sched.sv:370, gate_tail[2] stuck     unobservable, section 6: the lane
       at 1 (control)                       clocks run from the second edge out
                                            of each reset on, as for 17
=====  ===================================  ======================================

4. Survivors of the second draw
===============================

The survivors of the second draw are listed below in the same way.

=====  ===================================  ======================================
Draw   Mutant                               Catch or reason
=====  ===================================  ======================================
0      regs.sv:260, access_wdata loaded     unobservable: access_wdata is read only
       in every cycle but the one that      in ACCESS, two edges after the take,
       takes the request                    and the mutant's copy is taken one
                                            edge after the original's. port_wdata
                                            is loaded a reg_clk period or more
                                            before the request rises and changes
                                            again only after the acknowledge or
                                            after a port reset of 3 reg_clk
                                            cycles, so both copies are equal
4      sched.sv:312, current_number[7]      unobservable: the bit toggles at each
       inverted on the hold path            edge from the start to the one that
                                            hands the number to the transmitter.
                                            That is 8 edges of seed loads and six
                                            steps of equal length, 8 + 6 D(N), an
                                            even count for every N
20     lane.sv:96, core reset held off      unobservable with the minimum reset:
       lane 1's seq_active                  the logic is in reset for 5 edges or
                                            more (specification, section 9), the
                                            rows stop at the first, and the
                                            sequencer stops 4 edges later, at the
                                            last reset edge at the latest. What it
                                            moved meanwhile (seq_cand, operands,
                                            cand_1) is reloaded by the next row
91     res_tx.sv:113, rd_start inverted     unobservable: the mutant reloads
       for pending_generation (control)     pending_generation from
                                            current_generation, which changes only
                                            at the seed loads of a later event.
                                            That event starts only after the
                                            packet ahead has left (its buffer),
                                            and the reader takes the pending
                                            fields at the edge after it issues
                                            that packet's last chunk, 3 edges or
                                            more before the packet has left
97     res_tx.sv:124, active_short loaded   unobservable: active_short follows
       on every cycle (control)             pending_short, which changes only at
                                            the next rd_start. The header is read
                                            within a few edges of the packet ahead
                                            leaving, and the next event cannot end
                                            before it has started after that
=====  ===================================  ======================================

Each of these reasons was read from the RTL as built. A scratch monitor
(not kept) then checked their premises on the twelve bench runs of the RTL
of f2cacee, with a latch model of the clock gate. All 158 events ran 8 + 6
D edges from start to end. port_wdata was the same one edge before each of
the 3,163 takes and at the following ACCESS. No seed load ended while a
requested packet's fields waited for the reader (the longest wait was 2,177
edges, in test=settings), and no request came while a loaded packet's
header was not yet queued. Mutant 20 has no edge to spare: a reset that
meets a row at its first edge leaves seq_active high until the fifth. No
core reset of the bench meets lane 1's sequencer running, so the bench
never reaches that case.

5. Mutant 18
============

Mutant 18 holds bit 28 of the length function's input at 0 in the length
of one lane's final product. The length then differs only where bit 28 is
the highest set bit of the magnitude (a length of 29), and it becomes the
length of the bits below 28, which is smaller. A final product p at limit t
overflows when p is not 0 and its length is t or more. The overflow flag
of a solve is set when low_det is clear and a product overflows or one of
cov00, cov11 and cov22 is 0 or less. So the mutant can only clear the flag,
and only in a solve that meets all of the following.

a. low_det is clear, and one product of length 29 has t <= 29.
b. Every product that overflows has length 29 and a length below its t
   with bit 28 removed (it is hidden).
c. cov00, cov11 and cov22 are above 0.

The steps below show that no solve meets them. Here sa, sb, sc, su and ld
are the shifts and the length of dn of the specification (section 5), and
cov_t = sa + ld - 1 and vtx_t = sa + ld + 23 - sb - su are the limits that
the solver holds in cov_base and vtx_t.

1. cov_t <= 29. If the hidden product is a covariance product, this is (a).
   If it is a vertex product, vtx_t <= 29, and by (b) no vertex product is
   longer than 29 bits. With rq >= 2^23 every ``|uu|`` is at most 64, so su is
   0, because a shift above 0 leaves the largest ``|uu|`` at 2^22 or more. The
   magnitude of a 48-bit sum has bit 47 clear, so sb <= 24, and cov_t =
   vtx_t - 24 + sb + su <= 29.
2. By (b) no covariance product is then longer than 29 bits, so every ``|c|``
   is at most 64 and sc is 0. The c terms are the exact cofactors of the
   24-bit matrix a, and dn is its determinant.
3. The cofactor matrix K of a 3 x 3 matrix a has adj K = det(a) a. Each
   entry of adj K is a difference of two products of c terms, so
   ``|dn a_ij| <= 2 * 64^2 = 2^13``. With dn >= 1 (low_det is clear) every
   ``|a_ij|`` is at most 2^13, so sa is 0, as a shift above 0 leaves the
   largest ``|a|`` at 2^22 or more, and dn <= 2^13. Hence cov_t = ld - 1 <= 13.
4. Every covariance product with c not 0 is at least 23 bits long, so it
   overflows and by (b) must be hidden. c00, c11 and c22 are not 0, by (c).
   So every c term is 0 or a hidden factor of dn, and the diagonal ones are
   hidden factors.
5. For every dn from 1 to 2^13, model/check_final_mag.py lists the hidden
   factors (38 values of dn have some, one or both of +m and -m with m
   from 17 to 20) and searches every symmetric matrix K of them and 0, with hidden
   factors on the diagonal, for det K = dn^2 and adj K divisible by dn, as
   K = adj a requires. It finds none.

So no solve reaches the port with a status that mutant 18 changes. The
proof rests on the solver's widths as built: the 48-bit sums, the 24-bit a,
c, uu and rq, the limits as the solver forms them, and the Newton
registers' fields, which the check evaluates directly.

6. Lane gates
=============

Mutant 17 keeps the lane 0 clock running at every edge, and mutant 101 both
lane clocks from the second edge out of each reset on. They change no port
if every register of a lane takes its own value at each edge that the gate
would hold back. The lane gate passes an edge when gate_on or the core
reset was high in the cycle before it. gate_on follows start, state != IDLE
and gate_tail != 0 of the cycle before, and gate_tail is loaded with 4 by
the solver's last write of an event (event_end at edge E0). The first edge
held back after an event is therefore E6, and the gate stays closed until
the edge after the next start. The lane's registers were read one by one
against these conditions.

- From the hand-over of the sixth step on, the lane is idle. The hand-over
  needs the drain guard at 0, so every row read has reached the lane, and
  lane_busy low in both lanes, so every row has had its weights and
  acc_step and ring_turn are 0. The sequencer, the chi-square valid chain
  and wst_we are then 0, because each row's last chi-square precedes its
  weights.
- After the hand-over no row, weight row or accumulator clear arrives
  (fit_re only in ISSUE, and event_end raises no step_enter). The solver's
  vertex writes end at E0, and the scheduler's writes come only in SEED.
- The free-running pipeline registers (the chi-square stages, acc_product
  and acc_weight) follow registers that last loaded at the last row, more
  than 100 cycles before E0, and are settled.
- After the next start the gate is open from the following edge, and the
  first lane input, the scheduler's vertex write, acts one edge later.

A core reset opens the gates through rst, and the logic is in reset for at
least five edges (specification, section 9). Every input of the lane is
reset from the first of them, so each enabled register loads at most once,
at that edge, and the pipeline settles one stage per edge. After a reset of
three or four cycles that meets a row in the chi-square pipeline, the last
two stages (chi_product, excl_6, cand_6, chi_value and chi_cand) can still
change at the first one or two held-back edges. Nothing reads them then:
norm takes chi_value and chi_cand only with chi_valid, which the reset
cleared, and the next row rewrites every stage in order before its own
chi_valid. So the two mutants change no port.

This is a reading of the RTL as built. make lane-hold checks its claim on
the twelve bench runs, on the RTL of f2cacee (25 s, one simulator thread).
No lane register changed at any held edge, as the lines below show (the
held edges of lane 0 and lane 1).

.. code-block:: text

   lane-hold: test=workload                held edges 1686 1686, no register changed
   lane-hold: test=directed                held edges 30141 30141, no register changed
   lane-hold: test=registers               held edges 34643 34643, no register changed
   lane-hold: test=core_reset              held edges 3052 3052, no register changed
   lane-hold: test=framing                 held edges 584 584, no register changed
   lane-hold: test=reset_edges             held edges 21059 21059, no register changed
   lane-hold: passed

The other six runs pass in the same way. With the gates closed during a fit
(make lane-hold-bad), 10 of the 12 runs fail, the first with lane inputs
loaded at held edges.

7. Open
=======

Every survivor of both draws is now caught or has a reason shown on the
RTL as built: mutant 26 is caught by test=framing, mutant 18 has a proof
with an exhaustive step, and mutants 17 and 101 have a reading of the RTL
that make lane-hold confirms on every bench run. The reasons for 0, 4, 20,
91 and 97 are readings of the RTL whose premises only a scratch monitor
checked, and steps 1 to 4 of the proof for 18 are readings too. The reason
for 22 rests on the exhaustive range of rq. The following is left.

- The post-reset case of section 6 (the last two chi-square stages after a
  reset of three or four cycles) is argued, but no bench run reaches it:
  make lane-hold saw no register change at any held edge.
- make lane-hold stops when a lane register is missing from its monitor,
  but judges array sizes only as the monitor lists them (fifo_mem of 7
  rows, ring_ab of 4 by 9).
- The reason for mutant 20 holds for the specification's minimum reset of
  three cycles and no shorter. No bench run applies a shorter one.
