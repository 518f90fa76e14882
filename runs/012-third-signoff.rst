=====================================================
012: Third full sign-off, on the frozen design
=====================================================

Run 19 took the frozen RTL through the whole flow with two changes against
run 17. The rows of the strips north of X0 and south of Y0 end at the SRAM
column's east edge (22 rows trimmed), and ``clock_roots.tcl`` splits every
clock gate whose registers spread over more than 150 um, down to single
registers (275 gate copies instead of 167). Its ECO stage repaired on
placement parasitics and routed the block again. ``make signoff`` with
``SIGNOFF_ARGS=--record`` then ran the sign-off command, whose figures are
in ``signoff.csv``, and the project's own checks.

.. code-block:: text

   [INFO FLW-0973] Clock balance: core branch means 2.711 to 2.866 ns after 306 buffers.
   Global route setup slack, slow corner, diodes aside: 0.0667 ns
   finish report_wns: wns max 0.00        (base variant, nominal extraction)
   SIGNOFF FAIL pdm (not signed off): 26 passed; failed: slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK FAIL: 124 Metal1 shapes in the keep-out
   SCAN PASS
   XCHECK PASS

Clocks failed only on pending rows of run 16 that no longer matched: the
clock-pin slew at typical fell from 204.7 ps to 42 ps, and the port skew in
scan shift from 2.97 ns to 0.24 ns against 1.2 ns. Hold in shift mode went
from -2.97 ns to -0.03 ns. DRC, LVS, antennas, routing, equivalence, gate
simulation, crossings and IR drop passed.

The misses by class are given in the following table.

=================== ============================== ======================================================
Class               Count and worst figure         Where
=================== ============================== ======================================================
setup               14 endpoints, -0.689 ns slow    store capture gate enables from ``e1_valid_q``
hold, functional    3 endpoints, -0.019 ns fast     phase store ``A_DIN`` from ``u_unwrap.phase_q``
hold, shift         5 endpoints, -0.029 ns slow     ``u_cfg_rx.status_snap`` to ``u_regs.core_status_q``
ports, port skew    none                            0.24 ns in shift, limit 1.2 ns
slew                4 pins, 0.655 ns (0.595)        SRAM ``A_ADDR[4]`` of Y0 and Y1, slow corner
capacitance         4 pins, 329.6 fF (300)          ``u_input.e0_bin[3]``, ``u_store.e2_bank_q``
crossings, DRC, LVS none                            pass
IR, antennas        none                            0.18% (2.2 mV), pass
keep-out (own)      124 Metal1 shapes               cell rails of the row under the keep-out
=================== ============================== ======================================================

The setup misses were not seen by the flow. The ECO's estimate gave +0.08 ns
before its repair, and its own extraction -0.20 ns after the reroute, while
sign-off read -0.69 ns. Two causes were found on the worst path. A fanout
buffer that the ECO repair inserted for 0.12 pF of estimated load drove
0.27 pF, because its net runs round the back-to-back X1 and Y1 pair, which
the placement estimate does not see. And sign-off scales the kit's nominal
capacitance by 1.12 at the slow corner, which the flow's estimates did not.
The next run scales the estimates by corner as sign-off does, and the ECO
stage repairs on global-routing parasitics of the final placement, which
follow the routes round the SRAMs.

The keep-out on the frozen outline starts exactly on a row edge (y =
861.84 um), and the cells of the row below it drew their Metal1 rails
0.22 um into it. ``check_floorplan.tcl`` did not see them, because it reads
the database, where those rails belong to the cells. The row below the
keep-out now ends at its west edge too.

=================================== ============== ==============
Figure                              Run 16         Run 19
=================================== ============== ==============
setup WNS, func, slow (ns)          -1.403         -0.689
setup endpoints missing             46             14
hold WNS, func, fast (ns)           +0.021         -0.019
hold WNS, shift, slow (ns)          -2.965         -0.029
clock-pin slew at typical (ps)      204.7          42.0
port skew, shift, slow (ns)         2.97           0.24
clock skew (ns)                     3.42           0.46
slew pins over, slow                29             4
capacitance pins over, slow         7              4
DRC markers (deck)                  0              0
static drop (mV)                    1.7            2.2
power (mW)                          58.0           63.4
utilization, sign-off (%)           62.7           63.4
=================================== ============== ==============

Power rose by 5.4 mW, and the clock network by 5.9 mW of it (20.2 mW to
26.0 mW): the 306 balance buffers and the 108 further gate copies switch at
every edge.

Not run or not checked: the design was not signed off, the GDS keep-out
check failed, and the hold misses were not repaired by an ECO round.
