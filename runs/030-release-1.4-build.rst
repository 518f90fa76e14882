=====================================================
030: Clean build of release 1.4
=====================================================

Run 51 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of
commit 87b7d73 with an empty build folder. It rebuilt release 1.3 from
synthesis through the ECO stage and signed it off with
``signoff/pdm.toml``, then made the patched copy and its synthesis, applied
``eco/id.change`` to release 1.3's final database and signed the result off
with ``eco/pdm_metal.toml``, each followed by the project's checks. The flow
ran at 8 threads and sign-off at 8, and the whole run took 85 minutes
(16:48 to 18:13), beside other runs. ``make`` ended with exit status 0.

1. Release 1.3 in run 51
========================

Release 1.3's final database and DEF are equal byte for byte to those of
run 45 (md5 ``22af10a8...`` and ``ae64b222...``), so no input of its stages
changed in release 1.4.

.. code-block:: text

   SIGNOFF PASS pdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   Reach: 43764 of 43764 cells within 150.0 um of a complete group, 0 beyond, worst 137.70 um
   SPARE REACH PASS
   SPARES PASS
   SCAN PASS
   XCHECK PASS
   TIMING REV PASS

The 0.1.4 timing check, which now also fails on SPEF reader messages and on
unannotated or partly annotated nets, passed with none of them. Its figures
equal run 45's within 1 ps, with typical-corner hold of +0.1108 ns
(functional) and +0.1170 ns (scan shift).

2. Release 1.4 in run 51
========================

The metal stage gave the report of run 49 (record 029, section 3), and the
final database and DEF are equal byte for byte to those of runs 49 and 50.

.. code-block:: text

   reconnected: 12 spares (spare_g02_and2_0, spare_g02_nand2_0, spare_g02_nor2_0, spare_g01_and2_0,
                spare_g01_or2_0, spare_g01_nor2_0, spare_g01_inv_0, spare_g01_aoi21_0, spare_g01_inv_1,
                spare_g01_mux2_0, spare_g02_or2_0, spare_g02_mux2_0), 31 nets changed
   nets_rerouted: 31
   routing violations: 0
   antenna: 0 nets with new violations after routing
   compared: 102675 instances and 1296 spares, 0 changes, 0 unrouted nets
   SIGNOFF PASS pdm-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   Reach: 43307 of 43764 cells within 150.0 um of a complete group, 457 beyond, worst 249.18 um
   Reach is reported, not checked, on this metal variant: groups that lost a spare to eco/id.change do not count.
   SPARE REACH PASS: spares in use exactly as claimed, reach reported only
   Change eco/id.change: 12 spares claimed, 43 connections, 6 pins cut
   Tie nets: most loads 8 on spare_g00_hi_0, limit 8
   GDS: 1296 of 1296 spares placed as recorded
   SPARES PASS
   SCAN PASS
   XCHECK PASS
   TIMING REV PASS
   MASK DIFF: 9 of 34 layers differ

Sign-off passed design, bench (the patched bench, 16 of 16 items), coverage,
mutants, gatesim (the patched bench on the resynthesized copy and on the
metal netlist, 24 of 24), size, equiv, rtl, structure, crossings, frozen,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
goals. The frozen comparison with run 45's final database found no change
in base layers, pins, outline or the four layers above Metal5, with 0 cells
added, removed, resized or moved and 36 nets rerouted. The goals held every
target of the release. The lock check had no locked copy beside the clean
clone, and the record check wrote the configuration's first 15 figures to
``runs/signoff.csv``. The mutant that survives is that of release 1.3
(``u_input.e0_valid_q`` without reset, verification document, section
Mutants). The layers that differ are Metal1 to Metal5 and Via1 to Via4, as
in record 029.

3. Timing on both revisions
===========================

The following table gives sign-off's slack on revision 0.1.3 and the
project's on 0.1.4 for both releases of run 51 (ns).

===== ====== ================= ================= ================= =================
Mode  Corner Release 1.3,      Release 1.4,      Release 1.3,      Release 1.4,
             0.1.3 setup/hold  0.1.3 setup/hold  0.1.4 setup/hold  0.1.4 setup/hold
