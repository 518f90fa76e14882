=====================================================
019: Clock network of release 1.0
=====================================================

Release 1.0 spends 25.5 of its 62.7 mW at the sign-off workload in the clock
network, and its core tree reaches the registers 2.33 ns after the clock port
at the slow corner. Release 1.1 rebuilds the tree for at most 15.0 mW in the
clock network, at most 54 mW in all and at most 1.8 ns of mean ``clk_core``
insertion at the slow corner. This record is the baseline for that work. It
measures release 1.0, run 29's build (a fresh clone of commit c20d8bb), and
nothing was built or changed.

The figures come from ``scripts/clock_report.tcl``, on run 29's final
database (``eco/6_final.odb``) with sign-off's extraction of each corner, and
on its clock-tree stage database (``base/4_cts.odb``) with the flow's
placement estimate and wire figures. The script loads the design as sign-off
does: the Liberty files of the corner, the mode's SDC read from the project
root, propagated clocks and the 5% derates of the SDC. Arrival is the rising
edge's latency midway between its early and late values, which is sign-off's
measure of the mean.

1. Agreement with sign-off
==========================

On the final database the script gives sign-off's own figures, as the
following table shows.

============================================== ============ ============
Figure                                          Sign-off     Script
============================================== ============ ============
clock network power, typical, workload (mW)     25.5234      25.5234
mean ``clk_core`` arrival, functional, slow     2.326528 ns  2.326528 ns
mean ``clk_cfg`` arrival, scan shift, slow      2.367808 ns  2.367808 ns
worst setup, functional, slow                   +0.2461 ns   +0.2461 ns
worst hold, functional, fast                    +0.0287 ns   +0.0287 ns
worst setup, scan shift, slow                   +3.9042 ns   +3.9042 ns
worst hold, scan shift, fast                    +0.0287 ns   +0.0287 ns
============================================== ============ ============

The mean arrival agrees with sign-off's to less than 0.001 ps and the clock
power to less than 0.001 mW. The power is summed over the 2,193 cells that
sign-off counts as the clock network, with the workload's pin activities and
no clock defined, as sign-off computes it.

2. Clock power by role
======================

The following table splits the clock power by the role of each cell, at the
typical corner with sign-off's typical extraction and the workload's
activities.

======================== ======= ================================ ==========
Role                     Cells   Cell                             Power (mW)
======================== ======= ================================ ==========
leaf buffer              721     sg13g2_buf_16                    9.461
trunk buffer             393     sg13g2_buf_16                    8.055
latency delay buffer     123     sg13g2_buf_16                    2.846
balance buffer           325     sg13g2_buf_4                     2.057
clock gate copy          275     sg13g2_slgcp_1                   1.507
repeater                 39      sg13g2_buf_16                    1.119
clock gate               45      sg13g2_slgcp_1                   0.213
clk_cfg tree buffer      67      sg13g2_buf_16                    0.163
dummy load               194     sg13g2_inv_1 (188), other (6)    0.068
clk_cfg delay            10      sg13g2_buf_4                     0.025
test clock mux           1       sg13g2_mux2_2                    0.012
clock network            2,193                                    25.523
======================== ======= ================================ ==========

Every buffer that the tree builder put on a clock path is an
``sg13g2_buf_16``, whose input presents 17.3 fF against 3.0 fF at a register
clock pin. The 1,344 of them take 21.6 mW, 85% of the clock network. Below
the 320 clock gates, 700 leaf buffers and 266 trunk buffers (13.0 mW), with
186 dummy loads, clock 2,907 registers, about four registers to a leaf
buffer. 114 of the 308 gated branches hold four registers or fewer and still carry 219
``buf_16`` below their gate. The cells that are there for their delay alone,
the 123 latency delay buffers and the 325 balance buffers, take 4.9 mW. The
97 registers of the free-running core tree take 60 clock cells of their own
(43 ``buf_16``, 1.27 mW), beginning with a chain of eleven ``buf_16`` behind
the test clock mux. Internal power is 19.06 mW of the total and switching
power 6.46 mW, on 16.2 pF of wire and 36.3 pF of pins.

