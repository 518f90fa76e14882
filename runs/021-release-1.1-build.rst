=====================================================
021: Clean build of release 1.1
=====================================================

Run 32 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of
commit 5fec55d with an empty build folder, so every stage from synthesis
through the ECO stage was rebuilt from committed files. The flow ran at 8
threads and sign-off at 8, and the whole run took 63 minutes. Run 31, the
trial build of the same design in a working folder (record 020), ran on the
same machine until about 05:20 UTC. Run 32 had started at 04:42, so the
two shared the machine for the first half of run 32.

1. Sign-off
===========

The clock-tree stage built the trees of record 020. The repair at global
routing left +0.125 ns of setup and +0.060 ns of fast hold, and the ECO's
first session ended at +0.194 ns and +0.030 ns on its extraction after
inserting 8 hold buffers, so the second session had nothing to repair.

.. code-block:: text

   [INFO FLW-0973] Clock balance: core branch means 1.718 to 1.833 ns after 444 buffers.
   [INFO FLW-0975] Clock balance: clk_cfg mean 0.834 ns before, 1.735 after, core mean 1.766.
   After     fast min slack: 0.03 ns
   [INFO FLW-0970] Routed block meets setup and hold on its extraction, no repair round.
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SCAN PASS
   XCHECK PASS

Sign-off passed 28 checks. Six did not apply: lock (the clone holds no
locked copy beside it), frozen, rebuilt, levels, faults, and record, which
with ``--record`` writes its 15 figures to ``runs/signoff.csv`` instead of
comparing them. Every project check passed.

Run 32 repeats run 31. Of the 87 figures of sign-off's report, 86 are equal
and the wall time of the RTL simulation differs (2.27 s against 2.05 s). The
final DEF, the final database and the clock-tree stage database are equal
byte for byte, the three SPEF files and the GDS differ only in their date
stamps, and the flow's lines on the clock trees, balance, repairs, global
routing and the ECO stage are the same. The clock report on run 31's final
database (functional mode, slow corner) gave the same tables as on run 32's,
to the last digit. No other session was run on run 31.

2. Figures against release 1.0
==============================

The following table gives sign-off's figures of run 32 beside those of
release 1.0 (run 29, whose figures equal run 28's).

=================================== ============ ============
Figure                              Release 1.0  Release 1.1
                                    (run 29)     (run 32)
=================================== ============ ============
verdict                             PASS         PASS
setup WNS, func, slow (ns)          +0.246       +0.194
hold WNS, func, slow (ns)           +0.116       +0.063
hold WNS, func, fast (ns)           +0.029       +0.030
hold WNS, shift, fast (ns)          +0.029       +0.030
``clk_core`` mean insertion, slow   2.327 ns     1.682 ns
clock skew (ns)                     0.186        0.376
port skew (ns)                      0.101        0.187
clock-pin slew, typical (ps)        39.0         104.1
clock network power (mW)            25.52        9.35
power, workload (mW)                62.7         46.6
static IR drop                      0.17%        0.10%
logic cells after synthesis         34,387       34,347
registers                           3,176        3,113
cell area, final (um2)              627,730      580,456
utilization, whole core             63.1%        60.3%
wire length (m)                     1.80         1.76
run time (min)                      63           63
=================================== ============ ============

Run 29 ran with the release bars, so its record check compared and passed
(29 checks). The 63 registers and the clock gate that release 1.1 lacks are
those of the seventh output FIFO entry (``u_outbuf.g_entry[6]``).

3. Clock network
================

The clock figures come from ``scripts/clock_report.tcl``, run as in record
019: on run 32's final database with sign-off's extraction of each corner, in
both modes at the slow and fast corners and for power at the typical corner
with the workload's activity, and on its clock-tree stage database with the
flow's placement estimate, in functional mode at the slow and fast corners
and for power. Release 1.0's figures are those of record 019 on run 29's
build.

The script now reads the roles of the flow's own tree from the names that
``clock_tree.tcl`` and ``clock_balance.tcl`` give their cells. Without them
the single-load levels of the new trunk counted as latency delay buffers and
repeaters. The SRAM buffers (``clock_core_sram_*``) and gate drivers
(``clock_gate_driver_*``) have roles of their own, and the role that record
019 calls balance buffer is now balance cell and also counts any
``sg13g2_dlygate*`` on a clock path. On run 29's final database the script
still gives record 019's tables (sinks, branches, pairs, SRAM, port
registers) unchanged and the same 25.5234 mW split by role, with only that
one role renamed.

