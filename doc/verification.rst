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
factor, so their edges take every phase relation over a run. ``scan_en`` and
``scan_in`` are held at 0. ``scan_mode`` is held at 0 except in the scan-mode
phase of test=core_reset, and changes only while both resets are low. While
it is high, the stream drivers and the stream monitor follow ``clk_cfg``,
which then clocks the core through the test clock mux.

A run is chosen with ``+test=NAME`` and an optional ``+seed=N``. Every run
starts with both resets asserted for 30 ``clk_core`` cycles, waits for
``in_ready``, and ends with ``BENCH PASS`` as its last line when every check
has passed. The first failing check prints ``BENCH FAIL`` with its reason and
the count of stream edges (``clk_core``, or ``clk_cfg`` in scan mode), and
ends the run. A watchdog ends a run after 4 ms of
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
16 ``clk_cfg`` cycles later (section 3.3 of the interface specification). At
each accepted start flag every history splits into those with and without a
transfer that may have arrived, and histories with equal state are merged. A
transfer open at a register-port reset may also never arrive. A history is
dropped as soon as one of its predictions differs from the device, and the
run fails when none is left.

A register-port reset can also fall while the core waits for its settings
after a core reset. The snapshot then in flight may reach the core whole, or
not at all, in which case the core asks again once the register port is out
of reset and receives the reset set. No new transfer can start before then,
so settings that arrive earlier must be the snapshot in flight. Later, the
scoreboard keeps a history for each of the two sets.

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
                             last bin (``T = 21``) while words wait, low in reset
``in_ready``                 high exactly when the settings have arrived and a credit
                             is free after the edge, low in reset
stream rules                 valid, data and start flag unchanged while valid is high
                             and ready is low, on both streams
settings after a core reset  ``in_ready`` rises 3 to 80 cycles after release, and the
                             core uses the applied set at its request
settings in flight           when ``rst_cfg_n`` falls while the core waits for its
                             settings, the snapshot then in flight if ``in_ready``
                             rises before the register port has been out of reset
                             for three ``clk_cfg`` edges, else that snapshot or the
                             reset set
``cfg_ack``                  rises on the first edge that sees ``cfg_req`` with
                             ``cfg_ack`` low, low for the first two edges after a
                             register-port reset (none in scan mode) and while it
                             lasts
``cfg_rdata``                zero while ``cfg_ack`` is low, and the expected register
                             on a read
requester rule               ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
                             unchanged until the acknowledge
SWEEPS                       equal to the model's counts when traffic has stopped,
                             to the value before a core reset while it lasts, and
                             zero after a register-port reset while the core stays
                             in reset
STATUS                       zero when idle, bit 0 or 1 set just after an apply, bit 0
                             or 2 just after a clear
STATUS during an apply       never zero until the transfer ends, 3 with an apply
                             behind a transfer, zero within 18 ``clk_cfg`` cycles,
                             and a start flag after a zero read uses the last
                             applied set
STATUS in a core reset       0x1, 0x3 after an apply, 0x7 after a clear
SWEEPS during traffic        a count pair that the model held within the last 13
                             ``clk_cfg`` cycles
stream outputs in scan mode  ``in_ready``, ``out_valid`` and ``out_data`` equal in the
                             middle of the high phase of ``clk_cfg`` and in the middle
                             of the following low phase, unless a core reset falls
                             in between
============================ ==========================================================

Runs
====

The runs are listed in design.json under ``bench`` and take under 3 s
together in Verilator. Sign-off allows at most twelve runs, so some runs
hold two parts. The following table gives what each run covers.

====================== ====================================================================
Run                    Content
====================== ====================================================================
test=workload          From reset, a reference sweep and nine sweeps of 4-bin segments at
                       one bin a cycle with ``out_ready`` high, rotating phasors with noise
                       on both channels. Prints the figures and checks 512 cycles a sweep
                       and a latency of exactly 21 cycles for every word.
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
                       products of 2^31 and random angles. Then eighteen sweeps with
                       increments near 180 degrees of both signs and running phases that
                       cross zero in both directions.
test=malformed         Beats before the first start flag, a cut inside a segment and at a
                       segment boundary, an overlong sweep, two and three start flags in a
                       row, four cut emitting sweeps, sweeps cut one to three bins after
                       their start, then two sweeps measured at 512 cycles.
test=landing           54 COMMAND writes completing on every ``clk_core`` cycle from 25
                       before to 1 after a start flag, alternately applies (every third
                       with a clear) and clears followed by a SHIFT write. Then an apply
                       and a clear in one write, with the start flag placed on every
                       ``clk_core`` cycle from 25 after to 1 before the write completes
                       and the segment length unchanged, so that only the clear decides
                       whether the sweep restarts.
test=registers         Reset values and read-back of every address, write masks, reserved
                       and read-only addresses, held requests, STATUS, setting writes on
                       every cycle of a transfer, apply and clear in one write, two clears
                       in one transfer and two in one sweep.
test=core_reset        24 core resets of 20 cycles in mid-traffic, placed on cycles 0 to 19
                       after an apply, then two with unapplied setting writes, two with no
                       access and two in the cycle after the last bin of an emitting
                       segment. SWEEPS read during each reset, a beat and a register
                       request in the first cycle after release. Then the scan-mode phase
                       below.
test=cfg_reset         Ten register-port resets of 4 cycles on cycles 0 to 7 after an
                       apply, two of them with a second apply pending, each followed by a
                       request in the first cycle after release. Then six resets of both
                       domains together at their minimum lengths in mid-traffic, one pair
                       in which the core is held for 60 cycles and SWEEPS is read after
                       the register port is released, and eight register-port resets
                       that fall on the first or second ``clk_core`` edge after
                       ``rst_core_n`` rises, while the settings that the core asked for
                       in its reset are on their way.
test=concurrency       Eighteen rounds of one to three applies with SHIFT changed before
                       each, STATUS read back to back until zero and a start flag right
                       after the zero read; register accesses during a core reset of 120
                       cycles (STATUS 0x1, 0x3, 0x7, SHIFT read-back, SWEEPS); SWEEPS read
                       back to back through 48 cut sweeps and 8 full ones; ``out_ready``
                       low for 60 cycles from 0 to 15 bins before the end of a sweep; a
                       start flag cutting the eighth waiting segment while ``out_ready``
                       is low.
====================== ====================================================================

The scan-mode phase runs the block functionally with ``scan_mode`` high and
``scan_en`` low, so that ``clk_cfg`` is its only clock and both reset ports
act at once. ``scan_mode`` rises while both resets are low. Both ports are
then released together, with a read of SEGMENT raised in the first cycle,
which must be acknowledged on the second edge. The settings are written and
applied, and three sweeps of 4-bin segments run with random ``out_ready``. A
core reset of at least 148 ns falls in the cycle after the last bin of
segment 37 of the third sweep and is followed by two sweeps. A register-port
reset of 4 cycles then falls with a read waiting through it, and one more
sweep follows. ``scan_mode`` falls again while both resets are low, and two
sweeps in functional mode end the run.

