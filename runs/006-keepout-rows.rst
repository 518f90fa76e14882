=====================================================
006: Rows under the keep-out
=====================================================

``check_floorplan.tcl`` was extended to look at the rows and at databases
before legalization. On run 8 it failed twice.

.. code-block:: text

   FAIL: row ROW_219 reaches into the keep-out
   FAIL: _88295__2 (sg13g2_tielo) lies in the keep-out
   FAIL: 7 instances in the keep-out

Causes
======

``cut_rows`` cuts rows only around macros and leaves placement blockages
alone, so 55 rows ran through the keep-out. Its hard blockage kept every
cell out after detailed placement, and pdngen trimmed the Metal1 rails at the
routing blockage, so the placed design had nothing inside. After global
placement, however, seven cells overlapped the keep-out, one of them beyond
the core's top edge. Detailed placement moved them out.

Fixes
=====

``tapcell.tcl`` now ends every row under the keep-out at its west edge. The
check judges cells in the keep-out only when every cell sits on a row, and
otherwise prints their number, because the continuous-integration run stops
after global placement.

The following table gives the figures before and after.

=================================== ============ ============
Figure                              Run 8        Run 9
=================================== ============ ============
rows reaching into the keep-out     55           0
cells in it after global placement  7            7, noted
cells in it after legalization      0            0
setup WNS after placement           +0.10 ns     +0.10 ns
=================================== ============ ============

The placer already treated the keep-out as blocked, so runs 8 and 9 placed
every cell alike. Legalization moves the seven cells that global placement
leaves across the keep-out's edge.
