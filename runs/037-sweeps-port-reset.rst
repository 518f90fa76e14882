=============================================================
037: SWEEPS after a register-port reset, releases 1.5 and 2.1
=============================================================

The locked testbench's ``test=cfg_reset`` gained a case that reads SWEEPS
back to back from the first cycle after register-port resets of 4 to 52
``clk_cfg`` cycles. It failed on the RTL of releases 1.3, 2.0 and 3.0. The
port reset clears ``status_ack_q``, the core's status request waits through
the reset with the counts of its start, or rises with the counts of the
moment the acknowledge falls, and the first edges after the release loaded
that word into ``core_status_q``, however long the reset lasted.

``status_open_q`` now blocks the load until the synchronized request has
been seen low after the reset (plan, section "Status crossing"). Releases
2.1 and 3.0 carry it in their RTL, and release 1.5 makes it in metal on
release 1.3's base, beside the ID register of release 1.4 at metal revision
2. Run 71 tried the metal change in the working checkout. Run 72 is the
clean build of all three releases in a fresh clone with an empty build
folder, and run 73 the release bars at the release commit.

1. Fault and mend
=================

``make sweeps-release-1.3`` runs the bench on release 1.3's RTL with a
monitor bound to the top that reports, for each register-port reset alone,
the ``clk_cfg`` edge of the first status load after the release and whether
the core took those counts before the release. On the mended RTL of each
release the same measure gives the following (the latest load against the
plan's bound of the 11th edge at 135 MHz and the 9th at 150 MHz).

========= ======== =================== ================ =================
RTL       Period   First loads after   Latest first     Counts from
                   a port reset alone  load (edge)      before the release
========= ======== =================== ================ =================
1.3       7.407 ns 20 (bench stopped)  4                19
1.5 copy  7.407 ns 25                  10               0
2.1       6.666 ns 25                  9                0
3.0       6.666 ns 25                  9                0
========= ======== =================== ================ =================

.. code-block:: text

   BENCH FAIL cfg_reset: SWEEPS read 0008000b 9 cycles after a 4-cycle register-port reset, not a count pair of the last 260 ns (core edge 27614)
   SWEEPS RELEASE FAIL release-1.3
   SWEEPS RELEASE PASS release-1.5
   SWEEPS RELEASE PASS release-2.1
   SWEEPS RELEASE PASS release-3.0

All 16 runs of the locked bench passed on release 1.5's patched copy, on
release 2.1's RTL and on release 3.0's, each with its ID patch.

2. Run 71, the metal change
===========================

Run 72's build of release 1.3's base (below) gave the final database and
netlist of record 034 (``22af10a8...`` and ``718ddd96...``). On a copy of it,
in the working checkout, ``make metal-release`` applied ``eco/sweeps.change``.
The first form of the change moved bit 0's OR to bit 1. It was rewritten to
keep release 1.4's connections, as the plan's section "Later metal
revisions" gives: bit 0's OR stays with its B input on the low tie, and bit
1 takes an AOI and an inverter from group g02. The flag takes the spare flop,
a NAND, an XNOR and an OAI gate of group g01. The flop's own ``clk_core``
leaf had eight sinks and keeps seven. Group g02's flop was not taken,
because its ``clk_core`` leaf buffer drives that flop alone and would have
been left with no load.

.. code-block:: text

   reconnected: 18 spares (...), 45 nets changed
   nets_rerouted: 45
   routing violations: 0
   antenna: 0 nets with new violations after routing
   compared: 102675 instances and 1296 spares, 0 changes, 0 unrouted nets

Sign-off passed 30 checks, the frozen comparison, the equivalence with the
patched RTL's synthesis and the crossings among them, and failed the record
check alone: the flag adds two excepted endpoints (1,530 against 1,528
recorded). Run 72 recorded the new figures. Every project check passed: the
floorplan, the clocks, the GDS, the spares against record and change, scan
shift through all eight chains (chain 6 now 429 flops, chain 7 173), the
four-state check of the patched copy and the timing on 0.1.4. The spare
reach report is that of release 1.4 (457 logic cells beyond 150 um of a
complete group, worst 249.18 um).

3. Run 72, the clean build
==========================

A fresh clone of 6996b26 with an empty build folder built release 1.3's
base through its ECO stage (8 threads, 40 minutes), and releases 2.1 and
3.0 through their ECO stages (6 threads each) beside it. Each was signed off
with ``--record -j 4`` in the same clone. The metal stage of release 1.5 ran
there at 8f763b7, whose change file and flow are those of run 71, and gave
the same final database (``b6531ec3...``). The clone's stage stamps show
every input of these stages unchanged at the release commit.

The following table gives the flow's own figures of the new base layers on
revision 0.1.4 at the ECO stage.

=============================== ============ ============
ECO stage, own extraction       Release 2.1  Release 3.0
=============================== ============ ============
setup, slow, before repair      +0.074 ns    +0.094 ns
setup, slow, repaired           +0.128 ns    +0.140 ns
hold, fast, repaired            +0.060 ns    +0.060 ns
=============================== ============ ============

The following table gives sign-off's figures (0.1.3) and the project's
timing on 0.1.4 on sign-off's extraction.

=================================== ============== ============== ==============
Figure                              Release 1.5    Release 2.1    Release 3.0
=================================== ============== ============== ==============
``clk_core``                        7.407 ns       6.666 ns       6.666 ns
setup, functional, slow, 0.1.3      +0.354 ns      +0.300 ns      +0.423 ns
setup, scan shift, slow, 0.1.3      +3.711 ns      +3.473 ns      +3.321 ns
hold, slow/typ/fast, 0.1.3          +0.221/+0.137/ +0.246/+0.147/ +0.132/+0.085/
                                    +0.066 ns      +0.056 ns      +0.053 ns
setup, functional, slow, 0.1.4      +0.142 ns      +0.200 ns      +0.280 ns
hold, fast, func/shift, 0.1.4       +0.048/+0.044  +0.033/+0.033  +0.030/+0.035
port skew, 0.1.3                    0.173 ns       0.167 ns       0.179 ns
clock-pin slew, typical             98.1 ps        100.5 ps       102.0 ps
mean register insertion, slow       1.635 ns       1.694 ns       1.589 ns
power, sign-off                     47.65 mW       53.48 mW       57.48 mW
power, counted SRAM states          55.88 mW       62.62 mW       60.80 mW
clock network power                 9.99 mW        11.68 mW       10.39 mW
logic cells (sign-off's count)      33,875         34,616         34,780
synthesized cells                   42,915         43,128         43,424
placed utilization                  61.4%          61.8%          64.4%
static drop                         0.08%          0.10%          0.10%
SRAM budget, drop-in                (none)         pass, pass     pass, (none)
spares, reach                       1,278 left,    1,332, worst   1,116, worst
                                    457 beyond     129.18 um      132.42 um
ID at 0x6                           0x000A1302     0x000A2100     0x000A3000
=================================== ============== ============== ==============

Sign-off gave SIGNOFF PASS for release 1.5 (29 checks, the frozen
comparison among them) and for releases 2.1 and 3.0 (28 checks), with the
lock not applicable in the clone and the figures recorded. Every project
check passed on all three except the SRAM power estimate. The three goals
of ``make views`` and of ``make views-check`` (``metal-``, ``pdm150-`` and
``pdm150sp-views`` and their checks) passed in the clone, with every Liberty
arc within 6.0 ps of the flat timing. The power estimate failed on all
three, as the pending row ``sram-power`` lists: sign-off 1.6d still weighs
the SRAMs' enable conditions by independent pins (every macro's internal
power within 0.001% of that computation), so the row stands.

.. code-block:: text

   SRAM POWER FAIL: 55.9 mW with the SRAMs' joint states against 54 mW
   SRAM POWER FAIL: 62.6 mW with the SRAMs' joint states against 58 mW
   SRAM POWER FAIL: 60.8 mW with the SRAMs' joint states against 58 mW

Release 2.1's setup on 0.1.4 is 35 ps better and its fast hold 9 ps worse
than release 2.0's (+0.165 and +0.042 ns), and release 3.0's 24 ps and 4 ps
lower than run 69's, from a placement of a different netlist.

4. Run 73, the release bars
===========================

Run 73 ran ``make signoff SIGNOFF_ARGS="--release -j 4"`` on run 72's build
at the release commit 9baf034, from 18:32 to 19:00. The flow goals found
every stage current (``eco.mk: the metal variant is current``), and sign-off
ran with the release bars on all three configurations.

.. code-block:: text

   SIGNOFF PASS pdm-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS pdm150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pdm150sp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SRAM POWER FAIL: 55.9 mW with the SRAMs' joint states against 54 mW
   SRAM POWER FAIL: 62.6 mW with the SRAMs' joint states against 58 mW
   SRAM POWER FAIL: 60.8 mW with the SRAMs' joint states against 58 mW

The record check compared run 72's figures (17 of 17 each). Every other
project check passed on all three. ``signoff lock`` passed at 9baf034 in
the working checkout beside the locked copy. The pending row stands, and
the goal ended with an error status for the three power estimates alone.

5. Run 74, the SRAM power row tried again
=========================================

On run 72's build, sign-off 1.6d ran its power check alone for each
configuration (``signoff run CONFIG --only power -j 4`` with a folder of its
own), and ``make metal-sram-power``, ``make pdm150-sram-power`` and
``make pdm150sp-sram-power`` read those reports (``SIGNOFF_DIR``).

============ ============= ============== ========================
Release      Sign-off (mW) Estimate (mW)  Goal (mW)
============ ============= ============== ========================
1.5          47.649        55.881         54
2.1          53.476        62.620         58
3.0          57.480        60.800         58
============ ============= ============== ========================

The figures are those of run 72, and each macro's internal power again
equals the computation from independent enable probabilities, with a
residual below 0.001%. The pending row stands.

6. Not run or not checked
=========================

- The metal change's own scan connection was timed by sign-off in shift
  mode and traced by the scan shift simulation, but no ATPG was run.
- In run 73 ORFS merged the GDS of release 1.3's base and ECO stages again,
  by its own rule on file dates, so both GDS files were rewritten with a new
  timestamp. The databases stayed byte-identical (ECO stage ``22af10a8...``),
  the metal variant's GDS was not rewritten, and the mask comparison with
  the new file gave the same 9 changed layers. The GDS files were not
  compared byte for byte, since each carries its write time.
- Release 1.4 and release 2.0 were not built again, and their power was not
  estimated on their own databases. Release 1.4 has release 1.5's SRAM
  activity, release 2.0 release 2.1's.
