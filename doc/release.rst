=====================================
Avocet-PDM release 2.0
=====================================

.. sectnum::

Release
=======

Release 2.0, commit 8c1b8da, hands over ``pdm``, the
polarization-diversity phase demodulator, as an IHP SG13G2 hard macro for
150 MHz with five SRAMs: a grade of release 1.4 for a 150 MS/s beat ADC, on
new base layers. It drops into release 1.4's place on the chip, with the
same outline, keep-out, pins and TopMetal1 straps, the same register map
and the same latency in cycles, and it reads 0x000A2000 at the ID register
(base-layer release 0x20, metal revision 0).

Releases 1.3 and 1.4 are unchanged and are still built and signed off by
``make signoff``, beside release 2.0, with final databases byte-identical to
those of run 51. Release 1.4 is commit 7cea398 (closing run 51), release 1.3
is commit 6295478 (closing run 45), release 1.2 is commit e999f51, release
1.1 is commit 254f7cf and release 1.0 is commit c20d8bb. All stay buildable
from their commits, and release 1.4's notes are those of its commit.

Every figure in this document is that of run 62 unless it names
another run.

Contents
========

The release holds the items of the following table. The views and the
patched copy of the bench are not committed. They are built from a checkout
with the installed tools.

===================== ================================================ ================================
Item                  Content                                          Built or run by
===================== ================================================ ================================
RTL of the grade      ``pdm150/design.json``: release 1.3's ``rtl/``   (source)
                      with the grade's ``pdm_store``, ``pdm_cmul``,
                      ``pdm_cordic``, ``pdm_regs`` and ``pdm`` from
                      ``pdm150/rtl/``
reference model       ``model/``, locked                               (source)
testbench             ``tb/``, locked                                  ``make pdm150-source``
test change           ``pdm150/id_bench.patch``, the grade's ID value  ``make pdm150-source``
formal proofs         ``formal/`` on the grade's files                 ``make pdm150-formal``
constraints           ``pdm150/constraints/``, one file for each mode  (source)
implementation        ``pdm150/config.mk`` over ``flow/``, pins from   ``make pdm150-eco``
                      ``pdm150/dropin.txt``
sign-off              ``signoff/pdm150.toml``, including               ``make pdm150-signoff``,
                      ``signoff/pdm150.limits.toml`` and               ``make signoff``
                      ``signoff/pdm.common.toml``; ``runs/``
timing on 0.1.4       ``scripts/timing_rev.tcl`` with the grade's set  ``make pdm150-timing-rev``
SRAM budget           ``pdm150/scripts/sram_budget.tcl``               ``make pdm150-sram-budget``
drop-in comparison    ``scripts/dropin.py``, ``pdm150/dropin.txt``     ``make check-dropin``
documents             ``doc/``                                         (source)
hand-off views        ``build/pdm150/views``                           ``make views``
===================== ================================================ ================================

``make signoff`` builds release 1.3 through its ECO stage and release 1.4
from it, as before, and at the same time builds release 2.0 through its ECO
stage in ``build/pdm150``, each followed by its sign-off and the project's
checks. Each side writes its log to ``build/make_signoff``, and a failure of
any release fails the goal. ``make views`` writes the views of release 1.4
and of release 2.0, and ``make views-check`` loads both back.

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record
   make views
   make views-check

Sign-off
========

Verdict
-------

**Verdict: SIGNOFF PASS for release 2.0, and for releases 1.4 and 1.3 (run
62, commit c5de200)**

Run 62 was judged by ``make signoff SIGNOFF_ARGS="--record -j
6"`` in a fresh clone of commit c5de200 with an empty build folder, and
took 99 minutes (23:13 to 00:52), the grade's part 86 of them. Its summary shows every sign-off verdict and project check of the three releases passing. Releases 1.3 and 1.4 gave final databases
byte-identical to run 51's. The checks of sign-off are grouped by result in
the following table.

============== ========================================================================
Result         Release 2.0 (``signoff/pdm150.toml``)
============== ========================================================================
passed         28: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals (setup, hold, power, clock network power, mean insertion and clock-pin slew among them)
nothing to     lock (no locked copy beside the clean clone), frozen, rebuilt, levels, faults, record (figures written to ``runs/signoff.csv``)
judge
============== ========================================================================

The project's own checks passed on release 2.0: floorplan, clocks, GDS
layers and keep-out, spares and their reach, scan shift on the final
netlist, four-state reset on the grade's RTL, the timing on revision 0.1.4
on sign-off's extraction with the grade's constraint set, the SRAM budget at
three corners on both revisions, and the drop-in comparison on the final
database. Releases 1.3 and 1.4 passed every check of their configurations
and every project check in the same run.

