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

The picture shows the routed block of run 38 (1,615.95 x 1,077.30 um): the
column of four two-port SRAMs on the west side, the phase store in the
south-east corner, and the keep-out for the die's process and temperature
monitor in the north-east corner, crossed only by the TopMetal1 supply
straps.

## Status

The design is **signed off** as release 1.2, commit e999f51, closed on both
revisions of the SG13G2 standard-cell Liberty: 0.1.3, the flow platform's
copy, which `signoff` reads, and 0.1.4, the PDK's own copy in `libs.ref`,
which the flow repairs against. The closing run, run 38
(`runs/025-release-1.2-build.rst`), built commit e29ffb2 in a fresh clone
with an empty build folder through every stage and the ECO stage, and
`signoff` gave **SIGNOFF PASS**: 28 checks passed, among them setup and hold
in both modes at every corner, clocks, slew and capacitance, DRC and routing
with no marker, LVS, antennas, equivalence, gate-level simulation,
crossings, power and static drop, and the locked goal on the die area.
Nothing is open. The project's own checks passed: floorplan, clocks, GDS
layers and keep-out, scan shift on the final netlist, four-state reset, and
the timing of both modes at three corners on revision 0.1.4
(`make check-timing-rev`), which `signoff` does not read. Capture mode is
not a signed-off mode.

## Releases

Each release is named by its commit. The following table lists them.

| Release | Release commit | Design built | Closing run | Verdict |
|---|---|---|---|---|
| 1.0 | c20d8bb | 7c53ea6 | run 28 (`runs/016-clean-builds.rst`) | SIGNOFF PASS, release bars passed at c20d8bb (`runs/018-release.rst`) |
| 1.1 | 254f7cf | 5fec55d | run 32 (`runs/021-release-1.1-build.rst`) | SIGNOFF PASS, release bars passed at 254f7cf (`runs/022-release-1.1.rst`) |
| 1.2 | e999f51 | e29ffb2 | run 38 (`runs/025-release-1.2-build.rst`) | SIGNOFF PASS, timing on 0.1.4 passed, release bars passed at e999f51 (`runs/025-release-1.2-build.rst`, section 6) |

Release 1.2 keeps the function, ports, outline and clock trees of release
1.1. Revision 0.1.4 gives about 200 input pins a capacitance range around
0.1.3's value, and the timer reads the top of a range in late analysis and
its bottom in early analysis, so 0.1.4 bounds 0.1.3 on both sides
(`runs/023-revision-0.1.4-baseline.rst`). Release 1.1 missed setup on 0.1.4
by 0.031 ns. The flow's slow and fast corners now read 0.1.4, the ECO stage
repairs hold in scan shift too, and runs `repair_design` a second time on
the routes of its own buffers (`runs/024-revision-0.1.4-closure.rst`). The
hand-off Liberty models are written for each revision. Releases 1.0 and 1.1
stay buildable from their commits. The following table gives the figures of
1.1 and 1.2 on both revisions: sign-off's on 0.1.3, and the project's timing
on 0.1.4 with sign-off's extraction, constraints, derates and uncertainties.

| Figure | Release 1.1 (runs 32, 34) | Release 1.2 (run 38) | Release 1.2 target |
|---|---|---|---|
| Setup, slow corner, 0.1.3 | +0.194 ns | +0.298 ns | at least +0.10 ns |
| Setup, slow corner, 0.1.4 | -0.031 ns | +0.176 ns | at least 0 |
| Hold, slow/typical/fast, both modes, 0.1.3 | +0.063/+0.131/+0.030 ns | +0.206/+0.123/+0.057 ns | at least 0 |
| Hold, slow/typical/fast, both modes, 0.1.4 | +0.045/+0.102/+0.005 ns | +0.186/+0.091/+0.033 ns | at least 0 |
| Register port and scan ports, worst hold, 0.1.4 | +0.058 ns (`scan_in`, fast) | +0.033 ns (`cfg_*` inputs, shift, fast) | budgets met |
| Clock-pin slew, typical corner, 0.1.3 / 0.1.4 | 104.1 / 105.7 ps | 106.7 / 108.3 ps | at most 150 ps |
| Slew, capacitance, fanout, 0.1.4 | met | met | Liberty limits |
| `clk_core` mean insertion, slow corner | 1.682 ns | 1.565 ns | at most 1.8 ns |
| Clock network power, workload | 9.35 mW | 9.41 mW | at most 15.0 mW |
| Block power, workload | 46.6 mW | 47.1 mW | at most 54 mW |
| Port skew, 0.1.3 | 0.19 ns | 0.180 ns | 3% of the period or 500 ps |
| Standard-cell area | 580,456 um2 | 584,133 um2 | |

