=====================================================
025: Clean build of release 1.2
=====================================================

Run 38 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of
commit e29ffb2 with an empty build folder, so every stage from synthesis
through the ECO stage was rebuilt from committed files. The flow ran at 8
threads and sign-off at 8, and the whole run took 60 minutes, part of
it beside a run of the continuous integration and the sessions of record
024. Its final database and DEF are equal byte for byte to those of run 37
(record 024), so the figures that were read on run 37's database for this
record hold for run 38.

1. Sign-off and the project's checks
====================================

.. code-block:: text

   [INFO FLW-0973] Clock balance: core branch means 1.660 to 1.773 ns after 482 buffers.
   [INFO FLW-0975] Clock balance: clk_cfg mean 0.841 ns before, 1.744 after, core mean 1.722.
   [INFO RSZ-0034] Found 1 slew violations.
   After     slow max slack: 0.12 ns
   After     fast min slack: 0.039 ns
   [INFO FLW-0970] Routed block meets setup and hold on its extraction in mode func, no repair round.
   Extracted shift fast min slack: 0.024 ns
   [INFO FLW-0970] Routed block meets setup and hold on its extraction in mode shift, no repair round.
   PASS  electrical   19 of 19 items passed, 54 s
   PASS  slack        39 of 39 items passed, 53 s
   PASS  drc          3 of 3 items passed, 942 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SCAN PASS
   XCHECK PASS
   TIMING REV PASS

Sign-off passed 28 checks. Six did not apply: lock (the clone holds no
locked copy beside it), frozen, rebuilt, levels, faults, and record, which
with ``--record`` writes its figures to ``runs/signoff.csv`` instead of
comparing them. Every project check passed, the timing on revision 0.1.4
among them.

2. Timing on both revisions
===========================

The following table gives the worst slack of each mode and corner, on
sign-off's extraction. Revision 0.1.3 is sign-off's figure, and 0.1.4 is
``make check-timing-rev``. No endpoint fails on either.

===== ====== ================= ================= ================= =================
Mode  Corner Setup, 0.1.3      Setup, 0.1.4      Hold, 0.1.3       Hold, 0.1.4
===== ====== ================= ================= ================= =================
func  slow   +0.298 ns         +0.176 ns         +0.206 ns         +0.186 ns
func  typ    +1.722 ns         +1.629 ns         +0.132 ns         +0.114 ns
func  fast   +2.405 ns         +2.338 ns         +0.059 ns         +0.039 ns
shift slow   +3.600 ns         +3.549 ns         +0.206 ns         +0.186 ns
shift typ    +5.138 ns         +5.118 ns         +0.123 ns         +0.091 ns
shift fast   +6.013 ns         +5.997 ns         +0.057 ns         +0.033 ns
===== ====== ================= ================= ================= =================

.. code-block:: text

   mode  corn    setup      tns  fail     hold      tns  fail core ins port skw ck slw slew  cap
   func  slow   0.1758   0.0000     0   0.1864   0.0000     0   1.5648   0.1483  179.5    0    0
   func  typ    1.6289   0.0000     0   0.1136   0.0000     0   0.9807   0.1177  108.3    0    0
   func  fast   2.3380   0.0000     0   0.0389   0.0000     0   0.6470   0.0943   66.2    0    0
   shift slow   3.5492   0.0000     0   0.1864   0.0000     0   1.6017   0.1800  179.5    0    0
   shift typ    5.1181   0.0000     0   0.0905   0.0000     0   0.9991   0.1146  108.3    0    0
   shift fast   5.9970   0.0000     0   0.0329   0.0000     0   0.6617   0.0925   66.2    0    0
   TIMING REV PASS

