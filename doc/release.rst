=====================================
Avocet-PDM release 1.1
=====================================

.. sectnum::

Release
=======

Release 1.1, commit 254f7cf, hands over ``pdm``, the polarization-diversity
phase demodulator, as an IHP SG13G2 hard macro for 135 MHz with five SRAMs.
The routed block is that of run 32, a clean build of commit 5fec55d through
the ECO stage to GDS, and it is signed off (section 3). The block has the
ports, function, outline and constraints of release 1.0. Its clock trees are
built by the project's own scripts and take 9.35 mW instead of 25.5 mW, and
its output FIFO has six entries instead of seven (section 4).

Release 1.0 is commit c20d8bb, which built the design of commit 7c53ea6
(closing run 28). It stays buildable from that commit.

Every figure in this document is that of run 32 unless it names another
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
documents             ``doc/``                                         (source)
hand-off views        ``build/views``                                  ``make views``
===================== ================================================ ================================

The views are built from a clean checkout as follows. ``make signoff`` runs
every stage through the ECO stage and then sign-off. ``make views`` writes
the views from the final database and GDS of the ECO stage, each Liberty
view in a session of its own, and ``make views-check`` loads them back.

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record
   make views
   make views-check

Sign-off
========

Verdict
-------

**Verdict: SIGNOFF PASS (run 32, commit 5fec55d)**

Run 32 was judged by ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a
fresh clone of commit 5fec55d with an empty build folder, and took 63
minutes. Sign-off passed 28 checks with no open item, and the project's own
checks (floorplan, clocks, GDS layers and keep-out, scan shift on the final
netlist, four-state reset) passed. The checks of sign-off are grouped by
result in the following table.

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

Run 31, a trial build of the same design in a working folder, gave 86 of
the 87 sign-off figures of run 32 exactly, all but the wall time of the RTL
simulation.

The release bars were then judged by ``signoff run signoff/pdm.toml
--release`` on run 32's build at the release commit 254f7cf, without
rebuilding. It gave SIGNOFF PASS with 29 checks, the record check among
them, and no open item (run record "Release run of release 1.1").

Figures
-------

The main figures of run 32 are given in the following table. Timing is with
sign-off's extraction, and it rests on the SRAMs' Liberty views.

=============================== ==================================== ==================
Figure                          Value                                Run
=============================== ==================================== ==================
setup, functional, slow         +0.194 ns                            sign-off, run 32
setup, functional, typ and fast +1.599 ns, +2.278 ns                 sign-off, run 32
hold, functional, worst corner  +0.030 ns (fast)                     sign-off, run 32
hold, scan shift, worst corner  +0.030 ns (fast)                     sign-off, run 32
port skew, worst                0.187 ns                             sign-off, run 32
clock-pin slew, typical         104.1 ps                             sign-off, run 32
``clk_core`` mean insertion     1.682 ns at the slow corner          sign-off, run 32
throughput                      512 cycles a sweep                   sign-off, run 32
latency                         21 cycles                            sign-off, run 32
cells after synthesis           43,678 (34,347 logic cells)          sign-off, run 32
utilization, whole core         60.3%                                sign-off, run 32
wire length                     1.76 m                               sign-off, run 32
power, sustained workload       46.6 mW at the typical corner        sign-off, run 32
clock network power, workload   9.35 mW at the typical corner        sign-off, run 32
static IR drop                  0.10% (1.21 mV), 100 um feed grid    sign-off, run 32
DRC, routing, LVS, antennas     clean                                sign-off, run 32
die                             1,615.95 x 1,077.30 um               sign-off, run 32
=============================== ==================================== ==================

Changes from release 1.0
========================

Clock trees
-----------

In release 1.0 the stock tree builder spent 25.5 of the block's 62.7 mW on
the clock network (run record 019). It gave every gated net a root buffer
and a branching level of ``sg13g2_buf_16``, even for two registers, and
reached the gates through a binary trunk with a repeater every 100 um. Both
trees are now built by the project's own scripts, as section "Clock tree"
of the flow document describes.

