=====================================================
026: Spare cells, trial builds
=====================================================

Runs 40 to 42 built the spare cells of the plan (section "Spare cells" of
the architecture plan) into the layout of release 1.2. Each restarted from
placement on a copy of run 39's synthesis and floorplan, whose stage stamps
were unchanged, and ran the flow at 8 threads (run 42 at 6).

1. Run 40: the record stops global routing
==========================================

Run 40 (commit 9caf335) placed 72 groups before global placement and
stitched their flops into the ``clk_core`` chains. Every stage compared its
database with the spare record, and global routing stopped on it.

.. code-block:: text

   Spare groups: 72, 6 of them added for rows out of the grid's reach.
   [INFO FLW-0996] Spares: 72 groups, 72 flops on chains, 16068 um2, 3.11% of the 517369 um2 of logic placed so far.
   [INFO FLW-0983] Spare record: 1296 instances of 72 groups equal to build/pdm/results/ihp-sg13g2/pdm/base/spares.txt.
   ...
   Spare record: spare_g43_dff_0 is PLACED, not LOCKED
   Spare record: spare_g52_dff_0 is PLACED, not LOCKED
   [ERROR FLW-0982] Spare record: 2 differences from build/pdm/results/ihp-sg13g2/pdm/base/spares.txt.

Both flops stood at their recorded sites with their recorded masters and
orientations. Their scan links are the longest of the spares (680 um from
the input strip into channel X for ``spare_g43_dff_0``), and the timing
repair of the global-routing step handed them back as PLACED. Hold buffers
put on spare scan links in a separate session left the status alone, and a
spare flop cannot be ``dont_touch``, since the resizer then refuses a hold
buffer on its output (``[ERROR RSZ-3009] insert_buffer failed on drvr_pin
'spare_g24_dff_0/Q'``). The record check now locks a spare again when it
finds it PLACED at its recorded site and master, says so in the log, and
still fails on any other difference (commit ba5c500).

2. Run 41: placement and global routing
=======================================

Run 41 (commit ba5c500) ran the same stages through the ECO stage, and
sign-off was run on it. The record check passed in every stage's log, once
with the two flops locked again.

.. code-block:: text

   [INFO FLW-0984] Spare record: 2 spares found PLACED at their recorded sites and locked again: spare_g43_dff_0 spare_g52_dff_0.
   [INFO FLW-0983] Spare record: 1296 instances of 72 groups equal to build/pdm/results/ihp-sg13g2/pdm/base/spares.txt.

The placement and global routing were judged against run 39 before the
detailed router ran, as the following table shows. The density near each
group is the logic area over the row area in a 60 um square round the
group's centre, from an ad-hoc session on the placed database.

====================================== ================== ==================
Figure                                 Run 39             Run 41
====================================== ================== ==================
setup, slow, after placement repair    +0.24 ns           +0.45 ns
setup, slow, at the clock-tree stage   (not read)         +0.234 ns
setup, slow, global-route gate         +0.073 ns          -0.031 ns
hold, fast, global-route gate          +0.060 ns          +0.061 ns
global-route overflow                  0                  0
placed utilization, core less keep-out (not read)         60.49%
logic density near the groups          (no groups)        0.38 to 0.77,
                                                          median 0.52
logic density over all rows            (not read)         0.50
clock branch means after balancing     1.660 to 1.773 ns  1.714 to 1.840 ns
core tree mean, placement parasitics   1.722 ns           1.773 ns
====================================== ================== ==================

The groups sit at about the density of the rows round them. The densest
neighbourhoods, up to 0.77, are the groups at the east mouth of channel Y
and along the south edge (``spare_g24`` at (1070, 342) um, ``spare_g01`` to
``spare_g03``), where the tiles' 12 um shift found no lighter site. The
global-route gate (setup above -0.15 ns, hold at least 0) passed, and
routing and the ECO stage followed.

3. Run 41: sign-off
===================

