=====================================================
007: Cell count and the CORDIC iteration count
=====================================================

The planned size is 31,000 standard cells. The flow's synthesis (Yosys with
``-noabc``, the recipe that met placed timing in run 6) was run on the whole
design at four settings of ``CORDIC_ITERATIONS``, flat, as the main build
synthesizes it. Logic cells leave out the synthesis buffers and tie cells,
which placement and repair replace, and every flip-flop becomes a scan flop
(sg13g2_sdfrbpq_1) at the floorplan.

.. code-block:: text

   N    cells    buffers   logic cells   flip-flops   area (um2, cells only)
   12   42,798    8,964      33,832        3,176        553,957
   14   46,471    9,860      36,609        3,276        589,842
   16   48,097    9,990      38,105        3,376        616,450
   18   83,709   42,095      41,612        3,476      1,229,885

Each further pair of iterations adds one CORDIC stage of about 1,500 to
3,500 logic cells and 100 flip-flops. Twelve iterations come nearest the
planned 31,000 cells, and the RTL default is now 12. At 18 iterations
synthesis left over 42,000 buffers on the wide stage registers, so that count
is not comparable.

Per unit
========

A second synthesis at 12 iterations kept the hierarchy, so that each unit can
be counted. Hierarchical synthesis optimizes less across units and buffers
less, so its total differs from the flat one.

.. code-block:: text

   unit         cells  buffers  ties   logic  flip-flops  clock gates
   u_input        423        6     1     416         167            2
   u_store        745       13     9     723         517            7
   u_cmul_x     8,469      593     1   7,875         383            3
   u_cmul_y     8,469      593     1   7,875         383            3
   u_accum      1,889       27     1   1,861         109            1
   u_norm       3,527      216     2   3,309         299            3
   u_cordic    16,465    1,244     1  15,220         552            6
   u_unwrap       626       11     4     611         117            3
   u_outbuf     1,493       90     1   1,402         523            8
   u_regs         325        9     4     312         170            7
   u_cfg_rx       275       31     3     241         104            2
   top             24        8     3      13           4            0
   total       42,730    2,841    31  39,858       3,328           45

Result
======

The design is 9% over the planned count at 12 iterations. The excess comes
from the adder structure that timing needs: with Yosys's ABC pass the same
RTL at 16 iterations gave 29,100 logic cells but missed placed timing by
0.58 ns (run 5). The specification's size section is corrected to the
synthesized figure. The latency at 12 iterations is 21 cycles, the credits
stay at 8, and the bench's workload run gave 512 cycles a sweep and 21
cycles of latency. The angle error bound becomes 20.4 + 2 units of 2^-18
turn. Nothing was padded or removed to reach a count.
