===========================================
Avocet-PDM interface specification
===========================================

.. sectnum::

Ports
=====

The block has two streams on ``clk_core``, a register port on ``clk_cfg`` and
the scan ports. The ports are listed in the following table.

================ ===== ====== ====== =========================================
Port             Dir   Width  Edge   Function
================ ===== ====== ====== =========================================
clk_core         in    1      south  135 MHz functional clock
rst_core_n       in    1      south  reset of the ``clk_core`` domain, low
clk_cfg          in    1      south  50 MHz register-port clock, scan clock
rst_cfg_n        in    1      south  reset of the ``clk_cfg`` domain, low
in_valid         in    1      west   input beat valid
in_ready         out   1      west   input beat accepted when high with valid
in_data          in    64     west   bin pair, section 2.1 of the plan
in_sweep_start   in    1      west   high with bin 0 of a sweep
out_valid        out   1      east   output word valid
out_ready        in    1      east   output word taken when high with valid
out_data         out   64     east   output word, section 2.9 of the plan
cfg_req          in    1      south  register access request
cfg_we           in    1      south  high for a write
cfg_addr         in    4      south  word address
cfg_wdata        in    32     south  write data
cfg_rdata        out   32     south  read data, valid with ``cfg_ack``
cfg_ack          out   1      south  one-cycle acknowledge
scan_mode        in    1      south  test mode, clock mux and reset bypass
scan_en          in    1      south  scan shift enable, clock-gate test enable
scan_in          in    8      south  scan chain inputs
scan_out         out   8      south  scan chain outputs
================ ===== ====== ====== =========================================

Streams
=======

A beat moves on a rising ``clk_core`` edge where valid and ready are both high.
While valid is high and ready is low, the sender keeps valid, data and
``in_sweep_start`` unchanged. The block keeps to the same rule on its output:
once ``out_valid`` is high it stays high, with ``out_data`` unchanged, until
the word is taken.

``in_ready`` and ``out_valid`` are register outputs. ``in_ready`` may be high
while ``in_valid`` is low, and the block never waits for ``in_valid`` before
raising ``in_ready``. ``out_valid`` does not wait for ``out_ready``.

``out_data`` holds the last word taken while ``out_valid`` is low, and is zero
from the assertion of ``rst_core_n``.

Input stream
------------

``in_ready`` is low while the core is in reset, until the core has received
its settings after the reset, and whenever no credit is free (section 4.1 of
the plan). A beat offered in the first cycle after ``rst_core_n`` rises waits
until ``in_ready`` rises. ``in_ready`` rises within 5 ``clk_cfg`` cycles and 5
``clk_core`` cycles after the later of the two resets ends. Beats before the
first start flag after a reset are accepted and dropped.

Output stream
-------------

``out_valid`` is low while the core is in reset. When ``out_ready`` stays low,
at most 8 words wait in the block or are on their way to the output. ``in_ready``
falls on the edge that accepts the first bin of the eighth segment that has
not yet left, and no word is lost. That segment cannot finish before a word
leaves, so at most 7 finished words wait, one in the output register and six
in the output FIFO.

Register port
=============

Handshake
---------

An access is a request held until its acknowledge. The requester raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and keeps all four
unchanged until the ``clk_cfg`` edge on which ``cfg_req`` and ``cfg_ack`` are
both high. The access completes on that edge: a write takes effect there, and
a read's ``cfg_rdata`` is valid while ``cfg_ack`` is high. ``cfg_ack`` is high
for one cycle. It rises on the edge after the block first sees ``cfg_req``,
so an access takes two cycles. A read returns the register as it stood just
before the edge on which ``cfg_ack`` rises. The requester may keep ``cfg_req``
high for the next access, which then completes two cycles later. ``cfg_ack``
and ``cfg_rdata`` are register outputs. ``cfg_rdata`` is zero while
``cfg_ack`` is low.

While the ``clk_cfg`` domain is in reset ``cfg_ack`` stays low, and a request
waits. A request that is high in the first cycle after ``rst_cfg_n`` rises is
acknowledged on the third rising ``clk_cfg`` edge after ``rst_cfg_n`` rises,
because the synchronizer releases the domain on the second.

Register map
------------

All registers are 32 bits wide, and bits not listed read as zero and ignore
writes. An address not listed reads as zero and ignores writes, with a normal
acknowledge.

======= ============ ====== ========= ===============================================
Address Name         Access Reset     Fields
======= ============ ====== ========= ===============================================
0x0     SEGMENT      rw     0x2       [1:0] segment length code
0x1     SHIFT        rw     0x0       [2:0] shift of channel X, [6:4] shift of
                                      channel Y
