=====================================
Avocet-PDM releases 1.5 and 2.1
=====================================

.. sectnum::

Release
=======

Releases 1.5 and 2.1 hand over ``pdm``, the polarization-diversity phase
demodulator, as IHP SG13G2 hard macros with five SRAMs for 135 MHz and
150 MHz. Both mend SWEEPS after a register-port reset, which in releases 1.4
and 2.0 could return the count pair that the core held when the reset was
asserted, however long the reset lasted. After the mend, in functional
mode, SWEEPS reads zero from the reset until the first status transfer that
starts after the release, and that transfer carries counts taken after it.

- Release 1.5 is release 1.3's layout with the ID register of release 1.4 at
  metal revision 2 and the mend, both made in the metal and via layers from
  spare cells. Its base layers are release 1.3's, and it reads 0x000A1302 at
  the ID register.
- Release 2.1 is the 150 MHz grade with the mend in its RTL, on new base
  layers. It drops into the place of releases 1.4 and 1.5 with the same
  outline, keep-out, pins and TopMetal1 straps, and reads 0x000A2100.

Release 2.0 is commit 8c1b8da, release 1.4 commit 7cea398, release 1.3
commit 6295478, release 1.2 commit e999f51, release 1.1 commit 254f7cf and
release 1.0 commit c20d8bb. All stay buildable from their commits, with the
notes of their commits. Release 3.0, the single-port derivative, carries
the mend in its RTL and is not released.

Every figure in this document is that of run 72 unless it names another
run.

Contents
========

The release holds the items of the following table. The views and the
patched copies of the RTL and bench are not committed. They are built from a
checkout with the installed tools.

