=====================================
Avocet-PDM release 1.4
=====================================

.. sectnum::

Release
=======

Release 1.4, commit 7cea398, hands over ``pdm``, the
polarization-diversity phase demodulator, as an IHP SG13G2 hard macro for
135 MHz with five SRAMs. It is release 1.3's layout with one change made in
the metal and via layers alone: a read-only identification register, ID, at
address 0x6 of the register port, built from twelve spare gates of release
1.3. Its base layers, every cell and fill cell, its pins and its outline
are those of release 1.3, and the layers from TopVia1 up are unchanged too.
Release 1.3 reads zero at 0x6, so a read tells the two apart.

Release 1.3's RTL, constraints, flow and scripts under ``flow/``, and its
locked testbench and model, are unchanged. ``make signoff`` builds release
1.3's final database from them, signs it off with ``signoff/pdm.toml``,
applies the change and signs off release 1.4 with its own configuration,
``eco/pdm_metal.toml``. Both are signed off in run 51 (section 3).

Release 1.3 is commit 6295478 (design of f5a5de3, closing run 45), release
1.2 is commit e999f51 (closing run 38), release 1.1 is commit 254f7cf
(closing run 32), and release 1.0 is commit c20d8bb (closing run 28). All
stay buildable from their commits.

Every figure in this document is that of run 51 unless it names another
run.

Contents
========

The release holds the items of the following table. The views and the
patched copy are not committed. They are built from a checkout with the
installed tools.

===================== ================================================ ================================
Item                  Content                                          Built or run by
===================== ================================================ ================================
RTL of release 1.3    ``rtl/``, the files listed in ``design.json``    (source)
RTL change            ``eco/id_rtl.patch``, one more case of the read  ``make metal-source``
                      mux, applied to a copy in ``build/metal/source``
reference model       ``model/``                                       (source)
testbench             ``tb/``, locked, of release 1.3                  ``make bench``
test change           ``eco/id_bench.patch``, applied to the copy      ``make metal-source``
formal proofs         ``formal/``                                      ``make formal``
constraints           ``flow/constraints/``, one file for each mode    (source)
implementation        ``flow/``, ORFS configuration and hook scripts   ``make -f flow/flow.mk eco``
metal change          ``eco/id.change``, run by ``eco/metal.tcl``      ``make metal-build``
reference netlist     synthesis of the patched copy with the released  ``make metal-synth``
                      settings, read only by sign-off's equivalence
sign-off              ``signoff/pdm.toml`` (release 1.3),              ``make signoff``
                      ``eco/pdm_metal.toml`` (release 1.4), both
                      including ``signoff/pdm.common.toml``;
                      ``runs/signoff.csv``, ``runs/``
timing on 0.1.4       ``scripts/timing_rev.tcl``                       ``make check-timing-rev``,
                                                                       ``make metal-timing-rev``
documents             ``doc/``                                         (source)
hand-off views        ``build/metal/views``                            ``make views``
===================== ================================================ ================================

The views are built from a clean checkout as follows. ``make signoff`` runs
release 1.3's flow through the ECO stage with its sign-off and checks, then
``make metal-release``: the patched copy and its synthesis, the metal change
on release 1.3's final database, sign-off of release 1.4 and the project's
checks on it. A failure of either release fails the goal. ``make views``
writes the views of release 1.4 from its final database and GDS, and ``make
views-check`` loads them back. Release 1.3's views are made with ``make -f
flow/flow.mk -f flow/views.mk views``.

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record
   make views
   make views-check

Sign-off
========

Verdict
-------

**Verdict: SIGNOFF PASS for release 1.4 and for release 1.3 (run 51,
commit 87b7d73)**

Run 51 was judged by ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a fresh
clone of commit 87b7d73 with an empty build folder, and took
85 minutes. Release 1.3's final database is byte-identical to that
of run 45. The checks of sign-off are grouped by result in the following
table.

