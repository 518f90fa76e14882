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

The picture shows the routed block of run 32 (1,615.95 x 1,077.30 um): the
column of four two-port SRAMs on the west side, the phase store in the
south-east corner, and the keep-out for the die's process and temperature
monitor in the north-east corner, crossed only by the TopMetal1 supply
straps.

## Status

The design is **signed off** as release 1.1. The closing run, run 32
(`runs/021-release-1.1-build.rst`), built commit 5fec55d in a fresh clone
with an empty build folder through every stage and the ECO stage, and
`signoff` gave **SIGNOFF PASS**: 28 checks passed, among them setup and hold
in both modes at every corner, clocks, slew and capacitance, DRC and routing
with no marker, LVS, antennas, equivalence, gate-level simulation,
crossings, power and static drop, and the locked goal on the die area.
Nothing is open. The project's own checks (floorplan, clocks, GDS layers and
keep-out, scan shift on the final netlist, four-state reset) passed. Capture
mode is not a signed-off mode.

## Releases

Each release is named by its commit. The following table lists them.

| Release | Release commit | Design built | Closing run | Verdict |
|---|---|---|---|---|
| 1.0 | c20d8bb | 7c53ea6 | run 28 (`runs/016-clean-builds.rst`) | SIGNOFF PASS, release bars passed at c20d8bb (`runs/018-release.rst`) |
| 1.1 | 254f7cf | 5fec55d | run 32 (`runs/021-release-1.1-build.rst`) | SIGNOFF PASS, release bars passed at 254f7cf (`runs/022-release-1.1.rst`) |

Release 1.1 keeps the block's function and ports. Its clock trees are built
by the project's own scripts instead of the stock tree builder: each clock
gate is copied for every group of at most eight registers and drives them
alone or through one leaf buffer, every buffer is the smallest for its load,
and balance delay goes as high in the tree as the branches allow
(`runs/019-clock-baseline.rst`, `runs/020-clock-tree-rebuild.rst`). The
output FIFO has six entries instead of seven, since a proof of the whole
block shows that it never holds more than six words. Release 1.0 stays
buildable from commit c20d8bb. The following table gives the figures that
changed, each from sign-off of the release's closing run.

| Figure | Release 1.0 (run 28) | Release 1.1 (run 32) | Release 1.1 target |
|---|---|---|---|
| Clock network power, workload | 25.5 mW | 9.35 mW | at most 15.0 mW |
| Block power, workload | 62.7 mW | 46.6 mW | at most 54 mW |
| `clk_core` mean insertion, slow corner | 2.327 ns | 1.682 ns | at most 1.8 ns |
| Setup, slow corner | +0.246 ns | +0.194 ns | at least +0.10 ns |
| Hold, fast corner, both modes | +0.029 ns | +0.030 ns | at least 0 |
| Clock-pin slew, typical corner | 39.0 ps | 104.1 ps | at most 150 ps |
| Port skew | 0.10 ns | 0.19 ns | 3% of the period or 500 ps |
| Standard-cell area | 627,730 um2 | 580,456 um2 | |
| Registers | 3,176 | 3,113 | |

`doc/release.rst` lists what is handed over, what changed in 1.1 and why,
how each view is built, the assumptions that the chip must meet and what was
not run.

The RTL was frozen for release 1.0, and the outline was derived from the
frozen netlist at 54% starting utilization (1,615.95 x 1,077.30 um, section
"Floorplan" of `doc/plan.rst`) and is held in `flow/outline.mk`. Two RTL
changes were made after the freeze, each with its reason: a clear written
together with an apply acts at the same start flag as the new settings
(release 1.0, section "RTL freeze" of `doc/plan.rst`), and the output FIFO
holds six entries (release 1.1). The outline was kept.

## Targets

The following table gives each target of the specification against the
figure of the closing run, run 32: `make signoff SIGNOFF_ARGS=--record` in a
fresh clone of commit 5fec55d with an empty build folder. Its sign-off
figures are recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` 7.407 ns | slow corner, 5% OCV, 0.22 ns uncertainty, slack at least 0 | +0.194 ns | sign-off, run 32 |
| Hold, functional | slow and fast corners, 0.05 ns uncertainty | +0.063 ns slow, +0.030 ns fast | sign-off, run 32 |
| Hold, scan shift | 40 ns on `clk_cfg` | +0.063 ns slow, +0.030 ns fast | sign-off, run 32 |
| Port skew | 3% of the period or 500 ps of the mean | 0.19 ns | sign-off, run 32 |
| Throughput | one bin pair per cycle, 512 cycles a sweep | 512 cycles a sweep | bench `test=workload`, sign-off run 32 |
| Latency | at most 30 cycles | 21 cycles | bench `test=workload`, sign-off run 32 |
| Size | about 31,000 cells | 34,347 logic cells, 43,678 with synthesis buffers, 12 iterations | sign-off, run 32 |
| Starting utilization | 54%, core less keep-out | 54.06% at the outline of the frozen netlist | `flow/outline.mk` |
| Die area | at most 1,740,863 um2 (locked goal) | 1,740,862.9 um2 (1,615.95 x 1,077.30 um) | sign-off, run 32 |
| Placed utilization | (sign-off's figure, whole core) | 60.3% | sign-off, run 32 |
| Macro area | five SRAMs, at least 434,000 um2 | 434,555 um2 | sign-off, run 32 |
| Keep-out | H/5 square, north-east, no cells, no Metal1 to Metal5 | 215.46 um square, nothing inside | `make check-floorplan`, `make check-gds`, run 32 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | no wire above Metal5, none on TopMetal2 | sign-off routing figures, `make check-gds`, run 32 |
| Static IR drop | 3% per rail | 0.10% (1.21 mV) at 46.6 mW, with the assumed TopMetal2 feed grid | sign-off, run 32 |
| Clock-pin slew | 150 ps at the typical corner | 104.1 ps | sign-off, run 32 |
| Slew and capacitance | Liberty and SDC limits | met | sign-off, run 32 |
| DRC, routing | clean | no marker | sign-off, run 32 |
| LVS, antennas | clean | pass, pass | sign-off, run 32 |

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
