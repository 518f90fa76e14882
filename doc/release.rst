=====================================
Avocet-PDM release 1.3
=====================================

.. sectnum::

Release
=======

Release 1.3, commit 6295478, hands over ``pdm``, the polarization-diversity
phase demodulator, as an IHP SG13G2 hard macro for 135 MHz with five SRAMs.
The routed block is that of run 45, a clean build of commit f5a5de3 through
the ECO stage to GDS, and it is signed off (section 3). The block has the
ports, function, outline, SRAM placement, constraints and clock-tree
structure of release 1.2, and is closed on both revisions of the SG13G2
standard-cell Liberty, 0.1.3, which sign-off reads, and 0.1.4, which the
flow repairs against. It adds 72 groups of spare cells for metal-only
changes, and a metal-only ECO stage that uses them, rehearsed once on this
block (section 4).

Release 1.2 is commit e999f51 (design of e29ffb2, closing run 38), release
1.1 is commit 254f7cf (design of 5fec55d, closing run 32), and release 1.0
is commit c20d8bb (design of 7c53ea6, closing run 28). All stay buildable
from their commits.

Every figure in this document is that of run 45 unless it names another
run.

Contents
========

The release holds the items of the following table. The views are not
committed. They are built from a checkout with the installed tools.

===================== ================================================ ================================
Item                  Content                                          Built or run by
===================== ================================================ ================================
RTL                   ``rtl/``, the files listed in ``design.json``    (source)
reference model       ``model/``                                       (source)
testbench             ``tb/``                                          ``make bench``
formal proofs         ``formal/``                                      ``make formal``
constraints           ``flow/constraints/``, one file for each mode    (source)
                      and the files that it reads
implementation        ``flow/``, ORFS configuration and hook scripts   ``make eco``
spare record          ``spares.txt`` beside the placement results      ``make place``
metal-only stage      ``eco/``, stage, change files, sign-off          ``make metal-eco``,
                      configuration                                    ``make metal-signoff``
sign-off records      ``signoff/``, ``runs/signoff.csv``, ``runs/``    ``make signoff``
timing on 0.1.4       ``scripts/timing_rev.tcl``                       ``make check-timing-rev``
documents             ``doc/``                                         (source)
hand-off views        ``build/views``                                  ``make views``
===================== ================================================ ================================

The views are built from a clean checkout as follows. ``make signoff`` runs
every stage through the ECO stage, then sign-off and the project's own
checks, the timing on revision 0.1.4 and the spare checks among them. ``make
views`` writes the views from the final database and GDS of the ECO stage,
and ``make views-check`` loads them back.

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record
   make views
   make views-check

Sign-off
========

Verdict
-------

**Verdict: SIGNOFF PASS (run 45, commit f5a5de3)**

Run 45 was judged by ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a
fresh clone of commit f5a5de3 with an empty build folder, and took
63 minutes. Sign-off passed 28 checks with no open item, and the
project's own checks (floorplan, clocks, GDS layers and keep-out, spare
reach, spares in the netlist and GDS, scan shift on the final netlist,
four-state reset and the timing on revision 0.1.4) passed. The checks of
sign-off are grouped by result in the following table.

============== =========================================================================
Result         Checks
============== =========================================================================
passed (28)    design, size, placement, structure, antenna, grid, parasitics,
               electrical, corners, slack, crossings, equiv, constrained, clocks,
               exceptions, sdc, routing, macros, bench, power, lvs, coverage, rtl,
               gatesim, mutants, ir, drc, goals
nothing to     lock (no locked copy beside the clean clone), frozen, rebuilt, levels,
judge (6)      faults, record (figures written to ``runs/signoff.csv``, not compared)
============== =========================================================================

The release bars were then judged by ``signoff run signoff/pdm.toml
--release`` on run 45's build at the release commit 6295478, without
rebuilding. It gave SIGNOFF PASS with 29 checks, the record check among
them, and no open item (run record 027, section 5). Run 47, a clean build
of the release commit with the release bars, gave the same final database
and SIGNOFF PASS, and every project check passed (section 6 of that
record).

Figures
-------

The main figures of run 45 are given in the following table. Sign-off's
figures are on revision 0.1.3. Those on revision 0.1.4 are the project's
own timing (``make check-timing-rev``) on sign-off's extraction, with the
same constraints, OCV derates and uncertainties, and the clock report's
power session (``scripts/clock_report.tcl``) with sign-off's workload
activity. Both rest on the SRAMs' Liberty views.

