# Avocet-PDM

Avocet-PDM is the polarization-diversity phase demodulator of a fiber
acoustic sensing interrogator, hardened as an IHP SG13G2 macro in two grades:
135 MHz (release 1.5) and 150 MHz (release 2.1), which drops into the same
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

![Routed block of release 2.1](runs/routed150.png)

The picture shows the routed block of release 2.1 (run 72,
1,615.95 x 1,077.30 um): the column of four two-port SRAMs on the west side,
the phase store in the south-east corner, and the keep-out for the die's
process and temperature monitor in the north-east corner, crossed only by
the TopMetal1 supply straps. The orange boxes are the 74 groups of spare
cells. Release 1.5's picture, with the spares that its metal change uses in
blue, is `runs/routed.png`.

## Status

Releases 1.5 and 2.1 mend SWEEPS after a register-port reset: in functional
mode a read of SWEEPS now returns zero until the first status transfer that
starts after the release, which carries counts taken after it (interface
specification, section "Resets and scan"). Release 1.5 is release 1.3's
layout with the ID register of release 1.4 at metal revision 2 (0x000A1302)
and the mend made in metal on spares. Release 2.1 is the 150 MHz grade with
the mend in its RTL on new base layers (0x000A2100). Release 3.0's RTL
carries the mend too.

Sign-off gives **SIGNOFF PASS** to all three layouts of run 72
(`runs/037-sweeps-port-reset.rst`), a clean build in a fresh clone with an
empty build folder: release 1.5 with `eco/pdm_metal.toml`, release 2.1 with
`signoff/pdm150.toml` and release 3.0 with `signoff/pdm150sp.toml`. Run 73,
`make signoff SIGNOFF_ARGS="--release -j 4"` on that build at the release
commit 9baf034 of releases 1.5 and 2.1, found every flow stage current by
its content stamps and passed the release bars of all three configurations.
Every project check passed on all three but one: floorplan, clocks, GDS layers and
keep-out, spares, scan shift on each final netlist, four-state reset on each
RTL, the timing of both modes at three corners on revision 0.1.4, the SRAM
clock budget of the grades and the drop-in comparison of release 2.1. The
check that fails is the project's SRAM power estimate, which stands in for
sign-off's power figure. Sign-off's power analysis weighs the SRAMs' enable
conditions by independent pin probabilities and so counts the store SRAMs'
accesses at about half their weight. With the enable states counted in the
workload, release 1.5 draws 55.88 mW against its 54 mW target (sign-off
47.65 mW), release 2.1 62.62 mW and release 3.0 60.80 mW against 58 mW
(sign-off 53.48 and 57.48 mW). This miss stands in `signoff/pending` as
`sram-power` (a `tool:` row), so no release is signed off in full. Releases
1.4 and 2.0 have the same SRAM activity as releases 1.5 and 2.1. Capture
mode is not a signed-off mode.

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
| 1.5 | 9baf034 | 6996b26 (base), 8f763b7 (metal change) | run 72 (`runs/037-sweeps-port-reset.rst`) | SIGNOFF PASS (`eco/pdm_metal.toml`), timing on 0.1.4 passed, release bars passed at 9baf034 (run 73, section 4 of that record); SRAM power estimate 55.88 mW over the 54 mW target (pending, `tool:`), so not signed off in full |
| 2.1 | 9baf034 | 6996b26 | run 72 (`runs/037-sweeps-port-reset.rst`) | SIGNOFF PASS (`signoff/pdm150.toml`), timing on 0.1.4 passed, release bars passed at 9baf034 (run 73); SRAM power estimate 62.62 mW over 58 mW (pending, `tool:`), so not signed off in full |

## Release 3.0 beside release 2.1

Release 3.0 keeps the grade's function, register map, latency, clocks and
port budgets, with ID reading 0x000A3000. Its store holds bins 2m and 2m+1 in
one word of a single-port 256x64 SRAM per channel: an even bin reads the
word, the odd bin after it writes both halves back, and the odd half waits
at the SRAM pins for its bin. The store departs from the statement of work's
four two-port SRAMs at the chip's request for a smaller block, and releases
1.x and 2.x keep the statement of work's store. The outline, 1,417.50 x
945.00 um, comes from the derivative's own synthesis at 54% utilization,
with the X SRAM along the north edge, the Y SRAM along the south edge and
the phase store in the south-east corner (`runs/placed150sp.png`,
`runs/routed150sp.png`). The plan's section "Single-port derivative" gives
the schedule, cases and floorplan. The following table gives both layouts
of run 72.

