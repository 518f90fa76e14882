=====================================================
017: Hand-off views and their check
=====================================================

``make views`` was rebuilt to write every view from the ECO stage's final
database, and ``make views-check`` was added to read them back as the chip
would. Both were first run on run 23's database with three threads. The
views of the closing run are given in the release document.

1. Views
========

The LEF abstract that OpenROAD writes with ``-bloat_occupied_layers``
covers the whole die on every layer, the keep-out and TopMetal1 included.
``views.tcl`` therefore replaces its obstructions by Metal1 to Metal5 over
the die less the keep-out square, leaves TopMetal1 to the supply pin straps
and draws nothing on TopMetal2. The SPEF is one extraction with sign-off's
rules, written three times with the capacitance unit of each corner (1.12,
1 and 0.88 pF). Its net totals equal sign-off's own SPEF files of run 23.
ORFS's final netlist leaves out the 67 antenna diodes that the extraction
connects, and reading the SPEF against it gave 371 warnings and four
partly annotated nets, so the views' netlist keeps them.

.. code-block:: text

   make views          82 s   (netlist, LEF and SPEF 12 s, SDC 26 s and 20 s, Liberty 8 s a corner)
   make views-check    31 s

2. Check
========

The check on run 23's views passed and printed the following.

.. code-block:: text

   Keep-out: 215.46 um square at (1400.49, 861.84)
   Supply pin VSS: 21 TopMetal1 straps
   Supply pin VDD: 24 TopMetal1 straps
   Liberty pdm_slow/typ/fast: 226 signal pins each; LEF: 226 signal pins, supply pins VSS VDD
   mode  corner  in setup   in hold out setup  out hold  lib setup  lib hold clk-q max clk-q min
   func  slow       0.211     0.225     1.075     0.351      0.819     2.006     5.004     2.878
   func  fast       2.195     0.052     2.857     0.129      0.140     0.864     2.029     1.262
   shift slow       3.485     0.076    30.524     0.534          -         -         -         -
   shift fast       5.958     0.045    31.342     0.137          -         -         -         -
   views-check: PASS

Four spoilt copies of the views were each seen to fail the check, with
exit status 2.

============================================ =======================================================
Spoilt view                                  First report
============================================ =======================================================
Metal3 obstruction widened to the whole die  ``FAIL: Metal3 obstruction (0.00 0.00 1615.95 1077.30)
                                             reaches into the keep-out``
``source /opt/signoff/sdc.tcl`` added to     ``FAIL: func slow: pdm_func.sdc sources a file``
the func SDC
one loaded net left out of the slow SPEF     ``FAIL: func slow: net of fanout14019/X has loads and
                                             no parasitics``
shift SDC missing                            ``no view .../pdm_shift.sdc``, ``shift slow no
                                             figures``
============================================ =======================================================

3. Limits
=========

The check runs only part of ``check_setup`` (unclocked registers,
unconstrained endpoints, loops and generated clocks), as ``check-gpl``
does. A full ``check_setup`` on the views also lists the reset ports, which
carry a ``set_max_delay`` bound instead of an input delay, the stream
outputs in shift mode, which have no output delay, and 3,013 register clock
pins that both clocks reach through the test clock mux although case
analysis selects one. In shift mode a path search from every input never
ended, because ``scan_mode`` selects the clock ahead of the reference pin
of its own input delay, so inputs held by case analysis are left out of
the port-path search, and every session has a time-out of 600 s that
counts as a failure. Pin positions are compared with 1 um of tolerance,
because the SRAM GDS reaches 0.225 um beyond its abstract. The typical
corner is not timed by the check. ``write_timing_model`` writes VDD and VSS
as plain input pins of the Liberty views.
