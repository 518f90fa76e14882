=====================================================
009: First routed block and first full sign-off
=====================================================

Runs 13 to 15 took the main build (12 CORDIC iterations) from the clock tree
to GDS and through the ECO stage, and the full sign-off command was then run
once on the result of run 15. The verdict is **SIGNOFF FAIL**: 23 checks
passed, and structure, routing, drc, slack, clocks and electrical failed. No
pending list existed at the time of the run.

.. code-block:: text

   SIGNOFF FAIL pdm (not signed off): 23 passed; failed: structure, routing,
   drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

Global routing gate
===================

Run 13 routed globally without overflow, and the timing gate in front of
detailed routing stopped it.

.. code-block:: text

   check-grt: setup WNS -0.851504 ns, hold WNS 0.0319967 ns
   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: ANTENNA_3/A (internal path endpoint)

The flow constraints bound the scan ports with ``set_max_delay`` and no
``-to``, so every antenna diode that global routing puts on the ``scan_en``
tree becomes an endpoint of its own. No register sees that slack. The worst
register endpoint had +0.055 ns before the diodes went in. ``post_grt.tcl``
now writes the worst slack of each corner with the diode pins left out, and
the gate reads that. Global routing then gave -0.003 ns of setup and
+0.032 ns of hold, and detailed routing went ahead.

Detailed routing and the ECO stage
==================================

Detailed routing of run 14 converged in 18 minutes (9,064 markers after the
first pass, none after the seventh) and two antenna rounds left no violation.
The final report's extraction then read -1.35 ns of setup at the slow corner.
The worst paths run from the store channel registers to the Y multiplier and
to the SRAM write enables, on nets that detour round the SRAMs.

.. code-block:: text

   u_store.e3_cur_y[6]$_DFF_P_/Q   8 loads  0.32 pF  slew 2.03 ns  routed 1,416 um
   fanout13370/X (sg13g2_buf_1)    8 loads  0.33 pF  slew 2.05 ns  to u_store_y1 A_WEN

The ECO stage (run 15) repaired setup to -0.005 ns and hold to +0.030 ns on
the routed database, touching 296 cells and 622 nets. Its incremental
detailed routing then stopped.

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(237.12, 185.98)
   end=(235.2, 197.82), layer Metal2 on net net3810

The stored wire of ``net3810`` is orthogonal: the router joined the first
points of two of its paths when it read the routing of an earlier session.
``eco.tcl`` therefore routes every signal net again once the repair has
touched anything. On that new routing the ECO's own extraction read
-0.83 ns of setup, so part of the repair was lost to new detours.

Sign-off
========

The misses of the sign-off run are given by class in the following table.
Every one is listed in ``signoff/pending`` with its figure and cause.

============== ======= ============================================================
Class          Items   Worst figure
============== ======= ============================================================
setup          1       -1.260 ns, func, slow; 60 of 6,811 endpoints, -35.59 ns in all
hold           4       -2.951 ns, shift, slow (u_regs.snap to u_cfg_rx.config_q);
                       func -0.008 ns at the fast corner, 2 endpoints
ports          6       port skew 2.962 ns against 1.2 ns, shift, clk_cfg;
                       output hold -2.344 ns, shift, 34 of 41 outputs
slew and       14      3.017 ns against 2.507 ns (40 pins); 388.8 fF against 300 fF
capacitance            (4 pins); clock pin 216.65 ps against 150 ps at typical (13 pins)
crossings      0       7 of 7 passed
DRC            4       40,103 markers: M2.d 33,735, M3.d 4,535, M4.d 1,830, M2.b 3
routing        4       9,865 router markers, all minimum area but 7 Metal2 spacing
LVS            0       11 of 11 passed
IR             0       1.11 % (13.3 mV) against 3 %
antennas       0       passed
others         1       9 unread inputs (cfg_wdata[31:23])
============== ======= ============================================================

