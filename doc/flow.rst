=====================================================
Avocet-PDM implementation flow
=====================================================

.. sectnum::

Overview
========

The block is implemented flat in OpenROAD-flow-scripts (ORFS) on IHP SG13G2,
with the project's own constraints and Tcl hooks at every stage from
synthesis to the ECO stage. The flow is started from the project root:

.. code-block:: sh

   make synth      # synthesis, and the outline its area would give
   make floorplan  # frozen outline, keep-out, scan, macros, power grid
   make gpl        # global placement and the placement checks
   make place      # resizing, detailed placement, setup repair
   make cts        # clock tree, setup and hold repair on the built tree
   make grt        # global routing, repair, antennas, timing gate
   make route      # detailed routing and fill
   make final      # extraction, final database and GDS
   make eco        # ECO stage on the routed database, its GDS
   make signoff    # all of the above, the sign-off command and own checks

The same targets can be run with ``make -f flow/flow.mk``. The build goes to
``build/pdm`` (``WORK_HOME``). ORFS keeps each stage's database. The final
database and GDS that sign-off reads are those of the ECO stage, in the
``eco`` variant (``results/ihp-sg13g2/pdm/eco``).

Stage reruns
============

A stage is redone only when the content of its inputs changes. Each stage
keeps a sha256 stamp beside its results (``results/.../base/STAGE.sha256``).
The stamp covers the stage's hook scripts, its part of ``config.mk`` and the
stamp of the stage before it, synthesis covers the RTL files of
``design.json``, the constraints and ``outline.tcl``, and the floorplan
covers the frozen outline ``flow/outline.mk``. When a stamp differs,
the stage's results and those of every later stage are removed and ORFS makes
them again. When it matches, the results are touched in stage order, so that
ORFS's own date rules find nothing to rebuild in a checkout with fresh file
dates. Synthesis's results include ``clock_period.txt``, which ORFS remakes
from the constraints' date and which the stamps of release 1.3 left out, so
a restored build folder under a fresh checkout synthesized again.

``config.mk`` is read section by section under its ruled titles. A setting
under "Clock tree" reruns the flow from the clock tree, one under "Placement"
from placement, and one under any title that names no later stage (sources,
libraries, synthesis) from synthesis. Comment lines count for no stage. The
stages and their own inputs are
given in the following table.

========== ===================================================== ==================
Stage      Hook scripts and other inputs                         config.mk section
========== ===================================================== ==================
synth      RTL, ``design.json``, constraints, ``outline.tcl``    all other sections
floorplan  ``outline.mk``, ``tracks``, ``fastroute``,            Floorplan
           ``floorplan``, ``scan``, ``macro_place``,
           ``tapcell``, ``pdn``
place      ``layer_rc``, ``pins``, ``spares``,                   Placement
           ``spares_record``, ``spares_check``, ``stitch``,
           ``place``, ``place_repair``
cts        ``clock_roots``, ``clock_groups``, ``clock_tree``,    Clock tree
           ``clock_balance``, ``post_cts``
grt        ``global_route``, ``post_grt``                        Routing
route      (stock)                                               (Routing, via grt)
final      (stock)                                               (none)
eco        ``eco``, ``eco_common``, ``eco_routed``               (none)
========== ===================================================== ==================

Stages and hooks
================

The hooks run in the following order. Each file sits in ``flow/scripts``.

====================== ============================ ==========================================
ORFS step              Hook                         Work
====================== ============================ ==========================================
synthesis              (stock)                      Yosys, slang front end, one ABC mapping
outline                ``outline.tcl``              die and core from the synthesized area, for comparison
floorplan              ``tracks.tcl``               routing tracks on the cell grid
floorplan              ``fastroute.tcl``            signal layers Metal2 to Metal5, 0.3 reduction
floorplan              ``floorplan.tcl``            keep-out blockages
macro placement        ``scan.tcl``                 scan flops and eight chains
macro placement        ``macro_place.tcl``          SRAM column and phase store
tap cells              ``tapcell.tcl``              rows cut at each macro's halo, the keep-out and the column's strips
every stage            ``layer_rc.tcl``             wire parasitics scaled by corner as sign-off's
power grid             ``pdn.tcl``                  own grid
pin placement          ``pins.tcl``                 pin regions by edge
global placement       ``spares.tcl``               spare groups placed and locked, their record
global placement       ``stitch.tcl``               chain order by location, before placing
global placement       ``place.tcl``                supply connections of new cells
resizing               ``place.tcl``                supply connections of new cells
detailed placement     ``place_repair.tcl``         setup repair and legalization
clock tree             ``clock_roots.tcl``          clock gates copied by group, moved to their registers
clock tree             ``clock_tree.tcl``           leaves and trunk levels of both trees
clock tree             ``clock_balance.tcl``        branches aligned by delay cells, ``clk_cfg`` tree delayed
clock tree             ``post_cts.tcl``             constraints on the built tree, setup and hold repair
global routing         ``global_route.tcl``         routing resource by layer
global routing         ``post_grt.tcl``             slack for the gate before detailed routing
detailed routing       ``spares_check.tcl``         spares against their record
fill, final report     ``spares_check.tcl``         spares against their record
ECO                    ``eco.tcl``                  repair and rerouting of the routed block
====================== ============================ ==========================================

Constraints
===========

The constraints are split by mode and by interface. Every exception has its
reason in a comment above it.

