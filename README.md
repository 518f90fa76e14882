# Avocet-PDM

Avocet-PDM is the polarization-diversity phase demodulator of a fiber
acoustic sensing interrogator, hardened as an IHP SG13G2 macro for 135 MHz.
It takes the range spectra of two polarization-diverse detector channels, one
bin pair per cycle, multiplies each bin by the conjugate of the same bin of
the previous sweep, sums both channels over segments of 4, 8 or 16 bins,
takes the angle of each segment sum by CORDIC and adds it to the segment's
running phase. Four two-port SRAMs hold the previous sweep and one
single-port SRAM holds the running phases. A register port on its own clock
sets the segment length, the shifts and the fade threshold.

![Routed block](runs/routed.png)

The picture shows the routed block of run 28 (1,615.95 x 1,077.30 um): the
column of four two-port SRAMs on the west side, the phase store in the
south-east corner, and the keep-out for the die's process and temperature
monitor in the north-east corner, crossed only by the TopMetal1 supply
straps.

## Status

The design is **signed off**. The closing run, run 28
(`runs/016-clean-builds.rst`), built commit 7c53ea6 in a fresh clone with an
empty build folder through every stage and the ECO stage, and `signoff` gave
**SIGNOFF PASS**: 28
checks passed, among them setup and hold in both modes at every corner,
clocks, slew and capacitance, DRC and routing with no marker, LVS, antennas,
equivalence, gate-level simulation, crossings, power and static drop, and
the locked goal on the die area. Nothing is open, and `signoff/pending` no
longer exists. The project's own checks (floorplan, clocks, GDS layers and
keep-out, scan shift on the final netlist, four-state reset) passed. The
hand-off views of run 28 passed `make views-check`. Capture mode is not a
signed-off mode.

The last timing miss, setup on a Y multiplier path in run 23, came from wire
estimates that read the long Metal5 nets a third light and from an ECO
extraction read without sign-off's corner scaling
(`runs/015-correlation.rst`). The flow now estimates with wire figures
fitted to sign-off's extraction, and the ECO stage repairs on an extraction
read as sign-off reads it.

## Release

Release 1.0 is the commit that first carries this section, tagged `v1.0`.
Its design, flow and constraints are those of commit 7c53ea6, built and
signed off as run 28 (SIGNOFF PASS), and the commits after 7c53ea6 add only
documents, run records and the picture. Sign-off with its release bars
(`signoff run signoff/pdm.toml --release`) at commit c20d8bb on run 28's
build gave **SIGNOFF PASS** with 29 checks and no open item
(`runs/018-release.rst`). `doc/release.rst` lists what is handed over, how
each view is built, the assumptions that the chip must meet and what was
not run.

The RTL is frozen. The outline was derived from the frozen netlist at 54%
starting utilization (1,615.95 x 1,077.30 um, section "Floorplan" of
`doc/plan.rst`) and is held in `flow/outline.mk`. One RTL change was made
after the freeze, for a failing testbench case: a clear written together
with an apply now acts at the same start flag as the new settings (section
"RTL freeze" of `doc/plan.rst`).

## Targets