===================== ================================================ ================================
Item                  Content                                          Built or run by
===================== ================================================ ================================
RTL of release 1.5    ``design.json`` (release 1.3's ``rtl/``) with    ``make metal-source``
                      ``eco/id_rtl.patch`` and
                      ``eco/sweeps_rtl.patch``
RTL of release 2.1    ``pdm150/design.json``: release 1.3's ``rtl/``   (source)
                      with the grade's units from ``pdm150/rtl/``
reference model       ``model/``, locked                               (source)
testbench             ``tb/``, locked, with ``eco/id_bench.patch`` or  ``make metal-source``,
                      ``pdm150/id_bench.patch``                        ``make pdm150-source``
metal change          ``eco/sweeps.change`` on release 1.3's final     ``make metal-release``
                      database
formal proofs         ``formal/``, on the grade's files too            ``make formal``,
                                                                       ``make pdm150-formal``
constraints           ``flow/constraints/``, ``pdm150/constraints/``,  (source)
                      one file for each mode
implementation        ``flow/config.mk``, ``pdm150/config.mk``         ``make -f flow/flow.mk eco``,
                                                                       ``make pdm150-eco``
sign-off              ``eco/pdm_metal.toml``, ``signoff/pdm150.toml``  ``make signoff``
                      with their limits and ``signoff/pending``;
                      ``runs/``
SWEEPS measure        ``tb/sweeps_release.sv``                         ``make sweeps-release``
SRAM power estimate   ``tb/sram_states.sv``,                           ``make metal-sram-power``,
                      ``scripts/sram_power.py``                        ``make pdm150-sram-power``
documents             ``doc/``                                         (source)
hand-off views        ``build/metal/views``, ``build/pdm150/views``    ``make views``
===================== ================================================ ================================

``make signoff`` builds release 1.3's base layers through their ECO stage
and release 1.5 from them, and at the same time releases 2.1 and 3.0 in
their own build folders, each followed by its sign-off and the project's
checks. Release 1.3 itself is no longer signed off, because its RTL lacks
the mend that the locked bench tests. ``make views`` writes the views of
releases 1.5, 2.1 and 3.0, and ``make views-check`` loads them back.

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record
   make views
   make views-check

Sign-off
========

Verdict
-------

**Verdict: SIGNOFF PASS for releases 1.5 and 2.1 (run 72), release bars
passed at the release commit 9baf034 (run 73). The project's SRAM power
estimate is over the power target of each, so neither is signed off in
full.**

Run 72 built release 1.3's base, release 2.1 and release 3.0 in a fresh
clone of 6996b26 with an empty build folder, and release 1.5's metal change
in the same clone at 8f763b7. Each configuration was signed off there with
``--record -j 4``. The checks of sign-off are grouped by result in the
following table.

============== ========================================================================
Result         Releases 1.5 (``eco/pdm_metal.toml``) and 2.1 (``signoff/pdm150.toml``)
============== ========================================================================
passed         28 for release 2.1: design, bench, coverage, mutants, gatesim, size,
               equiv, rtl, structure, crossings, placement, macros, grid, routing,
               antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
               electrical, sdc, constrained, exceptions, goals; release 1.5 the same
               and frozen
nothing to     lock (no locked copy beside the clean clone), rebuilt, levels, faults,
judge          record (figures written to ``runs/signoff.csv``); frozen for 2.1
============== ========================================================================

The project's own checks passed on both: floorplan, clocks, GDS layers and
keep-out, spares and their reach (reported only for release 1.5, whose
change leaves groups g01 and g02 incomplete), scan shift on the final
netlist, four-state reset on the RTL, the timing on revision 0.1.4 on
sign-off's extraction, and for release 2.1 the SRAM budget at three corners
on both revisions and the drop-in comparison on the final database. The SRAM
power estimate failed on both (section 5).

Run 73 ran ``make signoff SIGNOFF_ARGS="--release -j 4"`` on run 72's build
at the release commit 9baf034. Every stage was current by its content
stamps, so no stage ran again. Sign-off gave SIGNOFF PASS with the release
bars to release 1.5 (30 checks), release 2.1 (29) and release 3.0 (29), the
record comparison with run 72's figures among them. The lock is not judged
in the clone, which has no locked copy beside it; ``signoff lock`` passed at
9baf034 in a checkout beside the locked copy. Every project check passed
again but the SRAM power estimate, so the goal ended with exit status 2.

Figures
-------

The main figures of both releases are given side by side in the following
table. Sign-off's figures are on revision 0.1.3. Those on revision 0.1.4 are
the project's own timing on sign-off's extraction of each release, with the
same constraints, OCV derates and uncertainties.

=================================== ================= ================= =======================
Figure                              Release 1.5       Release 2.1       Target of release 2.1
=================================== ================= ================= =======================
``clk_core``                        7.407 ns          6.666 ns          6.666 ns (150 MHz)
setup, functional, slow, 0.1.3      +0.354 ns         +0.300 ns         at least 0
setup, scan shift, slow, 0.1.3      +3.711 ns         +3.473 ns         at least 0
hold, functional, slow, 0.1.3       +0.221 ns         +0.246 ns         at least 0
hold, functional, typical, 0.1.3    +0.137 ns         +0.147 ns         at least 0
hold, both modes, fast, 0.1.3       +0.066 ns         +0.056 ns         at least 0
setup, functional, slow, 0.1.4      +0.142 ns         +0.200 ns         at least 0
hold, functional, fast, 0.1.4       +0.048 ns         +0.033 ns         at least 0
hold, scan shift, fast, 0.1.4       +0.044 ns         +0.033 ns         at least 0
port skew, 0.1.3                    0.173 ns          0.167 ns          3% or 500 ps
clock-pin slew, typical, 0.1.3      98.1 ps           100.5 ps          at most 150 ps
``clk_core`` mean insertion, slow   1.635 ns          1.694 ns          at most 1.8 ns
power, workload, sign-off           47.65 mW          53.48 mW          at most 58 mW
power, counted SRAM enable states   55.88 mW          62.62 mW          at most 58 mW
clock network power, workload       9.99 mW           11.68 mW          at most 15.0 mW
latency                             21 cycles         21 cycles         21 cycles
sweep                               512 cycles        512 cycles        512 cycles
logic cells (sign-off's count)      33,875            34,616            at most 62,000
synthesized cells                   42,915            43,128
placed utilization, whole core      61.4%             61.8%
static drop                         0.08%             0.10% (1.24 mV)   at most 3%
spare cells                         1,278 left        1,332             2 to 3% of the area
cells beyond 150 um of a group      457 (reported)    0 (129.2 um)      0
ID read at 0x6                      0x000A1302        0x000A2100        RTL, final netlist
=================================== ================= ================= =======================

Release 1.5's power target is 54 mW. Its setup, hold and power in sign-off
equal release 1.4's recorded figures within 1 ps and 0.01 mW. Release 2.1's setup on 0.1.4 is
35 ps better and its fast hold on 0.1.4 9 ps worse than release 2.0's.

Changes
=======

SWEEPS after a port reset
-------------------------

The port reset clears ``status_ack_q``. The core's status request then
stays high through the reset with the counts of its start, or rises with the
counts of the moment the acknowledge falls, and on the first edges after the
release that word was loaded into ``core_status_q``. The flag
``status_open_q`` in ``pdm_regs`` is cleared by the port reset and set on the
first edge on which the synchronized request is low, and a load needs it. In
functional mode the request that waited is acknowledged without a load, the
next transfer carries counts taken after the release (plan, section "Status
crossing"), and the first load comes at most on the 11th ``clk_cfg`` edge
after ``rst_cfg_n`` rises at 135 MHz and the 9th at 150 MHz. The testbench
shows the 10th and the 9th (``make sweeps-release``, verification document,
section "SWEEPS after a port reset"). The locked bench's ``test=cfg_reset``
checks every read after resets of 4 to 52 cycles.

Release 1.5 in metal
--------------------

``eco/sweeps.change`` holds release 1.4's connections, with the ID's metal
revision raised to 2: bit 0's OR keeps its place with one input on the low
tie, and bit 1 takes an AOI and an inverter from group g02. The flag is
group g01's spare flop, moved from the ``clk_core`` tree and the end of a
``clk_core`` scan chain to a free-running ``clk_cfg`` leaf, ``status_ack_q``'s
reset net and the ``clk_cfg`` chain, with a NAND, an XNOR and an OAI gate of
the same group (plan, section "Status flag in metal"). The change takes 18
spares and reroutes 45 nets. Sign-off's frozen comparison shows every cell,
fill cell, pin and the outline of release 1.3, and TopVia1 to TopMetal2
unchanged. Metal1 to Metal5 and Via1 to Via4 differ from release 1.3's, as
in release 1.4. ``eco/id.change`` stays in the tree as release 1.4's change
and runs at commit 7cea398.

Release 2.1
-----------

Release 2.1 is release 2.0's RTL, constraints and flow with the flag in
``pdm150/rtl/pdm_regs.sv`` and the ID's base release 0x21. It was built
anew and closed without a change to the flow.

Flow and checks
---------------

- ``make signoff`` builds release 1.3's base without signing it off, and
  ``make function`` and CI run the locked bench on release 1.5's patched
  copy, since release 1.3's RTL fails the new case.
- ``make metal-release`` and ``make pdm150-signoff`` run the SRAM power
  estimate, as ``make pdm150sp-signoff`` does.
- ``make sweeps-release`` measures the first SWEEPS load after each port
  reset, and fails on release 1.3's RTL (``make sweeps-release-1.3``).

Unchanged
---------

The outline, keep-out, pins, TopMetal1 straps, SRAM placement, power grid,
register map, port budgets, latency and credits are those of releases 1.4
and 2.0. The locked testbench and model pass unchanged, with the ID patch of
each release, in all 12 runs on the RTL and on the final netlist.

Open items
==========

``signoff/pending`` holds one row, ``sram-power``, a fault of the sign-off
command. Its power analysis weighs each SRAM clock-pin ``when`` condition on
``MEN``, ``WEN`` and ``REN`` by independent pin probabilities, while the
wrappers tie the pins together, so the store SRAMs' accesses count at about
half their weight. Sign-off 1.6d gives the same figures as before, every
macro's internal power within 0.001% of that computation. The project's
estimate with the states counted in the workload stands in, and it puts
release 1.5 at 55.88 mW against 54 mW and release 2.1 at 62.62 mW against
58 mW. Releases 1.4 and 2.0 have the same SRAM activity. Capture mode is not
a signed-off mode, and only scan shift is timed.

Hand-off views
==============

The hand-off views of each release are given in the following table, with
their corner or mode. Section 2 of the integration notes gives the source of
each, which is the same for both grades.

========== ==================================================== ============================
View       Files in ``build/metal/views`` and                   Corner or mode
           ``build/pdm150/views``
========== ==================================================== ============================
GDS        ``pdm.gds``                                          (none)
LEF        ``pdm.lef``                                          (none)
Liberty    ``pdm_rev014_slow.lib``, ``pdm_rev014_typ.lib``,     slow, typical, fast, on cell
           ``pdm_rev014_fast.lib``                              Liberty 0.1.4
Liberty    ``pdm_rev013_slow.lib``, ``pdm_rev013_typ.lib``,     slow, typical, fast, on cell
           ``pdm_rev013_fast.lib``                              Liberty 0.1.3
netlist    ``pdm.v``                                            (none)
SPEF       ``pdm_slow.spef``, ``pdm_typ.spef``,                 slow (C x1.12), typical
           ``pdm_fast.spef``                                    (C x1), fast (C x0.88)
SDC        ``pdm_func.sdc``, ``pdm_shift.sdc``                  functional, scan shift
========== ==================================================== ============================

The views of both releases, and of release 3.0, were built in the clone of
run 72 by ``make metal-views``, ``make pdm150-views`` and ``make
pdm150sp-views`` and loaded back by the matching ``views-check`` goals,
which compare every arc of each Liberty model with the flat timing of its
revision at the slow, typical and fast corners within 10 ps. All passed.
Release 2.1's LEF view compared equal to release 1.4's (``make
check-dropin-lef``). Release 2.1's check printed the following, among other
lines.

.. code-block:: text

   VIEWS LEF CHECK PASS
   VIEWS TIMING CHECK PASS: rev014 func slow
   VIEWS TIMING CHECK PASS: rev014 shift fast
   VIEWS MODEL CHECK PASS: pdm_rev013_slow, 640 arcs within 0.010 ns
   VIEWS MODEL CHECK PASS: pdm_rev014_slow, 640 arcs within 0.010 ns
   Earliest clock-to-output of pdm_rev014_slow: up to 0.055 ns before the model's arc (out_data[47] output rise clk_core)
   set    mode  corner  in setup   in hold out setup  out hold
   rev013 func  slow       0.298     0.246     1.848     0.385
   rev014 func  slow       0.217     0.220     1.843     0.375
   rev014 func  fast       1.737     0.068     2.482     0.105
   rev014 shift fast       5.448     0.082    31.287     0.117
   views-check: PASS

The largest difference between a model's arc and the flat timing is 2.35 ps
for release 2.1 and 6.0 ps for release 1.5. On revision 0.1.4 the earliest
change at an output comes up to 0.055, 0.043 and 0.033 ns before the model's
clock-to-output at the slow, typical and fast corners in release 2.1, and
0.066, 0.051 and 0.040 ns in release 1.5, as in release 1.4. On 0.1.3 it is
at most 3 ps. The chip allows for it at hold as for release 1.4.

Integration assumptions
=======================

Both releases hold only when the chip meets release 1.4's assumptions
(release 1.4's notes, section "Integration assumptions"): the pins, the
TopMetal2 feed grid, the keep-out, the clock insertion reference, scan and
the port drive and load. Release 2.1 also needs ``clk_core`` at 6.666 ns
and the core reset of 20 ``clk_core`` cycles (133.3 ns), as release 2.0.

Not run
=======

The following was not run or not checked for these releases.

- Timing of capture mode, ATPG and fault coverage.
- Sign-off's own checks on revision 0.1.4, which the project's timing
  covers (slack, failing endpoints, insertion, clock-pin slew, slew,
  capacitance, fanout, port paths and port skew), but not minimum pulse
  width.
- The planted faults of the formal proofs on the grade's RTL. They are
  release 1.3's, and ``make formal-faults`` runs them on release 1.3.
- A formal proof of the status crossing with the flag. The locked bench and
  the SWEEPS measure cover it.
- Releases 1.4 and 2.0 were not built again, and their power was not
  estimated on their own databases.
- Chip-level checks, among them TopMetal2 spacing of the chip's grid.
