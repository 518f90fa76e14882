==========================================================
033: Clean build of release 2.0
==========================================================

Run 62 is ``make signoff SIGNOFF_ARGS="--record -j 6"`` in a fresh clone
of commit c5de200 with an empty build folder, started at 23:13. It built
release 1.3 through its ECO stage at eight threads and signed it off with
``signoff/pdm.toml``, then release 1.4's metal change and its sign-off with
``eco/pdm_metal.toml``, and beside them the 150 MHz grade through its ECO
stage at six threads, signed off with ``signoff/pdm150.toml``, each followed
by the project's checks.

1. Release 2.0
==============

The grade's stages repeated those of runs 58 and 61. Synthesis, floorplan
and placement equal run 58's, and the clock tree balanced to the 80th
percentile as in run 61 (core mean 1.823 ns on the flow's estimates). Global
routing left +0.125 ns of setup and +0.060 ns of hold at the fast corner.
The ECO stage's first session ended at +0.165 ns of setup and -0.010 ns of
hold at the fast corner on its extraction, and the routed round in
functional mode repaired hold on 12 nets to +0.041 ns. The grade's part of
the run ended at 00:39, 86 minutes after the start.

.. code-block:: text

   DROPIN PASS build/pdm150/results/ihp-sg13g2/pdm/base/2_floorplan_dropin/pdm.lef: 271 pin shapes and the keep-out equal to pdm150/dropin.txt
   SIGNOFF PASS pdm150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   Reach: 44183 of 44183 cells within 150.0 um of a complete group, 0 beyond, worst 129.18 um
   SPARE REACH PASS
   SPARES PASS
   SCAN PASS
   XCHECK PASS
   TIMING REV PASS
   SRAM BUDGET PASS
   DROPIN PASS build/pdm150/results/ihp-sg13g2/pdm/eco/6_final_dropin/pdm.lef: 271 pin shapes and the keep-out equal to pdm150/dropin.txt

The following table gives the grade's figures against its targets, with run
58's beside them, which balanced the tree to its latest branch.

=================================== ============ ============ ==================
Figure                              Run 58       Run 62       Target
=================================== ============ ============ ==================
setup, functional, slow, 0.1.3      +0.296 ns    +0.337 ns    at least 0
setup, functional, slow, 0.1.4      not run      +0.165 ns    at least 0
hold, every corner and mode, 0.1.3  +0.054 ns    +0.063 ns    at least 0
hold, every corner and mode, 0.1.4  not run      +0.042 ns    at least 0
mean register insertion, slow       1.903 ns     1.717 ns     at most 1.8 ns
clock-pin slew, typical             103.8 ps     98.0 ps      at most 150 ps
port skew                           0.211 ns     0.154 ns     3% or 500 ps
power, workload                     53.77 mW     53.36 mW     at most 58 mW
clock network power, workload       11.81 mW     11.42 mW     at most 15.0 mW
logic cells in the layout           34,495       34,495       at most 62,000
static drop                         0.10%        0.09%        at most 3%
=================================== ============ ============ ==================

Balancing to the 80th percentile lowered the insertion by 0.19 ns, took 81
fewer balance cells and left setup and hold higher than in run 58. The
locked bench with the ID patch passed its twelve runs on the RTL and, in
sign-off's gatesim, on the synthesized and final netlists, reading
0x000A2000 at 0x6, with a sweep of 512 cycles and a latency of 21 cycles.

2. SRAM clock offsets
=====================

``make pdm150-sram-budget`` gave each SRAM's clock arrival, its offset from
the mean register arrival, and the worst setup and hold slack of its inputs
and of its read data (ns). The following lines are those of revision 0.1.3
(sign-off's) at the slow and fast corners. The typical corner and revision
0.1.4 passed too.

.. code-block:: text

   BUDGET corner macro                             clock   offset in_setup  in_hold rd_setup  rd_hold
   BUDGET slow  u_store.u_store_x0.u_macro        1.166   -0.602   +0.804   +0.497   +0.594   +4.385
   BUDGET slow  u_store.u_store_x1.u_macro        1.146   -0.622   +1.035   +0.517   +0.482   +4.370
   BUDGET slow  u_store.u_store_y0.u_macro        1.339   -0.430   +1.320   +0.378   +0.534   +4.400
   BUDGET slow  u_store.u_store_y1.u_macro        1.335   -0.433   +1.286   +0.402   +0.461   +4.410
   BUDGET slow  u_unwrap.u_phase_store.u_macro    1.026   -0.742   +3.800   +0.243   +1.223   +4.159
   BUDGET slow  register mean                     1.768
   BUDGET fast  u_store.u_store_x0.u_macro        0.481   -0.259   +4.361   +0.150   +4.316   +1.541
   BUDGET fast  u_store.u_store_x1.u_macro        0.463   -0.277   +4.457   +0.167   +4.282   +1.529
   BUDGET fast  u_store.u_store_y0.u_macro        0.611   -0.129   +4.643   +0.063   +4.283   +1.551
   BUDGET fast  u_store.u_store_y1.u_macro        0.608   -0.132   +4.635   +0.082   +4.253   +1.550
   BUDGET fast  u_unwrap.u_phase_store.u_macro    0.416   -0.324   +5.423   +0.075   +4.558   +1.467
   BUDGET fast  register mean                     0.740

At the slow corner the store SRAMs run 0.43 to 0.62 ns ahead of the mean
register arrival and the phase store 0.74 ns, and the reads keep +0.46 to
+0.59 ns. At the fast corner the offsets shrink to 0.13 to 0.32 ns, and the
input hold keeps +0.063 ns at its worst (``u_store_y0``).

3. Releases 1.3 and 1.4
=======================

Release 1.3's base and final databases are byte-identical to run 51's (md5
``64643bd7...`` and ``22af10a8...``), with the shared scripts that the grade
changed (clock tree, balance, ECO routed rounds, clock alignment, timing and
clock checks, ``flow.mk``), and release 1.4's metal variant too (md5
``75b464ee...``). The ``runs/signoff.csv`` rows of both came out unchanged,
and the mask comparison gave release 1.4's nine changed layers again.

.. code-block:: text

   SIGNOFF PASS pdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SPARE REACH PASS
   SPARES PASS
   SCAN PASS
   XCHECK PASS
   TIMING REV PASS
   SIGNOFF PASS pdm-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SPARE REACH PASS: spares in use exactly as claimed, reach reported only
   SPARES PASS
   SCAN PASS
   XCHECK PASS
   TIMING REV PASS
   MASK DIFF: 9 of 34 layers differ

The run ended at 00:52, 99 minutes after its start, with no failure line in
either log. Its exit status was not written down.

4. Views, CI and release bars
=============================

``make pdm150-views`` in the clone of run 62 wrote the grade's views, and
their LEF compared equal to release 1.4's (``DROPIN PASS
build/pdm150/views/pdm.lef``). ``make pdm150-views-check`` passed, with 640
arcs a model within 10 ps of the flat views (largest 2.2 ps). ``.ci/run`` in
a fresh clone of ec3e53d with an empty HOME gave ``ci: 20 passed, 0 failed``
in 588 s, the grade's function groups taking 112 s.