3.1 Agreement with sign-off
---------------------------

On run 32's final database the script gives sign-off's own figures, as the
following table shows.

============================================== ============ ============
Figure                                          Sign-off     Script
============================================== ============ ============
clock network power, typical, workload (mW)     9.3456       9.3456
mean ``clk_core`` arrival, functional, slow     1.682104 ns  1.682104 ns
mean ``clk_core`` arrival, functional, fast     0.699350 ns  0.699350 ns
mean arrival, scan shift, slow                  1.662401 ns  1.662401 ns
worst setup, functional, slow                   +0.1936 ns   +0.1936 ns
worst hold, functional, slow                    +0.0633 ns   +0.0633 ns
worst hold, functional, fast                    +0.0296 ns   +0.0296 ns
worst setup, scan shift, slow                   +4.0487 ns   +4.0487 ns
worst hold, scan shift, fast                    +0.0297 ns   +0.0297 ns
============================================== ============ ============

The mean arrival agrees to less than 0.001 ps and the power to less than
0.001 mW.

3.2 Power by role
-----------------

The following table splits the clock network power at the typical corner
with the workload's activities.

==================== ===== =============== ======= ===== ======================== =======
Role                 Count Cell            Power   Count Cells                    Power
                     1.0   1.0             1.0     1.1   1.1                      1.1
                                           (mW)                                   (mW)
==================== ===== =============== ======= ===== ======================== =======
leaf buffer          721   ``buf_16``      9.461   398   ``buf_2`` 142,           2.178
                                                         ``buf_4`` 247,
                                                         ``buf_8`` 9
trunk buffer         393   ``buf_16``      8.055   121   ``buf_2`` 20,            2.635
                                                         ``buf_4`` 19,
                                                         ``buf_8`` 73,
                                                         ``buf_16`` 9
latency delay buffer 123   ``buf_16``      2.846   0                              0
balance cell         325   ``buf_4``       2.057   444   ``buf_2`` 395,           1.681
                                                         ``dlygate4sd1_1`` 47,
                                                         ``dlygate4sd2_1`` 2
clock gate copy      275   ``slgcp_1``     1.507   568   ``slgcp_1``              2.563
repeater             39    ``buf_16``      1.119   0                              0
clock gate           45    ``slgcp_1``     0.213   44    ``slgcp_1``              0.162
SRAM clock buffer    0                     0       9     ``buf_4``                0.054
clk_cfg tree buffer  67    ``buf_16``      0.163   28    ``buf_2`` 6,             0.051
                                                         ``buf_4`` 18,
                                                         ``buf_8`` 4
dummy load           194   ``inv_1`` and   0.068   0                              0
                           other
clk_cfg delay        10    ``buf_4``       0.025   7     ``buf_4``                0.016
test clock mux       1     ``mux2_2``      0.012   1     ``mux2_2``               0.007
clock network        2,193                 25.523  1,620                          9.346
==================== ===== =============== ======= ===== ======================== =======

The leaf, trunk, latency delay and repeater buffers together fall from 21.5
to 4.8 mW, because each buffer is now the smallest for its load. The 568
gate copies, which drive their registers alone or through one leaf buffer,
take 1.06 mW more than the 275 of release 1.0. Internal power falls from 19.06 to 5.52 mW and switching
power from 6.46 to 3.83 mW, on 12.9 pF of wire and 16.0 pF of pins (16.2
and 36.3 pF in release 1.0). No gate driver was built.

3.3 Insertion delay
-------------------

The following table gives the arrival at the register clock pins on the
final database.

