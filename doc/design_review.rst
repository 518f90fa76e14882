==================================
Avocet-PDM design review findings
==================================

.. sectnum::

Findings
========

The architecture plan was reviewed before design work by reviewers who had
no part in it and worked concrete cases through it. A second reading of the
plan added cases S1 to S4. Each finding is listed below with the failing case,
its severity, the fix that the specification now carries, and the test or run
that shows it. The status column gives the result of the last run that was
made, or says that none exists yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Reference segments take credits that never return, and a segment cut
       by an early start flag leaks its credit, so ``in_ready`` stalls.
     - serious
     - Only emitting segments take a credit; a cut segment returns it on the
       edge of the cutting start flag (plan 4.1).
     - ``test=workload`` starts from reset; ``test=malformed`` repeats cut
       sweeps, then measures a 512-cycle sweep; formal credit bound on the
       output buffer.
     - passed (bench, N = 12); credit bound proved (formal ``input``, ``outbuf``)
   * - R2
     - A faded segment of a restart sweep kept the stored word, never
       written after reset and stale after a clear.
     - serious
     - ``P = (restart ? 0 : P) + increment`` for every emitting segment;
       restart segments never read the store (plan 2.9).
     - Faded segments in the first output sweep after reset, after a clear
       and after a length change, in ``test=segments``; gate-level runs start
       from random memory.
     - passed (bench ``test=segments``); sign-off's gate-level simulation passed on the final netlist (runs 19 to 23); its SRAM start contents were not checked
   * - R3
     - A setting switched at a sweep start reached the previous sweep's tail.
     - serious
     - Each bin and segment carries its sweep's settings; writes take effect
       together after an apply (plan 3.3).
     - ``test=landing``: applies on every cycle from 25 before to 1 after a
       start flag, each sweep matched whole against one setting set.
     - passed (bench ``test=landing``)
   * - R4
     - Shifting through reset synchronizer flops reset the domain; the test
       clock mux glitches when ``scan_mode`` changes with clocks running.
     - serious
     - ``scan_mode`` bypasses each reset synchronizer; ``scan_mode`` changes
       only while both resets are low (plan 7.1, 7.2).
     - Scan-mode phase of ``test=core_reset`` (reset bypass and test clock
       mux on ``clk_cfg``); scan shift simulation through every chain
       (``make scan-shift``); crossings entry for the test-mode reset path.
     - passed (bench ``test=core_reset``; ``make scan-shift`` on the final
       netlist of run 28; sign-off crossings with the test-mode reset entry,
       run 28)
   * - R5
     - A snapshot torn by a sending-side reset or a write during a transfer;
       a clear lost when a later snapshot overwrote it.
     - serious
     - Holding register without reset, frozen from request rise to
       acknowledge fall; a write during a transfer is sent by the next one;
       the clear is a pending bit sent once (plan 7.3).
     - ``test=cfg_reset``: ``rst_cfg_n`` on every cycle of a handshake, then
       read back; ``test=registers``: writes on every cycle of a handshake, a
       clear followed by another write in one sweep.
     - passed (bench ``test=registers``, ``test=cfg_reset``); snapshot hold proved (formal ``regs``)
   * - R6
     - After a core reset with the register port idle the core waited for
       settings that nothing sent.
     - serious
     - The core requests the applied set after its reset; the ``clk_cfg``
       side answers any request (plan 7.2).
     - ``test=core_reset``: core reset alone with no register writes, then
       traffic resumes.
     - passed (bench ``test=core_reset``)
   * - R7
     - Enabling only the addressed bank dropped the write of bins 255 and 511.
     - moderate
     - Each SRAM port is enabled from its own stage (plan 5).
     - Full sweeps with data that change every sweep, segments 63 and 127
       compared with the model (``test=workload``).
     - passed (bench ``test=workload``, ``test=cordic``)
   * - R8
     - A linear 23-bit amplitude saturated on ordinary signals.
     - moderate
     - Floating amplitude, 5-bit exponent and 18-bit mantissa (plan 2.6).
     - Full-scale and small segments at every shift (``test=rounding``).
     - passed (bench ``test=rounding``)
   * - R9
     - The quadrant step overflowed at full negative scale; a zero phasor was
       not faded; 180 degrees had no code.
     - moderate
     - One guard bit (24-bit CORDIC path); ``M = 0`` is always faded; 180
       degrees is -2^17 exactly; a zero vector has no increment (plan 2.6,
       2.8).
     - ``test=cordic``: both axes, 180 degrees, ``x0 = -2^19``, zero, and
       the model against atan2 within the stated bound.
     - passed (bench ``test=cordic``)
   * - R10
     - SRAM input hold of about 1.07 ns at the slow corner on data pins,
       against the 0.85 ns first assumed.
     - moderate
     - Hold repair at both corners with the macros' own views; room for delay
       cells in the channels (plan 8).
     - Hold slack at the slow and fast corners in the sign-off timing report.
     - sign-off of run 28: functional hold +0.116 ns slow and +0.029 ns fast, met; run 19 had missed by 0.019 ns on three phase-store data inputs
   * - R11
     - An input region between X1 and Y1 faced their pinless backs.
     - moderate
     - Input strip along the west edge feeding both channels (plan 8).
     - Global-route congestion map and write-data net lengths in the run
       records.
     - no overflow at global route (runs 13 to 19); nets from the strips north and south of the column ran round the SRAMs (run 17), and those strips hold no rows from run 19; nets shared by both channels run round the X1 and Y1 pair, and one write-address net of them broke the SRAM pins' slew limit in run 20; the ECO stage gives each channel's SRAM pins of such a net their own buffer, and the slew is met (runs 22 and 23)
   * - R12
     - A flow SDC holding ``scan_en`` at 1 left capture paths between the
       clock trees without hold repair.
     - moderate
     - The flow leaves ``scan_en`` free; capture timing is listed as not
       signed off.
     - Hold slack of those paths in the flow's report; the open item in the
       README.
     - flow SDC leaves ``scan_en`` free; shift-mode hold -2.97 ns on 34 register-file-to-core paths (run 16), -0.029 ns on 5 status paths once the ``clk_cfg`` tree was balanced to the core tree (run 19), +0.075 ns slow and +0.006 ns fast with a delay cell on each status input (run 23), -0.011 ns fast on the snapshot crossing (run 27), and +0.116 ns slow and +0.029 ns fast with delay cells on both crossings (run 28), met; capture mode is not signed off
   * - R13
     - A valid flop behind its own clock gate stayed high.
     - moderate
     - Valid and control flops on the free-running clock (plan 6).
     - A single segment between idle gaps (``test=stalls``); mutants on the
       valid logic.
     - passed (bench ``test=stalls``)
   * - R14
     - Two definitions of utilization differ by about 1.5 points.
     - moderate
     - Both stated; the project's script measures the specification's.
     - Utilization script output beside sign-off's figure at RTL freeze.
     - 54.06% by the specification at the frozen outline; ``check_floorplan.tcl`` reads 60.08% after placement, and sign-off 63.1% over the whole core after repair and the ECO stage (run 28)
   * - R15
     - The planned split sums to about 21,000 cells; the CORDIC residual is
       1.3 LSB at 16 iterations.
     - moderate
     - The first synthesis decides the size; the angle bound is stated per
       iteration count (plan 2.8, 10).
     - Cell counts of the first synthesis and of the chosen setting in the
       run records.
     - recorded: 33,832 logic cells at 12 iterations, the default (run 7); 34,656 in the frozen netlist (runs 19 to 26), 34,387 after the one later RTL fix (runs 27 and 28)
   * - R16
     - Two start flags in a row meet on one SRAM word; the phase wrap takes
       8.4 M cycles to reach; some register outcomes were unstated.
     - minor
     - Outcomes stated in the interface specification, section 4.
     - Two-start-flag case in ``test=malformed``; phase crossing zero and
       large increments; register-access run.
     - passed (bench ``test=malformed``, ``test=cordic``, ``test=registers``); wrap past 2^31 not reached
   * - S1
     - A faded segment dropped its increment, so its running phase stayed
       wrong by that increment in every later sweep, although the
       requirements only flag it.
     - serious
     - The increment is always added; the fade flag is only reported
       (plan 2.6, 2.9).
     - Directed case: a segment just under the threshold carries its
       increment.
     - passed (bench ``test=segments``)
   * - S2
     - Settings written but never applied reached the core after a core
       reset, or by the follow-up transfer of a write during a transfer.
     - serious
     - Every transfer carries the applied set, loaded only by an apply
       (plan 7.3).
     - Directed cases: new SEGMENT then a core reset before apply; apply then
       a SHIFT write during the transfer.
     - passed (bench ``test=core_reset``, ``test=registers``)
   * - S3
     - Two clears during one transfer cancelled each other as a toggle.
     - serious
     - A clear is a pending bit, sent once in the next snapshot and held in
       the core until the next start flag (plan 7.3).
     - Directed cases: two clears during one transfer, and two in one sweep.
     - passed (bench ``test=registers``)
   * - S4
     - A sweep cut soon after its start reused a live sweep tag, so the
       previous sweep's last segments read a reference sweep's settings and
       lost their words and credits.
     - serious
     - No tag: emit, restart and every setting travel with the bin and the
       segment (plan 3.3).
     - Directed case: sweeps cut one to three bins after their start,
       repeated, then a full sweep at one bin per cycle with every word.
     - passed (bench ``test=malformed``)