The release bars were judged by ``signoff run --release -j 4`` with each
configuration on run 62's build at the release commit 8c1b8da, without
rebuilding, in the working checkout beside the locked copy. Each kept its
own output folder.

.. code-block:: text

   SIGNOFF PASS pdm150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdm-metal: 31 passed; not applicable: rebuilt, levels, faults

The lock (3 of 3 for ``pdm150`` and ``pdm``, 2 of 2 for ``pdm-metal``) and
the record comparison (17 of 17 each) passed, and the goals 10 of 10 for
release 2.0. With ``--release`` sign-off left out the kit's extra DRC rules,
as it says for a release of over 10,000 cells; run 62's DRC ran them and
passed.

5. Run 64: clean build of the release commit
============================================

Run 64 is ``make signoff SIGNOFF_ARGS="--release -j 6"`` in a fresh clone
of the release commit 8c1b8da with an empty build folder, on a machine set
up anew since run 62. It rebuilt releases 1.3, 1.4 and 2.0 and judged each
with the release bars. It took 110 minutes (01:45 to 03:35) and ended with exit
status 0.

.. code-block:: text

   SIGNOFF PASS pdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pdm-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   MASK DIFF: 9 of 34 layers differ
   DROPIN PASS build/pdm150/results/ihp-sg13g2/pdm/base/2_floorplan_dropin/pdm.lef: 271 pin shapes and the keep-out equal to pdm150/dropin.txt
   SIGNOFF PASS pdm150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   Reach: 44183 of 44183 cells within 150.0 um of a complete group, 0 beyond, worst 129.18 um
   TIMING REV PASS
   SRAM BUDGET PASS
   DROPIN PASS build/pdm150/results/ihp-sg13g2/pdm/eco/6_final_dropin/pdm.lef: 271 pin shapes and the keep-out equal to pdm150/dropin.txt

The record comparison with the rows of ``runs/signoff.csv`` passed 17 of
17 items for each configuration, and release 2.0's figures line reads as in
run 62 (``setup_slack_ns=0.33655 hold_slack_ns=0.062519 power_mw=53.355``). Every project check
passed on all three releases, as in run 62, and the grade's global routing
again had no overflow. The final databases of release
1.3 (base ``64643bd7...``, ECO ``22af10a8...``) and release 1.4
(``75b464ee...``) are byte-identical to run 51's. The lock check had no
locked copy beside the clean clone; ``signoff lock`` passes in the working
checkout.

``make views`` and ``make views-check`` then ran on run 64's build and
passed for both release 1.4 and release 2.0. Each Liberty model is written
in a session with only its own revision and corner: the fast models' latest
clock-to-output is 1.271 ns (release 2.0, 0.1.3) against 3.210 ns at the
slow corner. Every model's 640 arcs are within 10 ps of the flat views, the
largest 2.2 ps for release 2.0 and 6.0 ps for release 1.4, and the grade's
view LEF compared equal to release 1.4's (``DROPIN PASS
build/pdm150/views/pdm.lef``).

``.ci/run`` with an empty HOME in a fresh clone of 23b0088, beside a
build, gave ``ci: 20 passed, 0 failed`` in 792 s. That build, a clean build
of 23b0088 with ``--record``, was stopped after 15 minutes and replaced by
run 64, so that the release commit itself was built.
