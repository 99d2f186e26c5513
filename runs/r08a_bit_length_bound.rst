.. ===========================================================================
.. r08a_bit_length_bound.rst: bit lengths behind two surviving mutants
.. ===========================================================================

=================================================
r08a: bit lengths behind two surviving mutants
=================================================

1. Run
======

The sign-off's mutant check was run on commit 78e337a with the second draw
(``signoff run signoff/titanite_vtx.toml --only mutants --seed 2 -j 1``).
It took 2,076 s and failed as in r08: 25 of 30 mutants were caught (26
needed), 2 were proved equivalent, and the control draw caught 17 of 20.
Mutants 22 and 23 survived every run, the last being ``test=lengths``.

Record r08 (section 6) calls both unobservable, because they change the
result only at lengths of 27 bits or less and no solve reaches less than
35 bits. This record shows that both mutants are observable at the ports
with the reset settings. A one-track event catches each of them in the
``test=lengths`` run.

2. Mutants
==========

Each mutant sits in the logic of one call only, and the mutant list names
the register that the call loads, although it gives the function's own line
(solver.sv:38) for both. The list holds them as follows (lines wrapped).

.. code-block:: text

   22,all,survived,,"rtl/solver.sv:38: bit 0 of the value after 'n = 7'(i + 1);'
      stuck at 0, in the logic of u_solver.len_dn (Yosys's $mux, pin Y, bit 0 of 5)"
   23,all,survived,,"rtl/solver.sv:38: bit 0 of the value after 'n = 7'(i + 1);'
      stuck at 0, in the logic of u_solver.len_h (Yosys's $mux, pin Y, bit 0 of 3)"

In the mutated netlist, the stuck bit is the output of the mux for bit 26 of
dn (mutant 22) and for bit 5 of h (mutant 23), where the mux for the next
bit up takes it when that bit is 0.

.. code-block:: text

   assign _1791_ = _0946_[27] ? 5'h1c : { _1792_[4:1], _2665_ };
   assign _2665_ = _1792_[0] & ~(_2808_[22]);
   assign _1761_ = _0948_[6] ? 3'h7 : { _1763_[2:1], _2666_ };
   assign _2666_ = _1763_[0] & ~(_2808_[23]);

The effect of each mutant is given in the following table.

======  =====================  ==========================  ===================
Draw    Call (solver.sv)       Result changes when         Result
======  =====================  ==========================  ===================
22      379, len_dn = ld       dn[47:27] = 0 and ld odd,   ld - 1
                               so ld = 1, 3, ... 27
23      380, len_h = lh        h[46:6] = 0 and lh odd,     lh - 1
                               so lh = 1, 3 or 5
======  =====================  ==========================  ===================

len_dn feeds dn_pos, the determinant test, the normalization of dn and the
covariance and vertex shifts. len_h feeds h_pos and the determinant test
only. Both matter only while dn and h are above 0, since low_det is set
otherwise.

3. Length bounds
================

3.1 From the number formats
---------------------------

The seven calls load shift_a (sa), shift_b (sb), shift_c (sc), len_dn (ld),
len_h (lh), shift_u (su) and final_mag (the final products). The limits
follow from sections 2, 4.3 and 5 of the specification, with at most 256
tracks, w <= 65535 and A, b within 20 bits.

.. code-block:: text

   |SA|, |SB| <= 2^8 (2^16 - 1) 2^19 < 2^43          mag <= 43, sa, sb 0..20
   mag(a, q, c) <= 23, so -2^23 <= a, q, c < 2^23
   |k| <= 2^46 + 2^23 (2^23 - 1) < 2^47              mag <= 47, sc 0..24
   0 < dn <= 3 * 2^46 < 2^48                         ld 1..48
   (a00 a11) >> 24 <= 2^22, a22 < 2^23, h < 2^45     lh 1..45
   |u| <= 3 * 2^46                                   mag <= 48, su 0..25
   |c|, |uu| <= 2^23, rq < 2^24, |p| < 2^47          final 0..47

The formats alone allow every length from 1 upwards for ld and lh.

3.2 From the linearizer
-----------------------

The linearizer (section 3) bounds lh from below. P0[2] is 0 and P1[2] is
2^14, and w11 is at least 1 on every fitted track (w_bad otherwise).

.. code-block:: text

   M12 = rnd(2^14 w11, 14) = w11      A22 = rnd(2^14 w11, 10) = 16 w11 >= 16
   |A_ab| <= 2^19 <= 2^15 A22         so |SA_ab| <= 2^15 SA22

   sa = 0:  a22 = SA22 = 16 * sum(w * w11)
            h = ((a00 a11) >> 24) * a22 >= 16                     lh >= 5
            h <= 31 only for a22 = 16 (w = 1 and w11 = 1 on a single
            weighted track) and a00 a11 < 2^25, then h = 16       lh = 5
   sa > 0:  23 + sa <= blen(2^15 SA22) = 15 + blen(SA22)
            a22 = SA22 >> sa >= 2^7, h >= 128                     lh >= 8

lh is therefore never 1 or 3, and is 5 only at h = 16. The linearizer gives
no such bound for ld. A single weighted track has an information matrix of
rank 2 before rounding, so dn is a rounding residue and can be short, and
the determinant test passes it when det_shift is large enough.

3.3 Probe
---------

``python3 model/probe_lengths.py`` (commit 1c9abb1) traces the model's
solves over every event of the bench cases (tests/cases at 78e337a, with
each case's own settings) and over constructed events. These are an event
with no tracks, two events of 256 tracks at a weight of nearly 1 with A or
b terms near 2^19, a one-track event whose seed 0 moves along x in 1 u
steps (at the reset settings, and at det_shift 63 with wsum_min 0), and the
event of section 4. ld* is the smallest ld with low_det clear, lh* the
smallest lh with sa above 0. The probe also evaluates the reciprocal for
every dnn from 2^23 to 2^24 - 1, which bounds rq in section 3.1. It prints
the following (6 s).

.. code-block:: text

   events       solves  sa       sb       sc       ld       lh       su       final      ld*   lh*
   beta_max        144  0..10    0..7     0..23    25..45   13..44   0..23    29..47      25    40
   beta_min        144  7..9     0..7     21..23   42..45   40..44   21..23   29..47      42    40
   directed        336  0..16    2..14    0..23    20..46   40..45   7..23    0..47       30    40
   framing         336  0..8     0..5     0..23    28..45   25..45   1..23    28..47      28    36
   lengths         576  0..15    0..14    0..23    22..46   20..45   6..23    26..47      33    23
   meet            768  0..11    0..8     0..23    22..45   27..45   17..23   24..47      39    41
   settings         96  0..10    0..7     0..23    33..46   15..45   11..23   28..47      33    39
   workload        288  9..13    0..10    21..23   43..46   41..45   22..23   28..47      43    41

   empty            48  0..0     -        0..0     -        -        -        -            -     -
   full             48  0..20    19..19   0..22    45..45   43..43   22..22   0..47       45    43
   full_b           48  0..20    20..20   0..22    45..45   43..43   21..21   39..47      45    43
   sweep          5808  0..4     0..0     0..14    13..28   5..34    0..0     0..47       22    31
   sweep_63       5808  0..4     0..0     0..14    13..28   5..34    0..0     0..47       13    31
   case             48  0..4     0..0     0..14    13..28   5..33    0..0     0..47       27    31

   A22 = 16 w11 and |A| <= 2^15 A22 on all 4042 fitted tracks

   largest y1 or rq over every dnn: 16777215

The probe reaches the upper limits of sa, sb, lh and the final products,
and stays 1 bit below that of sc and 2 bits below those of su and ld. It
reaches ld of 13 and lh of 5. The bench cases already reach ld of 20 and,
with low_det clear, of 25, so the 35 bits of r08 do not hold even for the
bench. No bench solve sits at the edge where a mutant changes low_det, as
the next table from the same output shows.

.. code-block:: text

   events        22 length    22 flag  22 step 5  23 length    23 flag  23 step 5
   beta_max              4          0          0          0          0          0
   directed              2          0          0          0          0          0
   lengths               2          0          0          0          0          0
   meet                  3          0          0          0          0          0
   sweep              3925        628          4          9          9          2
   sweep_63           3925          0          0          9          0          0
   case                 30          1          1          1          1          1

Rows of zeros are left out. "length" counts solves with dn and h above
0 at a length that the mutant changes, and "flag" those among them where
the mutant changes low_det.

4. Observation at the ports
===========================

A single event at the reset settings catches both mutants. It holds one
track and the eight seeds listed below, and no register is written.

==============  ==========================================================
Input           Value
==============  ==========================================================
track           d0 0, z0 0, sin_phi 14968, cos_phi 6664, cot_theta 128,
                w00 789, w01 0, w11 1 (phi 9437, q_pt 0)
seed 0          (42, 0, 0)
seed 1          (26, 0, 0)
seeds 2 to 7    (0, 0, 0)
settings        reset values
==============  ==========================================================

Every candidate is singular in every step by its weight sum, so no vertex
moves, but the low_det and overflow bits of the step-5 records are still
reported (specification, section 7.3). The step-5 solves of candidates 0
and 1 are listed below, from the probe.

=========  ====  ==========  ==  =============  ==  ==  ============  ======
Candidate  SW    dn          ld  h              lh  sc  ld + sc +     Status
                                                        det_shift
=========  ====  ==========  ==  =============  ==  ==  ============  ======
0          1     7,173       13  16             5   0   29            0x3f07
1          368   83,637,936  27  1,046,356,480  30  12  55            0x3f0b
=========  ====  ==========  ==  =============  ==  ==  ============  ======

Candidate 0 fails the determinant test by one bit (29 against lh + 24 =
29). Mutant 23 reads lh as 4 and clears low_det, so the reciprocal runs
and overflow is set. Candidate 1 passes by one bit (55 against 54). Mutant
22 reads ld as 26 and sets low_det, which clears overflow.

The case files were written with ``python3 model/probe_lengths.py --write
DIR --name lengths`` into a scratch copy of tests/cases, and the commands
of mutants/runs/22.log.cmd and 23.log.cmd were repeated from there with the
mutant bench of the run above. The same command without a mutant passes.

.. code-block:: text

   no mutant   BENCH PASS
   mutant 22   BENCH FAIL at 1310.652 ns: packet 0 beat 8 (link beat 8):
               expected 03f0b000170000000, got 03f07000170000000
   mutant 23   BENCH FAIL at 1305.948 ns: packet 0 beat 4 (link beat 4):
               expected 03f07000001000000, got 03f0b000001000000

case_bit_lengths() in model/probe_lengths.py returns the event in the
convention of the case generator (beats, reset settings, generation 0, no
apply), for a later addition to the lengths case.

5. Conclusion
=============

Both mutants are observable, and the reason that r08 gives for them is
wrong. With low_det clear, the one-track sweep reaches ld of 23, 25 and 27
at the reset settings, and ld of 13, 19, 21, 23, 25 and 27 at det_shift 63.
lh takes 5 on a candidate whose only weight is a single track at weight 1
with w11 of 1. Each mutant then changes the step-5 status when the determinant test is
decided by one bit. The bench has no such event,
so both mutants survive the draw.

6. Open
=======

The bench cases are unchanged, so the sign-off's second draw still counts
mutants 22 and 23 as survivors. The catch was shown only in the
``test=lengths`` run with the case in place of the lengths case, not in a
sign-off run. The bounds of section 3.1 for sc, su and ld were not reached
by the probe. In steps 0 to 4 of the sweep, mutant 22 changes low_det in
624 solves and mutant 23 in 7. Only the vertex-state rows show these, and
the bench checks those rows for consistency, not against the model.