| Figure | Release 2.1 | Release 3.0 | Release 3.0 target |
|---|---|---|---|
| Setup, slow corner, 0.1.3 / 0.1.4 | +0.300 / +0.200 ns | +0.423 / +0.280 ns | at least 0 |
| Hold, slow/typical/fast, both modes, 0.1.3 | +0.246/+0.147/+0.056 ns | +0.132/+0.085/+0.053 ns | at least 0 |
| Hold, fast, functional / scan shift, 0.1.4 | +0.033 / +0.033 ns | +0.030 / +0.035 ns | at least 0 |
| Die area | 1,740,863 um2 | 1,339,537.5 um2 | at most 1,480,000 um2 |
| Macro area | 434,555 um2, five SRAMs | 235,849.6 um2, three SRAMs | 235,800 to 236,000 um2 |
| Power, workload, sign-off | 53.48 mW | 57.48 mW | at most 58 mW |
| Power, workload, counted SRAM enable states | 62.62 mW | 60.80 mW | at most 58 mW (not met) |
| Clock network power | 11.68 mW | 10.39 mW | at most 15.0 mW |
| Mean register insertion, slow | 1.694 ns | 1.589 ns | at most 1.8 ns |
| Clock-pin slew, typical | 100.5 ps | 102.0 ps | at most 150 ps |
| Logic cells in the layout (sign-off's count) | 34,616 | 34,780 | at most 62,000 |
| Static drop | 0.10% | 0.10% | at most 3% |
| Spares | 1,332 cells, worst 129.2 um | 1,116 cells, worst 132.4 um | 2 to 3%, within 150 um |
| Latency, sweep | 21, 512 cycles | 21, 512 cycles | locked bench |
| ID at 0x6 | 0x000A2100 | 0x000A3000 | RTL and final netlist |

## Release 2.1 beside release 1.5

The 150 MHz grade is built from release 1.3's RTL with two changes for speed
and the ID register in the RTL, on new base layers with release 1.3's
floorplan and flow. The Booth recoding of the prior values moves from E4
into the E3 bank-mux stage, with one E3 operand copy for each product (192
flops), and the CORDIC's second-iteration zero test is taken from the first
iteration's operands. The SRAMs are clocked 0.6 ns ahead of the registers,
because their reads are registered at their pins already. No pipeline stage
is added. The paths that called for each change are in the plan's section
"150 MHz grade" and in `runs/031-grade-trial.rst`. The following table gives
both grades of run 72: sign-off's figures on 0.1.3 and the project's timing
on 0.1.4 on each release's own extraction.

| Figure | Release 1.5 | Release 2.1 | Release 2.1 target |
|---|---|---|---|
| `clk_core` | 135 MHz, 7.407 ns | 150 MHz, 6.666 ns | 6.666 ns |
| Setup, slow corner, 0.1.3 | +0.354 ns | +0.300 ns | at least 0 |
| Setup, slow corner, 0.1.4 | +0.142 ns | +0.200 ns | at least 0 |
| Hold, slow/typical/fast, both modes, 0.1.3 | +0.221/+0.137/+0.066 ns | +0.246/+0.147/+0.056 ns | at least 0 |
| Hold, fast, functional / scan shift, 0.1.4 | +0.048 / +0.044 ns | +0.033 / +0.033 ns | at least 0 |
| Latency, throughput | 21 cycles, 512 cycles a sweep | 21 cycles, 512 cycles a sweep | locked bench |
| Block power, workload, sign-off | 47.65 mW | 53.48 mW | at most 58 mW |
| Block power, counted SRAM enable states | 55.88 mW (target 54 mW, not met) | 62.62 mW (not met) | at most 58 mW |
| Clock network power, workload | 9.99 mW | 11.68 mW | at most 15.0 mW |
| Mean register insertion, slow | 1.635 ns | 1.694 ns | at most 1.8 ns |
| Logic cells in the layout (sign-off's count) | 33,875 | 34,616 | at most 62,000 |
| Spares | 1,278 left (18 used) | 1,332 cells in 74 groups | 2 to 3% of the cell area |
| ID read at 0x6 | 0x000A1302 | 0x000A2100 | RTL and final netlist |

`doc/release.rst` lists what is handed over, what changed in 1.5 and 2.1 and
why, how each view is built, the assumptions that the chip must meet and
what was not run. The integration notes (`doc/integration.rst`, sections
"Releases 1.3, 1.4 and 1.5" and "Releases 2.0 and 2.1, the 150 MHz grade")
give what the chip changes to use each release. Releases 1.0 to 2.0 stay
buildable from their commits.

## Metal-only changes

A logic change after the base masks are made is written as a change file in
`eco/`: the spares that it takes, the nets that it creates, and the pins
that it disconnects and connects. `make metal-eco CHANGE=eco/NAME.change`
applies it to a copy of release 1.3's final database in a separate flow
variant and build folder (`build/metal`), without creating, deleting, moving
or resizing any cell. Release 1.5's change is `eco/sweeps.change`, with its
RTL patches `eco/id_rtl.patch` and `eco/sweeps_rtl.patch`, and `make
metal-release` builds and signs it off (`runs/037-sweeps-port-reset.rst`).
Release 1.4's change, `eco/id.change`, stays in the tree outside the build
and CI, and runs at commit 7cea398 (`runs/029-id-register-metal.rst`). The
rehearsal on release 1.3 is recorded in `runs/028-metal-eco-rehearsal.rst`.

## Design freeze

The RTL was frozen for release 1.0, and the outline was derived from the
frozen netlist at 54% starting utilization (1,615.95 x 1,077.30 um, section
"Floorplan" of `doc/plan.rst`) and is held in `flow/outline.mk`. Two RTL
changes were made after the freeze, each with its reason (release 1.0 and
release 1.1). Releases 1.2 and 1.3 change no RTL. The ID register of
releases 1.4 and 1.5 and the SWEEPS mend of release 1.5 are patches in
`eco/` made in metal, so `rtl/` stays release 1.3's base-layer RTL, and its
locked bench fails the SWEEPS case of `test=cfg_reset` there. The grade's
RTL changes, the mend among them, are in its own files in `pdm150/rtl/`,
beside release 1.3's `rtl/`. Every release of the grades keeps the outline.

## Targets

The following table gives each target of the specification for release 2.1
against its figure in run 72, the clean build in a fresh clone with an empty
build folder. Its sign-off figures are recorded in `runs/signoff.csv`.
Sign-off times the cells with revision 0.1.3, and the figures on revision
0.1.4 are the project's own (`make pdm150-timing-rev`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` 6.666 ns | slow corner, 5% OCV, 0.22 ns uncertainty, slack at least 0 | +0.300 ns on 0.1.3, +0.200 ns on 0.1.4 | sign-off, `make pdm150-timing-rev`, run 72 |
| Hold, functional | every corner, 0.05 ns uncertainty | +0.246/+0.147/+0.056 ns on 0.1.3 and +0.220/+0.128/+0.033 ns on 0.1.4 (slow, typical, fast) | sign-off, `make pdm150-timing-rev`, run 72 |
| Hold, scan shift | 40 ns on `clk_cfg` | +0.259/+0.163/+0.056 ns on 0.1.3 and +0.224/+0.139/+0.033 ns on 0.1.4 (slow, typical, fast) | sign-off, `make pdm150-timing-rev`, run 72 |
| Port budgets | 3.3, 3.7 and 8.0 ns against the mean arrival | met on both revisions | sign-off, `make pdm150-timing-rev`, run 72 |
| Port skew | 3% of the period or 500 ps of the mean | 0.167 ns on 0.1.3 | sign-off, run 72 |
| SRAM clock offsets | SRAM reads and inputs met at every corner | each SRAM 0.51 to 0.77 ns ahead of the mean register arrival at the slow corner; worst read setup +0.546 ns, input setup +1.289 ns (slow), input hold +0.094 ns (fast), all on 0.1.3 | `make pdm150-sram-budget`, run 72 |
| Throughput | one bin pair per cycle, 512 cycles a sweep | 512 cycles a sweep | locked bench with the ID patch, `test=workload`, run 72 |
| Latency | at most 30 cycles, 21 as release 1.5 | 21 cycles | locked bench with the ID patch, run 72 |
| Size | at most 62,000 cells | 34,616 logic cells in the layout, 43,128 synthesized | sign-off, run 72 |
| Die area | at most 1,740,863 um2 (locked goal) | 1,740,862.9 um2 (1,615.95 x 1,077.30 um) | sign-off, run 72 |
| Placed utilization | (sign-off's figure, whole core) | 61.8% | sign-off, run 72 |
| Macro area | five SRAMs, at least 434,000 um2 | 434,555 um2 | sign-off, run 72 |
| Drop-in | outline, keep-out, pins and TopMetal1 straps equal to release 1.4's LEF view | equal on the final database | `make check-dropin`, run 72 |
| Keep-out | H/5 square, north-east, no cells, no Metal1 to Metal5 | 215.46 um square, nothing inside | `make check-floorplan`, `make check-gds`, run 72 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | no wire above Metal5, none on TopMetal2 | sign-off routing figures, `make check-gds`, run 72 |
| Power | at most 58 mW, clock network at most 15.0 mW, workload at 150 MHz | 53.48 mW in sign-off, 62.62 mW with the SRAMs' counted enable states (not met, pending); clock network 11.68 mW | sign-off, `make pdm150-sram-power`, run 72 |
| Mean register insertion | at most 1.8 ns | 1.694 ns | sign-off, run 72 |
| Static IR drop | 3% per rail | 0.10% (1.24 mV), with the assumed TopMetal2 feed grid | sign-off, run 72 |
| Clock-pin slew | 150 ps at the typical corner | 100.5 ps on 0.1.3, 101.4 ps on 0.1.4 | sign-off, run 72 |
| Slew, capacitance, fanout | Liberty and SDC limits | met on both revisions | sign-off, `make pdm150-timing-rev`, run 72 |
| DRC, routing | clean | no marker | sign-off, run 72 |
| LVS, antennas | clean | pass, pass | sign-off, run 72 |
| Spare cells | 2 to 3% of the standard-cell area, every logic cell within 150 um of a complete group | 74 groups, 1,332 cells; all 44,124 logic cells within 150 um of a complete group, worst 129.2 um | `make check-spare-reach`, `make check-spares`, run 72 |
| ID register | 0x000A2100 at 0x6 | 0x000A2100 on the RTL and the final netlist | locked bench with the ID patch, sign-off's gatesim, run 72 |
| SWEEPS after a port reset | zero or a pair of the last 13 `clk_cfg` cycles | in functional mode zero until the first load, at most on the 9th `clk_cfg` edge, counts taken after the release | locked bench, `test=cfg_reset`; `make sweeps-release` |
| Release 1.5 | SIGNOFF PASS, base layers of release 1.3 | SIGNOFF PASS; release 1.3's database byte-identical to record 034 | run 72 |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `pdm` (release 1.3, the base of releases 1.4 and 1.5) |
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
| `make bench` | testbench runs on release 1.3's base RTL, which fails the SWEEPS case of `test=cfg_reset` |
| `make formal`, `make formal-faults` | SBY proofs, and each proof failing on its planted fault |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make synth`, `make gpl`, `make place` | the flow to synthesis, global and detailed placement in build/pdm |
| `make cts`, `make grt`, `make route`, `make final`, `make eco` | clock tree, global and detailed routing, GDS, ECO stage |
| `make signoff` | release 1.3's base: every stage from a clean checkout through the ECO stage, then `make metal-release` for release 1.5; beside them `make pdm150-signoff` for release 2.1 and `make pdm150sp-signoff` for release 3.0; logs in build/make_signoff |
| `make pdm150-synth` ... `make pdm150-eco` | the 150 MHz grade's stages in build/pdm150; `make pdm150-floorplan` ends with the drop-in comparison |
| `make pdm150-signoff` | release 2.1: every stage, `signoff run signoff/pdm150.toml` and the project's own checks, the SRAM budget, the drop-in comparison on the final database and the SRAM power estimate |
| `make pdm150-lint`, `make pdm150-source`, `make pdm150-formal`, `make pdm150-xcheck` | the grade's lint, its RTL with the ID bench patch, the proofs on its files, its four-state check |
| `make pdm150-classes`, `make pdm150-sram-budget`, `make pdm150-timing-rev` | worst path of each unit pair on the placed grade; SRAM clock offsets with their setup and hold; 0.1.4 timing with the grade's constraint set |
| `make pdm150sp-synth` ... `make pdm150sp-eco`, `make pdm150sp-signoff` | the single-port derivative's stages in build/pdm150sp; release 3.0's sign-off with `signoff/pdm150sp.toml` and the project's checks, the SRAM budget and the SRAM power estimate |
| `make pdm150sp-lint`, `make pdm150sp-source`, `make pdm150sp-formal`, `make pdm150sp-formal-faults`, `make pdm150sp-xcheck` | the derivative's lint, its RTL with the ID bench patch, the proofs (the store proof among them) and their planted faults, its four-state check |
| `make pdm150sp-classes`, `make pdm150sp-sram-budget`, `make pdm150sp-timing-rev`, `make pdm150sp-views`, `make pdm150sp-power-sources` | the derivative's path classes, SRAM clock offsets, 0.1.4 timing, hand-off views in build/pdm150sp/views, and its supply feeds written into `signoff/pdm150sp.floorplan.toml` |
| `make pdm150sp-sram-power`, `make pdm150-sram-power`, `make metal-sram-power` (`SIGNOFF_DIR=..`) | block power with the SRAMs' clock-pin term from the enable states counted in the workload, against the configuration's power goal |
| `make sweeps-release`, `make sweeps-release-1.3` | the `clk_cfg` edge of the first SWEEPS load after each register-port reset in releases 1.5, 2.1 and 3.0, and the same on release 1.3's RTL, which fails |
| `make check-dropin ODB=..`, `make check-dropin-lef LEF=..` | outline, keep-out, pins and straps of a database or LEF against release 1.4's LEF view |
| `make eco-parser-check` | the ECO stage's router-stop parser on the recorded router lines |
| `make metal-release` | release 1.5: patched copy, its synthesis, the metal change, `signoff run eco/pdm_metal.toml` and the project's own checks on the metal variant, the SRAM power estimate among them |
| `make check-floorplan`, `make check-clocks`, `make check-gds`, `make scan-shift` | own checks of the floorplan, clock trees, GDS layers and scan chains |
| `make check-timing-rev` | both modes at three corners on cell Liberty 0.1.4, with sign-off's extraction of the final database |
| `make check-spare-reach`, `make check-spares` | every logic cell within 150 um of a complete spare group; every spare of the record in the final netlist and GDS with its ties |
| `make metal-eco CHANGE=eco/NAME.change` | a metal-only change on spares, applied to a copy of the final database in build/metal |
| `make spare-find X=.. Y=.. N=..`, `make metal-signoff` | the N nearest free spares of each kind; sign-off of the rehearsal against the released database |
| `make metal-timing-rev`, `make metal-check-spares`, `make metal-spare-reach`, `make metal-mask-diff`, `make metal-parser-check` | checks of the metal variant: 0.1.4 timing on its own extraction, spares against record and change, reach of the remaining groups, layers changed against release 1.3, the stage's parser on recorded router stops |
| `make views` | hand-off views of release 1.5 in build/metal/views, of release 2.1 in build/pdm150/views and of release 3.0 in build/pdm150sp/views (GDS, LEF, Liberty by cell revision and corner, netlist, SPEF by corner, SDC by mode); release 1.3's by `make -f flow/flow.mk -f flow/views.mk views` |
| `make views-check` | reads the views back as the chip would and fails on a bad one |
| `make picture`, `make metal-picture`, `make pdm150-picture` | the routed block with its spare groups; release 1.5's with the spares that its change uses (`runs/routed.png`, `METAL_PICTURE_WIDTH=900`); release 2.1's (`runs/routed150.png`, `GRADE_PICTURE_WIDTH=900`) |
| `make signoff SIGNOFF_ARGS=--record` | as `make signoff`, writing the figures to `runs/signoff.csv` |
| `make function` | sign-off of lock, design, bench, coverage and mutants of release 1.5's patched copy |
| `make early` | sign-off of the constraints on the placed design |

The test command is `make ci`. It runs the lint, the proofs and their
faults and the four-state check of release 1.3's base RTL, the functional
sign-off checks (lock, design, bench, coverage, mutants) of release 1.5 on
its patched copy and of releases 2.1 and 3.0 on their RTL with the ID bench
patch, the grades' lint, proofs and four-state checks, both router-stop
parser checks, release 1.3's flow through detailed placement with sign-off's
early check, the floorplan check, the scan shift simulation and the spare
reach check on the placed design, and release 3.0's flow through global
placement with sign-off's early check and the floorplan check on it. It ends
with a line `ci: N passed, N failed`. It took 600 s on this machine with an
empty HOME and an empty environment, 27 passed, in a fresh clone of commit
251893e beside other runs.
