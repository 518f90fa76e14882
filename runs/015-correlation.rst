=====================================================
015: Correlation of the flow's timing with sign-off
=====================================================

Run 23 missed setup at the slow corner by 0.223 ns on two endpoints of the
Y multiplier, while the ECO stage's repair (global-routing parasitics) read
the block at +0.055 ns and its own extraction at +0.133 ns. The failing path
of run 23's final database was timed again under four parasitic views, with
the flow's SDC (the derates and uncertainty of the func mode) and the slow
corner's libraries.

.. code-block:: text

   view                                   path slack   data path   launch clock
   placement estimate                       +0.257 ns    6.458 ns     2.805 ns
   global route, as the ECO repaired on     +0.645 ns    6.097 ns     2.836 ns
   ECO's own extraction                     +0.133 ns    6.561 ns     2.662 ns
   sign-off (build/signoff, same database)  -0.223 ns    6.914 ns     2.699 ns

1. Cause
========

The net-by-net comparison below lists the driver's load (fF), output slew
(ns) and stage delay (ns) under each view, and the net's length in global
and detailed routing (um). Nets of one or two stages are left out.

========================== ====== ====== ================ ================ ================ ================
Net (driver)               GR um  DR um  global route     fitted RC, GR    ECO extraction   sign-off
========================== ====== ====== ================ ================ ================ ================
e3_prior_y[23] (flop Q)       281    205 78.0/0.50/0.66   70.7/0.45/0.63   64.2/0.41/0.60   68.3/0.44/0.61
_23022_ (_41681_, nor2b_2)    742    644 101.9/0.67/0.60  146.3/0.95/0.79  148.1/0.96/0.80  163.3/1.05/0.87
_23868_ (_42534_, xnor2_1)    202    169 31.1/0.43/0.40   45.9/0.61/0.53   48.9/0.65/0.56   53.4/0.71/0.60
_24048_ (_42715_, xor2_1)      79     66 24.2/0.37/0.50   22.1/0.38/0.53   22.0/0.39/0.54   23.4/0.40/0.57
_24082_ (_42749_, xnor2_1)    209    182 24.2/0.34/0.32   37.9/0.51/0.45   30.8/0.43/0.38   34.2/0.47/0.41
re_rows[52] (_51850_)         216    214 24.8/0.35/0.32   46.3/0.62/0.52   44.4/0.59/0.50   49.3/0.66/0.54
========================== ====== ====== ================ ================ ================ ================

The gap lies in two places, and neither is in detailed routing.

* Global route to extraction (0.82 ns of data path). Every long net of the
  path is routed shorter in detail than in the global route (644 against
  742 um on ``_23022_``), yet it carries 45 to 100% more capacitance after
  extraction. These nets run mostly on Metal5 over the SRAM column and the
  multiplier. The platform's wire figures give Metal5 0.086 fF/um, half of
  Metal4's. A least-squares fit of the extraction of all 36,319 routed nets
  of run 23 over their routed length per layer (``scripts/fit_layer_rc.py``)
  gives 0.179 fF/um for Metal5 and 0.134 to 0.163 fF/um for Metal2 to
  Metal4, and 0.46 to 0.51 ohm/um on every layer, where the platform gives
  0.63 to 2.5 ohm/um. Nets over 500 um read 1.34 times the platform's
  capacitance in the extraction, nets under 50 um 0.88 times. The repair
  therefore sized the drivers of the long nets for loads a third too small.
* ECO extraction to sign-off (0.36 ns). Sign-off's SPEF at the slow corner
  is the nominal extraction with ``*C_UNIT 1.12 PF`` (0.88 at the fast
  corner), and every resistance and net capacitance matches the ECO's own
  SPEF exactly. The ECO stage read its nominal SPEF at both corners, so its
  report missed the 12% of capacitance at the slow corner.
