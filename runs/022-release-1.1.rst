=====================================================
022: Release run of release 1.1
=====================================================

Release 1.1 is commit 254f7cf. Its design, flow and constraints are those of
commit 5fec55d, which run 32 built in a fresh clone and sign-off passed
(record 021). The commits between them add documents, run records,
``runs/signoff.csv``, the picture and the clock report script, which the
build does not read.

Release bars on run 32's build
==============================

The clone of run 32 was brought to commit 254f7cf, and sign-off was run
with its release bars on the build folder that run 32 had made, without
rebuilding anything. The run took 518 seconds at 8 threads.

.. code-block:: text

   signoff run signoff/pdm.toml --release -j 8
   PASS  slack        39 of 39 items passed, 58 s
   PASS  drc          3 of 3 items passed, 372 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure that run 32 recorded in ``runs/signoff.csv`` was measured
again within the record check's bounds, and nothing was open. The lock check
had nothing to compare in the clone, which holds no locked copy beside it.
In the working checkout ``signoff lock`` passed: none of the four locked
files (limits, testbench, testbench package, reference model) is missing or
changed.

Clean build of the release commit (run 33)
==========================================

Run 33 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a fresh clone
of commit 254f7cf with an empty build folder. Without ``--record`` the
record check compares every figure with ``runs/signoff.csv`` of run 32.

.. code-block:: text

   [INFO FLW-0970] Routed block meets setup and hold on its extraction, no repair round.
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SCAN PASS
   XCHECK PASS

Of the 87 figures of sign-off's report, 86 equal run 32's exactly, and the
one that differs is the wall time of the RTL simulation (2.21 s against
2.27 s). The README's status and targets therefore hold for the release
commit as built from it. The run took 51 minutes, with the flow at 8
threads and sign-off at 8, and it shared the machine with a run of the
continuous integration for its first 10 minutes.
