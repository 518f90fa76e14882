===================================
Avocet-PDM verification
===================================

.. sectnum::

Testbench
=========

The testbench ``pdm_tb`` instantiates ``pdm`` once, as ``dut``, with its
default parameters, and checks it from its ports alone. ``clk_core`` runs at
7.407 ns, or at the period given by ``+period_ns``, and ``clk_cfg`` at
20.0 ns. The two clocks start 2.142 ns apart and their periods have no common
factor, so their edges take every phase relation over a run. ``scan_mode``,
``scan_en`` and ``scan_in`` are held at 0.

A run is chosen with ``+test=NAME`` and an optional ``+seed=N``. Every run
starts with both resets asserted for 30 ``clk_core`` cycles, waits for
``in_ready``, and ends with ``BENCH PASS`` as its last line when every check
has passed. The first failing check prints ``BENCH FAIL`` with its reason and
the ``clk_core`` edge, and ends the run. A watchdog ends a run after 4 ms of
simulated time, and a stall watchdog fails it when no beat is accepted for
4000 cycles. The bench has its own random generator, seeded from ``+seed``,
and sets every variable at time zero, so a run from a random start state
draws the same data.

The input driver holds each beat until it is accepted and can insert idle
cycles before a beat or hold a beat until a given edge. The output driver sets
``out_ready`` at random with a chosen probability or holds it low for a
chosen number of cycles. Register accesses raise ``cfg_req`` on a falling edge
of ``clk_cfg`` and drop it on the falling edge after completion, or keep it
for the next access.

Reference model
===============

The model (``model/pdm_model.sv``) implements sections 2 to 4 of the
specification bit-exactly. Its package ``pdm_model_pkg`` holds the
arithmetic as functions: conjugate products, the shift with ties to even,
the magnitude estimate, the amplitude code, normalization and the CORDIC
with its table and the ``Y = 0`` rule. The class ``pdm_model``, with the
parameter ``CORDIC_ITERATIONS``, holds the state of the core: the settings
received, a pending clear, the sweep state and kind, both prior-sweep stores,
the running phases and the status counts. It takes accepted beats in order
and returns the words that they complete, each tagged with the edge of the
segment's last bin, and the credit that a beat takes or returns.

Where the interface specification leaves two outcomes open, the scoreboard
keeps one copy of the model for each (a history). Each apply or clear write
is recorded as a transfer that reaches the core between its acknowledge and
16 ``clk_cfg`` cycles later (section 3.4 of the interface specification). At
each accepted start flag every history splits into those with and without a
transfer that may have arrived, and histories with equal state are merged. A
transfer open at a register-port reset may also never arrive. A history is
dropped as soon as one of its predictions differs from the device, and the
run fails when none is left.

Checks
======

The checks below are made on every edge of their clock, from the third edge
after power-up and from the first edge of any later reset.

============================ ==========================================================
Check                        Rule
============================ ==========================================================
``out_data``                 equal to the model's next word while ``out_valid`` is
                             high, the last word taken while it is low, zero after a
                             core reset
``out_valid``                high exactly from the edge ``T - 1`` after a segment's
                             last bin (``T = 23``) while words wait, low in reset
``in_ready``                 high exactly when the settings have arrived and a credit
                             is free after the edge, low in reset
stream rules                 valid, data and start flag unchanged while valid is high
                             and ready is low, on both streams
settings after a core reset  ``in_ready`` rises 3 to 80 cycles after release
``cfg_ack``                  rises on the first edge that sees ``cfg_req`` with
                             ``cfg_ack`` low, low for the first two edges after a
                             register-port reset and while it lasts
``cfg_rdata``                zero while ``cfg_ack`` is low, and the expected register
                             on a read
requester rule               ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
                             unchanged until the acknowledge
SWEEPS                       equal to the model's counts when traffic has stopped,
                             and to the value before a core reset while it lasts
STATUS                       zero when idle, bit 0 or 1 set just after an apply, bit 0
                             or 2 just after a clear
============================ ==========================================================

Runs
====

The runs are listed in design.json under ``bench`` and take under 2 s
together in Verilator. The following table gives what each run covers.

