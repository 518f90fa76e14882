=====================================================
001: Metal5 straps over the standard cells
=====================================================

The first power grid had horizontal Metal5 straps (2.0 um wide, 40.32 um
pitch) over the whole core beside the Metal1 rails and the TopMetal1 straps,
with Metal5 joined only to TopMetal1. pdngen stopped on the tap-cell database
of the full design:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 185.0000) - (1565.7600, 204.3400) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (10.0800, 226.5800) - (1565.7600, 245.9200) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Cause
=====

Metal5 runs parallel to the rails, so it cannot feed them, and pdngen treats
the rows between two Metal5 straps as a channel that the next layer above the
rails does not reach. It reported 29 such channels, one for every strap pitch.

Fix
===

The Metal1 rails rise straight to the TopMetal1 straps at every crossing, and
Metal5 straps are drawn only over the SRAMs, in the macro grid that crosses
their Metal4 supply pins. The grid then built without a warning, and
``check_power_grid`` found every shape of ``VDD`` and ``VSS`` connected.

The following table compares the two grids.

================================ ============== ===============
Figure                           Metal5 on core Metal5 on SRAMs
================================ ============== ===============
channels reported (PDN-0178)     29             0
pdngen result                    PDN-0179       built
================================ ============== ===============

Not checked here: static drop, which needs the routed design and its power.
