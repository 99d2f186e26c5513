# Titanite-VTX

Titanite-VTX (`titanite_vtx`) is the adaptive primary-vertex fitter of one
detector sector of the track-trigger processor. It takes events of up to 256
tracks with eight vertex seeds, fits eight vertex candidates by deterministic
annealing over six temperature steps, and returns the vertices, their
covariances and the per-track weights. It is one flat ASAP7 block at 850 MHz
with 15 SRAM macros on an L-shaped outline of 300.0 x 225.2 um.

| Routed | Placed, registers by unit |
|---|---|
| ![Routed layout](doc/images/routed.png) | ![Registers by unit](doc/images/units.png) |

The pictures show the layout of release 1.2, made by commit aad2483 (run
r21) and unchanged up to the release commit 353d82f. It
follows the floorplan planned from the measured connections: the west
column with the track pins, lane 0 in the north arm, lane 1 in the east arm
and the strip beside the track store, norm at the notch's inner corner, the
solver and res_tx in the hub north of the track store, and the vertex state
at the hub's north edge against the notch. The right-hand picture draws
every register in its unit's colour with the unit's region outlined; all
nine units lie in their regions. `make pictures` draws both, with
doc/images/placed.png and doc/images/congestion.png.

**Release 1.1 is commit ae09d8f, signed off: SIGNOFF PASS with the release
bars (record r19).** `make release` in a fresh clone of that commit with an
empty build folder synthesized the RTL, built every layout stage to GDS,
built the views and ran the project's own checks, which all passed (scan
flush on the final netlist, four-state reset check, lane registers behind
closed gates, clock targets, views in a stub top, floorplan check, each
with its bad inputs failing). Its sign-off run (`--release`, so nothing may
be open) passed 30 checks, with frozen, antenna, levels and faults not
applicable, and its figures equal those that the recording run r18 wrote
to runs/signoff.csv. Its final DEF and netlists are byte-identical to those
of r18, and its rebuilt LEF and Liberty views to the committed ones.

Closed in release 1.1: every target of the table below but one, with every
unit in its floorplan region and the capture mode timed in the release
run. Open in release 1.1: global route leaves 41 edges over the adjusted
capacity, all with free tracks, against the target of none (r17, r20); the
DRC deck runs on sampled windows (143 of 713 in the release run, 333 in
four draws, r20); and the worst bump offsets rest on a derivation and
six measured offsets, not on a scan of every offset (r18, r20).

**Release 1.2 is commit 353d82f, signed off: SIGNOFF PASS with the release
bars (record r23).** `make release` in a fresh clone of that commit with an
empty build folder passed 30 checks, its figures equal those that the
recording run r22 wrote to runs/signoff.csv, and the project's own checks
passed in the same target. A chip takes release 1.2's views from that
commit. The layout raises the vertex state to the
core's north edge, aims the clock tree's leaves at 45 ps, the slew that
release 1.1's registers saw, and keeps the logic thin at the notch's inner
corner (r21). Global route leaves 8 edges over the adjusted capacity, all
with free tracks, where 1.1 left 41; the target of none stays open, with
the edges and their nets listed in r21. The outline, the pins and the LEF
are those of 1.1; the Liberty views, the insertion delays and the IR
figures are the new layout's (integration notes, sections 3.2 and 6.3).
The project's own checks passed in the recording run's target, and the
worst bump offsets were measured on this layout, including the vertex
state's own (r22). Also open on it: DRC ran on 451 of the 603 windows
inside the outline in 17 draws, all clean, not on all (r23, r24, r25;
`make drc-windows` lists the rest), and the worst bump offsets rest on
derivations and seven measured offsets, not on a scan of every offset.

Release 1.0 is commit 44e2521, signed off with the release bars in record
r16; its layout held only two of nine units in their regions. Release 1.1
changes the floorplan (r17), registers the lanes' hand-over so that lane 1
could stay in the east arm (review entry R38, an RTL change after the
freeze: the bench passes unchanged and the turnaround is 111 cycles, was
110), adds a capture mode to sign-off with its hand-off SDC (r16b), and
adds a bench event that catches mutant 26 and a check of the lane
registers behind closed gates (r16a). The pins and the LEF are those of
1.0; the Liberty views, insertion delays and IR figures are the new
layout's (integration notes, sections 3.2 and 6.3). Section 3 of r19 compares
the two releases.