====================== ===================================================================
Run                    Content
====================== ===================================================================
test=workload          From reset, a reference sweep and nine sweeps of 4-bin segments at
                       one bin a cycle with ``out_ready`` high, rotating phasors with noise
                       on both channels. Prints the figures and checks 512 cycles a sweep
                       and a latency of exactly 23 cycles for every word.
test=stalls            Eight rounds of random settings with random idle cycles on the
                       input, random ``out_ready`` and a burst of 50 to 300 cycles with
                       ``out_ready`` low, then a sweep whose segments are isolated by 40
                       idle cycles. Run with seeds 1 and 2.
test=rounding          Crafted sweeps at every shift on both channels (X at 0 to 7, Y at
                       7 to 0), with segments of exact rounding ties on one component,
                       full-scale and small products.
test=segments          Lengths 16, 4, 8, the reserved code 3 and code 2 after it (no
                       restart); zero segments and segments one code under and at the
                       threshold; faded segments in the first output sweep after reset,
                       after a clear and after a length change; thresholds 0 and 7FFFFF.
test=cordic            The model against ``atan2`` over 60,000 vectors and the special
                       ones, then crafted segments through the device: both axes, 180
                       degrees, ``x0 = -2^19`` at small and full scale, zero, full-scale
                       products of 2^31 and random angles.
test=phase             Eighteen sweeps with increments near 180 degrees of both signs and
                       running phases that cross zero in both directions.
test=malformed         Beats before the first start flag, a cut inside a segment and at a
                       segment boundary, an overlong sweep, two and three start flags in a
                       row, four cut emitting sweeps, sweeps cut one to three bins after
                       their start, then two sweeps measured at 512 cycles.
test=landing           54 COMMAND writes completing on every ``clk_core`` cycle from 25
                       before to 1 after a start flag, alternately applies (every third
                       with a clear) and clears followed by a SHIFT write.
test=registers         Reset values and read-back of every address, write masks, reserved
                       and read-only addresses, held requests, STATUS, setting writes on
                       every cycle of a transfer, apply and clear in one write, two clears
                       in one transfer and two in one sweep.
test=core_reset        24 core resets of 20 cycles in mid-traffic, placed on cycles 0 to 19
                       after an apply, then two with unapplied setting writes and two with
                       no access. SWEEPS read during each reset, a beat and a register
                       request in the first cycle after release.
test=cfg_reset         Ten register-port resets of 4 cycles on cycles 0 to 7 after an
                       apply, two of them with a second apply pending, each followed by a
                       request in the first cycle after release. Then six resets of both
                       domains together at their minimum lengths in mid-traffic.
====================== ===================================================================

Figures
=======

The workload run prints the figures below.

======================== ======== =========== =====================================
Figure                   Value    Limit       Meaning
======================== ======== =========== =====================================
sweep_cycles             512      512         largest number of cycles between the
                                              first bins of two sweeps
latency_cycles           23       30          largest number of cycles from a
                                              segment's last bin to its word
======================== ======== =========== =====================================

The model's largest angle error against ``atan2`` is 2.509 units of 2^-18
turn over 59,988 vectors, against the bound of 2.773 units at 16 iterations.

Design-review findings
======================

Each finding of the design review that the testbench can show is covered as
listed below.

===== ==================================================================================
Id    Shown by
===== ==================================================================================
R1    test=workload from reset; test=malformed, four cut emitting sweeps and then two
      sweeps of exactly 512 cycles with the credit count checked on every edge
R2    test=segments, faded segments in the first output sweep after reset, after a
      clear and after a length change
R3    test=landing, every sweep matched whole against one set of settings
R5    test=registers, setting writes on every cycle of a transfer; test=cfg_reset,
      resets on every cycle of a transfer, then read-back
R6    test=core_reset, the last four resets with no register write after them
R7    test=workload and test=phase, data that changes every sweep, all 128 segments
R8    test=rounding, full-scale and small segments at every shift
R9    test=cordic, axes, 180 degrees, full negative scale and zero
R13   test=stalls, isolated segments between idle gaps
R16   test=malformed, two start flags in a row; test=phase; test=registers
S1    test=segments, a segment one code under the threshold adds its increment
S2    test=core_reset, unapplied writes before a core reset; test=registers, SHIFT
      written during the transfer of an apply
