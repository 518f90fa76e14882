# Avocet-PDM

Avocet-PDM is the polarization-diversity phase demodulator of a fiber
acoustic sensing interrogator, hardened as an IHP SG13G2 macro in two grades:
135 MHz (release 1.4) and 150 MHz (release 2.0), which drops into the same
place on the chip. Release 3.0, a smaller derivative of the 150 MHz grade
whose prior-sweep store uses single-port memories, is implemented and not
yet released. It takes the range spectra of two polarization-diverse
detector channels, one bin pair per cycle, multiplies each bin by the
conjugate of the same bin of the previous sweep, sums both channels over
segments of 4, 8 or 16 bins, takes the angle of each segment sum by CORDIC
and adds it to the segment's running phase. Four two-port SRAMs hold the
previous sweep and one single-port SRAM holds the running phases. A register
port on its own clock sets the segment length, the shifts and the fade
threshold.

![Routed block of release 2.0](runs/routed150.png)

The picture shows the routed block of release 2.0 (run 62,
1,615.95 x 1,077.30 um): the column of four two-port SRAMs on the west side,
the phase store in the south-east corner, and the keep-out for the die's
process and temperature monitor in the north-east corner, crossed only by
the TopMetal1 supply straps. The orange boxes are the 74 groups of spare
cells. Release 1.4's picture, with the spares that its ID register uses, is
`runs/routed.png`.

## Status

The design is **signed off** as release 2.0, commit 8c1b8da, the 150 MHz
grade, and as release 1.4, commit 7cea398, the 135 MHz grade, with the
sign-off command's figures. The project's SRAM power estimate, added for
release 3.0, puts release 2.0's power over its target (below).
Release 2.0 has `clk_core` at 6.666 ns and every other figure of the
specification unchanged, the port budgets included. Its outline, keep-out,
pins and TopMetal1 straps equal release 1.4's LEF view, and its function,
latency (21 cycles) and register map are release 1.4's, with ID reading
0x000A2000. The closing run, run 62
(`runs/033-release-2.0-build.rst`), built commit c5de200 in a fresh
clone with an empty build folder: releases 1.3 and 1.4 as before, with final
databases byte-identical to run 51's, and release 2.0 through every stage and
its ECO stage beside them. `signoff` gave **SIGNOFF PASS** for all three,
release 2.0 with `signoff/pdm150.toml`, release 1.4 with
`eco/pdm_metal.toml` and release 1.3 with `signoff/pdm.toml`. Nothing is open.
The project's own checks passed on all three: floorplan, clocks, GDS layers
and keep-out, spares and their reach, scan shift on each final netlist,
four-state reset on each RTL, the timing of both modes at three corners on
revision 0.1.4 on each release's own extraction, and for release 2.0 the
SRAM clock budget and the comparison with release 1.4's LEF view. Capture
mode is not a signed-off mode.

Releases 1.3, 1.4 and 2.0 rebuilt after the derivative's changes to shared
scripts gave final databases byte-identical to run 64's (run 70,
`runs/034-reference-databases.rst`). Release 3.0 is not signed off. Its
layout of run 69
(`runs/036-derivative-signoff.rst`), built in the working checkout, gave
**SIGNOFF PASS** with `signoff/pdm150sp.toml` and passed every project check
but one, and its closing clean build beside releases 1.3, 1.4 and 2.0 and its
release bars have not been run. The check that fails is the project's own
SRAM power estimate. Sign-off's power analysis weighs the SRAMs' enable
conditions by independent pin probabilities and so counts the store SRAMs'
accesses at about half their weight. With the enable states counted in the
workload, release 3.0 draws 60.11 mW and release 2.0 62.50 mW, both over the
58 mW target that sign-off passes at 56.79 and 53.36 mW. This miss stands in
`signoff/pending` as `sram-power` (a `tool:` row), and it applies to the
released release 2.0 as well. Releases 1.3 and 1.4 have the same two-port
store, and their power was not estimated this way.

## Releases

Each release is named by its commit. The following table lists them.

