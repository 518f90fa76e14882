=====================================================
027: Clean builds of release 1.3
=====================================================

Run 45 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of
commit f5a5de3 with an empty build folder, so every stage from synthesis
through the ECO stage was rebuilt from committed files. The flow ran at 8
threads and sign-off at 8, and the whole run took 63 minutes, beside other
runs of this record. Its final database is equal byte for byte to that of
run 41 (record 026), so the clock figures read on run 41's database hold
for run 45.

1. Run 43: extraction inside the ECO session
============================================

Run 43 was the same command in a fresh clone of commit 00a9bec, whose ECO
session fitted the ``clk_cfg`` delay chain on an extraction made before the
database was written. Extraction drops the router's patches from the wires,
and sign-off's routing check failed.

.. code-block:: text

   [INFO FLW-0986] Clock chain: 7 buffers of 0.133 ns slow, 0.055 ns fast, clk_cfg mean less core mean -0.005 ns slow, -0.009 ns fast.
   FAIL  routing      5 of 9 items passed, 237 s
           fail rules/Metal_Spacing/Metal2: 7 in .../routing/violations.txt: _29720_ at 165.618 791.490 um, _29720_
           fail rules/Min_Area/Metal2: 7801 in .../routing/violations.txt: _00313_ at 499.680 209.580 um, _00484_ a

The run was stopped there. The alignment now runs in a session of its own
on the written database and reads the ECO stage's extraction (commit
f5a5de3). Run 44 reran the ECO stage alone on run 43's build with that
commit. Its final database equals run 41's, and its sign-off was stopped
after the routing and timing checks had passed, in favour of run 45.

2. Run 45: sign-off and the project's checks
============================================

.. code-block:: text

   [INFO FLW-0984] Spare record: 2 spares found PLACED at their recorded sites and locked again: spare_g43_dff_0 spare_g52_dff_0.
   [INFO FLW-0988] Clock chain: no buffer removed.
   [INFO FLW-0970] Routed block meets setup and hold on its extraction in mode func, no repair round.
   [INFO FLW-0970] Routed block meets setup and hold on its extraction in mode shift, no repair round.
   PASS  routing      6 of 6 items passed, 236 s
   PASS  lvs          11 of 11 items passed, 358 s
   PASS  drc          3 of 3 items passed, 867 s
   SIGNOFF PASS pdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SPARE REACH PASS
   SPARES PASS
   SCAN PASS
   XCHECK PASS
   TIMING REV PASS

Sign-off passed 28 checks. Six did not apply: lock (the clone holds no
locked copy beside it), frozen, rebuilt, levels, faults, and record, which
with ``--record`` writes its figures to ``runs/signoff.csv`` instead of
comparing them. Every project check passed.

3. Timing on both revisions
===========================

The following table gives the worst slack of each mode and corner, on
sign-off's extraction. Revision 0.1.3 is sign-off's figure, and 0.1.4 is
``make check-timing-rev``. No endpoint fails on either.

===== ====== ================= ================= ================= =================
Mode  Corner Setup, 0.1.3      Setup, 0.1.4      Hold, 0.1.3       Hold, 0.1.4
===== ====== ================= ================= ================= =================
func  slow   +0.354 ns         +0.141 ns         +0.221 ns         +0.196 ns
func  typ    +1.739 ns         +1.651 ns         +0.137 ns         +0.111 ns
func  fast   +2.364 ns         +2.300 ns         +0.066 ns         +0.048 ns
shift slow   +3.813 ns         +3.728 ns         +0.221 ns         +0.196 ns
shift typ    +5.258 ns         +5.208 ns         +0.137 ns         +0.117 ns
shift fast   +6.082 ns         +6.044 ns         +0.066 ns         +0.045 ns
===== ====== ================= ================= ================= =================

On 0.1.4 the worst port-path hold is that of the stream inputs in
functional mode at the fast corner, +0.051 ns, and the ``cfg_*`` inputs keep
+0.137 ns in scan shift at the fast corner (release 1.2: +0.033 ns). Port
skew is at most 0.173 ns and the clock-pin slew at the typical corner
101.1 ps on 0.1.4 and 98.1 ps on 0.1.3. Setup at the slow corner on 0.1.4,
+0.141 ns, is 0.035 ns below release 1.2's, on a different placement, and
is met.

The ``clk_cfg`` registers arrive 0.005 ns before the ``clk_core`` mean at
the slow corner and 0.009 ns before it at the fast corner on sign-off's
measure (``clock_arrival`` figures 1.6293 against 1.6347 ns and 0.6676
against 0.6766 ns), against 0.138 ns and 0.045 ns after it in release 1.2.

