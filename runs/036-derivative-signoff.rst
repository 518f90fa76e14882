==========================================================
036: Sign-off of the single-port derivative
==========================================================

Run 68's layout (record 035) was signed off first as a preview. Run 69
then built the derivative again from synthesis, with the E1 register cut
to the bin's parity (commit 0bb1e1b) and the routed ECO round that repairs
slew (commit 3cfcf2f), in ``build/pdm150sp`` at six threads, and was signed
off with ``make pdm150sp-signoff SIGNOFF_ARGS="--record -j 6"`` in the
working checkout. Neither run is the closing clean build, which is still
to come.

1. Run 68
=========

``signoff run signoff/pdm150sp.toml -j 6`` on run 68's final database passed
28 checks and failed two. The record check had no recorded figures yet. The
electrical check found two write data pins of the X store SRAM over their
slew limit at the slow corner.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 495 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_store.u_store_x.u_macro/A_DIN[35] 0.6062 ns (at most 0.5952), u_store.u_store_x.u_macro/A_DIN[33] 0.6017 ns (at most 0.5952)
   SIGNOFF FAIL pdm150sp (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

Each pin is driven by an ``sg13g2_buf_2`` at the west end of the X SRAM's
pin row, 470 um away, through 0.135 pF of wire. The ECO stage's repair had
read these nets on global-routing estimates, and its routed round ran only
for setup and hold misses, which there were none of. The routed round now
also runs where its extraction puts a pin over its slew limit, and gives the
driver of each such pin the next drive strength of its kind. On a copy of
run 68's ECO results the round resized both buffers and took the pins to
none, with setup (+0.307 ns) and hold (+0.040 ns) unchanged on its
extraction.

.. code-block:: text

   [INFO FLW-0977] Routed repair: 2 drivers of pins over their slew limit resized.
   [INFO FLW-0975] Routed repair kept in mode func: setup 0.307 to 0.307 ns, hold 0.040 to 0.040 ns, 2 to 0 pins over their slew limit.

On copies of run 64's ECO results of releases 1.3 and 2.0 the changed round
ended at FLW-0970 in both modes, as before, and left ``6_1_fill.odb``
unchanged (md5 ``35463a77...`` and ``4bd2ab5a...``).

2. Run 69
=========

The following table gives the flow's figures of run 69 on revision 0.1.4,
the flow's own, beside run 68's.

============================== ========== ========== ===============================
Stage                          Run 68     Run 69     Note
============================== ========== ========== ===============================
placement, after repair        +0.36 ns   +0.34 ns   every logic class at least
                                                     +0.344 ns in run 69
global routing, setup          +0.096 ns  +0.121 ns  no overflow
global routing, hold fast      +0.059 ns  +0.057 ns
ECO stage, first session       +0.294 ns  +0.291 ns  on the ECO's extraction
hold, fast, ECO stage          +0.040 ns  +0.034 ns
routed round, functional mode  none       4 drivers  4 to 0 pins over their slew
                                          resized    limit, setup and hold unchanged
============================== ========== ========== ===============================

Sign-off and every project check passed, and the make goal ended with exit
status 0 after 36 minutes.

.. code-block:: text

   SIGNOFF PASS pdm150sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SPARE REACH PASS
   SPARES PASS
   SCAN PASS
   XCHECK PASS
   TIMING REV PASS
   SRAM BUDGET PASS

The following table gives release 3.0's figures of run 69 against its
targets, with release 2.0's of run 62 beside them. Sign-off's figures are on
revision 0.1.3, and those on 0.1.4 are ``make pdm150sp-timing-rev`` on
sign-off's extraction.

=================================== ============== ============== ====================
Figure                              Release 2.0    Release 3.0    Target of 3.0
=================================== ============== ============== ====================
setup, functional, slow, 0.1.3      +0.337 ns      +0.392 ns      at least 0
setup, functional, slow, 0.1.4      +0.165 ns      +0.304 ns      at least 0
setup, scan shift, slow, 0.1.3      +3.470 ns      +3.440 ns      at least 0
hold, slow/typ/fast, 0.1.3          +0.243/+0.136/ +0.128/+0.083/ at least 0
                                    +0.063 ns      +0.053 ns
hold, slow/typ/fast, 0.1.4          +0.208/+0.110/ +0.097/+0.063/ at least 0
                                    +0.042 ns      +0.034 ns
port skew                           0.154 ns       0.190 ns       3% or 500 ps
clock-pin slew, typical             98.0 ps        99.5 ps        at most 150 ps
mean register insertion, slow       1.717 ns       1.568 ns       at most 1.8 ns
power, workload (sign-off)          53.36 mW       56.79 mW       at most 58 mW
clock network power, workload       11.42 mW       9.82 mW        at most 15.0 mW
logic cells in the layout           34,495         34,510         at most 62,000
die area                            1,740,863 um2  1,339,538 um2  at most 1,480,000
macro area                          434,555 um2    235,849.6 um2  235,800 to 236,000
placed utilization, whole core      61.7%          64.0%
static drop                         0.09%          0.08% (0.91    at most 3%
                                                   mV)
spares, share of the logic area     2.82%          2.41%          2 to 3%
worst distance to a complete group  129.2 um       127.9 um       at most 150 um
latency, sweep                      21, 512        21, 512        cycles
=================================== ============== ============== ====================

The SRAM budget at the slow corner put the store SRAMs 0.566 and 0.569 ns
and the phase store 0.577 ns ahead of the mean register arrival (0.1.3). The
reads kept +0.796 ns of setup, the inputs +3.705 ns of setup, and the input
hold was +0.053 ns at the fast corner (+0.034 ns on 0.1.4), on the X store
SRAM's write data.

3. Power
========

Sign-off's power report gives release 3.0 3.43 mW more than release 2.0, as
the following table shows. Logic is the block's power less the clock network
and the macros.

============================ ============ ============ ==========
Part (sign-off, workload)    Release 2.0  Release 3.0  Change
============================ ============ ============ ==========
memories                     10.76 mW     16.53 mW     +5.77 mW
clock network                11.42 mW     9.82 mW      -1.60 mW
logic                        31.18 mW     30.44 mW     -0.74 mW
block                        53.36 mW     56.79 mW     +3.43 mW
============================ ============ ============ ==========

The clock network is smaller because the die is 23% smaller and the tree
shorter (mean insertion 1.568 against 1.717 ns), with two capture gates in
place of four. The memories' rise does not come from their energy. Per bin
pair the Liberty gives the single-port store 56.5 pJ a channel (one read of
49.6 pJ or one write of 63.4 pJ for every two bins, both halves at once) and
the two-port store 59.4 pJ (a read of 26.0 pJ and a write of 33.4 pJ for
every bin). Sign-off's analysis weighs each of the SRAMs' MEN, WEN and REN
conditions by independent pin probabilities. The two-port wrappers tie MEN
to WEN on port A and MEN to REN on port B, so each access there counts at
the square of its duty (0.231 for 0.481), and the single-port wrappers drive
REN as the inverse of WEN, so half of their weight goes to a read-and-write
state that never occurs.

``make pdm150sp-sram-power`` counts each port's enable states at every rising
clock edge of the workload run and puts the counted states in place of
sign-off's clock-pin term. It gives the memories 19.85 mW in release 3.0 and
19.91 mW in release 2.0, so release 3.0 draws 60.11 mW and release 2.0
62.50 mW, both over the 58 mW target. The miss stands in
``signoff/pending`` under ``sram-power`` and is the next work on both
releases.

4. Views and CI
===============

``make pdm150sp-views`` and ``make pdm150sp-views-check`` passed on run 69's
build in ``build/pdm150sp/views``, every one of the six models with 640 arcs
within 0.010 ns of the flat views. CI (``.ci/run`` with an empty HOME, in a
fresh clone of commit 3cfcf2f, beside run 69's ECO stage) passed with 28
steps in 960 s, the derivative's flow through global placement taking
920 s at four threads, its early check 35 s and its floorplan check 4 s.

5. Not run
==========

The closing clean build of releases 1.3, 1.4, 2.0 and 3.0 with the md5
comparison of record 034, and the release bars of release 3.0, were not
run. Run 69 was built in a working folder whose stages were not all started
from one commit: its synthesis and placement ran at commit 0bb1e1b and its
ECO stage read the routed round of commit 3cfcf2f.