=============================== =========================== =========================== =======================
Figure                          Revision 0.1.3              Revision 0.1.4              Target
=============================== =========================== =========================== =======================
setup, functional, slow         +0.354 ns                   +0.141 ns                   +0.10 ns (0.1.3), 0
setup, scan shift, slow         +3.813 ns                   +3.728 ns                   0
hold, functional, slow          +0.221 ns                   +0.196 ns                   0
hold, functional, typ           +0.137 ns                   +0.111 ns                   0
hold, functional, fast          +0.066 ns                   +0.048 ns                   0
hold, scan shift, slow          +0.221 ns                   +0.196 ns                   0
hold, scan shift, typ           +0.137 ns                   +0.117 ns                   0
hold, scan shift, fast          +0.066 ns                   +0.045 ns                   0
port budgets                    met                         met, worst hold             budgets of the
                                                            +0.051 ns (stream inputs,   specification
                                                            functional, fast)
port skew, worst                0.173 ns                    0.173 ns                    3% of the period or
                                                                                        500 ps
clock-pin slew, typical         98.1 ps                     101.1 ps                    150 ps
slew, capacitance, fanout       met                         met                         Liberty and SDC
``clk_core`` mean insertion     1.635 ns at slow            1.634 ns at slow            1.8 ns
throughput, latency             512 cycles a sweep, 21      (function)                  512, at most 30
                                cycles
power, sustained workload       47.7 mW at typical                                      54 mW
clock network power, workload   9.99 mW at typical          10.19 mW at typical         15.0 mW
static IR drop                  0.08% (0.96 mV), 100 um                                 3%
                                feed grid
DRC, routing, LVS, antennas     clean                                                   clean
spare cells                     72 groups, 16,068 um2,                                  2 to 3%
                                2.76% of the logic
spare reach                     137.7 um worst                                          150 um
die                             1,615.95 x 1,077.30 um                                  1,740,863 um2
=============================== =========================== =========================== =======================

Changes from release 1.2
========================

Spare cells
-----------

Release 1.2 carried no spare cells, so every logic change after the base
masks would have needed a full mask set. Release 1.3 places 72 groups of
spare gates and flip-flops before global placement, on a grid of tiles of
at most 135 um over the area east of the SRAM column, along the middle of
both channels, and where the grid leaves rows out of reach, in the input
strip and round the phase store and the keep-out. Each group holds two
inverters, two buffers (one ``sg13g2_buf_4`` for a 300 um route), NAND, NOR,
AND, OR, XOR, XNOR, a 2:1 mux, AOI, OAI and a scan flop of the design's own
kind, ``sg13g2_sdfrbpq_1``, with two tie-high and two tie-low cells of its
own, each driving at most eight inputs on a ``dont_touch`` net. No spare
clock gate is carried (section "Spare cells" of the architecture plan). The
spares cover 16,068 um\ :sup:`2`, 2.76% of the logic's standard-cell area,
and every logic cell lies within 137.7 um of a complete group.

The spare flops are clocked by free-running branches of the ``clk_core``
tree and are added to the shortest ``clk_core`` chains before the chains
are ordered, so the chains are now 431 or 430 flops long (172 on
``clk_cfg``, unchanged). They cost the clock network 62 leaf buffers, nine
trunk buffers and 22 balance cells, 0.58 mW at the typical corner on 0.1.3
(9.41 to 9.99 mW), and raised the ``clk_core`` mean insertion at the slow
corner from 1.565 to 1.635 ns, because the flops in the input strip hang
on the longest trunk branches and every branch is delayed to the latest
(run record 026, section 4).

Every spare is locked from its creation and the gates and tie nets are
``dont_touch``. ``spares.tcl`` writes a record of the spares, and every later
stage, the ECO sessions included, compares its database with it and stops on
any difference. The timing repair at global routing handed two spare flops
back as PLACED at their sites (run 40); the check now locks such a spare
again and still fails on any other difference. ``make check-spare-reach``
measures the reach on the final database, and ``make check-spares`` finds
every spare of the record in the final netlist, with its ties, and in the
GDS. Both run in ``make signoff``, and the reach check in CI on the placed
design.

