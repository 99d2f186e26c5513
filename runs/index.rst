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
   * - r08a_bit_length_bound
     - fb827ea
     - model probe of bit lengths
     - -
     - -
     - -
     - -
     - -
     - -
   * - r09_floorplan_routing
     - a0bc756
     - GDS (flow report)
     - +23.4
     - 0
     - +9.0
     - 0 edges
     - 0 (flow router)
     - 20,240.4
   * - r10_bump_array
     - 3e0bb9b
     - IR drop at bump offsets
     - -
     - -
     - -
     - -
     - -
     - -
   * - r11_checks
     - 922d218
     - clock targets, scan, repair stage
     - -
     - -
     - -
     - -
     - -
     - -
   * - r12_views
     - f514fff
     - views checked in a stub top
     - -
     - -
     - -
     - -
     - -
     - -
   * - r13_unit_size
     - 5d03340
     - cells by unit, frozen netlist
     - -
     - -
     - -
     - -
     - -
     - 16,987.2 (synthesis)
   * - r14_mutants
     - 24e4b3f
     - mutant draws 1 and 2
     - -
     - -
     - -
     - -
     - -
     - -
   * - r15_closure_signoff
     - 1d1e764
     - whole sign-off, PASS
     - +97.0
     - 0
     - +10.7
     - 1 edge (reserve)
     - 0
     - 20,153.3
   * - r16_release
     - 44e2521
     - release run, PASS
     - +97.0
     - 0
     - +10.7
     - 1 edge (reserve)
     - 0
     - 20,153.3
   * - r16a_mutant_survivors
     - d6b0c97
     - mutant draws 1 and 2, survivors
     - -
     - -
     - -
     - -
     - -
     - -
   * - r16b_capture_timing
     - d7d59db
     - timing checks with the capture mode, r15 layout
     - +97.0
     - 0
     - +10.7
     - -
     - -
     - -
   * - r17_floorplan_plans
     - cbc52f5
     - three plans to global route; plan 3 to GDS, flow's figures
     - +33.3
     - 0
     - +8.5
     - 41 edges (reserve)
     - 0
     - 20,415.6
   * - r18_recording_signoff
     - 958b57c
     - make signoff, recording, SIGNOFF PASS
     - +41.3
     - 0
     - +9.9
     - 41 edges (reserve)
     - 0
     - 20,415.6
   * - r19_release
     - ae09d8f
     - release 1.1, release run, SIGNOFF PASS
     - +41.3
     - 0
     - +9.9
     - 41 edges (reserve)
     - 0
     - 20,415.6
   * - r20_overflow_drc_ir
     - 958b57c, ae09d8f
     - edges over the reserve read; DRC draws 2 to 4; north-west IR offsets
     - -
     - -
     - -
     - 41 edges (reserve); probe 94, 1 short
     - 0
     - -
   * - r21_leaf_slew_corner
     - 2657226, aad2483
     - eight attempts at global route; the chosen one, G, through the flow
       to GDS
     - +62.8 (flow)
     - 0
     - +12.1 (flow)
     - 8 edges (reserve), 0 short
     - 0 (router)
     - 20,512.0
   * - r22_recording_1_2
     - cc5bb55
     - release 1.2 candidate, recording run, SIGNOFF PASS; seven IR offsets
     - +83.0
     - 0
     - +10.4
     - 8 edges (reserve)
     - 0
     - 20,512.0
   * - r23_release_1_2
     - 353d82f
     - release 1.2, release run, SIGNOFF PASS with the release bars
     - +83.0
     - 0
     - +10.4
     - 8 edges (reserve)
     - 0
     - 20,512.0
   * - r24_roof_probes_drc
     - 353d82f (worktrees), cc5bb55
     - nine probes at global route, R1 to GDS; DRC draws 2 and 3 on
       release 1.2
     - +13.5 (R1, flow)
     - -
     - +11.9 (R1, flow)
     - R1 2 edges; others 9 to 76
     - 0
     - -
   * - r25_drc_draws_views
     - fada34c (layout of 353d82f)
     - release 1.2 rebuilt to GDS and views; 17 DRC draws, 451 of 603
       windows; hold constraints and chains read from the views and the
       chain order
     - -
     - -
     - -
     - -
     - 0
     - -
   * - r26_turnaround_check
     - 71c0234
     - bench checks TURNAROUND at 111 cycles; an inverted count enable
       fails 9 of 12 bench runs; CI and the gate-level bench pass
     - -
     - -
     - -
     - -
     - -
     - -

2. Recorded figures
===================

runs/signoff.csv holds the main figures of the recording run r22 on
commit cc5bb55, the release 1.2 layout. The sign-off command writes it
when ``make signoff`` runs it with ``--record``, and later runs compare
their figures with it. The release run r23 of release 1.2 (commit
353d82f) compared its figures with it and found each equal. Earlier,
r18 recorded release 1.1's figures, which its release run r19 matched.

3. RTL freeze
=============

The RTL was frozen at commit 32f3545 (rtl/ last changed in 191c533). Later
RTL changes need a reason from a report, a review or a failing test, and a
record here. The frozen netlist and the outline that 53% starting
utilization gives are listed below (r08, r09, r13). The standard-cell area
is the synthesized netlist's by the cells' Liberty area, which equals their
LEF area; the earlier figure of 16,720.2 um^2 subtracted the macros' LEF
outlines from a total that counts them at their smaller Liberty area, and
was wrong. Utilization over the L counts the macros by their LEF outlines.

=======================================  ==============================
Quantity                                 Value
=======================================  ==============================
standard cells, synthesized              118,764
registers                                19,959
standard-cell area, synthesized          16,987.2 um^2
standard-cell area with scan flops       18,441.3 um^2
macro area, 15 macros (LEF)              12,791.9 um^2
die (bounding box)                       300.024 x 225.180 um
die area of the bounding box             67,559.4 um^2
notch (north-east corner)                100.008 x 112.590 um
L area                                   56,299.5 um^2
starting utilization over the L          52.9%
=======================================  ==============================

3.1 Changes after the freeze
----------------------------

A reading of the design after r08 found the faults below. Each is an entry
of the design review (doc/design_review.rst), and its fix is the reason for
an RTL change after the freeze. Each covering bench run was seen to fail on
the frozen RTL and to pass on the changed one.

=====  ===============  ===========================================  ==================
Entry  Commits          Change                                       Covering run
=====  ===============  ===========================================  ==================
R15    a9f1f40          elaboration stops for any LANES but 2        elaboration of
                                                                     LANES = 3 and 4
R17    f0b1f86,         trk_ready, res_valid and reg_ack masked by   test=reset_edges
       86c227d          their domain's synchronized reset
R18    86c227d          port repeats an access caught by a core      test=read_reset
                        reset; core waits for the request to fall
R19    86c227d          port takes nothing while in reset            test=port_reset
R20    86c227d          core acknowledges only a high request;       assertions in
                        two assertions                               every RTL run
R21    86c227d          STATUS bit 31 cleared only by a port reset   test=reset_order
                        that meets no core reset
=====  ===============  ===========================================  ==================

The changed netlist (make unit-table on the synthesis of 71a4a87) holds
118,926 standard cells and 19,961 registers in 16,986.1 um^2, 162 cells
more and 1.1 um^2 less than the frozen one, so the outline stands at 52.9%.