Roles are read from the structure, as the script's comments give them, and
not from the tree builder's names. Of the 151 buffers that the tree builder
named as delay buffers on the core tree, 122 are counted as latency delay
buffers. Where it put its chain below a trunk buffer, the last buffer of the
chain took over the trunk's loads and is counted by that position (20 as
trunk, 5 as repeater and 4 as leaf).

3. Insertion delay and branches
===============================

The following table gives the arrival at the register clock pins on the
final database.

=========== ========== ====== ========= ========== ========== ==========
Mode        Clock      Corner Registers Earliest   Mean       Latest
=========== ========== ====== ========= ========== ========== ==========
functional  clk_core   slow   3,004     2.250 ns   2.327 ns   2.428 ns
functional  clk_core   fast   3,004     0.957 ns   1.006 ns   1.083 ns
functional  clk_cfg    slow   172       2.286 ns   2.317 ns   2.346 ns
functional  clk_cfg    fast   172       0.957 ns   0.970 ns   0.984 ns
scan shift  clk_cfg    slow   3,176     2.286 ns   2.368 ns   2.472 ns
scan shift  clk_cfg    fast   3,176     0.957 ns   1.025 ns   1.105 ns
=========== ========== ====== ========= ========== ========== ==========

A branch is the set of sinks below one clock gate, each region copy being a
branch of its own, or below one leaf buffer where no gate is on the way.
Each SRAM clock pin is a branch of its own. The following table gives the
spread of the branch means in functional mode.

================== ======== ====== ================= ================= ===========
Kind               Branches Sinks  Means, slow       Means, fast       Worst slew,
                                                                       slow
================== ======== ====== ================= ================= ===========
gated              308      2,907  2.250 to 2.427 ns 0.958 to 1.083 ns 0.062 ns
free-running leaf  16       97     2.324 to 2.351 ns 1.012 to 1.025 ns 0.054 ns
SRAM clock pin     9        9      2.350 to 2.472 ns 1.013 to 1.083 ns 0.215 ns
clk_cfg            14       172    2.287 to 2.344 ns 0.958 to 0.981 ns 0.037 ns
================== ======== ====== ================= ================= ===========

At the slow corner the earliest gated branch is
``u_cordic.g_stage[1].u_gate_stage.u_cell_region7`` and the latest
``u_input.u_gate_e0.u_cell_region4``. At the fast corner they are
``u_store.u_gate_capture_x1.u_cell_region6`` and
``u_store.u_gate_e3.u_cell_region10``. Most registers are driven by a leaf
buffer 15 or 16 cells below the clock port. In scan shift every core branch
arrives 0.044 ns later at the slow corner and 0.022 ns later at the fast
corner, which is the difference between the two paths into the test clock
mux.

4. Branch pairs
===============

Each launch branch was searched on its own for the worst path into every
endpoint (``find_timing_paths -from`` its clock pins, one path for each
endpoint), so the worst path between every pair of branches is exact. Paths
to and from ports are left out. A clock gate's enable check is counted as a
pair from the launch branch to the gate's own branch. Functional mode has
3,020 pairs (2,358 into register data pins, 532 clock gate enables, 86
into SRAM inputs, 31 recovery checks and 13 bounded crossings), and scan
shift has 2,976.

Setup
-----

35 pairs have less than 0.6 ns of setup slack at the slow corner, all in
functional mode, and the other 2,985 pairs with a setup check have more.
Every one launches from the prior-sweep registers of ``u_store`` (gate
``e3``) or from an SRAM read clock, and captures in the first stage of the
multipliers (gate ``e4``) or in the SRAM read-data registers. The following
table lists them, with the number of endpoints of each pair.