===================== ========================================================
File                  Content
===================== ========================================================
``pdm_func.sdc``      functional mode, signed off
``pdm_shift.sdc``     scan shift at 40 ns on ``clk_cfg``, signed off
``pdm_flow.sdc``      functional clocks with ``scan_en`` free, used by the flow
``pdm_common.sdc``    uncertainty, derates, drivers, loads, register port, resets
``pdm_streams.sdc``   input and output stream budgets against ``clk_core``
``pdm_crossings.sdc`` bounds on the ``clk_cfg`` and ``clk_core`` crossings
===================== ========================================================

The flow repairs a single set of constraints. ``pdm_flow.sdc`` holds
``scan_mode`` at 0 and leaves ``scan_en`` free, so the shift paths from each
flop to the next scan input are timed beside the functional paths and get
hold repair on both clock trees. In this file and in ``pdm_func.sdc`` the
scan ports are timed against both clocks, because chains of both domains
start and end on them, and a ``set_max_delay`` of 15.4 ns (8 ns outside and
one ``clk_core`` period inside) replaces the setup relation between the two
asynchronous clocks on these ports.

Port delays are written as ``at_mean_arrival``, which gives ``-clock`` before
the clock tree and a reference pin at the mean register arrival after it.
Each crossing is bounded on its own at 7.407 ns with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. The
bounds cover the configuration snapshot into ``u_cfg_rx.config_q``, the
status word into ``u_regs.core_status_q`` and the first stage of every
``cdc_sync2``. The reset ports get the same bound. The
snapshot and the status word stay frozen for at least two cycles of the
capturing clock before they are sampled, so one period of the faster clock
is a safe bound. Synthesis names the snapshot register after the port that
it drives (``u_regs.snap``), so the launch side is named by its clock.

In shift mode the streams have no budget. Their ports are bounded by one
shift period instead of a clock.

The flow times the functional paths with ``pdm_flow.sdc`` as sign-off times
them with ``pdm_func.sdc``, apart from two differences that stay. First,
``scan_en`` is free in the flow, so the scan enable is timed into every scan
flop and clock gate against both clocks within the 15.4 ns bound of the scan
ports, and the shift paths get hold repair. Sign-off's functional mode holds
``scan_en`` at 0 and has none of these paths. Second, ``at_mean_arrival``
chooses the reference register of each port budget when the constraints are
read. A session with both corners loaded chooses one register for both,
where sign-off chooses one for each corner, and on release 1.2 this moved
the port paths by at most 0.004 ns.

ORFS writes the chosen register into the SDC of every later stage. The
register chosen after the clock tree, on placement parasitics, is no longer
at the mean on the extraction. On release 1.2 it was 0.056 ns late at the
slow corner, so the stream inputs read that much less setup than at
sign-off, and the input ports up to that much more hold (0.056 ns at the
slow corner and 0.021 ns at the fast one, from ``scan_in``). Everything else
on those paths (data path, capture clock, uncertainty, derates, driver,
loads and setup time) was equal to the picosecond when both were timed in
one session on the ECO's extraction. The routed repair rounds of the ECO
stage therefore read ``pdm_flow.sdc`` or ``pdm_shift.sdc`` themselves once
the extraction is in. The first ECO session still reads the written SDC, and
its reports of the port paths carry that offset.

On release 1.3 the written register is early instead. Timed on run 45's
final database with sign-off's slow-corner extraction and revision 0.1.3,
the written constraints give the stream inputs 0.038 ns more setup and
0.035 ns less hold than ``pdm_flow.sdc`` (+0.617 against +0.579 ns, and
+0.224 against +0.259 ns), and ``scan_in`` 0.030 ns less hold. The
``cfg_*`` inputs read the same in both, because the written ``clk_cfg``
reference is still the register at the mean. The first ECO session's
reports of these paths differ from sign-off's by those amounts, and the
script is left as it is, since release 1.3's scripts are frozen.

Outline
=======

The die is a 1.5:1 rectangle sized for 54% utilization, counted as
synthesized standard-cell area plus macro area over the core area less the
keep-out. The outline was fixed at RTL freeze in ``flow/outline.mk``, which
the floorplan reads. Each synthesis still writes the outline that its own
area would give to ``build/pdm/outline_synth.mk`` and prints the frozen
utilization beside it, and ``make outline`` copies that file over the frozen
one, which is done only when the outline is derived again. ``outline.tcl``
reads the synthesis report, takes each cell's area
from Liberty, leaves out the buffers that ABC adds (they are removed at the
floorplan), and solves

.. math::

   (1.5H - 2m_x)(H - 2m_y) - (0.2H - m_x)(0.2H - m_y) = \frac{A_{cells} + A_{macros}}{0.54}

for the die height *H*. The margins are 10.08 um (21 sites) in x and
11.34 um (three rows) in y, so the core lies on the site and row grid. The
height is then rounded to whole rows and the width set to exactly 1.5 *H*.
The figures of the frozen netlist, at 12 CORDIC iterations, are given in the
following table.

=============================== ==========================
Quantity                        Value
=============================== ==========================
standard cells, synthesized     452,478 um\ :sup:`2`
ABC buffers left out            132,939 um\ :sup:`2`
SRAM macros                     434,555 um\ :sup:`2`
die                             1,615.95 x 1,077.30 um
core                            1,595.52 x 1,054.62 um
keep-out                        215.46 um square
keep-out inside the core        41,867 um\ :sup:`2`
utilization at the outline      54.06%
=============================== ==========================