ID register runs
================

Releases 1.4 and 1.5 run the bench with a patch that adds the ID register at
0x6 (interface specification, section Identification), and the patch of
release 1.5 expects 0x000A1302. The patch changes the
bench's register model to return the ID at 0x6 and adds the ID checks inside
four existing runs, so the twelve runs and their stimulus are otherwise
those above. The following table lists the additions.

====================== ====================================================================
Run                    ID checks added
====================== ====================================================================
test=registers         Reset value of every address with the ID at 0x6 and zero at 0x7 to
                       0xF. Writes of all ones, zero and the ID's complement to 0x6, each
                       held into a read of the ID, then every address read and compared.
test=core_reset        An ID read during each of the 24 core resets, and on odd steps the
                       ID as the first access after the reset ends. An ID read in scan
                       mode with ``scan_en`` low after both resets.
test=cfg_reset         On odd steps the ID as the first access after a port reset ends,
                       and after both resets end.
test=concurrency       An ID read in the core reset of 120 cycles, and ID reads back to
                       back while the streams run, which must number at least one.
====================== ====================================================================

Every read of 0x6 is compared with the ID by the access monitor, which also
fails on a non-zero ``cfg_rdata`` while ``cfg_ack`` is low. The locked bench
reads zero at 0x6 and so fails ``test=registers`` on release 1.4, and the
patched bench fails the four runs above on release 1.3.

Figures
=======

The workload run prints the figures below.

======================== ======== =========== =====================================
Figure                   Value    Limit       Meaning
======================== ======== =========== =====================================
sweep_cycles             512      512         largest number of cycles between the
                                              first bins of two sweeps
latency_cycles           21       30          largest number of cycles from a
                                              segment's last bin to its word
======================== ======== =========== =====================================

The model's largest angle error against ``atan2`` is 21.485 units of 2^-18
turn over 59,988 vectors, against the bound of 22.372 units at 12 iterations.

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
R4    test=core_reset, scan-mode phase: ``scan_mode`` changed only with both resets
      low, reset ports acting at once, functional traffic on ``clk_cfg``
R5    test=registers, setting writes on every cycle of a transfer; test=cfg_reset,
      resets on every cycle of a transfer, then read-back
R6    test=core_reset, resets with no register write after them
R7    test=workload and test=cordic, data that changes every sweep, all 128 segments
R8    test=rounding, full-scale and small segments at every shift
R9    test=cordic, axes, 180 degrees, full negative scale and zero
R13   test=stalls, isolated segments between idle gaps
R16   test=malformed, two start flags in a row; test=cordic (phase part); test=registers
S1    test=segments, a segment one code under the threshold adds its increment
S2    test=core_reset, unapplied writes before a core reset; test=registers, SHIFT
      written during the transfer of an apply
S3    test=registers, two clears in one transfer and two in one sweep
S4    test=malformed, sweeps cut one to three bins after their start, then full sweeps
      at one bin a cycle with every word of the sweep before the cut
C3    test=stalls and test=concurrency, all six FIFO entries filled with no word lost;
      the occupancy proof (section 11)
===== ==================================================================================

Checks seen to fail
===================

Each check was seen to fail once on a scratch copy of the model or bench with
one planted fault, built against the same RTL. The following table lists the
faults and the runs that caught them.

=============================================== ================ ==========================
Planted fault                                   Run              First report
=============================================== ================ ==========================
ties rounded up instead of to even              test=rounding    out_data, mantissa
faded segment adds no increment                 test=segments    out_data, phase
code 3 after code 2 counted as a length change  test=segments    out_data, phase
zero segment not faded                          test=segments    out_data, flag
``Y = 0`` taken as ``Y < 0`` in the CORDIC      test=cordic      exact angle codes
latency of 24                                   test=workload    out_valid
7 credits                                       test=workload    in_ready
mantissa rounded instead of truncated           test=workload    out_data, mantissa
SEGMENT reset value 1                           test=registers   read data
two clears cancel each other                    test=registers   out_data, phase
SHIFT written during a transfer is sent         test=registers   out_data
STATUS expected busy when idle                  test=registers   read data
``cfg_rdata`` expected nonzero with no ack      test=registers   cfg_rdata
request changed before its acknowledge          test=registers   requester rule
unapplied writes reach the core at a reset      test=core_reset  out_valid
``in_ready`` expected high in core reset        test=core_reset  in_ready in reset
settings expected 300 cycles after release      test=core_reset  settings timing
SWEEPS in reset expected one higher             test=core_reset  SWEEPS
cut segment keeps its credit                    test=malformed   in_ready
overlong sweep not counted as malformed         test=malformed   SWEEPS
transfers always arrive at once                 test=landing     out_data
transfers never arrive early                    test=landing     out_valid
applied set kept by a register-port reset       test=cfg_reset   out_valid
acknowledge one edge early after a reset        test=cfg_reset   cfg_ack
``out_data`` not held while ``out_valid`` low   test=stalls      out_data
held output word expected to change             test=stalls      output stream rule
``in_valid`` dropped while stalled              test=stalls      input stream rule
stall limit of 6 cycles                         test=stalls      stall watchdog
watchdog at 20 us                               test=workload    watchdog
start flag offered before STATUS reads zero     test=concurrency out_data
``out_ready`` never low at a sweep start        test=concurrency no sweep started
buffer never full at a start flag               test=concurrency no start flag waited
=============================================== ================ ==========================

The checks of the reset and scan paths were also seen to fail on scratch
copies of the RTL, each with the change of one mutant of section 9 made by
hand. The following table lists the changes and the runs that caught them.

=============================================== ================ ============================
RTL change                                      Run              First report
=============================================== ================ ============================
register-port reset released in scan mode       test=core_reset  cfg_ack
core reset held in scan mode                    test=core_reset  settings after a core reset
``clk_cfg`` inverted at the test clock mux      test=core_reset  stream outputs in scan mode
register-file status clock gate always on       test=cfg_reset   SWEEPS
register-file core request flop without reset   test=cfg_reset   out_valid
STATUS bit 0 from the synchronized acknowledge  test=concurrency read of STATUS in a core
alone                                                            reset
apply during a transfer dropped                 test=concurrency STATUS never reads 3
core request counted as pending in a transfer   test=concurrency read of STATUS
SWEEPS counts taken live, not held              test=concurrency SWEEPS count pair
output FIFO of 5 words                          test=concurrency out_data, index
clear pulse one edge after the new settings     test=landing     out_data, phase
(the RTL as frozen, before its one later fix)
=============================================== ================ ============================

Results
=======

The results of the last runs on the RTL are given below.

