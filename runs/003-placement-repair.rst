=====================================================
003: Setup repair at placement
=====================================================

The first placed run (run 3) used the stock placement stage, which repairs
only slew and capacitance. At the slow corner it ended 0.51 ns short, and the
target for this stage is -0.37 ns. Two runs then added a setup repair with
``repair_timing`` at both corners and a margin of 0.05 ns.

.. code-block:: text

   run 4, before legalization:  [INFO RSZ-0040] Inserted 854 buffers.  worst slack max -0.36
   run 4, after legalization:   wns max -0.58
   run 5, after legalization:   [INFO RSZ-0040] Inserted 524 buffers.  worst slack max -0.58

Diagnosis
=========

Run 4 repaired between resizing and detailed placement. The repair reached
-0.36 ns, but after legalization the slack was back at -0.58 ns. Run 5 repaired on the
legal placement and legalized only the new cells, which kept its result, but
repair could not shorten the worst paths at all. Those paths are ripple
carry chains, as the following table shows for run 3.

========================= ====== ========= =====================================
Unit                      Slack  Endpoints Worst path
========================= ====== ========= =====================================
``u_cordic`` stage 0      -0.51  329       ``u_norm.x`` to ``vector_q``, 56 cells
``u_norm``                -0.34  41        ``sum_im_q`` to ``magnitude_q``, 57 cells
``u_unwrap``              -0.23  10        ``restart_q`` to ``phase_q``, 46 cells
``u_cmul_y``              -0.10  15        ``shift`` to ``re``, 38 cells
``u_accum``               -0.06  8         ``u_cmul_x.out_tag`` to ``sum_re``, 50 cells
========================= ====== ========= =====================================

Fix
===

The repair stays on the legal placement (``place_repair.tcl`` after detailed
placement), and the depth of the adders was taken up in synthesis (record
004). The figures of the three runs are listed below.

===== ============================== ======== ======== ==========
Run   Placement stage                WNS (ns) TNS (ns) Area (um2)
===== ============================== ======== ======== ==========
3     stock                          -0.51    -26.38   965,448
4     repair before legalization     -0.58    -19.17   not kept
5     repair after legalization      -0.58    -15.25   969,799
===== ============================== ======== ======== ==========

Slack is with ideal clocks and placement parasitics, and the area counts the
cells and the macros. The database of run 4 was overwritten before its area
was read. Hold was not repaired in these runs.