Metal-only ECO stage
--------------------

A metal-only change is written as a change file in ``eco/`` (spares to
take, nets to create, pins to disconnect and connect) and applied by ``make
metal-eco CHANGE=FILE`` to a copy of the final database in the ``metal``
variant of ``build/metal``, so the released build is untouched. The stage
compares the database with the spare record, fails on a requested spare that
is absent or in use, clears ``dont_touch`` only on the spares and tie nets it
reconnects, destroys the wires of the touched nets and routes them
incrementally. Nets whose wires the router would refuse (DRT-1010) and nets
named by a router stop lose their wires too and are routed again. No diode
can be added in metal, so a net with a new antenna violation is routed again
with its guides lifted to Metal5, and the stage fails when that does not
clear it. ``repair_antennas -jumper_only`` placed no jumper on a
detailed-routed database and was not used. Before it writes the database,
the stage compares every instance, fill included, and every unused spare
with the start and fails on any difference. ``make spare-find X=.. Y=..``
names the nearest free spare of each kind, and ``make metal-signoff`` runs
sign-off's frozen comparison, timing, layout and decks with
``eco/rehearsal.toml``, whose ``[frozen]`` table keeps the base layers,
logic, pins and outline and the layers above Metal5 with the release as its
start.

The stage was rehearsed on run 45's final database (run 46, run record
028) with two inverter pairs from spares: one into the net that drives the
enables of three clock-gate copies and a fanout buffer, across groups
``spare_g14`` and ``spare_g16`` (routes of 169 and 542 um), and one from
``spare_g15`` into a net in channel Y. The stage rerouted 9 nets with no
routing marker and no new antenna violation, and found every instance
unchanged. Sign-off's frozen comparison with run 45's final database as
its start, and its timing, layout and decks checks, passed all 18 checks,
with no cell added, removed, resized or moved and 15 nets rerouted, and the
rehearsal timed on revision 0.1.4 with no failing endpoint. A copy with one
filler removed failed the frozen comparison.

``clk_cfg`` alignment
---------------------

``clock_balance.tcl`` aligns the ``clk_cfg`` tree with the core tree on
placement parasitics, which read the core tree's long wires later than the
extraction. On release 1.2 sign-off measured the ``clk_cfg`` registers
0.138 ns after the core mean at the slow corner, which left the ``cfg_*``
inputs +0.033 ns of scan-shift hold at the fast corner on 0.1.4. The ECO
stage now measures both trees on its extraction with sign-off's measure and
removes buffers from the ``clk_cfg`` delay chain where the ``clk_cfg`` tree
is late. On release 1.2's database it removed one buffer and took the
offset to +0.016 ns and the ``cfg_*`` inputs to +0.091 ns. On release 1.3
the spare flops had already moved the core mean later, the trees came out
0.005 ns apart at the slow corner, and nothing was removed. A first version
that extracted inside the ECO session dropped the router's patches, and
run 43 failed sign-off's routing check on it. The alignment now runs in a
session of its own on the written database.

Flow constraints against sign-off's
-----------------------------------

The ECO stage's report read setup 0.056 ns below sign-off's on the stream
inputs of release 1.2. Timed both ways in one session on the same
extraction, the paths differed only in the reference register of the port
budget: ORFS writes the register that ``at_mean_arrival`` chose at the
clock tree, on placement parasitics, into every later stage's SDC, and on
the extraction that register was 0.056 ns late. Everything else (data path,
capture clock, uncertainty, derates, driver, loads, setup time) was equal to
the picosecond. The ECO stage's routed rounds now read the project's
constraints after the extraction. Two differences stay and are written
down in the flow document: ``scan_en`` is free in the flow, and a session
with both corners loaded chooses one reference register for both.

Views
-----

The library loading and the clock-port filter that the views scripts
repeated are in one sourced file, ``views_common.tcl``. The views of release
1.2 written before and after this change are equal, the SPEF's date line
aside.

Figures against release 1.2
---------------------------

The following table compares the two releases, each from its closing run.

=================================== ====================== ======================
Figure                              Release 1.2            Release 1.3
                                    (run 38)               (run 45)