============================================ ============================================
Item                                         Result
============================================ ============================================
runs, sign-off bench                         12 of 12 pass, 1.2 s of wall time together in Verilator
runs from all-ones and random start states   every run passes (RTL, four start states)
runs at 7.0, 8.0 and 10.0 ns                 workload, landing, core_reset and cfg_reset
                                             pass
line coverage                                100 % (454 of 454)
branch coverage                              100 % (122 of 122)
mutants, all                                 30 of 30 caught
mutants, control                             19 of 20 caught, one more proved equivalent
                                             and replaced
four-state reset check                       pass (section 10)
formal proofs and planted faults             5 of 5 proofs pass, 5 of 5 faults fire
                                             (section 11)
============================================ ============================================

Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic. All
30 and 19 of the 20 are caught. The mutants in the reset and scan paths are
caught only by the scan-mode phase of test=core_reset and the reset cases at
the end of test=cfg_reset. The following table lists them with the run that
catches each.

============================================================= =================
Mutant                                                        Caught by
============================================================= =================
register-port reset synchronizer, scan arm stuck released     test=core_reset
core reset synchronizer, scan arm stuck in reset              test=core_reset
``clk_cfg`` inverted at the test clock mux                    test=core_reset
register-file status clock-gate enable, reset term stuck at 1 test=cfg_reset
register-file core request flop without reset                 test=cfg_reset
input register valid flop ``e0_valid_q`` without reset        survives
============================================================= =================

The surviving mutant cannot change a port with resets of the specified
length. The flop loads the accepted-beat condition, which is low whenever the
core is in reset because ``in_ready`` is cleared at once, so the first clock
edge inside any core reset clears it. Every flop that it feeds is held in
reset across that edge, and the SRAM read that it enables changes no stored
word. In functional mode the reset synchronizer places at least two edges
inside every core reset, whatever the period. In scan mode the bench's core
reset of 20 ``clk_core`` cycles ends on a falling ``clk_cfg`` edge and spans
at least seven rising ``clk_cfg`` edges at 7.407 ns (148.1 ns). At the 150 MHz
grade's 6.666 ns its 20 cycles take 133.3 ns, and it spans at least six. Only a
scan-mode core reset that holds no ``clk_cfg`` edge would let the flop replay
its bin, and such a reset is shorter than the specification allows at either
period. Resets in the cycle after the last bin of an emitting segment are run
in both modes and show no difference.

The grade's sign-off run of the mutants, on its RTL with the ID patch on the
bench and ``clk_core`` at 6.666 ns, catches all 30 mutants and 19 of the 20 in
control logic. One more is proved equivalent and replaced (the reset term of
the SEGMENT clock-gate enable stuck at 0). The only survivor is again
``u_input.e0_valid_q`` without reset, and the shorter reset adds none.

Four-state reset check
======================

``make xcheck`` runs ``scripts/xcheck.sh``, which simulates the RTL in Icarus
Verilog with its own testbench ``xcheck_tb``, the kit's models of the two
cells and the behavioural models of the SRAM macros, with ``FUNCTIONAL``
defined. Every register and every SRAM word starts unknown, and every input
is known from power-up. Both resets are asserted from power-up and released
at their minimum lengths, 20 ``clk_core`` cycles and 4 ``clk_cfg`` cycles.
From the second edge of each clock on, every edge checks that ``in_ready``,
``out_valid``, ``cfg_ack`` and ``cfg_rdata`` are known, and ``out_data`` while
``out_valid`` is high. The traffic is the settings transfer after the reset,
six register accesses during a reference sweep (SEGMENT, SHIFT and an apply
written, SEGMENT, STATUS and SWEEPS read), an emitting sweep of 4-bin
segments with ``out_ready`` low every third cycle, and the first 64 bins of
a further sweep.

The run prints ``XCHECK PASS`` or ``XCHECK FAIL`` with its reason. The script
exits non-zero on a failure, a missing tool or file, a compile error, a
simulation that ends without a verdict and a time-out of 300 s. Icarus 12
leaves the delayed signals of the timing checks in the kit's cell models
undriven, which stops every clock gate, so the script refuses a build that
reports them. Icarus 13 drives them. The results are given below.

=============================================== ==================================================
Case                                            Result
=============================================== ==================================================
RTL, Icarus 13                                  pass, 1,179 ``clk_core`` and 437 ``clk_cfg`` edges,
                                                1,088 beats, 144 words
input credit counter without reset              fail, ``in_ready`` unknown at ``clk_core`` edge 25
scratch copy with a syntax error                fail, compile error
``iverilog`` not on the path                    fail, tool not found
Icarus 12                                       fail, cell inputs undriven
=============================================== ==================================================

Formal proofs
=============

``make formal`` runs each SBY proof below in two tasks: ``prove``, a proof by
k-induction with smtbmc and z3 from reset, and ``reach``, covers that show
states of interest are reached from reset. ``make formal-faults`` applies each
proof's planted fault to a copy of the RTL and requires the named property to
fail in the base case. The following table lists the proofs.

=========== ======================== ===================================== ================================== ======================
Proof       Design                   Properties                            Planted fault                      Fault fires
=========== ======================== ===================================== ================================== ======================
outbuf      ``pdm_outbuf``           word order, no loss or duplicate,     output register loaded from the    ``f_word_order``
                                     hold, credit return, no overflow,     arriving word instead of the FIFO
                                     with at most seven words inside
                                     assumed
input       ``pdm_input``            credit balance, ``in_ready`` rule,    a reference bin keeps a credit     ``f_credit_held``
                                     credit of a cut segment, bin order    held
                                     at E0
regs        ``pdm_regs``             handshake, read data, reset values,   snapshot register also loaded by   ``f_snap_frozen``
                                     write timing, snapshot hold           an apply
top         ``pdm``, datapath units  ports quiet in reset, ``in_ready``    reset synchronizers without        ``f_in_ready_reset``
            cut, both clocks free    only after the settings               asynchronous reset
occupancy   ``pdm``, SRAMs and       output FIFO never holds more than     phase-store stage passes segments  ``f_fifo_occupancy``
            register file cut        six words                             of reference sweeps
=========== ======================== ===================================== ================================== ======================

The bin order of the input proof and its own planted fault are described in
section "Bin order of the input unit".

Output FIFO occupancy
---------------------

The occupancy proof covers the whole block with ``scan_mode`` and ``scan_en``
tied low. It starts in a core reset, and every other input is free,
``rst_core_n`` included. With ``scan_mode`` low every register on the valid
and credit path is clocked by ``clk_core``. The register file reaches the core
only through the snapshot, its request and the status acknowledge. These
outputs of ``pdm_regs`` are cut and free on every cycle, which covers every
register access and every ``clk_cfg`` frequency and phase, so the model has
one clock. The SRAM wrappers are empty cells with free outputs. Their read
data reach only the datapath, which ends at ``out_data``. No property reads
``out_data``, so Yosys removes the datapath and keeps every valid flag and
every tag bit on the valid and credit path, from E0 to the output buffer.