The worst setup path on 0.1.4 is a stream input into ``u_input.e0_tag``
(+0.176 ns), and on 0.1.3 a read of SRAM y1 into the capture registers of
``u_store`` (+0.298 ns). The multiplicand broadcast from ``u_store`` into
``u_cmul_x``, release 1.1's worst path, keeps +0.206 ns on 0.1.4 and +0.458
ns on 0.1.3. The worst hold in scan shift on 0.1.4 is the register port,
``cfg_wdata[1]`` into ``u_regs.threshold_q[1]`` (+0.033 ns at the fast
corner), and in functional mode the phase store's inputs (+0.039 ns). Slew, capacitance and fanout (antenna diodes aside)
are within both revisions' limits, and the clock-pin slew at the typical
corner is 108.3 ps on 0.1.4.

3. Relations against release 1.1
================================

The clock report (``scripts/clock_report.tcl``) was run on the final
database with each revision. The following table compares the relations of
record 023 on 0.1.4, at the fast corner unless named.

================================================ ================= =================
Relation, revision 0.1.4                         Release 1.1       Release 1.2
                                                 (run 34)          (run 38)
================================================ ================= =================
setup pairs under 0.6 ns, slow                   232               85
setup pairs failing, slow                        3                 0
hold pairs under 0.06 ns                         44                4
hold pairs under 0.15 ns                         560               520
phase store ``A_CLK`` inputs, hold               +0.005 ns         +0.039 ns
worst other SRAM input, hold                     +0.022 ns (x0)    +0.048 ns (x0)
``config_q`` capture, shift, hold                +0.174 ns         +0.177 ns
synchronizer first stages, shift, hold           +0.058 ns         +0.102 ns
``core_status_q`` capture, shift, hold           +0.164 ns         +0.128 ns
``cfg_*`` inputs, shift, hold                    +0.130 ns         +0.033 ns
``cfg_ack``, ``cfg_rdata``, shift, hold          +0.094 ns         +0.163 ns
``scan_in``, functional, hold                    +0.058 ns         +0.051 ns
stream inputs, functional, hold                  +0.084 ns         +0.058 ns
================================================ ================= =================

The ``cfg_*`` inputs lost most. The clock-tree stage left the ``clk_cfg``
tree 0.022 ns after the core tree on its own measure (late arrivals with
placement parasitics). Sign-off's measure (the mean of early and late
arrivals, on the extraction) reads the core tree 0.157 ns and the
``clk_cfg`` tree 0.041 ns earlier than that, so that the ``clk_cfg``
registers arrive 0.138 ns after the core mean at the slow corner. In scan shift the port budget counts
from the common mean, and the late ``clk_cfg`` registers behind the
``cfg_*`` inputs then need more hold. Release 1.1 had the two trees 0.031 ns
apart, the other way. All these relations are met, and the alignment was not
changed.

4. Clock network and power
==========================

Sign-off gives the block 47.1 mW at the workload (46.6 mW in release
1.1). The clock report's power session on run 38 with sign-off's workload
activity gives the clock network (tree buffers, balance cells, gates) 9.41
mW at the typical corner with revision 0.1.3, as in release 1.1's figure
(9.35 mW), and 9.61 mW with 0.1.4, whose range tops load the clock pins
more. Sign-off's own clock power figure is 9.41 mW as well. The
``clk_core`` mean insertion at the slow corner is 1.565 ns on both
revisions (1.682 ns in release 1.1).

5. Views
========

``make views`` and ``make views-check`` were run on run 37's database,
which equals run 38's. The check passed, with every arc of each model within
4.7 ps of the flat timing of its revision.

.. code-block:: text

   set    corner  arcs    setup     hold clk-q max clk-q min   largest  at
   rev013 slow     640    1.852    0.970     4.058     1.894   0.00402  scan_out[1] output fall clk_core
   rev013 typ      640    1.074    0.620     2.445     1.199   0.00467  scan_out[1] output fall clk_core
   rev013 fast     640    0.618    0.434     1.537     0.807   0.00335  in_ready output fall clk_core
   rev014 slow     640    1.954    0.988     4.098     1.917   0.00404  scan_out[1] output fall clk_core
   rev014 typ      640    1.147    0.632     2.473     1.217   0.00468  scan_out[1] output fall clk_core
   rev014 fast     640    0.675    0.443     1.559     0.821   0.00335  in_ready output fall clk_core
   views-check: PASS