## RTL freeze

The RTL was frozen at commit 32f3545 with the outline below (runs/, section
3). The faults found after r08 changed it for review entries R15 and R17 to
R21 (runs/, section 3.1); the changed netlist holds 118,926 cells in
16,986.1 um^2, so the outline stands. After release 1.0, R38 registered
the lanes' hand-over; that netlist holds 121,474 cells in 17,413.8 um^2,
53.7% of the L, within the point that the floorplan allows. Later RTL
changes need a reason from a report, a review or a failing test. The die's width and height are goals of
the project's configuration, and its area a goal of the locked limits.

| Quantity | Value |
|---|---|
| Frozen netlist | 118,764 cells, 19,959 registers |
| Standard-cell area | 16,987.2 um^2 synthesized (r13) |
| Macro area | 12,791.9 um^2 (15 macros) |
| Die (bounding box) | 300.024 x 225.180 um, 67,559.4 um^2 |
| Notch | 100.008 x 112.590 um, north-east corner |
| L area | 56,299.5 um^2 |
| Starting utilization over the L | 52.9% | 53.7% (netlist after R38) | 52.9%, r22 / r19 / r16 |

## Targets and results

Each figure names the run or record that made it. Figures of r22 come from
the recording run of release 1.2 on commit cc5bb55, which its release run
r23 on commit 353d82f matched and the
project's own checks in the same clone; figures of r19 come from the
release run of 1.1 on commit ae09d8f and equal those of its recording run
r18; figures of r16 are release 1.0's. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Limit | Release 1.2 | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|---|
| Event interval, 256 tracks | 7,500 cycles at most | 6,993 cycles | 6,993 cycles | 6,987 cycles | sign-off bench, r22 / r19 / r16 |
| Step turnaround | 224 cycles at most | 111 cycles | 111 cycles | 110 cycles | sign-off bench, r22 / r19 / r16 |
| Vertices and weights against the model | bit-exact | 12 of 12 bench runs pass, also on both netlists (24 of 24) | 12 of 12 bench runs pass, also on both netlists (24 of 24) | the same | sign-off bench and gatesim, r22 / r19 / r16 |
| Setup at SS, func, extracted | 0 or better | +83.0 ps (estimate) | +41.3 ps (estimate) | +97.0 ps (estimate) | sign-off slack, r22 / r19 / r16 |
| Hold, func and shift, extracted | 0 or better | +10.4 FF, +33.6 SS ps (estimate) | +9.9 FF, +28.6 SS ps (estimate) | +10.7 FF, +28.7 SS ps (estimate) | sign-off slack, r22 / r19 / r16 |
| Setup and hold, capture, extracted | 0 or better | +4.381 ns SS, +10.4 ps FF (estimate) | +4.379 ns SS, +9.9 ps FF (estimate) | +4.321 ns SS, +10.7 ps FF (estimate; r16b) | sign-off slack, r22 / r19 / r16b |
| Skew, flops and SRAM clock pins | 80 ps at most | 71.4 ps SS, 48.8 ps FF (estimate) | 64.8 ps SS, 41.9 ps FF (estimate) | 64.7 ps SS, 47.5 ps FF (estimate) | make targets, r22 / r19 / r16 |
| Insertion delay with SRAM pins | 350 ps at most | 314.6 ps SS, 197.0 ps FF (estimate) | 312.4 ps SS, 188.8 ps FF (estimate) | 307.0 ps SS, 182.4 ps FF (estimate) | make targets, r22 / r19 / r16 |
| Hold buffers | under 10% of cell area | 2.12% | 1.77% | 3.62% | make targets, r22 / r19 / r16 |
| SLVT share | 25% of cells at most | 7.41% | 6.38% | 9.93% | make targets, r22 / r19 / r16 |
| Static IR drop, nominal bump offset | 3% per rail | 1.39% VDD, 1.75% VSS (estimate) | 1.39% VDD, 1.75% VSS (estimate) | 1.38% VDD, 1.75% VSS (estimate) | sign-off ir, r22 / r19 / r16 |
| Static IR drop, worst bump offset | 3% per rail | 2.67% VDD, 2.52% VSS (estimate) | 2.66% VDD, 2.52% VSS (estimate) | 2.64% VDD, 2.49% VSS (estimate) | sign-off ir on copies, r22 / r18 and r20 / r16 |
| DRC and LVS | clean | clean; 16 more DRC draws also clean, 451 of 603 windows in all (r24, r25) | clean; three more DRC draws also clean (r20) | clean; a second DRC draw also clean (r15) | sign-off drc, lvs, r22 / r19 / r16 |
| Router markers | none | 0 (sign-off check), 0 (flow's router) | 0 (sign-off check), 0 (flow's router) | 0, 0 | sign-off routing and flow, r22 / r19 / r16 |
| Global route | no edge over the adjusted capacity | **8 edges over it, 0 short of tracks: open** | **41 edges over it, 0 short of tracks: open** | 1 edge over it, in the reserve | flow, r21 / r19 / r16 |
| Power on the workload | - | 134.5 mW (estimate) | 134.3 mW (estimate) | 132.5 mW (estimate) | sign-off power, r22 / r19 / r16 |
| Starting utilization over the L | 53% | 53.7% (netlist after R38) | 53.7% (netlist after R38) | 52.9% | floorplan, r22 / r19 / r16 |
| Units in their floorplan regions | every unit | 9 of 9, no open miss | 9 of 9, no open miss | 2 of 9; 7 listed open | make check-floorplan, r22 / r19 / r16 |
| Cell count | about 50,000 (estimate) | 121,474 synthesized, 139,313 placed | 121,474 synthesized, 138,562 placed | 118,926 synthesized, 137,769 placed | sign-off size, placement, r22 / r19 / r16 |
| Final netlist against the synthesized one | proved equal | equal | equal | equal | sign-off equiv, r22 / r19 / r16 |
| Placed netlist against the RTL | proved equal | equal (CI run on cc5bb55) | equal | equal | equivalence check in make ci |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 | sign-off mutants, r22 / r19 / r16 |
| Line and branch coverage | 90% | 98.9% lines, 97.2% branches | 98.9% lines, 97.2% branches | the same | sign-off coverage, r22 / r19 / r16 |
| Scan chains flushed on the final netlist | every chain | 8 chains, 64,584 bits, 0 errors | 8 chains, 64,584 bits, 0 errors | 8 chains, 61,416 bits, 0 errors | make own-checks, r22 / r19 / r16 |
| Control outputs known after reset | every one | none unknown | none unknown | none unknown | make own-checks, r22 / r19 / r16 |
| Lane registers behind closed gates | none changes | none in 12 bench runs | none in 12 bench runs | - | make lane-hold, r22 / r19 |

