.. ===========================================================================
.. r08_clean_signoff.rst: whole sign-off from a clean checkout
.. ===========================================================================

==============================================
r08: whole sign-off from a clean checkout
==============================================

1. Run
======

``make signoff`` ran in a fresh clone of commit 32f3545 with an empty build
folder. It synthesized the frozen RTL, rebuilt every layout stage to GDS in
about 7 min, ran the project's own checks, and then the whole sign-off with
four cores and ``--record``. The sign-off took 2 h 17 min (8,204 s) and held
16.4 GB at its peak. The run wrote runs/signoff.csv.

2. Changes since r07
====================

Each miss of r07 had a cause and a fix, listed below.

==================  ============================================  ===========
Miss in r07         Fix                                           Commit
==================  ============================================  ===========
unread input        [[allow]] for reg_wdata[31:24], with reason    32f3545
crossings           [[crossing]] entries: synchronizer for the     32f3545
                    request and acknowledge, qualified for the
                    access fields and the read data
shift-mode hold     the flow's SDC lets hold repair see the        4811eb8
                    crossings, which shift mode times in phase
port buffers        buffer_ports before the clock tree             4811eb8
M4 spacing          the weight-store pairs of a stack stand        0e46ea4
                    2 um apart
IR drop             each rail's bump columns reach within 17 um    958187f
                    of the west and east edges
record              make signoff passes --record                   b26edab
==================  ============================================  ===========

The stacked weight-store macros had abutted. Their M4 pins reach within
0.05 um of the macro's north and south edges, so the wires to the end pins
of one macro came too close to the blockage of the one beside it. The bump
columns of both rails had ended 44 and 34 um short of the east edge, where
the east arm's weight stores and lane 1 draw their current.

3. Verdict
==========

The verdict was SIGNOFF PASS. The last lines of the report are quoted
below.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 7033 s
   PASS  drc          3 of 3 items passed, 8116 s
           note: the deck ran on 143 of the die's 713 windows; --seed draws others
           note: 90409 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 8174 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS titanite_vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The notes that limit what was judged are these. The SRAM timing views are