================================= ======================================== ========= =========
Launch branch                     Capture branch                               Slack Endpoints
================================= ======================================== ========= =========
u_store.u_gate_e3.u_cell_region13 u_cmul_x.u_gate_e4.u_cell_region15           0.246        41
u_store.u_gate_e3.u_cell_region17 u_cmul_y.u_gate_e4.u_cell_region2            0.275        33
u_store.u_gate_e3.u_cell_region11 u_cmul_x.u_gate_e4.u_cell_region15           0.337        42
u_store.u_gate_e3.u_cell_region12 u_cmul_x.u_gate_e4.u_cell_region15           0.345        42
u_store.u_gate_e3.u_cell_region13 u_cmul_x.u_gate_e4.u_cell_region14           0.386        21
u_store.u_gate_e3.u_cell_region1  u_cmul_y.u_gate_e4.u_cell_region2            0.387        33
u_store.u_gate_e3.u_cell_region2  u_cmul_y.u_gate_e4.u_cell_region2            0.399        33
u_store.u_gate_e3.u_cell_region13 u_cmul_x.u_gate_e4.u_cell_region12           0.419         3
u_store.u_gate_e3.u_cell_region3  u_cmul_y.u_gate_e4.u_cell_region2            0.434        33
u_store.u_gate_e3.u_cell_region2  u_cmul_y.u_gate_e4.u_cell_region1            0.446        24
u_store.u_gate_e3.u_cell_region11 u_cmul_x.u_gate_e4.u_cell_region14           0.477        21
u_store.u_gate_e3.u_cell_region3  u_cmul_y.u_gate_e4.u_cell_region1            0.481        31
u_store.u_store_y1.u_macro/B_CLK  u_store.u_gate_capture_y1.u_cell_region5     0.482         2
u_store.u_gate_e3.u_cell_region12 u_cmul_x.u_gate_e4.u_cell_region14           0.485        21
u_store.u_gate_e3.u_cell_region11 u_cmul_x.u_gate_e4.u_cell_region12           0.510         3
u_store.u_gate_e3.u_cell_region2  u_cmul_y.u_gate_e4.u_cell_region3            0.516        27
u_store.u_gate_e3.u_cell_region11 u_cmul_x.u_gate_e4.u_cell_region5            0.518         1
u_store.u_gate_e3.u_cell_region12 u_cmul_x.u_gate_e4.u_cell_region12           0.518         3
u_store.u_gate_e3.u_cell          u_cmul_y.u_gate_e4.u_cell_region1            0.519        28
u_store.u_store_y1.u_macro/B_CLK  u_store.u_gate_capture_y1.u_cell_region6     0.527         8
u_store.u_gate_e3.u_cell_region13 u_cmul_x.u_gate_e4.u_cell_region8            0.528        20
u_store.u_store_x1.u_macro/B_CLK  u_store.u_gate_capture_x1.u_cell_region6     0.534         8
u_store.u_gate_e3.u_cell_region26 u_cmul_x.u_gate_e4.u_cell_region15           0.537        41
u_store.u_gate_e3.u_cell_region17 u_cmul_y.u_gate_e4.u_cell_region1            0.538        24
u_store.u_gate_e3.u_cell_region16 u_cmul_y.u_gate_e4.u_cell_region2            0.544        31
u_store.u_gate_e3.u_cell_region2  u_cmul_y.u_gate_e4.u_cell                    0.546        14
u_store.u_gate_e3.u_cell_region3  u_cmul_y.u_gate_e4.u_cell_region3            0.551        30
u_store.u_gate_e3.u_cell_region1  u_cmul_y.u_gate_e4.u_cell_region3            0.566        30
u_store.u_store_x0.u_macro/B_CLK  u_store.u_gate_capture_x0.u_cell_region5     0.566         8
u_store.u_gate_e3.u_cell_region27 u_cmul_y.u_gate_e4.u_cell_region2            0.569        27
u_store.u_gate_e3.u_cell_region1  u_cmul_y.u_gate_e4.u_cell_region1            0.571        33
u_store.u_gate_e3.u_cell_region15 u_cmul_y.u_gate_e4.u_cell_region2            0.579        33
u_store.u_gate_e3.u_cell_region3  u_cmul_y.u_gate_e4.u_cell                    0.581        32
u_store.u_gate_e3.u_cell_region11 u_cmul_x.u_gate_e4.u_cell_region8            0.586        20
u_store.u_gate_e3.u_cell_region16 u_cmul_y.u_gate_e4.u_cell_region3            0.590        26
================================= ======================================== ========= =========

Hold
----

At the fast corner 498 pairs in functional mode and 506 in scan shift hold
by less than 0.15 ns, too many to list here, and most of them join two gated
branches. The following table counts them by the kinds of their branches.

