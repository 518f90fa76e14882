=====================================
Avocet-PDM integration notes
=====================================

.. sectnum::

Block
=====

``pdm`` is a hard macro of the interrogator SoC. It is a 1.5:1 rectangle,
wide along the west-to-east data flow, with its signal pins on the west, east
and south edges and its supply pins on vertical TopMetal1 straps. Signals use
Metal1 to Metal5, and the power grid Metal5 and TopMetal1. Nothing is drawn on
TopMetal2, which belongs to the chip.

The outline was fixed at RTL freeze from 54% starting utilization of the
frozen netlist (section 8 of the specification). Its figures are given in
the following table, with coordinates in um from the die's south-west corner.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
die                             1,615.95 x 1,077.30 um
core                            1,595.52 x 1,054.62 um, from (10.08, 11.34)
keep-out                        215.46 um square, north-east corner
SRAMs                           four RM_IHPSG13_2P_256x32_c2_bm_bist, one
                                RM_IHPSG13_1P_256x32_c2_bm_bist
signal layers                   Metal1 to Metal5
supply layers                   Metal1, Metal5, TopMetal1
=============================== ==========================================

Release 1.5 is release 1.3's layout with the ID register and the status flag
of the SWEEPS crossing made in the metal and via layers (section 10), and
release 1.4 the same layout with the ID register alone. Release 1.5's final
database comes from run 72, which built release 1.3's base from a clean
checkout, applied the change and signed it off. The timing, insertion, scan
and spare figures in these notes belong to run 45, commit f5a5de3, the
signed-off closing run of release 1.3, a clean build of that commit through
the ECO stage and sign-off, and hold for releases 1.4 and 1.5 too, where
section 10 gives no other figure. Release 1.3 kept the outline, pins, macro
placement and power grid of release 1.2, and the figures labelled run 38 were
read on release 1.2's closing build and were not measured again. Figures
labelled run 32 belong to release 1.1, and those labelled run 27 were read on
a build of release 1.0, which has the same outline, macro placement and power
grid but the old clock trees and a seven-entry output FIFO. Where a figure was
measured for these notes rather than taken from sign-off, the table that holds
it says so. Releases 2.0 and 2.1, the 150 MHz grade, have the same outline,
keep-out, pins and straps on new base layers, and section 11 gives what
differs for the chip. Release 3.0, a smaller derivative of the grade, has an
outline, pins and straps of its own (section 12).

Hand-off views
==============

The block is handed over as the views of the following table. ``make views``
builds them from the final database and GDS of the ECO stage into
``build/views``, and ``make views-check`` loads them back. The views of
run 32 passed that check (section 6 of the release document).

========== ============================== ================== ==========================================
View       File                           Corner or mode     Source
========== ============================== ================== ==========================================
GDS        ``pdm.gds``                    (none)             final GDS of the ECO stage, kit cells merged
LEF        ``pdm.lef``                    (none)             abstract of the final database, keep-out
                                                             left open (section 5)
Liberty    ``pdm_rev014_slow.lib``        slow_1p08V_125C    timing model of the final database on cell
                                                             Liberty revision 0.1.4
Liberty    ``pdm_rev014_typ.lib``         typ_1p20V_25C      as above
Liberty    ``pdm_rev014_fast.lib``        fast_1p32V_m40C    as above
Liberty    ``pdm_rev013_slow.lib``        slow_1p08V_125C    timing model of the final database on cell
                                                             Liberty revision 0.1.3
Liberty    ``pdm_rev013_typ.lib``         typ_1p20V_25C      as above
Liberty    ``pdm_rev013_fast.lib``        fast_1p32V_m40C    as above
netlist    ``pdm.v``                      (none)             final netlist, scan chains included
SPEF       ``pdm_slow.spef``              slow_1p08V_125C    extracted as sign-off extracts, capacitance
                                                             x1.12
SPEF       ``pdm_typ.spef``               typ_1p20V_25C      as above, capacitance x1
SPEF       ``pdm_fast.spef``              fast_1p32V_m40C    as above, capacitance x0.88
SDC        ``pdm_func.sdc``               functional         self-contained, no sourced file
SDC        ``pdm_shift.sdc``              scan shift         self-contained, no sourced file
========== ============================== ================== ==========================================

Each Liberty view is written from a session that holds its own corner and
its own standard-cell Liberty revision only, because a session with several
corners gives every view the slow clock-to-output delays. The models rest on
the kit's Liberty views of the SRAMs and on one of two revisions of the
standard-cell Liberty at the same corner: 0.1.4, the PDK's own copy in
``libs.ref``, which the flow repairs against, and 0.1.3, the flow platform's
copy, which sign-off reads. The library name carries the revision
(``pdm_rev014_slow``). Both revisions use the same library and cell names,
so the block's netlist can be timed flat only with the revision that the
chip's own logic uses. A chip that uses the other revision, or both, times
the block through the Liberty model of each revision in use. The SDC and
SPEF views serve both revisions.

