==========================================================
031: Trial of release 1.4's RTL at 150 MHz
==========================================================

Runs 53 to 56 built release 1.4's RTL (the ID register applied to a copy of
release 1.3's RTL by ``eco/id_rtl.patch``) at 6.666 ns with the 150 MHz
grade's constraint set (``pdm150/constraints``) and release 1.3's flow and
floorplan, in ``build/trial150``. Scan flops, clock gates, 5% OCV and the
0.22 ns setup uncertainty were in. The worst setup path of each class
(launching unit to capturing unit) was read with
``pdm150/scripts/path_classes.tcl`` at the slow corner on placement
estimates, on both cell Liberty revisions. No RTL had been changed for the
grade.

1. Placement (run 53)
=====================

The flow's setup repair after detailed placement ended at +0.06 ns against
its margin of 0.15 ns. The following table gives the classes that decide the
grade, with clocks ideal after placement (run 53) and propagated after the
clock tree (run 55). Cells are the driving cells on the worst path, fanout
the largest load count of a net on it, and wire the sum of the half
perimeters of its nets, all after placement.

=================================== ======== ======== ======== ======== ===== ====== ======
Class                               Placed   Placed   Tree     Tree     Cells Fanout Wire
                                    0.1.4    0.1.3    0.1.4    0.1.3                 (um)
=================================== ======== ======== ======== ======== ===== ====== ======
SRAM y1 read to E2 capture          +0.065   +0.066   +0.472   +0.497   3     1      658
SRAM x0 read to E2 capture          +0.097   +0.098   +0.487   +0.515   3     1      597
phase-store read to E20 capture     +0.664   +0.665   +1.105   +1.136   1     1      126
u_store to u_cmul_x (E3 to E4)      +0.097   +0.259   +0.155   +0.363   25    8      1,404
u_store to u_cmul_y (E3 to E4)      +0.153   +0.412   +0.178   +0.379   26    8      1,780
u_norm to u_cordic (E10 to E11)     +0.081   +0.349   +0.175   +0.370   20    8      1,140
u_cordic to u_cordic                +0.212   +0.409   +0.162   +0.383   21    8      1,109
u_norm to u_norm (E8 to E9)         +0.147   +0.361   +0.240   +0.469   22    8      807
input stream to u_input (E0)        +0.297   +0.363   +0.118   +0.210   9     7      991
output stream to u_outbuf           +0.716   +0.781   +0.160   +0.259   9     3      556
u_store to SRAM x1 inputs           +3.956   +3.970   +0.219   +0.284   4     6      1,067
u_cmul_x to u_cmul_x (E5, E6)       +0.373   +0.619   +0.257   +0.555   20    6      1,289
u_cmul_x to u_accum (loop, E7)      +1.015   +1.206   +0.820   +1.035   22    8      943
u_unwrap to u_unwrap                +0.982   +1.180   +0.760   +0.986   22    8      740
=================================== ======== ======== ======== ======== ===== ====== ======

Release 1.3's own placement, read the same way, gives +0.454 ns at 7.407 ns
(``u_cordic``) and -0.287 ns at 6.666 ns, and release 1.3 lost about 0.3 ns
between this placed figure and its sign-off on 0.1.4 (+0.141 ns, run 45). The
grade therefore needs about 0.3 ns more than the trial on the logic classes.

2. Findings
===========

The five candidates were judged from these paths.

* The multiplicand broadcast from ``u_store`` into ``u_cmul_x`` and
  ``u_cmul_y`` is confirmed as a limiting class, at +0.097 ns (0.1.4) after
  placement, 25 cells deep over 1.4 to 1.8 mm of wire, but not at the 0.7 ns
  short that release 1.1's path suggested: the flow's repair recovers most
  of it. The E3 registers sit in the store's channel, and each Booth digit
  and operand bit fans out to the rows of both products.
* The SRAM reads are confirmed. With ideal clocks they keep only +0.065 ns,
  because the 5.59 ns clock-to-output (derated) leaves 0.5 ns for the wire
  and the scan flop's 0.35 ns setup, and no repair can shorten them.
* The late stream inputs are confirmed as the worst class once the clock
  tree exists (+0.118 ns). The E0 clock gates open on ``in_ready_q`` alone,
  so the path is ``in_valid`` into ``in_ready_q`` and the sweep state, 9 to
  10 cells behind the 3.3 ns input delay.
* The CORDIC stage depth is confirmed (+0.162 ns after the tree, and the
  worst class at global routing, section 4).
* The accumulator loop is rejected as a risk: its worst path keeps +0.82 ns
  after the tree.

3. SRAM clock advance (runs 54 and 55)
======================================

``SRAM_CLOCK_ADVANCE = 0.6`` hangs the SRAM leaf buffers on a trunk of their
own and balances them 0.6 ns ahead of the latest register branch. In run 54
that trunk hung on the test clock mux's output net, whose wire to the SRAM
column slowed every branch: the branch means before balancing were 1.563 to
2.713 ns, against 1.251 to 1.814 ns in release 1.3. Run 55 drives the SRAM
trunk through a buffer of its own beside the root.

.. code-block:: text

   [INFO FLW-0972] Clock balance: core branch means 1.094 to 1.923 ns before.
   [INFO FLW-0969] Clock balance: 1 SRAM branches 0.600 ns ahead of the registers.
   [INFO FLW-0973] Clock balance: core branch means 1.302 to 1.974 ns after 695 buffers.
   [INFO FLW-0967] Clock balance: SRAM branch clock_core_sram_root_624/A at 1.302 ns.
   Worst max slack, slow corner: 0.138 ns
   Worst min slack, fast corner: 0.060 ns

The SRAM reads rose to +0.47 to +0.49 ns. The SRAM inputs pay for it: the
write and memory enables from ``u_store.e1_valid_q`` (37 loads) fell from
+3.96 to +0.22 ns, because the enables' setup reaches 0.97 ns at the slow
corner and the hold delay added for the fast corner, where the advance is
only about half as long, lengthens them at the slow one.

4. Global routing (run 56)
==========================

Global routing of run 55's tree found no overflow. The repair began at
-0.816 ns with 674 failing endpoints on global-routing estimates, most of
them in the CORDIC stages, and ended within the routing gate.

.. code-block:: text

   0* |  0 |   0 |   0 | 0 |   0 | +0.0% | -0.816 | -134.9 | -112.4 | 674 | u_input.u_gate_e0.u_cell_region1/SCE
   final |  3 | 457 | 307 | 0 | 199 | +0.4% | 0.058 | -89.8 | 0.0 | 38 | u_outbuf.g_entry\[4\].u_gate_entry.u_cell/GATE
   setup slow 0.0118   hold slow 0.2656   setup fast 1.6588   hold fast 0.0528

Release 1.3 left global routing at -0.031 ns at 7.407 ns on the same
measure. The trial was not routed further: it served to judge the RTL
changes and the SRAM clock advance, which the grade's build takes up.