======================== ============= ============= =============
Launch to capture        Below 0.06 ns Below 0.10 ns Below 0.15 ns
======================== ============= ============= =============
gated to gated           0 / 0         28 / 28       412 / 411
gated to SRAM            6 / 6         15 / 15       28 / 28
gated to free-running    3 / 3         10 / 10       25 / 25
free-running to gated    0 / 0         4 / 4         16 / 16
clk_cfg to clk_cfg       0 / 0         0 / 0         14 / 14
free-running to SRAM     0 / 0         2 / 2         3 / 3
clk_cfg to gated         - / 0         - / 4         - / 7
clk_cfg to free-running  - / 1         - / 2         - / 2
all                      9 / 10        59 / 65       498 / 506
======================== ============= ============= =============

Each cell gives functional mode, then scan shift. The other 2,509 pairs in
functional mode and 2,470 in scan shift hold by 0.15 ns or more. The
following table lists the pairs below 0.06 ns, with the difference of their
branch means at the fast corner (capture minus launch).

=============================================== ===================================== ======== ========= ==========
Launch branch                                   Capture branch                        Hold     Endpoints Mean skew
=============================================== ===================================== ======== ========= ==========
u_store.u_gate_e1.u_cell_region4                u_store.u_store_y1.u_macro/A_CLK      0.029    3         +0.006
u_store.u_gate_e1.u_cell                        u_store.u_store_y1.u_macro/A_CLK      0.035    14        +0.033
u_store.u_gate_e1.u_cell_region5                u_store.u_store_y1.u_macro/A_CLK      0.037    2         +0.022
u_store.u_gate_e1.u_cell_region6                u_store.u_store_x0.u_macro/A_CLK      0.041    14        +0.035
clkbuf_1_1__f_clk_cfg_regs (scan shift only)    clkbuf_4_3_0_clk_regs                 0.050    1         +0.078
u_store.u_gate_e1.u_cell_region14               u_store.u_store_y1.u_macro/A_CLK      0.051    3         +0.068
u_cordic.g_stage[2].u_gate_stage.u_cell         clkbuf_4_13_0_clk_regs                0.051    1         +0.041
u_cordic.g_stage[5].u_gate_stage.u_cell_region1 u_unwrap.u_phase_store.u_macro/A_CLK  0.053    4         +0.041
u_cordic.g_stage[0].u_gate_stage.u_cell         clkbuf_4_13_0_clk_regs                0.057    1         +0.028
u_cordic.g_stage[4].u_gate_stage.u_cell         clkbuf_4_15_0_clk_regs                0.059    1         +0.028
=============================================== ===================================== ======== ========= ==========

Clock gate enables are not tight. Their worst setup slack is 0.669 ns at
the slow corner and their worst hold slack 0.302 ns at the fast corner.

5. SRAM inputs
==============

The SRAM hold times grow with the slew at the SRAM clock pin. The following
table gives, for each SRAM clock pin, its slew and the worst hold slack of its
inputs with that input's hold time, on the final database in functional
mode.

====================== ========= =============================== ========= ===============================
SRAM clock pin         Slew,     Worst hold, slow                Slew,     Worst hold, fast
                       slow                                      fast
====================== ========= =============================== ========= ===============================
x0 A_CLK               0.039 ns  0.169 ns (A_DIN[21], 0.824 ns)  0.017 ns  0.041 ns (A_DIN[24], 0.313 ns)
x0 B_CLK               0.039 ns  0.807 ns (B_ADDR[1], 0.691 ns)  0.017 ns  0.242 ns (B_REN, 0.094 ns)
x1 A_CLK               0.095 ns  0.185 ns (A_DIN[21], 0.842 ns)  0.031 ns  0.110 ns (A_DIN[2], 0.357 ns)
x1 B_CLK               0.095 ns  0.768 ns (B_ADDR[1], 0.747 ns)  0.030 ns  0.314 ns (B_ADDR[1], 0.282 ns)
y0 A_CLK               0.036 ns  0.258 ns (A_DIN[5], 0.736 ns)   0.016 ns  0.087 ns (A_DIN[5], 0.300 ns)
y0 B_CLK               0.038 ns  0.442 ns (B_REN, 0.128 ns)      0.016 ns  0.118 ns (B_REN, 0.078 ns)
y1 A_CLK               0.215 ns  0.116 ns (A_DIN[5], 0.788 ns)   0.144 ns  0.029 ns (A_DIN[5], 0.328 ns)
y1 B_CLK               0.215 ns  0.399 ns (B_ADDR[1], 0.779 ns)  0.144 ns  0.068 ns (B_ADDR[1], 0.369 ns)
phase store A_CLK      0.037 ns  0.252 ns (A_ADDR[1], 0.749 ns)  0.016 ns  0.053 ns (A_ADDR[1], 0.306 ns)
====================== ========= =============================== ========= ===============================