=========== ========== ====== =============== ============== ============== ==============
Mode        Clock      Corner Registers       Earliest (ns)  Mean (ns)      Latest (ns)
                              1.0 / 1.1       1.0 / 1.1      1.0 / 1.1      1.0 / 1.1
=========== ========== ====== =============== ============== ============== ==============
functional  clk_core   slow   3,004 / 2,941   2.250 / 1.565  2.327 / 1.682  2.428 / 1.904
functional  clk_core   fast   3,004 / 2,941   0.957 / 0.631  1.006 / 0.699  1.083 / 0.833
functional  clk_cfg    slow   172 / 172       2.286 / 1.509  2.317 / 1.651  2.346 / 1.746
functional  clk_cfg    fast   172 / 172       0.957 / 0.614  0.970 / 0.672  0.984 / 0.702
scan shift  clk_cfg    slow   3,176 / 3,113   2.286 / 1.509  2.368 / 1.662  2.472 / 1.885
scan shift  clk_cfg    fast   3,176 / 3,113   0.957 / 0.614  1.025 / 0.693  1.105 / 0.828
=========== ========== ====== =============== ============== ============== ==============

The mean fell by 0.645 ns at the slow corner, but the spread from the
earliest to the latest register grew from 0.18 to 0.34 ns.

3.4 Branches
------------

A branch is defined as in record 019. The following table gives the spread
of the branch means in functional mode.

================== =========== =============== ================ ================ =============
Kind               Branches    Sinks           Means, slow      Means, fast      Worst slew,
                   1.0 / 1.1   1.0 / 1.1       1.0 / 1.1 (ns)   1.0 / 1.1 (ns)   slow (ns)
                                                                                 1.0 / 1.1
================== =========== =============== ================ ================ =============
gated              308 / 588   2,907 / 2,844   2.250 to 2.427 / 0.958 to 1.083 / 0.062 / 0.172
                                               1.565 to 1.904   0.631 to 0.833
free-running leaf  16 / 27     97 / 97         2.324 to 2.351 / 1.012 to 1.025 / 0.054 / 0.112
                                               1.592 to 1.790   0.636 to 0.771
SRAM clock pin     9 / 9       9 / 9           2.350 to 2.472 / 1.013 to 1.083 / 0.215 / 0.054
                                               1.662 to 1.824   0.637 to 0.793
clk_cfg            14 / 26     172 / 172       2.287 to 2.344 / 0.958 to 0.981 / 0.037 / 0.122
                                               1.509 to 1.739   0.614 to 0.700
================== =========== =============== ================ ================ =============

The balance script left the core branches at 1.718 to 1.833 ns on placement
parasitics, and the clock-tree stage database reads 1.636 to 1.748 ns by
sign-off's measure. Sign-off reads 1.565 to 1.904 ns. The branches that
moved most are those of ``u_store`` and ``u_input`` on the west side, up to
0.17 ns later than at the clock-tree stage, while the CORDIC branches came
up to 0.08 ns earlier. The west branches hang below
``clock_core_level3_546``, an ``sg13g2_buf_16`` whose net reaches eight
loads over a half-perimeter of 1,407 um. The extraction gives that net 513
fF of wire where the estimate gave 419 fF, and the net of
``clock_core_level2_532``, one of its loads, 224 fF against 97 fF. At its
farthest load, ``clock_core_level2_533/A``, the project's clock check reads
0.398 ns of slew at the slow corner. No SDC sets a clock-path slew limit,
and sign-off's clock-pin slew at the typical corner is 104.1 ps, so nothing
failed.

3.5 Branch pairs
----------------

The pairs were searched as in record 019. The following table counts the
pairs by their worst slack.

=================================== ========= ========= ========= =========
Pairs                               1.0 func  1.1 func  1.0 shift 1.1 shift
=================================== ========= ========= ========= =========
all                                 3,020     6,974     2,976     6,884
setup below 0.6 ns, slow            35        56        0         0
hold below 0.15 ns, fast            498       292       506       294
hold below 0.10 ns, fast            59        79        65        81
hold below 0.06 ns, fast            9         15        10        15
=================================== ========= ========= ========= =========

