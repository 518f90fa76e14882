=====================================================
020: Clock trees rebuilt for power
=====================================================

Release 1.0 spent 25.5 of its 62.7 mW on the clock network (record 019).
The tree was rebuilt in three attempts, each judged at the clock-tree stage
on run 29's placed database (release 1.0, before the FIFO change) and not
routed further. Run 30 of the run table is this set of trees. The figures
below come from the following estimates on each clock-tree database after
``post_cts.tcl``:

- clock network and block power at the typical corner with placement
  parasitics and the workload activity of run 29's sign-off, where each new
  clock buffer takes the activity of the gate or mux above it. On run 29's
  own clock-tree database this gives 25.6 mW, against sign-off's 25.5 mW on
  the routed block.
- mean late arrival of the rising edge at the ``clk_core`` register clock
  pins at the slow corner, with the 5% late derate, from placement
  parasitics, as ``clock_balance.tcl`` reads it. On run 29's clock-tree
  database this reads 2.509 ns. Sign-off's measure, midway between early and
  late on the routed block, gives 2.327 ns, and the same measure on the
  clock-tree database 2.388 ns (record 019).
- worst setup slack at the slow corner and worst hold slack at the fast
  corner after the clock-tree stage's repair, with the flow's margins of
  0.15 and 0.06 ns.

1. Results
==========

The following table gives each tree. Buffers count the tree's own cells on
the clock nets, balance the cells that ``clock_balance.tcl`` added to the
core tree, and gates the clock gates with their copies. Setup is read at the
slow corner and hold at the fast one.

==== =========================================== ======= ======= ===== ======== ======== ======= ======== =======
Tree Structure                                   Buffers Balance Gates Clock mW Block mW Mean ns Setup ns Hold ns
==== =========================================== ======= ======= ===== ======== ======== ======= ======== =======
1.0  stock builder, 100 um repeaters, all buf_16 1,343   325     320   25.6     62.1     2.509   +0.148   +0.065
1a   stock, load-limit derate 0.05, 300 um       1,306   226     320   24.1     60.6     1.982   +0.177   +0.059
1b   stock, buf_4 and buf_8 only, 300 um         1,315   487     320   16.3     52.7     2.274   +0.133   +0.056
2a   own leaves under each gate, stock trunk     827     674     320   11.4     47.6     2.069   +0.130   +0.058
2b   as 2a, two clustering levels, 500 um        817     640     320   11.0     47.2     1.999   +0.209   +0.061
3a   own trunk, leaves under 320 gates           770     817     320   11.1     47.5     1.972   +0.068   +0.062
3b   gate copies of 8 in 50 um                   360     1,649   879   18.7     55.0     1.774   +0.165   +0.058
3c   as 3b, delay cells high in the tree         360     765     879   11.6     47.9     1.750   +0.187   +0.052
3d   gate copies of 8 in 80 um, 32 fF gates      428     550     634   9.6      46.0     1.746   +0.160   +0.054
3e   as 3d, 20 fF gates, buffer per SRAM pin     571     516     634   9.8      46.1     1.789   +0.192   +0.050
==== =========================================== ======= ======= ===== ======== ======== ======= ======== =======

Tree 3e is the one adopted. Its register clock pins read at most 0.097 ns
of slew at the typical corner from placement parasitics, where 3d read
0.142 ns against sign-off's limit of 0.15 ns.

2. Attempt 1: the stock builder with smaller buffers
====================================================

The tree builder picks its buffers by derating their Liberty load limits by
0.01, so it chose ``sg13g2_buf_16`` for every level. With a derate of 0.05
it still did (tree 1a). Given only ``sg13g2_buf_4`` and ``sg13g2_buf_8``
(tree 1b) it saved 9.3 mW, but kept the structure: every gated net got a
root buffer and a branching level, three buffers or more even for two
registers, and 1,019 of its 1,315 buffers sat under the gates.

.. code-block:: text

   gate sinks 2     gates 32   buffers under them  96
   gate sinks 4     gates 42   buffers under them 126
   gate sinks 8     gates 67   buffers under them 201

The mean insertion stayed at 2.27 ns, because the structure set it.

3. Attempt 2: own leaves, stock trunk
=====================================

