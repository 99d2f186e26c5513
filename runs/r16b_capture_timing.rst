.. ===========================================================================
.. r16b_capture_timing.rst: scan_en and the capture edge timed
.. ===========================================================================

==============================================
r16b: scan_en and the capture edge timed
==============================================

1. Cause
========

Up to r15 the sign-off timed two modes. Mission mode holds scan_en at 0
and shift mode holds it at 1, so no mode timed the enable's own paths to
the scan flops' SE pins and the lane clock gates' test enables. A capture
edge in test mode (test_mode high, scan_en low, both clocks at the tester's
100 MHz in phase) was also taken to be untimed.

A third mode, capture, now closes the gap (constraints/capture.sdc, commit
df8a424). It holds test_mode at 1 by case analysis, clocks clk and reg_clk
in phase at 10 ns as shift does, and gives scan_en a budget of 0 to 5.0 ns
like every other port of the test modes. Its only exception is the case
analysis on test_mode, with its reason written above it. Its bars
are shift's: a 10 ns period, 10 and 35 ps of hold and setup uncertainty,
and 5.0 ns port budgets, given as [[timing.clock]] and [[timing.port]]
entries of the project's configuration, because the locked limits name only
the func and shift modes.

Shift mode could instead have left scan_en free. That was not done for
three reasons. The shift SDC that make views hands to the top (r12) would
change its meaning, the crossing search, which skips a mode that only
shifts the chains, would start to search shift, and the capture figures
would be mixed into shift's.

2. Run
======

The layout is that of r15, read from the clean build of main (synthesized
netlist, final DEF and GDS), which is bit-identical to what the committed
flow builds. A scratch copy of the configuration, with the capture mode and
with [files] on links to that layout, was run with the checks that the
mode touches.

.. code-block:: text

   TMPDIR=/tmp signoff run build/cap.toml -j 2 --out build/signoff/cap \
     --only corners,parasitics,slack,constrained,sdc,exceptions,crossings,electrical,clocks

build/cap.toml is signoff/titanite_vtx.toml of commit d7d59db with its
[files] changed. The run took 8,700 s (2 h 25 min) and at most 5.0 GB in
one timing session, and every check passed. The audit sessions behind
exceptions, constrained, clocks and sdc ran one mode at a time after the
timing, about 22 minutes each. The last lines of the report are quoted
below, the notes of the crossing search left out and the verdict's list
of checks not run shortened.

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 1474 s
   PASS  electrical   19 of 19 items passed, 4573 s
   PASS  parasitics   3 of 3 items passed, 4577 s
   PASS  slack        57 of 57 items passed, 4587 s
   PASS  corners      14 of 14 items passed, 4589 s
   PASS  exceptions   3 of 3 items passed, 8687 s
   PASS  constrained  26 of 26 items passed, 8691 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
   PASS  clocks       24 of 24 items passed, 8692 s
   PASS  sdc          30 of 30 items passed, 8693 s
   figures: period_ns=1.176 setup_slack_ns=0.096961 hold_slack_ns=0.010696 timed_endpoints=1.4397e+05 exceptions=12 excepted_endpoints=164 max_delays_ns=1.176
   SIGNOFF PARTIAL cap (not signed off): 9 passed; not run: lock, design, bench, ...

The crossing search covered the capture mode as a mode of its own, with
scan_en taken as 0, and found 75 crossings there, each taken by an
existing entry. No [[crossing]] entry had to change. Shift mode is not
searched, because it only shifts the chains.

3. Figures
==========

The worst slacks of each mode and corner are given below in ps. The func
figures equal those of r15. The SRAMs' typical view serves every corner,
so the figures are estimates.

=======  ======  ============  =========  ==================================================
Mode     Corner  Setup         Hold       Worst setup path
=======  ======  ============  =========  ==================================================
func     SS      +97.0         +28.7      u_lane0.mult_weight[2] to u_lane0.acc_product[5][23]
func     TT      +238.6        +19.7      trk_data[3] to u_trk_rx.ready
func     FF      +308.7        +10.7      trk_data[3] to u_trk_rx.ready
shift    SS      +4,320.7      +28.7      reg_req to u_regs.port_wdata[10]
shift    TT      +4,524.3      +19.7      reg_req to u_regs.port_wdata[10]
shift    FF      +4,643.3      +10.7      reg_req to u_regs.port_wdata[10]
capture  SS      +4,320.7      +28.7      reg_req to u_regs.port_wdata[10]
capture  TT      +4,524.3      +19.7      reg_req to u_regs.port_wdata[10]
capture  FF      +4,643.3      +10.7      reg_req to u_regs.port_wdata[10]
=======  ======  ============  =========  ==================================================

The worst hold paths are u_lin.s4_x[1][1] to the SI pin of u_lin.b2_5[7] at
SS and TT, and u_wstore1.buffer1_m1.wdata_q[1] to wd_in[1] of its SRAM at
FF, in every mode.