Functional mode has 5,696 pairs into register data pins, 1,070 clock gate
enables, 115 into SRAM inputs, 62 recovery checks and 31 bounded crossings.
Of the 56 setup pairs, 47 launch from the copies of ``u_store.u_gate_e3``
and capture in those of ``e4`` of the two multipliers, as in release 1.0,
eight run between CORDIC stages and one from a free-running leaf into SRAM
x1. Of the 292 hold pairs below 0.15 ns, 224 join two gated branches (412 of
498 in release 1.0) and 47 run from a gated branch into an SRAM (28). Clock
gate enables have at least 0.674 ns of setup slack at the slow corner and
0.201 ns of hold slack at the fast corner.

The following table lists the ten tightest setup pairs of release 1.1, with
the difference of the branch means at the slow corner (capture minus
launch).

================================= ================================== ====== ========= ==========
Launch branch                     Capture branch                     Slack  Endpoints Mean skew
================================= ================================== ====== ========= ==========
u_store.u_gate_e3.u_cell_region40 u_cmul_x.u_gate_e4.u_cell_region18 0.194  7         -0.066
u_store.u_gate_e3.u_cell_region6  u_cmul_y.u_gate_e4.u_cell_region11 0.247  8         -0.022
u_store.u_gate_e3.u_cell_region30 u_cmul_y.u_gate_e4.u_cell_region11 0.252  8         -0.041
u_store.u_gate_e3.u_cell_region7  u_cmul_y.u_gate_e4.u_cell_region11 0.259  8         -0.055
u_store.u_gate_e3.u_cell_region3  u_cmul_y.u_gate_e4.u_cell_region11 0.367  8         -0.045
u_store.u_gate_e3.u_cell_region37 u_cmul_y.u_gate_e4.u_cell_region1  0.370  6         +0.093
u_store.u_gate_e3.u_cell_region22 u_cmul_y.u_gate_e4.u_cell_region3  0.379  5         +0.048
u_store.u_gate_e3.u_cell_region16 u_cmul_x.u_gate_e4.u_cell_region27 0.397  8         -0.112
u_store.u_gate_e3.u_cell_region7  u_cmul_y.u_gate_e4.u_cell_region12 0.398  8         -0.114
u_store.u_gate_e3.u_cell_region40 u_cmul_x.u_gate_e4.u_cell_region24 0.414  8         -0.109
================================= ================================== ====== ========= ==========

The worst setup path (+0.194 ns, ``u_store.e3_prior_x[1]`` to
``u_cmul_x.im_partial_q[10]``) runs between two gate branches, neither with
a balance cell on its clock path. It launches at 1.919 ns below the west
trunk and captures at 1.672 ns with the early derate.

.. code-block:: text

     8    0.5965    0.2173    0.3186    0.8514 ^ clock_core_level3_546/X (sg13g2_buf_16)
     8    0.1264    0.1271    0.4794    1.3307 ^ clock_core_level2_534/X (sg13g2_buf_8)
     1    0.0043    0.0490    0.1790    1.7253 ^ u_store.u_gate_e3.u_cell_region40/GCLK (sg13g2_slgcp_1)
     8    0.0460    0.0940    0.1916    1.9169 ^ clock_leaf_187/X (sg13g2_buf_4)
                             -0.2200    8.8586   clock uncertainty
                              0.0833    8.9419   clock reconvergence pessimism
                             -0.3343    8.6077   library setup time
                                        0.1936   slack (MET)

The following table lists the ten tightest hold pairs of release 1.1 in
functional mode at the fast corner, with the difference of the branch means
there. Scan shift gives the same ten pairs within 0.001 ns.

