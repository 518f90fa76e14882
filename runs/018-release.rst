=====================================================
018: Release run of release 1.0
=====================================================

Release 1.0 is commit c20d8bb. Its design, flow and
constraints are those of commit 7c53ea6, which run 28 built in a fresh
clone and sign-off passed. The commits between them add documents, run
records, ``runs/signoff.csv`` and the picture.

1. Release bars on run 28's build
=================================

The clone of run 28 was brought to commit c20d8bb, and sign-off was run
with its release bars on the build folder that run 28 had made, without
rebuilding anything.

.. code-block:: text

   signoff run signoff/pdm.toml --release --out build/signoff_release -j 6
   PASS  slack        39 of 39 items passed, 201 s
   PASS  drc          3 of 3 items passed, 415 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure recorded in ``runs/signoff.csv`` by run 28 was measured again
within the record check's 2%. The lock check had nothing to compare in the
clone, which holds no locked copy beside it.

2. Clean build of the release commit (run 29)
=============================================

Run 29 is ``make signoff SIGNOFF_ARGS="--release -j 8"`` in a fresh clone
of commit c20d8bb with an empty build folder. Without ``--record`` the
record check compares every figure with ``runs/signoff.csv`` of run 28.

.. code-block:: text

   [INFO FLW-0975] Routed repair kept: setup 0.241 to 0.241 ns, hold -0.009 to 0.029 ns.
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FLOORPLAN CHECK PASS
   CLOCK CHECK PASS
   GDS CHECK PASS
   SCAN PASS
   XCHECK PASS

Of the 87 figures of sign-off's report, 86 equal run 28's exactly, and the
one that differs is the wall time of the RTL simulation (1.81 s against
2.14 s). The verdict and every figure of the README's status and targets
table therefore agree with run 29, and nothing in the README had to be
corrected. The run took 63 minutes, with the flow at 8 threads and
sign-off at 8.