Closure findings
================

The sign-off runs of the frozen design raised the findings below, CL1 to
CL5. Each is given with its cause, the fix in the flow, and the run that
shows it.

.. list-table:: Closure findings
   :header-rows: 1
   :widths: 5 30 25 25 15

   * - Id
     - Finding
     - Fix
     - Run
     - Status
   * - CL1
     - The global-route estimate read run 23's worst path 0.87 ns better
       than sign-off. The platform's wire figures give Metal5 half its
       extracted capacitance, so the long nets over the SRAM column and the
       multipliers read a third light and kept size-1 and size-2 drivers.
     - Wire resistance and capacitance per layer fitted to the extraction
       of run 23 (``layer_rc.tcl``); setup margin 0.15 ns from placement on.
     - The same path at global route: -0.107 ns with the fitted figures,
       against -0.223 ns at sign-off (``runs/015-correlation.rst``).
     - closed: setup +0.171 ns at sign-off with the ECO's first session alone (run 26), +0.246 ns in the signed-off run 28
   * - CL2
     - The ECO stage's own extraction read the block 0.36 ns better than
       sign-off, since it applied the nominal SPEF at both corners.
     - Its SPEF is read with sign-off's capacitance unit per corner.
     - The ECO report equals sign-off's on run 23's database (-0.223 ns,
       +0.006 ns fast hold).
     - closed (run 24)
   * - CL3
     - The placement repair ran on the platform's figures at both corners,
       because the stock detailed placement step sets them again.
     - ``place_repair.tcl`` reads ``layer_rc.tcl`` before its repair.
     - Placement log of the closing run.
     - closed (runs 26 to 28)
   * - CL4
     - Each ECO round rerouted every net, so the route that sign-off judged
       was never the one repaired, and run 23's miss moved between -0.44
       and -0.148 ns over four rounds on one placement.
     - A second ECO session repairs on the extraction and routes only the
       touched nets (``eco_routed.tcl``).
     - Run 24: -0.223 to +0.054 ns setup and +0.006 to +0.028 ns fast hold
       at sign-off, 58 nets rerouted with no marker.
     - closed (run 24); no round was needed in run 26, and in runs 27 and 28 one hold buffer each closed the fast-corner hold
   * - CL5
     - Fast-corner hold kept +0.006 ns in run 23 with a repair margin of
       0.03 ns.
     - Hold margin 0.06 ns at every repair; the ECO's second session
       repairs hold below 0.02 ns on the extraction.
     - Fast hold at sign-off in the closing run.
     - met, +0.029 ns fast hold in both modes (run 28); run 27 missed scan-shift hold by 0.011 ns on the snapshot crossing, which now has a delay cell on each input

