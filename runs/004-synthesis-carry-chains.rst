=====================================================
004: Carry chains from synthesis
=====================================================

The worst paths after placement (record 003) were ripple carry chains: 56
cells from ``u_norm.x`` through the first CORDIC stage, 57 through the
magnitude estimate. ORFS maps the adders to Kogge-Stone carry trees, and then
Yosys runs its own ABC pass before the final ABC mapping to the Liberty
cells. Run 6 left that first pass out (``SYNTH_ARGS = -noabc``), on the same
RTL and with the same flow otherwise.

.. code-block:: text

   run 3, floorplan:         tns max -302.25   wns max -1.88
   run 6, floorplan:         tns max -7.32     wns max -0.38
   run 6, global placement:  tns max 0.00      wns max 0.00

Result
======

The CORDIC stage that was 56 cells deep is 23 cells deep, and every
endpoint meets setup after placement with 0.35 ns to spare. The price is
area: the standard cells grow by 19%, and the outline, which follows the
synthesized area, grows from 1,576.26 x 1,050.84 um to 1,644.30 x 1,096.20 um.
The figures are compared in the following table.

=================================== ================ ================
Figure                              Run 3 (two ABC)  Run 6 (final ABC)
=================================== ================ ================
cells after synthesis               36,909           48,097
of which ABC buffers                7,786            9,990
standard-cell area, buffers aside   405,363 um2      484,253 um2
die                                 1,576 x 1,051 um 1,644 x 1,096 um
WNS / TNS at floorplan              -1.88 / -302.25  -0.38 / -7.32
WNS / TNS after placement           -0.51 / -26.38   +0.35 / 0.00
worst CORDIC path                   56 cells         23 cells
instances after placement           not kept         45,491
=================================== ================ ================

Slack is at the slow corner with ideal clocks and placement parasitics.

Decision
========

``SYNTH_ARGS = -noabc`` is part of the configuration. The cell count after
synthesis, without ABC's buffers, is now about 38,000 against the planned
31,000, and the specification's planned size needs the same correction.