``f_fifo_occupancy`` states that ``count_q`` of the output buffer never
exceeds 6. Induction closes at k = 1 with the invariants in the following
table. The first, second and fourth alone close it at k = 2. The others bring
it to k = 1, and the last states the bound that the outbuf proof assumes.

=========================== ================================================ ===============================================
Invariant                   Statement                                        Reason
=========================== ================================================ ===============================================
``f_credits_conserved``     The free credits, the credit of the open         Each edge moves a credit from one of these
                            segment, the finished emitting segments in the   places to the next, and a cut segment's credit
                            pipeline (one flag for each stage register from  goes back to the free count.
                            E0 to E19), the words in the output buffer and
                            the credit being returned add up to 8.
``f_credit_held``           A credit is held exactly while an emitting       The first bin of an emitting segment takes the
                            sweep is inside a segment whose last bin has     credit and its last bin hands it to the
                            not been accepted.                               pipeline.
``f_ready_credit``          ``in_ready`` high means a free credit.           ``in_ready`` is loaded from the count after
                                                                             the same edge.
``f_last_credit_held``      With no credit free, the open segment holds      The count reaches zero only on the first bin
                            one.                                             of a segment, which is never its last, and
                                                                             ``in_ready`` then stays low until a credit
                                                                             returns.
``f_fifo_behind_register``  A FIFO that is not empty means a full output     The register takes the oldest word whenever it
                            register.                                        is empty or being emptied.
``f_buffer_words``          At most 7 words are in the output buffer.        Follows from the invariants above.
=========================== ================================================ ===============================================

With no credit free the open segment holds one, so at most seven credits
belong to words in the buffer. One of those words is in the output register,
which leaves at most six in the FIFO.

The planted fault makes the phase-store stage pass every finished segment, so
reference sweeps send words that took no credit. Its task keeps only
``f_fifo_occupancy``, because ``f_credits_conserved`` already fails when the
first such segment enters that stage.

A full FIFO needs a reference sweep of 512 bins before the first emitting
segment, so the shortest trace from reset is 565 steps long. A cover of it
with smtbmc and z3 reached no verdict in 20 minutes, even with the source
below, so the ``reach`` task covers only the settings arriving and a
reference segment leaving the CORDIC. The ``full`` task, which ``make
formal`` does not run (``sby -f -d build/formal/occupancy_full
formal/occupancy.sby full``), drives a bin on every cycle and a start flag
whenever the core is outside a sweep, asks for 4-bin segments and holds
``out_ready`` low. It runs abc bmc3 and expects its one assertion,
``f_fifo_not_full``, to fail. In its trace the FIFO holds six words at step
565 with no credit free, the eighth segment open after its first bin and
``in_ready`` low.

The following table gives the results of the occupancy proof on the RTL with
the six-entry FIFO.

=========================================== ==================================================
Task                                        Result
=========================================== ==================================================
``prove``                                   pass, induction at k = 1, 3 s in ``make formal``
``reach``                                   ``f_cover_ready`` at step 5,
                                            ``f_cover_reference_segment`` at step 25
``fault``                                   ``f_fifo_occupancy`` fails at step 57 of the base
                                            case, 47 s in ``make formal-faults``
``fault`` with the invariants kept          ``f_credits_conserved`` fails at step 26
``full``                                    ``f_fifo_not_full`` fails at step 565 as expected,
                                            14 s
same proof with a seven-entry FIFO          pass, induction at k = 1
outbuf proof, six entries, credit bound of  ``f_no_overflow`` fails at step 8
eight words assumed
runs of the testbench                       all six entries filled in test=stalls (both seeds,
                                            396 and 520 cycles full) and test=concurrency
                                            (709 cycles full), counted on a copy of the RTL
                                            with a probe in the output buffer
=========================================== ==================================================

Limits of the testbench
=======================

The following is not checked by the testbench:

- Scan shift with ``scan_en`` high and ``scan_out``, which the scan shift
  simulation covers. In scan mode only functional operation with ``scan_en``
  low is run.
- Core resets shorter than their minimum length.
- The exact time at which a transfer reaches the core. A start flag inside
  the window of section 3.3 of the interface specification may use either
  set, and only its whole-sweep result is checked.
- STATUS during a register-port reset.
- Occupancy of the output FIFO beyond what the runs reach. The runs fill its
  six entries, and the occupancy proof shows that it never holds more
  (section 11).
- The value of ``out_data`` during a core reset, which is checked from the
  first edge after release.
- The wrap of a running phase past 2^31, which takes 8.4 million cycles.
- Other values of ``CORDIC_ITERATIONS``. The bench follows the default of 12
  through ``CORDIC_ITERATIONS`` in ``pdm_tb_pkg`` and must be changed with it.

150 MHz grade
=============

The grade is verified with the locked testbench and model, with only
``pdm150/id_bench.patch`` applied to a copy (``make pdm150-source``). The
patch is release 1.4's test patch with the grade's ID value, 0x000A2100 in
release 2.1, in the bench's register model, and nothing else changed. Sign-off runs the
twelve runs at the grade's period of 6.666 ns on the RTL and on the
synthesized and final netlists, and its coverage and mutants on the grade's
RTL. CI runs the function groups of ``signoff/pdm150.toml``, the grade's lint,
its proofs and its four-state check beside those of release 1.5.

The proofs of section "Formal proofs" run on the grade's files with ``make
pdm150-formal``: each proof is copied with the grade's own files in place of
release 1.3's, and the register proof reads ID at 0x6 through the harness
parameter ``ID_VALUE``, which is zero for release 1.3. All five proofs and
their covers pass on the grade. With ``ID_VALUE`` left at zero the register
proof fails on the grade's RTL at ``f_read_id`` in two steps, and the ID
checks of the patched bench failed on release 1.4's RTL (a read of 6 gave
0x000A1301 where release 2.0's 0x000A2000 was expected). The four-state check runs on the
grade's design file (``make pdm150-xcheck``).

The following checks of the grade were seen to fail once on a bad input.

======================== =========================================== ==================================
Check                    Bad input                                   Result
======================== =========================================== ==================================
``make check-dropin``    a pin moved by one Metal3 track, a short    DROPIN FAIL, the row named
                         ``VDD`` strap moved by 2.28 um, a database
                         without the keep-out's obstructions
0.1.4 timing check       the 7.407 ns constraint set against the     REV FAIL in every functional
                         grade's limits                              session, period mismatch
clock check              the same                                    CLOCK CHECK FAIL, 2 problems
SRAM budget              release 1.3's layout timed at 6.666 ns      BUDGET FAIL, SRAM y1 read
                                                                     -0.162 ns at the slow corner
