==========================================================
035: Floorplan trial of the single-port derivative
==========================================================

Runs 65 to 68 built release 3.0's RTL (commit 0022766, the store on one
``RM_IHPSG13_1P_256x64_c2_bm_bist`` per channel) at 6.666 ns with the 150 MHz
grade's constraint set and the derivative's flow variant in
``build/pdm150sp``, at six threads. Scan flops, clock gates, 5% OCV and the
0.22 ns setup uncertainty were in. The worst setup path of each class
(launching unit to capturing unit) was read with ``make pdm150sp-classes`` at
the slow corner on placement estimates, on both cell Liberty revisions.

1. Synthesis and outline (run 65)
=================================

Synthesis gave 444,590.3 um\ :sup:`2` of standard cells without the ABC
buffers and 235,849.6 um\ :sup:`2` of macros (two 1P_256x64 and the phase
store). The plan's rule of 54% starting utilization over the core less the
keep-out gave the outline frozen in ``pdm150sp/outline.mk``.

.. code-block:: text

   outline: die 1417.50 x 945.00 um, core 1397.28 x 922.32 um, utilization 0.5413
   Keep-out: 189.00 um square at (1228.50, 756.00)
   Macro u_store.u_store_y.u_macro        MX  at (60.00, 11.34)
   Macro u_store.u_store_x.u_macro        R0  at (60.00, 812.70)
   Macro u_unwrap.u_phase_store.u_macro   MX  at (989.28, 11.34)
   Placed 226 signal pins from /work/main/pdm150sp/pins.txt

The die is 1,339,537.5 um\ :sup:`2`, 23% below release 2.0's
1,740,862.9 um\ :sup:`2` and under the locked ceiling of 1,480,000 um\
:sup:`2`. The power grid inserted the macro grid over all three SRAMs
(``SRAM_MASTERS``).

Global placement then stopped in the spare-group planner.

.. code-block:: text

   [ERROR FLW-0990] No legal spare group site reaches the row point at (1225.8, 912.9) um.

The point lies in the corner between the core's north edge and the
keep-out's west edge. The planner searched from the middle of the unreached
points along each axis only, and every site on the axes there either crossed
the keep-out or the core's edge margin. A second search along the diagonals
now runs when the first finds nothing (commit b5955aa), and it placed a
group there. The planner then made 62 groups, 33 of them for rows out of the
grid's reach.

2. Placement (runs 66 and 67)
=============================

The floorplan check after global placement failed in run 66 on the
derivative's own macros, because the check still expected the grade's five
SRAMs.

.. code-block:: text

   FAIL: flow: macro master RM_IHPSG13_1P_256x64_c2_bm_bist has no Liberty model, it is not in PDM_SRAM_MASTERS
   FAIL: flow: 128 unconstrained endpoints: {u_store.prior_pair_x_q[0]$_DFF_P_/D} ...
   FAIL: flow: expected 5 macros, found 3

With the derivative's masters and instances passed to the check it passed in
all three modes. The setup repair after detailed placement found no
violation and stopped at +0.07 ns, because the flow's setup margin does not
reach the placement stage. The worst paths were a CORDIC stage and the
magnitude estimate of ``u_norm``, both 23 cells deep, with single-drive XOR
gates and flop outputs driving five to seven loads at 0.5 to 0.8 ns of slew.
Routing waits for +0.3 ns on every logic class at placement on 0.1.4, so the
derivative's placed repair aims at 0.35 ns (``PLACE_SETUP_MARGIN``, commit
563eac5). Run 67 repaired 27 endpoints with 20 buffers, 5 resized cells and
10 pin swaps, at no visible area.

The following table gives the classes that decide the derivative, with
clocks ideal after placement (runs 66 and 67) and propagated after the clock
tree (run 68), on revision 0.1.4, and run 67 on 0.1.3.

=================================== ======== ======== ======== ======== =====
Class                               Run 66   Run 67   Run 67   Run 68   Cells
                                    placed   placed   placed   tree     run 67
                                    0.1.4    0.1.4    0.1.3    0.1.4
=================================== ======== ======== ======== ======== =====
SRAM Y read to E2 capture           +0.388   +0.388   +0.389   +0.921   2
SRAM X read to E2 capture           +0.417   +0.417   +0.418   +0.903   2
phase-store read to capture         +0.633   +0.633   +0.634   +1.134   1
``u_cordic`` stages                 +0.069   +0.359   +0.567   +0.182   23
``u_norm`` E8 to E9                 +0.255   +0.357   +0.559   +0.254   27
``u_norm`` to ``u_cordic``          +0.320   +0.385   +0.619   +0.150   25
``u_cmul_y`` E5, E6                 +0.313   +0.420   +0.704   +0.286   23
input stream to ``u_input``         +0.329   +0.456   +0.514   +0.258   7
output stream to ``u_outbuf``       +0.492   +0.492   +0.554   +0.129   8
``u_store`` to ``u_cmul_x`` (E4)    +0.752   +0.752   +0.921   +0.625   21
``u_store`` to ``u_cmul_y`` (E4)    +1.095   +1.095   +1.343   +0.962   24
``u_cmul_x`` to ``u_accum`` (loop)  +0.983   +0.983   +1.203   +0.939   20
E0 to SRAM X enable (``A_MEN``)     +4.213   +4.213   +4.218   +1.389   3
E1 to SRAM X write data             not read +6.047   +6.051   +5.050   3
=================================== ======== ======== ======== ======== =====

Every logic class kept at least +0.357 ns placed on 0.1.4, so the rule for
routing was met. The half select into the Booth recoding (``u_store`` to
``u_store``, E2 to E3) kept +1.914 ns placed and +1.701 ns after the tree, the SRAM reads kept +0.39 ns
with ideal clocks and +0.90 ns with the 0.6 ns advance after the tree, and
the SRAM inputs from E0 and E1 kept over 1.3 ns after the tree. The enable
net ``e0_valid`` drives 36 loads (both SRAMs and the E1 gates) over 1.7 mm,
and is the SRAM input class nearest to its limit.

The picture ``runs/placed150sp.png`` shows run 67's placement, each cell
coloured by the unit of the registers that it drives: the X multipliers (red)
under the X SRAM along the north edge, the Y multipliers (purple) above the Y
SRAM along the south edge, the store's capture registers (green) at both
SRAMs' pins and the input registers (blue) at the west edge between them, the
accumulator (brown) between the two channels, normalization (pink) and the
CORDIC (cyan) eastward, and the output buffer (grey) and unwrapper (olive)
above the phase store. The spare groups are orange, and the keep-out is the
red square in the north-east corner.

3. Clock tree and global routing (run 68)
=========================================

The tree balanced the register branches to the 80th percentile (1.703 ns,
latest 1.797 ns) and put the SRAM trunk 0.6 ns ahead of the latest register
branch, at 1.011 ns on the flow's estimates.

.. code-block:: text

   [INFO FLW-0966] Clock balance: target 1.703 ns at quantile 0.8 of the branch means, latest 1.797 ns.
   [INFO FLW-0973] Clock balance: core branch means 1.011 to 1.797 ns after 355 buffers.
   [INFO FLW-0967] Clock balance: SRAM branch clock_core_sram_root_601/A at 1.011 ns.

Global routing had no overflow (Metal2 60.4%, Metal3 58.3% of the derated
resources, 2,180 mm of wire) and ended with the following slacks, against
the grade's +0.125 ns of setup in run 62.

.. code-block:: text

   setup slow 0.096
   hold slow 0.272
   setup fast 1.696
   hold fast 0.059