0x2     THRESHOLD    rw     0x0       [22:0] fade threshold, in the amplitude code
0x3     COMMAND      w      0x0       [0] apply, [1] clear; reads as zero
0x4     STATUS       r      0x0       [0] transfer in progress, [1] transfer
                                      pending, [2] clear pending
0x5     SWEEPS       r      0x0       [15:0] sweeps started, [31:16] malformed
                                      sweeps, both modulo 2^16
0x6     ID           r      see below [31:16] block code, [15:8] base-layer release,
                                      [7:0] metal revision
======= ============ ====== ========= ===============================================

The segment length codes are the following.

====== ===================================================
Code   Segment length
====== ===================================================
0      4 bins, 128 segments
1      8 bins, 64 segments
2      16 bins, 32 segments
3      reserved; reads back as 3 and acts as 16 bins
====== ===================================================

SEGMENT, SHIFT and THRESHOLD read back what was written, not what the core
uses. A write to COMMAND with bit 0 set copies SEGMENT, SHIFT and THRESHOLD
into the applied set. A write with bit 1 set sets the clear pending flag. Both
bits may be set in one write.

STATUS bit 0 is high from the loading of a snapshot to the fall of the
acknowledge. Bit 1 is high while an apply or a core request waits for a
transfer. Bit 2 is high while a clear waits for a transfer.

SWEEPS is the core's status, received by the status crossing. It counts every
accepted start flag, and every malformed sweep (one cut by a start flag before
its bin 511, or followed by a beat past bin 511). Both counts are cleared by a
core reset.

Identification
--------------

ID is a constant that tells the block and its layout revision apart. It has
no storage, so it reads the same value in every state in which the port
answers: in traffic, during a core reset, in scan mode with ``scan_en`` low,
and in the first access after either reset ends, a request that waited
through a port reset included. A write to it is ignored with a normal
acknowledge, and no register changes. Release 1.3 has no ID register and reads
zero at 0x6, as at every address not listed, so a read of zero there marks
release 1.3 and a non-zero read a later revision.

The fields of ID are the following.

======= ============== ============ ===================================================
Bits    Field          Release 1.5  Meaning
======= ============== ============ ===================================================
[31:16] block code     0x000A       this demodulator block
[15:8]  base release   0x13         release of the base layers, major in [15:12] and
                                    minor in [11:8] (1.3)
[7:0]   metal revision 0x02         count of metal-only revisions on those base layers
======= ============== ============ ===================================================

Release 1.5 therefore reads 0x000A1302 at 0x6. Addresses 0x7 to 0xF still read
zero and ignore writes. Release 2.1 has the ID in its RTL, with the value of
section 6.1, and release 3.0 with that of section 7.1.

Settings take effect
--------------------

Applied settings reach the core by a transfer (section 7.3 of the plan) and
are used from the first start flag that the core accepts after the transfer
has completed on its side. A transfer takes about 3 ``clk_cfg`` cycles and 3
``clk_core`` cycles. A start flag accepted at least 16 ``clk_cfg`` cycles after
the edge on which the apply write's ``cfg_ack`` rises uses the new settings. A
start flag accepted before the edge on which that write completes uses the old
ones. In between either set may apply, but every bin and segment of one sweep
uses one set.

The settings in effect after a core reset are the applied set at the time of
the core's request. Settings written but not applied are never used by the
core.

A clear makes the first sweep that starts after it has reached the core a
restart sweep: every segment's running phase starts again from 0.

Requests that meet
==================

Requests can meet on a register, on the configuration and status transfers,
on the streams and at the resets. The tables below give the outcome of each
such case, or state that the order is free, together with the run of the
testbench that shows it (``+test=NAME``, section "Runs" of the Avocet-PDM
verification document).

Register port and transfers
---------------------------

The following table covers accesses that meet each other or a transfer.

=============================== ================================================== ======================
Case                            Outcome                                            Shown by
=============================== ================================================== ======================
two writes to one register      The last write is kept, also when both fall in     ``test=registers``
                                one transfer. Neither reaches the core before an
                                apply copies the register.
setting write in a transfer     The snapshot being sent is unchanged. The write    ``test=registers``
                                changes only the register.
apply during a transfer         Sent by the next transfer, which starts once the   ``test=concurrency``
                                acknowledge has fallen. This holds also for an
                                apply that completes on the edge that starts a
                                transfer. Applies that complete before the next
                                transfer starts send only the last applied set.
                                Section 3.4 holds for each apply.