The keep-out is the square of side *H*/5 at the north-east corner of the die.
``floorplan.tcl`` puts a placement blockage and routing blockages on Metal1
to Metal5 over it. The rows inside it are cut, so no Metal1 rail is drawn
there, and no Metal5 strap reaches it. The row whose top edge meets the
keep-out is cut at its west edge as well, because the cells' Metal1 rails
reach 0.22 um past their row. On the frozen outline the keep-out starts
exactly on a row edge, and in run 19 those rails put 124 Metal1 shapes
inside it, which ``check_gds.py`` found and ``check_floorplan.tcl``, reading
the database, did not.

Macro placement
===============

``macro_place.tcl`` finds each SRAM by its instance name and computes every
position from the core outline. The column starts 60 um from the west edge.
From north to south it holds X0 (R0, pins facing south), channel X, X1 (MX,
pins facing north), a gap of 20 um between the pinless backs of X1 and Y1,
Y1 (R0), channel Y and Y0 (MX). Each channel gets half of the height that
the four SRAMs and the gap leave, at most 200 um, and the rest is shared
between the strips above X0 and below Y0. A channel holds the address and
write-data registers, the capture registers within 50 um of the read data
pins, the bank mux and up to two delay cells on each of the 52 driven inputs
of its two SRAMs, so the upper end of the range is used. In the last run both
channels are 199.45 um high after snapping to the rows. The phase store sits
in the south-east corner with its pins facing north.

The strips north of X0 and south of Y0, about 30 um high, hold no rows
over the width of the column (``tapcell.tcl``). A cell placed there that
talks to the channel beside it must be routed round the 700 um wide SRAM: in
run 17 such nets were five times their placed length (1,030 um for 190 um),
and they carried the worst setup paths.

Rows stop 10 um short of every macro edge (``tapcell.tcl``). This halo keeps
cells off the SRAM pin rows, gives the router an access strip along them,
and fills the 20 um gap between X1 and Y1. Every position is snapped to the
site and row grid first. ``place_macro`` then moves a macro by up to one
track pitch to put its pins on the tracks, so the phase store keeps 1 um
from the core edge.

Pins
====

``pins.tcl`` sets one region for each group of pins before the stock pin
placer runs, and the placer orders the pins within their regions. Signal pins
are on Metal2 (south edge) and Metal3 (west and east edges).

================================================ ====== ========================================
Pins                                             Edge   Region
================================================ ====== ========================================
``in_data[63:32]``                               west   level with channel X
``in_data[31:0]``                                west   level with channel Y
``in_valid``, ``in_ready``, ``in_sweep_start``   west   between the middles of X1 and Y1
``out_*``                                        east   between the phase store and the keep-out
``clk_core``                                     south  10 um at the middle of the edge
``clk_cfg``, ``rst_cfg_n``, ``cfg_*``            south  east of ``clk_core``, first 60%
``rst_core_n``, ``scan_*``                       south  from there to the phase store
================================================ ====== ========================================

Power grid
==========

``pdn.tcl`` builds the grid from three layers. The SRAM supply pins
``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``. Nothing is
drawn on TopMetal2.

============ ========== ========= ========================================
Layer        Width      Pitch     Use
============ ========== ========= ========================================
Metal1       0.44 um    3.78 um   rails along the rows
TopMetal1    4.0 um     75.6 um   vertical straps, the block's supply pins
Metal5       2.0 um     20.16 um  horizontal straps over each SRAM
============ ========== ========= ========================================

The rails rise to TopMetal1 through via stacks at every crossing. Metal5 runs
parallel to the rails and cannot feed them. With Metal5 straps over the
standard cells, pdngen found the rows between them unconnected and stopped
(PDN-0179). Metal5 straps are therefore drawn only over the SRAMs, where they
cross the Metal4 supply pins (41 ``VDD!`` and 33 ``VDDARRAY!`` stripes on a
two-port macro) six or seven times each and rise to TopMetal1. The TopMetal1
pitch of 75.6 um is 20 rows. For an assumed 50 mW (power has not been
measured yet), each of the 21 straps of a net carries about 2 mA, and a rail
segment of 37.8 um between two straps drops well under 1 mV, so nearly all of
the 3% limit is left to the chip's TopMetal2 feed pitch.

Placement
=========

Scan replacement runs ahead of the power grid, because ``scan_replace``
crashes on this kit once the grid exists. ``execute_dft_plan`` then builds
eight chains on the ports ``scan_in[7:0]`` and ``scan_out[7:0]`` without
mixing the clock domains: a chain length of one seventh of all flops leaves
seven chains for ``clk_core`` and one for ``clk_cfg``. The planner orders
the flops without regard to placement, so ``stitch.tcl`` reorders each chain
by nearest neighbour from its ``scan_in`` pin after the first placement. The
links then total 75.7 mm instead of 132.1 mm, and the timing-driven global
placement starts afresh with them.

The spare groups of the plan's spare-cell section are placed by
``spares.tcl`` just before the chains are reordered, on the placement
without pins, so the reordering takes their flops in and the timing-driven
placement works round them. Each group is built at a legal site and locked,
and the gates, tie cells and tie nets are ``dont_touch``. The script writes
the record ``spares.txt`` beside the placement results, and every later
stage (global placement, resizing, detailed placement, the clock tree,
global and detailed routing, fill, the final report and each ECO session)
compares its database with it through ``spares_check.tcl`` and stops on any
difference in master, location, orientation, status, tie connection or
protection, or on a spare that is missing or not recorded. The record names
the base variant's file, which the ECO variant reads too.