Pins
====

Signal pins
-----------

The signal pins are grouped by edge as the following table shows. Positions
are pin centres along the edge in um, y on the west and east edges and x on
the south edge. The north edge has no pin. The table was read for these notes
from the final database of run 38 with ``scripts/pin_table.tcl``. A bus
whose pins fall into two groups more than 100 um apart is given in two
rows, as the script prints it.

====== ================================ ====== ====== ===== ========== ==========
Edge   Pins                             Layer  Dir    Count From (um)  To (um)
====== ================================ ====== ====== ===== ========== ==========
west   ``in_data[31:0]``                Metal3 in     32    212.10     389.34
west   ``in_sweep_start``               Metal3 in     1     458.22     458.22
west   ``in_valid``                     Metal3 in     1     459.06     459.06
west   ``in_ready``                     Metal3 out    1     459.90     459.90
west   ``in_data[63:48]``,              Metal3 in     26    685.86     716.10
       ``in_data[41:32]``
west   ``in_data[47:42]``               Metal3 in     6     879.90     884.10
east   ``out_data[63:0]``               Metal3 out    64    140.70     246.54
east   ``out_ready``                    Metal3 in     1     232.26     232.26
east   ``out_valid``                    Metal3 out    1     233.10     233.10
south  ``clk_core``                     Metal2 in     1     803.04     803.04
south  ``cfg_rdata[31:0]``              Metal2 out    32    818.40     877.92
south  ``cfg_addr[3:0]``                Metal2 in     4     819.36     867.36
south  ``cfg_wdata[31:0]``              Metal2 in     32    820.32     887.52
south  ``cfg_req``                      Metal2 in     1     835.68     835.68
south  ``rst_cfg_n``                    Metal2 in     1     848.16     848.16
south  ``cfg_we``                       Metal2 in     1     866.40     866.40
south  ``clk_cfg``                      Metal2 in     1     874.08     874.08
south  ``cfg_ack``                      Metal2 out    1     878.88     878.88
south  ``scan_mode``                    Metal2 in     1     1,034.40   1,034.40
south  ``scan_in[7,6,5,3,1]``           Metal2 in     5     1,035.36   1,043.04
south  ``scan_out[7:0]``                Metal2 out    8     1,038.24   1,174.56
south  ``rst_core_n``                   Metal2 in     1     1,044.00   1,044.00
south  ``scan_en``                      Metal2 in     1     1,044.96   1,044.96
south  ``scan_in[4,2,0]``               Metal2 in     3     1,175.52   1,177.44
====== ================================ ====== ====== ===== ========== ==========

Each pin is 0.20 um wide along the edge and 0.72 um deep. Adjacent pins are
at least 0.84 um apart on the west and east edges and 0.96 um apart on the
south edge. The flow sets one region for each group, from the SRAM positions and
the keep-out, and the pin placer orders the pins within it by their
connections, so a bus is not in bit order and its groups interleave. The
order, and with it the extent of a group, can change from one run to the next
(in run 23 ``in_sweep_start`` lay at 477.54 um, and in run 27
``in_data[63:32]`` ran from 685.86 to 766.50 um). The chip must therefore
take pin positions from the LEF view of the release, which holds every bit.
The script prints every pin with its position:

.. code-block:: sh

   PIN_ODB=build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb \
     openroad -no_splash -exit scripts/pin_table.tcl

Port budgets
------------

Every input is timed with a ``sg13g2_buf_2`` driver (``sg13g2_buf_4`` on the
clocks) and every output with a 10 fF load. The budgets outside the block
are those of the following table, measured from the mean clock arrival at
the block's registers (section 6.2).

=================== ============ ================== =====================
Ports               Clock        Input and output   Mode
=================== ============ ================== =====================
``in_*``            ``clk_core`` 3.3 ns             functional
``out_*``           ``clk_core`` 3.7 ns             functional
``cfg_*``           ``clk_cfg``  8.0 ns             functional and shift
``scan_*``          ``clk_cfg``  8.0 ns             shift
=================== ============ ================== =====================

The reset ports are asynchronous and have no budget. In scan shift the stream
ports carry nothing and are bounded by one shift period.

Power
=====

Supply pins
-----------

The block has one supply, ``VDD`` (1.2 V typical) and ``VSS``. Its supply
pins are the TopMetal1 straps of the following table, read from the final
database of run 32 with ``scripts/pin_table.tcl``. The straps are drawn by
``pdn.tcl`` at a pitch of 75.6 um (20 rows), 37.8 um from the core's west
edge, in pairs with ``VSS`` 8 um west of ``VDD`` (a 4 um gap).

