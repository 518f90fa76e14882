=====================================================
Avocet-PDM polarization-diversity phase demodulator
=====================================================

.. sectnum::

Overview
========

The block takes the range-transformed spectra of two polarization-diverse
detector channels (X and Y) from the range-transform block and returns the
optical phase of each fiber segment to the packetizer. For every range bin it
multiplies the bin by the complex conjugate of the same bin of the previous
sweep, sums both channels' products over a segment of 4, 8 or 16 bins, takes
the angle of the segment sum by CORDIC and adds that angle, the phase
increment, to the segment's running phase.

The block runs on ``clk_core`` at 135 MHz and sustains one bin pair per cycle,
so a sweep of 512 bins takes 512 cycles. A register port on its own clock
``clk_cfg`` (50 MHz) sets the segment length, the per-channel shifts and the
fade threshold, and clears the running phases. The ports and registers are
specified in the interface specification. This document fixes the function
bit-exactly, the pipeline, the sweep rules, flow control, clocks and resets,
the floorplan and the power grid.

The reference model (``model/pdm_model.sv``) implements sections 2 to 4
and is the scoreboard of the testbench.

Function
========

Input word
----------

Each accepted input beat carries one range bin of each channel. The fields are
two's complement.

=========== ======= =====================================
Bits        Name    Meaning
=========== ======= =====================================
[63:48]     xi      channel X, in-phase
[47:32]     xq      channel X, quadrature
[31:16]     yi      channel Y, in-phase
[15:0]      yq      channel Y, quadrature
=========== ======= =====================================

``in_sweep_start`` is high with bin 0 of a sweep.

Prior-sweep store
-----------------

Bin *k* (0 to 511) of a processed sweep is written to word ``k[7:0]`` of bank
``k[8]`` of its channel's store, as ``{i, q}``. Banks X0 and Y0 hold bins 0 to
255, X1 and Y1 bins 256 to 511. Before a bin is written, the word of the same
slot is read. That word is the prior value of the bin, ``c + jd``.

Conjugate product
-----------------

With the current bin ``a + jb`` and the prior value ``c + jd`` of one channel,
the product with the conjugate is exact in 33 bits:

.. code-block:: text

   re = a*c + b*d
   im = b*c - a*d

Both lie in -2^31 .. 2^31, so no product can overflow.

Shift with rounding
-------------------

Each channel's ``re`` and ``im`` are divided by ``2^s``, where ``s`` (0 to 7) is
that channel's shift, and rounded to the nearest integer, ties to even. With
``q = p >>> s`` (floor) and ``r = p - q * 2^s``, the result is ``q + 1`` when
``r > 2^(s-1)``, or when ``r = 2^(s-1)`` and ``q`` is odd, and ``q`` otherwise.
For ``s = 0`` the product passes unchanged. The result keeps 33 bits.

Segment sums
------------

A segment of length *L* (4, 8 or 16 bins) holds bins ``n*L`` to ``n*L + L - 1``
of a sweep, and *n* is its index (0 to 512/L - 1). For each segment two 38-bit
sums are formed:

.. code-block:: text

   A = sum over the segment's bins of (re_X + re_Y)
   B = sum over the segment's bins of (im_X + im_Y)

Each product is at most 2^31 in magnitude and a segment holds at most 32
products, so ``|A|`` and ``|B|`` stay within 2^36 and the 38-bit sums are
exact.

Magnitude estimate, amplitude and fade flag
-------------------------------------------

The magnitude estimate is

.. code-block:: text

   M = max(|A|, |B|) + floor(min(|A|, |B|) / 2)

an unsigned value below 2^38. The amplitude is ``M`` in a floating form with a
5-bit exponent ``e`` and an 18-bit mantissa ``m``. When ``M < 2^18``, ``e = 0``
and ``m = M``. Otherwise ``e = bitlength(M) - 18`` and ``m = M >> e`` (the
mantissa's top bit is then set). The 23-bit code ``{e, m}`` grows
monotonically with ``M``.

The segment is faded when ``M = 0`` or when the code ``{e, m}``, read as an
unsigned number, is less than the 23-bit threshold of its sweep. A threshold
of 0 marks only segments with ``M = 0``. The flag does not change the phase:
the increment is added whatever the flag (section 2.9).

Normalization
-------------

The CORDIC takes a 20-bit vector. ``s_n`` is the largest value in 0 to 18 for
which both ``A * 2^s_n`` and ``B * 2^s_n`` lie in -2^37 .. 2^37 - 1. Then

.. code-block:: text

   x0 = floor(A * 2^s_n / 2^18)
   y0 = floor(B * 2^s_n / 2^18)

so ``x0`` and ``y0`` lie in -2^19 .. 2^19 - 1. Bits [37:18] of the shifted sums
are taken.

Angle by CORDIC
---------------

The angle unit is 2^-18 of a turn for the increment and 2^-20 of a turn inside
the CORDIC. ``N`` is the parameter ``CORDIC_ITERATIONS`` (12 to 18).

1. Quadrant step. When ``x0 < 0``: ``X = -4*x0``, ``Y = -4*y0``,
   ``Z = -2^19`` (half a turn). Otherwise ``X = 4*x0``, ``Y = 4*y0``, ``Z = 0``.
   ``X`` and ``Y`` are 24-bit signed, which holds ``4 * 2^19`` and the CORDIC
   gain of 1.647. The two low bits are fraction bits.
2. Iterations ``i = 0 .. N-1``, each from the values of the previous one:

   ========= ======================= ======================= ==================
   Case      X                       Y                       Z
   ========= ======================= ======================= ==================
   Y > 0     X + (Y >>> i)           Y - (X >>> i)           Z + T[i]
   Y < 0     X - (Y >>> i)           Y + (X >>> i)           Z - T[i]
   Y = 0     X                       Y                       Z
   ========= ======================= ======================= ==================

   ``>>>`` is an arithmetic shift (floor). ``Z`` is 20 bits and wraps modulo
   2^20.
3. Rounding. The increment is bits [19:2] of ``Z + 2``, an 18-bit signed value.

The table ``T[i] = round(2^20 * atan(2^-i) / (2*pi))`` is the following.

==== ======== ==== ======== ==== ======== ==== ========
i    T[i]     i    T[i]     i    T[i]     i    T[i]
==== ======== ==== ======== ==== ======== ==== ========
0    131072   5    5213     10   163      15   5
1    77376    6    2607     11   81       16   3
2    40884    7    1304     12   41       17   1
3    20753    8    652      13   20
4    10417    9    326      14   10
==== ======== ==== ======== ==== ======== ==== ========

A vector on the positive X axis gives 0, and one on the negative X axis gives
exactly -2^17, which is 180 degrees. A zero vector gives 0, so a segment with
both sums zero has no increment. For vectors whose larger component has a
magnitude of at least 2^18 (every segment with ``max(|A|,|B|) >= 2^18``), the
increment differs from ``atan2(y0, x0)`` by at most
``atan(2^-(N-1)) * 2^18 / (2*pi) + 2`` units: 20.4 + 2 units at the
default ``N = 12``, 1.3 + 2 at ``N = 16`` and 0.3 + 2 at ``N = 18``. The first term is the CORDIC's
residual angle, the second covers rounding of the table, the shifts and the
final rounding. Over 4.5 million random vectors per iteration count, the
largest excess over the first term was 1.43 units at ``N = 16`` and 1.60 at
``N = 18``.

Unwrapper and output word
-------------------------

Each segment of an emitting sweep (section 3) updates its running phase
``P[n]``, held in word *n* of the phase store, and produces one output word:

.. code-block:: text

   P[n] = (restart ? 0 : P[n]) + sign_extend(increment)      modulo 2^32

The running phase is in units of 2^-18 of a turn and wraps at 2^32. A
segment of a restart sweep never reads the store, so a word that was never
written is never used.

=========== ========= ==============================================
Bits        Name      Meaning
=========== ========= ==============================================
[63:56]     index     segment index *n*, zero-extended
[55:24]     phase     running phase ``P[n]`` after the update
[23:19]     exponent  amplitude exponent ``e``
[18:1]      mantissa  amplitude mantissa ``m``
[0]         faded     fade flag
=========== ========= ==============================================

Words leave in segment order.

Sweep rules
===========

Sweep kinds
-----------

Every accepted beat is either processed, as bin *k* of the current sweep, or
dropped. A processed bin reads and writes the prior-sweep store and enters the
pipeline. A dropped beat does nothing but count as accepted. Each sweep has
one of three kinds, fixed when its start flag is accepted:

=========== ============================================= ===================
Kind        When                                          Output
=========== ============================================= ===================
reference   first sweep after a core reset; a sweep        none; fills the
            that starts while the previous sweep has        store
            fewer than 512 bins; a sweep after a beat
            past bin 511
restart     first sweep after a complete reference         one word per
            sweep; a sweep whose segment length differs    segment, phase
            from the previous sweep's; the first sweep     from 0
            that starts after a clear has reached the
            core
normal      every other sweep                              one word per
                                                           segment
=========== ============================================= ===================

Reference has priority over restart.

Malformed sweeps
----------------

The core is in one of three states: out of sync, in a sweep (bins 0 to 510
taken), or at the end of a sweep (bin 511 taken).

- A beat with ``in_sweep_start`` high always starts a sweep and is its bin 0.
  It starts a reference sweep when the core is out of sync or in a sweep (the
  previous sweep is cut short), and a restart or normal sweep when the core is
  at the end of a sweep.
- A beat without the flag is the next bin when the core is in a sweep.
- A beat without the flag is dropped when the core is out of sync. After a
  core reset every beat is dropped until the first start flag.
- A beat without the flag that arrives at the end of a sweep is dropped, and
  the core goes out of sync.

Cut sweeps and overlong sweeps count as malformed in the status register.

When a sweep is cut in the middle of a segment of an emitting sweep, that
segment is dropped: it emits no word, and its credit is returned on the edge
that accepts the new start flag. Segments completed before the cut are emitted
normally.

Two start flags in a row make a sweep of one bin. Its bin 0 is written on the
same edge on which the next sweep's bin 0 reads that word (section 5). That
read result is undefined, but it belongs to a reference sweep and is never
used.

Settings
--------

The settings of a sweep are those held by the core when its start flag is
accepted. They travel with every bin and segment of the sweep, so a change
never reaches the tail of the previous sweep and one sweep never runs with
mixed settings. The settings are the segment length, the shift of each
channel and the fade threshold. A clear that has reached the core is pending
until the next accepted start flag, which consumes it.

Flow control
============

Credits
-------

A segment that will emit a word takes a credit on the edge that accepts its
first bin, and returns it on the edge after the one on which its word leaves
the output register (``out_valid`` and ``out_ready`` high), because the return
is registered at the output buffer. Reference segments take none.
A cut segment returns its credit on the edge that accepts the cutting start
flag. ``in_ready`` is a register. It is high when the core is out of reset, has
received its settings, and at least one credit will be free after the current
edge. A dropped beat and a bin in the middle of a segment need no credit, but
``in_ready`` does not look at the next beat's start flag, so it falls whenever
no credit is free.

Depth
-----

The latency is *T* = 15 + ceil(N/2) cycles, from the edge that accepts a
segment's last bin to the edge that takes its word with ``out_ready`` high (21
at the default ``N = 12``, 23 at ``N = 16``, 24 at ``N = 18``). With 4-bin segments at one bin per cycle a
credit is held for 4 + *T* cycles, and a segment starts every 4 cycles, so
``ceil((4 + T) / 4)`` credits are in use just after a segment takes its
credit, which is 7 for every *T* from 21 to 24. One more keeps ``in_ready``
high on the following edge. The block therefore has 8 credits. The segment
that takes the eighth credit holds ``in_ready`` low until a word leaves, so at
most seven finished words wait, and the output buffer holds 7 words: the
output register and a six-entry FIFO. With ``out_ready`` high, ``in_ready``
never falls for any segment length.