============== ======================================== ========================================
Result         Release 1.3 (``signoff/pdm.toml``)       Release 1.4 (``eco/pdm_metal.toml``)
============== ======================================== ========================================
passed         28: design, bench, coverage, mutants,    29: the same 28 and frozen (against
               gatesim, size, equiv, rtl, structure,    release 1.3's final database), with the
               crossings, placement, macros, grid,      function groups on the patched copy and
               routing, antenna, power, ir, drc, lvs,   equiv and rtl against the patched RTL
               corners, parasitics, slack, clocks,
               electrical, sdc, constrained,
               exceptions, goals
nothing to     lock (no locked copy beside the clean    lock, rebuilt, levels, faults, record
judge          clone), frozen, rebuilt, levels,         (the configuration's first figures
               faults, record (figures written to       written to ``runs/signoff.csv``)
               ``runs/signoff.csv``, not compared)
============== ======================================== ========================================

The project's own checks passed on both: floorplan, clocks, GDS layers and
keep-out, spares (on release 1.3 against the record, on release 1.4 against
the record and the change), spare reach (checked on release 1.3, reported
on release 1.4), scan shift on each final netlist, four-state reset on each
RTL, and the timing on revision 0.1.4 on each release's own extraction.

The release bars were then judged by ``signoff run --release`` with each
configuration on run 51's build at the release commit 7cea398, without
rebuilding. Both gave SIGNOFF PASS with nothing open, release 1.3 with 30
checks and release 1.4 with 31, the lock and the record comparison among
them (run record 030, section 5). Run 52, a clean build of the release
commit with the release bars, gave the same final databases and SIGNOFF
PASS for both, and every project check passed (section 6 of that record).

Figures
-------

The main figures of both releases are given in the following table.
Sign-off's figures are on revision 0.1.3. Those on revision 0.1.4 are the
project's own timing on sign-off's extraction of each release, with the
same constraints, OCV derates and uncertainties.

=================================== ================= ================= =======================
Figure                              Release 1.3       Release 1.4       Target of release 1.4
=================================== ================= ================= =======================
setup, functional, slow, 0.1.3      +0.354 ns         +0.354 ns         at least +0.10 ns
setup, scan shift, slow, 0.1.3      +3.813 ns         +3.808 ns         0
hold, both modes, slow, 0.1.3       +0.221 ns         +0.221 ns         0
hold, both modes, typical, 0.1.3    +0.137 ns         +0.138 ns         0
hold, both modes, fast, 0.1.3       +0.066 ns         +0.066 ns         0
setup, functional, slow, 0.1.4      +0.141 ns         +0.141 ns         0
hold, functional, fast, 0.1.4       +0.048 ns         +0.048 ns         0
hold, scan shift, fast, 0.1.4       +0.045 ns         +0.045 ns         0
port skew, 0.1.3                    0.173 ns          0.173 ns          3% or 500 ps
clock-pin slew, typical, 0.1.3      98.1 ps           98.1 ps           150 ps
power, workload                     47.65 mW          47.65 mW          at most 54 mW
clock network power, workload       9.99 mW           9.99 mW           at most 15.0 mW
``clk_core`` mean insertion, slow   1.635 ns          1.635 ns          1.8 ns
cells added, removed, resized,      (start)           0, 0, 0, 0        0
moved
nets rerouted (sign-off's count)    (start)           36
wire length                         1,791,552 um      1,793,392 um
spares used                         none              12 gates of g01,
                                                      g02
spares left                         1,296 (1,008      1,284 (996
                                    gates and flops   gates and flops
                                    free)             free)
logic cells beyond 150 um of a      0 (worst          457 (worst
complete group                      137.7 um)         249.2 um)
ID read at 0x6                      0                 0x000A1301        RTL and final netlist
=================================== ================= ================= =======================

Changes from release 1.3
========================

The ID register
---------------

ID is specified in the interface specification (section Identification):
block code 0x000A, base-layer release 0x13 and metal revision 1, so release
1.4 reads 0x000A1301. In the patched RTL it is one more case of the read
mux. The read data register loads the mux on ``access && !cfg_we`` and zero
otherwise, with ``access = cfg_req && !cfg_ack_q``, and the mux gives zero at
0x6 in release 1.3. The metal change is therefore written by function: for
each ID bit that is 1, the register's D input becomes D OR ``read_id``, with
``read_id = access && !cfg_we && cfg_addr == 6``. The ``!cfg_ack_q`` term
clears the register on the acknowledge cycle, so ``cfg_rdata`` stays zero
while ``cfg_ack`` is low.

The six bits that are 1 have their registers along the south edge under
spare groups g01 and g02. The decode takes five existing nets of release
1.3's netlist and uses an ``and2``, a ``nand2`` and a ``nor2`` of g02 and an
``and2`` of g01. The ORs are an ``or2`` and a ``mux2`` of each group, a
``nor2`` with an inverter and an ``aoi21`` with an inverter of g01. Run
record 029 gives each spare with its group and distance. ``read_id`` drives
six inputs, and no tie net has more than eight loads.

A first change file decoded ``read_id`` with an ``oai21`` whose function was
the wrong one, so ``read_id`` was also high at address 0x5 (run 48). Sign-off's
equivalence and RTL checks and the workload on the final netlist failed on
it, and the decode was rewritten.

Patches and their copy
----------------------

``make metal-source`` copies the RTL and bench files of ``design.json`` into
``build/metal/source``, applies ``eco/id_rtl.patch`` and
``eco/id_bench.patch`` exactly (no fuzz, no offset), and writes a design file
for the copy. ``make metal-synth`` synthesizes the copy with the released
settings. That netlist is the reference of sign-off's equivalence check and
is used for nothing else. The test patch changes the bench's register model
at 0x6 and adds the ID checks inside four existing runs, since the bench
holds its limit of twelve (section "ID register runs" of the verification
document, and run record 029 for the reason of each changed line).

Metal change and its sign-off
-----------------------------

``make metal-build`` runs ``eco/metal.tcl`` with ``eco/id.change`` on a copy
of release 1.3's final database in ``build/metal``, so the released build
is untouched. It rerouted 31 nets with no routing marker and no new antenna
violation, and found every instance, fill included, and every unused spare
equal to the start. ``eco/pdm_metal.toml`` runs every group that
``signoff/pdm.toml`` runs: the function groups on the patched copy (the
bench also on the final netlist), equivalence with the resynthesized copy,
the RTL check with the patched RTL, the frozen comparison with release 1.3's
final database (base layers, pins, outline, and TopVia1 to TopMetal2), and
timing, layout, decks, power and static drop. Its goals hold the targets of
the release (no cell added, removed, resized or moved, setup of at least
+0.10 ns, hold of at least 0, power and clock network power). Modes, macros,
scan, structure, crossings and power sources are in
``signoff/pdm.common.toml``, which both configurations include, and their
merged settings for release 1.3 were compared equal to the former file.

Project checks on the metal variant
-----------------------------------

The 0.1.4 timing check now fails on any message of the SPEF reader, on a
net with a driver and a load but no parasitics, and on a net with loads
outside its parasitics. ``make metal-timing-rev`` reads the metal sign-off's
own extraction and writes under ``build/metal``. On release 1.4's database
with release 1.3's extraction it failed in every session (run record 029).
The spare checks read the change file: every spare of the record is in the
netlist and the GDS, the used ones are connected as the change says, every
unused one is still tied, and no tie net has more than eight loads. The
reach of the groups that the change leaves complete is reported. ``make
spare-find`` takes a count, ``make metal-mask-diff`` compares the GDS with
release 1.3's layer by layer, and the layout picture marks the spares that
the change uses.

Inside ``eco/`` the opening lines of ``metal.tcl`` and ``candidates.tcl`` and
the router-stop parser are kept once, in ``metal_common.tcl``. The parser was
shown on ten real DRT-1010 lines and a DRT-1231 line of earlier runs (``make
metal-parser-check``).

Faults of release 1.3's flow
----------------------------

Release 1.3's scripts are frozen, so the following faults stay in them. They
are to be fixed at the next release that rebuilds all layers.

- ``flow/scripts/eco_routed.tcl``: ``net_of_message`` reads a DRT-1010 line
  with ``non-orthogonal wire.*? on net (\S+)``. Tcl makes the whole
  expression non-greedy, so each net name is cut to its first character,
  and the restart of the routed rounds on DRT-1010 has never run. The
  metal stage has its own parser, which reads whole names.
- ``flow/flow.mk``: the stage stamps touch the results of a stage when its
  inputs are unchanged, but not ``clock_period.txt``. A restored build
  folder under a fresh checkout therefore makes ORFS synthesize again by
  file dates. The result was byte-identical on run 45's folder. Clean builds
  are not affected.
- The first ECO session reports the port paths on the SDC that ORFS wrote
  at the clock tree. On release 1.3 its stream inputs read 0.038 ns more
  setup and 0.035 ns less hold than sign-off's constraints (flow document,
  section on the flow constraints). The routed rounds read the project's
  constraints.

Review findings
---------------

Findings I1 to I5 of the design review findings (section "Release 1.4
review") give each finding of the plan review with the run that shows it,
and I6 the fault of run 48.

Unchanged
---------

The block's ports, pin positions, outline, keep-out, SRAM placement, power
grid, clock trees, scan chains and port budgets are those of release 1.3,
as are the function and timing of every path outside the register port's
read data. The locked testbench and model pass unchanged on release 1.3, in
all 12 runs on the RTL and on the final netlist.

Open items
==========

Sign-off of both releases in run 51 has no open item, the project's timing
on revision 0.1.4 passed on both, and the project holds no pending list.
Capture mode is not a signed-off mode, and only scan shift is timed.

Hand-off views
==============

The hand-off views are given in the following table, with their corner or
mode. Section 2 of the integration notes gives the source of each.

========== ==================================================== ============================
View       Files in ``build/metal/views``                       Corner or mode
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

The views of release 1.4 were built by ``make views`` in the clone of run 51
and loaded back by ``make views-check``. The check reads the LEF and every
Liberty model in OpenROAD, then, for each revision, the netlist, the SPEF
and the SDC of each mode at the slow and fast corners, and compares every
arc of each model with the flat timing of its revision at the slow, typical
and fast corners, with a tolerance of 10 ps. The check passed and printed
the following, among other lines.

.. code-block:: text

   LEF: 226 signal pins, supply pins VSS VDD
   VIEWS LEF CHECK PASS
   VIEWS TIMING CHECK PASS: rev014 func slow
   VIEWS TIMING CHECK PASS: rev014 shift fast
   VIEWS MODEL CHECK PASS: pdm_rev013_slow, 640 arcs within 0.010 ns
   VIEWS MODEL CHECK PASS: pdm_rev014_slow, 640 arcs within 0.010 ns
   Earliest clock-to-output of pdm_rev014_slow: up to 0.066 ns before the model's arc (scan_out[1] output rise clk_core)
   set    mode  corner  in setup   in hold out setup  out hold
   rev013 func  slow       0.576     0.261     2.483     0.320
   rev014 func  slow       0.453     0.220     2.479     0.313
   rev014 func  fast       2.302     0.049     3.141     0.086
   rev014 shift fast       6.043     0.111    31.108     0.086
   set    corner  arcs    setup     hold clk-q max clk-q min   largest  at
   rev013 slow     640    1.661    1.008     3.014     1.883   0.00485  scan_out[4] output fall clk_core
   rev014 slow     640    1.732    1.026     3.031     1.905   0.00484  scan_out[4] output fall clk_core
   rev014 typ      640    1.000    0.655     1.904     1.194   0.00557  scan_out[4] output fall clk_core
   views-check: PASS

The largest difference between a model's arc and the flat timing is 6.0 ps,
on the clock-to-output of ``scan_out[4]`` at the fast corner, as for release
1.3. The largest setup arc is that of ``cfg_addr`` through the ID decode,
1.732 ns on 0.1.4 at the slow corner (1.628 ns was release 1.3's largest).
The wrong-revision set of run record 025 and the four spoilt views of run
record 017 were not built again for this release.

Integration assumptions
=======================

The block's figures hold only when the chip meets the assumptions of the
following table. Each is derived in the section of the integration notes
that the table gives.

===================== ======================================================== ========
Assumption            What the chip must meet                                  Section
===================== ======================================================== ========
TopMetal2 feed grid   ``VDD`` and ``VSS`` straps run east to west at 100 um    4.2, 4.3
                      for each net and land on the TopMetal1 straps, with a
                      ``VDD`` strap across each of the three short ``VDD``
                      straps at x = 26.54 um. The chip's own drop stays within
                      3% less the block's (0.06% (0.72 mV) at 100 um).
keep-out              The monitor is placed inside the square from (1,400.49,  5
                      861.84) to (1,615.95, 1,077.30) um. The chip may route
                      Metal1 to Metal5 there, and TopMetal1 between the
                      block's straps, which the LEF view leaves open.
pins                  Pin positions are taken from the LEF view of this        3.1
                      release, because the pin placer's bit order can change
                      between runs.
clock insertion       The chip's stream and register-port registers are        6.2
                      balanced to the block's mean register arrival of the
                      revision that the chip uses, from which the port budgets
                      count.
resets                ``rst_core_n`` stays low for at least 20 ``clk_core``    6.3
                      cycles and ``rst_cfg_n`` for at least 4 ``clk_cfg``
                      cycles, with the clocks running.
scan                  ``scan_mode`` changes only while both resets are low,    7
                      and both resets stay high while the chains shift at 25
                      MHz on ``clk_cfg``.
ports                 Inputs are driven as by ``sg13g2_buf_2``                 3.2
                      (``sg13g2_buf_4`` on the clocks), and outputs are loaded
                      by at most 10 fF.
cell Liberty          The block is closed on revisions 0.1.3 and 0.1.4. A      2, 9
                      chip that times the block flat uses the netlist with the
                      revision of its own logic, and a chip that uses both
                      times the block through each revision's Liberty model.
                      The models state no derate and only the latest
                      clock-to-output, so the chip applies its own OCV to
                      them and allows for earlier output changes at hold.
===================== ======================================================== ========

Not run
=======

The following was not run or not checked for this release.

- Timing of capture mode, ATPG and fault coverage.
- Sign-off's comparison of the locked limits, which found no locked copy
  beside the clean clone and had nothing to judge.
- Sign-off's own checks on revision 0.1.4. Sign-off reads the platform's
  0.1.3, and 0.1.4 is judged by the project's timing, which covers slack,
  failing endpoints, insertion, clock-pin slew, slew, capacitance, fanout,
  port paths and port skew, but not minimum pulse width.
- In ``make views-check``, the full ``check_setup``, of which only
  unclocked registers, unconstrained endpoints, loops and generated clocks
  are checked. The Liberty models are of functional mode only, and their
  earliest clock-to-output is not checked, since the models state none.
- The static drop at the 200 um and 400 um feed pitches of the integration
  notes, which was measured on run 27 with sign-off's IR check alone and is
  not a sign-off figure. The drop with the chip's real grid is left to the
  chip.
- Skew targets for each branch from path slack. Every branch is delayed to
  the latest one.
- A slew limit on the clock trees beyond the register clock pins and the
  Liberty limits that sign-off's electrical check holds. The constraints set
  no clock-path slew limit.
- Chip-level checks, among them TopMetal2 spacing of the chip's grid.
- A metal-only change that uses a spare flop, which must also rewire the
  flop's scan link. The ID register uses gates only.
- The router's retry on router-named nets and the rerouting of a net with a
  new antenna violation with lifted guides, in a real metal-only run. The
  router did not stop and no antenna violation appeared in runs 49 and 51.
  The parser was shown on recorded router lines only.
- Sign-off's frozen comparison with the metal and via layers Metal1 to
  Metal5 held. The router rewires neighbours of the changed nets on those
  layers, so release 1.4's ``[frozen]`` table holds only the layers above
  Metal5 besides the base layers, pins and outline. Connections are not
  held either, since the change is functional. Equivalence with the
  resynthesized patched copy and the RTL check judge them instead.
- A spare reach of 150 um on release 1.4. The reach of the groups that the
  change leaves complete is reported, not checked (457 logic cells beyond
  150 um near the register port).
- The patched RTL through the full flow. Its synthesis serves only as the
  reference of the equivalence check.