====== ========== ====== ========= ========================= ======== ====================
Net    Layer      Straps Width     Centres (x, um)           Pitch    Extent (y, um)
====== ========== ====== ========= ========================= ======== ====================
VDD    TopMetal1  21     4.0 um    55.88 to 1,567.88         75.6 um  11.12 to 1,066.59
VDD    TopMetal1  3      4.0 um    26.54                     (none)   45.14 to 204.75,
                                                                      377.37 to 696.15,
                                                                      868.77 to 1,028.38
VSS    TopMetal1  21     4.0 um    47.88 to 1,559.88         75.6 um  10.71 to 1,066.18
====== ========== ====== ========= ========================= ======== ====================

The Metal1 rails reach TopMetal1 at every crossing, and Metal5 straps over
the SRAMs join their Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) to
TopMetal1. Rows stop 10 um short of every SRAM, so beside the SRAM column the
rows of the west strip end at x = 49.92 um, west of the first full ``VDD``
strap. Their ``VDD`` rails are fed by the three short straps at x = 26.54 um,
level with the SRAMs.

Assumed feed grid
-----------------

The chip's TopMetal2 grid lands on the TopMetal1 straps with vias wherever
its straps cross. The block's IR-drop figure assumes that the chip's
TopMetal2 straps run east to west at a pitch of 100 um for each net,
``VDD`` at y = 50 + 100k um and ``VSS`` midway between, and that every
crossing of such a strap with a TopMetal1 strap of the same net is a feed
point. That gives 237 ``VDD`` and 210 ``VSS`` feed points, which
``make power-sources`` generates from the routed database into the
sign-off settings of the outline (``signoff/pdm.floorplan.toml``). Generated
from the final database of run 27, they equal the points that the
configuration holds, and sign-off of run 32 fed
its grid at the same 237 and 210 points. Every short ``VDD`` strap is
crossed at this pitch.

Static drop
-----------

The specification allows a static drop of 3% per rail, and the block and the
chip's grid above it share that limit, because their drops add. The
following table gives the block's worst drop for several feed grids, with
the power of the sustained workload at the typical corner. The 100 um row is
sign-off's figure of run 32, at 46.6 mW. The other rows were measured for
these notes with sign-off's IR check alone (``--only ir``) on the final
database of run 27, at the 62.7 mW of release 1.0, with the feed points
generated as for sign-off but at the coarser pitch. They are measurements,
not sign-off, and were not repeated on run 32. The same procedure at 100 um
gave sign-off's figures of release 1.0 exactly (1.38 mV on ``VDD`` and
2.09 mV on ``VSS``).

============================ ========== ========== ================== ================== ================
Feed grid                    VDD points VSS points VDD drop           VSS drop           Run
============================ ========== ========== ================== ================== ================
100 um, VDD at 50 + 100k um  237        210        1.20 mV (0.100%)   1.21 mV (0.101%)   sign-off, run 32
200 um, VDD at 50 + 200k um  129        105        3.21 mV (0.267%)   2.17 mV (0.181%)   measured, run 27
200 um, VDD at 150 + 200k um 108        126        1.61 mV (0.134%)   2.14 mV (0.178%)   measured, run 27
400 um, VDD at 50 + 400k um  65         63         3.21 mV (0.268%)   2.60 mV (0.217%)   measured, run 27
============================ ========== ========== ================== ================== ================

On run 27 the drop depended little on the pitch, because the TopMetal1
straps carry little of it and most lies in the block's grid below them. The
exception is the west strip beside X0 (x = 12 to 50 um, y = 869 to
1,021 um), where the worst ``VDD`` drop of 3.21 mV lies when no ``VDD``
strap of the chip crosses the short strap at 868.77 to 1,028.38 um, so
those rows draw their current
along it from the rows at its ends. With the 200 um grid moved so that its
``VDD`` straps cross all three short straps, the drop falls back to 1.61 mV.
The chip's grid should therefore put a ``VDD`` strap across each of the
three short straps, whatever its pitch. In run 32 the worst drop at the
100 um pitch lies on both rails at the clock trunk buffer
``clock_core_level3_546`` (x = 465.36 um).

Keep-out
========

The keep-out is reserved for the die's process and temperature monitor. It
is the square of side *H*/5 (215.46 um) at the north-east corner of the die,
from x = 1,400.49 to 1,615.95 um and y = 861.84 to 1,077.30 um. The block
holds a placement blockage and routing blockages on Metal1 to Metal5 over
it, and has no rows, cells or Metal1 to Metal5 shapes inside it
(``make check-floorplan`` and ``make check-gds``, run 32). The use of each
layer inside the keep-out is given in the following table.

