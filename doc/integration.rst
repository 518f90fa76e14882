=====================================
Avocet-PDM integration notes
=====================================

.. sectnum::

Block
=====

``pdm`` is a hard macro of the interrogator SoC. It is a 1.5:1 rectangle,
wide along the west-to-east data flow, with its signal pins on Metal2 (south
edge) and Metal3 (west and east edges), and its supply pins on vertical
TopMetal1 straps. Signals use Metal1 to Metal5. Nothing is drawn on
TopMetal2, which belongs to the chip.

The outline was fixed at RTL freeze from 54% starting utilization of the
frozen netlist (section 8 of the specification). The die is 1,615.95 x
1,077.30 um and the core 1,595.52 x 1,054.62 um, with its lower-left corner
at (10.08, 11.34) um.

Pins
====

The pins are grouped by edge as the following table shows. Positions are
computed from the die size and the SRAM positions by the flow, so the order
within a group is fixed and the coordinates follow the outline.

========= ================================================= =========================================
Edge      Pins                                              Position
========= ================================================= =========================================
west      ``in_data[63:32]`` (channel X)                    level with channel X, between X0 and X1
west      ``in_valid``, ``in_ready``, ``in_sweep_start``    level with the backs of X1 and Y1
west      ``in_data[31:0]`` (channel Y)                     level with channel Y, between Y1 and Y0
east      ``out_valid``, ``out_ready``, ``out_data[63:0]``  between the phase store and the keep-out
south     ``clk_core``                                      near the middle of the edge
south     ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``             east of ``clk_core``
south     ``rst_core_n``, ``scan_*``                        east of the register port, west of the
                                                            phase store
========= ================================================= =========================================

Every input is timed with a ``sg13g2_buf_2`` driver (``sg13g2_buf_4`` on the
clocks) and every output with a 10 fF load. The budgets outside the block
are those of the following table, against the mean clock arrival at the
block's registers.

=================== ============ ================== =====================
Ports               Clock        Input and output   Mode
=================== ============ ================== =====================
``in_*``            ``clk_core`` 3.3 ns             functional
``out_*``           ``clk_core`` 3.7 ns             functional
``cfg_*``           ``clk_cfg``  8.0 ns             functional and shift
``scan_*``          ``clk_cfg``  8.0 ns             shift
=================== ============ ================== =====================

Clocks and resets
=================

``clk_core`` (7.407 ns) and ``clk_cfg`` (20.0 ns) are asynchronous to each
other. In scan shift ``scan_mode`` selects ``clk_cfg`` for every register
through a clock mux at the root of the core tree, and the shift clock is
25 MHz. ``scan_mode`` may change only while both resets are asserted.

The chip's clock tree should allow for the block's own insertion delay. The
following table gives the mean clock arrival at the block's registers,
measured from each clock port by sign-off on run 23. In scan shift the
port registers of both trees lie within 0.20 ns of their common mean.

========== ========== ========== ==========
Clock      Slow       Typical    Fast
========== ========== ========== ==========
clk_core   2.56 ns    1.64 ns    1.12 ns
clk_cfg    2.77 ns    1.72 ns    1.15 ns
========== ========== ========== ==========

Both resets are active low and asserted asynchronously. ``rst_core_n`` must
stay low for at least 20 ``clk_core`` cycles and ``rst_cfg_n`` for at least
4 ``clk_cfg`` cycles, with the clocks running. Either domain may be reset
alone. The effects are given in section 7.2 of the specification.

Register port
=============

The register port is a request and acknowledge handshake on ``clk_cfg``,
specified in the interface specification. An access takes two cycles.
Settings written to SEGMENT, SHIFT and THRESHOLD take effect at the first
sweep start after an apply has reached the core.

Keep-out
========

A square of side *H*/5 at the north-east corner of the die is reserved for
the die's process and temperature monitor. The block places no cell in it
and draws no Metal1 to Metal5 shape in it. Only the block's TopMetal1 supply
straps cross it, and the chip may route its own Metal1 to Metal5 there.

Power
=====

The block has one supply, ``VDD`` (1.2 V typical) and ``VSS``. The supply
pins are the vertical TopMetal1 straps, 4.0 um wide, in ``VDD`` and ``VSS``
pairs at a pitch of 75.6 um. The chip's TopMetal2 grid lands on them with
vias wherever its straps cross. The Metal1 rails reach TopMetal1 at every
crossing, and Metal5 straps over the SRAMs join their Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) to TopMetal1.

The static drop limit of the specification is 3% for each rail, shared
between the block and the chip's grid above it. The block's figure assumes
that the chip's TopMetal2 straps run east to west at a pitch of 100 um for
each net, ``VDD`` at y = 50 + 100k um from the block's south edge and ``VSS``
midway between, and that each crossing of such a strap with a TopMetal1
strap of the same net is a feed point. A coarser chip grid leaves less of
the limit to the block.

Views
=====

The block is handed over as GDS, an abstract LEF, Liberty timing views for
the slow, typical and fast corners (each written in a session of its own),
the final netlist, SPEF for each corner and the SDC of each mode.