ECO parser check         release 1.3's ``net_of_message``            ECO PARSER FAIL, names cut to one
                                                                     character
======================== =========================================== ==================================

Scan shift simulation
=====================

``make scan-shift`` runs ``scripts/scan_shift.sh`` on a netlist of the block:
the final netlist of the main build or, before routing has finished, one that
OpenROAD writes from the placed database. Another netlist can be given with
``SCAN_NETLIST``.

The script first traces the chains in the netlist. From ``scan_in[i]`` it
follows each net through buffers, delay cells and inverters to the ``SCD``
pin of the next scan flop, and on from that flop's output, until it reaches
``scan_out[i]``. The trace fails when a chain ends on another pin or port,
forks, or meets a flop that is already on a chain. It also fails when a net
of a chain has more than one driver and when a flop or latch is on no chain.
The flow chains every flop, the synchronizer stages included, so no flop is
exempt.

The chains are then shifted in Verilator, with cell models that Yosys writes
from the PDK's typical Liberty at run time. The Liberty gives the clock
gate's latch only as a state table, so ``sg13g2_slgcp_1`` has its own model
in the testbench folder. The SRAMs are empty shells, because no chain passes
through them. The testbench ``scan_tb`` holds ``scan_mode`` and ``scan_en``
high from power-up and releases both resets after four ``clk_cfg`` cycles.
It runs ``clk_cfg`` at 40 ns and keeps ``clk_core`` running at 7.407 ns, so
a test clock mux that does not select ``clk_cfg`` shows as a wrong length.
All eight chains shift at once. Each receives the header 0011 and then a
16-bit LFSR sequence of its own, 128 bits longer than the longest chain.
Bits are driven on the falling edge of ``clk_cfg`` and ``scan_out`` is
sampled just before. A chain passes when its output repeats its input
exactly its traced length later. For a failing chain the testbench also
reports the delay at which the output does match, if there is one.

The script prints each traced length, one result line per chain and
``SCAN PASS`` or ``SCAN FAIL``. It exits non-zero on a failure, a missing
tool, Liberty file or netlist, a cell without a model, a compile error, a
simulation without a verdict and a time-out of 600 s.

The chains of the placed database are listed below.

======= ======= ============
Chain   Flops   Clock
======= ======= ============
0 to 5  430     ``clk_core``
6       424     ``clk_core``
7       172     ``clk_cfg``
======= ======= ============

The RTL drives ``scan_out`` low. The first runs found that the tie cells of
that assignment stayed in the database after the chains took over the ports,
on nets that kept the port names, so a netlist written from the database had
two drivers on every ``scan_out`` bit. The flow now removes tie cells that
drive nothing once the chains are built (``scan.tcl``). Each faulty netlist
in the following table is a copy of the placed netlist with the change
shown.

=============================================== ==========================================
Case                                            Result
=============================================== ==========================================
placed netlist, 3,176 scan flops, before the    fail, every ``scan_out`` bit also driven
tie cells were removed                          by a tie cell, all chains shift
placed netlist with the eight tie cells         pass, 27 s to compile, under 1 s to run
removed as the flow now does
``SCD`` of one flop moved past its neighbour    fail, chain 3 forks in the trace and
                                                matches a length of 429
``SCE`` of one flop tied low                    fail, trace passes, chain 5 matches
                                                no length
test clock mux select tied low                  fail, chains 0 to 6 match lengths of
                                                80 and 79
``yosys`` not on the path                       fail, tool not found
cell without a model                            fail, trace stops
=============================================== ==========================================

The simulation is two-state and has no delays, so it shows neither unknown
values nor shift timing, which sign-off's ``shift`` mode covers. Verilator
resolves a net with two drivers to one of them, which is why the trace
checks the drivers. Capture with ``scan_en`` low and fault coverage are not
simulated.

Single-port derivative
======================

Release 3.0 is the 150 MHz grade with the prior-sweep store on one
single-port 256x64 SRAM per channel. Its RTL runs the locked testbench and
model, with only ``pdm150sp/id_bench.patch`` applied to a copy
(``make pdm150sp-source``). The patch is the grade's test patch with the ID
value 0x000A3000 and nothing else changed. CI runs the derivative's lint,
function groups, proofs and four-state check beside those of the other
releases.

Function groups
---------------

The following table gives the results of sign-off's lock, design, bench,
coverage and mutants groups on the derivative's RTL with ``clk_core`` at
6.666 ns, after the E1 register was cut to the bin's parity. They took 356 s
with four cores, and every figure is the same as before that change.

===================== ===========================================================
Item                  Result
===================== ===========================================================
runs                  12 of 12 pass, 512 cycles a sweep, latency 21 cycles
line coverage         100 % (481 of 481)
branch coverage       100 % (125 of 125)
mutants, all          30 of 30 caught, 7 more set aside by rule and redrawn
mutants, control      19 of 20 caught, one more proved equivalent and replaced
===================== ===========================================================

The equivalent mutant is the reset term of the SEGMENT clock-gate enable
stuck at 0, as in the grade. The one survivor, ``u_input.e0_valid_q``
without reset, is listed with those of the review draw below.

Mutant survivors
----------------

The review draw of ``--seed 2`` was run on the RTL before and after the E1
register was cut to the bin's parity. Before the change it caught 29 of 30
mutants, with two more proved equivalent, and 18 of 20 in control logic.
After the change it catches 29 of 30 and 19 of 20, in 192 s with four
cores, because the draw follows each expression's text and no longer picks
the capture enable. The following table lists every survivor of the two
draws. No test of the bench catches any of them, so each stands as a
weakness of the bench, with the reason that it survives.

=================== ========================================= ==================================================
Draw and mutant     Change                                    Reason
=================== ========================================= ==================================================
release, 99         ``u_input.e0_valid_q`` without reset      The flop also enables the store's access. At the
(98 before)                                                   first edge inside a core reset it holds its old
                                                              value, or an unknown one at power-up, so the
                                                              store can make one more access in the reset. The
                                                              sweep after a core reset is a reference sweep,
                                                              whose products are never used, and its bin 0
                                                              reloads ``e1_data_q`` before any odd bin writes.
                                                              This is argued, not proved. The input proof's
                                                              ``f_bin_idle_in_reset`` fails on this change at
                                                              step 0, so the store proof does not hold under it.
``--seed 2``, 11    test enable of the channel X capture      The pair loads on every edge. Between an even
(both draws)        gate inverted                             bin's read and its odd bin's E3 edge the only
                                                              access is the odd bin's write, with ``A_REN``
                                                              low, so ``A_DOUT`` still holds the word and
                                                              every extra load takes the same word.