`doc/release.rst` lists what is handed over, what changed in 1.2 and why,
how each view is built, the assumptions that the chip must meet and what was
not run.

The RTL was frozen for release 1.0, and the outline was derived from the
frozen netlist at 54% starting utilization (1,615.95 x 1,077.30 um, section
"Floorplan" of `doc/plan.rst`) and is held in `flow/outline.mk`. Two RTL
changes were made after the freeze, each with its reason: a clear written
together with an apply acts at the same start flag as the new settings
(release 1.0, section "RTL freeze" of `doc/plan.rst`), and the output FIFO
holds six entries (release 1.1). Release 1.2 changes no RTL. The outline was
kept.

## Targets

The following table gives each target of the specification against the
figure of the closing run, run 38: `make signoff SIGNOFF_ARGS=--record` in a
fresh clone of commit e29ffb2 with an empty build folder. Its sign-off
figures are recorded in `runs/signoff.csv`. Sign-off times the cells with
revision 0.1.3. The figures on revision 0.1.4 are the project's own
(`make check-timing-rev`, run 38).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` 7.407 ns | slow corner, 5% OCV, 0.22 ns uncertainty, slack at least 0 | +0.298 ns on 0.1.3, +0.176 ns on 0.1.4 | sign-off, `make check-timing-rev`, run 38 |
| Hold, functional | every corner, 0.05 ns uncertainty | +0.206, +0.132, +0.059 ns on 0.1.3 and +0.186, +0.114, +0.039 ns on 0.1.4 (slow, typical, fast) | sign-off, `make check-timing-rev`, run 38 |
| Hold, scan shift | 40 ns on `clk_cfg` | +0.206, +0.123, +0.057 ns on 0.1.3 and +0.186, +0.091, +0.033 ns on 0.1.4 (slow, typical, fast) | sign-off, `make check-timing-rev`, run 38 |
| Port budgets | 3.3, 3.7 and 8.0 ns against the mean arrival | met on both revisions | sign-off, `make check-timing-rev`, run 38 |
| Port skew | 3% of the period or 500 ps of the mean | 0.18 ns on both revisions | sign-off, `make check-timing-rev`, run 38 |
| Throughput | one bin pair per cycle, 512 cycles a sweep | 512 cycles a sweep | bench `test=workload`, sign-off run 38 |
| Latency | at most 30 cycles | 21 cycles | bench `test=workload`, sign-off run 38 |
| Size | about 31,000 cells | 34,347 logic cells, 43,678 with synthesis buffers, 12 iterations | sign-off, run 38 |
| Starting utilization | 54%, core less keep-out | 54.06% at the outline of the frozen netlist | `flow/outline.mk` |
| Die area | at most 1,740,863 um2 (locked goal) | 1,740,862.9 um2 (1,615.95 x 1,077.30 um) | sign-off, run 38 |
| Placed utilization | (sign-off's figure, whole core) | 60.5% | sign-off, run 38 |
| Macro area | five SRAMs, at least 434,000 um2 | 434,555 um2 | sign-off, run 38 |
| Keep-out | H/5 square, north-east, no cells, no Metal1 to Metal5 | 215.46 um square, nothing inside | `make check-floorplan`, `make check-gds`, run 38 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | no wire above Metal5, none on TopMetal2 | sign-off routing figures, `make check-gds`, run 38 |
| Static IR drop | 3% per rail | 0.06% (0.72 mV) at 47.1 mW, with the assumed TopMetal2 feed grid | sign-off, run 38 |
| Clock-pin slew | 150 ps at the typical corner | 106.7 ps on 0.1.3, 108.3 ps on 0.1.4 | sign-off, `make check-timing-rev`, run 38 |
| Slew, capacitance, fanout | Liberty and SDC limits | met on both revisions | sign-off, `make check-timing-rev`, run 38 |
| DRC, routing | clean | no marker | sign-off, run 38 |
| LVS, antennas | clean | pass, pass | sign-off, run 38 |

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
counts as signed off. The flow reads the PDK's standard-cell Liberty
(`libs.ref`, revision 0.1.4), while `signoff` reads the flow platform's copy
(revision 0.1.3). The timing on 0.1.4, `make check-timing-rev`, is the
project's own analysis and not one of sign-off's checks.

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
| `make check-timing-rev` | both modes at three corners on cell Liberty 0.1.4, with sign-off's extraction of the final database |
| `make views` | hand-off views (GDS, LEF, Liberty by cell revision and corner, netlist, SPEF by corner, SDC by mode) in build/views |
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
about 14 minutes on this machine, with an empty HOME, beside a full build.