The following table gives each target of the specification against the
figure of the closing run, run 28: `make signoff SIGNOFF_ARGS=--record` in a
fresh clone of commit 7c53ea6 with an empty build folder. Its sign-off
figures are recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` 7.407 ns | slow corner, 5% OCV, 0.22 ns uncertainty, slack at least 0 | +0.246 ns | sign-off, run 28 |
| Hold, functional | slow and fast corners, 0.05 ns uncertainty | +0.116 ns slow, +0.029 ns fast | sign-off, run 28 |
| Hold, scan shift | 40 ns on `clk_cfg` | +0.116 ns slow, +0.029 ns fast | sign-off, run 28 |
| Port skew | 3% of the period or 500 ps of the mean | 0.10 ns | sign-off, run 28 |
| Throughput | one bin pair per cycle, 512 cycles a sweep | 512 cycles a sweep | bench `test=workload`, sign-off run 28 |
| Latency | at most 30 cycles | 21 cycles | bench `test=workload`, sign-off run 28 |
| Size | about 31,000 cells | 34,387 logic cells, 43,612 with synthesis buffers, 12 iterations | sign-off, run 28 |
| Starting utilization | 54%, core less keep-out | 54.06% at the outline of the frozen netlist | `flow/outline.mk` |
| Die area | at most 1,740,863 um2 (locked goal) | 1,740,862.9 um2 (1,615.95 x 1,077.30 um) | sign-off, run 28 |
| Placed utilization | (sign-off's figure, whole core) | 63.1% | sign-off, run 28 |
| Macro area | five SRAMs, at least 434,000 um2 | 434,555 um2 | sign-off, run 28 |
| Keep-out | H/5 square, north-east, no cells, no Metal1 to Metal5 | 215.46 um square, nothing inside | `make check-floorplan`, `make check-gds`, run 28 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | no wire above Metal5, none on TopMetal2 | sign-off routing figures, `make check-gds`, run 28 |
| Static IR drop | 3% per rail | 0.17% (2.09 mV) at 62.7 mW, with the assumed TopMetal2 feed grid | sign-off, run 28 |
| Clock-pin slew | 150 ps at the typical corner | 39.0 ps | sign-off, run 28 |
| Slew and capacitance | Liberty and SDC limits | met | sign-off, run 28 |
| DRC, routing | clean | no marker | sign-off, run 28 |
| LVS, antennas | clean | pass, pass | sign-off, run 28 |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `pdm` |
| model/ | bit-exact reference model |
| tb/ | self-checking top-level testbench |
| formal/ | SBY proofs and their planted faults |
| flow/ | ORFS configuration, Tcl hooks and constraints by mode |
| signoff/ | sign-off configuration, locked limits, open items |
| scripts/ | own checks and the CI driver |
| doc/ | specification, interface, flow, verification, review findings |
| runs/ | run table, run records and layout pictures |

## Tools

The build needs the machine's tools: Yosys with its built-in slang front end,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), the IHP SG13G2 PDK
(`PDK_ROOT`), Verilator 5, Icarus Verilog, SBY with z3, KLayout, and the
`signoff` command, which is the project's sign-off. Only its SIGNOFF PASS
counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks; `.ci/run` calls it |
| `make lint` | Verilator lint of the RTL |
| `make bench` | testbench runs on the RTL |
| `make formal`, `make formal-faults` | SBY proofs, and each proof failing on its planted fault |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make synth`, `make gpl`, `make place` | the flow to synthesis, global and detailed placement in build/pdm |
| `make cts`, `make grt`, `make route`, `make final`, `make eco` | clock tree, global and detailed routing, GDS, ECO stage |
| `make signoff` | every stage from a clean checkout through the ECO stage, then `signoff run signoff/pdm.toml` and the project's own checks |
| `make check-floorplan`, `make check-clocks`, `make check-gds`, `make scan-shift` | own checks of the floorplan, clock trees, GDS layers and scan chains |
| `make views` | hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF by corner, SDC by mode) in build/views |
| `make views-check` | reads the views back as the chip would and fails on a bad one |
| `make picture` | `runs/routed.png` from the final GDS |
| `make signoff SIGNOFF_ARGS=--record` | as `make signoff`, writing the figures to `runs/signoff.csv` |
| `make function` | sign-off of lock, design, bench, coverage and mutants |
| `make early` | sign-off of the constraints on the placed design |

The test command is `make ci`. It runs the lint, the functional sign-off
checks (lock, design, bench, coverage, mutants), the proofs and their faults,
the four-state check, the flow through detailed placement with its checks,
sign-off's early check on the placed design, the floorplan check and the scan
shift simulation, and ends with a line `ci: N passed, N failed`. It took
about 10 minutes on this machine.