apply and clear in one write    One transfer carries both. The first sweep that    ``test=landing``   
                                uses the new set restarts its phases, whatever
                                the offset of its start flag from the transfer.
apply and clear, two writes     Each takes effect at the first start flag after    ``test=landing``
                                it has reached the core, and the order is free.
two clears, one start flag      One restart, and the order is free.                ``test=registers``
clear arriving inside a sweep   The running sweep is unchanged. The next sweep     ``test=registers``
                                to start is a restart sweep.
transfer at a start flag        The sweep uses the old set or the new one, whole,  ``test=landing``
                                within the window of section 3.4.
STATUS read during an apply     Bit 1 is set from the acknowledge of the apply     ``test=concurrency``,
                                until its transfer starts, and bit 0 from then     ``test=registers``
                                until the acknowledge of the transfer has fallen,
                                so STATUS never reads zero in between. Both bits
                                are set while an apply waits behind another
                                transfer.
STATUS read after an apply      STATUS reads zero within 18 ``clk_cfg`` cycles of  ``test=concurrency``
                                the acknowledge of the last apply or clear. Once
                                it has read zero, every set and clear written
                                before has reached the core, and the next start
                                flag uses them. For an apply or clear acknowledged
                                before ``in_ready`` rises after a core reset, the
                                18 cycles count from that rise.
SWEEPS read as sweeps start     While the core runs, both counts are as the core   ``test=concurrency``
                                held them on one edge, never a mix of two, and at
                                most 13 ``clk_cfg`` cycles old, counted from the
                                ``clk_core`` edge that accepts the beat that
                                changes them.
=============================== ================================================== ======================

Streams
-------

The following table covers the streams, the credits and the output buffer.

=============================== ================================================== ======================
Case                            Outcome                                            Shown by
=============================== ================================================== ======================
``out_ready`` low at a start    The words of the ending sweep wait in order, and   ``test=concurrency``
                                the new sweep starts while a credit is free. Its
                                first word follows the last word of the previous
                                sweep, and no word is lost.
start flag, buffer full         ``in_ready`` is low and the start flag waits, even ``test=concurrency``
                                when its sweep needs no credit (a reference sweep
                                that cuts a segment). ``in_ready`` rises on the
                                edge after the one on which the next word is
                                taken.
output buffer full              ``in_ready`` falls when no credit is free, and the ``test=concurrency``,
                                further bins of the segment that took the last     ``test=stalls``
                                credit wait. No word is lost or reordered.
credit returned and taken       When a credit is returned on the edge that takes   ``test=stalls``,
                                another, ``in_ready`` follows the count after the  ``test=workload``
                                edge, with the return included, and stays high.
start flag cutting a segment    The cut segment emits no word, and its credit is   ``test=malformed``
                                returned on the edge that accepts the start flag.
two start flags in a row        The first sweep has one bin and the second is a    ``test=malformed``
                                reference sweep. The store read of the second
                                sweep's bin 0 meets the write of the first
                                sweep's bin 0 and is discarded. Both count as
                                sweeps, the first as malformed.
=============================== ================================================== ======================

Resets and scan
---------------

The following table covers accesses and beats that meet a reset, and the
register port in scan mode.

=============================== ================================================== ======================
Case                            Outcome                                            Shown by
=============================== ================================================== ======================
access during a core reset      Completes as usual. STATUS reads 0x1 from the      ``test=concurrency``,
                                sixth ``clk_cfg`` edge of the reset, because the   ``test=core_reset``
                                core's request for its settings stays in transfer
                                until the core has left reset (0x3 with an apply
                                and 0x7 with an apply and a clear waiting). SWEEPS
                                returns a pair that the core held before the
                                reset, until the first status transfer after the
                                reset, at most 5 ``clk_cfg`` cycles after
                                ``rst_core_n`` rises.
apply or clear in a core reset  Sent after the core has received the applied set   ``test=concurrency``
                                of its request. The new set is in use from the
                                first emitting sweep, which restarts in any case.
beat during a core reset        Waits, also in the first cycle after the reset.    ``test=core_reset``
                                ``in_ready`` is low until the settings have been
                                received.
words waiting at a core reset   Lost. ``out_valid`` falls at the assertion.        ``test=core_reset``
``rst_core_n`` in a transfer    The core may load the same snapshot again after    ``test=core_reset``
                                its reset, which has no further effect.
access during a port reset      Waits without an acknowledge, also in the first    ``test=cfg_reset``,
                                cycle after the reset, and completes once the      ``test=core_reset``
                                domain has left reset, against the reset values.