The release bars were then judged by ``signoff run --release`` with each
configuration on run 62's build at the release commit 8c1b8da, without
rebuilding. All three gave SIGNOFF PASS with nothing open, release 2.0 and
release 1.3 with 30 checks and release 1.4 with 31, the lock and the record
comparison among them (run record 033, section 4). Run 64 then built the
release commit itself, ``make signoff SIGNOFF_ARGS="--release -j 6"`` in a
fresh clone of 8c1b8da with an empty build folder, and gave SIGNOFF PASS for
all three configurations with the record comparison, every project check
passed, exit status 0, and releases 1.3 and 1.4 byte-identical to run 51
(run record 033, section 5). ``make views`` and ``make views-check`` passed
on its build for releases 1.4 and 2.0.

Figures
-------

The main figures of release 1.4 and release 2.0 are given side by side in
the following table. Sign-off's figures are on revision 0.1.3. Those on
revision 0.1.4 are the project's own timing on sign-off's extraction of each
release, with the same constraints, OCV derates and uncertainties.

=================================== ================= ================= =======================
Figure                              Release 1.4       Release 2.0       Target of release 2.0
=================================== ================= ================= =======================
``clk_core``                        7.407 ns          6.666 ns          6.666 ns (150 MHz)
setup, functional, slow, 0.1.3      +0.354 ns         +0.337 ns         at least 0
setup, scan shift, slow, 0.1.3      +3.808 ns         +3.470 ns         at least 0
hold, both modes, slow, 0.1.3       +0.221 ns         +0.243 ns         at least 0
hold, both modes, typical, 0.1.3    +0.138 ns         +0.136 ns         at least 0
hold, both modes, fast, 0.1.3       +0.066 ns         +0.063 ns         at least 0
setup, functional, slow, 0.1.4      +0.141 ns         +0.165 ns         at least 0
hold, functional, fast, 0.1.4       +0.048 ns         +0.042 ns         at least 0
hold, scan shift, fast, 0.1.4       +0.045 ns         +0.042 ns         at least 0
port skew, 0.1.3                    0.173 ns          0.154 ns          3% or 500 ps
clock-pin slew, typical, 0.1.3      98.1 ps           98.0 ps           at most 150 ps
``clk_core`` mean insertion, slow   1.635 ns          1.717 ns          at most 1.8 ns
power, workload                     47.65 mW          53.36 mW          at most 58 mW
clock network power, workload       9.99 mW           11.42 mW          at most 15.0 mW
latency                             21 cycles         21 cycles         21 cycles
sweep                               512 cycles        512 cycles        512 cycles
logic cells in the layout           34,347            34,495            at most 62,000
synthesized cells                   43,382            42,955
placed utilization, whole core      61.4%             61.7%
static drop                         0.08%             0.09% (1.14 mV)   at most 3%
spare cells                         1,284 left        1,332, 2.82%      2 to 3% of the area
cells beyond 150 um of a group      457 (reported)    0 (129.2 um)      0
ID read at 0x6                      0x000A1301        0x000A2000        RTL, final netlist
=================================== ================= ================= =======================

Changes from release 1.4
========================

The grade
---------

The plan's section "150 MHz grade" gives the paths that called for each
change, the pipeline and the SRAM budget, and run records 031 and 032 the
runs. In short:

- The Booth recoding of the prior values moves from E4 into E3, the
  bank-mux stage, and the E3 registers are duplicated for each product (192
  flops). The multiplicand broadcast was the least stable class, from
  +0.097 to -0.361 ns after placement on release 1.4's RTL, and placed at
  +0.319 ns afterwards.
- The CORDIC's second-iteration zero test is taken from the first
  iteration's adder operands instead of its result.
- The SRAMs are clocked 0.6 ns ahead of the registers at the slow corner,
  because their reads are already registered at their pins.
- The ID register is in the RTL with the grade's value.
- No stage is added, the latency, credits and FIFO depth are release 1.4's,
  and the function is bit-exact with the locked model.

Constraints and checks
----------------------

The grade has its own constraint set in ``pdm150/constraints``, with the
clock, the crossing and reset bounds at 6.666 ns. The modes moved from
``signoff/pdm.common.toml`` into each configuration, and the merged settings
of ``signoff/pdm.toml``, ``eco/pdm_metal.toml`` and ``eco/rehearsal.toml``
were compared equal to before (``scripts/merged_settings.py``). The
project's timing, clock, mode, view and ECO scripts take the constraint set
and its limits file as arguments and fail when a clock's period differs
from the limits: the 0.1.4 check on the 7.407 ns set against the grade's
limits failed in every functional session. The register proof reads ID as a
harness parameter, zero for release 1.3.

Faults of release 1.3's flow
----------------------------

The two faults that release 1.3's notes left for the next release that
rebuilds all layers are fixed in the shared files, and release 1.3's
databases stay byte-identical with the fixes.