| Release | Release commit | Design built | Closing run | Verdict |
|---|---|---|---|---|
| 1.0 | c20d8bb | 7c53ea6 | run 28 (`runs/016-clean-builds.rst`) | SIGNOFF PASS, release bars passed at c20d8bb (`runs/018-release.rst`) |
| 1.1 | 254f7cf | 5fec55d | run 32 (`runs/021-release-1.1-build.rst`) | SIGNOFF PASS, release bars passed at 254f7cf (`runs/022-release-1.1.rst`) |
| 1.2 | e999f51 | e29ffb2 | run 38 (`runs/025-release-1.2-build.rst`) | SIGNOFF PASS, timing on 0.1.4 passed, release bars passed at e999f51 (`runs/025-release-1.2-build.rst`, section 6) |
| 1.3 | 6295478 | f5a5de3 | run 45 (`runs/027-release-1.3-build.rst`) | SIGNOFF PASS, timing on 0.1.4 passed, release bars passed at 6295478 (sections 5 and 6 of that record, run 47 a clean build of 6295478) |
| 1.4 | 7cea398 | 87b7d73 | run 51 (`runs/030-release-1.4-build.rst`) | SIGNOFF PASS for release 1.4 (`eco/pdm_metal.toml`) and release 1.3 (`signoff/pdm.toml`), timing on 0.1.4 passed on both, release bars passed at 7cea398 with each configuration (sections 5 and 6 of that record, run 52 a clean build of 7cea398) |
| 2.0 | 8c1b8da | c5de200 | run 62 (`runs/033-release-2.0-build.rst`) | SIGNOFF PASS (`signoff/pdm150.toml`), timing on 0.1.4 passed, releases 1.3 and 1.4 signed off in the same run, release bars passed at 8c1b8da with all three configurations (sections 4 and 5 of that record, run 64 a clean build of 8c1b8da) |

## Release 3.0 beside release 2.0

Release 3.0 keeps release 2.0's function, register map, latency, clocks and
port budgets, with ID reading 0x000A3000. Its store holds bins 2m and 2m+1 in
one word of a single-port 256x64 SRAM per channel: an even bin reads the
word, the odd bin after it writes both halves back, and the odd half waits
at the SRAM pins for its bin. The store departs from the statement of work's
four two-port SRAMs at the chip's request for a smaller block, and releases
1.x and 2.0 keep the statement of work's store. The outline, 1,417.50 x
945.00 um, comes from the derivative's own synthesis at 54% utilization,
with the X SRAM along the north edge, the Y SRAM along the south edge and
the phase store in the south-east corner (`runs/placed150sp.png`,
`runs/routed150sp.png`). The plan's section "Single-port derivative" gives
the schedule, cases and floorplan. The following table gives release 3.0's
figures of run 69 beside release 2.0's of run 62.

| Figure | Release 2.0 | Release 3.0 (run 69) | Release 3.0 target |
|---|---|---|---|
| Setup, slow corner, 0.1.3 / 0.1.4 | +0.337 / +0.165 ns | +0.392 / +0.304 ns | at least 0 |
| Hold, slow/typical/fast, both modes, 0.1.3 | +0.243/+0.136/+0.063 ns | +0.128/+0.083/+0.053 ns | at least 0 |
| Hold, slow/typical/fast, both modes, 0.1.4 | +0.208/+0.110/+0.042 ns | +0.097/+0.063/+0.034 ns | at least 0 |
| Die area | 1,740,863 um2 | 1,339,537.5 um2 | at most 1,480,000 um2 |
| Macro area | 434,555 um2, five SRAMs | 235,849.6 um2, three SRAMs | 235,800 to 236,000 um2 |
| Power, workload, sign-off | 53.36 mW | 56.79 mW | at most 58 mW |
| Power, workload, counted SRAM enable states | 62.50 mW | 60.11 mW | at most 58 mW (not met) |
| Clock network power | 11.42 mW | 9.82 mW | at most 15.0 mW |
| Mean register insertion, slow | 1.717 ns | 1.568 ns | at most 1.8 ns |
| Clock-pin slew, typical | 98.0 ps | 99.5 ps | at most 150 ps |
| Logic cells in the layout | 34,495 | 34,510 | at most 62,000 |
| Static drop | 0.09% | 0.08% | at most 3% |
| Spares | 2.82% of the logic area, worst 129.2 um | 2.41%, worst 127.9 um | 2 to 3%, within 150 um |
| Latency, sweep | 21, 512 cycles | 21, 512 cycles | locked bench |
| ID at 0x6 | 0x000A2000 | 0x000A3000 | RTL and final netlist |

## Release 2.0 beside release 1.4

Release 2.0 is built from release 1.4's RTL with two changes for speed and
the ID register in the RTL, on new base layers with release 1.3's floorplan
and flow. The Booth recoding of the prior values moves from E4 into the E3
bank-mux stage, with one E3 operand copy for each product (192 flops), and
the CORDIC's second-iteration zero test is taken from the first iteration's
operands. The SRAMs are clocked 0.6 ns ahead of the registers, because their
reads are registered at their pins already. No pipeline stage is added. The
paths that called for each change are in the plan's section "150 MHz grade"
and in `runs/031-grade-trial.rst`. The following table gives both grades:
sign-off's figures on 0.1.3 and the project's timing on 0.1.4 on each
release's own extraction, release 1.4's from run 51 and release 2.0's from
run 62.

