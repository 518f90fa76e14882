=====================================
Avocet-PDM release 1.2
=====================================

.. sectnum::

Release
=======

Release 1.2, commit e999f51, hands over ``pdm``, the polarization-diversity
phase demodulator, as an IHP SG13G2 hard macro for 135 MHz with five SRAMs.
The routed block is that of run 38, a clean build of commit e29ffb2 through
the ECO stage to GDS, and it is signed off (section 3). The block has the
ports, function, outline, constraints and clock trees of release 1.1. It is
closed on both revisions of the SG13G2 standard-cell Liberty: 0.1.3, the
flow platform's copy, which sign-off reads, and 0.1.4, the PDK's own copy,
which the flow now repairs against (section 4).

Release 1.1 is commit 254f7cf, which built the design of commit 5fec55d
(closing run 32), and release 1.0 is commit c20d8bb, which built the design
of commit 7c53ea6 (closing run 28). Both stay buildable from their commits.

Every figure in this document is that of run 38 unless it names another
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
sign-off records      ``signoff/``, ``runs/signoff.csv``, ``runs/``    ``make signoff``
timing on 0.1.4       ``scripts/timing_rev.tcl``                       ``make check-timing-rev``
documents             ``doc/``                                         (source)
hand-off views        ``build/views``                                  ``make views``
===================== ================================================ ================================

The views are built from a clean checkout as follows. ``make signoff`` runs
every stage through the ECO stage, then sign-off and the project's own
checks, the timing on revision 0.1.4 among them. ``make views`` writes the
views from the final database and GDS of the ECO stage, and ``make
views-check`` loads them back.

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record
   make views
   make views-check

Sign-off
========

Verdict
-------

**Verdict: SIGNOFF PASS (run 38, commit e29ffb2)**

Run 38 was judged by ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a
fresh clone of commit e29ffb2 with an empty build folder, and took 60
minutes. Sign-off passed 28 checks with no open item, and the project's own
checks (floorplan, clocks, GDS layers and keep-out, scan shift on the final
netlist, four-state reset and the timing on revision 0.1.4) passed. The
checks of sign-off are grouped by result in the following table.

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
--release`` on run 38's build at the release commit e999f51, without
rebuilding. It gave SIGNOFF PASS with 29 checks, the record check among
them, and no open item (run record 025, section 6). Run 39, a clean build
of the release commit with the release bars, gave the same final database
and SIGNOFF PASS, and every project check passed (section 7 of that
record).

Figures
-------

The main figures of run 38 are given in the following table. Sign-off's
figures are on revision 0.1.3. Those on revision 0.1.4 are the project's
own timing (``make check-timing-rev``) on sign-off's extraction, with the
same constraints, OCV derates and uncertainties, and the clock report's
power session (``scripts/clock_report.tcl``) with sign-off's workload
activity. Both rest on the SRAMs' Liberty views.

=============================== =========================== =========================== =======================
Figure                          Revision 0.1.3              Revision 0.1.4              Target
=============================== =========================== =========================== =======================
setup, functional, slow         +0.298 ns                   +0.176 ns                   +0.10 ns (0.1.3), 0
setup, scan shift, slow         +3.600 ns                   +3.549 ns                   0
hold, functional, slow          +0.206 ns                   +0.186 ns                   0
hold, functional, typ           +0.132 ns                   +0.114 ns                   0
hold, functional, fast          +0.059 ns                   +0.039 ns                   0
hold, scan shift, slow          +0.206 ns                   +0.186 ns                   0
hold, scan shift, typ           +0.123 ns                   +0.091 ns                   0
hold, scan shift, fast          +0.057 ns                   +0.033 ns                   0
port budgets                    met                         met, worst hold +0.033 ns   budgets of the
                                                            (``cfg_*`` inputs, shift,   specification
                                                            fast)
port skew, worst                0.180 ns                    0.180 ns                    3% of the period or
                                                                                        500 ps
