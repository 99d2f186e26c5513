# Titanite-VTX

Titanite-VTX (`titanite_vtx`) is the adaptive primary-vertex fitter of one
detector sector of the track-trigger processor. It takes events of up to 256
tracks with eight vertex seeds, fits eight vertex candidates by deterministic
annealing over six temperature steps, and returns the vertices, their
covariances and the per-track weights. It is one flat ASAP7 block at 850 MHz
with 15 SRAM macros on an L-shaped outline of 300.0 x 225.2 um.

![Routed layout](doc/images/routed.png)

The picture shows the routed design of run r08 (commit 32f3545), with its
signal and clock wires on M2 to M7: the track store along the south edge,
each lane's weight store against its arm's outer edge, the vertex-state
macro in the north arm, and the notch left to the output merger.
doc/images/placed.png shows the same design placed. Both are drawn by
`make pictures`.

**The current commit is not signed off.** The last signed-off commit is
32f3545: a whole sign-off run from a clean checkout of it (`make signoff`,
record r08) ended SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable, and the project's own
checks passed in the same run. Later commits change the RTL, the flow and
the checks for faults that r08 did not show (runs/, section 3); until a
whole run on them passes, the figures below are those of r08.

## RTL freeze

The RTL is frozen at commit 32f3545 with the outline below (runs/, section
3). Later RTL changes need a reason from a report, a review or a failing
test. The die's width, height and area are sign-off goals.

| Quantity | Value |
|---|---|
| Frozen netlist | 118,764 cells, 19,959 registers |
| Standard-cell area | 16,987.2 um^2 synthesized (r13) |
| Macro area | 12,791.9 um^2 (15 macros) |
| Die (bounding box) | 300.024 x 225.180 um, 67,559.4 um^2 |
| Notch | 100.008 x 112.590 um, north-east corner |
| L area | 56,299.5 um^2 |
| Starting utilization over the L | 52.9% |

## Targets and results

Each figure names the run or record that made it. Figures of r08 come from
the whole sign-off run on commit 32f3545 and the project's own checks in the
same run. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event interval, 256 tracks | 7,500 cycles at most | 6,987 cycles | sign-off bench, r08 |
| Step turnaround | 224 cycles at most | 110 cycles | sign-off bench, r08 |
| Vertices and weights against the model | bit-exact | 12 of 12 bench runs pass, also on both netlists | sign-off bench and gatesim, r08 |
| Setup at SS, func, extracted | 0 or better | +39.5 ps (estimate) | sign-off slack, r08 |
| Hold at FF and SS, func, extracted | 0 or better | +11.4 ps FF, +31.4 ps SS (estimate) | sign-off slack, r08 |
| Setup and hold in shift mode | 0 or better | +4,384 ps setup SS, +11.4 ps hold FF (estimate) | sign-off slack, r08 |
| Skew, flops and SRAM clock pins | 80 ps at most | 76.1 ps SS, 50.8 ps FF (estimate) | make targets, r08 |
| Insertion delay with SRAM pins | 350 ps at most | 285.0 ps SS, 175.9 ps FF (estimate) | make targets, r08 |
| Hold buffers | under 10% of cell area | 3.29% | make targets, r08 |
| SLVT share | 25% of cells at most | 6.30% | make targets, r08 |
| Static IR drop | 3% per rail | 2.57% VDD, 2.84% VSS (estimate) | sign-off ir, r08 |
| DRC and LVS | clean | clean | sign-off drc, lvs, r08 |
| Router markers | none | 0 | sign-off routing, r08 |
| Power on the workload | - | 132.1 mW (estimate) | sign-off power, r08 |
| Starting utilization over the L | 53% | 52.9% | floorplan, r08 |
| Cell count | about 50,000 (estimate) | 118,764 synthesized, 136,427 placed | sign-off size, placement, r08 |
| Final netlist against the synthesized one | proved equal | equal | sign-off equiv, r08 |
| Placed netlist against the RTL | proved equal | equal, 86 s | equivalence check, r04 |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | sign-off mutants, r08 |
| Line and branch coverage | 90% | 98.7% lines, 96.8% branches | sign-off coverage, r08 |
| Scan chains flushed | every chain | 8 chains, 61,416 bits, 0 errors | make own-checks, r08 |
| Control outputs known after reset | every one | none unknown | make own-checks, r08 |

Five mutants survive, and r08 lists them with their effect. Two change the
solver's bit length only at values that the reciprocal never reaches, two
keep a lane clock gate open (power only), and one writes a track-store row
past an event's last track that is never read. No bench run catches them
yet. A second draw of the mutant check (`--seed 2`, after r08) caught only
22 of 30, below the bar of 26. Three runs were then made stricter, and that
draw now catches 25 of 30, one short of the bar. r08 lists the survivors
and why none of the other six shows at the ports. This miss stands open.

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
| `constraints/` | SDC of the func and shift modes |
| `flow/` | layout stages from floorplan to GDS, the ECO stage and the views |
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
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/views` |
| `make pictures` | the placed and routed layout pictures in `doc/images` |
| `make unit-table` | cells, registers, buffers, inverters and area of the synthesized netlist by unit |
| `make own-checks` | scan-shift simulation, four-state reset check, clock and cell-share targets |
| `make ci` | the checks above |

`build/` may be a link to a folder outside the checkout. The tools needed are
the synthesis, layout, simulation and equivalence tools listed in the tools'
README in `tools/`, OpenROAD, KLayout, Verilator, Python 3.11 or later, and
the machine's `signoff` command, which is the project's sign-off: only its
verdict SIGNOFF PASS counts as signed off. `.ci/run` installs the Python
packages at the versions pinned in `.ci/requirements.txt` into a virtual
environment in `build/venv` and runs `make ci` with it.