Global placement runs timing-driven and routability-driven at a target
density of 0.62, with one site of padding on each side of every cell. Both
corners are loaded in every step (``CORNERS = slow fast``, with the SRAM
views), so resizing and repair see slow setup and fast hold together. Both
corners, synthesis and the placement check read the PDK's own
standard-cell Liberty, revision 0.1.4, while sign-off reads the flow
platform's copy, revision 0.1.3. Revision 0.1.4 gives about 200 input pins
a capacitance range around 0.1.3's value, and the timer reads the top of
the range in late analysis and its bottom in early analysis, so a block
repaired on 0.1.4 meets 0.1.3 on both the setup and the hold side
(``runs/023-revision-0.1.4-baseline.rst``). The
stock placement stage repairs only slew and capacitance. ``place_repair.tcl``
adds a setup repair once the placement is legal and
legalizes the new cells. Hold is repaired after the clock tree. Setup is
repaired to a margin of 0.15 ns and hold to 0.06 ns at every stage. The
setup margin covers the 0.12 ns that the global-route estimate still read
above sign-off on run 23's worst path once the wire figures were fitted
(``runs/015-correlation.rst``), and with a hold margin of 0.03 ns the fast
corner kept only 0.006 ns at sign-off. Every slew and capacitance repair
leaves 20% of the limit free (``SLEW_MARGIN``, ``CAP_MARGIN``), because on
run 16 some nets beside the SRAM column came out several times their placed
length and their size-1 drivers then broke the limits.

Every stage estimates wires with ``layer_rc.tcl`` (``LAYER_PARASITICS_FILE``)
instead of the platform's figures. Its resistance and capacitance per um of
each layer were fitted by least squares to the extraction of run 23's 36,319
routed nets with sign-off's rules (``scripts/fit_layer_rc.py``), and the
capacitance is scaled as sign-off scales its extraction, by 1.12 at the slow
corner and 0.88 at the fast one. The platform gives Metal5 0.086 fF/um, half
its extracted 0.179 fF/um, so the long nets over the SRAM column and the
multipliers read a third light and their drivers were sized for it. The
stock detailed placement step sets the platform's figures again, so
``place_repair.tcl`` reads ``layer_rc.tcl`` before its repair.

Clock tree
==========

The core tree starts at the test clock mux ``u_clk_mux``, which passes
``clk_core`` in functional mode and ``clk_cfg`` in scan shift. The
``clk_cfg`` tree starts at its port and clocks the register file and the
``clk_cfg`` side of both crossings. Both trees are built by the project's
own scripts, level by level from the sinks up, because the stock tree
builder spent 25.5 of the block's 62.7 mW on its clock network in release
1.0 (record 019). It gave every gated net a root buffer and a branching
level of ``sg13g2_buf_16``, even for two registers, and reached the gates
through a binary tree with a repeater every 100 um.

``clock_roots.tcl`` prepares the roots of every branch.

- Each clock gate is copied once for every group of at most eight of its
  registers within 80 um (``CTS_GATE_SINKS``, ``CTS_GATE_REGION``). The
  groups come from splitting the registers along the longer side, at a
  multiple of eight, until each part fits. The copies share the gate's
  clock, enable and test enable. The 44 gates of the design become 612
  gates in run 32.
- Each gate and each copy is moved to the centre of its own registers, and
  the mux to the centre of its sinks, and the placement is legalized.
- The mux's ``clk_cfg`` input is taken off its net. Left on, the ``clk_cfg``
  tree would treat the mux as one of its sinks.

``clock_tree.tcl`` then builds both trees. A gate copy takes the place of a
leaf buffer: it drives its registers itself when their pins and wire come to
at most 20 fF, and through one leaf buffer otherwise. The gate's output slew
rises by 3.7 ps/fF at the typical corner, so this keeps the register clock
pins near 0.1 ns against sign-off's limit of 0.15 ns. Free-running registers
on a root net are grouped into leaves of at most eight within 80 um
(``CTS_LEAF_SPAN``), and each SRAM clock pin gets an ``sg13g2_buf_4`` of
its own, so that its slew and with it the SRAM's input hold stay low. The
gate copies, leaf buffers and SRAM buffers are then grouped again, at most
eight to a buffer, with spans of 150, 400, 900 and 2,000 um
(``CTS_TRUNK_SPANS``), until eight or fewer are left for the root buffer
beside the mux. Every buffer is the smallest of ``sg13g2_buf_2``, ``_4``,
``_8`` and ``_16`` whose estimated load (pin capacitance and 0.7 of the star
length to its loads) stays under 30, 60, 150 and 400 fF, which keeps the
slew at its output under about 0.15 ns at the slow corner. Along the long
trunk nets the wire adds to it: in run 32 the input of a second-level
buffer read 0.40 ns at the slow corner. The constraints set no clock-path
slew limit, and the register and SRAM clock pins, which sign-off and the
SRAM hold read, stay at 0.17 and 0.05 ns. The ORFS clock-tree step
is then given only the ``clk_core`` port net, which has one load, so it adds
nothing. The deepest register sits seven tree cells below the port, besides
its balance cells: the mux, the root, three trunk levels, the gate and a
leaf buffer.

Each structural choice rests on a figure of release 1.0's build (record 019)
or on a relation that two branches must keep, as the following table gives.

============================= ==================================================
Choice                        Reason
============================= ==================================================
gate copies as leaf drivers   966 ``sg13g2_buf_16`` below the gates took 13.0 mW
                              for 2,907 registers, and 114 branches of four
                              registers or fewer carried 219 of them.
