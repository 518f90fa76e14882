=====================================================
028: Metal-only ECO rehearsal on release 1.3
=====================================================

Run 46 rehearsed the metal-only ECO stage once on the final database of
run 45, the closing run of release 1.3. It is not a release and is not
built by ``make signoff``. The stage of commit c3cf9c1 was run in a clone
whose ``build/pdm`` was run 45's build folder, read only, and wrote the
``metal`` variant of its own ``build/metal``.

.. code-block:: sh

   make metal-eco CHANGE=eco/rehearsal.change NUM_CORES=8
   make metal-signoff SIGNOFF_ARGS="-j 8"

1. The change
=============

``make metal-candidates`` proposed live functional nets with at least
2.0 ns of setup and 0.1 ns of hold at both corners on the ECO stage's
extraction and no antenna diode, from which ``eco/rehearsal.change`` takes
two inverter pairs.

- ``net13667``, which drives the enables of three copies of the
  ``u_store.u_gate_e1`` clock gate and a fanout buffer, through
  ``spare_g14_inv_0`` and ``spare_g16_inv_0`` (two groups 170 um apart in
  channel Y), with new nets of 169 um and 542 um.
- ``_25094_`` in channel Y, between Y0 and Y1, through ``spare_g15_inv_0``
  and ``spare_g15_inv_1``, with an output net of 265 um.

2. The stage
============

The stage took 7 minutes at 8 threads, and its report gave the following.

.. code-block:: text

   record: 1296 spare and tie cells match the database, 1008 spares free
   antenna: 0 nets with violations at the start
   reconnected: 4 spares (spare_g14_inv_0, spare_g16_inv_0, spare_g15_inv_0, spare_g15_inv_1), 9 nets changed
   refused wires: 0 nets rerouted ahead of the router
   nets_rerouted: 9
   routing violations: 0
   antenna: 0 nets with new violations after routing
   compared: 102675 instances and 1296 spares, 0 changes, 0 unrouted nets

The router did not stop, so the retry on router-named nets was not
exercised. No antenna violation appeared, so the rerouting with guides
lifted to Metal5 was not exercised either.

===================== ========= ========= ========= ========= =========
Net (after)           Span (um) Setup,    Setup,    Hold,     Hold,
                                slow (ns) fast (ns) slow (ns) fast (ns)
===================== ========= ========= ========= ========= =========
``net13667``          101.6     +1.730    +5.270    +3.134    +0.989
``metal_1_mid``       169.1     +1.730    +5.270    +3.134    +0.989
``metal_1_out``       542.0     +1.730    +5.270    +3.134    +0.989
``_25094_``           93.8      +2.442    +5.424    +2.191    +0.758
``metal_2_out``       264.9     +2.442    +5.424    +2.191    +0.758
===================== ========= ========= ========= ========= =========

The slack of the two nets before the change was read by the candidate
search only, which proposed them for at least 2.0 ns of setup and 0.1 ns of
hold at both corners. It was not read again for this record.

3. Sign-off
===========

Sign-off ran with ``eco/rehearsal.toml``, the limits of the block, and a
``[frozen]`` table with run 45's final database as its start, keeping base
layers, logic, pins and outline and the layers above Metal5.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 50 s
   PASS  frozen       8 of 8 items passed, 104 s
   PASS  routing      6 of 6 items passed, 147 s
   PASS  lvs          11 of 11 items passed, 272 s
   PASS  drc          3 of 3 items passed, 899 s
   SIGNOFF PARTIAL pdm-metal (not signed off): 18 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, rebuilt, levels, goals, faults, record

All 18 checks of the frozen, timing, layout and decks groups passed. The
frozen figures are 0 cells added, removed, resized or moved, and 15 nets
rerouted (the stage's 9 and six neighbours whose wires the router moved).
Setup at the slow corner is +0.354 ns and hold at the fast corner
+0.066 ns, as in run 45. The function was not signed off: the bench,
equivalence and the other checks outside these groups were not run, as
``--only`` leaves them out.

On revision 0.1.4 (``scripts/timing_rev.sh`` on the rehearsal's database
and sign-off's extraction of it) both modes pass at every corner with no
failing endpoint: setup +0.141 ns at the slow corner, hold +0.196, +0.109
and +0.048 ns in functional mode and +0.196, +0.117 and +0.045 ns in scan
shift at the slow, typical and fast corners.

4. The frozen comparison failing once
=====================================

A copy of the rehearsal's database with one filler removed failed the
frozen comparison.

.. code-block:: text

   removed FILLER_278_2894 at 1399200 1062180
   FAIL  frozen       7 of 8 items passed, 43 s
           fail base_layers: 1 changes: FILLER_278_2894 (sg13g2_fill_2 gone from 1399.2 1062.18 R0)

The stage's own checks were each seen to fail on a trial database: a spare
in use, an absent spare, a spoilt record, a spare pin used without a
claim, a claimed spare left with an open pin, a net left without a driver,
and a filler moved by one site before the database is written.

5. Not run
==========

- A change that uses a spare flop, which must also rewire its scan link.
- The stage's rerouting of a net with a new antenna violation was run only
  on a scratch copy of the trial, not in this rehearsal.
- Sign-off's frozen comparison with Metal1 to Metal5 held. On a trial of
  the stage the router rewired 43 to 95 neighbouring nets a layer, so
  those layers are left free.
