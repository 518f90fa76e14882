=====================================================
014: ECO rounds on run 20's routed block
=====================================================

Runs 21, 22 and 23 repeated only the ECO stage on the routed base database
of run 20, each with one change, and were judged by the sign-off command.

Run 21 repaired setup to a margin of 0.3 ns on the global-routing estimate
instead of 0.05 ns, since sign-off had read run 20's worst paths about
0.5 ns below that estimate. The repair touched 471 cells and the estimate
rose to +0.177 ns, but after the reroute sign-off read -0.424 ns on the
same two Y multiplier endpoints, and hold at the fast corner missed by
0.004 ns on one SRAM address input. The change was dropped, and run 21 was
judged with a copy of the configuration pointing at its own build, so it
has no entry in ``signoff.csv``.

Run 22 kept the margin of run 20 and split the nets that reach SRAM inputs
in both channels. Three such nets were found, among them write address
bit 4, which one ``sg13g2_buf_4`` drove to X0, X1 and Y1 over 1,253 um of
routing round the X1 and Y1 pair. Each channel's pins now have a buffer of
their own beside them.

.. code-block:: text

   [INFO FLW-0963] ECO: 6 buffers for SRAM inputs shared by both channels.
   [INFO FLW-0962] ECO touched 276 cells and 105 nets.
   After   slow max slack: 0.197 ns      (ECO's own nominal extraction)
   After   fast min slack: 0.003 ns
   OPEN  slack        38 of 39 items passed
   fail setup/func/slow_1p08V_125C: -0.14779 ns, u_store.e3_prior_y[21] to
   u_cmul_y.re_carry_q[19]; 1 of 6929 endpoints miss

The SRAM address slew misses are gone at every corner. The setup miss is
left on one endpoint of the same Y multiplier path as in runs 20 and 21. Its
figure moved between -0.44 ns and -0.15 ns from one ECO round to the next,
while the flow's estimates called it met each time, so it rests on how the
repair and detailed routing treat a few nets of that multiplier. One capacitance pin
remains, a size-1 buffer on the enables of six copies of the X0 capture
clock gate.

Run 23 kept run 22's changes and repaired capacitance to 35% below the
limit instead of 20%, for the buffer on the six X0 capture gate enables.

.. code-block:: text

   [INFO FLW-0962] ECO touched 321 cells and 133 nets.
   After   slow max slack: 0.133 ns      (ECO's own nominal extraction)
   fail setup/func/slow_1p08V_125C: -0.22309 ns, u_store.e3_prior_y[23] to
   u_cmul_y.re_carry_q[19]; 2 of 6929 endpoints miss, by 0.2597 ns in all

The capacitance check passes, and the setup miss on the multiplier path
came back at -0.223 ns on two endpoints. Run 23 is kept as the final
database, since only setup is left there, and run 22's -0.148 ns is the
best figure that the ECO rounds reached on that path.

=================================== ========== ========== ========== ==========
Figure                              Run 20     Run 21     Run 22     Run 23
=================================== ========== ========== ========== ==========
setup WNS, func, slow (ns)          -0.440     -0.424     -0.148     -0.223
setup endpoints missing             2          2          1          2
hold WNS, worst mode and corner     +0.003     -0.004     +0.003     +0.006
slew pins over, slow                3          3          0          0
capacitance pins over, slow         1          1          1          0
=================================== ========== ========== ========== ==========

Run 22 was judged by ``make signoff`` with ``SIGNOFF_ARGS=--record``. It
gave SIGNOFF FAIL with 27 checks passing: electrical failed only because
the six slew rows of run 20 still stood in the pending list, and slack was
open.

Run 23 was judged by ``make signoff`` with ``SIGNOFF_ARGS=--record``, so
``signoff.csv`` holds its figures. It gave SIGNOFF FAIL with 27 checks
passing: electrical failed only on the two capacitance rows of run 22 that
no longer matched anything, and slack was open. With the pending list
brought to run 23, setup is the one miss. The project's own checks
(floorplan, clocks, GDS, scan shift, four-state) passed. Hold is met in
both modes at every corner (+0.006 ns at the fast corner, +0.075 ns in
shift at the slow corner), static drop is 0.13% (1.5 mV) at 65.6 mW, and
DRC, LVS and antennas pass.

Not run or not checked: run 21's DRC, LVS and later checks (its sign-off
was stopped once its timing was read), and any further ECO round.