- ``flow/scripts/eco_routed.tcl``: ``net_of_message`` now takes a router
  message's net name whole (``make eco-parser-check`` on the recorded router
  lines, which fails with the old expression).
- ``flow/flow.mk``: synthesis's results include ``clock_period.txt``, so a
  restored build folder under a fresh checkout no longer synthesizes again.

Faults met on the way
---------------------

- With ``FOOTPRINT_TCL`` set, the platform adds its pad libraries, ABC used
  input pads as buffers and placement stopped with RSZ-2001. The grade sets
  ``LOAD_ADDITIONAL_FILES = 0``.
- The first SRAM trunk hung on the test clock mux's output net and slowed
  every branch by up to 0.9 ns before balancing (run 54, review finding G6).
- Icarus did not elaborate the first form of the Booth digit functions, so
  the four-state check failed to compile (run 57). The functions now index
  flat vectors, with an unchanged netlist.

Review findings
---------------

Findings G1 to G5 of the design review findings (section "Release 2.0
review") give each finding of the plan review with the run that shows it,
and G6 the fault of run 54.

Unchanged
---------

The outline, keep-out, pins, TopMetal1 straps, SRAM placement, power grid,
register map, port budgets, latency and credits are release 1.4's. The
locked testbench and model pass unchanged on release 1.3, and on the grade
with only the ID patch, in all 12 runs on the RTL and on the final netlist
at 6.666 ns.

Open items
==========

Sign-off of release 2.0 in run 62 has no open item, the project's timing on revision 0.1.4 passed, and the project holds no pending list. Capture mode is not a signed-off mode, and only scan shift is timed.

Hand-off views
==============

The hand-off views of release 2.0 are given in the following table, with
their corner or mode. Section 2 of the integration notes gives the source of
each, which is the same for both grades.

========== ==================================================== ============================
View       Files in ``build/pdm150/views``                      Corner or mode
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

The views of release 2.0 were built by ``make pdm150-views`` in the clone of
run 62, whose LEF view compared equal to release 1.4's (``make
check-dropin-lef``), and loaded back by ``make pdm150-views-check``, which
compares every arc of each Liberty model with the flat timing of its
revision at the slow, typical and fast corners within 10 ps. It passed and
printed the following, among other lines.

.. code-block:: text

   VIEWS LEF CHECK PASS
   VIEWS TIMING CHECK PASS: rev014 func slow
   VIEWS TIMING CHECK PASS: rev014 shift fast
   VIEWS MODEL CHECK PASS: pdm_rev013_slow, 640 arcs within 0.010 ns
   VIEWS MODEL CHECK PASS: pdm_rev014_slow, 640 arcs within 0.010 ns
   Earliest clock-to-output of pdm_rev014_slow: up to 0.058 ns before the model's arc (out_data[28] output rise clk_core)
   set    mode  corner  in setup   in hold out setup  out hold
   rev013 func  slow       0.333     0.314     1.385     0.373
   rev014 func  slow       0.248     0.267     1.384     0.368
   rev014 func  fast       1.718     0.078     2.455     0.114
   rev014 shift fast       5.439     0.093    31.222     0.126
   views-check: PASS

The largest difference between a model's arc and the flat timing is 2.2 ps.
On revision 0.1.4 the earliest change at an output comes up to 0.058 ns
before the model's clock-to-output at the slow corner, 0.045 ns at the
typical and 0.035 ns at the fast corner, and on 0.1.3 at most 3 ps, which
the chip allows for at hold as for release 1.4. Release 1.4's views were not
built again in run 62. On run 64's build ``make views`` and ``make
views-check`` wrote and passed the views of both releases, with the same
figures for release 2.0 and a largest difference of 6.0 ps for release 1.4.

Integration assumptions
=======================

The grade's figures hold only when the chip meets release 1.4's assumptions
(release 1.4's notes, section "Integration assumptions"), with ``clk_core``
at 6.666 ns and the core reset of 20 ``clk_core`` cycles (133.3 ns) that the
integration notes derive. The pins, the TopMetal2 feed grid, the keep-out,
the clock insertion reference, scan and the port drive and load are as for
release 1.4.

Not run
=======

The following was not run or not checked for this release.

- Timing of capture mode, ATPG and fault coverage.
- Sign-off's own checks on revision 0.1.4, which the project's timing
  covers (slack, failing endpoints, insertion, clock-pin slew, slew,
  capacitance, fanout, port paths and port skew), but not minimum pulse
  width.
- The planted faults of the formal proofs on the grade's RTL. They are
  release 1.3's, and ``make formal-faults`` runs them on release 1.3.
- The magnitude-estimate change of run record 032, section 3, which was
  proved and tested but not built into the release.
- A second placement of any RTL variant to measure the placement spread of
  the classes, which moved by up to 0.3 ns between placements of the same
  RTL.
- Chip-level checks, among them TopMetal2 spacing of the chip's grid.