Release 1.1 review
==================

The review of the changes for release 1.1 raised the findings below, given
in the format of the review findings.

.. list-table:: Release 1.1 review findings
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - Taking the delay chain off the ``clk_cfg`` tree would clock its
       registers early at the fast corner. In scan shift the captures from
       that tree into the core tree (the snapshot into
       ``u_cfg_rx.config_q`` and the first stages of the core's
       synchronizers) and the register port's budget against the common
       mean would then miss hold, and the functional constraints that the
       flow repairs give these paths no hold check.
     - serious
     - The ``clk_cfg`` tree stays aligned with the core registers that
       capture from it. ``clock_balance.tcl`` still puts a chain of
       ``sg13g2_buf_4`` ahead of its root (seven in run 32) until its mean
       is within 0.09 ns of the core mean, and the ECO stage keeps a delay
       cell on every data input of ``config_q`` and ``core_status_q``. Hold
       is not repaired with the shift constraints. The means of the two
       trees lie 0.031 ns apart in release 1.1 (functional mode, slow
       corner), and sign-off's scan-shift timing is the check.
     - Scan-shift hold at the fast corner of every capture between the two
       trees and of the ``cfg_*`` ports, in sign-off's report of the
       closing run.
     - met in run 32 (record 021): scan-shift hold at the fast corner +0.198 ns into ``config_q``, +0.080 and +0.092 ns at the core's synchronizer first stages, +0.188 ns on the status word, +0.161 ns from the ``cfg_*`` inputs and +0.092 ns to ``cfg_ack`` and ``cfg_rdata``, against +0.072, +0.050, +0.060, +0.234, +0.127 and +0.083 ns in release 1.0 (run 29)
   * - C2
     - Delay placed only where a listed timing relation needs it, with a
       list that leaves out paths between clock gate branches, takes away
       the balance that the worst setup path relies on, since that path
       runs between two gate branches (``u_store`` gate ``e3`` into gate
       ``e4`` of the multipliers).
     - serious
     - A list of relations, where one is used, is built from the timing
       graph for every launch and capture branch pair, balance is removed
       only where both setup and hold slack absorb the skew, and added hold
       cells count against power. Release 1.1 uses no such list. ``clock_balance.tcl`` still delays every core
       branch to the latest one, so no balance was removed and no relation
       lost it.
     - Branch-pair slack table before and after, in the run records.
     - run 32 (record 021): 56 pairs below 0.6 ns of setup at the slow corner (35 in release 1.0), the worst +0.194 ns from a copy of ``u_store.u_gate_e3`` to one of ``u_cmul_x.u_gate_e4``, again two gate branches. 292 pairs below 0.15 ns of hold at the fast corner (498), the worst +0.030 ns
   * - C3
     - The 1.0 documents held the eighth FIFO entry to be never written.
       Both pointers rotate, so every entry is written in turn, and what is
       never used is an occupancy above six. A proof that the eighth entry
       is never written would fail, and lowering ``CREDITS`` to drop it
       would move the edge on which ``in_ready`` falls.
     - moderate
     - Prove that the FIFO never holds more than six words with the scan
       inputs low, then set its depth to ``CREDITS - 2`` with ``CREDITS``
       kept at 8 (plan 4.2, 4.3).
     - SBY proof ``occupancy`` and its planted fault; the locked testbench
       unchanged.
     - passed (formal ``occupancy``, its fault fired at step 57; bench 12 of 12 with the six-entry FIFO)
   * - C4
     - SRAM input hold, the worst hold of the block at the fast corner,
       rises with the slew at the SRAM clock pin, and sign-off's clock-pin
       slew check covers the registers only. Smaller leaf buffers or wider
       leaves at the SRAMs would turn it negative.
     - serious
     - SRAM clock-pin slew is held near release 1.0's and SRAM hold is read
       at that slew. Each SRAM clock pin has an ``sg13g2_buf_4`` of its own
       beside it (``clock_tree.tcl``). In release 1.0 SRAMs x1 and y1
       shared one leaf net, and y1's pins reached 0.215 ns of slew at the
       slow corner.
     - SRAM clock-pin slew and SRAM input hold at both corners in the
       baseline record and in the closing run.
     - met in run 32 (record 021): SRAM clock-pin slew 0.050 to 0.054 ns slow and 0.021 to 0.024 ns fast, against 0.036 to 0.215 ns and 0.016 to 0.144 ns in release 1.0. Worst SRAM input hold +0.063 ns slow (x1 ``A_DIN[21]``) and +0.030 ns fast (phase store ``A_MEN``), against +0.116 and +0.029 ns
   * - C5
     - The clock-tree stage reads arrivals late on placement parasitics,
       where sign-off reads less, and hold before routing, so a tree
       attempt judged there can be counted as failed or passed wrongly.
     - moderate
     - The clock-tree stage's insertion and hold are calibrated against
       sign-off's on the 1.0 build, with insertion measured as sign-off
       does, midway between early and late arrival (record 019, section
       8), and again on run 32 (record 021). The attempts of record 020
       were judged on the late arrival, which reads 0.12 ns above sign-off's
       measure on release 1.0's tree and 0.085 ns above it on release 1.1's.
     - The calibration table in the baseline record.
     - run 32 (record 021): the clock-tree stage reads the ``clk_core`` mean at 1.683 ns against sign-off's 1.682 ns at the slow corner (release 1.0: 2.388 against 2.327 ns), and fast hold +0.061 against +0.030 ns. It reads the branch means 1.636 to 1.748 ns against sign-off's 1.565 to 1.904 ns, so the spread is not calibrated

