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

![Placed block](runs/placed.png)

The picture shows the placed block (run 9 of the run records): the SRAM
column on the west side, the phase store in the south-east corner and the
keep-out for the die's process and temperature monitor in the north-east
corner.

## Status

The design is **not signed off**. The RTL, the reference model, the
testbench, the formal proofs, the constraints and the flow through detailed
placement are in place. The clock tree, routing, GDS and the first full
sign-off run are the next step. Open items are listed in `signoff/pending`.

## Targets

The following table gives each target of the specification against the
latest measured figure and the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 7.407 ns, slow corner, 5% OCV, 0.22 ns setup uncertainty | setup WNS +0.10 ns after placement, ideal clocks, 16 iterations | runs/runs.md, run 9 |
| Throughput | one bin pair per cycle, 512 cycles a sweep | 512 cycles a sweep | bench `test=workload` |
| Latency | at most 30 cycles | 21 cycles | bench `test=workload` |
| Size | about 31,000 cells | 33,832 logic cells (42,798 with synthesis buffers) at 12 iterations | runs/007 |
| Starting utilization | 54%, core less keep-out | 54.05% at the outline | run 9 |
| Macro area | 5 SRAMs, at least 434,000 um2 | 434,555 um2 | run 9 |
| Keep-out | H/5 square, north-east, no cells, no Metal1-Metal5 | no cell inside after placement | scripts/check_floorplan.tcl, run 9 |
| Hold | both corners | not repaired yet (before the clock tree) | run 9 |
| Static IR drop | 3% per rail | not run yet | - |
| DRC, LVS, antennas | clean | not run yet | - |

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
| `make bench` | testbench runs on the RTL |
| `make formal` | SBY proofs; `make formal-faults` shows each failing on its fault |
| `make synth`, `make gpl`, `make place` | the flow to synthesis, global and detailed placement in build/pdm |
| `make function` | sign-off of lock, design, bench and mutants |
| `make early` | sign-off of the constraints on the placed design |

The test command is `make ci`. It runs the functional sign-off checks (lock,
design, bench, mutants), the proofs, the flow through detailed placement with
its checks, sign-off's early check on the placed design, and the floorplan
check, and ends with a line `ci: N passed, N failed`.
