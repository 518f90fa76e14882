=====================================================
029: ID register in metal on release 1.3
=====================================================

Runs 48 to 50 made and signed off the ID register of release 1.4 on the
final database of run 45, release 1.3's closing run, in a checkout whose
``build/pdm`` and ``build/signoff`` were run 45's folders, read only. Each
wrote its own ``build/metal``. Run 48 found a fault in the first change
file, run 49 is the corrected change, and run 50 is ``make metal-release``
on it, with every group of ``eco/pdm_metal.toml`` and the project's checks.

.. code-block:: sh

   make metal-eco CHANGE=eco/id.change NUM_CORES=8                    # runs 48, 49
   signoff run eco/pdm_metal.toml --only logic,timing,layout,decks,goals -j 8 \
       --out build/metal/signoff_try2                                 # runs 48, 49
   make metal-release NUM_CORES=8 SIGNOFF_ARGS="-j 8"                 # run 50

1. The change
=============

ID reads 0x000A1301 (block code 0x000A, base release 0x13, metal revision
0x01), whose six bits that are 1 are 0, 8, 9, 12, 17 and 19. Their read
data registers lie along the south edge between x = 793 and 911 um, under
spare groups g01 (836, 81 um) and g02 (947, 81 um), the only complete groups
within 150 um of the four western ones. ``make spare-find X=880 Y=70 N=3``
lists the three nearest free spares of each kind, g01, g02 and g08 (836,
209 um), for every gate kind.

