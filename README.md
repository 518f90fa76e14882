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

The picture shows the routed block of run 45 (1,615.95 x 1,077.30 um): the
column of four two-port SRAMs on the west side, the phase store in the
south-east corner, and the keep-out for the die's process and temperature
monitor in the north-east corner, crossed only by the TopMetal1 supply
straps. The orange boxes are the 72 groups of spare cells.

## Status

The design is **signed off** as release 1.3, commit 6295478, closed on both
revisions of the SG13G2 standard-cell Liberty: 0.1.3, the flow platform's
copy, which `signoff` reads, and 0.1.4, the PDK's own copy in `libs.ref`,
which the flow repairs against. Release 1.3 adds 72 groups of spare cells
for metal-only changes and a metal-only ECO stage that uses them. The
closing run, run 45 (`runs/027-release-1.3-build.rst`), built commit f5a5de3
in a fresh clone with an empty build folder through every stage and the ECO
stage, and `signoff` gave **SIGNOFF PASS**: 28 checks passed, among them
setup and hold in both modes at every corner, clocks, slew and capacitance,
DRC and routing with no marker, LVS, antennas, equivalence, gate-level
simulation, crossings, power and static drop, and the locked goal on the die
area. Nothing is open. The project's own checks passed: floorplan, clocks,
GDS layers and keep-out, spare reach, spares in the netlist and GDS, scan
shift on the final netlist, four-state reset, and the timing of both modes
at three corners on revision 0.1.4 (`make check-timing-rev`), which
`signoff` does not read. Capture mode is not a signed-off mode.

## Releases

Each release is named by its commit. The following table lists them.

| Release | Release commit | Design built | Closing run | Verdict |
|---|---|---|---|---|
| 1.0 | c20d8bb | 7c53ea6 | run 28 (`runs/016-clean-builds.rst`) | SIGNOFF PASS, release bars passed at c20d8bb (`runs/018-release.rst`) |
| 1.1 | 254f7cf | 5fec55d | run 32 (`runs/021-release-1.1-build.rst`) | SIGNOFF PASS, release bars passed at 254f7cf (`runs/022-release-1.1.rst`) |
| 1.2 | e999f51 | e29ffb2 | run 38 (`runs/025-release-1.2-build.rst`) | SIGNOFF PASS, timing on 0.1.4 passed, release bars passed at e999f51 (`runs/025-release-1.2-build.rst`, section 6) |
| 1.3 | 6295478 | f5a5de3 | run 45 (`runs/027-release-1.3-build.rst`) | SIGNOFF PASS, timing on 0.1.4 passed, release bars passed at 6295478 (sections 5 and 6 of that record, run 47 a clean build of 6295478) |

Release 1.3 keeps the function, ports, outline, SRAM placement and
clock-tree structure of release 1.2. It places 72 groups of spare gates and
flip-flops over the standard-cell area before global placement (section
"Spare cells" of `doc/plan.rst`), each holding two inverters, two buffers,
NAND, NOR, AND, OR, XOR, XNOR, a 2:1 mux, AOI, OAI and a scan flop of the
design's own kind, tied through four tie cells of its own. The spares are
locked from their creation, the gates and tie nets are `dont_touch`, and a
record written at their creation is compared with the database after every
later stage. The spare flops are clocked by the `clk_core` tree and sit on
the `clk_core` scan chains. The ECO stage now aligns the `clk_cfg` tree with
the core tree on the extraction, and its routed rounds read the project's
constraints after the extraction (`doc/release.rst`, section 4). The
following table gives the figures of 1.2 and 1.3 on both revisions:
sign-off's on 0.1.3, and the project's timing on 0.1.4 with sign-off's
extraction, constraints, derates and uncertainties.