| Figure | Release 1.4 | Release 2.0 | Release 2.0 target |
|---|---|---|---|
| `clk_core` | 135 MHz, 7.407 ns | 150 MHz, 6.666 ns | 6.666 ns |
| Setup, slow corner, 0.1.3 | +0.354 ns | +0.337 ns | at least 0 |
| Setup, slow corner, 0.1.4 | +0.141 ns | +0.165 ns | at least 0 |
| Hold, slow/typical/fast, both modes, 0.1.3 | +0.221/+0.138/+0.066 ns | +0.243/+0.136/+0.063 ns | at least 0 |
| Hold, slow/typical/fast, both modes, 0.1.4 | +0.196/+0.112/+0.045 ns | +0.208/+0.110/+0.042 ns | at least 0 |
| Latency, throughput | 21 cycles, 512 cycles a sweep | 21 cycles, 512 cycles a sweep | locked bench |
| Block power, workload | 47.65 mW | 53.36 mW | at most 58 mW |
| Clock network power, workload | 9.99 mW | 11.42 mW | at most 15.0 mW |
| Mean register insertion, slow | 1.635 ns | 1.717 ns | at most 1.8 ns |
| Logic cells in the layout | 34,347 | 34,495 | at most 62,000 |
| Spares | 1,284 left (12 used) | 1,332 cells in 74 groups, 2.82% of the logic area | 2 to 3% of the cell area |
| ID read at 0x6 | 0x000A1301 | 0x000A2000 | RTL and final netlist |