S3    test=registers, two clears in one transfer and two in one sweep
S4    test=malformed, sweeps cut one to three bins after their start, then full sweeps
      at one bin a cycle with every word of the sweep before the cut
===== ==================================================================================

Checks seen to fail
===================

Each check was seen to fail once on a scratch copy of the model or bench with
one planted fault, built against the same RTL. The following table lists the
faults and the runs that caught them.

=============================================== =============== ==========================
Planted fault                                   Run             First report
=============================================== =============== ==========================
ties rounded up instead of to even              test=rounding   out_data, mantissa
faded segment adds no increment                 test=segments   out_data, phase
code 3 after code 2 counted as a length change  test=segments   out_data, phase
zero segment not faded                          test=segments   out_data, flag
``Y = 0`` taken as ``Y < 0`` in the CORDIC      test=cordic     exact angle codes
latency of 24                                   test=workload   out_valid
7 credits                                       test=workload   in_ready
mantissa rounded instead of truncated           test=workload   out_data, mantissa
SEGMENT reset value 1                           test=registers  read data
two clears cancel each other                    test=registers  out_data, phase
SHIFT written during a transfer is sent         test=registers  out_data
STATUS expected busy when idle                  test=registers  read data
``cfg_rdata`` expected nonzero with no ack      test=registers  cfg_rdata
request changed before its acknowledge          test=registers  requester rule
unapplied writes reach the core at a reset      test=core_reset out_valid
``in_ready`` expected high in core reset        test=core_reset in_ready in reset
settings expected 300 cycles after release      test=core_reset settings timing
SWEEPS in reset expected one higher             test=core_reset SWEEPS
cut segment keeps its credit                    test=malformed  in_ready
overlong sweep not counted as malformed         test=malformed  SWEEPS
transfers always arrive at once                 test=landing    out_data
transfers never arrive early                    test=landing    out_valid
applied set kept by a register-port reset       test=cfg_reset  out_valid
acknowledge one edge early after a reset        test=cfg_reset  cfg_ack
``out_data`` not held while ``out_valid`` low   test=stalls     out_data
held output word expected to change             test=stalls     output stream rule
``in_valid`` dropped while stalled              test=stalls     input stream rule
stall limit of 6 cycles                         test=stalls     stall watchdog
watchdog at 20 us                               test=workload   watchdog
=============================================== =============== ==========================

Results
=======

The results of the last runs on the RTL are given below.

============================================ ============================================
Item                                         Result
============================================ ============================================
runs, sign-off bench                         12 of 12 pass, 1.7 s of simulation together
runs from all-ones and random start states   every run passes (RTL, four start states)
runs at 7.0, 8.0 and 10.0 ns                 workload, landing, core_reset and cfg_reset
                                             pass
line coverage                                100 % (454 of 454)
branch coverage                              99.18 % (121 of 122), the scan bypass of the
                                             register-port reset synchronizer is not
                                             reached
mutants, all                                 28 of 30 caught
mutants, control                             16 of 20 caught
============================================ ============================================

The surviving mutants are the scan-mode arms of both reset synchronizers,
the scan clock pin of the test clock mux, a reset term in the enable of the
status clock gate of the register file, and two flops left without reset (a
request flop of the register file and the valid flop of the input register).
The bench holds ``scan_mode`` low, so it cannot reach the first three. The
other three were not seen to change a port in any run.

Limits of the testbench
=======================

The following is not checked by the testbench:

- ``scan_out`` and the scan mode, which the scan shift simulation covers.
- The exact time at which a transfer reaches the core. A start flag inside
  the window of section 3.4 of the interface specification may use either
  set, and only its whole-sweep result is checked.
- STATUS bits beyond the rules in section 3, and SWEEPS while traffic runs.
- The value of ``out_data`` during a core reset, which is checked from the
  first edge after release.
- The wrap of a running phase past 2^31, which takes 8.4 million cycles.
- Other values of ``CORDIC_ITERATIONS``. The bench follows the default of 16
  through ``CORDIC_ITERATIONS`` in ``pdm_tb_pkg`` and must be changed with it.
