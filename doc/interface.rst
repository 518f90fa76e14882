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
after a core reset.

Input stream
------------

``in_ready`` is low while the core is in reset, until the core has received
its settings after the reset, and whenever no credit is free (section 4.1 of
the plan). A beat offered in the first cycle after ``rst_core_n`` rises waits
until ``in_ready`` rises. Beats before the first start flag after a reset are
accepted and dropped.

Output stream
-------------

``out_valid`` is low while the core is in reset. When ``out_ready`` stays low,
at most 8 words wait in the block or are on their way to the output. ``in_ready``
falls on the edge that accepts the first bin of the eighth segment that has
not yet left, and no word is lost.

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
so an access takes two cycles. The requester may keep ``cfg_req`` high for the
next access, which then completes two cycles later. ``cfg_ack`` and
``cfg_rdata`` are register outputs. ``cfg_rdata`` is zero while ``cfg_ack`` is
low.

While the ``clk_cfg`` domain is in reset ``cfg_ack`` stays low, and a request
waits. A request that is high in the first cycle after ``rst_cfg_n`` rises is
acknowledged once the reset synchronizer has released the domain, two edges
later.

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

Settings take effect
--------------------

Applied settings reach the core by a transfer (section 7.3 of the plan) and
are used from the first start flag that the core accepts after the transfer
has completed on its side. A transfer takes about 3 ``clk_cfg`` cycles and 3
``clk_core`` cycles. A start flag accepted at least 16 ``clk_cfg`` cycles after
the acknowledge of the apply write uses the new settings. A start flag
accepted before that edge uses the old ones. In between either set may apply,
but every bin and segment of one sweep uses one set.

The settings in effect after a core reset are the applied set at the time of
the core's request. Settings written but not applied are never used by the
core.

A clear makes the first sweep that starts after it has reached the core a
restart sweep: every segment's running phase starts again from 0.

Requests that meet
==================

The following table gives the outcome wherever requests meet on one address
or resource.

=================================== =================================================
Case                                Outcome
=================================== =================================================
register write during a transfer    The snapshot being sent is unchanged. A write of
                                    SEGMENT, SHIFT or THRESHOLD changes only the
                                    registers. An apply or clear during a transfer is
                                    sent by the next transfer, which starts when the
                                    acknowledge has fallen.
apply and clear in one sweep        Both take effect at the next start flag after
                                    they reach the core; the order of the writes is
                                    free. The sweep restarts its phases and uses the
                                    applied set.
two clears before one start flag    One restart; the order is free.
status read while the core is in    Returns the last value received before the
reset                               reset.
reserved segment length code 3      Acts as 16 bins.
two start flags in a row            The first sweep has one bin; the second is a
                                    reference sweep. The store read of the second
                                    sweep's bin 0 meets the write of the first
                                    sweep's bin 0 and is discarded. Both count as
                                    sweeps, the first as malformed.
output buffer full, out_ready low   ``in_ready`` falls when no credit is free. No
                                    word is lost or reordered.
beat in the first cycle after       Waits: ``in_ready`` is low until the settings have
rst_core_n rises                    been received.
register access in the first cycle  Waits: ``cfg_ack`` rises once the domain has left
after rst_cfg_n rises               reset.
rst_cfg_n during a transfer         The core loads the whole snapshot or none of it.
                                    The registers return to their reset values. The
                                    core keeps its settings.
rst_core_n during a transfer        The core may load the same snapshot again after
                                    its reset, which has no further effect.
=================================== =================================================

Scan
====

In scan shift ``scan_mode`` and ``scan_en`` are high, every register runs on
``clk_cfg`` through the test clock mux, and both reset synchronizers pass
their ports straight through. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``. ``scan_mode`` may change only while both resets are low. In
functional mode ``scan_mode`` and ``scan_en`` are low, and ``scan_out`` is not
defined.