``--seed 2``, 99    ``!e1_bin_q[0]`` stuck at 1 in            The same, with the capture on every processed
(before only)       ``capture_pair``                          bin. All twelve runs passed on it. The same
                                                              change of ``!e1_odd_q`` is not drawn now.
``--seed 2``, 100   ``u_store.e2_valid_q`` without reset      A core reset that spans a clock edge loads it
(101 before)                                                  from ``e1_valid_q``, which the reset holds low,
                                                              and ``e3_valid_q`` keeps its reset. The change
                                                              shows only in E3 data registers while
                                                              ``e3_valid`` is low.
=================== ========================================= ==================================================

Sign-off's mutant proof cuts the SRAMs out, so an extra capture loads a
free value there and the two capture changes cannot be shown equivalent. It
left the ``e2_valid_q`` change undecided after eight frames. The store
proof passes on a copy of the current ``pdm_store`` with each of these
changes alone, in 14 s, 16 s and 13 s, which shows that none of them alters
an operand at E3. It has one clock, so for
``e2_valid_q`` it covers only resets that span a clock edge.

Lint
----

``make pdm150sp-lint`` runs the lint of the RTL on the derivative's files,
with the kit models of its own SRAM masters, and passes in 2 s. The E1
register of ``pdm_store`` keeps only the bin's parity (``e1_odd_q``), which
is all that the capture enable and the half select read. Lint failed while
that register held the whole bin number (``e1_bin_q``), because bits 8 to 1
were loaded and never read. Synthesis had already removed those eight flops,
so the logic is unchanged.

Proofs
------

``make pdm150sp-formal`` runs the five proofs of section "Formal proofs" and
the store proof below, each with its prove and reach tasks. Each proof is
copied with the derivative's files in place of release 1.3's. The top and
occupancy proofs read the single-port 256x64 wrapper as an empty cell where
release 1.3 has the two-port wrapper, and the register proof reads ID at 0x6
as 0x000A3000. A copy that still reads a file outside the derivative's
design file fails the target, which was seen with ``pdm_store`` left out of
the file list. With the grade's ID value the register proof fails at
``f_read_id`` in two steps.

``make pdm150sp-formal-faults`` applies each planted fault to a copy of the
derivative's files, release 1.3's faults to the derivative's copy of the file
that they patch, and requires the named property to fail in the base case.
A fault that passes fails the target. The two store faults that named
``e1_bin_q`` were written again for ``e1_odd_q``, and the late write adds the
eight-bit E1 word register (``e1_word_q``) that it needs. Each still fires
the same property at the same step. The results are given below, with the
time of each task.

=========== ============= ============= ======================================
Proof       Prove         Reach         Planted fault
=========== ============= ============= ======================================
outbuf      pass, 8 s     pass, 1 s     ``f_word_order`` at step 4
input       pass, 6 s     pass, 1 s     ``f_credit_held`` at step 4, and
                                        ``f_bin_order`` at step 3 (below)
regs        pass, 9 s     pass, 1 s     ``f_snap_frozen`` at step 6
top         pass, 4 s     pass, 1 s     ``f_in_ready_reset``
occupancy   pass, 5 s     pass, 3 s     ``f_fifo_occupancy`` at step 57, 89 s
store       pass, 13 s    pass, 2 s     five faults, each fired (below)
=========== ============= ============= ======================================

All proofs and covers took 55 s, and the ten faults of the target 111 s.

Bin order of the input unit
---------------------------

The store proof assumes the order in which the input unit hands bins to the
store. The input proof states that order on the outputs of ``pdm_input``
with ``f_bin_order``, under every stall, cut, clear and core reset that its
free inputs give. Its record of the last processed bin and of the open
sweep is written in the same form as the store harness's rule, so that the
one proof discharges the other's assumption. The following table lists the
new assertions.

========================== ==============================================================
Property                   Statement
========================== ==============================================================
``f_bin_order``            Every processed bin is bin 0, or the bin after the last
                           processed bin of a sweep that has not reached bin 511 and has
                           had no core reset since.
``f_bin_idle_in_reset``    No bin is processed while the core reset is low.
``f_bin_sweep_state``      The harness's open sweep matches the unit's sweep state.
``f_bin_count``            Inside a sweep the last processed bin equals the unit's bin
                           counter.
========================== ==============================================================

By ``f_bin_order`` an odd bin is always the next processed bin after its
even bin, whatever idle cycles lie between them, and ``f_even_value_held``
of the store proof then keeps the even value in ``e1_data_q``. The last two
assertions are needed for induction, which still closes at k = 2 and fails
on ``f_bin_order`` without them. Five more covers are reached by step 6: a bin after an idle
cycle, a cut at an even bin and at an odd bin, two start bins in a row and
a core reset inside a sweep. The proof passes on the files of releases
1.3 and 1.4 (``make formal``), 2.0 (``make pdm150-formal``) and 3.0
(``make pdm150sp-formal``), which share ``pdm_input``.

Release 1.3's planted fault of the input proof keeps a credit held and
touches neither the bin counter nor the sweep state, so it cannot break the
order. The order has a planted fault of its own, ``input_order``, in which
a start beat loads the E0 bin register with the next bin of the sweep in
place of 0. ``f_bin_order`` and ``f_bin_count`` fail on it at step 3 of the
base case, in under 1 s. Neither fault target runs it by default, because
``make formal-faults`` takes one fault for each proof and the derivative's
list holds release 1.3's faults and the store faults. It was run with
``make pdm150sp-formal-faults SP_FAULTS=input_order:f_bin_order``.

Store proof
-----------

