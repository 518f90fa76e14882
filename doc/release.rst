=====================================
Avocet-PDM release 1.0
=====================================

.. sectnum::

Release
=======

Release 1.0 hands over ``pdm``, the polarization-diversity phase demodulator,
as an IHP SG13G2 hard macro for 135 MHz with five SRAMs. The routed block is
that of run 28, a clean build of commit 7c53ea6 through the ECO stage to
GDS, and it is signed off (section 3).

Every figure in this document is that of run 28 unless it names another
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

**Verdict: SIGNOFF PASS (run 28, commit 7c53ea6)**

Run 28 was judged by ``make signoff SIGNOFF_ARGS="--record -j 10"`` in a
fresh clone of commit 7c53ea6 with an empty build folder, and took 67
minutes. Sign-off passed 28 checks with no open item, and the project's own
checks (floorplan, clocks, GDS layers and keep-out, scan shift on the final
netlist, four-state reset) passed. The checks of sign-off are grouped by
result in the following table.

============== =========================================================================
Result         Checks
============== =========================================================================
passed (28)    design, size, placement, structure, antenna, crossings, parasitics,
               corners, electrical, slack, grid, equiv, clocks, constrained, sdc,
               exceptions, routing, macros, bench, lvs, power, coverage, rtl, gatesim,
               ir, mutants, drc, goals
nothing to     lock (no locked copy beside the clean clone), frozen, rebuilt, levels,
judge (6)      faults, record
============== =========================================================================

Run 27 (commit 35d762b), the clean build before it, failed hold in scan
shift at the fast corner by 0.011 ns on the configuration snapshot
crossing. The ECO stage of run 28 puts a delay cell on each input of that
crossing.

The release bars were then judged by ``signoff run signoff/pdm.toml
--release`` on run 28's build at the release commit c20d8bb, without
rebuilding. It gave SIGNOFF PASS with 29 checks, the record check among
them, and no open item (run record "Release run of release 1.0").

Figures
-------

The main figures of run 28 are given in the following table. Timing is with
sign-off's extraction, and it rests on the SRAMs' Liberty views.

=============================== ==================================== ==================
Figure                          Value                                Run
=============================== ==================================== ==================
setup, functional, slow         +0.246 ns                            sign-off, run 28
setup, functional, typ and fast +1.684 ns, +2.350 ns                 sign-off, run 28
hold, functional, worst corner  +0.029 ns (fast)                     sign-off, run 28
hold, scan shift, worst corner  +0.029 ns (fast)                     sign-off, run 28
port skew, worst                0.101 ns                             sign-off, run 28
clock-pin slew, typical         39.0 ps                              sign-off, run 28
throughput                      512 cycles a sweep                   sign-off, run 28
latency                         21 cycles                            sign-off, run 28
cells after synthesis           43,612 (34,387 logic cells)          sign-off, run 28
utilization, whole core         63.1%                                sign-off, run 28
wire length                     1.80 m                               sign-off, run 28
power, sustained workload       62.7 mW at the typical corner,       sign-off, run 28
                                25.5 mW of it in the clock network
static IR drop                  0.17% (2.09 mV), 100 um feed grid    sign-off, run 28
DRC, routing, LVS, antennas     clean                                sign-off, run 28
die                             1,615.95 x 1,077.30 um               sign-off, run 28
=============================== ==================================== ==================

Open items
==========

Sign-off of run 28 has no open item, and the project holds no pending list.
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

The views of run 28 were built by ``make views`` in the clone of commit
7c53ea6 and loaded back by ``make views-check``, with three threads. The check reads the LEF and the Liberty views in OpenROAD, then
the netlist, the SPEF and the SDC of each mode at the slow and fast corners
in OpenSTA. Every net total of the slow and fast SPEF views equals that of
sign-off's own extraction of run 27, whose views were checked the same
way. The check of run 28's views passed and printed the following.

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
   Parasitics: 331 unannotated drivers, 0 of them with loads, 0 partial
   VIEWS TIMING CHECK PASS: func slow
   Parasitics: 331 unannotated drivers, 0 of them with loads, 0 partial
   VIEWS TIMING CHECK PASS: func fast
   Parasitics: 331 unannotated drivers, 0 of them with loads, 0 partial
   VIEWS TIMING CHECK PASS: shift slow
   Parasitics: 331 unannotated drivers, 0 of them with loads, 0 partial
   VIEWS TIMING CHECK PASS: shift fast

   Port paths: worst slack of the views, beside the worst arcs of the functional Liberty model (ns)
   mode  corner  in setup   in hold out setup  out hold  lib setup  lib hold clk-q max clk-q min
   func  slow       0.256     0.290     0.801     0.395      1.056     1.564     4.906     2.595
   func  fast       2.350     0.075     2.759     0.136      0.254     0.696     1.967     1.111
   shift slow       3.904     0.337    30.321     0.348          -         -         -         -
   shift fast       6.117     0.128    31.212     0.083          -         -         -         -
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
                      3% less the block's (0.17% at 100 um).
keep-out              The monitor is placed inside the square from (1,400.49,  5
                      861.84) to (1,615.95, 1,077.30) um. The chip may route
                      Metal1 to Metal5 there, and TopMetal1 between the
                      block's straps, which the LEF view leaves open.
pins                  Pin positions are taken from the LEF view of this        3.1
                      release, because the pin placer's bit order can change
                      between runs.
clock insertion       The chip's stream and register-port registers are        6.2
                      balanced to the block's mean register arrival (2.327 ns
                      on ``clk_core`` and 2.317 ns on ``clk_cfg`` at the slow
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
- The comparison of the two standard-cell Liberty revisions on run 28. It
  was made on run 23's worst setup path.
- The static drop at the 200 um and 400 um feed pitches of the integration
  notes, which was measured with sign-off's IR check alone and is not a
  sign-off figure. The drop with the chip's real grid is left to the chip.
- Chip-level checks, among them TopMetal2 spacing of the chip's grid.