``read_id`` is built from nets of release 1.3's netlist: ``_18815_``
(``access``), ``_18812_`` (``!cfg_we``), ``_18804_`` (``!cfg_addr[3] &&
cfg_addr[2]``), ``net3963`` (``cfg_addr[1]``) and ``net3962``
(``cfg_addr[0]``). Each gains one load, and the largest fanout after the
change is 6. The following table lists the spares of run 49's change, with
the distance from each to the centre of the other pins on its nets and the
nearest spare of its kind that was still free (the stage's report).

=================== ===== =============================================== ======== ================
Spare               Group Function                                        Distance Nearest free of
                                                                                   the kind
=================== ===== =============================================== ======== ================
``and2_0``          g02   read access                                     107.5 um g03, 226.5 um
``nand2_0``         g02   address, bits 3 to 1                            98.5 um  g01, 121.5 um
``nor2_0``          g02   address 0x6                                     95.8 um  g03, 214.8 um
``and2_0``          g01   ``read_id``                                     55.8 um  g08, 178.7 um
``or2_0``           g01   bit 0                                           50.0 um  g08, 178.5 um
``nor2_0``,         g01   bit 8                                           42.5 um  g08, 171.0 um
``inv_0``
``aoi21_0``,        g01   bit 9, A2 on ``spare_g01_hi_1``                 17.2 um  g02, 98.9 um
``inv_1``
``mux2_0``          g01   bit 12, A1 on ``spare_g01_hi_1``                23.2 um  g08, 151.7 um
``or2_0``           g02   bit 17                                          93.7 um  g08, 172.2 um
``mux2_0``          g02   bit 19, A1 on ``spare_g02_hi_1``                73.4 um  g08, 186.9 um
=================== ===== =============================================== ======== ================

2. Run 48: the first decode
===========================

The first change file decoded ``read_id`` as an ``oai21`` of the address
match and the read access followed by an inverter. That gives
``(addr_n | cfg_addr[0]) & read``, not ``!addr_n & !cfg_addr[0] & read``, so
``read_id`` was high on reads of 0x5 as well. The stage routed it cleanly,
and sign-off's partial run then failed in three places:

.. code-block:: text

   FAIL  equiv   fail registers: 6 of 3113 registers' next states differ from the synthesised
                 netlist: u_regs.cfg_rdata[0], u_regs.cfg_rdata[12], u_regs.cfg_rdata[17], ...
   FAIL  rtl     fail registers: 6 of 3151 registers' next states differ from the RTL: ...
   ERROR power   the workload test=workload fails on the final netlist: BENCH FAIL workload:
                 read of 5 gave 000a130b, expected 0000000a

The decode is now an ``and2`` of ``access`` and ``!cfg_we``, a ``nand2`` and
a ``nor2`` for the address, and an ``and2`` for ``read_id`` (finding I6 of
the design review).

3. Run 49: the stage
====================

The stage took 8 minutes at 8 threads.

.. code-block:: text

   record: 1296 spare and tie cells match the database, 1008 spares free
   antenna: 0 nets with violations at the start
   reconnected: 12 spares (...), 31 nets changed
   refused wires: 0 nets rerouted ahead of the router
   nets_rerouted: 31
   routing violations: 0
   antenna: 0 nets with new violations after routing
   compared: 102675 instances and 1296 spares, 0 changes, 0 unrouted nets

The router did not stop and no antenna violation appeared, so neither the
retry on router-named nets nor the rerouting with lifted guides ran. The
changed paths are on ``clk_cfg`` with the port's 8 ns input budget, and the
stage's own timing on its extraction gave the following for the worst path
through each kind of net.

===================== ========= ========= ========= ========= =========
Net                   Span (um) Setup,    Setup,    Hold,     Hold,
                                slow (ns) fast (ns) slow (ns) fast (ns)
===================== ========= ========= ========= ========= =========
``metal_id_sel``      132.8     +9.235    +10.839   +0.984    +0.332
``metal_id_d17``      118.7     +8.234    +10.458   +1.019    +0.341
``_18815_``           110.6     +8.653    +10.620   +0.548    +0.174
``net3962``           177.9     +8.406    +10.505   +0.739    +0.252
===================== ========= ========= ========= ========= =========

``scripts/mask_diff.py`` on the GDS of the rehearsal (run 46) against run
45's found Metal1 to Metal5 and Via1 to Via4 changed, 9 of 34 layers, and
nothing else. Run 50 gives the same comparison for the ID register.

4. The test patch
=================

``eco/id_bench.patch`` changes the bench's register model at 0x6 and adds
the ID checks inside four runs. Every changed or added hunk has the reason
in the following table (line numbers of the patched bench).

===== =========== ==========================================================
Hunk  Lines       Reason
===== =========== ==========================================================
1     437         ``ID_VALUE``, from the interface specification
2     481         ``read_value`` returns the ID at 0x6, so the access
                  monitor checks every read of 0x6 in every run
3     1447, 1451  write patterns for ID (all ones, zero, the complement),
                  fixed values, so the random stream is unchanged
4     1457        the reset-value loop over 16 addresses expects the ID at
                  0x6, 0x7 to 0xF stay zero
5     1479-1485   writes to ID, each held into a read of ID, then every
                  address read and compared
6     1602-1607   an ID read in each of the 24 core resets of
                  ``test=core_reset``, failing if it outlasts the reset
7     1613-1614   on odd steps the first access after the core reset is the
                  ID read
8     1705        an ID read in scan mode with ``scan_en`` low
9     1783-1784   on odd steps the first access after a port reset is the
                  ID read
10    1810-1814   on odd steps the first access after both resets is the ID
                  read
11    1923        declaration of the count of ID reads
12    1992        an ID read in the core reset of 120 cycles of
                  ``test=concurrency``
13    2029-2031   label and count reset
14    2039-2049   ID reads back to back until the sweeps are sent, failing
                  if none was made
15    2073        the count of ID reads printed
===== =========== ==========================================================

The patched bench on the patched RTL passed 12 of 12 runs in 2.4 s in
Verilator. The checks were seen to fail as follows.

==================================================== =====================================================
Case                                                 Result
==================================================== =====================================================
patched bench, release 1.3 RTL                       registers, core_reset, cfg_reset and concurrency fail:
                                                     ``read of 6 gave 00000000, expected 000a1301``
locked bench, patched RTL                            registers fails: ``read of 6 gave 000a1301, expected
                                                     00000000``
locked bench, release 1.3 RTL                        12 of 12 pass
bench model with ID 0x000A1302                       the same four runs fail
ID reads placed after the streams ended              concurrency fails: ``no ID read while the streams
                                                     ran``
ID read moved past the core reset                    core_reset fails: ``ID read outlasted the core
                                                     reset``
==================================================== =====================================================

5. Project checks of the metal variant
======================================

The spare checks read the change file. Each was seen to fail on a bad
input, in a scratch folder.

============================================= ===============================================================
Bad input                                     Result
============================================= ===============================================================
change naming another net for one pin         ``FAIL: ... line 43: spare_g01_or2_0/B is on metal_id_sel, not
                                              metal_id_sel_n``
claimed pin left out of the change            ``FAIL: spare_g02_nand2_0/Y is on metal_id_addr_n, the change does
                                              not name it``
netlist with an unused spare off its tie      ``FAIL: spare_g05_nand2_0 is not as recorded: B=net3962``
tie net with nine loads                       ``FAIL: spare_g00_hi_0 has 9 loads, more than 8``
run 48's change against run 49's netlist      10 problems, ``spare_g02_oai21_0 is claimed but still as recorded``
rehearsal change for the reach check          ``SPARE REACH FAIL: 5 problems``
============================================= ===============================================================

The 0.1.4 timing check now fails on any message of the SPEF reader, on a
net with a driver and a load but no parasitics, and on a net with loads
outside its parasitics. On release 1.3's database and extraction it passes
with every figure unchanged. On run 49's database with release 1.3's
extraction it failed in all six sessions:

.. code-block:: text

   FAIL: func slow: 12 nets with a driver and a load have no parasitics: metal_id_sel
         metal_id_d9_n metal_id_d8 metal_id_d9 metal_id_d12
   FAIL: func slow: 13 nets have loads outside their parasitics: _18804_ _18812_ _18815_
         _00460_ _00458_
   TIMING REV FAIL

With run 49's own extraction it passed (functional setup at the slow corner
+0.1415 ns, as on release 1.3). ``make metal-views`` and
``make metal-views-check`` passed on run 49's database, the largest model
arc differing by 6.01 ps (``scan_out[4]``, fast corner), as for release
1.3. The setup arcs of ``cfg_addr`` and ``cfg_req`` in the models grow by up
to 0.70 ns through the decode (``cfg_addr[2]``, 0.1.4, slow corner, 1.032 to
1.732 ns).