Release 1.2 review
==================

Release 1.2 closes the block on revision 0.1.4 of the standard-cell Liberty,
the PDK's own copy, as well as on the flow platform's revision 0.1.3, which
sign-off reads. The review of that change raised the findings below. L5 to
L7 are relations that the timing of release 1.1 on 0.1.4 showed broken or
thinned (run record 023).

.. list-table:: Release 1.2 review findings
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - Revision 0.1.4 is not a slower library. It gives about 200 input
       pins, clock pins of flops and clock gates among them, a capacitance
       range around 0.1.3's value, and the timer reads the top in late
       analysis and the bottom in early analysis. A plan that treated 0.1.4
       as a setup derate would miss hold, since the early side gets faster
       at every corner.
     - serious
     - Setup and hold repair both read 0.1.4, which bounds 0.1.3 on both
       sides. The premise was confirmed from the timer (a one-gate netlist,
       ``report_dcalc -min`` and ``-max``) and by a copy of 0.1.4 with every
       range set to its nominal value (``scripts/liberty_flatten.py``).
     - Release 1.1 timed with 0.1.3, 0.1.4 and the flattened copy in both
       modes at three corners (run 34).
     - confirmed in run 34 (record 023): the flattened copy equals 0.1.3 within 0.1 ps in every figure; 0.1.4 reads setup 0.224 ns worse and fast hold 0.025 ns worse, with insertion (the mean of early and late) within 1 ps
   * - L2
     - The flow repairs against its corner lists only, and several scripts
       name the corners: the fitted wire figures and their 1.12 and 0.88
       scaling in ``layer_rc.tcl``, the extraction that the ECO's second
       session reads, and the slack read by the repair gates of
       ``post_cts.tcl``, ``post_grt.tcl`` and ``eco_routed.tcl``. A new
       corner for 0.1.4 would be estimated with the platform's wire figures
       and never trigger a repair.
     - serious
     - The corners keep their names, slow and fast, and their cell Liberty
       (``SLOW_LIB_FILES``, ``FAST_LIB_FILES``, synthesis's ``LIB_FILES``
       and the placement check's) is the PDK's 0.1.4. Every script that
       names the corners then reads 0.1.4 with the fitted wire figures.
     - The ECO's extraction report beside the project's 0.1.4 timing on
       sign-off's extraction, and the repair gates' figures, in the closing
       run.
     - met in run 38 (record 025): the ECO's second session read +0.039 ns of fast hold on its 0.1.4 extraction, as the project's 0.1.4 timing does on sign-off's extraction; on release 1.1's database it read -0.031 ns of setup and +0.005 ns of fast hold, the figures of run 34 (record 024)
   * - L3
     - Scan-shift hold of the captures from the ``clk_cfg`` tree into the
       core tree and back (snapshot, status word, synchronizer first
       stages) and of the register port on 0.1.4. The flow's constraints
       bound these crossings by ``set_max_delay`` and check no hold on
       them, and the only cover, the ECO's delay cells on the snapshot and
       status inputs, was sized on 0.1.3. On release 1.1, 0.1.4 took the
       synchronizer first stages to +0.058 ns at the fast corner.
     - serious
     - The routed repair round of the ECO stage runs a second time with the
       scan-shift constraints (``ECO_MODE=shift``) and repairs hold below
       0.02 ns on 0.1.4 at both corners. ``clock_balance.tcl`` keeps the
       ``clk_cfg`` tree's mean within 0.09 ns of the core mean, as before.
     - The shift capture table and the register port's hold on 0.1.4 in
       the closing run; the shift round's report.
     - met in run 38 (record 025): on 0.1.4 at the fast corner in scan shift the captures between the trees keep +0.102 ns (``u_regs.u_sync_status_req`` first stage) to +0.177 ns (``config_q``), the ``cfg_*`` inputs +0.033 ns and ``cfg_ack`` and ``cfg_rdata`` +0.163 ns; the shift round found nothing under 0.02 ns. The ``clk_cfg`` tree arrives 0.138 ns after the core mean at the slow corner on sign-off's measure (0.031 ns before it in release 1.1), which is what thins the ``cfg_*`` inputs; the ECO does not realign it
   * - L4
     - The two revisions carry the same library and cell names, so a chip
       cannot time the block's netlist with one revision while its own
       logic uses the other, and a single Liberty model written with 0.1.3
       would be read with 0.1.4 cells around it.
     - moderate
     - ``make views`` writes a Liberty model for each revision and corner,
       named by revision in the file and library name, each in a session
       with that revision's cell Liberty only. ``make views-check`` times
       the flat views (netlist and corner SPEF) with each revision at the
       slow, typical and fast corners and fails where a model's arc differs
       from that timing by more than 10 ps.
     - views-check on release 1.1's views and on the closing run's, and once
       on a set written with the wrong revision.
     - met: views-check passed on release 1.1's views and on run 38's (largest model arc 4.7 ps from the flat timing), and failed on a rev013 set of run 38 written with 0.1.4's cells (495 to 639 of 640 arcs off, the worst by 107 ps at the slow corner; record 025)
   * - L5
     - Setup at the slow corner on the multiplicand broadcast from
       ``u_store`` into the partial products of ``u_cmul_x`` and
       ``u_cmul_y`` (21 cells from the launching register, mostly ranged
       inputs). Release 1.1 misses it on 0.1.4 by 0.031 ns.
     - serious
     - Repair on 0.1.4 (L2). No change of structure was needed.
     - Setup on 0.1.4 and on 0.1.3 in the closing run.
     - met in run 38 (record 025): setup at the slow corner +0.176 ns on 0.1.4 and +0.298 ns on 0.1.3; 85 branch pairs under 0.6 ns on 0.1.4 (232 for release 1.1), none failing
   * - L6
     - Hold at the fast corner, with the SRAM inputs the tightest: on 0.1.4
       release 1.1 keeps +0.005 ns on the phase store's inputs, and the hold
       pairs below 0.06 ns grow from 15 to 44.
     - serious
     - Hold repair on 0.1.4 at both corners in the flow and the ECO stage,
       with the flow's 0.06 ns margin.
     - Hold on 0.1.4 at every corner in both modes, and the SRAM input
       table, in the closing run.
     - met in run 38 (record 025): hold on 0.1.4 +0.186, +0.114 and +0.039 ns in functional mode and +0.186, +0.091 and +0.033 ns in scan shift at the slow, typical and fast corners; SRAM inputs +0.039 ns at the fast corner (phase store); 4 branch pairs under 0.06 ns (44 for release 1.1)
   * - L7
     - The port budgets thin on 0.1.4: hold from ``scan_in`` at the fast
       corner falls from +0.078 to +0.058 ns in functional mode, and from
       the stream inputs from +0.114 to +0.084 ns.
     - moderate
     - Covered by the repair on 0.1.4 (L2) and the shift round (L3); the
       budgets themselves are the specification's and stay.
     - Port-path slack per group on 0.1.4 in the closing run.
     - met in run 38 (record 025): on 0.1.4 at the fast corner ``scan_in`` holds by +0.051 ns, the stream inputs by +0.058 ns and the ``cfg_*`` inputs by +0.068 ns in functional mode, and the ``cfg_*`` inputs by +0.033 ns in scan shift; every output by at least +0.104 ns. Several are thinner than release 1.1's on 0.1.4, all are met

Release 1.3 review
==================

Release 1.3 adds spare cells for metal-only changes and a metal-only ECO
stage that uses them. The review of the spare-cell plan raised the findings
E1 to E5 below. Findings that the builds raised follow them.

.. list-table:: Release 1.3 review findings
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - A spare flop with a tied or floating clock fails the project's clock
       check and sign-off's ``check_setup``, and one on no chain fails the
       scan shift test. The chains are stitched before global placement,
       where spares are usually created.
     - serious
     - The spares are created just before the chain stitch, ahead of global
       placement. Each flop's clock joins the ``clk_core`` root net at the
       test clock mux, so the tree builder takes it in, and the flop is
       added to the shortest ``clk_core`` chain before the chains are
       ordered (plan, spare cells).
     - Clock, scan and timing checks of the closing run, with the new chain
       lengths.
     - met in run 45 (record 027): sign-off's clocks, constrained and timing checks passed with the 72 spare flops on the tree, the project's clock check passed, and the scan shift test traced 431, 431, 431, 430, 430, 430, 430 and 172 flops with all 3,185 scan flops on a chain
   * - E2
     - Rerouting only the touched nets stopped the detailed router on this
       block before (DRT-1010, DRT-1231), so a metal-only stage without a
       fallback stops.
     - serious
     - The stage destroys the wires of the nets that the router names too
       and routes again, with the base layers unchanged.
     - The rehearsal's ``nets_rerouted`` and its frozen comparison.
     - met in run 46 (record 028): the rehearsal rerouted 9 nets with no router stop and no marker (``nets_rerouted: 9``, 15 in sign-off's frozen figures, with the neighbours that the router moved), and the frozen comparison with run 45's database passed with base layers, logic, pins and outline kept; the DRT-1010 and DRT-1231 restarts were not exercised
   * - E3
     - A count does not see a moved, flipped or resized spare, and the ECO
       stage's three ``detailed_placement`` runs and ``optimize_mirroring``
       move unlocked cells.
     - moderate
     - Spares are locked from their creation, and a record written then is
       compared after every stage.
     - The record comparison in each stage's log of the closing run, and
       once failing on a moved spare.
     - met in run 45 (record 027): each stage from global placement through the ECO sessions logged the record equal once; the check failed on a copy with one spare moved by one site
   * - E4
     - The ``clk_cfg`` alignment lives in ``clock_balance.tcl``, and spare
       flops become sinks of the tree, so a plan that froze the tree
       scripts could do neither.
     - moderate
     - The tree scripts may change, within release 1.2's clock bounds.
     - The clock report of the closing run and the ``clk_cfg`` offset on
       sign-off's measure.
     - met in run 45 (record 027): on sign-off's measure the ``clk_cfg`` mean is 0.005 ns before the core mean at the slow corner and 0.009 ns before it at the fast corner (release 1.2: 0.138 and 0.045 ns after); clock network power 9.99 mW, ``clk_core`` mean insertion 1.635 ns at the slow corner
   * - E5
     - One tie cell per group would drive 14 to 27 inputs against a maximum
       fanout of 8, and ``repair_design`` would buffer a tie net that is not
       ``dont_touch``.
     - moderate
     - At most eight loads on each tie cell, four tie cells a group, and
       every tie net ``dont_touch``.
     - Fanout in sign-off's electrical check and in the record.
     - met in run 45 (record 027): sign-off's electrical check passed with no fanout above 8; the spare check found at most 8 loads on each of the 288 tie nets
   * - E6
     - The timing repair of the global-routing step handed two spare flops
       back as PLACED at their own sites, and the record check stopped the
       build (run 40). A spare flop cannot be ``dont_touch``, since the
       resizer then refuses a hold buffer on its output (RSZ-3009).
     - moderate
     - The record check locks a spare again when it finds it PLACED at its
       recorded site, master and orientation, logs it, and fails on any
       other difference.
     - The record comparison in the global-routing log of the closing run.
     - met in run 45 (record 027): the global-routing log locked ``spare_g43_dff_0`` and ``spare_g52_dff_0`` again at their recorded sites, and every later stage found the record equal
   * - E7
     - The first version of the ``clk_cfg`` alignment extracted the block
       inside the ECO session before the database was written, which drops
       the router's patches, and sign-off's routing check found 7,801 Metal2
       minimum-area markers (run 43).
     - serious
     - The alignment runs in a session of its own on the written database,
       reading the ECO stage's extraction, and extracts again only after it
       has written a changed database.
     - Sign-off's routing and DRC checks of the closing run.
     - met in run 45 (record 027): sign-off's routing and DRC checks passed with no marker; the alignment session found nothing to remove

Release 1.4 review
==================

Release 1.4 adds the read-only register ID at address 0x6, made in the metal
and via layers from spare gates of release 1.3. The review of its plan
raised the findings I1 to I5 below. Findings that the builds raised follow
them.

.. list-table:: Release 1.4 review findings
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - I1
     - The bench's register model expects zero at 0x6 in every run that
       reads it, so the first read of ID fails the patched bench, and the
       bench already holds its limit of twelve runs.
     - serious
     - The test patch changes the bench's register model at 0x6 and adds
       the ID checks inside existing runs.
     - The patched bench on the patched RTL and on the metal netlist, and
       the locked bench on release 1.3.
     - met in run 51 (record 030): the patched bench passed on the patched RTL and, in sign-off's gatesim, on the resynthesized and the metal netlist (24 of 24); the locked bench passed on release 1.3 (16 of 16 bench items, 24 of 24 gatesim); the locked bench fails ``test=registers`` on the patched RTL and the patched bench fails four runs on release 1.3 (record 029, section 4)
   * - I2
     - A change copied from the resynthesized cones needs masters that no
       spare group carries.
     - moderate
     - The change is written by function, D OR ``read_id`` on each bit
       that is 1, with ``read_id`` including ``!cfg_ack_q``.
     - Equivalence of the metal netlist with the resynthesized patched
       copy, and the bench's check that ``cfg_rdata`` is zero while
       ``cfg_ack`` is low.
     - met in run 51 (record 030): sign-off's equiv proved the metal netlist equal to the resynthesized patched copy, and rtl matched the patched RTL; the access monitor that fails on a non-zero ``cfg_rdata`` while ``cfg_ack`` is low passed in every run on both netlists
   * - I3
     - The 0.1.4 timing check on the metal database reads release 1.3's
       extraction by default and does not fail on unannotated nets, so it
       could pass on old wires and overwrite release 1.3's results.
     - moderate
     - Its own parasitics and folder for the metal variant, and a failure
       on unannotated nets.
     - The check on the metal variant, and once failing on release 1.3's
       extraction.
     - met in run 51 (record 030): ``make metal-timing-rev`` passed on release 1.4's own extraction with every net annotated, writing under ``build/metal``; on release 1.4's database with release 1.3's extraction it failed in all six sessions (record 029, section 5)
   * - I4
     - Editing the flow scripts for the parser and the shared retry loop
       would change release 1.3's ECO-stage inputs, which are frozen.
     - moderate
     - Changes inside ``eco/`` only, and the parser fault of
       ``eco_routed.tcl`` listed in the release notes.
     - Release 1.3's final database byte-identical to run 45's in the
       closing run.
     - met in run 51 (record 030): release 1.3's final database was byte-identical to run 45's; no file under ``flow/`` changed after release 1.3
   * - I5
     - ``make spare-find`` names one spare of each kind, while the change
       needs several OR functions near the same registers.
     - moderate
     - A count of spares, and an ID value sized to the groups within
       reach.
     - The change's record with each spare's group and distance.
     - met in record 029, section 1: ``make spare-find N=3`` lists g01, g02 and g08 for every gate kind, and the change's twelve spares are given with group and distance
   * - I6
     - The first trial decoded ``read_id`` with an ``oai21``, whose
       function is the NAND of an OR and not of an AND, so ``read_id`` was
       high at address 0x5 as well and SWEEPS read the ID bits ORed in
       (run 48).
     - serious
     - The decode is an AND of the read access and a NOR-based match of
       address 0x6, from ``and2``, ``nand2`` and ``nor2`` spares.
     - Sign-off's equiv and rtl checks and the workload on the final
       netlist, which failed on the trial.
     - met in run 51 (record 030): equiv, rtl and the workload on the final netlist passed with the corrected decode

Release 2.0 review
==================

Release 2.0 is a 150 MHz grade of the block on new base layers, a drop-in
for release 1.4. The review of its plan raised the findings G1 to G5 below.
Findings that the builds raised follow them.

.. list-table:: Release 2.0 review findings
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - The locked bench fixes the latency at 21 cycles and compares
       ``in_ready`` and ``out_valid`` with its model on every edge, so an
       added pipeline stage fails every stream run.
     - serious
     - The grade is cycle-identical to release 1.4 at its ports, with no
       stage added. Speed comes from logic moved between stages,
       duplicated registers, restructured logic, clock skew and placement.
     - The locked bench with only the ID patch on the grade's RTL and
       final netlist at 6.666 ns.
     - met in run 62 (record 033): the locked bench with only the ID patch passed its twelve runs at 6.666 ns on the grade's RTL and, in sign-off's gatesim, on the synthesized and final netlists, with a latency of 21 cycles and 512 cycles a sweep
   * - G2
     - The common sign-off file's modes and the project's timing, clock and
       mode scripts name the 135 MHz constraints, so the grade's 0.1.4
       timing would pass at 7.407 ns, and the shared crossing and reset
       bounds are 7.407 ns.
     - serious
     - The grade's own constraint set at 6.666 ns, modes in each
       configuration, and the set and its limits file passed to every
       check, which fails on a clock period that the limits do not give.
     - The grade's 0.1.4 check seen failing on the 7.407 ns set, and the
       merged settings of releases 1.3 and 1.4 compared equal.
     - met in the working builds: the merged settings of ``signoff/pdm.toml``, ``eco/pdm_metal.toml`` and ``eco/rehearsal.toml`` compared equal to before (``scripts/merged_settings.py``); the 0.1.4 check with the 7.407 ns set against the grade's limits failed in every functional session with the period mismatch, and with the defaults gave run 51's figures unchanged
   * - G3
     - The SRAM reads are captured at the macro pins already and are about
       0.44 ns short at 6.666 ns, and no RTL change shortens them.
     - serious
     - Each SRAM clocked 0.6 ns ahead of its capture registers, budgeted
       against the SRAM input setup and hold at every corner.
     - Each SRAM's clock offset and its input setup and hold at every
       corner in the closing run.
     - met in run 62 (record 033, section 2): ``make pdm150-sram-budget`` gave the store SRAMs 0.43 to 0.62 ns and the phase store 0.74 ns ahead of the mean register arrival at the slow corner, reads at +0.46 to +0.59 ns, and input setup and hold met at every corner on both revisions, the worst input hold +0.063 ns at the fast corner
   * - G4
     - At 6.666 ns the locked bench's core reset of 20 cycles is 133 ns,
       under the 140 ns that the specification gave as its reason.
     - moderate
     - The requirement derived from the handshake: the core reset must
       outlast the ``clk_cfg`` side's answers to it, 11 cycles at 6.666 ns,
       so 20 cycles stand and the crossing is unchanged.
     - The locked bench's reset runs at 6.666 ns, and the derivation in
       the interface specification.
     - met in the function runs at 6.666 ns: ``core_reset``, ``cfg_reset`` and ``concurrency`` passed with the ID patch; the derivation is in the interface specification, section "150 MHz grade"
   * - G5
     - Moving the store SRAMs moves the three short TopMetal1 ``VDD``
       straps and leaves the input pins facing a macro, so the LEF
       comparison fails late.
     - moderate
     - The SRAM column keeps release 1.4's position, pins are placed from
       release 1.4's LEF view, and a check compares pins, straps, outline
       and keep-out at the floorplan and on the final LEF.
     - The comparison at the floorplan and on the final LEF, seen failing
       once on a moved pin.
     - met in run 62 (record 033): the drop-in comparison passed at the floorplan and on the final database, the grade's LEF equal to release 1.4's view; it failed on a pin moved by one track, a short ``VDD`` strap moved by 2.28 um and a database without the keep-out's obstructions
   * - G6
     - The SRAM clock trunk hung on the test clock mux's output net, whose
       long wire to the SRAM column slowed every branch of the core tree:
       the latest branch rose from 1.81 to 2.71 ns before balancing
       (run 54).
     - serious
     - The SRAM trunk is driven by a buffer of its own beside the root.
     - The clock balance of run 55 and the insertion of the closing run.
     - met in runs 55 and 62: the branch means before balancing were 1.094 to 1.923 ns in run 55, and the mean register insertion of run 62 was 1.717 ns at sign-off
   * - G7
     - Balancing every branch to the latest one let the grade's far E3 and
       E4 gates of channel Y, 0.16 ns later than the 80th percentile, set
       the whole tree's insertion: 1.903 ns at sign-off against the limit of
       1.8 ns (run 58).
     - serious
     - The grade balances to the 80th percentile of the branch means
       (``BALANCE_QUANTILE``), release 1.3 to the latest as before.
     - The mean insertion and the slack of the closing run.
     - met in run 62 (record 033): mean register insertion 1.717 ns, setup +0.337 ns and hold +0.063 ns at sign-off

Release 3.0 review
==================

Release 3.0 is a smaller derivative of the 150 MHz grade, whose prior-sweep
store holds a pair of bins in each word of one single-port SRAM per channel.
The review of its plan raised the findings D1 to D5 below.

.. list-table:: Release 3.0 review findings
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - D1
     - The common sign-off file held the ``[power]`` sources generated for
       the 1,615.95 x 1,077.30 um outline and the macro list of the
       two-port SRAMs. 118 of its 447 sources lie outside the derivative's
       core, and included files add up without overriding one another, so
       the derivative's grid and static drop checks could not pass.
     - serious
     - The macro list and sources belong to each outline. Releases 1.3, 1.4
       and 2.0 include ``signoff/pdm.floorplan.toml`` and release 3.0
       ``signoff/pdm150sp.floorplan.toml``, whose sources are generated from
       its own routed database (plan, section "Single-port derivative").
     - The merged settings of the released configurations compared with
       those before the move, and the derivative's layout group on its first
       routed database.
     - passed: merged settings of ``signoff/pdm.toml``, ``eco/pdm_metal.toml``, ``signoff/pdm150.toml`` and ``eco/rehearsal.toml`` equal to before (``scripts/merged_settings.py``); the derivative's grid and ir checks passed on its first routed database (run 68) and on run 69, with 164 VDD and 162 VSS sources generated from its floorplan database and generated again, equal, from run 69's final database by ``make pdm150sp-power-sources`` (0.08% of drop)
   * - D2
     - A start of routing with placed timing within about 5% of the period
       admits -0.33 ns, and release 1.3 lost about 0.3 ns between placement
       and sign-off on 0.1.4, so the derivative could reach sign-off near
       -0.6 ns.
     - serious
     - Routing starts only with every logic class at least +0.3 ns placed
       on 0.1.4, and the SRAM read classes are judged after the clock tree
       with the advance in.
     - The class report of the trial placement and the global-route figure.
     - passed: every logic class at least +0.357 ns placed on 0.1.4 (run 67) and +0.344 ns (run 69), SRAM reads +0.90 ns after the tree, global routing +0.096 and +0.121 ns without overflow (run records 035 and 036)
   * - D3
     - Runs 62 and 64 recorded the md5 sums of releases 1.3 and 1.4 only,
       so a byte-identical comparison of release 2.0 has nothing to compare
       with.
     - moderate
     - The md5 sums of the final databases of releases 1.3, 1.4 and 2.0 are
       read from a clean build of 8c1b8da before any shared file changes.
     - That record, and the comparison in the closing run.
     - record 034 written, with the sums from run 64's build of 8c1b8da; run 70 rebuilt releases 1.3, 1.4 and 2.0 in a fresh clone of e5af60e and every final database and netlist was byte-identical to them (record 034); the comparison in the closing run of all four releases not yet run
   * - D4
     - CI places only release 1.3, so the derivative's macro placement, pin
       table, grid and macro masters would first be tried in a clean build
       hours later.
     - moderate
     - The derivative's flow through global placement, sign-off's early
       check and the floorplan check in CI, with threads pinned, within
       20 minutes.
     - A CI run with its time.
     - passed: CI ran the derivative's flow through global placement (920 s at four threads), its early check and its floorplan check, 28 steps in 960 s (run record 036)
   * - D5
     - The statement of work describes four two-port SRAMs and five macros,
       and its text holds over the plan, so documents that changed the store
       silently would contradict it. The draft also quoted the die limit as
       1,450,000 um2, where the locked limits give 1,480,000 um2.
     - moderate
     - The specification and the plan say that the derivative's store
       departs from the statement of work at the chip's request and that
       releases 1.x and 2.0 keep it, and the plan quotes the locked limit.
     - The specification's and the plan's sections on the derivative, and
       the goals report.
     - passed: sections written (plan and interface specification, section "Single-port derivative"); sign-off's goals passed in run 69 with the die at 1,339,537.5 um2 against 1,480,000 um2
   * - D6
     - The spare planner searched for a group site along the two axes from
       the middle of the unreached rows. In the derivative's corner between
       the core's north edge and the keep-out every such site crossed the
       keep-out or the edge margin, and global placement stopped with
       FLW-0990 at (1225.8, 912.9) um (run 65).
     - moderate
     - A second search along the diagonals runs when the first finds
       nothing, so the released layouts, whose first search always found a
       site, are unchanged.
     - The derivative's placement, and release 1.3's placement rebuilt with
       the change.
     - passed: 62 groups in run 66, every logic cell within 150 um of a
       complete group in run 68 (worst 131.46 um); release 1.3's
       ``3_place.odb`` byte-identical to run 64's
   * - D7
     - The flow's setup margin does not reach the placement stage, so the
       placed repair stopped at +0.07 ns and left the CORDIC and ``u_norm``
       classes under the +0.3 ns that routing waits for (run 66).
     - moderate
     - The placed repair aims at ``PLACE_SETUP_MARGIN`` where a level sets
       it, 0.35 ns for the derivative.
     - The class report of the placement on both revisions.
     - passed: every logic class at least +0.357 ns on 0.1.4 in run 67
       (run record 035); release 1.3's placement byte-identical with the
       change
   * - D8
     - Two write data pins of the X store SRAM, 470 um from their buffer
       along the macro's pin row, read 0.606 and 0.602 ns of slew against
       0.595 ns at sign-off, and the routed repair round ran only for
       setup and hold misses (run 68, sign-off's electrical check).
     - moderate
     - The routed round also runs for pins over their slew limit and
       resizes their drivers to the next drive strength.
     - Sign-off's electrical check on the derivative's final database.
     - passed: the round took both pins to none on a copy of run 68 and
       four to none in run 69, whose electrical check passed; releases 1.3
       and 2.0 unchanged on copies of run 64's ECO results
   * - D9
     - The derivative's E1 register kept the whole bin number, of which
       only the parity is read, and the derivative's lint failed on the
       eight unread bits.
     - minor
     - E1 keeps the parity alone (``e1_odd_q``).
     - ``make pdm150sp-lint``, and the store proof and planted faults on
       the changed RTL.
     - passed
   * - D10
     - The project's checks named the grade's five SRAMs, so on the
       derivative the floorplan check after global placement failed, and
       the timing and view checks would have timed its macros without a
       Liberty model, with no more than a warning (run 66).
     - moderate
     - Masters, instances, orientations and store layout are settings of
       each level, and every check fails on a macro without its model.
     - The checks on run 64's release 1.3 and 2.0 builds before and after
       the change, and on the derivative's databases.
     - passed: outputs equal on releases 1.3 and 2.0 (254 files), the
       derivative's checks pass on run 68
   * - D11
     - Sign-off's power analysis weighs each SRAM clock-pin condition on
       MEN, WEN and REN by independent pin probabilities. The two-port
       wrappers tie MEN to WEN and MEN to REN, and the single-port wrappers
       drive REN as the inverse of WEN, so the store SRAMs' accesses are
       counted at about half their weight (release 2.0, run 64: 2.29 mW for
       each two-port SRAM in sign-off against 4.49 mW with the counted
       states).
     - serious
     - An own estimate counts the enable states in the workload and stands
       in for sign-off's SRAM clock-pin term; the miss is listed.
     - ``make pdm150sp-sram-power`` and ``make pdm150-sram-power``.
     - open: release 3.0 60.11 mW (run 69) and release 2.0 62.50 mW (run
       64) against 58 mW, ``sram-power`` in the pending list