4. Spares
=========

Every stage after their creation compared its database with the spare
record, once each, as the following count of the log lines of run 45
shows. The global-routing step locked the same two flops again as in
run 41.

============================ ====== ============= ===========
Log                          Equal  Locked again  Differences
============================ ====== ============= ===========
``3_3_place_gp``             1      0             0
``3_4_place_resized``        1      0             0
``3_5_place_dp``             1      0             0
``4_1_cts``                  1      0             0
``5_1_grt``                  1      2 flops       0
``5_2_route``                1      0             0
``5_3_fillcell``             1      0             0
``6_report``, base           1      0             0
``6_0_eco``                  1      0             0
``6_0_eco_clock``            1      0             0
``6_0_eco_routed_func``      1      0             0
``6_0_eco_routed_shift``     1      0             0
``6_report``, eco            1      0             0
============================ ====== ============= ===========

The check was seen to fail on a copy of run 41's placed database in which
one spare had been moved by one site. A first attempt stopped in the
database itself (``[ERROR ODB-0359] Attempt to change the origin of LOCKED
instance spare_g30_xor2_0``), so the copy set the spare PLACED, moved it and
locked it again.

.. code-block:: text

   moved spare_g30_xor2_0 by one site (0.48 um)
   Spare record: spare_g30_xor2_0 is sg13g2_xor2_1 1079520 476280 MX, recorded sg13g2_xor2_1 1079040 476280 MX
   [ERROR FLW-0982] Spare record: 1 differences from .../moved/base/spares.txt.

The reach check and the spare check of ``make signoff`` printed the
following.

.. code-block:: text

   Groups: 72, complete: 72
   Worst distance: 137.70 um, _70352_ (sg13g2_inv_2) to spare_g71
   Area: spares 16068.3 um2, logic 582937.7 um2, fillers 475209.5 um2, spares 2.76 % of the logic
   Reach: 43764 of 43764 cells within 150.0 um of a complete group, 0 beyond, worst 137.70 um
   Spares: 72 groups, 936 gates, 72 flops, 288 tie cells, 288 tie nets
   Tie nets: most loads 8 on spare_g00_hi_0, limit 8
   Netlist: 1296 spares free, 0 missing or of another master, 0 in use
   GDS: 1296 of 1296 spares placed as recorded

Both were seen to fail on bad inputs: the reach check on a database with a
group deleted, a kind missing and two spares in use (``SPARE REACH FAIL: 8
problems``), with a limit of 50 um and on release 1.2 without spares, and
the spare check on a netlist with a tie moved, an output connected, a
spare deleted and a ninth tie load, and on a GDS with a spare one site off
and one flipped (``SPARES FAIL: 7 problems``). The scan shift test traced
the chains of the final netlist, 431, 431, 431, 430, 430, 430, 430 and 172
flops long, with every one of the 3,185 scan flops on a chain.

.. code-block:: text

   trace chain 2  length  431  first u_outbuf.g_entry[1].entry_q[36]$_DFF_P_  last spare_g57_dff_0
   trace chain 7  length  172  first u_regs.snap[21]$_DFF_P_  last u_regs.applied_shift_x_q[1]$_DFF_PN0_
   trace 3185 scan flops, 0 other sequential cells, 3185 on chains, 0 on none
   SCAN PASS

Sign-off's electrical check passed, with no fanout above 8, the tie nets
included, and its clock check found every register, the spare flops among
them, clocked.

5. Release run
==============

The release bars were judged by ``signoff run signoff/pdm.toml --release
-j 8`` at the release commit 6295478 on run 45's build, without
rebuilding. The release commit changes no file of the flow, the RTL, the
constraints or the checks against f5a5de3, only the metal-only stage in
``eco/``, the ``Makefile``'s include of it, documents and records.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 407 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Sign-off passed 29 checks, the record check among them, which compared the
figures with those of run 45 in ``runs/signoff.csv``, and nothing was open.
Lock did not apply, since the clone holds no locked copy beside it, and
``signoff lock`` passed in the working checkout. With ``--release`` the DRC
check left out the kit's extra rules, which run 45's DRC had run and passed.

6. Run 47: clean build of the release commit
============================================

Run 47 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a fresh clone
of the release commit 6295478 with an empty build folder, at 8 threads. It
took 51 minutes, beside the release run of section 5.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SPARE REACH PASS
   SPARES PASS
   SCAN PASS
   XCHECK PASS
   TIMING REV PASS

Its final database and DEF are equal byte for byte to those of run 45, and
86 of its 87 sign-off figures are equal to run 45's. Only the RTL
simulation's wall time differs.