SRAMs x1 and y1 share one leaf net, ``clknet_leaf_9_clk``, with their four
clock pins and a dummy load spread over 337 um. The extraction gives it 153
fF of wire where the clock-tree stage's estimate gave 66 fF, so y1's far pins
see 0.215 ns of slew at the slow corner, against 0.036 to 0.039 ns at the
SRAMs that have a leaf buffer of their own beside their pins. The hold times
of y1's inputs run from 0.397 to 0.981 ns at the slow corner, against 0.253
to 0.929 ns at y0, and y1's ``A_DIN[5]`` is the worst hold of the block in
both modes (+0.029 ns at the fast corner). Scan shift gives the same hold
slacks to within 0.001 ns.

6. Scan shift captures and port registers
=========================================

In scan shift ``clk_cfg`` drives both trees, so the crossings between them
are timed as paths of one clock. The following table gives the worst slack
of each group of endpoints on the final database, and the fast-corner hold
at the clock-tree stage for comparison.

================================================ ========= ======== ======== ======== ===========
Capture                                          Endpoints Setup,   Hold,    Hold,    Hold, fast,
                                                           slow     slow     fast     clock-tree
                                                           (ns)     (ns)     (ns)     stage (ns)
================================================ ========= ======== ======== ======== ===========
u_cfg_rx.config_q (clk_cfg tree to core tree)    32        38.366   0.356    0.072    0.018
u_cfg_rx.u_sync_snap_req first stage             1         38.726   0.370    0.060    0.080
u_cfg_rx.u_sync_status_ack first stage           1         38.755   0.343    0.050    0.055
u_regs.core_status_q (core tree to clk_cfg tree) 32        37.763   0.605    0.234    0.132
u_regs.u_sync_need first stage                   1         38.566   0.536    0.213    0.209
u_regs.u_sync_snap_ack first stage               1         38.605   0.500    0.198    0.178
u_regs.u_sync_status_req first stage             1         38.629   0.481    0.192    0.184
================================================ ========= ======== ======== ======== ===========

The snapshot capture rests on the ECO stage's delay cells. Without them, at
the clock-tree stage, it holds by 0.018 ns at the fast corner.

The following table gives how far the registers behind the ``cfg_*`` and
``scan_*`` ports lie from the common mean of every register in scan shift
(2.368 ns slow, 1.025 ns fast).

============================== ========= ==================== ====================
Ports                          Registers Offset, slow         Offset, fast
============================== ========= ==================== ====================
cfg_* inputs                   66        -0.080 to -0.046 ns  -0.067 to -0.054 ns
cfg_ack, cfg_rdata             33        -0.074 to -0.046 ns  -0.061 to -0.054 ns
scan_in                        8         -0.032 to +0.045 ns  -0.050 to +0.017 ns
scan_out                       8         -0.068 to +0.065 ns  -0.063 to +0.037 ns
============================== ========= ==================== ====================

The ``clk_cfg`` tree was balanced to the functional mean of the core tree.
In scan shift the core tree arrives 0.044 ns later through the mux's
``clk_cfg`` input, so the ``clk_cfg`` port registers sit 0.05 to 0.08 ns
before the common mean. In functional mode the ``cfg_*`` registers lie
within 0.029 ns of the ``clk_cfg`` mean at the slow corner.

7. Clock path of the worst setup path
=====================================