Since release 1.0, scan test is timed in two modes beside mission mode,
both on the tester's 100 MHz clocks in phase. Shift mode holds scan_en at 1, and since the kit's
scan flops check D whatever SE is, it also times the functional paths into
a capture edge. Capture mode leaves scan_en free with the 5 ns budget of
the other test inputs, so the enable's own paths to the 21,011 scan flops
and both lane clock gates are timed too. On the layout of r15 capture mode
met setup by 4.321 ns at SS and hold by 10.7 ps at FF (estimate), and
scan_en's paths met hold by 30.8 ps (r16b); on release 1.1's layout the
release run gives 4.379 ns and 9.9 ps (r19), and on release 1.2's
the recording and release runs give 4.381 ns and 10.4 ps (r22, r23). The capture edge is timed at
100 MHz only, not at the mission period. The scan-shift simulation, on
zero-delay cell models, checks only the chains' connections and
polarities. The flow's own report, which leaves scan_en free, showed its
paths to the register port's flops 3 ps past the one-period bound on an
earlier layout of the closure, and met on the final one (r15).

All nine units lie in their regions of the specification's floorplan
(section 10.2), held by fences in global placement that are removed for
the clock tree and the repairs. The floorplan check measures each unit's
registers, clock gates and macro wrappers against its region and fails
when one strays; a moved pin and a moved unit make it fail. Three plans
were judged at global route before release 1.1's was chosen (r17), and
eight attempts on it before release 1.2's (r21).