`doc/release.rst` lists what is handed over, what changed in 2.0 and why,
how each view is built, the assumptions that the chip must meet and what was
not run. The integration notes (`doc/integration.rst`, section "Release 2.0,
the 150 MHz grade") give what the chip changes to use the grade. Releases
1.0 to 1.4 stay buildable from their commits.

## Metal-only changes

A logic change after the base masks are made is written as a change file in
`eco/`: the spares that it takes, the nets that it creates, and the pins
that it disconnects and connects. `make metal-eco CHANGE=eco/NAME.change`
applies it to a copy of release 1.3's final database in a separate flow
variant and build folder (`build/metal`), without creating, deleting, moving
or resizing any cell. Release 1.4's change is `eco/id.change`, and `make
metal-release` builds and signs it off (`runs/029-id-register-metal.rst`).
The rehearsal on release 1.3 is recorded in
`runs/028-metal-eco-rehearsal.rst`.

## Design freeze

The RTL was frozen for release 1.0, and the outline was derived from the
frozen netlist at 54% starting utilization (1,615.95 x 1,077.30 um, section
"Floorplan" of `doc/plan.rst`) and is held in `flow/outline.mk`. Two RTL
changes were made after the freeze, each with its reason (release 1.0 and
release 1.1). Releases 1.2 and 1.3 change no RTL, release 1.4's ID register
is a patch in `eco/` made in metal, and release 2.0's RTL changes are in its
own files in `pdm150/rtl/`, beside release 1.3's `rtl/`. Every release keeps
the outline.

## Targets

The following table gives each target of the specification for release 2.0
against its figure in the closing run, run 62: `make signoff
SIGNOFF_ARGS="--record -j 6"` in a fresh clone of commit c5de200 with
an empty build folder. Its sign-off figures are recorded in
`runs/signoff.csv`. Sign-off times the cells with revision 0.1.3, and the
figures on revision 0.1.4 are the project's own (`make pdm150-timing-rev`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` 6.666 ns | slow corner, 5% OCV, 0.22 ns uncertainty, slack at least 0 | +0.337 ns on 0.1.3, +0.165 ns on 0.1.4 | sign-off, `make pdm150-timing-rev`, run 62 |
| Hold, functional | every corner, 0.05 ns uncertainty | +0.243/+0.136/+0.063 ns on 0.1.3 and +0.208/+0.110/+0.042 ns on 0.1.4 (slow, typical, fast) | sign-off, `make pdm150-timing-rev`, run 62 |
| Hold, scan shift | 40 ns on `clk_cfg` | +0.243/+0.136/+0.063 ns on 0.1.3 and +0.208/+0.110/+0.042 ns on 0.1.4 (slow, typical, fast) | sign-off, `make pdm150-timing-rev`, run 62 |
| Port budgets | 3.3, 3.7 and 8.0 ns against the mean arrival | met on both revisions | sign-off, `make pdm150-timing-rev`, run 62 |
| Port skew | 3% of the period or 500 ps of the mean | 0.154 ns on 0.1.3 | sign-off, run 62 |
| SRAM clock offsets | SRAM reads and inputs met at every corner | each SRAM 0.43 to 0.74 ns ahead of the mean register arrival at the slow corner; worst read setup +0.461 ns, input setup +0.804 ns, input hold +0.063 ns (0.1.3, fast) | `make pdm150-sram-budget`, run 62 |
| Throughput | one bin pair per cycle, 512 cycles a sweep | 512 cycles a sweep | locked bench with the ID patch, `test=workload`, run 62 |
| Latency | at most 30 cycles, 21 as release 1.4 | 21 cycles | locked bench with the ID patch, run 62 |
| Size | at most 62,000 cells | 34,495 logic cells in the layout, 42,955 synthesized | sign-off, run 62 |
| Die area | at most 1,740,863 um2 (locked goal) | 1,740,862.9 um2 (1,615.95 x 1,077.30 um) | sign-off, run 62 |
| Placed utilization | (sign-off's figure, whole core) | 61.7% | sign-off, run 62 |
| Macro area | five SRAMs, at least 434,000 um2 | 434,555 um2 | sign-off, run 62 |
| Drop-in | outline, keep-out, pins and TopMetal1 straps equal to release 1.4's LEF view | equal at the floorplan and on the final database | `make check-dropin`, run 62 |
| Keep-out | H/5 square, north-east, no cells, no Metal1 to Metal5 | 215.46 um square, nothing inside | `make check-floorplan`, `make check-gds`, run 62 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | no wire above Metal5, none on TopMetal2 | sign-off routing figures, `make check-gds`, run 62 |
| Power | at most 58 mW, clock network at most 15.0 mW, workload at 150 MHz | 53.36 mW, clock network 11.42 mW | sign-off, run 62 |
| Mean register insertion | at most 1.8 ns | 1.717 ns | sign-off, run 62 |
| Static IR drop | 3% per rail | 0.09% (1.14 mV), with the assumed TopMetal2 feed grid | sign-off, run 62 |
| Clock-pin slew | 150 ps at the typical corner | 98.0 ps on 0.1.3, 100.6 ps on 0.1.4 | sign-off, run 62 |
| Slew, capacitance, fanout | Liberty and SDC limits | met on both revisions | sign-off, `make pdm150-timing-rev`, run 62 |
| DRC, routing | clean | no marker | sign-off, run 62 |
| LVS, antennas | clean | pass, pass | sign-off, run 62 |
| Spare cells | 2 to 3% of the standard-cell area, every logic cell within 150 um of a complete group | 74 groups, 1,332 cells (962 gates, 74 flops, 296 ties), 2.82% of the logic area; all 44,183 logic cells within 150 um of a complete group, worst 129.2 um | `make check-spare-reach`, `make check-spares`, run 62 |
| ID register | 0x000A2000 at 0x6 | 0x000A2000 on the RTL and the final netlist | locked bench with the ID patch, sign-off's gatesim, run 62 |
| Releases 1.3 and 1.4 | SIGNOFF PASS, final databases byte-identical to run 51's | SIGNOFF PASS for both, final databases of both byte-identical to run 51's | run 62 |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `pdm` (releases 1.3 and 1.4) |
| pdm150/ | the 150 MHz grade: design file, its own RTL units, constraints, flow configuration, pin table, scripts and makefile |
| pdm150sp/ | the single-port derivative: design file, its own RTL units, flow configuration, outline, pin table and its generator, macro placement, makefiles |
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
| `make signoff` | release 1.3: every stage from a clean checkout through the ECO stage, `signoff run signoff/pdm.toml` and the project's own checks, then `make metal-release` for release 1.4; beside them `make pdm150-signoff` for release 2.0 and `make pdm150sp-signoff` for release 3.0; logs in build/make_signoff |
| `make pdm150-synth` ... `make pdm150-eco` | the 150 MHz grade's stages in build/pdm150; `make pdm150-floorplan` ends with the drop-in comparison |
| `make pdm150-signoff` | release 2.0: every stage, `signoff run signoff/pdm150.toml` and the project's own checks, the SRAM budget and the drop-in comparison on the final database |
| `make pdm150-lint`, `make pdm150-source`, `make pdm150-formal`, `make pdm150-xcheck` | the grade's lint, its RTL with the ID bench patch, the proofs on its files, its four-state check |
| `make pdm150-classes`, `make pdm150-sram-budget`, `make pdm150-timing-rev` | worst path of each unit pair on the placed grade; SRAM clock offsets with their setup and hold; 0.1.4 timing with the grade's constraint set |
| `make pdm150sp-synth` ... `make pdm150sp-eco`, `make pdm150sp-signoff` | the single-port derivative's stages in build/pdm150sp; release 3.0's sign-off with `signoff/pdm150sp.toml` and the project's checks, the SRAM budget and the SRAM power estimate |
| `make pdm150sp-lint`, `make pdm150sp-source`, `make pdm150sp-formal`, `make pdm150sp-formal-faults`, `make pdm150sp-xcheck` | the derivative's lint, its RTL with the ID bench patch, the proofs (the store proof among them) and their planted faults, its four-state check |
| `make pdm150sp-classes`, `make pdm150sp-sram-budget`, `make pdm150sp-timing-rev`, `make pdm150sp-views`, `make pdm150sp-power-sources` | the derivative's path classes, SRAM clock offsets, 0.1.4 timing, hand-off views in build/pdm150sp/views, and its supply feeds written into `signoff/pdm150sp.floorplan.toml` |
| `make pdm150sp-sram-power`, `make pdm150-sram-power SIGNOFF_DIR=..` | block power with the SRAMs' clock-pin term from the enable states counted in the workload, against 58 mW |
| `make check-dropin ODB=..`, `make check-dropin-lef LEF=..` | outline, keep-out, pins and straps of a database or LEF against release 1.4's LEF view |
| `make eco-parser-check` | the ECO stage's router-stop parser on the recorded router lines |
| `make metal-release` | release 1.4: patched copy, its synthesis, the metal change, `signoff run eco/pdm_metal.toml` and the project's own checks on the metal variant |
| `make check-floorplan`, `make check-clocks`, `make check-gds`, `make scan-shift` | own checks of the floorplan, clock trees, GDS layers and scan chains |
| `make check-timing-rev` | both modes at three corners on cell Liberty 0.1.4, with sign-off's extraction of the final database |
| `make check-spare-reach`, `make check-spares` | every logic cell within 150 um of a complete spare group; every spare of the record in the final netlist and GDS with its ties |
| `make metal-eco CHANGE=eco/NAME.change` | a metal-only change on spares, applied to a copy of the final database in build/metal |
| `make spare-find X=.. Y=.. N=..`, `make metal-signoff` | the N nearest free spares of each kind; sign-off of the rehearsal against the released database |
| `make metal-timing-rev`, `make metal-check-spares`, `make metal-spare-reach`, `make metal-mask-diff`, `make metal-parser-check` | checks of the metal variant: 0.1.4 timing on its own extraction, spares against record and change, reach of the remaining groups, layers changed against release 1.3, the stage's parser on recorded router stops |
| `make views` | hand-off views of release 1.4 in build/metal/views, of release 2.0 in build/pdm150/views and of release 3.0 in build/pdm150sp/views (GDS, LEF, Liberty by cell revision and corner, netlist, SPEF by corner, SDC by mode); release 1.3's by `make -f flow/flow.mk -f flow/views.mk views` |
| `make views-check` | reads the views back as the chip would and fails on a bad one |
| `make picture`, `make metal-picture`, `make pdm150-picture` | the routed block with its spare groups; release 1.4's with the spares that its change uses (`runs/routed.png`); release 2.0's (`runs/routed150.png`, `GRADE_PICTURE_WIDTH=900`) |
| `make signoff SIGNOFF_ARGS=--record` | as `make signoff`, writing the figures to `runs/signoff.csv` |
| `make function` | sign-off of lock, design, bench, coverage and mutants |
| `make early` | sign-off of the constraints on the placed design |

The test command is `make ci`. It runs the lint, the functional sign-off
checks (lock, design, bench, coverage, mutants) of release 1.3, of release
1.4 on its patched copy and of releases 2.0 and 3.0 on their RTL with the ID
bench patch, the proofs and their faults, the grades' lint and proofs, the
four-state check of the four RTLs, both router-stop parser checks, release
1.3's flow through detailed placement with its checks, sign-off's early check
on the placed design, the floorplan check, the scan shift simulation and the
spare reach check, and release 3.0's flow through global placement with
sign-off's early check and the floorplan check on it. It ends with a line
`ci: N passed, N failed`. It took 960 s on this machine with an empty HOME,
28 passed, in a fresh clone of commit 3cfcf2f beside a flow run.