Output buffer
-------------

A word from the unwrapper goes straight into the output register when the
register is empty, or is being emptied on the same edge, and the FIFO is
empty. Otherwise it enters the FIFO, and the FIFO's oldest word moves into the
output register whenever the register is empty or being emptied. ``out_valid``
is the output register's valid flag. ``out_ready`` drives only the output
register's load enable and the FIFO read. The credits bound the number of words
in flight to 8, and at most seven of them are finished, so the FIFO holds at
most six words and never overflows. The bound is proved for the whole block
(section "Formal proofs" of the Avocet-PDM verification document).

Pipeline
========

Edges are counted from E0, the edge that accepts a bin. The table gives the
edge on which each stage's register is loaded for the last bin of a segment
at the default ``N = 12``. Nothing after E0 stalls.

====== ============= ===========================================================
Edge   Unit          Work
====== ============= ===========================================================
E0     pdm_input     input register, bin counter, sweep kind, settings, credits
E1     pdm_store     read of slot *k* on port B of the bin's bank (SRAM captures)
E2     pdm_store     read data registered at the SRAM pins; write of bin *k*
                     on port A
E3     pdm_store     bank mux into the multiplier input registers
E4     pdm_cmul      ``re`` and ``im`` of each channel in carry-save form
                     (radix-4 Booth partial products, reduced)
E5     pdm_cmul      ``re`` and ``im`` resolved, 33 bits
E6     pdm_cmul      shift with rounding
E7     pdm_accum     ``S = (first ? 0 : S) + p_X + p_Y`` for each component
E8     pdm_norm      segment capture on the last bin
E9     pdm_norm      absolute values, magnitude estimate, normalization count
E10    pdm_norm      amplitude code, fade flag, normalized vector, quadrant step
E11    pdm_cordic    iterations 0 and 1
...    pdm_cordic    two iterations per stage
E16    pdm_cordic    iterations 10 and 11, rounding of the increment
E17    pdm_unwrap    phase-store read (SRAM captures the address)
E18    pdm_unwrap    read data registered
E19    pdm_unwrap    phase update
E20    pdm_outbuf    output register (or FIFO) loaded; phase-store write
====== ============= ===========================================================

The word is taken on E21 at the earliest, so ``T = 21``. The CORDIC has
ceil(N/2) stages, and every later edge moves with it.

A bin's store read (E1) and its write (E2) fall on different edges, so the two
ports of a macro never address one word on one edge within a sweep. The phase
store is read on E17 and written on E20; segments are at least four cycles
apart, so a read and a write never meet on one edge of the single-port macro.

Units
=====

The block is one level, ``pdm``. Every unit is one module in one file.

=============== ============================================================
Unit            Content
=============== ============================================================
pdm             ports, clock mux, reset synchronizers, unit instances
pdm_input       E0 register, sweep state, settings, credit counter,
                ``in_ready``
pdm_store       four two-port SRAMs (u_store_x0, u_store_x1, u_store_y0,
                u_store_y1), capture registers, bank mux
pdm_cmul        one channel's conjugate product and shift (u_cmul_x, u_cmul_y)
pdm_accum       the segment accumulator loop
pdm_norm        segment capture, magnitude, amplitude, fade, normalization
pdm_cordic      vectoring CORDIC, parameter ``CORDIC_ITERATIONS``
pdm_unwrap      phase store (u_phase_store) and running-phase update
pdm_outbuf      output register, FIFO, credit return
pdm_regs        register file and the ``clk_cfg`` side of both crossings
pdm_cfg_rx      ``clk_core`` side of both crossings, status counters
sram_2p_256x32  wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist
sram_1p_256x32  wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist
ck_gate         clock gate, sg13g2_slgcp_1, test enable from ``scan_en``
ck_mux2         test clock mux, sg13g2_mux2_2
cdc_sync2       two-stage synchronizer, no reset
rst_sync        reset synchronizer with scan bypass
=============== ============================================================

