==========================================================
034: Reference databases of releases 1.3, 1.4 and 2.0
==========================================================

Release 3.0 shares scripts and sign-off files with the released layouts, and
a shared file may change only if releases 1.3, 1.4 and 2.0 still build
byte-identical. Runs 62 and 64 recorded the md5 sums of releases 1.3 and 1.4
only, so the following sums are taken from run 64's build folder before any
shared file changes. Run 64 is ``make signoff SIGNOFF_ARGS="--release -j 6"``
in a fresh clone of the release commit 8c1b8da with an empty build folder
(record 033, section 5). Its build folder was kept on the build machine and
was read again for this record, with no stage rerun.

The following table gives the sums, by build folder.

==================================================== ====================================
File                                                 md5
==================================================== ====================================
``pdm/results/ihp-sg13g2/pdm/base/6_final.odb``     ``64643bd746a6590253fda5b6454fc75f``
``pdm/results/ihp-sg13g2/pdm/eco/6_final.odb``      ``22af10a8baefefdb6e745b35ff09021d``
``pdm/results/ihp-sg13g2/pdm/eco/6_final.v``        ``718ddd96f486e315ff9b6802f0ed7653``
``metal/results/ihp-sg13g2/pdm/metal/6_final.odb``   ``75b464ee4c153afcfffbc7e9186248b8``
``metal/results/ihp-sg13g2/pdm/metal/6_final.v``    ``abac9a8f9f08b5b823d1b7fbcd01f7b0``
``pdm150/results/ihp-sg13g2/pdm/base/6_final.odb``   ``e8446bf490ae8e30f447c7f01fa10ede``
``pdm150/results/ihp-sg13g2/pdm/eco/6_final.odb``   ``2b20142f0b3a1530b08754186f75e61e``
``pdm150/results/ihp-sg13g2/pdm/eco/6_final.v``     ``bb0f6340bb0c70f048e938c22d6822e4``
==================================================== ====================================

The first three sums of releases 1.3 and 1.4 equal those that record 033
gives for runs 51, 62 and 64. The GDS files are not compared by md5, because
KLayout writes the time of writing into the library header (``BGNLIB``
2026-12-27 03:06:27 in release 2.0's final GDS of run 64). Each GDS is
streamed from the final database that the table covers.

Comparison at commit e5af60e (run 70)
=====================================

Run 70 built releases 1.3 and 2.0 through their ECO stages and release 1.4's
metal variant from release 1.3's final database, in a fresh clone of commit
e5af60e with an empty build folder, as ``make signoff`` builds them (release
1.3 at eight threads, release 2.0 at six, at the same time), without their
sign-off. By then the derivative had changed five shared scripts that are
stage inputs of these releases: ``pdn.tcl`` (floorplan), ``spares.tcl`` and
``place_repair.tcl`` (placement) and ``eco_routed.tcl`` (ECO stage). Every
final database and netlist of the table above came out byte-identical, as
did both releases' base ``6_final.odb``. Release 2.0's routed round in
functional mode ran and was kept as in run 64 (hold -0.010 to +0.041 ns).

.. code-block:: text

   22af10a8baefefdb6e745b35ff09021d  pdm/results/ihp-sg13g2/pdm/eco/6_final.odb
   718ddd96f486e315ff9b6802f0ed7653  pdm/results/ihp-sg13g2/pdm/eco/6_final.v
   75b464ee4c153afcfffbc7e9186248b8  metal/results/ihp-sg13g2/pdm/metal/6_final.odb
   abac9a8f9f08b5b823d1b7fbcd01f7b0  metal/results/ihp-sg13g2/pdm/metal/6_final.v
   2b20142f0b3a1530b08754186f75e61e  pdm150/results/ihp-sg13g2/pdm/eco/6_final.odb
   bb0f6340bb0c70f048e938c22d6822e4  pdm150/results/ihp-sg13g2/pdm/eco/6_final.v

Release 2.0's global-routing database ``5_1_grt.odb`` differed from run 64's
(``aeb0ee14...`` against ``b4a809aa...``), with the same log line for line,
the same DEF and the same route guides, and its routed database
``5_route.odb`` was byte-identical again (``1988945f...``). Release 1.3's
``5_1_grt.odb`` was identical. Run 70 is not the closing run of release 3.0,
which must build and sign off all four releases in one ``make signoff``.
