======================================================
024: Closure on cell Liberty revisions 0.1.3 and 0.1.4
======================================================

The flow's two corners, slow and fast, now read the PDK's standard-cell
Liberty, revision 0.1.4, in every step from synthesis to the ECO stage, and
the routed repair round of the ECO stage runs a second time with the
scan-shift constraints (commit 484482a). Sign-off still reads the flow
platform's revision 0.1.3. Runs 35 to 37 tried the change, and one fault
found in run 35 was fixed in the ECO stage (commit e29ffb2).

1. The ECO rounds on release 1.1's database
===========================================

Before any build, the routed repair rounds of the new ECO stage were run on
run 32's final database and extraction, in a working folder, with the flow
on 0.1.4 (listed with run 34). The functional round read the same figures as
the project's 0.1.4 timing of record 023, so the flow's corners and the
ECO's extraction see 0.1.4 as the check does.

.. code-block:: text

   Extracted func slow max slack: -0.031 ns
   Extracted func fast min slack: 0.005 ns
   [INFO FLW-0971] Routed repair touched 41 nets.
   [INFO FLW-0975] Routed repair kept in mode func: setup -0.031 to -0.008 ns, hold 0.005 to 0.035 ns.
   Extracted shift fast min slack: 0.035 ns
   [INFO FLW-0970] Routed block meets setup and hold on its extraction in mode shift, no repair round.

Sizing alone left 0.008 ns of setup open, so release 1.1's database is not
closed on 0.1.4 by an ECO of this kind. A copy of the round with a 0.09 ns
hold margin, run once in scan shift on the same database and not kept, found
106 endpoints below it, among them the synchronizer first stages of the
captures between the trees, and inserted delay buffers there, so the shift
round does repair those relations when they fall below its margin.

2. Trial build (run 35)
=======================

Run 35 built commit 484482a's design in a working folder at 8 threads. The
synthesized netlist differs from release 1.1's in the size of 144 cells (the same
43,678 cells), since synthesis too reads 0.1.4 now. The stages read 0.1.4:

================================= ============ ============
Stage, 0.1.4 figures              Setup, slow  Hold, fast
================================= ============ ============
clock tree, after repair          +0.263 ns    +0.059 ns
global route                      +0.073 ns    +0.060 ns
ECO, before repair                +0.067 ns    +0.061 ns
ECO, extraction of the result     +0.118 ns    +0.042 ns
================================= ============ ============

The functional round found nothing to repair. Sign-off (on 0.1.3) failed
its electrical check and nothing else but the record check, whose figures
were release 1.1's.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_store.u_store_y1.u_macro/A_DIN[19] 1.359 ns (at most 0.5952)
   FAIL  electrical   13 of 19 items passed, 121 s
   FAIL  record       16 of 17 items passed, 0 s
   SIGNOFF FAIL pdm (not signed off): 27 passed; failed: electrical, record

Setup was +0.287 ns and hold +0.053 ns at sign-off, and the block power
47.1 mW. The routed base database drove the net of both SRAM pins, two
registers and five antenna diodes with one ``sg13g2_buf_4`` (``place12181``).
The ECO's ``repair_design`` counted the diodes and saw a fanout of 9 against
8, and moved the far loads behind a new ``sg13g2_buf_1``
(``fanout14110``), beside the registers west of the SRAM column. Its net
ran 815 um round the column to the SRAM pins on the east side, with 0.16 pF,
and the ECO's own report after the repair already showed 1.49 ns of slew
there. Nothing later in the stage repairs slew.

A clean build of commit 484482a (run 36) had reached the ECO stage when run
35's sign-off showed the fault, and it was stopped there.

3. Second repair pass (run 37)
==============================

``eco.tcl`` now runs ``repair_design`` a second time on the incremental
global route of the first pass's buffers. Run 37 reran the ECO stage alone
on run 35's routed database with that change (commit e29ffb2).

.. code-block:: text

   [INFO RSZ-0035] Found 3 fanout violations.
   [INFO RSZ-0036] Found 17 capacitance violations.
   [INFO RSZ-0038] Inserted 22 buffers in 20 nets.
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   After     slow max slack: 0.12 ns
   After     fast min slack: 0.039 ns
   [INFO FLW-0970] Routed block meets setup and hold on its extraction in mode func, no repair round.
   Extracted shift fast min slack: 0.024 ns
   [INFO FLW-0970] Routed block meets setup and hold on its extraction in mode shift, no repair round.

The ECO report reads its worst setup with the flow's constraints, on the
stream input into ``u_input.e0_tag[18]``, 0.056 ns below what the functional
mode's constraints give on sign-off's extraction of the same path. The cause
of that gap was not looked into.
Sign-off's timing checks alone (``--only timing``) passed on the result,
with +0.298 ns of setup and +0.057 ns of hold, and ``make check-timing-rev``
passed on 0.1.4 (+0.176 ns of setup, +0.033 ns of hold at the fast corner in
scan shift, the register port's ``cfg_wdata[1]`` into
``u_regs.threshold_q[1]``). ``make views`` and ``make views-check`` passed
on its database, the largest model arc 4.7 ps from the flat timing. The
closing run, record 025, is the clean build of commit e29ffb2.
