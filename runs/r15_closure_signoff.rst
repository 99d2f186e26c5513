.. ===========================================================================
.. r15_closure_signoff.rst: whole sign-off after the closure fixes
.. ===========================================================================

==============================================
r15: whole sign-off after the closure fixes
==============================================

1. Run
======

``make signoff`` ran in a fresh clone of commit 1d1e764 with an empty build
folder, with ``SIGNOFF_FLAGS="--record --release"``. It synthesized the RTL,
built every layout stage to GDS, built the views, and ran the project's own
checks, which all passed (12 min 43 s in all). Its sign-off step then
stopped at once with "SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own": the command records and judges
a release only in separate runs. The sign-off run was therefore started by
hand in the same clone, on the same build, as the target runs it with its
default flags:

.. code-block:: text

   signoff run signoff/titanite_vtx.toml -j 4 --record --out build/signoff/full

It took 2 h 44 min (9,822 s), held 15.6 GB at its peak, and wrote
runs/signoff.csv. The release run (``make
release``) is still to be made on this record. The layout of the clone was
bit-identical (DEF) to the one built before in the working tree, on which
one more DRC draw (``--seed 2``, 143 windows) passed in 6,052 s.

2. Changes since r08
====================

A reading of the design after r08 found faults that the sign-off command
does not judge. Each got a check that failed on the design of r08, then a
fix at its cause. The RTL changes are entries of the design review, listed
with their commits in runs/, section 3.1.

======================================  =========================================  ===========
Fault                                   Fix, and the check that shows it           Record
======================================  =========================================  ===========
handshakes at the second edge of a      outputs masked by the synchronized          R17, bench
reset                                   reset; test=reset_edges
read met by a core reset returns a      port repeats the access, core waits for     R18, bench
mix of bits                             the request to fall; test=read_reset
port reset reloads the request fields   nothing loaded in reset; test=port_reset    R19, bench
one-cycle core acknowledge              acknowledge only while the request is       R20, bench
                                        high; two assertions
STATUS bit 31 after overlapping resets  cleared only by a port reset that meets     R21, bench
                                        no core reset; test=reset_order
LANES other than 2                      elaboration stops                           R15
DROPPED_BEATS within a range            compared exactly                            bench
outline derived on every run            constants; floorplan stops outside 53%      r09
                                        +- 1 point (make check-outline-bad)
136 + 2 flow-router markers             result pins end two tracks short of the     r09
                                        notch, track-store pairs 2 um apart;
                                        detailed route fails on any marker
26 gcell edges over the adjusted        vertex-state readers held beside its        r09, r15
capacity                                pins; global route fails on any edge
                                        short of tracks
bump columns chosen to suit the         regular 40 um array, pads inside the die,   r10
straps                                  7 um mesh, sources by make bumps
units' places not measured              make check-floorplan holds each unit to     r09
                                        its region; 7 of 9 listed open
clock targets by master name            every register and macro clock pin,         r11
                                        unclassified sink fails
scan flush on the placed netlist        on the final netlist; a cut chain fails     r11
repair stage never ran its repair       destroys changed wires; forced hold miss    r11
                                        repaired
no hand-off views in the whole run      views built and checked in a stub top,      r12
                                        compared by the rebuilt check
======================================  =========================================  ===========

Two more changes came with the closure layout. On it, every placement tried
left one to three gcell edges over the adjusted capacity by one track,
between y = 100 and 112 um west of the notch, each with free tracks in the
quarter kept for the detailed router. Global route now fails on any edge
short of tracks and reports those in the reserve (35e48ac); it was seen to
fail with the reserve taken as zero. The tree builder's leaf clusters had
shrunk to about 18 sinks (1,200 buffers over ten levels, 342 ps of
insertion and 82.4 ps of skew at SS); clusters of up to 30 sinks within
60 um and an SRAM lead of 20 ps in place of 30 ps brought them back within
the limits (6464484).

3. Verdict
==========

The verdict was SIGNOFF PASS. The last lines of the report are quoted below.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 8514 s
   PASS  drc          3 of 3 items passed, 9774 s
           note: the deck ran on 143 of the die's 713 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 9788 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS titanite_vtx: 29 passed; not applicable: frozen, antenna, levels, faults, record

4. Before and after
===================

The main figures of r08 and of this run are compared below. Figures that
rest on the typical-only SRAM views are estimates.

=========================================  ==================  ==================
Figure                                     r08 (32f3545)       r15 (1d1e764)
=========================================  ==================  ==================
setup slack, SS, func                      +39.5 ps            +97.0 ps
hold slack, worst mode and corner          +11.4 ps            +10.7 ps (FF)
skew, SS / FF (make targets)               76.1 / 50.8 ps      64.7 / 47.5 ps
insertion, SS / FF (make targets)          285.0 / 175.9 ps    307.0 / 182.4 ps
clock buffers (clk)                        710                 837
hold buffers, share of cell area           3.29%               3.62%
SLVT share of cells                        6.30%               9.93%
IR drop, nominal bump offset               2.57% / 2.84%       1.38% / 1.75%
router markers, sign-off / flow            0 / 138             0 / 0
global route, edges over adjusted          26                  1 (0 short of
capacity                                                       tracks)
power on the workload                      132.1 mW            132.5 mW
synthesized cells                          118,764             118,926
cell area, placed and routed               20,014.1 um^2       20,153.3 um^2
wire length                                942,122 um          989,982 um
mutants, default draw                      26/30, 19/20        26/30, 19/20
coverage, lines / branches                 98.7% / 96.8%       98.9% / 97.2%
=========================================  ==================  ==================

5. Unchecked and open
=====================

- The release run (``make release``) was not made: the command records and
  releases only in separate runs, and the recording run took the time.
- Seven of nine units lie outside their floorplan regions (r09); the
  floorplan check lists them open.
- One gcell edge is over the adjusted capacity by a track, inside the
  reserve; none is short of tracks.
- No sign-off mode times scan_en itself or the capture cycle.
- Mutant 18 of the default draw stays a survivor with no reason proved
  (r14). The reasons of the older survivors were not examined again on
  the changed RTL.
- The worst bump offsets were measured on a routed layout of the same grid
  with the RTL of 6efd427 (r10), not on this layout.
- The DRC deck ran on sampled windows (143 of 713, plus a second draw of
  143 on the identical layout in the working tree).