Each bin carries a bundle (``bin_tag_t`` in ``pdm_pkg``) from E0 to E7: first
and last bin of its segment, emit, restart, segment index, both shifts and the
threshold. Each segment carries ``seg_tag_t`` (emit, restart, index) from E8 to
E20, and the amplitude code and fade flag from E10.

Valid flags and control flops run on the free-running clock. Data registers
sit behind clock gates enabled by their stage's valid: the store capture
registers by bank, the multiplier and accumulator registers, the
normalization and CORDIC stages, the unwrapper, each output buffer entry and
the register file. The E0 and live-settings registers are the exception.
Their gates open on the registered ``in_ready``, because ``in_valid`` and
``in_sweep_start`` arrive too late in the cycle to reach a gate enable, and
those two inputs only select the data. Outside an accepted beat the E0
registers load data that the E0 valid flag marks as empty.

Clocks, resets and crossings
============================

Clocks
------

============ ========== ============================================================
Clock        Period     Use
============ ========== ============================================================
clk_core     7.407 ns   datapath, sweep control, core side of the crossings
clk_cfg      20.0 ns    register port, ``clk_cfg`` side of the crossings, scan
============ ========== ============================================================

The two clocks are asynchronous. A test clock mux at the root of the core tree
selects ``clk_cfg`` while ``scan_mode`` is high, so in scan shift the whole
block runs on ``clk_cfg`` at 25 MHz. The mux is not glitch-free, so
``scan_mode`` may change only while both resets are asserted. Every clock gate
takes ``scan_en`` as its test enable.

Because ``clk_cfg`` drives both trees in scan shift, the ``clk_cfg`` tree is
built with the insertion delay of the core tree. The core tree's clock gate
branches are aligned to its latest branch, and a buffer chain at the root of
the ``clk_cfg`` tree brings its registers to the mean of the core registers.
The mux's ``clk_cfg`` input is taken from the port, ahead of that chain.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. While
``scan_mode`` is high the synchronizer is bypassed and the domain reset follows
its port. Each reset must stay low for at least the length given below, from a
running clock.

=========== ============================================== =========================
Reset       Minimum length                                 Reason
=========== ============================================== =========================
rst_core_n  20 ``clk_core`` cycles (148.1 ns at 135 MHz,   answers of the ``clk_cfg``
            133.3 ns at 150 MHz)                           side cross back before
                                                           the core acts
rst_cfg_n   4 ``clk_cfg`` cycles (80 ns, over 10           ``clk_core`` side of
            ``clk_core`` cycles at 135 MHz and 12 at       both handshakes
            150 MHz)                                       returns to idle
=========== ============================================== =========================

In scan mode ``rst_core_n`` also holds at least five rising ``clk_cfg`` edges.

The core reset need not outlast the ``clk_cfg`` side's handshakes, only its
answers to the reset, which come within three ``clk_cfg`` edges (60 ns) and
then take three ``clk_core`` edges to cross back. The core acts first on the
third ``clk_core`` edge after release, so a reset of N cycles of period T
needs N > 60 ns / T + 1, which is 10 cycles at 7.407 ns and 11 at 6.666 ns.
The derivation is given in the interface specification, section "150 MHz
grade".

A core reset alone clears the pipeline, the output buffer (words in flight are
lost), the credits (back to 8), the sweep state (out of sync), the received
settings and the status counters. ``out_valid`` and ``in_ready`` are low from
its assertion. After its release the core asks for the settings, and the
``clk_cfg`` side answers with the applied register set. ``in_ready`` rises once
those settings are in. The first sweep is a reference sweep. The SRAMs are not
cleared and need not be.

A register-port reset alone returns every register to its reset value, drops a
pending apply or clear, and holds ``cfg_ack`` low. The core keeps running with
the settings it has. A snapshot that was being sent when the reset was
asserted reaches the core whole or not at all.

Configuration crossing
----------------------

Software writes the setting registers. A write to the apply bit copies them
into the applied set. Every transfer to the core carries the applied set and
one clear bit, so settings that were written but never applied never reach
the core, even after a core reset.

A transfer is a four-phase handshake. The ``clk_cfg`` side loads the snapshot
holding register, raises its request, and keeps the register frozen until the
acknowledge has fallen again. The core side synchronizes the request in two
stages, loads the snapshot on the first edge that sees it high with its
acknowledge low, and raises the acknowledge, which mirrors the synchronized
request. The ``clk_cfg`` side starts a transfer when it is idle, sees the
acknowledge low, and has an apply, a clear or a core request pending. A write
during a transfer is sent by the next transfer.

A clear write sets a pending bit. The next snapshot carries the clear bit and
clears the pending bit. Every snapshot is loaded by the core exactly once,
except when a core reset falls inside the transfer, where the core may load
the same snapshot again after its reset. A clear that reaches the core stays
pending there until the next accepted start flag. Two clears before that
start flag have the effect of one.

Status crossing
---------------

The core sends its status counters to the ``clk_cfg`` side with the same kind
of handshake, one transfer after another, from its own status holding
register. The ``clk_cfg`` side keeps the last value received. In a core
reset, SWEEPS returns a pair that the core held before the reset, until the
first status transfer after the reset, at most 5 ``clk_cfg`` cycles after
``rst_core_n`` rises.

A register-port reset clears SWEEPS and drops ``status_ack``, and the core's
request stays high through the reset with the counts of its start, or rises
with the counts of the moment the acknowledge falls. In functional mode that
request is acknowledged without a load. The flag ``status_open_q``, cleared by
the port reset, is set on the first edge on which the synchronized request is
low, and a load needs it. The next transfer then starts from the core's own
handshake and carries counts taken after the release. Counted from the
release, the stale request is acknowledged on the third ``clk_cfg`` edge, and
each of the three later crossings takes at most three edges of the receiving
clock, so the first load comes on the 11th ``clk_cfg`` edge at the latest at
135 MHz and on the 9th at 150 MHz. SWEEPS reads zero until then.

Floorplan
=========

The die is a 1.5:1 rectangle, wide along the west-to-east data flow, sized
for 54% starting utilization: synthesized standard-cell area plus macro area
over the core area less the keep-out. With the keep-out a square of side
*H*/5 and the core equal to the die less its margins, the core less the
keep-out is about 1.46 *H*\ :sup:`2`. The outline was fixed at RTL freeze
from the frozen netlist. The table below gives the derivation. The die
height is solved from the needed area and rounded to whole 3.78 um rows, and
the width is 1.5 times the height.

=============================================== ==================================
Figure                                          Value
=============================================== ==================================
standard cells, synthesis buffers left out      452,477.8 um\ :sup:`2`
five SRAMs                                      434,555.0 um\ :sup:`2`
needed core less keep-out, at 54%               1,642,653 um\ :sup:`2`
die                                             1,615.95 x 1,077.30 um
core (margins 10.08 um and 11.34 um)            1,595.52 x 1,054.62 um
keep-out side, *H*/5                            215.46 um
keep-out inside the core                        41,867 um\ :sup:`2`
utilization at the outline                      54.06%
=============================================== ==================================

The four two-port SRAMs form one column about 60 um from the west edge. From
north to south they are X0 (pins facing south), channel X, X1 (pins facing
north), a narrow gap, Y1 (pins facing south), channel Y and Y0 (pins facing
north). The input strip between the column and the west edge feeds both
channels from their west ends. Each channel holds the address and write-data
registers, capture registers, bank mux and hold buffers of its two SRAMs.
The multipliers sit at the east mouths of the channels, with the accumulator
between them. Normalization and the CORDIC run east through the centre. The
phase store sits in the south-east corner with its pins facing north, under
the unwrapper and the output buffer. The ``out_`` pins are on the east edge
between the phase store and the keep-out, and the register port, scan, clock
and reset pins on the south edge between Y0 and the phase store.