| Figure | Release 1.2 (run 38) | Release 1.3 (run 45) | Release 1.3 target |
|---|---|---|---|
| Setup, slow corner, 0.1.3 | +0.298 ns | +0.354 ns | at least +0.10 ns |
| Setup, slow corner, 0.1.4 | +0.176 ns | +0.141 ns | at least 0 |
| Hold, slow/typical/fast, both modes, 0.1.3 | +0.206/+0.123/+0.057 ns | +0.221/+0.137/+0.066 ns | at least 0 |
| Hold, slow/typical/fast, both modes, 0.1.4 | +0.186/+0.091/+0.033 ns | +0.196/+0.111/+0.045 ns | at least 0 |
| Port paths, worst hold, 0.1.4 | +0.033 ns (`cfg_*` inputs, shift, fast) | +0.051 ns (stream inputs, functional, fast) | budgets met |
| Clock-pin slew, typical corner, 0.1.3 / 0.1.4 | 106.7 / 108.3 ps | 98.1 / 101.1 ps | at most 150 ps |
| Slew, capacitance, fanout, 0.1.4 | met | met | Liberty limits |
| `clk_core` mean insertion, slow corner | 1.565 ns | 1.635 ns | at most 1.8 ns |
| `clk_cfg` mean less `clk_core` mean, slow / fast | +0.138 / +0.045 ns | -0.005 / -0.009 ns | |
| Clock network power, workload | 9.41 mW | 9.99 mW | at most 15.0 mW |
| Block power, workload | 47.1 mW | 47.7 mW | at most 54 mW |
| Port skew, 0.1.3 | 0.180 ns | 0.173 ns | 3% of the period or 500 ps |
| Standard-cell area, spares included | 584,133 um2 | 599,006 um2 | |
| Utilization, whole core (sign-off's) | 60.5% | 61.4% | |
| Spare cells | none | 72 groups, 1,296 cells, 16,068 um2 (2.76% of the logic) | 2 to 3% |
| Worst distance of a logic cell to a complete group | | 137.7 um | at most 150 um |

`doc/release.rst` lists what is handed over, what changed in 1.3 and why,
how each view is built, the assumptions that the chip must meet and what was
not run. Releases 1.0, 1.1 and 1.2 stay buildable from their commits.

## Metal-only changes

A logic fix after the base masks are made is written as a change file in
`eco/`: the spares that it takes, the nets that it creates, and the pins
that it disconnects and connects. `make metal-eco CHANGE=eco/NAME.change`
applies it to a copy of the final database of the ECO stage in a separate
flow variant and build folder (`build/metal`), without creating, deleting,
moving or resizing any cell, routes the touched nets, and writes the
database, netlist, DEF, SPEF and GDS there. `make spare-find X=.. Y=..`
names the nearest free spare of each kind to a location in um, and `make
metal-signoff` runs sign-off's frozen comparison, timing, layout and decks
on the result with `eco/rehearsal.toml`. The rehearsal on release 1.3, two
inverter pairs from spares, is recorded in `runs/028-metal-eco-rehearsal.rst`.
It is not a release and is not built by `make signoff`.

## Design freeze

The RTL was frozen for release 1.0, and the outline was derived from the
frozen netlist at 54% starting utilization (1,615.95 x 1,077.30 um, section
"Floorplan" of `doc/plan.rst`) and is held in `flow/outline.mk`. Two RTL
changes were made after the freeze, each with its reason: a clear written
together with an apply acts at the same start flag as the new settings
(release 1.0, section "RTL freeze" of `doc/plan.rst`), and the output FIFO
holds six entries (release 1.1). Releases 1.2 and 1.3 change no RTL. The
outline was kept.

## Targets

The following table gives each target of the specification against the
figure of the closing run, run 45: `make signoff SIGNOFF_ARGS=--record` in a
fresh clone of commit f5a5de3 with an empty build folder. Its sign-off
figures are recorded in `runs/signoff.csv`. Sign-off times the cells with
revision 0.1.3. The figures on revision 0.1.4 are the project's own
(`make check-timing-rev`, run 45).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` 7.407 ns | slow corner, 5% OCV, 0.22 ns uncertainty, slack at least 0 | +0.354 ns on 0.1.3, +0.141 ns on 0.1.4 | sign-off, `make check-timing-rev`, run 45 |
| Hold, functional | every corner, 0.05 ns uncertainty | +0.221, +0.137, +0.066 ns on 0.1.3 and +0.196, +0.111, +0.048 ns on 0.1.4 (slow, typical, fast) | sign-off, `make check-timing-rev`, run 45 |
| Hold, scan shift | 40 ns on `clk_cfg` | +0.221, +0.137, +0.066 ns on 0.1.3 and +0.196, +0.117, +0.045 ns on 0.1.4 (slow, typical, fast) | sign-off, `make check-timing-rev`, run 45 |
| Port budgets | 3.3, 3.7 and 8.0 ns against the mean arrival | met on both revisions | sign-off, `make check-timing-rev`, run 45 |
| Port skew | 3% of the period or 500 ps of the mean | 0.173 ns on 0.1.3, 0.173 ns on 0.1.4 | sign-off, `make check-timing-rev`, run 45 |
| Throughput | one bin pair per cycle, 512 cycles a sweep | 512 cycles a sweep | bench `test=workload`, sign-off run 45 |
| Latency | at most 30 cycles | 21 cycles | bench `test=workload`, sign-off run 45 |
| Size | about 31,000 cells | 34,347 logic cells, 43,678 with synthesis buffers, 12 iterations | sign-off, run 45 |
| Starting utilization | 54%, core less keep-out | 54.06% at the outline of the frozen netlist | `flow/outline.mk` |
| Die area | at most 1,740,863 um2 (locked goal) | 1,740,862.9 um2 (1,615.95 x 1,077.30 um) | sign-off, run 45 |
| Placed utilization | (sign-off's figure, whole core) | 61.4%, spares included | sign-off, run 45 |
| Macro area | five SRAMs, at least 434,000 um2 | 434,555 um2 | sign-off, run 45 |
| Keep-out | H/5 square, north-east, no cells, no Metal1 to Metal5 | 215.46 um square, nothing inside | `make check-floorplan`, `make check-gds`, run 45 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | no wire above Metal5, none on TopMetal2 | sign-off routing figures, `make check-gds`, run 45 |
| Static IR drop | 3% per rail | 0.08% (0.96 mV) at 47.7 mW, with the assumed TopMetal2 feed grid | sign-off, run 45 |
| Clock-pin slew | 150 ps at the typical corner | 98.1 ps on 0.1.3, 101.1 ps on 0.1.4 | sign-off, `make check-timing-rev`, run 45 |
| Slew, capacitance, fanout | Liberty and SDC limits | met on both revisions | sign-off, `make check-timing-rev`, run 45 |
| DRC, routing | clean | no marker | sign-off, run 45 |
| LVS, antennas | clean | pass, pass | sign-off, run 45 |
| Spare cells | 2 to 3% of the standard-cell area, every logic cell within 150 um of a complete group | 2.76%, worst 137.7 um | `make check-spare-reach`, `make check-spares`, run 45 |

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
| `make check-spare-reach`, `make check-spares` | every logic cell within 150 um of a complete spare group; every spare of the record in the final netlist and GDS with its ties |
| `make metal-eco CHANGE=eco/NAME.change` | a metal-only change on spares, applied to a copy of the final database in build/metal |
| `make spare-find X=.. Y=..`, `make metal-signoff` | the nearest free spare of each kind; sign-off of a metal-only change against the released database |
| `make views` | hand-off views (GDS, LEF, Liberty by cell revision and corner, netlist, SPEF by corner, SDC by mode) in build/views |
| `make views-check` | reads the views back as the chip would and fails on a bad one |
| `make picture` | `runs/routed.png` from the final GDS |
| `make signoff SIGNOFF_ARGS=--record` | as `make signoff`, writing the figures to `runs/signoff.csv` |
| `make function` | sign-off of lock, design, bench, coverage and mutants |
| `make early` | sign-off of the constraints on the placed design |

The test command is `make ci`. It runs the lint, the functional sign-off
checks (lock, design, bench, coverage, mutants), the proofs and their faults,
the four-state check, the flow through detailed placement with its checks,
sign-off's early check on the placed design, the floorplan check, the scan
shift simulation and the spare reach check, and ends with a line `ci: N
passed, N failed`. It took about 9 minutes on this machine, with an empty
HOME, beside other runs.
