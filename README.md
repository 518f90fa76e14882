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

The picture shows the routed block of release 1.4 (run 51, 1,615.95 x
1,077.30 um): the column of four two-port SRAMs on the west side, the phase
store in the south-east corner, and the keep-out for the die's process and
temperature monitor in the north-east corner, crossed only by the TopMetal1
supply straps. The orange boxes are the 72 groups of spare cells, and the
blue marks in groups g01 and g02 on the south edge are the twelve spares
that the ID register of release 1.4 uses.

## Status

The design is **signed off** as release 1.4, commit 7cea398. Release
1.4 is release 1.3's layout with a read-only identification register, ID at
address 0x6 of the register port (0x000A1301), made in the metal and via
layers alone from twelve spare gates. Every cell, fill cell, pin and the
outline, and the layers from TopVia1 up, are those of release 1.3, whose
RTL, constraints, flow and locked bench are unchanged. The closing run, run
51 (`runs/030-release-1.4-build.rst`), built commit 87b7d73 in a fresh
clone with an empty build folder: release 1.3 through every stage and the
ECO stage, with a final database byte-identical to run 45's, then the metal
change. `signoff` gave **SIGNOFF PASS** for both, release 1.3 with
`signoff/pdm.toml` and release 1.4 with its own configuration
`eco/pdm_metal.toml` (function on the patched copy, equivalence with the
resynthesized patched RTL, the frozen comparison with release 1.3's final
database, timing, layout, decks, power and static drop, and the release's
targets as goals). Nothing is open. The project's own checks passed on both:
floorplan, clocks, GDS layers and keep-out, spares, scan shift on each final
netlist, four-state reset on each RTL, and the timing of both modes at
three corners on revision 0.1.4 on each release's own extraction, which
`signoff` does not read. Capture mode is not a signed-off mode.

## Releases

Each release is named by its commit. The following table lists them.

| Release | Release commit | Design built | Closing run | Verdict |
|---|---|---|---|---|
| 1.0 | c20d8bb | 7c53ea6 | run 28 (`runs/016-clean-builds.rst`) | SIGNOFF PASS, release bars passed at c20d8bb (`runs/018-release.rst`) |
| 1.1 | 254f7cf | 5fec55d | run 32 (`runs/021-release-1.1-build.rst`) | SIGNOFF PASS, release bars passed at 254f7cf (`runs/022-release-1.1.rst`) |
| 1.2 | e999f51 | e29ffb2 | run 38 (`runs/025-release-1.2-build.rst`) | SIGNOFF PASS, timing on 0.1.4 passed, release bars passed at e999f51 (`runs/025-release-1.2-build.rst`, section 6) |
| 1.3 | 6295478 | f5a5de3 | run 45 (`runs/027-release-1.3-build.rst`) | SIGNOFF PASS, timing on 0.1.4 passed, release bars passed at 6295478 (sections 5 and 6 of that record, run 47 a clean build of 6295478) |
| 1.4 | 7cea398 | 87b7d73 | run 51 (`runs/030-release-1.4-build.rst`) | SIGNOFF PASS for release 1.4 (`eco/pdm_metal.toml`) and release 1.3 (`signoff/pdm.toml`), timing on 0.1.4 passed on both, release bars passed at 7cea398 with each configuration (sections 5 and 6 of that record, run 52 a clean build of 7cea398) |

Release 1.4 changes the metal and via layers Metal1 to Metal5 and Via1 to
Via4 of release 1.3 and keeps every other mask (`make metal-mask-diff`). A
read of 0x6 returns zero on release 1.3 and 0x000A1301 on release 1.4:
block code 0x000A, base-layer release 0x13 and metal revision 1 (section
"Identification" of `doc/interface.rst`). The change is written by function
in `eco/id.change`: for each ID bit that is 1, the read data register's D
input becomes D OR `read_id`, where `read_id = cfg_req && !cfg_ack_q &&
!cfg_we && cfg_addr == 6` is decoded from existing nets. It takes twelve
spares of groups g01 and g02 (an `and2`, a `nand2` and a `nor2` of g02 and
an `and2` of g01 for the decode, and six ORs built from `or2`, `mux2`,
`nor2` and `aoi21` spares with inverters). The RTL and test changes are
patches in `eco/` that `make` applies to a copy in the build folder. The
following table gives both releases from run 51: sign-off's figures on
0.1.3 and the project's timing on 0.1.4 with each release's own extraction.