clock-pin slew, typical         106.7 ps                    108.3 ps                    150 ps
slew, capacitance, fanout       met                         met                         Liberty and SDC
``clk_core`` mean insertion     1.565 ns at slow            1.565 ns at slow            1.8 ns
throughput, latency             512 cycles a sweep, 21      (function)                  512, at most 30
                                cycles
power, sustained workload       47.1 mW at typical                                      54 mW
clock network power, workload   9.41 mW at typical          9.61 mW at typical          15.0 mW
static IR drop                  0.06% (0.72 mV), 100 um                                 3%
                                feed grid
DRC, routing, LVS, antennas     clean                                                   clean
die                             1,615.95 x 1,077.30 um                                  1,740,863 um2
=============================== =========================== =========================== =======================

Changes from release 1.1
========================

Cell Liberty revision 0.1.4
---------------------------

The flow, sign-off and the views of release 1.1 read the flow platform's
copy of the standard-cell Liberty, revision 0.1.3. The PDK's own copy in
``libs.ref`` is revision 0.1.4. It gives about 200 input pins, clock pins of
flops and clock gates among them, a capacitance range around 0.1.3's value,
about 10% below and 12% above it at the slow corner and 12% below and 14%
above at the fast corner, and changes the tables of a few cells by a few
picoseconds. The timer reads the top of a range in late analysis and its
bottom in early analysis. Run 34 timed release 1.1 with both revisions and
with a copy of 0.1.4 whose ranges were set to their nominal value (record
023). The copy agreed with 0.1.3 within 0.1 ps, so 0.1.4 is a load spread
that bounds 0.1.3 on both sides. On release 1.1 it failed setup at the slow
corner by 0.031 ns, on the multiplicand broadcast from ``u_store`` into
``u_cmul_x``, and thinned every hold relation, the phase store's inputs to
+0.005 ns and the scan-shift synchronizer captures to +0.058 ns at the fast
corner. A chip on the PDK's current libraries could not take that block.

Repair on 0.1.4
---------------

The flow keeps its two corners, slow and fast, and their cell Liberty, and
synthesis's, is now the PDK's 0.1.4. Every script that names the corners
(the fitted wire figures and their scaling in ``layer_rc.tcl``, the ECO's
extraction, the repair gates of ``post_cts.tcl``, ``post_grt.tcl`` and
``eco_routed.tcl``) therefore reads 0.1.4 with no other change. The
placement check reads the same revision. Because 0.1.4 bounds 0.1.3, a
block repaired on it meets 0.1.3 with margin: setup at the slow corner is
+0.176 ns on 0.1.4 and +0.298 ns on 0.1.3.

Scan-shift hold
---------------

In scan shift ``clk_cfg`` drives both trees, so the captures from one tree
into the other and the register port's outputs have hold checks that the
flow's constraints, which bound the crossings by ``set_max_delay``, leave
out. Release 1.1 covered only the snapshot and status inputs, with delay
cells sized on 0.1.3. The routed repair round of the ECO stage now runs a
second time with the scan-shift constraints and repairs hold below 0.02 ns
on 0.1.4 at both corners. In run 38 nothing fell below it, and the
tightest scan-shift relation on 0.1.4 is the ``cfg_*`` inputs, +0.033 ns at
the fast corner. The captures between the trees keep +0.102 to +0.177 ns
there (section 5).

ECO repair of slew
------------------

The trial build of the change (run 35) failed sign-off's electrical check.
The ECO's ``repair_design`` counted five antenna diodes into the fanout of a
net that drives two SRAM data inputs, split it, and drove the far SRAM pins
with a new ``sg13g2_buf_1`` round the SRAM column, with 1.49 ns of slew
against 0.595 ns (record 024). The ECO now runs ``repair_design`` a second
time on the incremental global route of the new buffers' nets, which found
and buffered that net.

