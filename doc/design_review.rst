.. ===========================================================================
.. design_review.rst: review findings of the plan and their fixes
.. ===========================================================================

=============================
Titanite-VTX design review
=============================

1. Scope
========

The plan (the specification with its floorplan and clocking) was reviewed
against the requirements before design work, in passes that each took one
kind of fault: ordinary operation, limits and mode changes, and budgets. A
second reading of the plan added cases S1 to S3. A reading of the RTL after
its freeze at commit 32f3545 added R17 to R22, and each of them is the
reason for an RTL change after the freeze. The same reading of the bench,
the layout and the project's checks added R23 to R30, and a reading of the
test modes and the surviving mutants after release 1.0 added R31 and R32.
The floorplan of release 1.1, planned from the measured connections, was
reviewed before its layout runs by a reviewer with no part in it, who
added R33 to R37, and its first runs added R38.
Each finding below gives the failing case, its severity, the fix taken into
the specification, and the test or run that covers it. The bench runs are
named by their plusargs.

2. Findings
===========

The findings and their fixes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A header claiming 10 tracks followed by 6 makes the receiver take the
       next header and tracks as tracks; framing stays lost. A core reset
       in mid-load or mid-packet does the same on either link.
     - serious
     - trk_first on the header; hunting after a reset or a mismatch; short
       and dropped flags; res_first and res_last; truncation on core reset.
     - bench runs test=framing and test=core_reset
   * - R2
     - With zero thresholds a 0-track event has det = 0 and the solver
       divides by 0; a one-track candidate has a rank-2 matrix whose
       rounded determinant can pass.
     - serious
     - Singular when the weight sum is below its threshold, the relative
       determinant is at or below 2^-det_shift (0 or less included), or a
       result overflows; thresholds reset to non-zero values.
     - bench run test=directed (0 tracks, one track, no tracks near)
   * - R3
     - A lane clock gate open only while streaming misses the seed and
       vertex loads, so every step runs with the seeds.
     - serious
     - Gate enabled from event start to the sixth hand-over and during core
       reset; weight store on the ungated tree.
     - bench run test=workload (six steps bit-exact); four-state simulation
       after reset (make xprop)
   * - R4
     - beta has no value at T = 0, the usual reset code; at small T the
       exponent argument reaches about 47,000.
     - serious
     - The register holds beta; the argument is clamped at 17.0; legal reset
       values; events only after the enable bit.
     - bench runs test=registers (power-up before enable) and the beta
       extremes
   * - R5
     - An event start inside a twelve-write settings update runs a mixed
       schedule.
     - serious
     - Staged, pending and shadow sets; apply; generation in the header.
     - bench run test=settings
   * - R6
     - The track store draws 2.8 W/mm^2; one source point per bump at 50 um
       reads about 4.7% drop against 3%.
     - serious
     - Bumps at 40 um pitch or finer per rail, entered as points spread over
       each pad on the M9 straps, with each rail's outer columns near the
       die's west and east edges.
     - ir check of the sign-off; the first whole run read 4.85%, the run
       on commit 32f3545 2.84% (runs, r08)
   * - R7
     - The start rule read literally allows a bank swap during step 1 or 2
       of the running event.
     - minor
     - Start also requires the previous event's sixth step to have ended.
     - bench run test=workload
   * - R8
     - Four 96-bit seed beats hold 16 bits a coordinate against 24-bit
       vertices.
     - minor
     - Seeds are 16-bit and extended by eight zero fraction bits.
     - bench run test=directed (0-track event)
   * - R9
     - Four 256x32 macros in one column need 168 um; the east arm is
       94.5 um tall.
     - minor
     - Two mirrored pairs in two columns facing an 8 um channel.
     - floorplan check
   * - R10
     - The plan derived a solver start interval of 4 cycles that its own
       figures do not need.
     - minor
     - A start every 12 cycles or sooner (turnaround 7 I + 42).
     - bench figure turnaround_cycles
   * - R11
     - A core reset during a register read can clear the held read data
       while the register side captures it.
     - minor
     - The read-data hold register has no reset and changes only for a
       request raised after the core's reset; an access caught by a core
       reset is repeated after it (R18); a sticky status bit.
     - bench run test=read_reset, which sweeps the reset across one reg_clk
       period around the acknowledge synchronizer
   * - R12
     - Leaving scan shift does not reset the logic, so res_valid may be
       high with shifted data.
     - minor
     - Leaving test mode requires a reset of both domains.
     - scan-shift simulation (make scan-shift), which ends with a reset
       of both domains and checks the ports
   * - R13
     - With synchronous reset, trk_ready, res_valid and reg_ack are unknown
       until a clock edge in reset.
     - minor
     - Each clock runs at least three cycles in reset.
     - four-state simulation after reset (make xprop)
   * - R14
     - A cutoff at the chi-square saturation value gives a track far from
       every candidate weight 1/9 on each.
     - minor
     - A saturated chi-square gives phi = 0.
     - bench run test=directed (saturated chi-squares)
   * - R15
     - LANES = 3 does not divide the eight candidates.
     - minor
     - LANES = 2 is the only value. The top builds exactly two lanes, and an
       elaboration check there rejects any other value, because LANES = 4
       would elaborate with two of its lanes missing.
     - elaboration check in the top, seen to stop synthesis and the
       simulator at LANES = 3 and LANES = 4
   * - R16
     - The clock path from the pin to the far corner of the east arm is
       322 um.
     - none shown
     - Low-resistance layers for the tree; measured at the first tree.
     - make targets on the routed layout: 325.3 ps insertion at SS
   * - S1
     - The next event starts while the solver still finishes the previous
       event's sixth step; a late singular candidate then keeps a seed of
       the next event, and a pending apply changes its thresholds.
     - serious
     - An event starts only after the solver's eighth step-6 write.
     - bench runs test=meet and test=directed (back-to-back events whose
       candidates are singular in the sixth step)
   * - S2
     - Writes to the staged set while an apply is pending are copied at
       the next event start, giving a set that nobody requested.
     - serious
     - The apply copies the staged set into a pending set, which the next
       event start loads.
     - bench run test=settings
   * - S3
     - reg_rst_n falling shortly before a write's request edge reaches the
       address and data registers' synchronous resets at different times,
       so the core completes a write with a corrupted address.
     - serious
     - Each domain's logic reset comes from a register clocked after the
       synchronizer, so assertion is synchronous too.
     - bench run test=port_reset; structure of rst_sync
   * - R17
     - trk_ready, res_valid and reg_ack are registers reset one edge after
       the rest of their domain, so each can be high at edge 2 after its
       reset pin falls. A header offered then is taken by a receiver
       already in reset and the event is lost.
     - serious
     - Each of the three outputs is masked by the synchronized reset of its
       domain, and reg_ack also while a core reset is seen. No handshake
       completes at an edge where the logic behind the port is in reset.
     - bench run test=reset_edges, with every reset of the bench judged
       from its first edge (test=core_reset, test=port_reset)
   * - R18
     - The core reloads its read data when it restarts an access after its
       reset, near the edge at which the port takes the data on an
       acknowledge from before the reset, so a read can return a mix of old
       and new bits.
     - serious
     - While a core reset is seen the port drops its request and takes no
       acknowledge, and repeats the access after the reset. The core leaves
       reset waiting for the request to be low, so its read data changes
       only for a request raised after the reset.
     - bench run test=read_reset
   * - R19
     - A master holding reg_req through a port reset reloads the access
       fields at every reg_clk edge of the reset, which is safe only while
       three clk periods are shorter than two reg_clk periods.
     - minor
     - The port takes nothing while in reset. A held request starts one
       access at reg_clk edge 4 after reg_rst_n rises. The clock ratio that
       remains, Tc < Tr, is derived in the specification's clocking
       section.
     - bench run test=port_reset
   * - R20
     - The core raises its acknowledge even when the synchronized request
       is already low, so a pulse of one clk cycle enters the port's
       synchronizer and can acknowledge a later request with old data.
     - serious
     - The acknowledge rises only while the synchronized request is high,
       and an access whose request fell before it is ended without one.
       Two assertions in the register port state both rules.
     - the assertions, checked in every RTL simulation of the bench; a
       short bench that drops a window read by a port reset fires the first
       assertion on the frozen RTL and passes on the fixed one
   * - R21
     - A port reset still held after a core reset's release clears STATUS
       bit 31, so a power-up that releases reg_rst_n after rst_n reads 0.
     - minor
     - A port reset clears the bit only if a core reset is seen at none of
       its edges. The rule for each order of the two resets is listed in
       the interface description.
     - bench run test=reset_order
   * - R22
     - The interface left open the outcome of clearing the enable bit while
       an event loads or at an event start, of reg_req held through a port
       reset, and of a reg_addr whose bits 1:0 are not zero.
     - minor
     - Rows for each case, as the RTL behaves. An unaligned address acts as
       an unlisted one.
     - bench runs test=enable_clear, test=port_reset and test=registers
   * - R23
     - The framing run accepts DROPPED_BEATS from 9 to 14, where the model
       gives exactly 14.
     - minor
     - The case files carry the model's count, compared exactly.
     - bench run test=framing
   * - R24
     - The floorplan derives the outline from the netlist's area on every
       run, so the frozen outline can drift.
     - minor
     - Die and notch are constants; the floorplan stops when the netlist
       leaves 53% utilization by more than a point.
     - make check-outline-bad (r09)
   * - R25
     - The flow's router ends with 138 markers at the result pins and
       between abutting track-store macros, and global route with 26 edges
       over the adjusted capacity, while the figures quoted are the
       sign-off's.
     - minor
     - Result pins two tracks short of the notch, track-store pairs 2 um
       apart; detailed route fails on any marker and global route on any
       edge short of tracks.
     - layout stages (r09, r15), with the flow's counts beside the
       sign-off's
   * - R26
     - The IR drop passes only with bump columns chosen to suit this
       block's straps, while the chip's array reaches four copies at
       different offsets and mirrored.
     - serious
     - A regular 40 um array with pads inside the die, a 7 um mesh on M8
       and M9, sources written by make bumps.
     - IR runs at the worst offset of each rail (r10); sign-off ir at the
       nominal offset (r15)
   * - R27
     - Nothing measures where the units land against the floorplan's
       regions.
     - minor
     - make check-floorplan holds each unit to its region; units that stray
       are listed open with their cause.
     - make check-floorplan, check-floorplan-bad (r09); seven units open
   * - R28
     - The clock targets take sinks by master name, which leaves out the
       reset synchronizers and the lockup latch.
     - minor
     - Every register and macro clock pin, found from the clock ports; an
       unclassified sink fails.
     - make targets, targets-bad-sink (r11)
   * - R29
     - The scan flush runs on the placed netlist, before the tree and the
       repairs.
     - minor
     - The flush runs on the final netlist in make signoff; a netlist with
       one chain cut fails it.
     - make scan-shift, scan-shift-cut (r11)
   * - R30
     - The routed-database repair stage reroutes without destroying the
       changed nets' wires and has never run its repair branch.
     - minor
     - The stage destroys the wires of every changed net; a forced hold
       miss is repaired.
     - make repair-forced (r11)
   * - R31
     - No sign-off mode times scan_en or a capture edge in test mode: func
       holds scan_en at 0 and shift holds it at 1.
     - serious
     - A capture mode holds test_mode at 1, leaves scan_en a timed input
       at the tester's clocks, and is handed over as an SDC view.
     - timing checks with the capture mode on the release layout, and a
       late scan_en that fails setup (r16b)
   * - R32
     - The reason kept for a surviving mutant of the track receiver, a row
       past the last track that is never read, does not hold for a
       256-track event cut short, whose end marker lands on row 0.
     - minor
     - A framing event of that kind, which catches the mutant; every other
       survivor's reason shown on the RTL as built.
     - both mutant draws (r16a), make lane-hold and lane-hold-bad
   * - R33
     - Lane 1 in the east arm must exchange its hand-over, track rows,
       weights and vertex loads with the rest across the arm's one edge of
       110 um, behind which the first plan's track store leaves only M6
       free: 1,673 tracks against 1,230 to 2,670 bits, depending on where
       the candidate muxes settle.
     - serious
     - Plans 1 and 2 confirmed it (4,760 to 5,433 nets across the edge,
       global route over capacity on 7 to 24% of the die). The hand-over
       is registered in the lanes (R38), the track store ends 25 um short
       of the arm, and lane 1 takes the strip between them.
     - runs 1a to 3b (r17)
   * - R34
     - Lane 0's weight store in the north-west corner puts its clock pins
       345 um of wire from the clock pin, 46 um beyond release 1.0's
       farthest macro, with the insertion cap 43 ps above 1.0's 307 ps.
     - minor
     - The store stays against the north edge beside the west column, as
       in release 1.0 (about 300 um).
     - clock targets on the plan 3 layout (r17)
   * - R35
     - The moved vertex state and lane 0 weight store meet bump offsets
       that the release 1.0 measurement did not try, such as (7.9, 17.2)
       and (27.9, 37.2) for the north-west and (32.1, 20.4) for the vertex
       state, against the 3% limit.
     - minor
     - The weight store stays where 1.0 measured it. The vertex state's
       offset was measured on the new layout: 1.64% VDD, 2.44% VSS, with
       the peak still at lane 1's weight store.
     - IR cases on the plan 3 layout (r18)
   * - R36
     - The fence rule holds the register port's 256-bit window into the
       vertex state in the regs corner, 220 to 265 um from the macro's pins,
       about 60,000 um of wire.
     - minor
     - Logic that a macro's read data reach joins the fence of the unit
       that owns the macro (the solver for the vertex state), and the
       wrappers' registers do too.
     - runs 3a and 3b (r17)
   * - R37
     - Section 10.2 overstated the tracks per um (45 and 46 against the
       router's 36.4 and 43.1), the free area outside the fences and two
       crossings.
     - minor
     - The figures are the router's and the crossings follow the
       regions as built.
     - specification, section 10.2
   * - R38
     - The solver reads the four candidates of a lane combinationally
       through ho_cand, so 1,968 bits leave each lane in one cycle. With
       the lanes in the arms, the crossing to the solver overflows global
       routing, and holding the candidate muxes in the lanes turned it
       into a round trip of -457 ps at global placement.
     - serious
     - RTL change after the freeze: each lane registers its selected
       candidate, and the solver starts one cycle later. The bench and
       tests/cases are unchanged and pass; turnaround 111 cycles (was
       110), 6,993 cycles an event (was 6,987); the placed netlist is
       proved equal to the RTL.
     - bench, coverage and mutants; equivalence (r17)
