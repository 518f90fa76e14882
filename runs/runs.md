# Runs

Each run of the flow that decided something is listed here; the records beside this file give the detail. Slack is at the slow corner for setup. Up to run 10 it is with ideal clocks and placement parasitics, hold is the worst of both corners before the clock tree, when hold is not yet repaired, and overflow is the placer's estimate of overflowed routing tiles; a trial global route of runs 7, 8 and 9 without the clock tree found no overflow. From run 11 on, clocks are propagated, slack and hold (the worst of both corners) are read at the stage reached, with placement parasitics after the clock tree, global-routing parasitics after global routing and extracted parasitics after detailed routing, and overflow is that of the flow's global routing. Area counts the standard cells and the five SRAMs, fill cells aside.

| run | date | stage reached | WNS (ns) | TNS (ns) | hold (ns) | overflow | DRC count | area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 2026-12-25 | power grid, stopped by PDN-0179 | - | - | - | - | not run | - | 001 |
| 2 | 2026-12-25 | global placement, placement checks failed | -0.54 | -34.91 | not read | 22.65% | not run | 965,260 | 002 |
| 3 | 2026-12-25 | detailed placement, stock repair | -0.51 | -26.38 | -0.52 | 22.65% | not run | 965,448 | 003 |
| 4 | 2026-12-25 | detailed placement, setup repair before legalization | -0.58 | -19.17 | -0.52 | not kept | not run | not kept | 003 |
| 5 | 2026-12-25 | detailed placement, setup repair after legalization | -0.58 | -15.25 | -0.52 | as run 4 | not run | 969,799 | 003 |
| 6 | 2026-12-25 | detailed placement, synthesis without Yosys's ABC pass | +0.35 | 0.00 | -0.48 | 19.96% | not run | 1,023,428 | 004 |
| 7 | 2026-12-25 | detailed placement, main build as run 6 | +0.35 | 0.00 | -0.48 | 19.96% | not run | 1,023,428 | 005 |
| 8 | 2026-12-25 | detailed placement, scan chains ordered by location | +0.10 | 0.00 | -0.59 | 20.33% | not run | 1,028,165 | 005, 006 |
| 9 | 2026-12-25 | detailed placement, rows trimmed at the keep-out | +0.10 | 0.00 | -0.59 | 20.33% | not run | 1,028,165 | 006 |
| 10 | 2026-12-25 | synthesis at 12, 14, 16 and 18 CORDIC iterations | - | - | - | - | not run | 988,512 at 12 | 007 |
| 11 | 2026-12-25 | clock tree on run 9's placement, gates moved to their registers | -0.11 | -0.24 | +0.03 | - | not run | 1,086,376 | 008 |
| 12 | 2026-12-25 | clock tree on run 9's placement, gates split by region | +0.07 | 0.00 | +0.03 | - | not run | 1,084,754 | 008 |
| 13 | 2026-12-25 | global route at 12 iterations, stopped by the routing gate on antenna pins | -0.85 | -4.83 | +0.03 | 0 | not run | 1,038,112 | 009 |
| 14 | 2026-12-25 | detailed route, final report and GDS, base variant | -1.35 | -25.32 | -0.10 | 0 | 0 router markers | 1,038,180 | 009 |
| 15 | 2026-12-25 | ECO stage with a full reroute, then the first full sign-off (FAIL) | -1.26 | -35.59 | -2.95 | 0 | 40,103 deck markers | 1,039,572 | 009 |
| 16 | 2026-12-25 | ECO stage with the database written before extraction, second full sign-off (FAIL) | -1.40 | -31.50 | -2.97 | 0 | 0 deck markers | 1,039,935 | 010 |
| 17 | 2026-12-25 | final report after detailed routing, frozen RTL and outline, balanced trees; ECO stage stopped by DRT-1231 | -0.90 | -8.92 | not read | 0 | 0 router markers | 1,056,280 | 011 |
| 18 | 2026-12-25 | clock tree with sparse gates split, on run 17's placement; stopped in detailed routing | - | - | - | - | not run | - | 011 |
| 19 | 2026-12-25 | ECO stage and third full sign-off (FAIL), frozen design, column strips empty, sparse gates split | -0.69 | -5.16 | -0.03 | 0 | 0 deck markers | 1,067,298 | 012 |
| 20 | 2026-12-25 | ECO stage and fourth full sign-off (FAIL), estimates scaled by corner, ECO repair on global routing | -0.44 | -0.47 | +0.003 | 0 | 0 deck markers | 1,075,686 | 013 |
| 21 | 2026-12-25 | ECO stage only, setup repaired to a 0.3 ns margin; sign-off timing read, then stopped | -0.42 | -0.47 | -0.004 | 0 | not run | not read | 014 |
| 22 | 2026-12-25 | ECO stage only, SRAM inputs of both channels split; fifth full sign-off (FAIL, slack open) | -0.15 | -0.15 | +0.003 | 0 | 0 deck markers | 1,075,784 | 014 |
| 23 | 2026-12-25 | ECO stage only, capacitance repaired to 35% below the limit; sixth full sign-off, setup the one miss | -0.22 | -0.26 | +0.006 | 0 | 0 deck markers | 1,076,052 | 014 |
| 24 | 2026-12-25 | ECO's second session alone on run 23's database, repair on the extraction; sign-off timing only | +0.05 | 0.00 | +0.028 | - | 0 router markers | not read | 015 |
| 25 | 2026-12-25 | full flow with wire figures fitted to the extraction and margins of 0.15 and 0.06 ns, in a working folder; ECO extraction read, no sign-off | +0.17 | 0.00 | +0.028 | 0 | 0 router markers | not read | 015 |
| 26 | 2026-12-25 | clean build of f367e20 in a fresh clone, seventh full sign-off (FAIL on the stale pending row alone) | +0.17 | 0.00 | +0.028 | 0 | 0 deck markers | 1,069,016 | 016 |
| 27 | 2026-12-25 | clean build of 35d762b (RTL fix of the apply-and-clear case), eighth full sign-off (FAIL, shift hold at the fast corner) | +0.10 | 0.00 | -0.011 | 0 | 0 deck markers | 1,061,852 | 016 |
| 28 | 2026-12-25 | clean build of 7c53ea6, delay cells on the snapshot crossing; ninth full sign-off, SIGNOFF PASS | +0.25 | 0.00 | +0.029 | 0 | 0 deck markers | 1,062,285 | 016 |
| 29 | 2026-12-26 | clean build of the release commit c20d8bb with the release bars, tenth full sign-off, SIGNOFF PASS, figures equal to run 28's | +0.25 | 0.00 | +0.029 | 0 | 0 deck markers | 1,062,285 | 018 |
| 30 | 2026-12-26 | clock tree only, on run 29's placement: nine trees in three attempts, the last adopted (estimates at the clock-tree stage) | +0.19 | 0.00 | +0.050 | - | not run | not read | 020 |
| 31 | 2026-12-26 | trial build of 5fec55d's design in a working folder, own clock trees and six-entry FIFO; full sign-off, FAIL on the record of release 1.0's figures alone | +0.19 | 0.00 | +0.030 | 0 | 0 deck markers | 1,015,011 | 020 |
| 32 | 2026-12-26 | clean build of 5fec55d, release 1.1; eleventh full sign-off, SIGNOFF PASS, figures equal to run 31's | +0.19 | 0.00 | +0.030 | 0 | 0 deck markers | 1,015,011 | 021 |
| 33 | 2026-12-26 | clean build of the release commit 254f7cf with the release bars, twelfth full sign-off, SIGNOFF PASS, figures equal to run 32's | +0.19 | 0.00 | +0.030 | 0 | 0 deck markers | 1,015,011 | 022 |
| 34 | 2026-12-26 | run 32's final database timed on cell Liberty 0.1.4, 0.1.3 and 0.1.4 with ranges at nominal, sign-off's extraction, and the ECO's routed rounds on it with the flow on 0.1.4; no build (figures on 0.1.4 before the rounds) | -0.03 | -0.05 | +0.005 | - | not run | 1,015,011 | 023, 024 |
| 35 | 2026-12-26 | trial build of 484482a's design in a working folder, flow on 0.1.4; full sign-off, FAIL on slew at two SRAM inputs (and the record of release 1.1's figures) | +0.29 | 0.00 | +0.053 | 0 | 0 deck markers | 1,018,685 | 024 |
| 36 | 2026-12-26 | clean build of 484482a, stopped in the ECO stage when run 35 showed the slew fault | - | - | - | 0 | not run | - | 024 |
| 37 | 2026-12-26 | ECO stage alone on run 35's routed database with a second repair_design pass; sign-off timing only, then the 0.1.4 timing, views and views-check | +0.30 | 0.00 | +0.057 | - | not run | not read | 024 |
| 38 | 2026-12-26 | clean build of e29ffb2, release 1.2; thirteenth full sign-off, SIGNOFF PASS, timing on 0.1.4 passed (+0.176 ns setup, +0.033 ns hold) | +0.30 | 0.00 | +0.057 | 0 | 0 deck markers | 1,018,688 | 025 |
| 39 | 2026-12-26 | clean build of the release commit e999f51 with the release bars, fourteenth full sign-off, SIGNOFF PASS, timing on 0.1.4 passed, figures equal to run 38's | +0.30 | 0.00 | +0.057 | 0 | 0 deck markers | 1,018,688 | 025 |
| 40 | 2026-12-26 | spare cells, from placement on run 39's floorplan (9caf335); stopped at global routing by the spare record check, two spare flops handed back as PLACED | -0.03 | - | +0.061 | 0 | not run | - | 026 |
| 41 | 2026-12-26 | spare cells, from placement (ba5c500) through the ECO stage; sign-off 28 passed, record failed against release 1.2's figures | +0.35 | 0.00 | +0.066 | 0 | 0 deck markers | 1,033,561 | 026 |
| 42 | 2026-12-26 | ECO stage alone on run 41's routed database (095ed61): clk_cfg chain fitted on the extraction, nothing removed; not signed off | +0.14 (ECO, 0.1.4) | 0.00 | +0.048 (ECO, 0.1.4) | - | not run | 1,033,561 | 026 |
| 43 | 2026-12-26 | clean build of 00a9bec; sign-off's routing check failed, 7,801 Metal2 minimum-area markers from the extraction inside the ECO session; stopped | +0.35 | 0.00 | +0.066 | 0 | 7,808 router markers | 1,033,561 | 027 |
| 44 | 2026-12-26 | ECO stage of f5a5de3 on run 43's build, final database equal to run 41's; sign-off stopped after routing and timing passed | +0.35 | 0.00 | +0.066 | - | 0 router markers | 1,033,561 | 027 |
| 45 | 2026-12-26 | clean build of f5a5de3, release 1.3; fifteenth full sign-off, SIGNOFF PASS, timing on 0.1.4 passed (+0.141 ns setup, +0.045 ns hold), spare checks passed | +0.35 | 0.00 | +0.066 | 0 | 0 deck markers | 1,033,561 | 027 |
| 46 | 2026-12-26 | metal-only ECO rehearsal on run 45's final database (c3cf9c1): two inverter pairs from spares, 9 nets rerouted by the stage; sign-off of frozen, timing, layout and decks, 18 passed, timing on 0.1.4 passed | +0.35 | 0.00 | +0.066 | - | 0 deck markers | 1,033,561 | 028 |
| 47 | 2026-12-26 | clean build of the release commit 6295478 with the release bars, sixteenth full sign-off, SIGNOFF PASS, every project check passed, final database equal to run 45's | +0.35 | 0.00 | +0.066 | 0 | 0 deck markers | 1,033,561 | 027 |
| 48 | 2026-12-26 | ID register in metal on run 45's final database (f51008a), first change file: 12 spares, 31 nets rerouted, no marker; sign-off's equiv and rtl failed on six read data registers and the workload on the final netlist read the ID bits at 0x5, from a wrong ``read_id`` decode | +0.35 | 0.00 | +0.066 | - | not run | 1,033,561 | 029 |
| 49 | 2026-12-26 | ID register in metal, corrected decode (fa34f71): 12 spares, 31 nets rerouted, no marker; sign-off of logic, timing, layout and decks, 23 passed (goals needs the bench's figures) | +0.35 | 0.00 | +0.066 | - | 0 deck markers | 1,033,561 | 029 |
| 50 | 2026-12-26 | make metal-release on run 49's database (1e0eae5): sign-off of release 1.4's configuration, 30 passed, record not yet written; every project check passed, timing on 0.1.4 passed | +0.35 | 0.00 | +0.066 | - | 0 deck markers | 1,033,561 | 029 |
| 51 | 2026-12-26 | clean build of 87b7d73, release 1.4 and release 1.3 in one make signoff; release 1.3 byte-identical to run 45, SIGNOFF PASS 28; release 1.4 (ID register in metal) SIGNOFF PASS 29 with the frozen comparison; every project check passed on both, timing on 0.1.4 passed on both | +0.35 | 0.00 | +0.066 | 0 | 0 deck markers | 1,033,561 | 030 |
| 52 | 2026-12-26 | clean build of the release commit 7cea398 with the release bars, both releases: SIGNOFF PASS 29 (release 1.3) and 30 (release 1.4), every project check passed, final databases equal to run 51's | +0.35 | 0.00 | +0.066 | 0 | 0 deck markers | 1,033,561 | 030 |
| 53 | 2026-12-26 | trial of release 1.4's RTL at 6.666 ns with the grade's constraints and release 1.3's flow, detailed placement; path classes on both revisions | +0.06 | 0.00 | not read | - | not run | 998,641 | 031 |
| 54 | 2026-12-26 | trial clock tree with the SRAMs 0.6 ns ahead, SRAM trunk on the mux's output net: every branch up to 0.9 ns later; not kept | +0.123 | 0.00 | +0.060 | - | not run | not kept | 031 |
| 55 | 2026-12-26 | trial clock tree with the SRAM trunk behind a buffer of its own; SRAM reads +0.47 to +0.49 ns | +0.138 | 0.00 | +0.060 | - | not run | not read | 031 |
| 56 | 2026-12-26 | trial global route of run 55, no overflow; not routed further | +0.012 | 0.00 | +0.053 | 0 | not run | not read | 031 |
| 57 | 2026-12-26 | grade with the ID in the RTL (7a9d021) through the ECO stage and a full sign-off: 28 passed, rtl and record failed (RTL changed under the build, no record yet), four-state check failed to compile the next RTL | +0.33 | 0.00 | +0.059 | 0 | 0 deck markers | 1,035,310 | 032 |
| 58 | 2026-12-26 | grade with the RTL changes (c909776) through the ECO stage, no routed repair round needed; sign-off 28 passed, goals failed on the mean insertion (1.903 ns), record not yet written | +0.141 (ECO, 0.1.4) | 0.00 | +0.030 (ECO, 0.1.4) | 0 | 0 router markers | 1,039,603 | 032 |
| 59 | 2026-12-26 | first closing run of 6f4af0b, stopped when run 58's sign-off showed the mean insertion over its limit | - | - | - | - | not run | - | 032 |
| 60 | 2026-12-26 | clock tree on run 58's placement balanced to the 90th percentile of the branch means: core mean 1.859 ns | +0.110 | 0.00 | +0.057 | - | not run | not read | 032 |
| 61 | 2026-12-26 | clock tree on run 58's placement balanced to the 80th percentile: core mean 1.823 ns | +0.126 | 0.00 | +0.062 | - | not run | not read | 032 |
| 62 | 2026-12-27 | clean build of c5de200, releases 1.3, 1.4 and 2.0 in one make signoff; release 2.0 SIGNOFF PASS 28 with every project check, mean insertion 1.717 ns; release 1.3 byte-identical to run 51, SIGNOFF PASS 28 | +0.337 | 0.00 | +0.063 | 0 | 0 deck markers | 1,037,705 (grade) | 033 |
| 63 | 2026-12-27 | release bars at the release commit 8c1b8da on run 62's build: SIGNOFF PASS pdm150 30, pdm 30, pdm-metal 31, lock and record passed | +0.337 | 0.00 | +0.063 | - | 0 deck markers | 1,037,705 (grade) | 033 |
| 64 | 2026-12-27 | clean build of the release commit 8c1b8da with the release bars, on a machine set up anew: SIGNOFF PASS pdm150 29, pdm 29, pdm-metal 30, record 17 of 17 each, every project check passed, releases 1.3 and 1.4 byte-identical to run 51; make views and views-check passed | +0.337 | 0.00 | +0.063 | 0 | 0 deck markers | 1,037,705 (grade) | 033 |
| 65 | 2026-12-27 | single-port derivative (0022766) synthesized and floorplanned, 1,417.50 x 945.00 um from its own 54% outline; global placement stopped by the spare planner in the corner beside the keep-out (FLW-0990) | - | - | - | - | not run | 753,941 | 035 |
| 66 | 2026-12-27 | derivative through detailed placement with the diagonal spare search; floorplan check failed on the grade's macro list, then passed with the derivative's; worst class CORDIC +0.069 ns on 0.1.4 | +0.07 | 0.00 | not read | - | not run | 787,320 | 035 |
| 67 | 2026-12-27 | derivative placement with the placed repair margin of 0.35 ns: every logic class at least +0.357 ns on 0.1.4 | +0.36 | 0.00 | not read | - | not run | 787,320 | 035 |
| 68 | 2026-12-27 | derivative (RTL of 0022766, flow of 563eac5) from the tree through the ECO stage: SRAM reads +0.90 ns after the tree, global routing +0.096 ns without overflow, ECO +0.294 ns and hold +0.040 ns on the ECO's extraction (0.1.4); sign-off 28 passed, failed electrical (two X store SRAM data pins over their slew limit) and record | +0.392 | 0.00 | +0.056 | 0 | 0 deck markers | 824,869 | 035, 036 |
| 69 | 2026-12-27 | derivative rebuilt from synthesis with E1 keeping the bin's parity (0bb1e1b) and the routed round repairing slew (3cfcf2f): SIGNOFF PASS pdm150sp 29 with every project check passed; sign-off's power 56.79 mW, 60.11 mW with the SRAMs' counted enable states (over 58 mW, pending); views and views-check passed | +0.392 | 0.00 | +0.053 | 0 | 0 deck markers | 824,354 | 036 |
| 71 | 2026-12-27 | release 1.5's metal change (eco/sweeps.change, ID at metal revision 2 and the SWEEPS flag) on a copy of run 72's release 1.3 database, in the working checkout: 18 spares, 45 nets rerouted, no violation; sign-off 30 passed, failed record alone (excepted endpoints 1,530 against 1,528); every project check passed; SRAM power estimate 55.88 mW over 54 mW | +0.354 | 0.00 | +0.066 | - | 0 deck markers | 1,033,561 | 037 |
| 72 | 2026-12-27 | clean build in a fresh clone (6996b26, metal change at 8f763b7): release 1.3's base byte-identical to record 034; release 1.5 SIGNOFF PASS, figures recorded; release 2.1 (mend on new base layers) SIGNOFF PASS 28 and every project check but the SRAM power estimate (62.62 mW over 58 mW); release 3.0 with the mend SIGNOFF PASS 28, estimate 60.80 mW | +0.300 (2.1) | 0.00 | +0.056 (2.1) | 0 | 0 deck markers | 1,039,657 (2.1) | 037 |
| 73 | 2026-12-27 | make signoff SIGNOFF_ARGS="--release -j 4" at the release commit 9baf034 on run 72's build, every stage current: SIGNOFF PASS with the release bars for pdm-metal 30, pdm150 29, pdm150sp 29, record 17 of 17 each; every project check passed but the three SRAM power estimates (pending) | +0.300 (2.1) | 0.00 | +0.056 (2.1) | - | 0 deck markers | 1,039,657 (2.1) | 037 |
| 74 | 2026-12-27 | power check alone of signoff 1.6d (`--only power -j 4`) on run 72's build for pdm-metal, pdm150 and pdm150sp, then make metal-sram-power, pdm150-sram-power and pdm150sp-sram-power on those reports: sign-off 47.649, 53.476 and 57.480 mW as in run 72, each macro's internal power again equal to the independent-pin computation (residual below 0.001%), estimates 55.88, 62.62 and 60.80 mW unchanged | - | - | - | - | not run | - | 037 |

The placed design of run 9 is shown in `placed.png`: the SRAM column on the west side (X0, X1 and Y1 back to back, Y0), the phase store in the south-east corner and the keep-out in the north-east corner. The routed block of release 1.5, from run 72, is shown in `routed.png` (made by `make metal-picture`), with Metal1 to Metal5, TopMetal1, the SRAMs, the 72 spare groups as orange boxes and the two groups that its metal change uses in blue; the keep-out is crossed only by the TopMetal1 straps. From run 15 on, the slack and hold of a sign-off run are sign-off's, with hold the worst of both modes; the figures of run 45 are recorded in `signoff.csv`. From run 35 on, the slack and hold are sign-off's on cell Liberty 0.1.3; the records give those on 0.1.4 beside them. The routed block of release 2.1, from run 72, is shown in `routed150.png` (made by `make pdm150-picture`), with its 74 spare groups. The derivative of release 3.0 is shown placed in `placed150sp.png` (run 67, cells coloured by unit) and routed in `routed150sp.png` (run 72, made by `make pdm150sp-picture`), with its 62 spare groups.