The keep-out is the square of side *H*/5 at the north-east corner of the die,
reserved for the die's process and temperature monitor. It has a placement
blockage and routing blockages on Metal1 to Metal5. Only TopMetal1 crosses it.

Power grid
==========

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. The TopMetal1 straps are the block's supply pins; the chip's TopMetal2
grid lands on them, and the block draws nothing on TopMetal2. Metal5 straps
cross the SRAMs' vertical Metal4 supply pins in a macro grid. The static drop
limit is 3% per rail.

Size
====

The planned size is 31,000 standard cells with the five SRAMs. The flow's
synthesis of the frozen RTL at the default of 12 CORDIC iterations gives
34,658 logic cells (43,964 with the synthesis buffers), 3,176 flip-flops and
45 clock gates, and 16 iterations gave 38,100 logic cells before the freeze. Twelve iterations come nearest
the plan and are the default. The remaining 9% comes from the adders: the
parallel-prefix structure that placed timing needs at 135 MHz is about 20%
larger than the ripple adders of an area-driven synthesis, which reached
29,100 cells at 16 iterations and missed timing by 0.58 ns. The counts at
each setting and per unit are in the run records.

RTL freeze
==========

The RTL is frozen from the commit that fixed the outline above. The last
change before the freeze followed the first full sign-off: its worst setup
path ran from ``in_sweep_start`` to copies of the E0 clock gate, so the E0
and live-settings gates now open on the registered ``in_ready``. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason. The outline stays as derived here
unless a change moves the synthesized area by more than the placement
margin, in which case it is derived again and the floorplan rebuilt.

One change was made after the freeze, for a failing testbench case, the
apply-and-clear part of ``test=landing``. With an apply and a clear in one write, the core took
the new settings on the edge that loaded them but saw the clear one edge
later, so a start flag on that one edge used the new set without a restart
and the next sweep restarted instead. The input stage now counts the clear
pulse into the restart decision of a start on that edge and drops the
pending clear at every start flag. No register was added, and the crossing
from the register port is unchanged.

Spare cells
===========

The layout carries groups of spare gates and flip-flops over the
standard-cell area, so that a logic fix found after the base masks are made
can be made in the metal and via masks alone. A fix of this design rebuilds a
gate or two in a cone, or adds a register with an enable, within a few tens
of micrometres of the logic it changes.

Kinds
-----

Each group holds one spare of every kind below. The masters are the sizes
that the final netlist of release 1.2 uses most. The flip-flop is the
design's own kind, ``sg13g2_sdfrbpq_1`` (3,110 instances in release 1.2), a
scan flop with an active-low reset and only a Q output. The strong buffer
drives an ECO route of 300 um, about 50 fF at the slow corner with the
flow's clock-wire figure, inside the 60 fF up to which the clock tree sizing
uses ``sg13g2_buf_4`` for an output transition near 0.15 ns.

The following table lists the content of one group.

=========== ================== ===== ========= ====== =====================
Kind        Master             Count Area um2  Tie    Use
=========== ================== ===== ========= ====== =====================
inv         sg13g2_inv_1       2     10.9      high   inverter pair, polarity
buf         sg13g2_buf_1       1     7.3       high   delay, isolation
bufx        sg13g2_buf_4       1     14.5      high   long ECO route
nand2       sg13g2_nand2_1     1     7.3       high   logic
and2        sg13g2_and2_1      1     9.1       high   logic
aoi21       sg13g2_a21oi_1     1     9.1       high   logic
nor2        sg13g2_nor2_1      1     7.3       low    logic
or2         sg13g2_or2_1       1     9.1       low    logic
oai21       sg13g2_o21ai_1     1     9.1       low    logic
xor2        sg13g2_xor2_1      1     14.5      low    logic, compare
xnor2       sg13g2_xnor2_1     1     14.5      low    logic, compare
mux2        sg13g2_mux2_1      1     18.1      low    select, hold loop
dff         sg13g2_sdfrbpq_1   1     63.5      D low  register
tiehi       sg13g2_tiehi       2     14.5      --     ties
tielo       sg13g2_tielo       2     14.5      --     ties
=========== ================== ===== ========= ====== =====================

A group covers 223.2 um2 in three rows of at most 23.04 um. No spare clock
gate is carried. Each clock gate of the design is copied for every eight of
its registers and its branch is delayed to the latest branch of the tree,
which takes placed delay cells. A gate made in metal would be an unbalanced
branch, so a new enable is built from a spare ``mux2`` that feeds a spare
flop its own output.

Ties
----

Every spare input is tied through the group's own tie cells, never to a
rail, and every gate output is left unconnected. Any constant keeps a
spare's output and internal nodes still. The inputs of the inverters,
buffers, ``nand2``, ``and2`` and ``aoi21`` and the flop's reset are tied high,
the rest low, which loads the two high and two low tie cells with 8, 4, 8 and
7 inputs against the library's default maximum fanout of 8. Each spare input
hangs directly on a tie net, so an ECO takes one spare off its tie net
without cutting the tie of another. The tie nets are ``dont_touch``, so no
repair buffers them.

Flip-flops
----------

A spare flop is clocked from a free-running branch of the ``clk_core`` tree.
Its clock pin joins the root net at the test clock mux before the tree is
built, so the tree builder clusters it with the other free-running
registers. Its reset is tied inactive and its D input tied low. Its scan
enable is ``scan_en``, and it is added to the end of the shortest ``clk_core``
chain before the chains are ordered by location, so no chain mixes clocks and
the ``clk_cfg`` chain is unchanged. A flop with a tied clock would fail the
clock check of the project and sign-off's ``check_setup``, and one on no
chain would fail the scan shift test. The flops are not ``dont_touch``,
because the database refuses any new connection to a ``dont_touch``
instance, which the tree builder and the chain stitch need.

Amount and spread
-----------------

The groups are placed on the legal rows before global placement, on the
first placement without pins, and locked there, so the placer and every
later stage work round them. East of the SRAM column the standard-cell area
is cut into equal tiles of at most 135 um a side, and each tile takes a group
at its centre, moved by up to 12 um to the site with the fewest cells of the
first placement nearby, which keeps groups off the densest spots of the
multiplier and accumulator area. A tile centre without rows (the phase store
and the keep-out) takes no group. Each channel between two SRAMs takes a line
of groups along its middle, spaced so that its corners stay in reach.
Finally, every row point that no group reaches within 140 um gets a group of
its own, nearest the unreached points, which places groups in the input strip
west of the column and in the corners round the phase store and the
keep-out. No group lies in the keep-out, in an SRAM halo or within 10 um of
the core's edge, where the pins and the port buffers are.

On the first placement of release 1.2 this gives 72 groups, 48 on the grid
east of the column, 18 in the two channels and 6 added for reach (four of
them in the input strip), with
16,068 um2 of spare cells, 2.75% of release 1.2's 584,133 um2 of standard
cells. Each cell of the logic is to lie within 150 um (Manhattan, centre to
centre) of a group holding every kind, which the project's reach check
measures on the final database.

Names and protection
--------------------

Every spare instance and tie net is named ``spare_gNN_...`` after its group.
Gates and tie cells are ``dont_touch`` from their creation, and every spare
is ``LOCKED`` at a legal site from its creation, so no detailed placement or
mirroring moves or flips it. No repair resizes a ``dont_touch`` cell, and
a flop is resized only on a failing path, which a spare flop, whose only
path is its scan link, does not have. When the spares are created, a record
of each (master, location, orientation, tie connections) is written beside
the placement results, and every later stage compares its database with it
and stops on any difference. The record also names the free spares for the
metal-only ECO stage.

Identification register in metal
================================