The worst setup path of the block (functional mode, slow corner, +0.246 ns)
runs from ``u_store.e3_prior_x[11]`` to ``u_cmul_x.re_carry_q[17]``. The
following table gives its launch clock path level by level, with the late
derate, from sign-off's extraction.

===== ======================================= ============== ====== ========= =========
Level Instance                                Cell           Fanout Delay     Arrival
===== ======================================= ============== ====== ========= =========
0     clk_core (port)                                        2      0.088 ns  0.088 ns
1     u_clk_mux.u_cell                        sg13g2_mux2_2  2      0.314 ns  0.403 ns
2     clkbuf_0_clk                            sg13g2_buf_16  2      0.181 ns  0.584 ns
3     clkbuf_1_0_0_clk                        sg13g2_buf_16  1      0.118 ns  0.702 ns
4     clkbuf_1_0_1_clk                        sg13g2_buf_16  1      0.115 ns  0.817 ns
5     clkbuf_1_0_2_clk                        sg13g2_buf_16  2      0.118 ns  0.935 ns
6     clkbuf_2_1_0_clk                        sg13g2_buf_16  1      0.114 ns  1.049 ns
7     clkbuf_2_1_1_clk                        sg13g2_buf_16  2      0.119 ns  1.168 ns
8     clkbuf_3_2_0_clk                        sg13g2_buf_16  1      0.120 ns  1.288 ns
9     clkbuf_3_2_1_clk                        sg13g2_buf_16  2      0.128 ns  1.416 ns
10    clkbuf_4_5_0_clk                        sg13g2_buf_16  5      0.135 ns  1.551 ns
11    clkbuf_leaf_14_clk                      sg13g2_buf_16  4      0.314 ns  1.865 ns
12    clock_balance_24512551                  sg13g2_buf_4   1      0.142 ns  2.007 ns
13    u_store.u_gate_e3.u_cell_region13       sg13g2_slgcp_1 1      0.211 ns  2.217 ns
14    clkbuf_0_u_store.clk_e3_region13        sg13g2_buf_16  2      0.160 ns  2.377 ns
15    clkbuf_1_0__f_u_store.clk_e3_region13   sg13g2_buf_16  3      0.113 ns  2.490 ns
===== ======================================= ============== ====== ========= =========

The register's clock pin follows at 2.492 ns. The capture path shares only
the port, the mux and ``clkbuf_0_clk`` with it, then runs through
``clkbuf_1_1_0_clk`` to ``clkbuf_4_13_0_clk``, ``clkbuf_leaf_24_clk``, a
balance buffer and ``u_cmul_x.u_gate_e4.u_cell_region15``, and reaches the
register at 2.208 ns with the early derate. Of the 0.283 ns between the late
launch and the early capture, 0.043 ns is the difference of the two
branches' means, 0.058 ns is the derate on the shared port, mux and first
buffer, which the reconvergence credit gives back, and about 0.18 ns is the
derate on the 1.9 ns of clock path that the two do not share.

.. code-block:: text

     5    0.2905    0.1165    0.1347    1.5510 ^ clkbuf_4_5_0_clk/X (sg13g2_buf_16)
     4    0.0462    0.0486    0.3139    1.8649 ^ clkbuf_leaf_14_clk/X (sg13g2_buf_16)
                             -0.2200    9.3951   clock uncertainty
                              0.0575    9.4526   clock reconvergence pessimism
                             -0.3622    9.0904   library setup time
                                        0.2461   slack (MET)

8. Clock-tree stage against sign-off
====================================

The following table compares the clock-tree stage database, timed with the
flow's placement estimate, with sign-off on the final database. The
clock-tree stage comes before the repair at global routing and the ECO
stage, so its slacks differ by those repairs as well as by the parasitics.

============================================= ======================= =======================
Figure                                        Clock-tree stage        Sign-off, final
============================================= ======================= =======================
mean ``clk_core`` arrival, functional, slow   2.388 ns                2.327 ns
mean ``clk_core`` arrival, functional, fast   1.009 ns                1.006 ns
mean ``clk_cfg`` arrival, functional, slow    2.371 ns                2.317 ns
mean arrival, scan shift, slow                2.416 ns                2.368 ns
mean arrival, scan shift, fast                1.020 ns                1.025 ns
register branch means, functional, slow       2.318 to 2.446 ns       2.250 to 2.427 ns
register branch means, functional, fast       0.966 to 1.063 ns       0.958 to 1.083 ns
worst SRAM clock-pin slew, slow               0.072 ns                0.215 ns
worst setup, functional, slow                 +0.151 ns (a port),     +0.246 ns
                                              +0.198 ns in the pairs