- ``clock_roots.tcl`` copies each clock gate for every group of at most
  eight of its registers within 80 um and moves each copy to the centre of
  its registers. The 44 gates of the design become 612.
- ``clock_groups.tcl`` splits the sinks of a net into such groups by place.
- ``clock_tree.tcl`` lets each gate copy drive its registers directly, or
  through one leaf buffer above 20 fF of load, gives each SRAM clock pin an
  ``sg13g2_buf_4`` of its own, and builds the trunk level by level with at
  most eight loads a buffer, each the smallest buffer for its load.
- ``clock_balance.tcl`` aligns every branch to the latest one, with each
  delay cell placed as high in the tree as the branches below it allow, and
  delays the ``clk_cfg`` tree until its mean is within 0.09 ns of the core
  tree's.

The trees were chosen from nine trial trees, each judged at the clock-tree
stage (run record 020). The following table compares the two releases, each
from sign-off of its closing run.

=================================== ====================== ======================
Figure                              Release 1.0            Release 1.1
                                    (run 28)               (run 32)
=================================== ====================== ======================
clock network power, workload       25.5 mW                9.35 mW
block power, workload               62.7 mW                46.6 mW
``clk_core`` mean insertion, slow   2.327 ns               1.682 ns
setup, functional, slow             +0.246 ns              +0.194 ns
hold, fast, both modes              +0.029 ns              +0.030 ns
clock-pin slew, typical             39.0 ps                104.1 ps
port skew, worst                    0.101 ns               0.187 ns
standard-cell area                  627,730 um\ :sup:`2`   580,456 um\ :sup:`2`
registers                           3,176                  3,113
=================================== ====================== ======================

The block takes 16.1 mW less, and the clock network 16.2 mW less. The mean
insertion on ``clk_core`` is 0.644 ns shorter, and the ``clk_cfg``
registers follow it (1.651 ns at the slow corner). The clock-pin slew rose
from 39.0 to 104.1 ps, because a gate copy drives up to 20 fF of registers
itself. It stays under sign-off's limit of 150 ps. The port registers lie
further from the mean than in release 1.0, within sign-off's limits
(section 6.2 of the integration notes). Setup at the slow corner kept
+0.194 ns, 0.052 ns less than in release 1.0.

Output FIFO
-----------

The output FIFO has six entries instead of seven. A proof of the whole
block, ``occupancy``, shows that the FIFO never holds more than six words
with the scan inputs low (section "Formal proofs" of the verification
document), and its planted fault makes it fail. The depth is now
``CREDITS - 2`` with ``CREDITS`` kept at 8, so the credit count and with it
the ``in_ready`` rule are those of release 1.0. The block has 63 registers
fewer.

Review findings
---------------

The changes were reviewed before they were made. The findings C1 to C5 of
the design review findings (section "Release 1.1 review") are met as the
following table shows.

===== ============================================ ==================================================
Id    Finding                                      How release 1.1 meets it
===== ============================================ ==================================================
C1    Without the delay chain ahead of the         The chain is kept. ``clock_balance.tcl`` delays
      ``clk_cfg`` tree, its registers would arrive the ``clk_cfg`` tree until its mean is within 0.09
      early, and the scan-shift captures into the  ns of the core tree's, and sign-off reads 1.651 ns
      core tree and the register port would miss   against 1.682 ns at the slow corner. In scan shift
      hold.                                        at the fast corner, hold is +0.198 ns on the
                                                   snapshot crossing, +0.188 ns on the status word,
                                                   +0.080 ns on the synchronizer first stages, +0.161
                                                   ns on the ``cfg_*`` inputs and +0.092 ns on the
                                                   outputs.
C2    Removing balance delay between clock-gate    No balance is removed. Every branch is still
      branches would break the worst setup path,   delayed to the latest one, and only the place of
      which runs between two of them.              the delay cells changed. Setup at the slow corner
                                                   is +0.194 ns.