Views by revision
-----------------

``make views`` writes a Liberty model for each revision and corner, named
by revision in the file and library name (``pdm_rev014_slow.lib``, library
``pdm_rev014_slow``), each in a session with that revision's cell Liberty
only. The two revisions carry the same library and cell names, so a chip
can time the block's netlist flat only with the revision that its own logic
uses, and a chip that mixes revisions times the block through the model of
each. ``make views-check`` now times the flat views at the typical corner
too, and compares every arc of each model with the flat timing of its
revision. It was seen to fail on a set written with the wrong revision
(section 6).

Figures against release 1.1
---------------------------

The following table compares the two releases, each from its closing run.
The figures on 0.1.4 of release 1.1 are those of run 34.

=================================== ====================== ======================
Figure                              Release 1.1            Release 1.2
                                    (run 32, 34)           (run 38)
=================================== ====================== ======================
setup, functional, slow, 0.1.3      +0.194 ns              +0.298 ns
setup, functional, slow, 0.1.4      -0.031 ns              +0.176 ns
hold, fast, both modes, 0.1.3       +0.030 ns              +0.057 ns
hold, fast, both modes, 0.1.4       +0.005 ns              +0.033 ns
hold, typical, both modes, 0.1.4    +0.102 ns              +0.091 ns
shift captures, hold, fast, 0.1.4   +0.058 ns              +0.102 ns
``cfg_*`` inputs, shift hold, fast, +0.130 ns              +0.033 ns
0.1.4
clock network power, workload       9.35 mW                9.41 mW
block power, workload               46.6 mW                47.1 mW
``clk_core`` mean insertion, slow   1.682 ns               1.565 ns
clock-pin slew, typical, 0.1.4      105.7 ps               108.3 ps
standard-cell area                  580,456 um\ :sup:`2`   584,133 um\ :sup:`2`
=================================== ====================== ======================

Review findings
---------------

The change was reviewed before the build. Findings L1 to L7 of the design
review findings (section "Release 1.2 review") give each finding with the
run that shows it met.

Unchanged
---------

The block's ports, function, RTL, outline, keep-out, power grid, clock
tree scripts and constraints are those of release 1.1, and so are the port
budgets. The locked testbench passes unchanged, in all its 12 runs on the
RTL and on the final netlist.

Open items
==========

Sign-off of run 38 has no open item, the project's timing on revision 0.1.4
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

The views of run 38 were built by ``make views`` in the clone of commit
e29ffb2 and loaded back by ``make views-check``. The check reads the LEF and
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
   Earliest clock-to-output of pdm_rev014_slow: up to 0.100 ns before the model's arc (in_ready output fall clk_core)
   set    mode  corner  in setup   in hold out setup  out hold
   rev013 func  slow       0.308     0.276     1.118     0.320
   rev013 shift fast       6.013     0.056    30.920     0.154
   rev014 func  slow       0.182     0.229     1.094     0.307
   rev014 func  fast       2.338     0.053     2.895     0.104
   rev014 shift fast       5.997     0.034    30.908     0.151
   set    corner  arcs    setup     hold clk-q max clk-q min   largest  at
   rev013 slow     640    1.852    0.970     4.058     1.894   0.00402  scan_out[1] output fall clk_core
   rev014 slow     640    1.954    0.988     4.098     1.917   0.00404  scan_out[1] output fall clk_core
   rev014 typ      640    1.147    0.632     2.473     1.217   0.00468  scan_out[1] output fall clk_core
   views-check: PASS

The largest difference between a model's arc and the flat timing is 4.7 ps,
on the clock-to-output of ``scan_out[1]`` at the typical corner. A set named
for 0.1.3 but written with 0.1.4's cells failed on 495 to 639 of the 640
arcs of each model, the worst 107 ps off at the slow corner (run record 025,
section 5). The four spoilt views of run record 017 still fail
the check.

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