buffers sized for their load  every tree buffer was ``sg13g2_buf_16``, with
                              17.3 fF of input against 3.0 fF at a register
                              clock pin, and took 21.6 mW.
trunk levels of 150 to        the worst setup path's clock passed nine levels,
2,000 um                      eight of them repeaters of fanout one or two.
a buffer for each SRAM pin    SRAMs x1 and y1 shared one leaf net and saw
                              0.215 ns of clock slew at the slow corner, which
                              set the block's worst hold on their inputs.
every branch balanced         the worst setup paths run between gate branches
                              of the store and the multipliers, and 498 branch
                              pairs hold by less than 0.15 ns at the fast
                              corner, so no skew was given up.
``clk_cfg`` chain kept        the scan-shift captures into the core tree and the
                              register port are timed against the common mean.
============================= ==================================================

``clock_balance.tcl`` runs first in ``post_cts.tcl`` and works from
placement parasitics at the slow corner.

- It joins the mux's ``clk_cfg`` input to the port net again.
- It finds the balance point of every core sink: the clock pin of the first
  gate above it, or for registers and SRAMs without a gate the input of the
  highest buffer above them that drives no gate.
- The latest branch sets the target. Each round walks the tree from the
  root and puts one delay cell in front of the highest cell under which
  every branch still lacks at least 0.10 ns: ``sg13g2_dlygate4sd3_1``,
  ``sd2_1``, ``sd1_1`` or ``sg13g2_buf_2``, the longest whose delay (0.62,
  0.34, 0.26 or 0.10 ns) the branches still lack. Branches that are early
  together thus share one cell above them. Timing is read again after each
  round.
- It puts a chain of ``sg13g2_buf_4`` between the ``clk_cfg`` port net and
  the root of the ``clk_cfg`` tree until the mean of its registers is within
  0.09 ns of the mean of the core registers. The mux input stays ahead of
  the chain, so in scan shift both trees reach their registers at about the
  same time, as the port budgets against the common mean require.

The stock repair of the clock-tree step is skipped
(``SKIP_CTS_REPAIR_TIMING = 1``). ``post_cts.tcl`` sets
``::clock_tree_built``, balances the tree, reads the flow constraints again
so that the port delays count from the mean register arrival of the
balanced tree, and repairs setup and then hold at both corners with the
flow's margins. The SRAM address and data inputs need up to 1.1 ns of hold
at the slow corner, and the repair meets it with delay cells placed in the
channels in front of the pins. Detailed placement then legalizes the new
cells.

Routing
=======

Signals use Metal2 to Metal5, and the power grid Metal5 and TopMetal1. The
resource reductions of global routing are set by layer in
``global_route.tcl``: 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5. A crowded Metal2 slows detailed routing most, and the upper layers
carry the long nets. The reductions are set before global routing and not at
the floorplan, because the placer reads them too and would inflate the cells
by them.

Global routing stops on any overflow, so no congested design reaches the
detailed router. It then repairs slew, capacitance, setup and hold with
global-routing parasitics and inserts antenna diodes (five rounds at most).
``make grt`` ends with ``check-grt``, which lets detailed routing start only
when setup at global route is within 0.15 ns of closing
(``GRT_SETUP_FLOOR``) and hold is met, because detailed routing is most of
the run. Detailed routing repairs antennas in at most two rounds
(``MAX_REPAIR_ANTENNAS_ITER_DRT``), since each round reruns the router's
first passes. Fill uses plain fill cells only (``FILL_CELLS``); decap cells
placed after routing break the kit's Metal1 spacing.

ECO stage
=========

``make eco`` runs ``eco.tcl`` on the routed database of the base variant and
writes ``6_1_fill.odb`` of the ``eco`` variant, from which ORFS makes the final
report, netlist, SPEF and GDS. The steps are the following.

1. The routed database and its constraints are read with both corners.
2. The fill cells and every signal wire are removed, and the block is routed
   globally with the flow's layer settings. Parasitics are estimated from
   that global route, with the corner scaling of ``layer_rc.tcl``.
   Extracted parasitics would let the repair only resize, because it finds
   no Steiner tree to rebuffer a routed net along (RSZ-0075), and placement
   estimates miss the nets that run round the SRAMs: in run 19 a fanout
   buffer that the ECO had sized for 0.12 pF drove 0.27 pF round the X1 and
   Y1 pair. Sign-off's parasitics are not read, because a run on an earlier
   database names its nets alike and annotated every net of a new database
   with wrong values (run 17).
3. Slew, capacitance, setup and hold are repaired with the flow's margins,
   except that capacitance is repaired to 35% below the limit instead of
   20%: at 20% a buffer on six clock gate enables came out at 327.9 fF
   against 300 fF after detailed routing (run 22). Each repair is followed
   by legalization and an incremental global route. Slew and capacitance
   are repaired twice, the second time on the incremental global route of
   the first pass's new buffers, which the first pass sizes before their
   nets have a route: in run 35 it split a net whose fanout of 9 counted
   five antenna diodes and drove two SRAM data inputs round the SRAM column
   from an ``sg13g2_buf_1``, with 1.49 ns of slew against their 0.595 ns.
4. A net that reaches SRAM inputs in channel X and in channel Y runs round
   the X1 and Y1 pair, and detailed routing drew such nets longer than their
   global route (run 20: write address bit 4, 1,253 um, 0.85 ns of slew at
   the SRAM pins against 0.595 ns). The pins of each channel get an
   ``sg13g2_buf_4`` of their own beside them. Three nets were split in
   run 22.