=================================== ====================== ======================
setup, functional, slow, 0.1.3      +0.298 ns              +0.354 ns
setup, functional, slow, 0.1.4      +0.176 ns              +0.141 ns
hold, fast, both modes, 0.1.3       +0.057 ns              +0.066 ns
hold, fast, both modes, 0.1.4       +0.033 ns              +0.045 ns
``cfg_*`` inputs, shift hold, fast, +0.033 ns              +0.137 ns
0.1.4
clock network power, workload       9.41 mW                9.99 mW
block power, workload               47.1 mW                47.7 mW
``clk_core`` mean insertion, slow   1.565 ns               1.635 ns
clock-pin slew, typical, 0.1.4      108.3 ps               101.1 ps
standard-cell area                  584,133 um\ :sup:`2`   599,006 um\ :sup:`2`
spare cells                         none                   16,068 um\ :sup:`2`
utilization, whole core             60.5%                  61.4%
=================================== ====================== ======================

Review findings
---------------

The spare-cell plan was reviewed before the build. Findings E1 to E5 of the
design review findings (section "Release 1.3 review") give each finding
with the run that shows it, and E6 and E7 the faults that the builds found.

Unchanged
---------

The block's ports, function, RTL, outline, keep-out, SRAM placement, power
grid and port budgets are those of release 1.2. The locked testbench
passes unchanged, in all its 12 runs on the RTL and on the final netlist.

Open items
==========

Sign-off of run 45 has no open item, the project's timing on revision 0.1.4
passed, and the project holds no pending list. Capture mode is not a
signed-off mode, and only scan shift is timed.

Hand-off views
==============

The hand-off views are given in the following table, with their corner or
mode. Section 2 of the integration notes gives the source of each.

========== ==================================================== ============================
View       Files in ``build/views``                             Corner or mode
========== ==================================================== ============================
GDS        ``pdm.gds``                                          (none)
LEF        ``pdm.lef``                                          (none)
Liberty    ``pdm_rev014_slow.lib``, ``pdm_rev014_typ.lib``,     slow, typical, fast, on cell
           ``pdm_rev014_fast.lib``                              Liberty 0.1.4
Liberty    ``pdm_rev013_slow.lib``, ``pdm_rev013_typ.lib``,     slow, typical, fast, on cell
           ``pdm_rev013_fast.lib``                              Liberty 0.1.3
netlist    ``pdm.v``                                            (none)
SPEF       ``pdm_slow.spef``, ``pdm_typ.spef``,                 slow (C x1.12), typical
           ``pdm_fast.spef``                                    (C x1), fast (C x0.88)
SDC        ``pdm_func.sdc``, ``pdm_shift.sdc``                  functional, scan shift
========== ==================================================== ============================

The views of run 45 were built by ``make views`` in the clone of commit
f5a5de3 and loaded back by ``make views-check``. The check reads the LEF and
every Liberty model in OpenROAD, then, for each revision, the netlist, the
SPEF and the SDC of each mode at the slow and fast corners, and compares
every arc of each model with the flat timing of its revision at the slow,
typical and fast corners, with a tolerance of 10 ps. The check passed and
printed the following, among other lines.

.. code-block:: text

   LEF: 226 signal pins, supply pins VSS VDD
   VIEWS LEF CHECK PASS
   VIEWS TIMING CHECK PASS: rev014 func slow
   VIEWS TIMING CHECK PASS: rev014 shift fast
   VIEWS MODEL CHECK PASS: pdm_rev013_slow, 640 arcs within 0.010 ns
   VIEWS MODEL CHECK PASS: pdm_rev014_slow, 640 arcs within 0.010 ns
   Earliest clock-to-output of pdm_rev014_slow: up to 0.066 ns before the model's arc (scan_out[1] output rise clk_core)
   set    mode  corner  in setup   in hold out setup  out hold
   rev013 func  slow       0.576     0.261     2.484     0.320
   rev013 shift fast       6.082     0.139    31.117     0.089
   rev014 func  slow       0.453     0.220     2.481     0.313
   rev014 func  fast       2.302     0.049     3.141     0.086
   rev014 shift fast       6.044     0.111    31.108     0.086
   set    corner  arcs    setup     hold clk-q max clk-q min   largest  at
   rev013 slow     640    1.529    1.008     3.014     1.883   0.00485  scan_out[4] output fall clk_core
   rev014 slow     640    1.628    1.026     3.031     1.905   0.00484  scan_out[4] output fall clk_core
   rev014 typ      640    0.969    0.655     1.904     1.194   0.00557  scan_out[4] output fall clk_core
   views-check: PASS