``rst_cfg_n`` in a transfer     The core loads the whole snapshot or none of it.   ``test=cfg_reset``
                                The registers return to their reset values. The
                                core keeps its settings. SWEEPS reads zero until
                                the first status transfer that starts after the
                                release loads a pair taken after it, at most 11
                                ``clk_cfg`` cycles after ``rst_cfg_n`` rises.
``rst_cfg_n`` as settings wait  When the core is waiting for its settings, it      ``test=cfg_reset``
                                receives the snapshot then in flight, or else the
                                reset set once the register port has left reset.
both resets together            Both domains start again, and the core receives    ``test=cfg_reset``
                                the reset set.
access in scan mode             With ``scan_en`` low, as in functional mode, with  ``test=core_reset``
                                the core also on ``clk_cfg``. The reset ports act
                                at once, so a request is acknowledged from the
                                first edge after the release. The bounds in
                                ``clk_cfg`` cycles of sections 3.4 and 4.1, and
                                the rule for SWEEPS in the row "``rst_cfg_n`` in
                                a transfer", hold only in functional mode.
read of ID                      Returns the release's ID in every state in which   ``test=registers``,
                                the port answers: in traffic, during a             ``test=core_reset``,
                                core reset, in scan mode with ``scan_en`` low,     ``test=cfg_reset``,
                                and in the first access after either reset ends.   ``test=concurrency``
                                Release 1.3 returns zero.
write to ID                     Ignored, with a normal acknowledge, and no         ``test=registers``
                                register changes. A read of ID that follows, also
                                one held from the write, returns the ID.
access with ``scan_en`` high    Not allowed. The shift passes through every        not run
                                register, so their contents and ``cfg_rdata`` are
                                not defined.
=============================== ================================================== ======================

Scan
====

In scan shift ``scan_mode`` and ``scan_en`` are high, every register runs on
``clk_cfg`` through the test clock mux, and both reset synchronizers pass
their ports straight through. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``. ``scan_mode`` may change only while both resets are low. In
functional mode ``scan_mode`` and ``scan_en`` are low, and ``scan_out`` is not
defined.

150 MHz grade
=============

Release 2.1 runs ``clk_core`` at 150 MHz (6.666 ns) and drops into the place
of release 1.5, with the same outline, keep-out, pins, TopMetal1 straps and
register port. ``clk_cfg`` stays at 50 MHz and scan shift at 25 MHz. Every
rule of this document that is stated in cycles holds for the grade unchanged:
the ports and stream rules, the latency of 21 cycles from a segment's last bin
to its word, the 8 credits and the output FIFO, the register map, the window
in which settings take effect, and every case of the tables of section 4. The
grade differs from release 1.5 only in its clock period, its ID value and the
reset lengths in time that follow from the period.

ID value
--------

The ID register of section 3.3 is part of the grade's RTL rather than made in
metal. Its fields are the following.

======= ============== ============ ===================================================
Bits    Field          Release 2.1  Meaning
======= ============== ============ ===================================================
[31:16] block code     0x000A       this demodulator block
[15:8]  base release   0x21         release of the base layers (2.1)
[7:0]   metal revision 0x00         no metal-only revision on those base layers yet
======= ============== ============ ===================================================

A read of 0x6 therefore returns 0x000A2100. Software tells the grade from
release 1.5 by the base release field.

Minimum reset lengths
---------------------

Both resets keep their minimum lengths in cycles of their own clock. The
following table gives those lengths in time at the grade's clocks.

=========== ======================== ========== ==============================
Reset       Minimum length           Time       Cycles of the other clock
=========== ======================== ========== ==============================
rst_core_n  20 ``clk_core`` cycles   133.3 ns   over 6 ``clk_cfg`` cycles
rst_cfg_n   4 ``clk_cfg`` cycles     80.0 ns    over 12 ``clk_core`` cycles
=========== ======================== ========== ==============================

In scan mode ``rst_core_n`` also holds at least five rising ``clk_cfg`` edges.

At 135 MHz the core reset lasted 148.1 ns and covered over seven ``clk_cfg``
cycles. The grade's covers only six, which is enough, as the next section
shows.

Core reset length
-----------------

A core reset does not have to outlast the ``clk_cfg`` side of both handshakes,
only that side's answers to the reset itself. At the assertion the core side
drops ``snap_ack`` and ``status_req`` and raises ``need`` at once. The
``clk_cfg`` side sees each change through its two-stage synchronizer and acts
on it with one register. Because the first edge may miss the change, its last
answer comes on the third rising ``clk_cfg`` edge after the assertion, at most
60 ns after it. Two of these answers belong to requests from before the
reset. The ``clk_cfg`` side drops ``snap_req`` if it saw the acknowledge just
before the reset, and it may load SWEEPS once more and raise ``status_ack`` for
one cycle if the reset cut a status request that it had begun to see.