5. Each data input of ``u_regs.core_status_q`` and of
   ``u_cfg_rx.config_q`` gets an ``sg13g2_dlygate4sd1_1``. In scan shift
   both crossings between the register port and the core run on
   ``clk_cfg`` alone, which the flow, repairing the functional mode only,
   left short of hold: the status word by 0.03 ns (run 19) and the
   configuration snapshot by 0.011 ns at the fast corner on registers placed
   side by side (run 27). In functional mode both crossings are bounded by
   ``set_max_delay`` alone, far from this delay.
6. Antennas are repaired on the global route, and the block is routed in
   detail, with up to two further rounds of antenna repair.
7. Fill cells are placed again and the supplies connected. The database is
   written before any extraction, because extraction drops the router's
   patches from the wires and leaves Metal2 to Metal4 short of their minimum
   area. The result is then extracted with sign-off's rules, and each corner
   reads a copy of the SPEF with sign-off's capacitance unit (1.12 pF at the
   slow corner, 0.88 pF at the fast one). On run 23's database this report
   equals sign-off's to the picosecond; the nominal SPEF that the stage read
   before had called the block 0.36 ns better than sign-off.
8. A session of its own, ``eco_clock.tcl``, reads the written database and
   that extraction and aligns the ``clk_cfg`` tree with the ``clk_core``
   tree on sign-off's measure, the mean over the registers of the midpoint
   of early and late arrival at each corner. ``clock_balance.tcl`` aligns
   the trees on placement parasitics, which read the core tree's long wires
   later than the extraction does, and on release 1.2's database the
   ``clk_cfg`` registers arrived 0.138 ns after the core mean at the slow
   corner. The session removes buffers from the tree end of the
   ``clock_cfg_delay`` chain at the ``clk_cfg`` root where that leaves a
   smaller offset at the worse corner, routes the one changed net, writes
   the database and extracts it again. On release 1.2's database it removed
   one of seven buffers and left +0.016 ns at the slow corner. On the
   layout with the spare flops the trees came out aligned (-0.005 ns at the
   slow corner, -0.009 ns at the fast one) and nothing was removed.
9. A further session, ``eco_routed.tcl``, reads the written database and
   that extraction. Where setup misses or hold at either corner is below
   0.02 ns, it
   repairs setup by sizing and pin swaps (buffering is skipped, since the
   repair finds no Steiner tree on an extracted net) and hold with buffers,
   locks every other cell while the changed ones are legalized, destroys the
   wires of the touched nets only and routes them in detail. When the
   router stops on a pin without access point (DRT-1231) or a
   non-orthogonal wire read from the database (DRT-1010), the nets that it
   names lose their wires too and routing starts again, up to four times.
   The round is kept only when it is routed with no marker and no antenna
   miss and its own extraction shows a smaller sum of setup miss and hold
   shortfall. Otherwise the first session's database stands, and the log
   says so.
10. The same session runs once more with the scan-shift constraints and
    repairs hold only. In scan shift ``clk_cfg`` drives both trees, so the
    captures from one tree into the other (the configuration snapshot, the
    status word and the synchronizer first stages) and the register port's
    outputs have hold checks, while the flow's constraints bound those
    crossings by ``set_max_delay`` and set no hold check on them. The delay
    cells of step 5 stay, and this round covers whatever falls below 0.02 ns
    on revision 0.1.4.

The first session routes every signal net again, because its repair on the
global route moves several hundred cells, and an earlier attempt to reroute
only those nets stopped on DRT-1010 and DRT-1231 (runs 15 and 17). The
second session's changes are few (run 24: 2 cells resized, 3 pin swaps, 22
hold buffers, 58 nets), and its router ran clean without a restart.

Metal-only ECO stage
====================

A metal-only change reconnects spare cells on the released routed database
(``results/.../eco/6_final.odb``) and reroutes only the nets that it
touches. No cell is created, deleted, moved or resized, fill included. The
change is a file of commands, one a line, with ``#`` starting a comment. The
commands are given in the following table.

================================= ===============================================
Command                           Effect
================================= ===============================================
``spare INSTANCE``                takes a free spare off its tie nets
``net NET``                       creates a net
``disconnect INSTANCE/PIN NET``   cuts a pin from the net that it is on
``connect INSTANCE/PIN NET``      joins an open pin to a net
================================= ===============================================

``make metal-eco CHANGE=FILE`` runs ``eco/metal.tcl`` in the ``metal``
variant of ``build/metal`` and then the stock final report and GDS, so the
released build is left as it is. The stage fails when the database differs
from the spare record (``base/spares.txt``), when a claimed spare is absent
or in use, when a spare pin is used without a claim, when a changed net is
left without exactly one driver and a load, when detailed routing leaves a
marker, when a new antenna violation remains after the net is rerouted with
its runs lifted to Metal5 (no diode can be added), and when any instance or
unused spare differs from the start. Nets whose stored wires the router
would refuse (DRT-1010) lose their wires before routing, and nets named by
a router stop are rerouted too, up to twelve times.

``make spare-find X=.. Y=.. N=..`` lists the N nearest free spares of each kind, with group and distance,
``make metal-candidates`` proposes nets for inverter pairs from slack and
geometry, and ``make metal-signoff`` runs sign-off on ``eco/rehearsal.toml``,
whose ``[frozen]`` table holds cells, fill, logic, pins, outline and the
layers above Metal5. The router also rewires neighbours of the changed nets
on Metal1 to Metal5, so those layers are not held.

