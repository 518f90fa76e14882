=====================================================
008: Clock gates at their registers
=====================================================

The first clock tree (run 11) was built on the placement of run 9 with
``clock_roots.tcl`` moving each of the 47 clock gates, and the test clock mux,
to the centre of its registers. The tree builder kept at most eight sinks
under each buffer. After the repair in ``post_cts.tcl`` one setup miss stayed,
at the enables of clock gates, and the tree was slow at its leaves.

.. code-block:: text

   Clock root u_cmul_x.u_gate_e4.u_cell    165 sinks, moved  570.7 um
   Clock root u_store.u_gate_e2.u_cell     105 sinks, moved  341.6 um
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Worst max slack, slow corner: -0.107 ns

Diagnosis
=========

One gate can clock registers far apart. ``u_store.u_gate_e2`` clocks the write
data of both SRAM channels and of the input strip, so its leaf net
``clknet_4_1_0_u_store.clk_e2`` reached seven flops between (31, 535) and
(353, 716) um, with a slew of 0.26 ns at the slow corner. The tree builder
treats each gate as one sink of the net above it and builds a small tree
behind it, however wide its registers spread. The gate's own clock then
arrives early against registers at the far ends of such a tree, which costs
the gating check, and the enable wire crosses the block.

Fix
===

``clock_roots.tcl`` now splits the registers of each gate at the median of
their longer side until each part spans at most 150 um (``CTS_GATE_REGION``)
or holds fewer than 16 registers, and gives each part a copy of the gate with
the same clock, enable and test enable, placed at the part's centre. Run 12
repeated run 11 with this change, and run 14 built the tree of the main build
(12 CORDIC iterations) the same way, with 167 copies of the 45 gates.

Result
======

The following table compares the two runs on the same placement, 16 CORDIC
iterations, with placement parasitics.

=========================================== ============== ==============
Figure                                      Run 11         Run 12
=========================================== ============== ==============
clock gates                                 47             223
setup WNS / TNS after repair, slow          -0.107 / -0.24 +0.065 / 0.00
hold WNS after repair, slow / fast          +0.07 / +0.03  +0.06 / +0.03
hold buffers inserted                       265            29
clk_core latency, slow, min to max          2.20 to 2.99   2.22 to 2.93
worst slew on a clock net, slow             0.26 ns        0.39 ns
SRAM clock pin against its capture regs     -0.27 to +0.03 -0.02 to +0.10
=========================================== ============== ==============

The SRAM clock pins sit on the first level of the tree with the clock gates,
and the tree builder's latency balancing brings them within 0.1 ns of the
registers that capture their read data, so no separate delay is inserted for
them. The worst slew of run 12 is at the input of the first buffer behind a
gate copy that legalization moved off an SRAM, where the gate (drive 1)
drives the wire alone. It is within Liberty's limits and no SDC sets a
clock-path transition limit.

Latency and slew come from ``check_clocks.tcl`` with placement parasitics,
because the trees were not routed. The skew figure there is the spread of
all sink latencies of the tree, not the skew between launching and capturing
registers, which is smaller.