================= ============================================ ====================
Layer             Block's shapes inside the keep-out           Chip
================= ============================================ ====================
Metal1 to Metal5  none                                         free
TopMetal1         three ``VSS``/``VDD`` strap pairs, 4 um      free between the
                  wide, centred at x = 1,408.68/1,416.68,      straps
                  1,484.28/1,492.28 and 1,559.88/1,567.88 um
TopMetal2         none                                         the chip's own
================= ============================================ ====================

The LEF view obstructs Metal1 to Metal5 over the die less the keep-out, and
holds only the supply pins on TopMetal1. An abstract written by
``write_abstract_lef`` alone would close the keep-out: tried on the database
of run 23 for these notes, it wrote the routing blockages as obstructions on
Metal1 to Metal5, and with ``-bloat_occupied_layers`` it obstructed the whole
outline on Metal1 to TopMetal1.

Clocks and resets
=================

Clocks
------

The clocks are given in the following table. ``clk_core`` and ``clk_cfg``
are asynchronous to each other.

========== ========== ============ ============================================
Clock      Period     Mode         Reaches
========== ========== ============ ============================================
clk_core   7.407 ns   functional   datapath, sweep control, core side of the
                                   crossings, through the test clock mux
clk_cfg    20.0 ns    functional   register file, ``clk_cfg`` side of the
                                   crossings
clk_cfg    40.0 ns    scan shift   every register, the core tree through the
                                   test clock mux
========== ========== ============ ============================================

Insertion delay
---------------

The chip's clock tree should allow for the block's own insertion delay, and
the port budgets count from the mean arrival. The following table gives the
arrival of the rising edge at the block's register clock pins, from each
clock port, on run 45 with sign-off's extraction, for each revision of the
standard-cell Liberty, from the project's timing (``scripts/timing_rev.sh``
with each revision's Liberty; on 0.1.3 its slack equals sign-off's to the
picosecond). Each register's arrival is the mean of its early and late
arrival, and the table gives the earliest, the mean and the latest of them.
In scan shift ``clk_cfg`` reaches every register. The ``clk_core``
registers include the 72 spare flops.

=========== ========== ====== ========= =========================== ===========================
Mode        Clock      Corner Registers Revision 0.1.3 (ns)         Revision 0.1.4 (ns)
                                        earliest / mean / latest    earliest / mean / latest
=========== ========== ====== ========= =========================== ===========================
functional  clk_core   slow   3,013     1.532 / 1.635 / 1.837       1.531 / 1.634 / 1.836
functional  clk_core   typ    3,013     0.954 / 1.027 / 1.181       0.954 / 1.026 / 1.181
functional  clk_core   fast   3,013     0.613 / 0.677 / 0.805       0.613 / 0.676 / 0.804
functional  clk_cfg    slow   172       1.430 / 1.629 / 1.767       1.430 / 1.629 / 1.767
functional  clk_cfg    typ    172       0.882 / 1.007 / 1.087       0.882 / 1.007 / 1.087
functional  clk_cfg    fast   172       0.587 / 0.668 / 0.713       0.587 / 0.667 / 0.713
scan shift  clk_cfg    slow   3,185     1.430 / 1.622 / 1.824       1.430 / 1.621 / 1.823
scan shift  clk_cfg    typ    3,185     0.882 / 1.014 / 1.169       0.882 / 1.013 / 1.168
scan shift  clk_cfg    fast   3,185     0.587 / 0.672 / 0.801       0.587 / 0.672 / 0.800
=========== ========== ====== ========= =========================== ===========================

A capacitance range moves a pin's early and late arrival apart by about the
same amount, so the means of the two revisions differ by about 1 ps, and
one clock budget serves both. The chip balances its own stream and
register-port registers to the mean of the table at its corner. Sign-off's
port skew of run 45, the spread of the port registers round the mean of
their clock, is 0.173 ns, against its limit of 3% of the period or 500 ps.
The worst slew at a register clock pin at the typical corner is 98.1 ps on
0.1.3 and 101.1 ps on 0.1.4.

The Liberty models give the insertion as minimum and maximum clock tree
paths, without derates, as the following table shows (rising edge, from
``make views`` on run 45).

============ ========= ===================== =====================
Model        Corner    ``clk_core`` (ns)     ``clk_cfg`` (ns)
                       min / max             min / max
============ ========= ===================== =====================
rev013       slow      1.385 / 1.693         1.279 / 1.615
rev013       typ       0.872 / 1.101         0.797 / 1.002
rev013       fast      0.571 / 0.763         0.541 / 0.667
rev014       slow      1.365 / 1.710         1.267 / 1.630
rev014       typ       0.856 / 1.117         0.788 / 1.014
rev014       fast      0.560 / 0.777         0.534 / 0.676
============ ========= ===================== =====================