The metal stage's parser was shown on ten real DRT-1010 lines of run 15 and
a DRT-1231 line of run 17, kept in ``tests/fixtures/router_stops.txt``
(``make metal-parser-check``): every net name came out whole. With the
expression of the frozen ECO stage in a scratch copy it gave ``c n s`` and
failed.

6. Run 50
=========

Run 50 ran ``make metal-release`` on run 49's database, in a checkout of
commit 1e0eae5 with the test patch: the patched copy and its synthesis,
sign-off with ``eco/pdm_metal.toml`` and the project's checks. The metal
stage was not run again, since its inputs were unchanged. Sign-off passed 30
checks: every function group on the patched copy (bench 16 of 16 items,
gate-level simulation of all twelve runs on the resynthesized and the
final netlist, 24 of 24, coverage, mutants), equiv and rtl against the
patched copy, frozen against run 45's final database, timing, layout, decks,
power, static drop and the goals of section 3 of the configuration. It
failed only the record check, since ``runs/signoff.csv`` had no row for the
configuration and the run was not made with ``--record``. Levels, rebuilt and
faults had nothing to judge.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 2 of 10880 compare points rest on 20000 random cycles (u_norm.x[22], u_norm.x[23])
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 98 (control): .../rtl/pdm_input.sv:225: u_input.e0_valid_q is never reset
   PASS  drc          3 of 3 items passed
   PASS  goals        12 of 12 items passed
   ERROR record       runs/signoff.csv has no row for pdm-metal: run once with --record, and commit it

The surviving mutant is that of release 1.3, explained in the verification
document (section Mutants). The project's checks passed: floorplan, clocks,
GDS layers and keep-out, spares against the record and the change (1296 of
1296 in the GDS, the twelve used ones as the change says, at most 8 loads on
a tie net), scan shift through the eight chains of the metal netlist,
four-state reset on the patched RTL, and the timing on 0.1.4 on the metal
sign-off's extraction with every net annotated. The reach of the groups
that the change leaves complete is reported only: 457 of 43,764 logic cells
lie beyond 150 um of one, the worst at 249.2 um, because g01 and g02 were
the only groups near the register port.

The following table compares the figures with run 45's.

=================================== ============== ==============
Figure                              Run 45         Run 50
                                    (release 1.3)  (metal)
=================================== ============== ==============
setup, functional, slow, 0.1.3      +0.3539 ns     +0.3539 ns
setup, scan shift, slow, 0.1.3      +3.8128 ns     +3.8082 ns
hold, functional, fast, 0.1.3       +0.0656 ns     +0.0657 ns
hold, scan shift, fast, 0.1.3       +0.0656 ns     +0.0657 ns
setup, functional, slow, 0.1.4      +0.1415 ns     +0.1415 ns
hold, fast, both modes, 0.1.4       +0.045 ns      +0.045 ns
power, workload                     47.651 mW      47.652 mW
clock network power, workload       9.992 mW       9.992 mW
wire length                         1,791,552 um   1,793,392 um
vias                                274,626        274,709
cells added, removed, resized,      (start)        0, 0, 0, 0
moved
nets rerouted (sign-off's count)    (start)        36
=================================== ============== ==============

``make metal-mask-diff`` compared the GDS with run 45's, layer by layer.

.. code-block:: text

      layer name            xor_um2  shapes_before  shapes_after
       8/0  Metal1            0.061        2195005       2195017
      10/0  Metal2          173.987        1505515       1505649
      19/0  Via1              0.935         865320        865332
      29/0  Via2              5.632         509755        509809
      30/0  Metal3          246.012         614924        615042
      49/0  Via3              0.686         252871        252886
      50/0  Metal4           49.753          63591         63616
      66/0  Via4              0.072         125959        125961
      67/0  Metal5           22.522          25129         25132
   MASK DIFF: 9 of 34 layers differ

The change needs new Metal1 to Metal5 and Via1 to Via4 masks, and every
other layer, TopVia1 to TopMetal2 included, is that of release 1.3.

7. Not run
==========

No change used a spare flop, so the rewiring of a spare flop's scan link is
still not exercised. The router did not stop in the stage, so its retry on
router-named nets ran only on the recorded lines of section 5.