Tree 2a grouped each gate's registers into leaves of eight with one buffer
sized for the leaf's load, and gave the stock builder only the nets above
the gates. The clock network fell to 11.4 mW, but the gates' clock pins
arrived at 1.56 to 1.72 ns. The test clock mux drove the roots of both of
the builder's trees, 600 um apart, and its binary trunk was four to five
levels deep:

.. code-block:: text

     1    0.089    0.161    0.127    0.127 ^ clk_core (in)
     2    0.137    0.442    0.548    0.675 ^ u_clk_mux.u_cell/X (sg13g2_mux2_2)
     2    0.095    0.073    0.255    8.273 ^ clkbuf_0_clk/X (sg13g2_buf_16)
     2    0.071    0.048    0.131    8.403 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
     4    0.113    0.063    0.124    8.527 ^ clkbuf_2_1_0_clk/X (sg13g2_buf_16)
     5    0.099    0.058    0.142    8.668 ^ clkbuf_4_7_0_clk/X (sg13g2_buf_16)
     4    0.041    0.087    0.180    8.848 ^ clkbuf_leaf_20_clk/X (sg13g2_buf_4)

The builder no longer saw the gated branches' delay, so it left the
free-running registers 0.9 ns early, and the balance script's one
``sg13g2_buf_4`` per early branch and round came to 674 buffers (4.0 mW).
Two levels of sink clustering and 500 um between repeaters (tree 2b) took
the mean to 2.0 ns.

4. Attempt 3: own trunk, gates as leaf drivers
==============================================

``clock_tree.tcl`` builds both trees itself, level by level, with spans of
150, 400, 900 and 2,000 um and at most eight loads a buffer, and the root
buffer sits beside the mux. Tree 3a kept the 320 gates with leaves under
them: the branches spread from 1.37 to 1.99 ns, since a gate with a driver
and leaves lies two levels deeper than one that drives its registers alone.
Tree 3b instead copied each gate for every eight registers within 50 um, so
that the gate copy is the leaf driver, and the branches started at 1.33 to
1.79 ns. Its 879 branches then took 1,649 balance buffers.

``clock_balance.tcl`` was changed to put its delay as high in the tree as
the branches allow. Each round walks the tree from the root, and a cell goes
in front of the highest cell under which every branch still lacks at least
0.10 ns, the longest of ``sg13g2_dlygate4sd3_1``, ``sd2_1``, ``sd1_1`` and
``sg13g2_buf_2`` that fits. This took tree 3c to 765 cells. The gate span
of 80 um (tree 3d) cut the gates to 634, but a gate that drives 32 fF gives
its registers 0.142 ns of slew at the typical corner. With the gate's load
held to 20 fF, and an ``sg13g2_buf_4`` of its own for each SRAM clock pin
to keep the SRAMs' input hold low, tree 3e reads 0.097 ns.

5. Trial build
==============

Run 31 built the adopted tree with the six-entry FIFO (commit 5fec55d's
design) in a working folder from synthesis through the ECO stage, and ran
sign-off and the project's own checks on it. Every check passed but
``record``, which compared the figures with release 1.0's record:

.. code-block:: text

   FAIL  record       13 of 17 items passed, 0 s
           fail cell_area_um2: 5.8046e+05, recorded as 6.2773e+05 (within 1.26e+04)
           fail power_mw: 46.641, recorded as 62.738 (within 1.25)
   SIGNOFF FAIL pdm (not signed off): 28 passed; failed: record

=============================== ============= ===============
Figure (sign-off)               Release 1.0   Run 31
                                (run 29)
=============================== ============= ===============
clock network power             25.5 mW       9.35 mW
block power                     62.7 mW       46.6 mW
``clk_core`` mean insertion     2.327 ns      1.682 ns
setup, slow corner              +0.246 ns     +0.194 ns
hold, fast corner               +0.029 ns     +0.030 ns
=============================== ============= ===============

At the clock-tree stage ``clock_balance.tcl`` read the mean late arrival of
the core registers at 1.766 ns. Sign-off's measure, midway between early and
late, gives 1.683 ns on the clock-tree database and 1.682 ns on the routed
block, where release 1.0's were 2.388 and 2.327 ns (record 019). The
branch means, however, spread over 0.34 ns at sign-off against 0.11 ns at
the clock-tree stage (record 021). The closing run is record 021.

6. Not run
==========

No tree was routed but 3e. Skew targets per branch group from path slack
were not tried: every branch is still delayed to the latest, and the setup
slack did not call for more.