A functional change keeps the frozen design's RTL, constraints and flow as
they are. Its RTL and test changes are patches in ``eco/`` (for release 1.5,
``id_rtl.patch``, ``sweeps_rtl.patch`` and ``id_bench.patch``), which ``make
metal-source`` applies exactly, with no fuzz or offset, to a copy of the RTL
and bench in ``build/metal/source`` with a design file of its own. ``make
metal-synth`` synthesizes the copy with the released settings in
``build/metal/synth``. That netlist is only the reference of sign-off's
equivalence check. The change file is written by function from the spare
kinds, since a resynthesized cone uses masters that no group carries. ``make
metal-release`` runs the copy, its synthesis, the change (``make
metal-build``, redone when the change file, the stage's scripts, the released
database or the spare record change), sign-off with ``eco/pdm_metal.toml``
into ``build/metal/signoff``, and the project's checks on the metal variant.
``make signoff`` runs it after release 1.3's ECO stage.

Checks
======

``make -f flow/flow.mk gpl`` ends with ``check-gpl``, which reads the
globally placed database in one session for each of the flow, func and shift
constraints, and fails on any of the following:

- an STA warning that a name in the constraints matches nothing;
- an unconstrained endpoint, a clock problem or a combinational loop (an
  endpoint that a ``set_max_delay`` from an asynchronous port reaches counts
  as constrained);
- a macro that is not fixed, lies outside the core, is off the manufacturing
  grid or overlaps another;
- a supply pin on no net, or a supply net that ``check_power_grid`` finds
  broken.

``scripts/check_floorplan.tcl`` holds the placed design and the flow's
settings to the floorplan and scan targets: no row, no cell and no Metal1 to
Metal5 shape in the keep-out, its blockages in place, the die 1.5:1, every pin on
its edge and layer, the SRAM orientations, column order and channel heights,
the phase store in the south-east corner, no signal routing above Metal5,
eight chains from ``scan_in`` to ``scan_out``, and the utilization. It prints
the specification's utilization beside the whole-core figure that sign-off
reports, and fails when the first is off 54% by more than the cell area that
placement added. Global placement alone leaves cells between the rows, and a
few across the keep-out's edge, so cells in the keep-out are judged only on a
legalized database. On the database after global placement the script
prints their number instead.

``scripts/check_clocks.tcl`` measures the clock trees on the final database
with sign-off's parasitics when they exist, and otherwise with the flow's own
extraction (nominal rules at both corners). It runs one session for each mode
(func, shift) and corner (slow, fast) and prints three tables:

- the latency of the rising edge at every register clock pin of each tree
  (``clk_core`` behind the test clock mux, ``clk_cfg`` from its port), its
  earliest and latest value and their spread, with the SRAM clock pins in
  rows of their own;
- each SRAM's clock pins against the registers that capture its read data;
- the worst slew at any pin of each tree's nets (buffers, gates, the mux and
  clock pins).

It fails when a session does not finish, when a sink has no clock arrival or
traces to no clock port, and, where the mode's SDC sets
``set_max_transition -clock_path``, at every tree pin over that limit.
``CLOCK_SLEW_LIMIT`` gives a tighter limit for a trial. ``make check-clocks``
runs it on the final database.

``scripts/check_gds.py`` reads the final GDS with KLayout's Python module and
fails on any shape on TopMetal2 and on any Metal1 to Metal5 shape, of any
datatype, inside the keep-out square, which it computes from the die area of
the final DEF as ``floorplan.tcl`` does. ``make check-gds`` runs it.

Run time
========

A clean build, ``make signoff`` in a fresh clone with an empty build
folder, takes 51 to 94 minutes on this machine. The times measured are given
in the following table.

=============================== ============ ============ ==========
Build                           Flow threads Sign-off     Minutes
                                             threads
=============================== ============ ============ ==========
run 26, commit f367e20          8            10           67
release 1.0, commit c20d8bb     8            8            94
run 32, commit 5fec55d          8            8            63
run 33, commit 254f7cf          8            8            51
=============================== ============ ============ ==========

The build of release 1.0 was run with ``SIGNOFF_ARGS="-j 8"``, and run 32
with ``SIGNOFF_ARGS="--record -j 8"``. For about the first half of run 32,
until about 05:20 UTC, a trial build of the same design ran beside it on the
same machine. Run 33 ran with ``SIGNOFF_ARGS="--release -j 8"``, beside a
continuous-integration run for its first 10 minutes.

The following table gives where the time of run 26 went. Detailed routing
runs twice, once in the flow and once in the ECO stage's full reroute, and
with sign-off's DRC it is over half of the run. The second ECO session
reroutes only the nets that it touched and took 6 minutes on run 24's
block, and none when no repair was needed.

=============================== ==========
Step (run 26)                   Minutes
=============================== ==========
synthesis and floorplan         2
placement                       5
clock tree                      2.5
global routing                  3.5
detailed routing                16.5
final report and GDS            3.5
ECO stage, first session        17.5
ECO stage, second session       0.5
ECO final report and GDS        2
sign-off                        13, DRC beside the other checks
own checks                      1.5
total                           67
=============================== ==========

Results
=======

The closing run of release 1.1 (run 32 of the run records) built commit
5fec55d from a fresh clone through the ECO stage to GDS and sign-off, which
gave SIGNOFF PASS. The figures are given in the following table. Sign-off's
are with its own extraction (nominal capacitance times 1.12 at the slow
corner and 0.88 at the fast one), and they rest on the SRAMs' Liberty views.