The largest difference between a model's arc and the flat timing is 6.0 ps,
on the clock-to-output of ``scan_out[4]`` at the fast corner. The
wrong-revision set of run record 025 and the four spoilt views of run
record 017 were not built again for this release.

Integration assumptions
=======================

The block's figures hold only when the chip meets the assumptions of the
following table. Each is derived in the section of the integration notes
that the table gives.

===================== ======================================================== ========
Assumption            What the chip must meet                                  Section
===================== ======================================================== ========
TopMetal2 feed grid   ``VDD`` and ``VSS`` straps run east to west at 100 um    4.2, 4.3
                      for each net and land on the TopMetal1 straps, with a
                      ``VDD`` strap across each of the three short ``VDD``
                      straps at x = 26.54 um. The chip's own drop stays within
                      3% less the block's (0.06% (0.72 mV) at 100 um).
keep-out              The monitor is placed inside the square from (1,400.49,  5
                      861.84) to (1,615.95, 1,077.30) um. The chip may route
                      Metal1 to Metal5 there, and TopMetal1 between the
                      block's straps, which the LEF view leaves open.
pins                  Pin positions are taken from the LEF view of this        3.1
                      release, because the pin placer's bit order can change
                      between runs.
clock insertion       The chip's stream and register-port registers are        6.2
                      balanced to the block's mean register arrival of the
                      revision that the chip uses, from which the port budgets
                      count.
resets                ``rst_core_n`` stays low for at least 20 ``clk_core``    6.3
                      cycles and ``rst_cfg_n`` for at least 4 ``clk_cfg``
                      cycles, with the clocks running.
scan                  ``scan_mode`` changes only while both resets are low,    7
                      and both resets stay high while the chains shift at 25
                      MHz on ``clk_cfg``.
ports                 Inputs are driven as by ``sg13g2_buf_2``                 3.2
                      (``sg13g2_buf_4`` on the clocks), and outputs are loaded
                      by at most 10 fF.
cell Liberty          The block is closed on revisions 0.1.3 and 0.1.4. A      2, 9
                      chip that times the block flat uses the netlist with the
                      revision of its own logic, and a chip that uses both
                      times the block through each revision's Liberty model.
                      The models state no derate and only the latest
                      clock-to-output, so the chip applies its own OCV to
                      them and allows for earlier output changes at hold.
===================== ======================================================== ========

Not run
=======

The following was not run or not checked for this release.

- Timing of capture mode, ATPG and fault coverage.
- Sign-off's comparison of the locked limits, which found no locked copy
  beside the clean clone and had nothing to judge.
- Sign-off's own checks on revision 0.1.4. Sign-off reads the platform's
  0.1.3, and 0.1.4 is judged by the project's timing, which covers slack,
  failing endpoints, insertion, clock-pin slew, slew, capacitance, fanout,
  port paths and port skew, but not minimum pulse width.
- In ``make views-check``, the full ``check_setup``, of which only
  unclocked registers, unconstrained endpoints, loops and generated clocks
  are checked. The Liberty models are of functional mode only, and their
  earliest clock-to-output is not checked, since the models state none.
- The static drop at the 200 um and 400 um feed pitches of the integration
  notes, which was measured on run 27 with sign-off's IR check alone and is
  not a sign-off figure. The drop with the chip's real grid is left to the
  chip.
- Skew targets for each branch from path slack. Every branch is delayed to
  the latest one.
- A slew limit on the clock trees beyond the register clock pins and the
  Liberty limits that sign-off's electrical check holds. The constraints set
  no clock-path slew limit.
- Chip-level checks, among them TopMetal2 spacing of the chip's grid.
- A metal-only change that uses a spare flop, which must also rewire the
  flop's scan link. The rehearsal used inverters only.
- The reach check and the spare check on a database after a metal-only
  change. Both count a used spare as missing from its group, so they are
  run on the released database only, and the metal-only stage makes its own
  comparison with the start.
- Sign-off's frozen comparison with the metal and via layers Metal1 to
  Metal5 held. The router rewires neighbours of the changed nets on those
  layers, so the rehearsal's ``[frozen]`` table holds only the layers above
  Metal5 besides the base layers, logic, pins and outline.