C3    The unused capacity of the FIFO is an        Proof ``occupancy`` and its planted fault, a depth
      occupancy above six, not an eighth entry,    of ``CREDITS - 2`` with ``CREDITS`` kept, and the
      and a lower ``CREDITS`` would move the edge  locked testbench unchanged and passing.
      on which ``in_ready`` falls.
C4    SRAM input hold, the worst hold of the       Each SRAM clock pin has an ``sg13g2_buf_4`` of its
      block, falls as the SRAM clock-pin slew      own. The worst SRAM clock-pin slew at the slow
      rises, and sign-off's slew check covers the  corner is 54 ps, read for these notes from
      registers only.                              sign-off's timing reports, against 215 ps in
                                                   release 1.0 (run record 019). SRAM input hold is
                                                   still the worst of the block, +0.030 ns at the
                                                   fast corner on the phase store's ``A_MEN``,
                                                   against +0.029 ns.
C5    The clock-tree stage reads insertion and     The stage was compared with sign-off on release
      hold on placement parasitics, so an attempt  1.0's build (run record 019). It read the mean
      judged there could be counted wrongly.       ``clk_core`` insertion at the slow corner 0.06 ns
                                                   late (2.388 against 2.327 ns) and the clock power
                                                   0.4% high. On the adopted tree it read 1.766 ns
                                                   against sign-off's 1.682 ns (run record 020).
===== ============================================ ==================================================

Unchanged
---------

The block's ports, function, outline, keep-out, power grid and
constraints are those of release 1.0, and so are the port budgets. The
locked testbench passes unchanged, in all its 12 runs on the RTL and on the
final netlist.

Open items
==========

Sign-off of run 32 has no open item, and the project holds no pending list.
Capture mode is not a signed-off mode, and only scan shift is timed.

Hand-off views
==============

The hand-off views are given in the following table, with their corner or
mode. Section 2 of the integration notes gives the source of each.

========== ==================================================== ============================
View       Files in ``build/views``                             Corner or mode
========== ==================================================== ============================
GDS        ``pdm.gds``                                          (none)
LEF        ``pdm.lef``                                          (none)
Liberty    ``pdm_slow.lib``, ``pdm_typ.lib``, ``pdm_fast.lib``  slow, typical, fast
netlist    ``pdm.v``                                            (none)
SPEF       ``pdm_slow.spef``, ``pdm_typ.spef``,                 slow (C x1.12), typical
           ``pdm_fast.spef``                                    (C x1), fast (C x0.88)
SDC        ``pdm_func.sdc``, ``pdm_shift.sdc``                  functional, scan shift
========== ==================================================== ============================

The views of run 32 were built by ``make views`` in the clone of commit
5fec55d and loaded back by ``make views-check``, with three threads. The
check reads the LEF and the Liberty views in OpenROAD, then the netlist, the
SPEF and the SDC of each mode at the slow and fast corners in OpenSTA. Every
net total of the three SPEF views equals that of sign-off's own extraction
of run 32, compared for these notes. The check passed and printed the
following.

.. code-block:: text

   Outline: 1615.95 x 1077.30 um
   Keep-out: 215.46 um square at (1400.49, 861.84)
   Supply pin VSS: 21 TopMetal1 straps
   Supply pin VDD: 24 TopMetal1 straps
   Liberty pdm_slow: 226 signal pins
   Liberty pdm_typ: 226 signal pins
   Liberty pdm_fast: 226 signal pins
   LEF: 226 signal pins, supply pins VSS VDD
   VIEWS LEF CHECK PASS
   Parasitics: 137 unannotated drivers, 0 of them with loads, 0 partial
   VIEWS TIMING CHECK PASS: func slow
   Parasitics: 137 unannotated drivers, 0 of them with loads, 0 partial
   VIEWS TIMING CHECK PASS: func fast
   Parasitics: 137 unannotated drivers, 0 of them with loads, 0 partial
   VIEWS TIMING CHECK PASS: shift slow
   Parasitics: 137 unannotated drivers, 0 of them with loads, 0 partial
   VIEWS TIMING CHECK PASS: shift fast

   Port paths: worst slack of the views, beside the worst arcs of the functional Liberty model (ns)
   mode  corner  in setup   in hold out setup  out hold  lib setup  lib hold clk-q max clk-q min
   func  slow       0.323     0.284     1.105     0.351      1.720     0.998     4.462     1.915
   func  fast       2.277     0.078     2.892     0.113      0.562     0.430     1.709     0.794
   shift slow       4.049     0.313    28.688     0.342          -         -         -         -
   shift fast       6.155     0.106    30.669     0.091          -         -         -         -
   views-check: PASS

