=====================================================
002: First checks after global placement
=====================================================

The first run of ``make -f flow/flow.mk gpl`` on the full design reached
global placement, and ``check-gpl`` failed in every mode. A first sign-off
``--early`` run on the same database failed its ``sdc`` check.

.. code-block:: text

   FAIL: flow: macro u_unwrap.u_phase_store.u_macro lies outside the core
   FAIL: flow: 10898 supply pins unconnected
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FAIL: func: Warning: There are 8 unconstrained endpoints. {u_cmul_x.re_e5_q[22]$_DFF_P_/SCD} ...
   fail input_delay/shift: in_data[0], in_data[10], in_data[11] and 63 more: no [[timing.port]] gives input_ns

Causes and fixes
================

``place_macro`` moves a macro by up to one track pitch to put its pins on the
tracks. The phase store, placed flush with the core's east edge, moved 0.42
um past it. It now keeps 1 um from that edge.

The port buffers and repair buffers that global placement adds come without
supply connections. A ``global_connect`` now follows global placement,
resizing and detailed placement. ``check_power_grid`` also counted every cell
that was not yet on its row as unconnected, so the check after global
placement traces only the fixed cells and counts unconnected supply pins on
all of them.

In functional mode the heads of the eight chains had only ``scan_in`` before
them, which had no clock. The scan ports are now timed against both clocks in
the functional and flow constraints, with a bound in place of the setup
relation between the asynchronous clocks.

In shift mode the specification gives the streams no budget, so their ports
are bounded by one shift period instead of a clock. The timer lists an
endpoint that only such a bound reaches as unconstrained, so ``check-gpl``
looks each listed endpoint up again and fails only where no finite
requirement exists.

Before this run, the first synthesis had also shown that the snapshot
register is named after the port that it drives (``u_regs.snap[3]``, not
``u_regs.snap_q[3]``). The crossing bounds now name the launch side by its
clock (``STA-0363`` had reported ``u_regs.snap_q*/CLK`` not found).

Results
=======

The following table gives the checks before and after the fixes.

============================== ============ ==========
Check                          First run    After
============================== ============ ==========
check-gpl, flow                fail         pass
check-gpl, func                fail         pass
check-gpl, shift               fail         pass
sign-off --early               FAIL (sdc)   PARTIAL
============================== ============ ==========