===== ====== ================= ================= ================= =================
func  slow   +0.354 / +0.221   +0.354 / +0.221   +0.141 / +0.196   +0.141 / +0.196
func  typ    (-) / +0.137      (-) / +0.138      +1.651 / +0.111   +1.651 / +0.112
func  fast   (-) / +0.066      (-) / +0.066      +2.300 / +0.048   +2.300 / +0.048
shift slow   +3.813 / +0.221   +3.808 / +0.221   +3.728 / +0.196   +3.724 / +0.196
shift typ    (-) / +0.137      (-) / +0.138      +5.208 / +0.117   +5.205 / +0.117
shift fast   (-) / +0.066      (-) / +0.066      +6.044 / +0.045   +6.043 / +0.045
===== ====== ================= ================= ================= =================

Sign-off judges setup at the slow corner only. The changed paths end at the
read data registers on ``clk_cfg``, with about 8.2 ns of setup and 0.17 ns of
fast-corner hold at least (record 029, section 3), so no worst figure moved
by more than 5 ps. Power at the workload was 47.652 mW against 47.651 mW,
and the clock network 9.992 mW against 9.992 mW.

4. Views
========

``make views`` and ``make views-check`` ran in the clone of run 51 after
it, at 4 jobs, and wrote and checked release 1.4's views in
``build/metal/views``. The check passed.

.. code-block:: text

   LEF: 226 signal pins, supply pins VSS VDD
   VIEWS LEF CHECK PASS
   VIEWS TIMING CHECK PASS: rev014 func slow
   VIEWS MODEL CHECK PASS: pdm_rev014_slow, 640 arcs within 0.010 ns
   Earliest clock-to-output of pdm_rev014_slow: up to 0.066 ns before the model's arc (scan_out[1] output rise clk_core)
   set    corner  arcs    setup     hold clk-q max clk-q min   largest  at
   rev013 slow     640    1.661    1.008     3.014     1.883   0.00485  scan_out[4] output fall clk_core
   rev014 slow     640    1.732    1.026     3.031     1.905   0.00484  scan_out[4] output fall clk_core
   rev014 fast     640    0.586    0.449     1.279     0.791   0.00601  scan_out[4] output fall clk_core
   views-check: PASS

The largest setup arc of the models is now that of ``cfg_addr`` through the
ID decode, 1.732 ns on 0.1.4 at the slow corner against 1.628 ns for
release 1.3's worst arc, within the port's 8 ns budget. The largest
difference between a model's arc and the flat timing is 6.0 ps, as for
release 1.3.

5. Release runs
===============

Each configuration was judged with ``signoff run --release -j 6`` at the
release commit 7cea398, on run 51's build without rebuilding, in the
working checkout with the locked copy beside it, the two side by side.

.. code-block:: sh

   signoff run signoff/pdm.toml --release -j 6 --out build/signoff_release/pdm
   signoff run eco/pdm_metal.toml --release -j 6 --out build/metal/signoff_release

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        12 of 12 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pdm-metal: 31 passed; not applicable: rebuilt, levels, faults

Both passed with nothing open, the lock and the record comparison among
the checks. With ``--release`` sign-off's DRC left out the kit's extra rules
(``note: the kit's extra rules were not run: this is a release of over
10,000 cells``). Run 51's DRC ran them on both databases and passed.

6. Run 52: clean build of the release commit
============================================

Run 52 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a fresh clone
of the release commit 7cea398 with an empty build folder, so both releases
were rebuilt and judged with the release bars. It took 68 minutes and ended
with exit status 0.

.. code-block:: text

   SIGNOFF PASS pdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pdm-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   MASK DIFF: 9 of 34 layers differ

Both record checks passed against the figures of run 51, and the lock
check had no locked copy beside the clean clone. Release 1.3's final
database and release 1.4's final database and DEF are equal byte for byte
to those of run 51, and every project check passed on both, with the same
output as in run 51.
