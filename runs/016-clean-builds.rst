=====================================================
016: Clean builds of the closing flow
=====================================================

Each run below is ``make signoff SIGNOFF_ARGS="--record -j 10"`` in a fresh
clone of the commit it names, with an empty build folder, so every stage
from synthesis through the ECO stage was rebuilt from committed files. The
flow ran at 8 threads.

1. Run 26 (commit f367e20)
==========================

Run 26 was the first clean build with the fitted wire figures, the setup and
hold margins of 0.15 and 0.06 ns, and the ECO stage that reads its
extraction as sign-off does. Global routing read setup at +0.141 ns and fast
hold at +0.061 ns. The ECO's first session ended at +0.171 ns setup and
+0.028 ns fast hold on its extraction, so the second session found nothing
to repair.

.. code-block:: text

   [INFO FLW-0970] Routed block meets setup and hold on its extraction, no repair round.
   FAIL  slack        39 of 40 items passed, 76 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
           pdm:slack:setup/func/slow_1p08V_125C: remove the row
   SIGNOFF FAIL pdm (not signed off): 27 passed; failed: slack

Sign-off's setup figure equals the ECO's to the picosecond (+0.171 ns). The
only failure was the pending row of run 23's setup miss, which no longer
matched anything, and it was removed. The whole run took 67 minutes.

2. Run 27 (commit 35d762b)
==========================

Run 27 added the fix of the apply-and-clear case to the RTL and two bench
runs. An earlier start of it was stopped at global routing, because the
continuous integration found 14 bench runs where sign-off allows 12; the
runs were merged into twelve first. Synthesis gave 34,387 logic cells
(34,656 before the fix). Global routing read +0.144 ns setup and +0.061 ns
fast hold. After the ECO's first session the extraction read two hold
misses, and the second session repaired them with one hold buffer and
routed its two nets with no marker.

.. code-block:: text

   After     fast min slack: -0.012 ns
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0971] Routed repair touched 2 nets.
   [INFO FLW-0975] Routed repair kept: setup 0.107 to 0.105 ns, hold -0.012 to 0.033 ns.
   FAIL  slack        38 of 39 items passed, 53 s
           fail hold/shift/fast_1p32V_m40C: -0.011482 ns (at least 0),
           u_regs.snap[26]$_DFF_P_/Q to u_cfg_rx.config_q[26]$_DFF_P_/D;
           12 of 6853 endpoints miss, by 0.07435 ns in all
   SIGNOFF FAIL pdm (not signed off): 27 passed; failed: slack

The miss is in scan shift, where the configuration snapshot crosses from
the ``clk_cfg`` tree into the core tree on one clock. The flow repairs the
functional mode only, in which this crossing has no hold check. The
placer set ``u_regs.snap[26]`` beside ``u_cfg_rx.config_q[26]`` (0.6 ps of
wire), and the capture clock arrived 0.19 ns after the launch clock, behind
the test clock mux, a balance buffer and the snapshot's clock gate. Every
other check passed, the project's own checks too, in 65 minutes. The ECO
stage now puts a delay cell on each ``config_q`` data input, as it did on
the status word's.

3. Run 28 (commit 7c53ea6)
==========================

Run 28 added the delay cells on the ``config_q`` inputs to the ECO stage
and changed nothing else, so every stage up to the ECO stage repeated run
27 exactly (global routing read the same slacks to the last digit). The
ECO's first session ended at +0.241 ns setup with two hold misses of up to
0.009 ns on its extraction, and the second session repaired them with one
hold buffer.

.. code-block:: text

   Extracted fast min slack: -0.009 ns
   [INFO FLW-0971] Routed repair touched 2 nets.
   [INFO FLW-0975] Routed repair kept: setup 0.241 to 0.241 ns, hold -0.009 to 0.029 ns.
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 778 s
   SIGNOFF PASS pdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SCAN PASS
   XCHECK PASS

Run 28 is signed off, and every project check passed. Scan-shift hold at
the fast corner is +0.029 ns. The whole run took 67 minutes, with the flow
at 8 threads and sign-off at 10. The lock check had nothing to compare in
the clone, which holds no locked copy beside it; in the working checkout
``signoff lock`` passes.

4. Figures
==========

The following table gives the main figures of the three runs, each from
sign-off.

=================================== ============ ============ ============
Figure                              Run 26       Run 27       Run 28
=================================== ============ ============ ============
verdict                             FAIL         FAIL         PASS
failed item                         stale        shift hold,  none
                                    pending row  fast
setup WNS, func, slow (ns)          +0.171       +0.105       +0.246
hold WNS, func, fast (ns)           +0.028       +0.033       +0.029
hold WNS, shift, fast (ns)          +0.028       -0.011       +0.029
logic cells after synthesis         34,656       34,387       34,387
cell area, final (um2)              634,461      627,298      627,730
utilization, whole core             63.5%        63.1%        63.1%
wire length (m)                     1.81         1.80         1.80
power, workload (mW)                63.5         62.8         62.7
static IR drop                      0.11%        0.17%        0.17%
port skew (ns)                      0.134        0.097        0.101
clock-pin slew, typical (ps)        40.3         38.5         39.0
ECO second session                  not needed   1 hold       1 hold
                                                 buffer       buffer
run time (min)                      67           65           67
=================================== ============ ============ ============