Release 1.4 adds the read-only register ID at address 0x6 of the register port
(value and fields in the interface specification, section Identification), and
release 1.5, metal revision 2, adds the status flag of section 7.4 and raises
the ID's metal revision. Both are made in the metal and via layers alone, from
spare cells on release 1.3's final database, so their base layers are those of
release 1.3. The change of release 1.5 holds release 1.4's connections with
the revision's own on top. Release 1.3's RTL, constraints and flow stay as
they are, and ``make`` still builds release 1.3's database from them. The RTL
and bench changes are patches that ``make`` applies to a copy in the build
folder. The patched RTL is synthesized with the released settings only as the
reference for the equivalence check of the metal netlist.

Function
--------

In the patched RTL the ID is one more case of the read mux. The read data
register loads the mux output when ``access`` and not ``cfg_we``, with
``access = cfg_req && !cfg_ack_q``, and loads zero otherwise, so
``cfg_rdata`` is zero while ``cfg_ack`` is low. The read mux gives zero at
address 0x6 in release 1.3, so the metal change needs no gate of the
existing cones. For each ID bit that is 1, the read data register's D input
becomes D OR ``read_id``, where ``read_id`` is ``access && !cfg_we &&
cfg_addr == 6``. The ``!cfg_ack_q`` term in ``access`` clears the register on
the acknowledge cycle, as for every other address.

The value 0x000A1301 of revision 1 has six bits set (0, 8, 9, 12, 17 and 19),
whose registers lie between x = 793 and 911 um along the south edge, under
spare groups g01 and g02. Revision 2 (0x000A1302) clears bit 0 and sets bit 1,
as the section "Later metal revisions" gives. The decode takes ``access``, the
inverted ``cfg_we``, ``!cfg_addr[3] && cfg_addr[2]``, ``cfg_addr[1]`` and
``cfg_addr[0]`` from existing nets of release 1.3's netlist. Its first three
gates come from group g02, and the AND that drives ``read_id`` comes from g01,
beside four of the six ORs. The ORs are built from the kinds that a group
carries, with at most one spare of a kind taken from a group.

The following table gives the spares of the change. Distances are taken in
the change's run record.

===== ======================== =================================================
Group Spares                   Function
===== ======================== =================================================
g02   and2                     read access, ``access && !cfg_we``
g02   nand2 and nor2           address 0x6
g01   and2                     ``read_id``
g01   or2                      bit 0, B on the group's low tie in revision 2
g02   aoi21 and inv            bit 1 (revision 2), with A2 held high
g01   nor2 and inv             bit 8
g01   aoi21 and inv            bit 9, with A2 held on the group's high tie
g01   mux2                     bit 12, selecting the group's high tie
g02   or2                      bit 17
g02   mux2                     bit 19, selecting the group's high tie
===== ======================== =================================================

``read_id`` drives six inputs, within the fanout limit of 8, so it needs no
buffer. Each tie net keeps at most eight loads.

Status flag in metal
--------------------

Release 1.5 makes the flag ``status_open_q`` of section 7.4 from group g01.
The group's spare flop leaves its ``clk_core`` leaf and its place at the end
of a ``clk_core`` chain, which closes over it, and joins the free-running
``clk_cfg`` leaf of ``apply_pending_q`` and ``cfg_ack_q`` (four sinks with it),
the reset net of ``status_ack_q``, and the ``clk_cfg`` chain between the
``snap_ack`` synchronizer and ``status_ack_q``. The chain of every domain
stays on its own clock.

In release 1.3's netlist the status clock gates take their enable from one
OAI gate, ``!((status_ack | !status_req_sync) & rst_n)``, whose second input
comes from an inverter with no other load. The inverter's input moves from
``status_req_sync`` to ``status_req_sync && status_open_q``, built from the
group's NAND and its XNOR with one input on the low tie, so the OAI gives
the patched RTL's enable. The flag's D input is
``!status_req_sync || status_open_q``, taken from the inverter's output and
``status_req_sync`` by the group's OAI gate, as the mux-fed flop of section
12.1 would give it. The change takes four spares and the two gates of
revision 2's bit 1, and leaves groups g01 and g02 incomplete, as revision 1
did.

Later metal revisions
---------------------

A later metal-only release on the same base layers raises the metal revision
field by one. A bit that rises takes one more OR from the nearest group that
holds a free kind. A bit that falls has its OR input taken off ``read_id``
and tied to the group's low tie, which leaves the OR in place as a buffer of
the old D. A release that rebuilds all layers writes the ID into the RTL
itself, with its own release in the base-release field and a metal revision
of zero.

150 MHz grade
=============

Release 2.0 is a grade of the block for a 150 MS/s beat ADC, with ``clk_core``
at 150 MHz (6.666 ns) and every other figure of the specification unchanged,
the port budgets included. Release 2.1 is the grade with the status flag of
section 7.4 in its RTL, on new base layers. The grade is a drop-in for
releases 1.4 and 1.5: the outline, keep-out, pins and TopMetal1 straps are
those of their LEF view, and the register map, latency (21 cycles), credits
(8) and output FIFO depth are release 1.4's, with ``in_ready`` and
``out_valid`` on the same edges. No pipeline stage is added. The grade's own
files are in ``pdm150/``: its design file, the units that differ from release
1.4, its constraint set, its flow configuration and its pin table.

Constraints
-----------

The grade's constraint set in ``pdm150/constraints`` is release 1.3's with
the ``clk_core`` period at 6.666 ns. The bounds of the crossings and of the
reset ports are one grade period (6.666 ns), and the scan ports' bound in
functional mode is the 8 ns outside the block plus one period (14.666 ns).
Every project check that reads a mode's constraints takes the set and the
limits file as arguments and fails when the set's clock periods differ from
the limits.

Paths at 6.666 ns
-----------------

Release 1.4's RTL was built through placement at 6.666 ns with the grade's
constraints and release 1.3's flow, and the worst path of each pair of
launching and capturing units was read at the slow corner on both cell
Liberty revisions (Avocet-PDM run record 031). The following table gives the
classes that decide the grade, on revision 0.1.4 with placement estimates.

================================== ============ ============ =====================
Class                              Placed,      After the    Cells, fanout,
                                   ideal clocks tree         wire
================================== ============ ============ =====================
SRAM read into the E2 capture      +0.065 ns    +0.472 ns    3, 1, 658 um
``u_store`` to ``u_cmul`` (E4)     +0.097 ns    +0.155 ns    25, 8, 1,404 um
``u_norm`` to ``u_cordic`` (E11)   +0.081 ns    +0.175 ns    20, 8, 1,140 um
``u_cordic`` stages                +0.212 ns    +0.162 ns    21, 8, 1,109 um
``u_norm`` E8 to E9                +0.147 ns    +0.240 ns    22, 8, 807 um
input stream into ``u_input``      +0.297 ns    +0.118 ns    9, 7, 991 um
accumulator loop                   +1.015 ns    +0.820 ns    22, 8, 943 um
================================== ============ ============ =====================

After the tree the SRAMs were already clocked 0.6 ns early (see below).
Release 1.3 lost about 0.3 ns between its placed figure and sign-off on
0.1.4, so every logic class under about +0.3 ns at placement needs help. The
accumulator loop keeps ample slack and stays a one-cycle loop.

RTL changes
-----------

Two units change. Both are exact, so the grade stays bit-exact with the
reference model.

Booth recoding in E3. Each channel's E4 stage forms radix-4 Booth rows of
``a*c``, ``b*d``, ``b*c`` and ``-(a*d)`` from the E3 registers. In release
1.4 the prior values ``c`` and ``d`` are recoded inside E4, and every
operand bit and digit fans out to the rows of both products, across 1.4 to
1.8 mm of wire from the store's channel to the multipliers. This class was
+0.097 ns after placement in the trial and -0.361 ns in a second placement of
the same RTL, the least stable of the block. The recoding (one, two and sign
of each digit) moves into E3, the bank-mux stage, which kept +3.08 ns, and
the E3 registers are duplicated, one copy of the current bin and the digits
for ``re`` and one for ``im``. The ``im`` copy of ``d``'s digits carries its
sign already inverted for ``-(a*d)``, so E4 has no negate input. E3 grows from
64 to 160 flops in each channel, 192 flops in all. The copies are kept apart
in synthesis, which would otherwise merge registers with equal inputs.