======================================= ==================================== ====== ========= ==========
Launch branch                           Capture branch                       Hold   Endpoints Mean skew
======================================= ==================================== ====== ========= ==========
u_cordic.g_stage[5].u_gate_stage.u_cell u_unwrap.u_phase_store.u_macro/A_CLK 0.030  1         +0.065
u_accum.u_gate_sum.u_cell_region6       u_accum.u_gate_sum.u_cell_region5    0.031  5         +0.136
clock_core_leaf_423                     u_unwrap.u_phase_store.u_macro/A_CLK 0.034  1         +0.064
u_unwrap.u_gate_segment.u_cell_region3  u_unwrap.u_phase_store.u_macro/A_CLK 0.034  2         +0.066
u_store.u_gate_e1.u_cell_region9        u_store.u_store_x0.u_macro/A_CLK     0.038  6         +0.118
u_cmul_y.u_gate_e6.u_cell_region11      u_cmul_y.u_gate_e6.u_cell_region10   0.039  2         +0.112
u_store.u_gate_e3.u_cell_region39       u_store.u_gate_e2.u_cell_region32    0.044  1         +0.098
u_accum.u_gate_sum.u_cell_region6       u_accum.u_gate_sum.u_cell_region4    0.044  1         +0.134
u_store.u_gate_e1.u_cell_region10       u_store.u_gate_e2.u_cell_region14    0.047  1         +0.144
u_store.u_gate_e1.u_cell_region26       u_store.u_store_y0.u_macro/A_CLK     0.048  1         +0.018
======================================= ==================================== ====== ========= ==========

Copies of one gate now differ by up to 0.14 ns at the fast corner
(``u_accum.u_gate_sum``), and the hold repair covers the difference with
delay on the data paths.

3.6 SRAM clock pins
-------------------

Each SRAM clock pin has an ``sg13g2_buf_4`` of its own beside it. The
following table gives, for each SRAM clock pin, its slew and the worst hold
slack of its inputs in functional mode, each cell as release 1.0 / release
1.1.

================= ============= ============= ============= =============
SRAM clock pin    Slew, slow    Hold, slow    Slew, fast    Hold, fast
                  (ns)          (ns)          (ns)          (ns)
================= ============= ============= ============= =============
x0 A_CLK          0.039 / 0.050 0.169 / 0.147 0.017 / 0.021 0.041 / 0.038
x0 B_CLK          0.039 / 0.050 0.807 / 0.520 0.017 / 0.021 0.242 / 0.153
x1 A_CLK          0.095 / 0.052 0.185 / 0.063 0.031 / 0.022 0.110 / 0.084
x1 B_CLK          0.095 / 0.050 0.768 / 0.507 0.030 / 0.022 0.314 / 0.207
y0 A_CLK          0.036 / 0.054 0.258 / 0.176 0.016 / 0.024 0.087 / 0.048
y0 B_CLK          0.038 / 0.052 0.442 / 0.279 0.016 / 0.023 0.118 / 0.084
y1 A_CLK          0.215 / 0.050 0.116 / 0.156 0.144 / 0.021 0.029 / 0.094
y1 B_CLK          0.215 / 0.051 0.399 / 0.251 0.144 / 0.022 0.068 / 0.138
phase store A_CLK 0.037 / 0.051 0.252 / 0.289 0.016 / 0.022 0.053 / 0.030
================= ============= ============= ============= =============

The shared leaf net of SRAMs x1 and y1 is gone, and every SRAM clock pin
reads 0.050 to 0.054 ns at the slow corner. That is 0.011 to 0.018 ns above
release 1.0's SRAMs that had a leaf buffer of their own. The worst SRAM hold
is now x1 ``A_DIN[21]`` at the slow corner (+0.063 ns, hold time 0.838 ns)
and the phase store's ``A_MEN`` at the fast corner (+0.030 ns, hold time
0.104 ns), each the worst hold of the block at its corner. The hold times of
y1's inputs at the fast corner fell from 0.215 to 0.385 ns to 0.126 to
0.373 ns. Scan shift gives the same SRAM figures within 0.001 ns.

3.7 Scan shift captures and port registers
------------------------------------------