The ``clk_cfg`` registers arrive 0.005 ns before the ``clk_core`` registers
on average at the slow corner in functional mode (0.009 ns before at the
fast corner). The ECO stage measures both trees on its extraction with
sign-off's measure and shortens the ``clk_cfg`` delay chain where the
``clk_cfg`` tree is late, which on run 45 found nothing to remove. In
release 1.2 the ``clk_cfg`` registers arrived 0.138 ns after the core mean.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each must stay low for at least
the length of the following table, with its clock running.

=========== ========== ==============================================
Reset       Domain     Minimum length
=========== ========== ==============================================
rst_core_n  clk_core   20 ``clk_core`` cycles (148 ns)
rst_cfg_n   clk_cfg    4 ``clk_cfg`` cycles (80 ns)
=========== ========== ==============================================

In scan mode ``rst_core_n`` also holds at least five rising ``clk_cfg`` edges.

Either domain may be reset alone, with the effects given in section 7.2 of
the specification. While ``scan_mode`` is high the synchronizers are
bypassed and each port drives its domain reset directly, so both resets must
stay high while the chains shift.

Scan
====

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. The
chain lengths of the final netlist of run 43, as traced by the scan shift
simulation (``make scan-shift``), are given in the following table. The
``clk_core`` chains hold the 72 spare flops (section 9), ten or eleven each.

======= ======= ==========================
Chain   Flops   Functional clock domain
======= ======= ==========================
0 to 2  431     ``clk_core``
3 to 6  430     ``clk_core``
7       172     ``clk_cfg``
======= ======= ==========================

In scan shift ``scan_mode`` and ``scan_en`` are high. ``scan_mode`` sets the
test clock mux ``u_clk_mux`` (``sg13g2_mux2_2``) at the root of the core
tree to ``clk_cfg``, so every register shifts on ``clk_cfg`` at 25 MHz.
``scan_en`` selects the scan inputs of the flops and is the test enable of
every clock gate. The mux is not glitch-free, so ``scan_mode`` may change
only while both resets are asserted. In functional mode both are low and
``scan_out`` is not defined. The scan ports are timed against ``clk_cfg``
with the budget of section 3.2. Only scan shift is timed, and capture with
``scan_en`` low is not.

Register port
=============