=================================== ==========================================
Figure (run 32)                     Value
=================================== ==========================================
cells after synthesis               43,678 (34,347 logic cells), 12 iterations
instances placed, fill aside        43,495 and 5 SRAMs
standard-cell area, final           580,456 um\ :sup:`2`
utilization, whole core (sign-off)  60.3%
global route overflow               0 on every layer
detailed routing markers            0
wire length                         1.76 m
setup WNS, func, slow               +0.194 ns
hold WNS, worst mode and corner     +0.030 ns (func and shift, fast)
clock latency, mean, slow           1.68 ns
clock skew / port skew              0.38 ns / 0.19 ns
power, workload                     46.6 mW (9.35 mW in the clock network)
static IR drop                      0.10% (1.21 mV)
ECO second session                  not needed
sign-off verdict                    PASS
=================================== ==========================================

The run records in ``runs/`` hold the figures of every run that decided
something, and what failed in it.

150 MHz grade
=============

The grade runs ``flow/flow.mk``'s stages in a build folder of its own
(``build/pdm150``), from the targets of ``pdm150/pdm150.mk`` (``make
pdm150-synth`` to ``make pdm150-eco``, and ``make pdm150-signoff``). They pass
``flow.mk`` the grade's design file (``PDM_DESIGN``), its constraint set
(``PDM_CONSTRAINTS``), its configuration ``pdm150/config.mk`` and its stage
inputs, and pin the grade at six threads, so that it runs beside release
1.3's build at eight. ``pdm150/config.mk`` includes ``flow/config.mk`` and sets
again only what differs, in the following table.

========================== ========== ============================================
Setting                    Section    Value and reason
========================== ========== ============================================
``SDC_FILE``               sources    ``pdm150/constraints/pdm_flow.sdc``
``ABC_CLOCK_PERIOD_IN_PS`` synthesis  6666
``LOAD_ADDITIONAL_FILES``  synthesis  0, so that the platform adds no pad library,
                                      from which ABC took input pads as buffers
                                      and placement stopped with RSZ-2001
``FOOTPRINT_TCL``          floorplan  ``pdm150/scripts/pins.tcl``, pins from
                                      release 1.4's positions
``PRE_IO_PLACEMENT_TCL``   placement  empty, because with every pin placed the pin
                                      placer has nothing to do, and release 1.3's
                                      pin regions would stop it
``SRAM_CLOCK_ADVANCE``     clock tree 0.6 ns
``BALANCE_QUANTILE``       clock tree 0.8, the balance target as a quantile of the
                                      register branch means (release 1.3: the
                                      latest branch)
========================== ========== ============================================

Pins. ``pdm150/scripts/pins.tcl`` runs after the tracks are made, reads
every signal pin of ``pdm150/dropin.txt`` and places it with ``place_pin``
on its layer and shape, and fails on a pin that is missing on either side or
comes out with another shape. ORFS skips the pin placer when
``FOOTPRINT_TCL`` is set, and its global placement without pins finds every
pin placed. The ``VDD`` and ``VSS`` pins are the power grid's TopMetal1
straps, made by release 1.3's ``pdn.tcl`` around release 1.3's macro
placement.

Drop-in check. ``make check-dropin ODB=...`` writes the abstract LEF of a
database as ``views.tcl`` writes the hand-off view (obstructions over the
die less the keep-out on Metal1 to Metal5) with
``pdm150/scripts/dropin_lef.tcl``, and ``scripts/dropin.py`` compares its
size, every pin shape (signal pins and supply straps) and the keep-out with
the table. It fails on a difference, on an unreadable line and on a LEF
without the keep-out's opening. ``make pdm150-floorplan`` runs it on the
floorplan, so a moved pin or strap stops the build there, and ``make
pdm150-signoff`` on the final database. On the grade's floorplan the LEF
came out byte-identical to release 1.4's view. It was seen failing on a pin
moved by one track, on a short ``VDD`` strap moved by 2.28 um and on a
database without the keep-out's obstructions.

SRAM clock advance. With ``SRAM_CLOCK_ADVANCE`` set, ``clock_tree.tcl``
hangs the SRAM leaf buffers on a trunk of their own, driven by a buffer
beside the root, and ``clock_balance.tcl`` balances that trunk the given time
ahead of the register branches' target at the slow corner. With
``BALANCE_QUANTILE`` set, ``clock_balance.tcl`` takes that quantile of the
register branch means as its target and leaves later branches as they are.
Unset, both scripts
build release 1.3's tree, and release 1.3's clock tree stage gave a database
byte-identical to run 51's with them. A first form hung the SRAM trunk on the
mux's output net, whose long wire to the SRAM column delayed every branch by
up to 0.9 ns (run 54, record 031).

Constraint sets. ``scripts/timing_rev.tcl``, ``scripts/check_clocks.tcl``,
``scripts/mode_sdc.tcl``, ``flow/scripts/views_sdc.tcl``,
``flow/scripts/eco_clock.tcl`` and ``flow/scripts/eco_routed.tcl`` read a
mode's constraints from ``PDM_CONSTRAINTS`` (default ``flow/constraints``),
and the timing and clock checks fail when a clock of the constraints has
another period than the limits file ``PDM_LIMITS`` gives
(``scripts/clock_limits.tcl``). The ECO stage's ``net_of_message`` now takes
a router message's net name whole (``make eco-parser-check`` on the recorded
router stops), and release 1.3's ECO stage gave a byte-identical database
with the changed scripts.