The ``clk_cfg`` tree still starts behind a chain of ``sg13g2_buf_4`` (seven
in run 32), and its functional mean lies 0.031 ns before the core mean at the
slow corner and 0.027 ns before it at the fast corner. The ECO stage kept its
delay cell on every data input of ``u_cfg_rx.config_q`` and
``u_regs.core_status_q``. The following table gives the worst hold slack of
each group of crossing endpoints in scan shift.

================================================ ========= ============= =============
Capture                                          Endpoints Hold, slow    Hold, fast
                                                           1.0 / 1.1     1.0 / 1.1
                                                           (ns)          (ns)
================================================ ========= ============= =============
u_cfg_rx.config_q (clk_cfg tree to core tree)    32        0.356 / 0.582 0.072 / 0.198
u_cfg_rx.u_sync_snap_req first stage             1         0.370 / 0.355 0.060 / 0.092
u_cfg_rx.u_sync_status_ack first stage           1         0.343 / 0.333 0.050 / 0.080
u_regs.core_status_q (core tree to clk_cfg tree) 32        0.605 / 0.502 0.234 / 0.188
u_regs.u_sync_need first stage                   1         0.536 / 0.739 0.213 / 0.267
u_regs.u_sync_snap_ack first stage               1         0.500 / 0.739 0.198 / 0.263
u_regs.u_sync_status_req first stage             1         0.481 / 0.577 0.192 / 0.205
================================================ ========= ============= =============

Their setup slack is at least 37.7 ns in both releases. The following table
gives how far the registers behind the ``cfg_*`` and ``scan_*`` ports lie
from the common mean of every register in scan shift (2.368 and 1.662 ns
slow, 1.025 and 0.693 ns fast).

============================== ========= ========================== ==========================
Ports                          Registers Offset, slow (ns)          Offset, fast (ns)
                                         1.0 / 1.1                  1.0 / 1.1
============================== ========= ========================== ==========================
cfg_* inputs                   66        -0.080 to -0.046 /         -0.067 to -0.054 /
                                         -0.153 to +0.014           -0.079 to -0.008
cfg_ack, cfg_rdata             33        -0.074 to -0.046 /         -0.061 to -0.054 /
                                         -0.135 to +0.012           -0.074 to -0.008
scan_in                        8         -0.032 to +0.045 /         -0.050 to +0.017 /
                                         -0.100 to +0.027           -0.052 to -0.002
scan_out                       8         -0.068 to +0.065 /         -0.063 to +0.037 /
                                         -0.095 to +0.177           -0.049 to +0.122
============================== ========= ========================== ==========================

The earliest port registers are ``u_regs.segment_q[0]`` and ``[1]``
(``u_regs.u_gate_segment``), the latest ``u_store.e3_prior_x[4]`` behind
``scan_out[0]`` on the west trunk. In sign-off's scan-shift report at the
fast corner the ``cfg_*`` inputs hold by +0.161 ns and ``cfg_ack`` and
``cfg_rdata`` by +0.092 ns (+0.127 and +0.083 ns in release 1.0), and the
port skew is 0.187 ns.

3.8 Clock-tree stage against sign-off
-------------------------------------

The following table compares the clock-tree stage database, timed with the
flow's placement estimate, with sign-off on the final database, for both
releases. Arrivals are sign-off's measure, midway between early and late.

============================================= ================= ================= ================= =================
Figure                                        1.0 clock-tree    1.0 sign-off      1.1 clock-tree    1.1 sign-off
                                              stage             (run 29)          stage             (run 32)