After the reset the core side starts both handshakes again from its reset
state, and it cannot tell these answers from answers to a new request. Each of
them must therefore have passed the core side's synchronizer before the core
acts, which takes three ``clk_core`` edges after the ``clk_cfg`` edge (20.0 ns
at 6.666 ns). The core acts first on the third ``clk_core`` edge after
``rst_core_n`` rises, because the reset synchronizer releases the domain on the
second. A reset of N cycles of period T places that edge more than (N + 2)T
after the assertion, so the requirement is (N + 2)T > 60 ns + 3T, or
N > 60 ns / T + 1. This gives 11 cycles at 6.666 ns and 10 cycles at 7.407 ns.
With 20 cycles at 6.666 ns the core first acts more than 146.7 ns after the
assertion, at least 66.7 ns after the last answer has crossed. The grade therefore
keeps the minimum of 20 cycles and the crossing of release 1.4.

If the core acted before an answer had crossed, one of the following would
happen:

- The core would still see the snapshot request that the ``clk_cfg`` side has
  dropped, load the same snapshot and raise ``snap_ack``. The ``clk_cfg`` side
  could take that acknowledge for the transfer that ``need`` starts next and
  drop its request before the core has loaded it. That transfer, with any
  apply or clear in it, would be lost, and its snapshot would no longer be
  held while the core loads it.
- The core would start a status transfer before the last ``status_ack``
  arrives, and reload its status holding register while the ``clk_cfg`` side
  may still be loading SWEEPS from it. SWEEPS could then read a mix of two
  count pairs, and the late acknowledge would end the new transfer before the
  ``clk_cfg`` side has loaded it.

Requests and acknowledges that are still in flight when the reset ends need
no time of their own. A snapshot request that is still high was never
acknowledged, so its snapshot is still held, and the core loads it on its
first edge, a second time at most, which has no further effect. The request
that ``need`` starts may rise at any time during the reset or after it, and
the core loads it in the same way. A ``status_ack`` that is still high from
before the reset holds back the core's first status transfer until it falls,
as in normal operation. The ``clk_cfg`` side is therefore not always idle when
a reset ends, and it does not need to be.

In scan mode both sides run on ``clk_cfg`` and the core's reset port acts at
once, so the same count asks for five rising ``clk_cfg`` edges inside the core
reset. A reset of 133.3 ns holds at least six. test=core_reset and
test=cfg_reset run the resets of section 4.3 at the minimum lengths with
``clk_core`` at 6.666 ns.

Single-port derivative
======================

Release 3.0 is a smaller block with the ports, streams and register port of
release 2.1. ``clk_core`` runs at 150 MHz (6.666 ns), ``clk_cfg`` at 50 MHz
and scan shift at 25 MHz. Every rule of this document holds for it unchanged:
the ports and stream rules, the latency of 21 cycles from a segment's last bin
to its word, the 8 credits and the output FIFO, the register map and its
timing, the window in which settings take effect, the reset lengths of section
6.2, and every case of the tables of section 4. It differs from release 2.1 at
its ports only in its ID value. Its outline, pins and straps are its own
(Avocet-PDM integration notes, section "Release 3.0, the single-port
derivative"), so it is not a drop-in for release 2.1.

Its prior-sweep store departs from the statement of work, which specifies
four two-port 256x32 SRAMs and five macros in the block. At the chip's request
for a smaller block, each channel's store is one single-port 256x64 SRAM that
holds a pair of bins in a word (section "Single-port derivative" of the
plan). Releases 1.x and 2.x keep the store of the statement of work.
The store shows at no port. In the case "two start flags in a row" of section
4.2 the one-bin sweep writes nothing, so the read of the next sweep's bin 0
meets no write. That read still belongs to a reference sweep and is not used,
and the outcome at the ports is the one that the table gives.

ID value
--------

The ID register of section 3.3 is part of the derivative's RTL. Its fields
are the following.

======= ============== ============ ===================================================
Bits    Field          Release 3.0  Meaning
======= ============== ============ ===================================================
[31:16] block code     0x000A       this demodulator block
[15:8]  base release   0x30         release of the base layers (3.0)
[7:0]   metal revision 0x00         no metal-only revision on those base layers yet
======= ============== ============ ===================================================

A read of 0x6 therefore returns 0x000A3000. Software tells the derivative
from release 2.1 by the base release field.