The register port is a request and acknowledge handshake on ``clk_cfg``,
specified in section 3 of the interface specification. The requester holds
``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` until the edge on which
``cfg_ack`` is high. An access takes two cycles, and ``cfg_ack`` is high for
one. ``cfg_ack`` and ``cfg_rdata`` are register outputs. Settings written to
SEGMENT, SHIFT and THRESHOLD take effect at the first sweep start after an
apply has reached the core (section 3.4 of the interface specification).
``cfg_wdata[31:23]`` are not read, because no register has a field there.
Releases 1.4 and 1.5 answer a read of address 0x6 with the ID register
(section 10), where release 1.3 reads zero. After a register-port reset in
functional mode SWEEPS reads zero until the first status transfer that starts
after the release, at most 11 ``clk_cfg`` cycles after ``rst_cfg_n`` rises
(releases 1.5, 2.1 and 3.0). Release 1.3's, 1.4's and 2.0's can return the
count pair that the core held when the reset was asserted.

Spare cells
===========

The block carries 72 groups of spare cells for metal-only changes, spread
over the standard-cell area east of the SRAM column, along the middle of
both channels and in the input strip west of the column. Every cell of the
logic lies within 150 um (Manhattan, centre to centre) of a group that holds
every kind. Each group holds the cells of the following table.

=========== ====================== ===== ========================
Kind        Master                 Count Inputs
=========== ====================== ===== ========================
inverter    ``sg13g2_inv_1``       2     tied high
buffer      ``sg13g2_buf_1``       1     tied high
buffer      ``sg13g2_buf_4``       1     tied high
NAND        ``sg13g2_nand2_1``     1     tied high
AND         ``sg13g2_and2_1``      1     tied high
AOI         ``sg13g2_a21oi_1``     1     tied high
NOR         ``sg13g2_nor2_1``      1     tied low
OR          ``sg13g2_or2_1``       1     tied low
OAI         ``sg13g2_o21ai_1``     1     tied low
XOR         ``sg13g2_xor2_1``      1     tied low
XNOR        ``sg13g2_xnor2_1``     1     tied low
mux         ``sg13g2_mux2_1``      1     tied low
flip-flop   ``sg13g2_sdfrbpq_1``   1     D low, reset inactive
tie high    ``sg13g2_tiehi``       2     drive 8 and 4 inputs
tie low     ``sg13g2_tielo``       2     drive 8 and 7 inputs
=========== ====================== ===== ========================

The 1,296 spare instances cover 16,068 um2, 2.76% of the logic's
standard-cell area. Gate outputs are unconnected. The spare flops are
clocked by free-running branches of the ``clk_core`` tree and sit on the
``clk_core`` scan chains (section 7), so a metal-only change that uses one
takes its clock and scan connection as they are. Every spare is named
``spare_gNN_<kind>_<i>`` and every tie net ``spare_gNN_hi_<i>`` or
``spare_gNN_lo_<i>``, so the netlist and the DEF give each one by name. The
build writes their masters, locations, orientations and tie connections to
``spares.txt`` beside the placement results, and ``make spare-find X=.. Y=..``
names the N nearest free spares of each kind to a location on the final
database. The metal-only ECO stage (``eco/``) uses them. Release 1.5 uses
17 gates and one flip-flop of groups g01 and g02 (section 10), so 1,278
spares remain, among them 919 gates and 71 flip-flops. Those two groups
were the only complete ones near the register port, and with them out of
the count 457 of 43,764 logic cells lie more than 150 um from a complete
group, the worst at 249.2 um (run 72, ``make metal-spare-reach``). Release
1.4 used twelve gates of the same groups.

Releases 1.3, 1.4 and 1.5
=========================

Release 1.4 adds the read-only ID register at address 0x6 of the register
port, made from spare gates of release 1.3 in the metal and via layers
alone. Every cell, fill cell, pin and the outline are those of release 1.3,
as sign-off's frozen comparison with release 1.3's final database shows.
The masks that change are given in the following table, from a layer-by-layer
comparison of the two GDS files (run 51, ``make metal-mask-diff``).

=========================================== ================================
Layers                                      Release 1.4 against 1.3
=========================================== ================================
Metal1, Metal2, Metal3, Metal4, Metal5      changed
Via1, Via2, Via3, Via4                      changed
TopVia1, TopMetal1, TopVia2, TopMetal2      unchanged
every base layer (Activ, GatPoly, Cont,     unchanged
wells, implants and the rest)
=========================================== ================================

Software tells the releases apart by a read of address 0x6. Release 1.3
returns zero there, as at every address without a register, release 1.4
returns 0x000A1301: block code 0x000A in bits 31 to 16, base-layer release
0x13 (1.3) in bits 15 to 8, and metal revision 1 in bits 7 to 0, and release
1.5 returns 0x000A1302, metal revision 2. A later
metal-only revision on the same base layers raises the metal revision, and a
release that rebuilds all layers writes its own release into bits 15 to 8
(section "Identification" of the interface specification). The read answers
in every state in which the port answers, during a core reset included, and
a write to 0x6 is ignored with a normal acknowledge.

Ports, pin positions, timing arcs of the other ports, power and clock trees
are those of release 1.3. The hand-off views of release 1.4 are written from
its own database, and its Liberty models differ from release 1.3's only in
the setup arcs of ``cfg_addr`` and ``cfg_req``, which grow by up to 0.70 ns
through the ID decode (0.1.4, slow corner, run 51), well inside the
port's 8 ns input budget.

Release 1.5, metal revision 2, reads 0x000A1302 at 0x6 and mends SWEEPS
after a register-port reset (section 8). It is made on release 1.3's base
layers like release 1.4, with release 1.4's connections and the revision's
own, and it changes the same masks as release 1.4, Metal1 to Metal5 and
Via1 to Via4 (run 72, ``make metal-mask-diff``). One spare flip-flop moves
from the ``clk_core`` tree and scan chain 6 to the ``clk_cfg`` tree and
chain 7, which then hold 429 and 173 flops. Its pins, straps, port timing
and power are release 1.4's within the figures of the release notes.

Releases 2.0 and 2.1, the 150 MHz grade
=======================================

Release 2.1 is the same block for ``clk_core`` at 150 MHz (6.666 ns), on new
base layers, for a chip that takes a 150 MS/s beat ADC. It is release 2.0 with
the SWEEPS mend of section 8 in its RTL, built anew. It drops into the place
of releases 1.4 and 1.5: its outline, keep-out, pins (names, layers, shapes
and positions) and TopMetal1 straps are release 1.4's, as the comparison with
release 1.4's LEF view shows at the floorplan and on the final database
(``make check-dropin``), so the chip's floorplan and TopMetal2 feed grid stay
as they are. The following table gives what the chip changes to use the grade.

==================== =============================== ================================
Item                 Release 1.5                     Release 2.1
==================== =============================== ================================
``clk_core``         135 MHz (7.407 ns)              150 MHz (6.666 ns)
core reset           20 ``clk_core`` cycles, 148.1   20 ``clk_core`` cycles,
                     ns                              133.3 ns
register-port reset  4 ``clk_cfg`` cycles, 80 ns     4 ``clk_cfg`` cycles, 80 ns
ID at 0x6            0x000A1302                      0x000A2100
hand-off views       ``build/metal/views``           ``build/pdm150/views``
==================== =============================== ================================

The following stay as they are: the pins and straps, the register map and
its timing, ``clk_cfg`` at 50 MHz and scan shift at 25 MHz, the port budgets
in ns (3.3 ns on the input stream, 3.7 ns on the output stream, 8.0 ns on
the register port and scan against ``clk_cfg``), and the latency in cycles
(21 cycles from a segment's last bin to its word), the credits (8) and one
bin pair a cycle. A word therefore leaves 140 ns after its segment's last
bin, against 156 ns at 135 MHz. Software tells the grade from release 1.5
by the base-layer release field of ID (0x21 against 0x13). The 133.3 ns of
the core reset is enough, because the core reset must outlast only the
``clk_cfg`` side's answers to it, 11 ``clk_core`` cycles at 6.666 ns
(section "150 MHz grade" of the interface specification).

Inside the block each SRAM is clocked about 0.6 ns ahead of the registers at
the slow corner, which shows in no port arc, and the grade's Liberty models
are written for the grade's clock. The grade takes more power at its higher
clock (the sign-off figures are in the release notes).

Release 3.0, the single-port derivative
=======================================

Release 3.0 is release 2.1's function in a smaller block, for a chip with less
room. Its prior-sweep store holds a pair of bins in each word of one
single-port SRAM per channel, so the block carries three SRAMs instead of
five, and its outline, pins and TopMetal1 straps are its own. It is not a
drop-in for release 2.1. The following table gives what the chip changes to
use it.

==================== ====================================== ======================================
Item                 Release 2.1                            Release 3.0
==================== ====================================== ======================================
die                  1,615.95 x 1,077.30 um                 1,417.50 x 945.00 um
core                 1,595.52 x 1,054.62 um, from           1,397.28 x 922.32 um, from
                     (10.08, 11.34)                         (10.08, 11.34)
keep-out             215.46 um square, from                 189.00 um square, from
                     (1,400.49, 861.84)                     (1,228.50, 756.00)
SRAMs                four RM_IHPSG13_2P_256x32_c2_bm_bist,  two RM_IHPSG13_1P_256x64_c2_bm_bist,
                     one RM_IHPSG13_1P_256x32_c2_bm_bist    one RM_IHPSG13_1P_256x32_c2_bm_bist
signal pins          release 1.5's positions                positions of ``pdm150sp/pins.txt``
TopMetal1 straps     release 1.5's                          drawn over the new outline
ID at 0x6            0x000A2100                             0x000A3000
hand-off views       ``build/pdm150/views``                 ``build/pdm150sp/views``
==================== ====================================== ======================================

Every signal pin sits at the position that ``pdm150sp/pins.txt`` gives, since
the flow places the pins from that table and leaves none to the pin placer.
The ``in_*`` pins lie on the west edge from y = 167.58 to 777.42 um, the
``out_*`` pins on the east edge from y = 161.70 to 298.20 um, and the register
port, scan, clock and reset pins on the south edge from x = 872.64 to
960.96 um. The groups and pitches are given in the plan, section
"Single-port derivative". Each pin keeps the layer and shape of release 2.1
(Metal3 on the west and east edges, Metal2 on the south edge, 0.20 um wide
and 0.72 um deep). The LEF view of the release is the reference for the chip.

The TopMetal1 straps are drawn by the same grid script as before, in ``VSS``
and ``VDD`` pairs 4 um wide at a pitch of 75.6 um from 37.8 um inside the
core's west edge, over the whole of the new outline. Their number and
positions come with the release's LEF view. The static drop of release 3.0 is
checked with feed points where the assumed TopMetal2 grid of section 4.2
crosses those straps. The keep-out runs from x = 1,228.50 to 1,417.50 um and
y = 756.00 to 945.00 um, and is reserved as in section 5, with only TopMetal1
crossing it.

The following stay as they are: the function and its reference model, the
register map and its timing, ``clk_core`` at 150 MHz, ``clk_cfg`` at 50 MHz
and scan shift at 25 MHz, the reset lengths (133.3 ns and 80 ns), the port
budgets (3.3 ns on the input stream, 3.7 ns on the output stream, 8.0 ns on
the register port and scan against ``clk_cfg``), the latency of 21 cycles,
the 8 credits and one bin pair a cycle, the edge of every pin (``in_*`` west,
``out_*`` east, the rest south, none north), the signal layers Metal1 to
Metal5, the supply layers Metal1, Metal5 and TopMetal1 with nothing on
TopMetal2, and the single supply ``VDD`` and ``VSS``. Software tells release
3.0 from release 2.1 by the base-layer release field of ID (0x30 against
0x21).

The store departs from the statement of work, which specifies four two-port
SRAMs, at the chip's request for a smaller block. Releases 1.x and 2.x keep
that store. Release 3.0's layout of run 72, with the SWEEPS mend, passes
sign-off, and its views are built by ``make pdm150sp-views`` into
``build/pdm150sp/views`` and read back by ``make pdm150sp-views-check``. It
is not released, because its release has not been made and its power with
the SRAMs' counted enable states (60.80 mW) is over the 58 mW target, so its
figures can still change. Run record 037 gives run 72's figures. The figures
of the other sections belong to releases 1.3 to 2.1.

Limitations and open items
==========================

Sign-off passed every check of release 1.5 in run 72, and the project's
timing on revision 0.1.4 passed (the figures below are those of run 45,
which releases 1.4 and 1.5 keep within 5 ps). The project's SRAM power
estimate puts the block over its power target (last item below), so the
block is not signed off in full. Setup is met
in both modes at every corner (+0.354 ns on 0.1.3 and +0.141 ns on 0.1.4 in
functional mode at the slow corner), and hold at every corner in both modes
(+0.066 ns on 0.1.3 and +0.045 ns on 0.1.4 at the fast corner). The ECO
stage puts a delay cell on each input of the configuration snapshot crossing
into ``u_cfg_rx.config_q`` and of the status word, and repairs hold in scan
shift on 0.1.4 where it falls below 0.02 ns. The limitations are the
following.

- The block is closed on both revisions of the standard-cell Liberty. The
  flow repairs against the PDK's revision 0.1.4, sign-off reads the flow
  platform's revision 0.1.3, and the project's own timing checks 0.1.4 on
  sign-off's extraction. Both revisions carry the same library and cell
  names, so a chip times the block flat (netlist and SPEF) only with the
  revision of its own logic. A chip that uses both revisions times the
  block through the Liberty model of each (section 2).
- The Liberty models carry no derate and no uncertainty, since
  ``write_timing_model`` leaves them out, and they state only the latest
  clock-to-output delay. The chip applies its own OCV to the block's arcs.
  On revision 0.1.4 the earliest change at an output comes up to 0.066 ns
  before the model's clock-to-output at the slow corner (``scan_out[1]``),
  0.051 ns at the typical and 0.040 ns at the fast corner (run 45, ``make
  views-check``), and on 0.1.3 at most 3 ps. Hold at the chip's registers
  behind the block's outputs is to be judged with that allowance or on the
  flat views.
- The spare cells take part in no function, except the 18 that release
  1.5's change uses (section 10). A metal-only change that uses them
  is made with the stage in ``eco/`` and signed off on its own (section 9).
  After release 1.4 the register port's corner of the south edge has no
  complete group within 150 um (457 logic cells), so a later change there
  takes spares from g08 or further, or from the kinds that g01 and g02
  still hold.
- Two RTL changes were made after the freeze. The first (section "RTL
  freeze" of the architecture plan) came before release 1.0. Before it,
  with an apply and a clear in one register write, a start flag on the edge
  that loaded the new settings used them without the restart, and the next
  sweep restarted instead. The input stage now counts the clear into the
  restart decision of that start and drops the pending clear at every start
  flag. No register was added, and the crossing from the register port is
  unchanged. Runs 27 and later were built with this change, and run 26 from
  the RTL before it.
- The second change, in release 1.1, gives the output FIFO six entries
  instead of seven. The ``occupancy`` proof shows that it never holds more
  than six words with ``scan_mode`` and ``scan_en`` low (section "Formal
  proofs" of the verification document). The credit count is unchanged
  (``CREDITS`` = 8), so ``in_ready`` follows the same rule as before, and
  the block has 63 registers fewer. Runs 31 and 32 were built with this
  change.
- Capture mode is not a signed-off mode. Scan shift is timed, capture with
  ``scan_en`` low is not.
- The static drop rests on the assumed TopMetal2 grid of section 4.2 and on
  the power of the sustained workload at the typical corner.
- Sign-off's power figures count the store SRAMs' accesses at about half
  their weight, because its analysis treats the SRAMs' enable pins as
  independent. With the enable states counted in the sustained workload the
  block draws 55.88 mW in release 1.5 (sign-off 47.65 mW) against its
  54 mW target, 62.62 mW in release 2.1 (sign-off 53.48 mW) and 60.80 mW
  in release 3.0 (sign-off 57.48 mW) against 58 mW, all in run 72, so a
  chip's power budget should use these figures. Release 1.4 has release
  1.5's store and activity, and release 2.0 release 2.1's.
- The SRAMs are not cleared at reset and need not be. Their contents are not
  defined at power-up.