The minimum-area markers are the flow's own fault. ``eco.tcl`` extracted
parasitics before it wrote the database, and extraction drops the router's
patches from the wires. The script now reads the final report's parasitics
of the routed database instead of extracting at its start, and writes the
database before its closing extraction. The corrected stage, run again in a
scratch folder on the same base database, wrote 67,801 patches on 28,009
nets, where the signed-off database has none, with the same slack as run 15.
The Metal2 spacing markers sit at three places and are taken to be notches
that the patches filled, which the next sign-off run must confirm.

The shift-mode misses have one cause. In shift mode ``clk_cfg`` drives both
its own tree, whose registers see it at 0.88 ns, and the core tree behind the
test clock mux, whose registers average 3.84 ns. Paths from the register
file into the core tree then miss hold, and the register port's outputs and
inputs count from a mean arrival that lies 2.96 ns after the registers that
serve them.

The unread inputs are the write-data bits above THRESHOLD[22:0], the widest
writable field. They are listed under ``[[allow]]`` since the run.

The figures before and after the routing stages are compared in the
following table. Slack is the worst at the slow corner (setup) and of both
corners (hold), func mode for sign-off.

=================================== ========= ========= ========= ===========
Figure                              Run 13    Run 14    Run 15    Sign-off
                                    (grt)     (final)   (ECO)     (run 15)
=================================== ========= ========= ========= ===========
parasitics                          global    nominal   nominal   max/min RC
                                    route     extracted extracted
setup WNS (ns)                      -0.003    -1.353    -0.833    -1.260
setup TNS (ns)                      -4.83     -25.32    -15.72    -35.59
hold WNS (ns)                       +0.032    -0.097    -0.011    -0.008
overflow / router markers           0 / -     0 / 0     0 / 0     - / 9,865
standard-cell area (um2)            603,557   603,627   605,017   605,017
=================================== ========= ========= ========= ===========

Run 13's setup WNS leaves the diode pins out, as the gate reads it, and its
TNS counts them. The
ECO's router reported no marker after its antenna rounds, and the sign-off
checker found 9,865 on the database written after extraction.

Own checks
==========

``make check-floorplan``, ``make check-gds`` and ``make check-clocks`` passed
on the database and GDS of run 15. ``check_clocks.tcl``, with sign-off's
parasitics, read a ``clk_core`` latency of 2.22 to 3.25 ns at the slow corner
and SRAM clock pins within -0.29 to -0.01 ns of the mean of their capture
registers. With ``CLOCK_SLEW_LIMIT=0.1`` it failed as it should:

.. code-block:: text

   func   slow  clk_core     0.267      0.1   505  u_store.e1_data_q\[61\]$_DFF_P_/CLK
   CLOCK CHECK FAIL: 1156 problems

Not run or not checked
======================

- The corrected ``eco.tcl`` has not been through a sign-off run yet, and
  the database in ``build/pdm`` is still the one of run 15.
- DRC did not check density, and the SRAMs are black boxes to DRC and LVS.
- The crossings check did not search shift mode, and takes the shift-mode
  reset entry on its reason alone.
- Capture mode (``scan_en`` toggling with ``scan_mode`` high) is not a
  signed-off mode.

Next
====

1. Run the ECO stage again with the corrected script and repeat sign-off, to
   clear the minimum-area markers and confirm the spacing ones.
2. Balance the ``clk_cfg`` tree against the core tree, by delay on the
   branch to the ``clk_cfg`` registers after the split to the test clock
   mux, so that both trees arrive together in shift mode.
3. Keep the Y multiplier's inputs off routes round the SRAMs (placement near
   the channel mouth, stronger drivers on ``u_store.e3_cur_*``), and repair
   setup and slew in the ECO stage on sign-off's parasitics.
4. Keep each clock gate copy at its registers after legalization, to bring
   the clock pins under 150 ps at the typical corner.