In the port table the first four columns are the worst slacks of the port
paths, timed on the netlist, SPEF and SDC views. The others are the worst
setup and hold arcs and the clock-to-output delays of the functional
Liberty model. Every output slack is within 2 ps of sign-off's output setup
or hold figure for the same mode and corner. The check was seen to fail on
four spoilt copies of run 23's views (run record "Hand-off views and their
check", section 2).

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
                      3% less the block's (0.10% at 100 um).
keep-out              The monitor is placed inside the square from (1,400.49,  5
                      861.84) to (1,615.95, 1,077.30) um. The chip may route
                      Metal1 to Metal5 there, and TopMetal1 between the
                      block's straps, which the LEF view leaves open.
pins                  Pin positions are taken from the LEF view of this        3.1
                      release, because the pin placer's bit order can change
                      between runs.
clock insertion       The chip's stream and register-port registers are        6.2
                      balanced to the block's mean register arrival (1.682 ns
                      on ``clk_core`` and 1.651 ns on ``clk_cfg`` at the slow
                      corner), from which the port budgets count.
resets                ``rst_core_n`` stays low for at least 20 ``clk_core``    6.3
                      cycles and ``rst_cfg_n`` for at least 4 ``clk_cfg``
                      cycles, with the clocks running.
scan                  ``scan_mode`` changes only while both resets are low,    7
                      and both resets stay high while the chains shift at 25
                      MHz on ``clk_cfg``.
ports                 Inputs are driven as by ``sg13g2_buf_2``                 3.2
                      (``sg13g2_buf_4`` on the clocks), and outputs are loaded
                      by at most 10 fF.
cell Liberty          The block is timed with revision 0.1.3 of the            9
                      standard-cell Liberty, the flow platform's copy, as the
                      views and sign-off were. The PDK's revision 0.1.4 times
                      run 23's worst setup path about 0.24 ns slower.
===================== ======================================================== ========

Not run
=======

The following was not run or not checked for this release.

- Timing of capture mode, ATPG and fault coverage.
- Sign-off's comparison of the locked limits, which found no locked copy
  beside the clean clone and had nothing to judge.
- In ``make views-check``, the typical corner, which is not timed, and the
  full ``check_setup``, of which only unclocked registers, unconstrained
  endpoints, loops and generated clocks are checked. The Liberty models are
  of functional mode only.
- The comparison of the two standard-cell Liberty revisions on run 32. It
  was made on run 23's worst setup path.
- The static drop at the 200 um and 400 um feed pitches of the integration
  notes, which was measured on run 27 with sign-off's IR check alone and is
  not a sign-off figure. It was not measured again on run 32. The drop with
  the chip's real grid is left to the chip.
- Skew targets for each branch from path slack. Every branch is delayed to
  the latest one.
- A slew limit on the clock trees beyond the register clock pins and the
  Liberty limits that sign-off's electrical check holds. The constraints set
  no clock-path slew limit, and ``make check-clocks`` reads up to 0.398 ns
  at the slow corner on the input of a trunk buffer of the core tree
  (``clock_core_level2_533``).
- Chip-level checks, among them TopMetal2 spacing of the chip's grid.