Zero test of the CORDIC's second iteration. Each CORDIC stage performs two
iterations, and each iteration selects its result by the sign of Y and by
``Y == 0``. In release 1.4 the second iteration's zero test reads the first
iteration's selected result, so it waits for that iteration's carries and
select. The grade takes it from the first iteration's operands instead:
``Y - (X >> i)`` is zero when ``Y == X >> i``, and ``Y + (X >> i)`` is zero when
every bit of ``Y ^ (X >> i)`` equals the next lower bit of ``Y | (X >> i)``.
Logic moves within the stage only, and no flop is added. A form that also
computed the second iteration for both first outcomes in parallel gave no
better placed slack for about 6,000 more cells, and was not taken.

Pipeline
--------

The grade's pipeline is release 1.4's, edge for edge. The following table
gives what each stage holds where it differs from the section "Pipeline".

====== ============= ===========================================================
Edge   Unit          Work in the grade
====== ============= ===========================================================
E3     pdm_store     bank mux, Booth digits of ``c`` and ``d``, one operand copy
                     for each product
E4     pdm_cmul      Booth rows from the registered digits, reduced to carry-save
E11    pdm_cordic    iterations 0 and 1, the second zero test from the first
...    pdm_cordic    operands, in every stage
====== ============= ===========================================================

SRAM clock offsets
------------------

The SRAM reads are registered at the macro pins already. At the slow corner
the read takes 5.27 to 5.40 ns from the clock (5.53 to 5.67 ns with the late
derate), and the capture register's setup is 0.35 ns, so with the 0.22 ns of
uncertainty no register placement closes 6.666 ns with margin. Each SRAM is
therefore clocked 0.6 ns ahead of the registers (``SRAM_CLOCK_ADVANCE``). The
SRAM leaf buffers hang on a trunk of their own, driven by a buffer beside the
tree's root, and the balancing puts that trunk 0.6 ns ahead of the latest
register branch at the slow corner. At the fast corner the same cells give
about half the offset.

The advance is paid for at the SRAM inputs, which have the whole period less
the offset. The following table gives the budget at the slow corner, with the
Liberty's setup and hold ranges of the macros.

================= ==================== ==================== =========================
SRAM pin          Setup (slow)         Hold (slow)          Effect of the advance
================= ==================== ==================== =========================
address           -1.27 to -0.07 ns    0.17 to 1.38 ns      setup has over 4 ns left
write data, mask  -1.09 to -0.34 ns    0.45 to 1.20 ns      setup has over 4 ns left
enables           -0.61 to +0.97 ns    -0.17 to +0.94 ns    0.6 ns less setup, from
                                                            E1 registers one gate away
read data out     5.27 to 5.40 ns      1.87 ns (fast)       0.6 ns more for the read,
                  (clock to output)                         hold needs none
================= ==================== ==================== =========================

The hold of the inputs gains the same offset, so fewer delay cells are
needed in front of the pins, and the read data's clock-to-output at the fast
corner (1.87 ns) is far above the offset, so the capture registers need no
hold delay. The phase store shares the SRAM trunk and is read at E17 into a
register beside its pins in the same way. ``make pdm150-sram-budget`` reports
each SRAM's offset from the mean register arrival and the worst setup and
hold of its inputs and read data at three corners on both revisions, and
fails on a negative slack.

Floorplan
---------

The grade keeps release 1.3's floorplan scripts, so the SRAM column, the
phase store, the power grid and the keep-out are where they were. The three
short TopMetal1 ``VDD`` straps at the west edge follow the SRAM column, so the
column's position is part of the drop-in, and no macro moved. The pins are
not placed by the pin placer: ``pdm150/scripts/pins.tcl`` places each signal
pin at its position in ``pdm150/dropin.txt``, a table written from release
1.4's LEF view by ``scripts/dropin.py``. ``make check-dropin`` writes the LEF
of a database as the hand-off view is written and compares its outline,
pins, straps and keep-out with the table. It runs on the floorplan, where a
difference stops the build, and again on the final database and the final
LEF view.

Single-port derivative
======================

Release 3.0 is a smaller derivative of the 150 MHz grade, for a chip with
less room for the block. Its prior-sweep store keeps both bins of a pair in
one word of a single-port SRAM, so each channel needs one
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um,
93,180.5 um\ :sup:`2`) in place of two two-port macros, and the block has an
outline of its own. The function is release 2.1's, bit-exact against the same
reference model, and so are the register map, the latency (21 cycles), the
credits (8) and the output FIFO, with ``in_ready`` and ``out_valid`` on the
same edges. No pipeline stage is added. ``clk_core`` stays at 6.666 ns, and
the port budgets and every other figure of the statement of work hold
unchanged. The ID register reads 0x000A3000. The derivative's own files are
in ``pdm150sp/``, among them its design file, the store and register units,
the wrapper of the new SRAM, its flow configuration, outline, macro placement
and pin table. Its sign-off configuration is ``pdm150sp``.

Departure from the statement of work
------------------------------------

The statement of work asks for a prior-sweep store of four two-port 256x32
SRAMs, two per channel, and five macros in the block. Release 3.0 departs
from it at the chip's request for a smaller block. Its store is two
single-port 256x64 SRAMs, so the block carries three macros of
235,849.6 um\ :sup:`2` in place of five of 434,555.0 um\ :sup:`2`. Releases
1.x and 2.0 keep the store of the statement of work. Its rule that each bin is
read before its slot is rewritten still holds, because a word is read by its
even bin and rewritten by the odd bin that follows.

Store words
-----------

Each channel's store is one SRAM behind the wrapper ``sram_1p_256x64``,
``u_store.u_store_x`` for channel X and ``u_store.u_store_y`` for channel Y.
Word *m*, at address ``bin[8:1]``, holds two bins of the last processed
sweep, as the following table shows.

=========== ==============================================
Bits        Content
=========== ==============================================
[63:32]     bin *2m+1* (odd), ``{i, q}``
[31:0]      bin *2m* (even), ``{i, q}``
=========== ==============================================

The wrapper holds the bit mask at all ones, so that every write replaces both
halves of a word, and ties the BIST port inactive. ``A_MEN`` is the E0 valid
flag, ``A_WEN`` is ``bin[0]`` of the E0 register and ``A_REN`` its inverse,
so an even bin reads and an odd bin writes.

The following table gives the store's stages where they differ from the
grade's (section "150 MHz grade", subsection "Pipeline").

====== ============= ===========================================================
Edge   Unit          Work in the derivative
====== ============= ===========================================================
E1     pdm_store     read of word ``bin[8:1]`` for an even bin, write of that
                     word with both bins of the pair for an odd bin (SRAM
                     captures address, data and enables)
E2     pdm_store     both halves of an even bin's word registered at the SRAM
                     pins
E3     pdm_store     half select, Booth digits of ``c`` and ``d``, one operand
                     copy for each product
====== ============= ===========================================================

Store schedule
--------------

Every store access is issued from E0 and made on the bin's E1 edge. An even
bin (``bin[0]`` = 0) reads word ``bin[8:1]``. The odd bin after it writes
that word with its own value in the high half and the even bin's value in the
low half. The even value comes from ``e1_data_q``, the E1 register, whose
clock gate opens only for processed bins. The processed bins of a sweep are
consecutive from bin 0, because the input unit drops every beat that arrives
out of sync or past bin 511. The processed bin before an odd bin is therefore
always its even bin, and ``e1_data_q`` still holds that bin while the odd bin
is at E0, however long the gap between them.

