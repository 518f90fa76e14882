=====================================================
005: Scan chain order by location
=====================================================

``execute_dft_plan`` orders each chain without regard to placement.
``stitch.tcl`` reorders every chain by nearest neighbour from its
``scan_in`` pin on the placement without IOs. In run 7 it ran after the
pin-placement step had written its database, so the reordered chains were
lost and run 7 placed the planner's order. Run 8 runs the same script at the
start of global placement, where the result is kept.

.. code-block:: text

   Chain 0:  458 flops, links    22475 um before,    10755 um after
   Scan links: 132100 um before, 75742 um after

Result
======

The links shorten by 43% on the placement without IOs. After the timing-driven
placement the effect on the whole design is small, as the following table
shows. Both runs meet the placement target, and a trial global route of each
(without the clock tree) found no overflow.

=================================== ============ ============
Figure                              Run 7        Run 8
=================================== ============ ============
chain order                         planner's    by location
placement HPWL                      1,638.7 mm   1,601.7 mm
overflowed tiles, placer estimate   19.96%       20.33%
trial global route wire length      2,545.5 mm   2,569.1 mm
trial global route overflow         0            0
setup WNS after placement           +0.35 ns     +0.10 ns
standard cells after placement      45,486       45,918
=================================== ============ ============

Decision
========

The location order stays, because it shortens the scan links themselves,
which the totals above hide among 46,000 nets. The setup slack after
placement is 0.25 ns lower in run 8. Its cause was not analysed, and both
runs keep over 0.1 ns of margin. Whether the order saves hold buffers after
the clock tree is not known yet.
