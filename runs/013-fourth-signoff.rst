=====================================================
013: Fourth full sign-off, with estimates scaled as sign-off's
=====================================================

Run 20 rebuilt the frozen design from the floorplan with three changes
against run 19. Every stage estimated wires with ``layer_rc.tcl``, which
scales the kit's nominal capacitance by 1.12 at the slow corner and 0.88 at
the fast one, as sign-off's extraction does. The ECO stage routed the final
placement globally and repaired on that route, and put a delay cell in
front of each ``u_regs.core_status_q`` input. The row under the keep-out
ends at its west edge.

.. code-block:: text

   worst slack max 0.57                       (detailed placement, ideal clocks)
   Worst max slack, slow corner: -0.039 ns    (after the tree and its repair)
   Global route setup slack, slow corner, diodes aside: 0.0298 ns
   Repaired slow max slack: 0.055 ns          (ECO, global-routing estimate)
   After   slow max slack: -0.064 ns          (ECO, own nominal extraction)
   SIGNOFF FAIL pdm (not signed off): 27 passed; failed: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SCAN PASS
   XCHECK PASS

Hold is met in both modes at every corner (+0.003 ns at the fast corner),
the GDS keep-out check passes, and the clocks pass. The misses by class are
given in the following table.

=================== ============================== ===============================================
Class               Count and worst figure         Where
=================== ============================== ===============================================
setup               2 endpoints, -0.440 ns slow     ``u_store.e3_prior_y`` to ``u_cmul_y.re_carry_q``
hold                none                            +0.003 ns fast, +0.083 ns shift slow
ports, port skew    none                            0.19 ns in shift, limit 1.2 ns
slew                3 pins, 0.852 ns (0.595) slow   ``A_ADDR[4]`` of X0, X1 and Y1
capacitance         1 pin, 318.2 fF (300)           ``place11791``, six X0 capture gate enables
crossings, DRC, LVS none                            pass
IR, antennas        none                            0.13% (1.5 mV), pass
own checks          none                            floorplan, clocks, GDS, scan, four-state pass
=================== ============================== ===============================================

The slew misses sit on one net. A single ``sg13g2_buf_4`` drives write
address bit 4 to X0 and X1 in channel X and to Y1 in channel Y, and the
route runs 1,253 um round the X1 and Y1 pair. The ECO's estimate on the
global route did not flag it, so detailed routing drew that net longer than
its global route. The setup misses are two partial-product paths of the Y
multiplier whose size-1 gates drive 50 to 160 fF. The ECO's global-routing
estimate read +0.055 ns on them and its own extraction -0.064 ns, against
sign-off's -0.440 ns.

=================================== ============== ==============
Figure                              Run 19         Run 20
=================================== ============== ==============
setup WNS, func, slow (ns)          -0.689         -0.440
setup endpoints missing             14             2
hold WNS, worst mode and corner     -0.029         +0.003
clock-pin slew at typical (ps)      42.0           50.2
port skew, shift, slow (ns)         0.24           0.19
clock skew (ns)                     0.46           0.40
slew pins over, slow                4              3
capacitance pins over, slow         4              1
keep-out shapes (own GDS check)     124            0
DRC markers (deck)                  0              0
static drop (mV)                    2.2            1.5
power (mW)                          63.4           65.6
utilization, sign-off (%)           63.4           63.9
=================================== ============== ==============

Not run or not checked: the design was not signed off. A further ECO round
that repairs to a setup margin of 0.3 ns and repairs slew once more after
the antenna diodes was started on this database as run 21.