Both halves of a read are registered at the SRAM pins on the even bin's E2
edge, in ``prior_pair_x_q`` and ``prior_pair_y_q`` (64 flops each). Each
register has a clock gate of its own, enabled by
``capture_pair = e1_valid && !e1_odd``, so it loads only the output of the
read made on the edge before. E1 keeps only the parity of the bin
(``e1_odd_q``), which is all that the capture and the half select read. On the even bin's E3 edge the low half goes to
the Booth recoding. The high half
waits in the register until the odd bin's E3 edge, where the half select
``e2_odd_q`` (``bin[0]`` at E2) takes it instead.

The following table gives the schedule in streaming, with a bin accepted on
every edge from bin 0 on. Each entry is loaded or sampled on the edge of its
row.

====== ========= ============================ ============= ===========================
Edge   Accepted  SRAM access                  Pair captured Prior value taken at E3
====== ========= ============================ ============= ===========================
0      bin 0
1      bin 1     read word 0
2      bin 2     write word 0 (bins 1 and 0)  word 0
3      bin 3     read word 1                                bin 0, low half of word 0
4      bin 4     write word 1 (bins 3 and 2)  word 1        bin 1, high half of word 0
5      bin 5     read word 2                                bin 2, low half of word 1
6                write word 2 (bins 5 and 4)  word 2        bin 3, high half of word 1
====== ========= ============================ ============= ===========================

On edge 4 the E3 registers sample the held high half of word 0 just as the
pair register loads word 1, which is the closest that the two come. The next
table gives the same bins with input stalls, a gap of two cycles between bins
0 and 1 and one of a cycle between bins 1 and 2. Nothing after E0 stalls, so
gaps between accepted bins are the only stalls that the store sees.

====== ========= ============================ ============= ===========================
Edge   Accepted  SRAM access                  Pair captured Prior value taken at E3
====== ========= ============================ ============= ===========================
0      bin 0
1                read word 0
2                                             word 0
3      bin 1                                                bin 0, low half of word 0
4                write word 0 (bins 1 and 0)
5      bin 2
6      bin 3     read word 1                                bin 1, high half of word 0
7                write word 1 (bins 3 and 2)  word 1
8                                                           bin 2, low half of word 1
9                                                           bin 3, high half of word 1
====== ========= ============================ ============= ===========================

In general, let an even bin *2m* be accepted on edge *a*, its odd bin on edge
*b* and the next even bin of any sweep on edge *c*, with *a* < *b* < *c*. The
following table gives the edges of the pair's events.

=============================================== ==========
Event                                           Edge
=============================================== ==========
read of word *m*                                *a* + 1
both halves captured                            *a* + 2
low half taken at E3 by bin *2m*                *a* + 3
write of word *m*                               *b* + 1
high half taken at E3 by bin *2m+1*             *b* + 3
next capture of a pair                          *c* + 2
=============================================== ==========

Since *b* > *a*, a word is always rewritten on a later edge than it was
read. Since *c* > *b*, the next capture comes on the odd bin's E3 edge at the
earliest, so the held half is never overwritten before its use, whatever the
stall pattern. At most one bin is accepted on an edge and each bin makes one
access, so the port makes at most one access on an edge.

Compared with the grade, the four 32-bit capture registers, one for each
SRAM, become two of 64 bits, one for each channel, with the same 128 flops.
The bank bit ``e2_bank_q`` becomes the half bit ``e2_odd_q``, and the half
select takes the place of the bank mux ahead of the same Booth recoding. The
write address and data come from E0 and E1 registers instead of E1 registers
alone. E3 and everything after it are release 2.0's, the phase store
included.

Sweep kinds and malformed sweeps
--------------------------------

The rules of the sections "Sweep kinds" and "Malformed sweeps" hold
unchanged. The following table gives what each case does to the store.

=========================== ============================================== =====================
Case                        Store                                          Next sweep
=========================== ============================================== =====================
cut at an even bin *2m*     Word *m* is read and never written by the      reference
                            cut sweep. Words *m* to 255 keep older
                            contents.
cut at an odd bin *2m+1*    Word *m* is written in full. Words *m* + 1 to  reference
                            255 keep older contents.
two start flags in a row    The one-bin sweep reads word 0 and writes      reference
                            nothing. The next sweep's bin 0 reads word 0
                            on a later edge.
beat past bin 511           Dropped, with no access. The core goes out     reference
                            of sync.
clear                       No access. A clear acts on the running         restart, unless a
                            phases only.                                   reference sweep is
                                                                           due
core reset                  The valid flops are cleared, so no access or   reference
                            capture follows. The words keep whatever
                            they hold.
=========================== ============================================== =====================

A reference sweep reads its words like any other sweep but emits nothing, so
what it reads is never used. With two start flags in a row, the one-bin
sweep's read feeds a segment that the second flag cuts, which emits no word,
and the second sweep is a reference sweep. Unlike the two-port store, no read
meets a write on one edge in this case.

A restart or normal sweep starts only at the end of a sweep, with bin 511
taken, so the sweep before it was complete, 512 processed bins in a row from
bin 0. Its odd bins wrote words 0 to 255, each with both halves of that
sweep. Every word that a restart or normal sweep reads was therefore written
in full by the sweep just before it. After a cut, an overlong sweep or a core
reset, the reference sweep that follows rewrites every word in full before
any restart or normal sweep can read one, or is cut itself and followed by
another reference sweep.

Outline
-------

The outline follows the rule of section 8, applied to the
synthesized netlist of the derivative's frozen RTL. The standard-cell area
without the synthesis buffers and the macro area are taken at 54% of the core
less the keep-out, the height is solved for a 1.5:1 die and rounded to whole
rows, and the flow's outline script writes the result into
``pdm150sp/outline.mk``. The following table gives the derivation.

=============================================== ====================================
Figure                                          Value
=============================================== ====================================
standard cells, synthesis buffers left out      444,590.3 um\ :sup:`2`
synthesis buffers, left out                     108,813.2 um\ :sup:`2`
three SRAMs (2 x 93,180.5 + 49,488.6)           235,849.6 um\ :sup:`2`
needed core less keep-out, at 54%               1,260,074 um\ :sup:`2`
height solved from it                           946.13 um (244.30 rows in the core)
die, 244 whole rows                             1,417.50 x 945.00 um
die area                                        1,339,537.5 um\ :sup:`2`
core (margins 10.08 um and 11.34 um)            1,397.28 x 922.32 um
keep-out side, *H*/5                            189.00 um, from (1,228.50, 756.00)
keep-out inside the core                        31,776.3 um\ :sup:`2`
utilization at the outline                      54.13%
=============================================== ====================================

The die is 23% smaller than release 2.0's 1,740,862.9 um\ :sup:`2` and
within the limit of 1,480,000 um\ :sup:`2` that is set for release 3.0.

Floorplan
---------

The following table gives the macros as ``pdm150sp/scripts/macro_place.tcl``
places them, with lower-left corners in um from the die's south-west corner.

============ ==================================== ====== ================= =========
SRAM         Instance                             Orient Lower left (um)   Pins face
============ ==================================== ====== ================= =========
store X      ``u_store.u_store_x.u_macro``        R0     (60.00, 812.70)   south
store Y      ``u_store.u_store_y.u_macro``        MX     (60.00, 11.34)    north
phase store  ``u_unwrap.u_phase_store.u_macro``   MX     (989.28, 11.34)   north
============ ==================================== ====== ================= =========

