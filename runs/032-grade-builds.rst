==========================================================
032: First builds of the 150 MHz grade
==========================================================

Runs 57 and 58 built the grade with its own flow, ``make pdm150-signoff``
and ``make pdm150-eco``, at six threads beside other runs. Run 57 carried
release 1.4's datapath with the ID register in the RTL (commit 7a9d021), and
run 58 the two RTL changes of the plan's section "150 MHz grade" (commit
c909776). Both placed the pins from release 1.4's table, clocked the SRAMs
0.6 ns ahead and ran the ECO stage. All figures are at the slow corner on
cell Liberty 0.1.4 and the flow's estimates unless they name sign-off.

1. Flow figures
===============

The following table gives the worst setup slack at each stage and the hold
at the fast corner.

============================ ========== ========== =================================
Stage                        Run 57     Run 58     Note
============================ ========== ========== =================================
drop-in at the floorplan     pass       pass       LEF equal to release 1.4's view
placement, after repair      -0.36 ns   +0.08 ns   run 57: ``u_store`` to ``u_cmul_x``
clock tree, after repair     +0.088 ns  +0.106 ns
global routing               -0.071 ns  +0.091 ns  routing gate at -0.15 ns
ECO stage, first session     +0.154 ns  +0.141 ns  on the ECO's extraction
hold, fast, ECO stage        +0.040 ns  +0.030 ns  before the routed rounds
routed rounds                repaired   none       run 58: FLW-0970 in both modes
placed area                  1,035,310  1,039,603  um2, final, fill aside
============================ ========== ========== =================================

In run 57 the multiplicand broadcast was -0.361 ns after placement, 27 cells
deep, against +0.097 ns in the trial on the same datapath: the class that
the plan moves into E3 is the least stable of the block. With the recoding
in E3 (run 58) it placed at +0.319 ns (``u_cmul_x``) and +0.581 ns
(``u_cmul_y``), and the worst classes after placement became ``u_norm``'s
E8 to E9 (+0.081 ns) and the CORDIC stages (+0.100 ns).

2. Sign-off of run 57
=====================

Run 57's ``make pdm150-signoff`` ran the whole sign-off. Its ``rtl`` check
compared the layout with RTL that had changed under it (the copy of the
sources was made after the RTL changes were committed), and its ``record``
check had no recorded figures to compare, so the verdict was FAIL on those
two. Every other check passed.

.. code-block:: text

   SIGNOFF FAIL pdm150 (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SPARE REACH PASS
   SPARES PASS
   SCAN PASS
   XCHECK FAIL compile error, see build/pdm150/xcheck/compile.log
   TIMING REV PASS
   DROPIN PASS build/pdm150/results/ihp-sg13g2/pdm/eco/6_final_dropin/pdm.lef: 271 pin shapes and the keep-out equal to pdm150/dropin.txt

Sign-off gave setup +0.329 ns and hold +0.059 ns (0.1.3), power 52.99 mW,
clock network power 11.01 mW and a mean register insertion of 1.770 ns, 30
ps under its limit. The four-state check failed to compile: Icarus does not
elaborate a variable index into a two-dimensional packed array inside a
function, which the new Booth digit functions used. They now index flat
vectors (commit f36efaf), and the synthesized netlist is unchanged line for
line. ``make pdm150-sram-budget`` on run 57's database gave SRAM offsets of
-0.43 to -0.71 ns from the mean register arrival and read setup of +0.375 to
+0.484 ns at the slow corner on 0.1.4, and passed at every corner on both
revisions.

3. A third change, not taken
============================

The magnitude estimate of ``u_norm`` (E8 to E9) was rewritten to take the
absolute values by inversion with the missing one added as the carry-save
row's carry-in, and the halving corrected for negative inputs, so no carry
chain precedes the two candidate adders. It was proved equal to release
1.4's unit with every register (``equiv_induct`` and ``dsec``), seen failing
on two wrong variants, and passed the bench, coverage and mutants. Placed
with run 58's other files, its class rose from +0.081 to +0.391 ns, but
untouched classes fell in the same placement (input stream +0.246 to +0.013
ns, CORDIC +0.100 to +0.034 ns), so the block's worst placed slack fell
from +0.081 to +0.013 ns. No second placement was made to measure that
spread, run 58 closed without it, and the change was not taken.

4. Sign-off of run 58 and the clock balance target (runs 59 to 61)
===================================================================

Run 58's final database was signed off with ``signoff/pdm150.toml`` in the
working checkout. Every check of layout, decks, timing, power and function
passed, and the goals failed on the mean register insertion.

.. code-block:: text

   FAIL  goals        9 of 10 items passed, 0 s
           fail clock_latency_ns: 1.9034 (at most 1.8)
   SIGNOFF FAIL pdm150 (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults

Its other figures were setup +0.296 ns and hold +0.054 ns (0.1.3), power
53.77 mW, clock network power 11.81 mW, clock-pin slew 103.8 ps, port skew
0.211 ns and 34,495 logic cells. The first closing run, run 59, had been
started at commit 6f4af0b on the same inputs and was stopped.

The tree balances every branch to the latest one. A listing of the branch
means before balancing on run 58's placement showed the latest branches at
the far E3 and E4 gates of channel Y (``u_cmul_y.u_gate_e4``,
``u_store.u_gate_e3``), 2.021 ns, against a median of 1.791 ns and an 80th
percentile of 1.861 ns. ``BALANCE_QUANTILE`` balances to a quantile of the
register branch means instead, and leaves the branches above it as they are.
The clock tree stage was run again on run 58's placement with each value.

========================= ========== ========== ========== =============
Target                    Core mean  Setup,     Hold,      Balance cells
                          (flow)     slow       fast
========================= ========== ========== ========== =============
latest branch (run 58)    1.979 ns   +0.106 ns  +0.064 ns  624
90th percentile (run 60)  1.859 ns   +0.110 ns  +0.057 ns  714
80th percentile (run 61)  1.823 ns   +0.126 ns  +0.062 ns  543
========================= ========== ========== ========== =============

Run 58 read 0.962 of the flow's core mean at sign-off, which gives about
1.75 ns at the 80th percentile and 1.79 ns at the 90th. The grade balances to
the 80th percentile, which also takes fewer balance cells. The branches
above it keep up to 0.16 ns of their lateness, and the slack after the tree
did not fall.