worst hold, functional, slow                  +0.192 ns               +0.116 ns
worst hold, functional, fast                  +0.065 ns               +0.029 ns
worst hold, scan shift, fast                  +0.018 ns               +0.029 ns
pairs under 0.6 ns setup, slow                18                      35
pairs under 0.15 ns hold, fast, functional    480                     498
clock network power, typical                  25.61 mW (estimate)     25.52 mW
============================================= ======================= =======================

On this design the estimate reads the slow-corner mean 0.06 ns late and the
fast-corner mean within 0.003 ns, and it reads the spread of the branch
means 0.05 ns narrower at the slow corner than the extraction does. It
misses the slew on the shared SRAM leaf net of section 5. Its clock power is
0.4% above sign-off's. On the clock-tree stage database the activity file
names every pin of the tree, and with the tree's own cells taken out of it
(so that 3,744 pins took the activity of their clock gate or clock) the
estimate gave the same 25.61 mW.

9. Running the tables
=====================

The tables of this record were written by the following sessions, each at 4
threads, with ``build`` the build folder of run 29's clone.

.. code-block:: text

   CLOCK_ODB=build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb CLOCK_MODE=func \
   CLOCK_CORNER=slow CLOCK_SPEF=build/signoff/pdm/parasitics/slow_1p08V_125C.spef \
   CLOCK_OUT=build/clock/final_func_slow \
   openroad -no_splash -threads 4 -exit scripts/clock_report.tcl

   CLOCK_ODB=build/pdm/results/ihp-sg13g2/pdm/base/4_cts.odb CLOCK_MODE=shift \
   CLOCK_CORNER=fast CLOCK_OUT=build/clock/cts_shift_fast \
   openroad -no_splash -threads 4 -exit scripts/clock_report.tcl

   CLOCK_ODB=build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb CLOCK_CORNER=typ \
   CLOCK_SPEF=build/signoff/pdm/parasitics/typ_1p20V_25C.spef \
   CLOCK_ACTIVITY=build/signoff/pdm/activity/activity.tcl CLOCK_OUT=build/clock/power \
   openroad -no_splash -threads 4 -exit scripts/clock_report.tcl

A timing session writes ``sinks.tsv``, ``branches.tsv`` (with a line for each
clock), ``clock_cells.tsv``, ``pairs.tsv``, ``sram.tsv``,
``port_registers.tsv``, ``worst_setup.rpt`` and ``worst_hold.rpt``, and in
scan shift ``shift_captures.tsv``. A power session writes ``power.tsv`` and
``power_cells.tsv``. The script stops with a non-zero exit when an input is
missing, a table comes out empty or a path end has no known capture branch.
A session took 34 to 46 s on the final database, 32 to 42 s on the
clock-tree stage and 9 to 17 s for the power.

10. What was not run
====================

* Timing at the typical corner was not run. The power is at the typical
  corner only.
* The global-routing stage database was not measured, so nothing calibrates
  the estimate between the clock-tree stage and the final database.
* Sign-off itself was not run again. Its report of run 29 is the reference
  of section 1.
* Paths to and from ports are not in the pair tables. The port registers of
  section 6 come from the worst path of each register to or from a port.
* The ``Endpoints`` columns count one worst path for each endpoint of a pair,
  not every path.
* In scan shift a path search from register clock pins did not return within
  30 minutes while ``scan_mode`` and ``scan_en`` kept the reference pin of
  their input delays. The script drops that reference pin for ports that the
  mode holds constant. Such a port starts no path, and every worst slack of
  section 1 still equals sign-off's.
* Roles come from structure and a 100 um length rule, so the split between
  trunk, repeater and latency delay buffers is a convention of the script.
* The clock-tree stage power is an estimate on the workload's activities of
  run 29's netlist and is not sign-off's figure.