Sign-off on run 41's final database passed every check except record,
whose figures were compared with release 1.2's in ``runs/signoff.csv`` and
differ by more than its tolerance, as expected of a changed layout.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 104 s
   PASS  electrical   19 of 19 items passed, 169 s
   PASS  slack        39 of 39 items passed, 169 s
   PASS  lvs          11 of 11 items passed, 252 s
   PASS  drc          3 of 3 items passed, 1013 s
   SIGNOFF FAIL pdm (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

================================ ============== ==============
Figure                           Run 39         Run 41
================================ ============== ==============
setup, slow                      +0.298 ns      +0.354 ns
hold, fast                       +0.057 ns      +0.066 ns
clock network power              9.41 mW        9.99 mW
power                            47.1 mW        47.7 mW
standard-cell area               584,133 um2    599,006 um2
utilization (sign-off's)         60.5%          61.4%
================================ ============== ==============

The reach check and the spare check passed on run 41's final files: every
one of 43,764 logic cells (72 antenna diodes among them) lies within 150 um
of a complete group, the worst at 137.70 um (``_70352_``, an
``sg13g2_inv_2``, to ``spare_g71``), and all 1,296 spares are in the final
netlist with their ties and in the GDS at their recorded places.

4. Cost of the spare flops on the clock tree
============================================

``scripts/clock_report.tcl`` was run on the final databases of runs 39 and
41 with sign-off's extraction, for power at the typical corner with the
workload's activity and for the tables in functional mode at the slow
corner, with the flow's cell Liberty (0.1.4). The following table gives the
clock network by role.

===================== ============== ============== =====================
Role                  Run 39 cells   Run 41 cells   Power, run 39 to 41
===================== ============== ============== =====================
trunk buffer          125            134            2.657 to 2.971 mW
clock gate copy       566            570            2.537 to 2.554 mW
leaf buffer           396            458            2.246 to 2.464 mW
balance cell          482            504            1.876 to 1.905 mW
other roles           89             93             0.290 to 0.298 mW
clock network         1,658          1,759          9.606 to 10.193 mW
===================== ============== ============== =====================

The 72 spare flops are free-running sinks in areas whose registers are
mostly gated, so most of them take a leaf buffer of their own, 62 more than
in run 39, and the trunk grows by nine buffers. The ``clk_core`` mean
arrival at the slow corner rises from 1.565 ns to 1.634 ns and the latest
from 1.751 ns to 1.836 ns, because the flops in the input strip and at the
channels' west ends hang on the longest trunk branches and the balancing
delays every branch to the latest. Both stay inside release 1.2's bounds
(15.0 mW and 1.8 ns).

5. Run 42: the clk_cfg alignment and the routed rounds' constraints
===================================================================

Run 42 (commit 095ed61) reran only the ECO stage on run 41's routed
database with two changes. ``eco_clock.tcl`` measures the ``clk_cfg`` and
``clk_core`` means after the ECO's routing with sign-off's rules and
measure, and removes buffers from the ``clk_cfg`` delay chain where the
``clk_cfg`` tree is late. The routed repair rounds read the project's
constraints after the extraction instead of the SDC written at the clock
tree (section "Constraints" of the flow document). On run 41's layout the
trees were already aligned, and no buffer was removed.

.. code-block:: text

   [INFO FLW-0986] Clock chain: 7 buffers of 0.133 ns slow, 0.055 ns fast, clk_cfg mean less core mean -0.005 ns slow, -0.009 ns fast.
   [INFO FLW-0988] Clock chain: 0 buffers removed, clk_cfg mean less core mean expected -0.005 ns slow, -0.009 ns fast.
   Extracted func slow max slack: 0.141 ns
   Extracted func fast min slack: 0.048 ns

On release 1.2's database the same script found the ``clk_cfg`` tree
0.138 ns late at the slow corner and 0.045 ns at the fast corner, removed
one of the seven buffers, and left +0.016 ns and -0.007 ns, which took the
``cfg_*`` inputs' scan-shift hold at the fast corner on 0.1.4 from +0.033
to +0.091 ns (sign-off's timing and ``make check-timing-rev`` on a copy of
run 39's build).