============================================= ================= ================= ================= =================
mean ``clk_core`` arrival, functional, slow   2.388 ns          2.327 ns          1.683 ns          1.682 ns
mean ``clk_core`` arrival, functional, fast   1.009 ns          1.006 ns          0.670 ns          0.699 ns
mean ``clk_cfg`` arrival, functional, slow    2.371 ns          2.317 ns          1.677 ns          1.651 ns
core branch means, slow                       2.318 to 2.446 ns 2.250 to 2.427 ns 1.636 to 1.748 ns 1.565 to 1.904 ns
core branch means, fast                       0.972 to 1.063 ns 0.958 to 1.083 ns 0.623 to 0.706 ns 0.631 to 0.833 ns
worst SRAM clock-pin slew, slow               0.072 ns          0.215 ns          0.053 ns          0.054 ns
worst setup, functional, slow                 +0.151 ns         +0.246 ns         +0.204 ns         +0.194 ns
worst hold, functional, slow                  +0.192 ns         +0.116 ns         +0.147 ns         +0.063 ns
worst hold, functional, fast                  +0.065 ns         +0.029 ns         +0.061 ns         +0.030 ns
pairs under 0.6 ns setup, slow                18                35                70                56
pairs under 0.15 ns hold, fast, functional    480               498               238               292
clock network power, typical                  25.61 mW          25.52 mW          9.29 mW           9.35 mW
============================================= ================= ================= ================= =================

Core branches are the gated and free-running register branches. In release
1.0 the worst setup at the clock-tree stage was a port path (+0.198 ns in
the pairs), and in release 1.1 it is a pair between CORDIC stages 2 and 3.
The clock-tree stage powers are estimates on run 29's and run 32's workload
activities.

The estimate now reads the slow-corner mean within 0.001 ns, against 0.06
ns late in release 1.0, and the clock power 0.6% low. It reads the spread of
the branch means 0.23 ns narrower at the slow corner and 0.12 ns narrower at
the fast corner, where release 1.0's was 0.05 ns narrower, because of the
west trunk nets of section 3.4. Hold at the fast corner halves from the
clock-tree stage to sign-off in both releases. The flow's own reading of
the core mean, 1.766 ns in the balance script's line above and in record
020, is the late arrival. By that measure the final database reads 1.767
ns, and by sign-off's measure the clock-tree stage reads 1.683 ns, so at the
slow corner the mean did not move between the two stages.

4. Running the tables
=====================

The tables were written by the following sessions, two at a time at 4
threads each, with ``build`` the build folder of run 32's clone. Each timing
session took 38 to 58 s and each power session 8 to 15 s.

.. code-block:: text

   CLOCK_ODB=build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb CLOCK_MODE=shift \
   CLOCK_CORNER=fast CLOCK_SPEF=build/signoff/pdm/parasitics/fast_1p32V_m40C.spef \
   CLOCK_OUT=build/clock/final_shift_fast \
   openroad -no_splash -threads 4 -exit scripts/clock_report.tcl

   CLOCK_ODB=build/pdm/results/ihp-sg13g2/pdm/base/4_cts.odb CLOCK_MODE=func \
   CLOCK_CORNER=slow CLOCK_OUT=build/clock/cts_func_slow \
   openroad -no_splash -threads 4 -exit scripts/clock_report.tcl

   CLOCK_ODB=build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb CLOCK_CORNER=typ \
   CLOCK_SPEF=build/signoff/pdm/parasitics/typ_1p20V_25C.spef \
   CLOCK_ACTIVITY=build/signoff/pdm/activity/activity.tcl CLOCK_OUT=build/clock/power \
   openroad -no_splash -threads 4 -exit scripts/clock_report.tcl

Release 1.0's functional session at the slow corner and its power session
were run again on run 29's build with the extended roles. The port hold
figures of section 3.7 come from sign-off's own timing tables of run 29 and
run 32.

5. Not run
==========

* The clock-tree stage was not timed in scan shift, so section 3.8 covers
  functional mode only and section 3.7 has no clock-tree stage column.
* The global-routing stage database was not measured.
* Timing at the typical corner was not run by the script. The power is at
  the typical corner only.
* Only the functional session at the slow corner was run on run 31's
  database.
* Paths to and from ports are not in the pair tables, and the
  ``Endpoints`` columns count one worst path for each endpoint.
* The cause given for the wider spread at sign-off rests on the wire of two
  trunk nets. No tree was rebuilt to test it.
* Nothing in the flow or in sign-off limits the slew on the clock trunk at
  the slow corner, and the 0.398 ns at ``clock_core_level2_533/A`` is above
  the 0.15 ns that the buffer sizing of ``clock_tree.tcl`` aims for.
