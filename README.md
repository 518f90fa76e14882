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

The picture shows the routed block of run 23 (1,615.95 x 1,077.30 um). It
shows the column of four two-port SRAMs on the west side, the phase store in
the south-east corner, and the keep-out for the die's process and
temperature monitor in the north-east corner, crossed only by the TopMetal1
supply straps.

## Status

The design is **not signed off**. The latest full run of `signoff` on the
routed block (run 23, `runs/014-eco-rounds.rst`) passed 27 checks, among
them hold in both modes, clocks, slew and capacitance, DRC and routing with
no marker, LVS, antennas, equivalence, gate-level simulation, crossings,
power and static drop. One miss remains, listed with its figure and cause in
`signoff/pending`: setup at the slow corner misses by 0.223 ns on two
endpoints of one Y multiplier path. Four ECO rounds on the same placement
read it between -0.44 ns and -0.148 ns (run 22, the best) while the flow's
own estimates called it met. The project's own checks (floorplan, clocks, GDS layers
and keep-out, scan shift on the final netlist, four-state reset) passed.
Capture mode is not a signed-off mode.

The RTL is frozen. The outline was derived from the frozen netlist at 54%
starting utilization (1,615.95 x 1,077.30 um, section "Floorplan" of
`doc/plan.rst`) and is held in `flow/outline.mk`. From here on an RTL change
needs a reason from a report, a review or a failing test, and its commit
names that reason.

## Targets

The following table gives each target of the specification against the
latest measured figure and the run that produced it. The sign-off figures
are those of run 23, built from the RTL of commit a316125 and the flow of
commit 35f1715, and recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` 7.407 ns | slow corner, 5% OCV, 0.22 ns uncertainty, slack at least 0 | -0.223 ns (2 of 6,929 endpoints); -0.148 ns in run 23 | sign-off, run 23 |
| Hold, functional | slow and fast corners, 0.05 ns uncertainty | +0.096 ns slow, +0.006 ns fast | sign-off, run 23 |
| Hold, scan shift | 40 ns on `clk_cfg` | +0.075 ns slow, +0.006 ns fast | sign-off, run 23 |
| Port skew, scan shift | 3% of 40 ns | 0.20 ns | sign-off, run 23 |
| Throughput | one bin pair per cycle, 512 cycles a sweep | 512 cycles a sweep | bench `test=workload`, sign-off run 23 |
| Latency | at most 30 cycles | 21 cycles | bench `test=workload`, sign-off run 23 |
| Size | about 31,000 cells | 34,656 logic cells, 43,964 with synthesis buffers, 12 iterations | sign-off, run 23 |
| Starting utilization | 54%, core less keep-out | 54.06% at the outline of the frozen netlist | `flow/outline.mk` |
| Placed utilization | (sign-off's figure, whole core) | 63.9% | sign-off, run 23 |
| Macro area | five SRAMs, at least 434,000 um2 | 434,555 um2 | sign-off, run 23 |
| Keep-out | H/5 square, north-east, no cells, no Metal1 to Metal5 | 215.46 um square, nothing inside | `make check-floorplan`, `make check-gds`, run 23 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | no wire above Metal5, none on TopMetal2 | sign-off routing figures, `make check-gds`, run 23 |
| Static IR drop | 3% per rail | 0.13% (1.5 mV) at 65.6 mW, with the assumed TopMetal2 feed grid | sign-off, run 23 |
| Clock-pin slew | 150 ps at the typical corner | 50.3 ps | sign-off, run 23 |
| Slew and capacitance | Liberty and SDC limits | met | sign-off, run 23 |
| DRC, routing | clean | no marker | sign-off, run 23 |
| LVS, antennas | clean | pass, pass | sign-off, run 23 |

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
| `make views` | hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode) in build/views |
| `make picture` | `runs/routed.png` from the final GDS |
| `make signoff SIGNOFF_ARGS=--record` | as `make signoff`, writing the figures to `runs/signoff.csv` |
| `make function` | sign-off of lock, design, bench, coverage and mutants |
| `make early` | sign-off of the constraints on the placed design |

The test command is `make ci`. It runs the lint, the functional sign-off
checks (lock, design, bench, coverage, mutants), the proofs and their faults,
the four-state check, the flow through detailed placement with its checks,
sign-off's early check on the placed design, the floorplan check and the scan
shift simulation, and ends with a line `ci: N passed, N failed`. It took
about 12 minutes on this machine.