Capture mode times 61,189 hold ends at FF, against 41,221 in func and
41,232 in shift. The 19,957 that no other mode times are the SE pins of
the 19,955 scan flops and of the two lane clock gates, all reached from
scan_en. The worst of them are given below in ps.

======  ============  ====================================  =========  ====================================
Corner  Setup         Setup end                             Hold       Hold end
======  ============  ====================================  =========  ====================================
SS      +4,544.3      u_solver.bank_p[2][25] SE             +56.4      u_lane0.fifo_mem[1][77] SE
TT      +4,646.7      u_solver.bank_p[2][25] SE             +41.5      u_lane0.fifo_mem[1][77] SE
FF      +4,705.1      u_solver.bank_p[2][25] SE             +30.8      u_lane0.fifo_mem[1][77] SE
======  ============  ====================================  =========  ====================================

The lane clock gates' test enables met setup by 4,546.6 ps at SS and hold
by 164.5 ps at FF. On the worst setup path scan_en passes its input buffer
and 14 inverters and buffers of its tree, 312 ps at SS, and the register
nearest the mean clock arrival (u_vstate.u_ram.wdata_q[140]) is the
reference of its budget.

The functional data pins gave the same slacks in capture as in shift.
The kit's scan flops carry a setup and hold check on D that has no
condition on SE, beside the checks conditioned on SE low, so shift mode
already timed every path into a capture edge, those between the clocks
included. The worst paths between the clocks at FF are from
u_regs.port_req to u_regs.u_req_sync.first (+24.5 ps of hold) and from
u_regs.core_rdata[27] to u_regs.reg_rdata[27] (+98.2 ps), the same in
both test modes. The rows of the report are quoted below.

.. code-block:: text

   slack  max  setup  0  4.544335  u_solver.bank_p[2][25]$_DFF_P_/SE      scan_en           (capture, SS)
   slack  min  hold   0  0.030763  u_lane0.fifo_mem[1][77]$_DFFE_PP_/SE   scan_en           (capture, FF)
   slack  min  hold   0  0.164454  u_lane0_gate.u_icg/SE                 scan_en           (capture, FF)
   slack  min  hold   0  0.024531  u_regs.u_req_sync.first$_DFF_P_/D      u_regs.port_req   (capture, FF)
   slack  min  hold   0  0.024531  u_regs.u_req_sync.first$_DFF_P_/D      u_regs.port_req   (shift, FF)

4. A late scan_en
=================

To show that the mode times scan_en, a scratch copy of the capture
constraints gave scan_en a maximum input delay of 9.7 ns in place of 5.0,
and the slack check alone was run on it, with the capture mode only:

.. code-block:: text

   TMPDIR=/tmp signoff run build/bad.toml --only slack -j 1 --out build/signoff/cap_bad

It took 2,668 s and failed, as it must, at SS and TT. The lines of the
report are quoted below.

.. code-block:: text

   FAIL  slack        16 of 18 items passed, 2663 s
           fail setup/capture/SS: -0.15567 ns (at least 0), scan_en to u_solver.bank_p[2][25]$_DFF_P_/SE; 19944 of 61189 endpoints miss, by 1759 ns in all
           fail setup/capture/TT: -0.053343 ns (at least 0), scan_en to u_solver.bank_p[2][25]$_DFF_P_/SE; 8779 of 61189 endpoints miss, by 132.3 ns in all

The path's required time at SS was 10.153 ns and its arrival 10.309 ns.
At FF the same path kept +5.1 ps, the 4,705.1 ps of section 3 less the
4.7 ns added to the budget.
The lane clock gate u_lane1_gate.u_icg missed its gating setup at SE by
153.4 ps in the same run.

5. Before and after
===================

The coverage of the test modes on the r15 layout is compared below.

========================================  ==================  ==================
Item                                      r15                 r16b
========================================  ==================  ==================
modes timed                               func, shift         func, shift,
                                                              capture
scan_en to scan flop SE pins              not timed           19,955, +30.8 ps
                                                              hold at FF
scan_en to lane clock gate test enables   not timed           2, +164.5 ps hold
                                                              at FF
capture edge into data pins, in phase     timed in shift      timed in shift
                                                              and capture
hold ends at FF, test modes               41,232              61,189 (capture)
========================================  ==================  ==================

6. Not run
==========

- Only the listed checks were run, on the r15 layout, and not the whole
  sign-off. No stage of the layout was built again.
- The late scan_en was run at the slack check only, with the capture mode
  alone.
- The hand-off SDC of make views still covers the func and shift modes,
  and no capture SDC was written for the top.
- The capture edge is timed at 100 MHz only. A capture at the mission
  period, as a transition-fault test would need, is not constrained.
- runs/signoff.csv was not written again. Against its figures of r15, this
  run's timed_endpoints rose from 82,672 to 143,970 and exceptions from
  11 to 12 (the case analysis on test_mode in the new mode), so the record
  check of the next whole run will fail until that run is recorded.