* The placement step's setup repair ran on the platform's figures with no
  corner scaling, because the stock detailed placement step sets them again
  after the flow's own per-corner figures were read.

The rerouting of every net by the ECO stage is ruled out as the cause of
this path, since no net of it was drawn longer than its global route. The
long wire through size-1 and size-2 gates is where the delay lies, and it
was left so because the estimates read it light.

2. Fix
======

``flow/scripts/layer_rc.tcl`` now holds the fitted figures, with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and
the cut resistances that sign-off uses. The placement repair reads them
again. With them, the global-route estimate of the same database reads the
path at -0.107 ns (data path 6.823 ns), 0.116 ns from sign-off, so the
setup margin of the flow was raised from 0.05 to 0.15 ns, and the hold
margin from 0.03 to 0.06 ns. The ECO stage scales its extraction by corner
as sign-off does, and its report then equals sign-off's on run 23's
database:

.. code-block:: text

   Extracted slow max slack: -0.223 ns
   Extracted fast min slack: 0.006 ns

The placement estimate still reads the path 0.48 ns light (+0.476 ns with
the fitted figures), because the Steiner estimate of the 644 um net is
short. That gap is left to the repairs at global route.

3. Repair on the routed block (run 24)
======================================

Run 24 is the new ECO session ``flow/scripts/eco_routed.tcl`` alone, on run
23's final database and its extraction, before any other change reached the
block. The repair ran on the extraction scaled by corner, by sizing and pin
swaps for setup and with hold buffers where a path needed one. Every cell
that the repair left unchanged was locked while the others were legalized,
and only the nets of moved, resized or new cells were routed again.

.. code-block:: text

   Extracted slow max slack: -0.223 ns
   Extracted fast min slack: 0.006 ns
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   [INFO FLW-0971] Routed repair touched 58 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0975] Routed repair kept: setup -0.223 to 0.054 ns, hold 0.006 to 0.028 ns.

The detailed router stopped with neither DRT-1231 nor DRT-1010 on this
database, and took 6 minutes at 4 threads. Sign-off's timing groups
(``signoff run --only timing`` on a copy of the configuration that points at
run 24's database) agreed with the ECO session to the picosecond.

=============================== ========== ==========
Figure (sign-off)               Run 23     Run 24
=============================== ========== ==========
setup WNS, func, slow (ns)      -0.223     +0.054
hold WNS, func, fast (ns)       +0.006     +0.028
hold WNS, shift, fast (ns)      not read   +0.028
port skew (ns)                  0.20       0.197
clock-pin slew, typical (ps)    50         50.3
timing groups passed            7 of 8     8 of 8
=============================== ========== ==========

Only the timing groups were run on run 24. Its routing, DRC, LVS, antennas
and IR drop were not judged by sign-off, and its base placement is run 20's,
made with the platform's wire figures, so run 24 serves as a measurement of
the routed repair and not as the closing run.

4. Outcome of the three attempts
================================

The attempts at the miss were taken in the order that the diagnosis
supports, and the clean builds of ``runs/016-clean-builds.rst`` judged them.

================================= ==============================================================
Attempt                           Result
================================= ==============================================================
correlation (fitted wire          closed the miss: the Y multiplier path and every other met
figures, margins, scaled ECO      setup at sign-off, +0.171 ns (run 26) and +0.246 ns (run 28),
extraction)                       and the ECO's report equalled sign-off's in every run
repair on the routed block        closed run 23's miss on its own (run 24, +0.054 ns); in runs
(second ECO session)              27 and 28 it repaired fast-corner hold with one buffer and
                                  two rerouted nets
structure (placement guide,       not tried: once the estimates were correlated, the path met
fanout tree, shallower trees)     with margin, so no change of structure was justified
================================= ==============================================================

The clock trees were not made shallower. Run 28 still spends 25.5 of 62.7
mW in the clock network, and the 5% derate on 2.3 ns of insertion costs
the worst path about 0.2 ns.
