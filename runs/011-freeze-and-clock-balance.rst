=====================================================
011: RTL freeze, balanced clock trees and column strips
=====================================================

Run 17 was the first full build of the frozen RTL on the frozen outline
(1,615.95 x 1,077.30 um). It changed three things against run 16. The E0
and live-settings clock gates open on the registered ``in_ready``, which
removed run 16's worst path from ``in_sweep_start`` to the E0 gate copies.
The test clock mux's ``clk_cfg`` input was left off the ``clk_cfg`` tree
while the trees were built, and ``clock_balance.tcl`` then aligned the core
tree's gate branches and delayed the ``clk_cfg`` tree to the core mean for
scan shift. Slew and capacitance repair left 20% of each limit free.

.. code-block:: text

   [INFO FLW-0972] Clock balance: core branch means 2.448 to 2.997 ns before.
   [INFO FLW-0973] Clock balance: core branch means 2.908 to 3.035 ns after 334 buffers.
   [INFO FLW-0975] Clock balance: clk_cfg mean 1.098 ns before, 2.911 after, core mean 2.976.
   Global route setup slack, slow corner, diodes aside: 0.0149 ns
   [INFO DRT-0199]   Number of violations = 0.
   finish report_wns: wns max -0.90

The final report, with the flow's nominal extraction, read -0.90 ns (TNS
-8.92 ns), against -1.35 ns for run 14 at the same stage. Its worst path
went from ``u_store.e3_prior_y[27]`` through the Y multiplier, where an
``xnor2_1`` drove 0.21 pF with 2.70 ns of slew. That net joins a cell in
channel Y (369, 208) to two cells in the strip south of Y0 (370, 19 and
368, 15). Global routing gave it 1,051 um and detailed routing 1,030 um,
round the east end of the 700 um wide SRAM, for 190 um of placed distance.
Over all nets the detailed route was no longer than the global route
(1.95 m against 2.60 m), so the long nets were made by the placement, not
by the router. The rows of the strips north of X0 and south of Y0 were
therefore ended at the column's east edge for the next run.

The clock-pin slew on run 17's tree, read at the typical corner from
placement parasitics, showed leaf buffers up to 640 um from their
registers: ``clock_roots.tcl`` did not split gates of fewer than 16
registers, and the tree builder hung such a group on one leaf buffer. Run
18 repeated the clock tree on run 17's placement with the split going down
to one register. It was stopped in detailed routing when the strip change
called for a new floorplan, and its tree figures are below.

The ECO stage of run 17 failed twice. It first read sign-off's parasitics
of run 16, which annotated every net of the new netlist because synthesis
names nets alike, so its repair worked on wrong values (slow setup -1.68 ns
and hold -0.76 ns before the repair). It then stopped in incremental
detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin _42875_/A1 does not have access point
   Error: eco.tcl, 150 DRT-1231

The ECO stage now repairs on placement parasitics, which lets the repair
buffer long nets, and routes the whole block again. Run 17's routed
database was removed when the floorplan inputs changed, before sign-off had
read it, so run 17 has no sign-off figures.

=================================== ============== ============== ==============
Figure                              Run 16         Run 17         Run 18
=================================== ============== ============== ==============
logic cells after synthesis         33,827         34,658         as run 17
clock gate branches balanced        none           221            346
branch means, slow (ns)             2.45 to 3.06   2.91 to 3.04   2.93 to 3.06
balance buffers                     0              334            675
``clk_cfg`` mean, slow (ns)         1.12           2.91           2.90
setup at global route (ns)          -0.003         +0.015         not reached
final report WNS, nominal (ns)      -1.35 (run 14) -0.90          not reached
detailed routing markers            0              0              not reached
=================================== ============== ============== ==============

Not run or not checked: sign-off of runs 17 and 18, the ECO stage of run 17
on valid parasitics, and routing of run 18.