The check was seen to fail on a set written with the wrong revision. On
run 38's database, ``make views`` was run into a scratch folder with the
rev013 set pointed at 0.1.4's cells (``VIEW_CELL_LIBS_rev013``), and ``make
views-check`` on that folder, with its committed settings, failed the rev013
models on 639, 636 and 495 of their 640 arcs at the slow, typical and fast
corners, while the rev014 models passed.

.. code-block:: text

   FAIL: pdm_rev013_slow: arc cfg_ack output fall clk_cfg = 2.05959 differs from the flat 2.03977 by 0.01983 ns
   VIEWS MODEL CHECK FAIL: pdm_rev013_slow, 639 problems
   VIEWS MODEL CHECK FAIL: pdm_rev013_typ, 636 problems
   VIEWS MODEL CHECK FAIL: pdm_rev013_fast, 495 problems
   VIEWS MODEL CHECK PASS: pdm_rev014_slow, 640 arcs within 0.010 ns
   rev013 slow     640    1.954    0.988     4.098     1.917   0.10712  cfg_addr[0] setup fall clk_cfg
   rev013 typ      640    1.147    0.632     2.473     1.217   0.07985  cfg_addr[0] setup fall clk_cfg
   rev013 fast     640    0.675    0.443     1.559     0.821   0.06824  cfg_addr[0] setup fall clk_cfg
   views-check: FAIL

The check also passed on release 1.1's correct sets, the largest arc 3.9 ps
off. The four spoilt views of record 017 (a
keep-out obstruction, a sourced SDC, a missing SPEF net, a missing SDC)
still fail it. The models on 0.1.4 state only the latest clock-to-output, and the
earliest change at an output comes up to 0.100 ns before it at the slow
corner (``in_ready``), 0.065 ns at the typical and 0.048 ns at the fast
corner; on 0.1.3 at most 3 ps. The integration notes give the allowance.

6. Release run
==============

Release 1.2 is commit e999f51. Its design, flow and constraints are those of
commit e29ffb2, which run 38 built, and the commits between them add
documents, run records, ``runs/signoff.csv`` and the picture, which the
build does not read. The clone of run 38 was brought to commit e999f51, and
sign-off was run with its release bars on run 38's build folder without
rebuilding anything. The run took 488 seconds at 8 threads.

.. code-block:: text

   signoff run signoff/pdm.toml --release -j 8
   PASS  slack        39 of 39 items passed, 119 s
   PASS  electrical   19 of 19 items passed, 118 s
   PASS  drc          3 of 3 items passed, 335 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure that run 38 recorded in ``runs/signoff.csv`` was measured
again within the record check's bounds, and nothing was open. The lock
check had nothing to compare in the clone. In the working checkout
``signoff lock`` passed: none of the four locked files (limits, testbench,
testbench package, reference model) is missing or changed.

7. Clean build of the release commit (run 39)
=============================================

Run 39 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a fresh clone
of commit e999f51 with an empty build folder. Without ``--record`` the
record check compares every figure with ``runs/signoff.csv`` of run 38.

.. code-block:: text

   [INFO FLW-0970] Routed block meets setup and hold on its extraction in mode func, no repair round.
   [INFO FLW-0970] Routed block meets setup and hold on its extraction in mode shift, no repair round.
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SCAN PASS
   XCHECK PASS
   TIMING REV PASS

The final database equals run 38's byte for byte, and of the 87 figures of
sign-off's report 86 equal those of the release run on run 38's build; the
wall time of the RTL simulation differs (1.88 s against 2.10 s). The run
took 50 minutes, with the flow at 8 threads and sign-off at 8, and shared
the machine with the release run for its first 9 minutes.