The release run of 1.1 catches 27 of 30 mutants in the default draw and 19
of 20 in its control draw, with survivors 17, 18, 22 and 101, as on commit
d6b0c97 before the hand-over was registered (r16a). The second draw
(`--seed 2`) on release 1.1's RTL catches 27 of 30 and 17 of 20, with
r16a's survivors 0, 4, 20, 91 and 97 and mutant 103, a reset value of
res_tx's track counter that the first edge out of reset overwrites before
any read (r19, section 4). The
framing case catches the lin_write mutant 26 with a 256-track short event.
Every other survivor has a reason shown on the RTL as built. Mutant 18 (a
bit of the solver's final-product length) has a proof whose exhaustive step
is `model/check_final_mag.py`, which also shows that no product reaches the
length step of mutant 22. The two clock-gate mutants rest on a reading of
the lanes that `make lane-hold` confirms on every bench run. The reasons for
the rest (a sequence number that always reads back the same, a sequencer
that stops within the minimum reset, an access field and two result-header
fields) are readings of the RTL that no kept check covers. Record r16a lists
each.

The cell count is 2.4 times the planned estimate of about 50,000. The two
lanes, which the event rate needs, hold 55,731 of the 118,764 cells. Part of
the rest is rate that the fit does not use: the linearizer is built for the
link's rate, about fourteen times the rate at which the fit takes in tracks,
each lane keeps its own copy of a track's A and b terms, the solver's
Newton multipliers serve each candidate once a step, and normalization's
final multipliers work in half the cycles of a track. The specification
(sections 1.2 and 10.1) gives the breakdown and the outline that follows from
the count, and record r13 the table by unit, which `make unit-table`
regenerates after synthesis.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification with floorplan and clocking, interface, microarchitecture, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | bit-exact reference model, case generator and float64 comparison |
| `tests/` | generated cases (`tests/cases`) and unit tests of the datapath |
| `constraints/` | SDC of the func, shift and capture modes |
| `flow/` | layout stages from floorplan to GDS, the routed-database repair stage and the views |
| `tools/` | the tool layer: synthesis script, make includes, equivalence scripts, versions (see its README, "Titanite-VTX tools") |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the run table and the records of deciding runs |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's tests, the datapath unit tests, the sign-off command's lock, design,
bench, coverage (90% of lines and branches) and mutant checks, the flow through detailed placement with its
constraint, macro and supply checks, the floorplan check (and its failing
demonstration), the equivalence check of the placed netlist against the RTL,
and the early sign-off run on the placed DEF.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/flow/1_synth.v` |
| `make place` | floorplan, scan, global and detailed placement |
| `make signoff` | every stage to GDS from a clean build, the project's own checks and the whole sign-off run, which writes `runs/signoff.csv` |
| `make release` | the same whole run with the release bars, after a recording run of the same commit |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/views` |
| `make pictures` | the placed and routed layout pictures in `doc/images` |
| `make overflow-units` | the units whose nets use the global-route edges over the adjusted capacity, by place |
| `make drc-windows` | the windows of the die that the DRC draws in `build/signoff/drc_s*` checked together, and those never checked (Python with the klayout module) |
| `make unit-table` | cells, registers, buffers, inverters and area of the synthesized netlist by unit |
| `make own-checks` | scan-shift simulation, four-state reset check, lane registers behind closed lane gates, clock and cell-share targets |
| `make ci` | the checks above |

`build/` may be a link to a folder outside the checkout. The tools needed are
the synthesis, layout, simulation and equivalence tools listed in the tools'
README in `tools/`, OpenROAD, KLayout, Verilator, Python 3.11 or later, and
the machine's `signoff` command, which is the project's sign-off: only its
verdict SIGNOFF PASS counts as signed off. `.ci/run` installs the Python
packages at the versions pinned in `.ci/requirements.txt` into a virtual
environment in `build/venv` and runs `make ci` with it.