| Figure | Release 1.3 | Release 1.4 | Release 1.4 target |
|---|---|---|---|
| Setup, slow corner, 0.1.3 | +0.354 ns | +0.354 ns | at least +0.10 ns |
| Setup, slow corner, 0.1.4 | +0.141 ns | +0.141 ns | at least 0 |
| Hold, slow/typical/fast, both modes, 0.1.3 | +0.221/+0.137/+0.066 ns | +0.221/+0.138/+0.066 ns | at least 0 |
| Hold, slow/typical/fast, both modes, 0.1.4 | +0.196/+0.111/+0.045 ns | +0.196/+0.112/+0.045 ns | at least 0 |
| Clock network power, workload | 9.99 mW | 9.99 mW | at most 15.0 mW |
| Block power, workload | 47.65 mW | 47.65 mW | at most 54 mW |
| Cells added, removed, resized, moved | | 0, 0, 0, 0 | 0 |
| Nets rerouted (sign-off's count) | | 36 | |
| Spares used | none | 12 gates (g01, g02) | |
| Spares left | 1,296 | 1,284, of which 924 gates | |
| Logic cells beyond 150 um of a complete group | 0 (worst 137.7 um) | 457 (worst 249.2 um), reported | |
| ID read at 0x6 | 0 | 0x000A1301, on the RTL and the final netlist | |

`doc/release.rst` lists what is handed over, what changed in 1.4 and why,
how each view is built, the assumptions that the chip must meet and what was
not run. Releases 1.0, 1.1, 1.2 and 1.3 stay buildable from their commits.

## Metal-only changes

A logic change after the base masks are made is written as a change file in
`eco/`: the spares that it takes, the nets that it creates, and the pins
that it disconnects and connects. `make metal-eco CHANGE=eco/NAME.change`
applies it to a copy of the final database of the ECO stage in a separate
flow variant and build folder (`build/metal`), without creating, deleting,
moving or resizing any cell, routes the touched nets, and writes the
database, netlist, DEF, SPEF and GDS there. `make spare-find X=.. Y=.. N=..`
lists the N nearest free spares of each kind to a location in um. Release
1.4's change is `eco/id.change`, and `make metal-release` builds and signs
it off: the patched copy of the RTL and bench (`make metal-source`), its
synthesis as the equivalence reference (`make metal-synth`), the change
(`make metal-build`), `signoff run eco/pdm_metal.toml`, and the project's
checks on the result, the spare checks reading the change. The rehearsal
on release 1.3, two inverter pairs from spares, is recorded in
`runs/028-metal-eco-rehearsal.rst` and is signed off with `make
metal-signoff` on `eco/rehearsal.toml`.

## Design freeze

The RTL was frozen for release 1.0, and the outline was derived from the
frozen netlist at 54% starting utilization (1,615.95 x 1,077.30 um, section
"Floorplan" of `doc/plan.rst`) and is held in `flow/outline.mk`. Two RTL
changes were made after the freeze, each with its reason: a clear written
together with an apply acts at the same start flag as the new settings
(release 1.0, section "RTL freeze" of `doc/plan.rst`), and the output FIFO
holds six entries (release 1.1). Releases 1.2 and 1.3 change no RTL.
Release 1.4's RTL change, the ID register, is a patch in `eco/` applied to a
copy, and its layout is made in metal. The outline was kept.

## Targets

The following table gives each target of the specification against the
figure of release 1.4 in the closing run, run 51: `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit 87b7d73 with an empty
build folder. Its sign-off figures for both releases are recorded in
`runs/signoff.csv`. Sign-off times the cells with revision 0.1.3. The
figures on revision 0.1.4 are the project's own (`make metal-timing-rev`,
run 51). Release 1.3's figures in the same run are those of run 45 except
where a cell says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` 7.407 ns | slow corner, 5% OCV, 0.22 ns uncertainty, slack at least 0 | +0.354 ns on 0.1.3, +0.141 ns on 0.1.4 | sign-off, `make metal-timing-rev`, run 51 |
| Hold, functional | every corner, 0.05 ns uncertainty | +0.221, +0.138, +0.066 ns on 0.1.3 and +0.196, +0.112, +0.048 ns on 0.1.4 (slow, typical, fast) | sign-off, `make metal-timing-rev`, run 51 |
| Hold, scan shift | 40 ns on `clk_cfg` | +0.221, +0.138, +0.066 ns on 0.1.3 and +0.196, +0.117, +0.045 ns on 0.1.4 (slow, typical, fast) | sign-off, `make metal-timing-rev`, run 51 |
| Port budgets | 3.3, 3.7 and 8.0 ns against the mean arrival | met on both revisions | sign-off, `make metal-timing-rev`, run 51 |
| Port skew | 3% of the period or 500 ps of the mean | 0.173 ns on 0.1.3, 0.173 ns on 0.1.4 | sign-off, `make metal-timing-rev`, run 51 |
| Throughput | one bin pair per cycle, 512 cycles a sweep | 512 cycles a sweep | bench `test=workload`, sign-off run 51 |
| Latency | at most 30 cycles | 21 cycles | bench `test=workload`, sign-off run 51 |
| Size | about 31,000 cells | 34,347 logic cells in the layout of both releases; the patched copy synthesizes to 34,152, 43,382 with buffers | sign-off, run 51 |
| Starting utilization | 54%, core less keep-out | 54.06% at the outline of the frozen netlist | `flow/outline.mk` |
| Die area | at most 1,740,863 um2 (locked goal) | 1,740,862.9 um2 (1,615.95 x 1,077.30 um) | sign-off, run 51 |
| Placed utilization | (sign-off's figure, whole core) | 61.4%, spares included | sign-off, run 51 |
| Macro area | five SRAMs, at least 434,000 um2 | 434,555 um2 | sign-off, run 51 |
| Keep-out | H/5 square, north-east, no cells, no Metal1 to Metal5 | 215.46 um square, nothing inside | `make check-floorplan`, `make check-gds`, run 51 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | no wire above Metal5, none on TopMetal2 | sign-off routing figures, `make check-gds`, run 51 |
| Static IR drop | 3% per rail | 0.08% (0.96 mV) at 47.7 mW, with the assumed TopMetal2 feed grid | sign-off, run 51 |
| Clock-pin slew | 150 ps at the typical corner | 98.1 ps on 0.1.3, 101.1 ps on 0.1.4 | sign-off, `make metal-timing-rev`, run 51 |
| Slew, capacitance, fanout | Liberty and SDC limits | met on both revisions | sign-off, `make metal-timing-rev`, run 51 |
| DRC, routing | clean | no marker | sign-off, run 51 |
| LVS, antennas | clean | pass, pass | sign-off, run 51 |
| Spare cells | 2 to 3% of the standard-cell area, every logic cell within 150 um of a complete group | 2.76%, worst 137.7 um on release 1.3; on release 1.4 twelve spares used and 457 cells beyond 150 um of a remaining complete group, worst 249.2 um (reported) | `make check-spare-reach`, `make check-spares`, `make metal-spare-reach`, `make metal-check-spares`, run 51 |
| ID register | read-only at 0x6, zero on release 1.3, made in metal | 0x000A1301 on the patched RTL and the metal netlist; 0 cells added, removed, resized or moved | patched bench, sign-off's gatesim, equiv, frozen, run 51 |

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
| `make signoff` | release 1.3: every stage from a clean checkout through the ECO stage, `signoff run signoff/pdm.toml` and the project's own checks; then `make metal-release` for release 1.4 |
| `make metal-release` | release 1.4: patched copy, its synthesis, the metal change, `signoff run eco/pdm_metal.toml` and the project's own checks on the metal variant |
| `make check-floorplan`, `make check-clocks`, `make check-gds`, `make scan-shift` | own checks of the floorplan, clock trees, GDS layers and scan chains |
| `make check-timing-rev` | both modes at three corners on cell Liberty 0.1.4, with sign-off's extraction of the final database |
| `make check-spare-reach`, `make check-spares` | every logic cell within 150 um of a complete spare group; every spare of the record in the final netlist and GDS with its ties |
| `make metal-eco CHANGE=eco/NAME.change` | a metal-only change on spares, applied to a copy of the final database in build/metal |
| `make spare-find X=.. Y=.. N=..`, `make metal-signoff` | the N nearest free spares of each kind; sign-off of the rehearsal against the released database |
| `make metal-timing-rev`, `make metal-check-spares`, `make metal-spare-reach`, `make metal-mask-diff`, `make metal-parser-check` | checks of the metal variant: 0.1.4 timing on its own extraction, spares against record and change, reach of the remaining groups, layers changed against release 1.3, the stage's parser on recorded router stops |
| `make views` | hand-off views of release 1.4 (GDS, LEF, Liberty by cell revision and corner, netlist, SPEF by corner, SDC by mode) in build/metal/views; release 1.3's by `make -f flow/flow.mk -f flow/views.mk views` |
| `make views-check` | reads the views back as the chip would and fails on a bad one |
| `make picture`, `make metal-picture` | the routed block with its spare groups; release 1.4's with the spares that its change uses (`METAL_PICTURE=runs/routed.png METAL_PICTURE_WIDTH=900` for the README) |
| `make signoff SIGNOFF_ARGS=--record` | as `make signoff`, writing the figures to `runs/signoff.csv` |
| `make function` | sign-off of lock, design, bench, coverage and mutants |
| `make early` | sign-off of the constraints on the placed design |

The test command is `make ci`. It runs the lint, the functional sign-off
checks (lock, design, bench, coverage, mutants) of release 1.3 and, on the
patched copy, of release 1.4, the proofs and their faults, the four-state
check of both RTLs, the metal stage's parser check, the flow through
detailed placement with its checks, sign-off's early check on the placed
design, the floorplan check, the scan shift simulation and the spare reach
check, and ends with a line `ci: N passed, N failed`. It took about 10
minutes on this machine, with an empty HOME, beside other runs.
