# Titanite-VTX

Titanite-VTX (`titanite_vtx`) is the adaptive primary-vertex fitter of one
detector sector of the track-trigger processor. It takes events of up to 256
tracks with eight vertex seeds, fits eight vertex candidates by deterministic
annealing over six temperature steps, and returns the vertices, their
covariances and the per-track weights. It is one flat ASAP7 block at 850 MHz
with 15 SRAM macros on an L-shaped outline of 300.0 x 225.2 um.

![Placed layout](doc/images/placed.png)

The picture shows the placed design (run r03): the track store along the
south edge, each lane's weight store against its arm's outer edge, the
vertex-state macro in the north arm, and the notch left to the output merger.

**The design is not signed off.** Its first whole sign-off run (r07, the
layout of commit 25e8172) ended SIGNOFF FAIL: timing in the func mode,
DRC, LVS, equivalence, gate simulation and power pass; seven checks miss,
each listed with its figure in signoff/pending.

## Targets and results

Each figure names the run or record that made it and the commit of its
inputs. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event interval, 256 tracks | 7,500 cycles at most | 6,987 cycles | sign-off bench, r07 |
| Step turnaround | 224 cycles at most | 110 cycles | sign-off bench, r07 |
| Vertices and weights against the model | bit-exact | 12 of 12 bench runs pass, also on both netlists | sign-off bench and gatesim, r07 |
| Setup at SS, func, extracted | 0 or better | +49.3 ps (estimate) | sign-off slack, r07 |
| Hold at FF and SS, func, extracted | 0 or better | +7.0 ps FF, +26.8 ps SS (estimate) | sign-off slack, r07 |
| Hold in shift mode | 0 or better | -127.9 ps SS, -77.9 ps FF (missed) | sign-off slack, r07 |
| Skew, flops and SRAM clock pins | 80 ps at most | 77.3 ps SS, 50.4 ps FF (estimate) | make targets, r06 |
| Insertion delay with SRAM pins | 350 ps at most | 325.3 ps SS, 196.8 ps FF (estimate) | make targets, r06 |
| Hold buffers | under 10% of cell area | 3.57% | make targets, r06 |
| SLVT share | 25% of cells at most | 10.56% | make targets, r06 |
| Static IR drop | 3% per rail | 4.85% VDD, 4.40% VSS (missed, estimate) | sign-off ir, r07 |
| DRC and LVS | clean | clean | sign-off drc, lvs, r07 |
| Router markers | none | 4 (missed) | sign-off routing, r07 |
| Power on the workload | - | 134.1 mW (estimate) | sign-off power, r07 |
| Starting utilization over the L | 53% | 52.9% | r03 |
| Cell count | about 50,000 (estimate) | 118,794 synthesized, 137,251 placed | sign-off size, placement, r07 |
| Placed netlist against the RTL | proved equal | equal, 86 s | r04 |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | sign-off mutants, r07 |
| Line and branch coverage | 90% | 98.7% lines, 96.8% branches | sign-off coverage, r07 |

The cell count is 2.4 times the planned estimate because the multipliers that
the stated rates need make up about half of the datapath; the specification
(section 10.1) derives the outline from the real count.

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
| `tools/` | the tool layer: synthesis script, make include, versions (see `tools/README.rst`) |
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
| `make signoff` | every stage to GDS, then the whole sign-off run |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/views` |
| `make own-checks` | scan-shift simulation, four-state reset check, clock and cell-share targets |
| `make ci` | the checks above |

`build/` may be a link to a folder outside the checkout. The tools needed are
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, Python 3 with pytest and numpy, and
the machine's `signoff` command, which is the project's sign-off: only its
verdict SIGNOFF PASS counts as signed off.