typical only, so slack on paths through the macros, power and IR drop are
estimates. The DRC deck ran on 143 of the 713 windows that the run drew.
The LVS check traced metal and vias to the cells' pins, since the kit has
no LVS deck. The rtl check rests 2,266 of 61,853 compare points (the lane
multipliers' product bits) on random runs. Equivalence is in func mode
only, and scan is tested by the project's scan-shift simulation.

4. Figures
==========

The figures before and after the fixes are compared below. Slack is at the
corner named, with extracted parasitics and 5% OCV.

=====================================  ===============  ===============
Figure                                 r07 (25e8172)    r08 (32f3545)
=====================================  ===============  ===============
setup slack, func, SS                  +49.3 ps         +39.5 ps
hold slack, func, FF / SS              +7.0 / +26.8 ps  +11.4 / +31.4 ps
hold slack, shift, SS / FF             -127.9 / -77.9   +31.4 / +11.4 ps
IR drop, worst rail                    4.85% (VDD)      2.84% (VSS)
router markers                         4                0
DRC markers beyond a stock block's     0                0
power on the workload                  134.1 mW         132.1 mW
placed cells                           137,251          136,427
cell area                              20,231.8 um^2    20,014.1 um^2
wire length                            924,202 um       942,122 um
clock skew at the port registers       -                17.0 ps
=====================================  ===============  ===============

The VDD drop is 2.57%. Both rails peak at the east arm's south-east weight
store (294.7, 22.3 um), now within 20 um of a bump of each rail.

The project's own checks passed in the same run. Skew across flops and
SRAM clock pins was 76.1 ps at SS and 50.8 ps at FF, insertion delay
285.0 and 175.9 ps, hold buffers 3.29% of cell area and SLVT 6.30% of
cells. The scan-shift simulation compared 61,416 bits through the eight
chains with no error, and the four-state check found no unknown control
output after reset. Each check's failing demonstration failed as it must.

5. Open
=======

The flow's own router still reports 138 markers after detailed routing.
136 lie between the result pins and the notch, which the router counts as
an obstruction, and 2 between the abutting blockages of back-to-back
track-store macros. The sign-off routing and DRC checks judge neither.
Global routing left 26 gcell edges over the adjusted capacity, each with
free tracks in the reserve that the detailed router used.

Four mutants of the first draw and one of the control draw survive. They
are listed below with what each changes, and no bench run yet catches
them.

=====  ==============================  =========================================
Draw   Mutant                          Effect
=====  ==============================  =========================================
17     cg_cell.sv:12, lane 0 gate's    the lane 0 clock gate stays open in func
       test enable inverted            mode, which changes power only
18     solver.sv:38, bit 28 of the     the bit length is wrong only for values
       length function's input         that the reciprocal never reaches
22     solver.sv:38, bit 0 of the      as draw 18
       length constant inverted
26     trk_rx.sv:256, the track-entry  each end marker also writes a row past
       qualifier of lin_write stuck    the event's last track, which is never
       at 1                            read
101    sched.sv:370, gate_tail[2]      the lane gates stay open longer after an
       stuck at 1                      event, which changes power only
=====  ==============================  =========================================

6. Further draws
================

After the whole run, two checks were repeated on the same layout with
other draws (``--seed``), to see how far the sign-off's sample reaches, and
the gate-level runs were repeated on the stricter bench of 93c6cb5. The
design, bench, coverage and default mutant checks also passed on that
bench. The results are listed below.

=========================  ==============================================
Run                        Result
=========================  ==============================================
drc, --seed 2              PASS on another draw of 143 windows, 38 min
drc, --seed 3              PASS on another draw of 143 windows, 59 min
mutants, --seed 2          FAIL, 22 of 30 caught (at least 26 needed);
                           the control draw passed
mutants, --seed 2, bench   FAIL, 25 of 30 caught; the control draw
of 93c6cb5                 passed with 17 of 20
gatesim, bench of 93c6cb5  PASS, 24 of 24 items, both netlists
=========================  ==============================================

The second mutant draw showed that the bench was weaker than the first
draw says. Commit 93c6cb5 then made three runs stricter, and the second
draw caught 25 of 30, still one short of the bar. The first draw stayed at
26 of 30 and 19 of 20, and the twelve runs take 2.9 s together. The table
below gives each survivor of the second draw, with the run that now
catches it or the reason that no port shows it.

Bit-length mutants 22 and 23 were first listed as unobservable, because
they change the result only at lengths of 27 bits or less and no solve was
thought to reach less than 35 bits. That reason was wrong. Record r08a
found solves with dn of 13 bits and h of 5 bits, and a one-track event at
the reset settings whose step-5 status shows each mutant at the result
link. The lengths case now holds that event, and record r14 gives the
catch. The rows below say so in place of the old reason.

=====  ====================================  ====================================
Draw   Mutant                                Now
=====  ====================================  ====================================
0      regs.sv:211, access fields loaded on  unobservable: the port fields change
       every cycle but the request's         only after a port reset of at least
                                             3 reg_clk cycles, long after the
                                             core has used them
3      res_tx.sv:238, beat-queue offset      caught by test=settings, whose held
       bit 0 stuck at 0                      packets fill the result link
4      sched.sv:312, current_number[7]       unobservable: every event runs the
       inverted on the hold path             same number of cycles from start to
                                             readout, so the flipped bit always
                                             reads back correctly
15     rst_sync.sv:16, test_mode inverted    caught by test=port_reset: STATUS
       in the register-port reset            must read 0 after a port reset
                                             alone
20     lane.sv:96, core reset stuck at 0     unobservable with a reset of 3
       for lane 1's sequencer                cycles or more: the sequencer ends
                                             its own run within 4 cycles
22     solver.sv:38, bit-length function     caught by test=directed, whose
       of len_dn                             lengths case holds the one-track
                                             event of r08a (r14); the earlier
                                             reason, "unobservable, as above",
                                             was wrong
23     solver.sv:38, bit-length function     as for 22
       of len_h
26     solver.sv:530, check_t[8] stuck at 0  caught by test=lengths, whose last
                                             event puts a vertex x one bit
                                             below its limit
91     res_tx.sv:112, rd_start inverted for  unobservable: the header is queued
       the header's generation               before the previous packet ends,
                                             and no event starts before that
97     res_tx.sv:123, header's short flag    unobservable, as for 91
       loaded on every cycle
103    res_tx.sv:168, reset value of the     unobservable: the counter is
       result track counter, bit 4           cleared on every idle cycle
=====  ====================================  ====================================

The draw-20 reason rests on the 3-cycle minimum reset of the specification
(section 9), with no cycle to spare.