The two store SRAMs lie along the north and south edges of the west part of
the block, 60 um from the west edge like the grade's column, with their pins
facing each other across the area between them (y = 130.12 to 812.70 um). Y
sits on the core's south edge, and X as near the north edge as the row grid
allows, 2.18 um short of it, so that no sliver of row is left outside either
SRAM. The macro positions are chosen for the following order of the logic,
which the trial placement confirmed (run record 035). The input registers sit at the west end of the area between the SRAMs,
near the ``in_*`` pins. Each channel's store logic and multipliers sit under
its own SRAM's pins, channel X in the north half and channel Y in the south
half, and the accumulator between the two channels. Normalization, the CORDIC
and the unwrapper run east from there. The phase store lies in the south-east
corner with its pins facing north, 1.44 um inside the core's east edge,
because ``place_macro`` may move a macro by up to a track pitch to put its
pins on the tracks. The unwrapper and the output buffer sit above it, next to
the ``out_*`` pins on the east edge, which lie above the phase store and well
below the keep-out. The register port, scan, clock and reset pins are on the
south edge between the Y SRAM and the phase store. The X SRAM ends at
x = 844.48 um, far west of the keep-out.

The power grid is release 2.0's. Metal1 rails rise to vertical TopMetal1
straps 4 um wide at a pitch of 75.6 um, and Metal5 straps over the SRAMs join
their Metal4 supply pins to TopMetal1 in a macro grid. The grid script takes
the macro masters from ``SRAM_MASTERS``, which the derivative sets to its two
masters.

Pins
----

The signal pins are not placed by the pin placer. The grade's pin script
places each pin at its position in ``pdm150sp/pins.txt``, a table that
``pdm150sp/scripts/pin_table.py`` writes from the outline and the grade's pin
set. Each edge has a span, and the pins of an edge are spread evenly over it
on the routing tracks, in a fixed order. The west span runs between the halos
of the two store SRAMs with about 20 um of clearance, and the east span for
140 um from 30 um above the phase store. The south span lies between the
halos of the Y SRAM and the phase store and holds 93 pins, and its clearance
is cut to 5 um to leave it about 115 um long. The following table gives the
pins by group, with positions of pin centres along the edge.

====== ==================================== ====== ========== ========== ========
Edge   Pins                                 Layer  From (um)  To (um)    Pitch
====== ==================================== ====== ========== ========== ========
west   ``in_data[31:0]`` (channel Y)        Metal3 167.58     454.02     9.24 um
west   ``in_ready``, ``in_sweep_start``,    Metal3 463.26     481.74     9.24 um
       ``in_valid``
west   ``in_data[63:32]`` (channel X)       Metal3 490.98     777.42     9.24 um
east   ``out_data[31:0]``                   Metal3 161.70     226.80     2.10 um
east   ``out_ready``, ``out_valid``         Metal3 228.90     231.00     2.10 um
east   ``out_data[63:32]``                  Metal3 233.10     298.20     2.10 um
south  ``scan_in[7:0]``, ``scan_out[7:0]``, Metal2 872.64     888.96     0.96 um
       ``scan_mode``, ``scan_en``
south  ``rst_core_n``, ``clk_core``,        Metal2 889.92     892.80     0.96 um
       ``clk_cfg``, ``rst_cfg_n``
south  ``cfg_req``, ``cfg_we``,             Metal2 893.76     960.96     0.96 um
       ``cfg_ack``, ``cfg_addr[3:0]``,
       ``cfg_wdata[31:0]``,
       ``cfg_rdata[31:0]``
====== ==================================== ====== ========== ========== ========

Buses are in bit order, and the pins of a row are in the order listed. The
low half of ``in_data`` carries channel Y and faces the Y SRAM in the south,
and the high half carries channel X in the north. Each pin is 0.20 um wide
along the edge and 0.72 um deep. The north edge has no pin.

SRAM clock offsets and budget
-----------------------------

The derivative keeps the grade's SRAM clock advance of 0.6 ns
(``SRAM_CLOCK_ADVANCE``) and its balance to the 80th percentile of the
branches (``BALANCE_QUANTILE``), because its flow configuration includes the
grade's. The single-port master's input setup and hold are close to the
two-port master's. The following table gives its Liberty ranges at the slow
corner, over the slews and loads of the tables, and the register that drives
each pin.

=========== ==================== ==================== ======================================
SRAM pin    Setup (slow)         Hold (slow)          Driven from
=========== ==================== ==================== ======================================
A_ADDR      -1.27 to -0.07 ns    0.17 to 1.38 ns      E0 bin register, ``bin[8:1]``
A_DIN       -1.10 to -0.31 ns    0.41 to 1.22 ns      E0 data register (odd half) and
                                                      ``e1_data_q`` (even half)
A_MEN       -0.21 to +0.97 ns    -0.16 to +0.91 ns    E0 valid flag
A_WEN       -0.22 to +0.97 ns    -0.17 to +0.91 ns    E0 ``bin[0]``
A_REN       -0.61 to +0.65 ns    -0.12 to +0.94 ns    E0 ``bin[0]``, inverted
A_DOUT      5.04 to 5.46 ns      1.85 ns (fast,       into ``prior_pair_x_q`` and
            (clock to output)    earliest)            ``prior_pair_y_q``
=========== ==================== ==================== ======================================

The clock-to-output is 5.15 to 5.46 ns rising and 5.04 to 5.32 ns falling,
0.10 to 0.11 ns less than the two-port master's at every slew and load, so the
read into the pair registers gains a little over the grade's read into its
capture registers.

Every SRAM input is launched by a register clocked 0.6 ns after the SRAM, so
its setup has the period less the advance. With the 0.22 ns of uncertainty
and the worst setup of the table, and before derates, that leaves 4.88 ns
from the launching clock to ``A_MEN`` and ``A_WEN``, 5.20 ns to ``A_REN``,
5.92 ns to the address and 6.16 ns to the write data. What is new is that the
write data and the enables come from the E0 registers of the input unit, near
the west edge, and from ``e1_data_q``, where the grade drove its write port
from E1 registers alone. These paths lose the 0.6 ns on
setup like every SRAM input and gain it on hold. The read data's earliest
output at the fast corner (1.85 ns) is far above the offset, so the pair
registers need no hold delay. The phase store is clocked and budgeted as in
the grade. In run 69 the store SRAMs were clocked 0.566 and 0.569 ns and the
phase store 0.577 ns ahead of the mean register arrival at the slow corner,
the reads kept +0.796 ns of setup and the inputs +3.705 ns, and the input
hold was +0.053 ns at the fast corner on the X store SRAM's write data
(+0.034 ns on revision 0.1.4), as run record 036 gives.

Timing at placement
-------------------

Routing starts only when every logic class is at least +0.3 ns at placement
on revision 0.1.4, the loss between placement and sign-off that section
"150 MHz grade" takes from release 1.3. The SRAM read classes are judged
after the clock tree, with the advance in. Besides the grade's classes, three
paths are new: the SRAM read into the pair registers, the half select into the
E3 Booth recoding, and the E0 and E1 registers into the SRAM's address,
enables and write data. A long path is fixed at its cause within the existing
stages.

Constraints and sign-off settings
---------------------------------

The derivative uses the grade's constraint set in ``pdm150/constraints``
unchanged, because it names no macro. The project's checks take the
derivative's SRAM masters and instance names from its make file.

The sign-off settings that depend on the outline or the macros, the
``[[macro]]`` list and the ``[power]`` sources, are kept apart from the
common file ``signoff/pdm.common.toml``, since included files add up and
cannot override one another. Releases 1.3, 1.4 and 2.0 include
``signoff/pdm.floorplan.toml``, which holds the two-port macro list and the
sources of their 1,615.95 x 1,077.30 um outline. Release 3.0 includes
``signoff/pdm150sp.floorplan.toml``, with its own macro list and sources
generated from its own routed database by the project's power-source script.
The common file keeps the scan, structure and crossing settings that every
layout shares. With the move, the merged settings of ``signoff/pdm.toml``,
``eco/pdm_metal.toml``, ``signoff/pdm150.toml`` and ``eco/rehearsal.toml``
(``scripts/merged_settings.py``) compared equal to those before it.