The store proof covers the derivative's ``pdm_store`` with both
``sram_1p_256x64`` wrappers and the clock-gate model. The macro is replaced
by a formal model of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` that keeps one word,
at an address that the solver picks once, and returns a free value for a read
of any other word, so that what is shown for the tracked word holds for every
word. Its access rules are those of the kit's behavioural model: a write with
``A_MEN`` and ``A_WEN`` under the bit mask, a read with ``A_MEN`` and
``A_REN``, and ``A_DOUT`` held otherwise.

The harness drives ``e0_valid``, ``e0_bin`` and ``e0_data`` as the input
unit can. Processed bins of a sweep are consecutive from bin 0, with any
number of idle cycles between them, and a bin 0 can come at any time, which
gives cuts at even and at odd bins and two start bins in a row. After bin 511
and after a core reset only a bin 0 is processed. The core reset is free
after the first cycle, and no bin is processed while it is low. The harness
keeps a shadow of the tracked word, built from the stream: the odd bin of
the word writes its own value and that of the bin before it. A pipeline of
its own carries each bin's expected prior half, taken from the shadow at
E0, to E3. The properties are the following.

=============================== ==================================================================
Property                        Statement
=============================== ==================================================================
``f_enable``, ``f_one_access``  Each processed bin makes exactly one access on its E1 edge, an idle
``f_bin_address``               cycle none, and no cycle reads and writes. Both macros take the
``f_bin_read``, ``f_bin_write`` same command: a read of word ``bin[8:1]`` for an even bin, a write of
                                it for an odd bin.
``f_full_mask``, ``f_bist_off`` Every write has the full bit mask, and the BIST port is off.
``f_read_before_write``         A write of the tracked word follows a read of it in the same sweep,
                                with no write between.
``f_complete_sweep_wrote``      A read of the tracked word after a sweep that reached bin 511 finds
                                the word written by that sweep.
``f_stored_word``               The tracked word of each macro equals the shadow once written.
``f_even_value_held``           ``e1_data_q`` holds the last processed bin through any stall.
``f_read_data_pair``,           ``A_DOUT`` keeps the word read for the even bin until the next
``f_read_data_half``            read, through any stall.
``f_held_pair``                 From the even bin's capture until the odd bin arrives, through any
                                stall, ``prior_pair_x_q`` and ``prior_pair_y_q`` hold the word as
                                read.
``f_held_half_e1``,             The high halves still hold it while the odd bin is at E1 and E2,
``f_held_half_e2``              up to its E3 edge.
``f_e3_valid``, ``f_current``   ``e3_valid`` follows E0 by three edges, with the current operands
                                of the bin.
``f_prior_x_re`` and three      The Booth digits at E3 of each channel and product equal those of
more                            the expected half, recomputed in the harness, for every bin of the
                                tracked word that was written before the even bin's read.
=============================== ==================================================================

The last row is the rule of the derivative's sweeps: every word read is the
one that its last writer left, and ``f_complete_sweep_wrote`` makes that
writer the sweep before whenever that sweep was complete. Six more
assertions hold the harness's own sweep record to the stream. Induction
closes at k = 3, and the proof runs on smtbmc with z3, because the
comparisons are 64 bits wide. The reach task covers an odd bin whose prior
is checked after stalls of one and five cycles (steps 8 and 12), an even bin
directly after an odd bin in a sweep after one that wrote its word (step 10),
a cut at an even bin and at an odd bin, two start bins in a row and a core
reset with a bin in flight. A complete sweep takes 512 steps, so
``f_complete_sweep_wrote`` is shown only by induction.

Each planted fault was also run through the twelve runs of the patched
bench, on a copy of the derivative's RTL. The two faults written again for
``e1_odd_q`` were run again on the current RTL with the same result. The
following table gives the results.

========================================= ================================ ========================
Planted fault                             Fires                            Bench runs that fail
========================================= ================================ ========================
write halves of channel X swapped         ``f_stored_word`` at step 3      11 of 12 (not segments)
odd half of channel Y from ``e1_data_q``  ``f_stored_word`` at step 3      12 of 12
write issued from E1, one edge late       ``f_bin_read``, ``f_bin_write``  12 of 12
                                          at step 2
capture on the E3 edge                    ``f_held_pair`` at step 5        12 of 12
half select inverted                      ``f_prior_x_re`` at step 6       11 of 12 (not segments)
========================================= ================================ ========================

Three changes of ``pdm_store`` that alter no operand survive sign-off's
mutants and are listed in section "Mutant survivors". The harness takes the
order of processed bins from the input unit's rules, which the input proof
states (section "Bin order of the input unit"). The proof has one clock, so
a core reset acts for whole cycles.

Resets and back-to-back reads
-----------------------------

A core reset that falls between an odd bin's E0 and E1 edges clears
``e0_valid`` before the E1 edge, so that bin's write is dropped. Its word
keeps the value of an older sweep in both halves. No product uses that
value, because the sweep after any core reset is a reference sweep. The
input unit leaves reset out of sync and starts an emitting sweep only after
a sweep that reached bin 511, which ``f_complete_sweep_wrote`` shows to have
rewritten every word. The store proof includes this case, since its core
reset is free and no bin is processed while it is low.

Two reads on consecutive edges occur only where an even bin is followed at
once by bin 0. That is a sweep cut at an even bin with its start beat in the
next cycle, or two start flags in a row. The first bin's pair is then
captured on the edge that issues the second read, so ``prior_pair_x_q`` and
``prior_pair_y_q`` rely on ``A_DOUT`` holding after that edge. Every other
read is followed by an idle cycle or by the odd bin's write, in which
``A_DOUT`` holds. The hold from the macro's clock through ``A_DOUT`` to the
pair registers is a path of the static timing analysis, which checks it at
every corner with the SRAM clock 0.6 ns ahead of the registers (plan,
section "SRAM clock offsets and budget"). The kit gives a single
clock-to-output arc for the earliest and the latest change, 1.85 ns at the
fast corner, so the analysis takes the macro's output hold to be its access
time. The proofs and the bench have no delays and show only the order of
the two events.

Four-state reset check
----------------------

``scripts/xcheck.sh`` takes the SRAM models from the macros of the design
file, each with the core model of its port kind, in sorted order. For
releases 1.3 and 2.0 the list and its order are those compiled before, and
the compiled simulation is the same apart from its pointer values. On the
derivative (``make pdm150sp-xcheck``) the check passes with 1,179
``clk_core`` and 437 ``clk_cfg`` edges, 1,088 beats and 144 words. It fails
with the capture of the store held off (``out_data`` unknown at
``clk_core`` edge 562), with the 1P_256x64 macro missing from the design
file (compile error) and with a macro of no known port kind.

CI steps
--------

The following table gives the time of each of the derivative's CI steps,
run alone.

===================== ========= =====================================
Step                  Time      Result
===================== ========= =====================================
``pdm150sp-lint``     2 s       pass
``pdm150sp-source``   1 s       pass
``pdm150sp-function`` 356 s     pass, four cores
``pdm150sp-formal``   55 s      pass
``pdm150sp-xcheck``   3 s       pass
===================== ========= =====================================

SRAM enable states in the power figure
======================================

Sign-off's power group takes each pin's duty and transition density from the
workload run (``test=workload``) over the whole run of 35,473 ns, since no
configuration sets a window, and computes the power of the final netlist
with OpenSTA at the typical corner. The kit's SRAM Liberty gives the energy
of an access as internal power of the port's clock pin on the rising edge,
with one value for each combination of ``MEN``, ``WEN`` and ``REN`` under a
``when`` condition. OpenSTA weights each condition by the product of the
pins' duties, as if the three pins were independent. The wrappers tie them
together. In ``sram_2p_256x32`` one net drives ``A_MEN`` and ``A_WEN`` and
another drives ``B_MEN`` and ``B_REN``, so a write or a read that occurs in
a fraction *p* of the cycles is weighted by *p* squared. The single-port
wrappers drive ``A_REN`` as the inverse of ``A_WEN``, so a read and a write
each get about half their weight, and the state with both asserted, which
never occurs, gets about a quarter of the enabled cycles.

The estimate counts the states instead. ``tb/sram_states.sv`` is bound to
the three SRAM wrappers and counts, at every rising edge of each port's
clock, the edges in each of the eight states of the macro's pins, which it
prints in one ``SRAM STATES`` line per port at the end of the run. The bench
is the locked testbench of the level's patched copy with this file added,
built in Verilator with the bench's flags and run with ``+test=workload
+period_ns=6.666`` over the same window as sign-off. ``scripts/sram_power.py``
reads the counts, the kit's SRAM Liberty at the corner of sign-off's power
run (typical, 1.20 V, 25 C) and sign-off's activity. For each macro it
computes the clock-pin power from the counted states at 150.015 MHz, and
again from the independent duties as sign-off does. The enable duties of the
counts agree with those that sign-off measured on the final netlist within
0.0001. With independent duties, the clock-pin term and the other input
pins' terms add up to sign-off's internal power of every macro within
0.001 %, so the second figure is sign-off's own. The corrected block power
is sign-off's ``power_mw`` plus the difference of the two clock-pin terms,
summed over every macro.

``make pdm150sp-sram-power`` and ``make pdm150-sram-power`` build the bench
in ``build/sram_power``, run it and print the tables and the verdict line
(``SRAM POWER PASS`` or ``SRAM POWER FAIL``). ``SIGNOFF_DIR`` points either
target at another sign-off folder. The script fails when the corrected power
is above the configuration's power goal of 58 mW, and when an input is
missing or does not match sign-off's run. It was seen to fail with the phase
store's ``SRAM STATES`` line removed, with counts named as coming from the
``test=stalls,seed=1`` run, and with a sign-off folder that has no report.

The following table gives the counted share of the 5,322 rising edges of the
workload run in each access state, beside the weight that the independent
duties give it. Both releases have the same phase store.

========================= ===================== =========== ======= ===========
Macro                     State                 Energy (pJ) Counted Independent
========================= ===================== =========== ======= ===========
2P_256x32 store, port A   write                 33.45       0.481   0.231
2P_256x32 store, port B   read                  26.01       0.481   0.231
1P_256x64 store           read                  49.63       0.481   0.251
1P_256x64 store           write                 63.44       0.481   0.230
1P_256x64 store           read and write        72.56       0       0.240
1P_256x32 phase store     read                  26.01       0.192   0.251
1P_256x32 phase store     write                 33.45       0.216   0.019
1P_256x32 phase store     read and write        37.73       0       0.069
========================= ===================== =========== ======= ===========

The following table gives each macro's power in mW. Internal is the macro's
internal power in sign-off's report. Independent and Counted are the
clock-pin term with independent duties and with the counted states, and
Pins is the term of the other input pins. Release 2.0's figures come from
run 64's sign-off report, the clean build of the release commit 8c1b8da.
Release 3.0's come from run 68's, the derivative's preview layout, and are
equal to three decimals in run 69's, the sign-off of its next layout.

======= ============================ ============== =========== =========== ======= ======
Release Macro                        Internal       Independent Pins        Counted Change
======= ============================ ============== =========== =========== ======= ======
2.0     each of four 2P_256x32       2.290 to 2.293 2.094       0.196 to    4.290   +2.196
        stores                                                  0.198
2.0     1P_256x32 phase store        1.553          1.504       0.049       1.864   +0.360
3.0     each of two 1P_256x64 stores 7.459 to 7.468 6.681       0.778 to    8.161   +1.480
                                                                0.787
3.0     1P_256x32 phase store        1.553          1.504       0.049       1.864   +0.360
======= ============================ ============== =========== =========== ======= ======

The following table gives the block's estimate in mW.

======= ============ ============= ============= ============= ==============
Release Report       Macros,       Macros,       Block,        Block,
                     sign-off      counted       sign-off      counted
======= ============ ============= ============= ============= ==============
2.0     run 64       10.76         19.91         53.36         62.50
3.0     run 68       16.53         19.85         57.18         60.50
3.0     run 69       16.53         19.85         56.79         60.11
======= ============ ============= ============= ============= ==============

Every estimate is over the power target of 58 mW, release 2.0's by 4.5 mW
and release 3.0's by 2.5 mW on run 68 and 2.1 mW on run 69, while sign-off
passes its power goal on all three. The comparison between the releases
changes too. Sign-off gives release 3.0's memories 5.76 mW more than release
2.0's, while with the counted states the memories of the two releases take
nearly the same power, and release 3.0 on run 69 is 2.4 mW below release 2.0.

The estimate rests on the kit's typical-corner SRAM Liberty alone. Its
clock-pin energies are scalars on the rising edge with no fall energy, so
they are taken as the energy of one access per cycle, as sign-off takes
them. The data, address and enable pins add 0.05 to 0.79 mW per macro,
nearly all on ``A_DIN``, and are kept as sign-off computes them. Their
``when`` conditions on ``A_MEN`` move them by less than 0.01 mW per macro
between an enable held low and held high. The macros' switching and leakage
power are unchanged. The counts come from the RTL, while sign-off's activity
comes from the final netlist, and the two agree through the enable duties
above.

SWEEPS after a port reset
=========================

The last part of ``test=cfg_reset`` reads SWEEPS back to back from the first
cycle after register-port resets of 4, 20, 36 and 52 ``clk_cfg`` cycles,
while start flags arrive every 2 to 8 ``clk_core`` cycles. Each read must
return zero or a count pair that the core held within the last 13
``clk_cfg`` cycles. Release 1.3's RTL fails it, and the RTL of releases 1.5,
2.1 and 3.0, with the status flag of the plan's section 7.4, passes.

``make sweeps-release`` measures when SWEEPS first carries counts taken
after the release. It builds each release's patched copy of the bench with
``tb/sweeps_release.sv`` bound to the top, which counts the rising
``clk_cfg`` edges from the rise of ``rst_cfg_n`` to the first status load
and compares the time of the core's snapshot with the release. It runs
``test=cfg_reset``, ``test=core_reset`` and ``test=concurrency`` at the
release's period and takes only resets of the register port alone in
functional mode. A load of counts taken before the release, a run that does
not pass and a run with no such reset fail it. The following table gives
the figures of the run recorded in run record 037.

======= ========= ============ ======================== ===================
Release Period    Port resets  Latest first load        Counts from before
                               (``clk_cfg`` edge)       the release
======= ========= ============ ======================== ===================
1.5     7.407 ns  25           10                       0
2.1     6.666 ns  25           9                        0
3.0     6.666 ns  25           9                        0
======= ========= ============ ======================== ===================

The plan's bound is the 11th edge at 135 MHz and the 9th at 150 MHz. ``make
sweeps-release-1.3`` runs the same measure on release 1.3's RTL and fails:
19 of the 20 first loads in ``test=cfg_reset`` before the bench stops
carried counts from before the release.
