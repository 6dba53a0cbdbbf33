Lane clock tree and the SRAM clock pins
========================================

The first lane tree was built with the SRAM clock pins taken off
``core_clk``, so that the tree builder could not put them on a macro tree of
their own. After the tree each SRAM was hung on the register tree by a buffer
of its own, a copy of the nearest ungated leaf buffer, driven from that
leaf's input net.

Nearly every flop of the lane is behind a clock gate, so the nearest ungated
leaf lay 50 to 88 um from each SRAM clock pin. The SRAM clock then arrived
late with a slow edge, and the write ports missed hold by the SRAMs' 50 ps:

::

   clkbuf_8_11__f_core_clk/Y (BUFx4_ASAP7_75t_L)      177.3
   sram_clock_buffer0/Y (BUFx4_ASAP7_75t_L)           199.5   slew 42.8
   u_adjacency.u_sram.u_macro/clk (fakeram_256x128)   264.6   slew 150.6
   library hold time                                   50.0
   slack (VIOLATED)                                   -41.1

The same placement was then built with the SRAMs left on ``core_clk``. The
router's tree builder treats them as plain sinks of the register tree and
balances them with the flops. The SRAM pins came within 10 ps of the flops'
mean at SS, so the flow keeps them on the net, and ``scripts/clock_report.tcl``
fails the stage if their mean moves further from the flops' than the tree's
skew bound (25 ps).

The first tree also used BUFx4 cells and clusters of 24 sinks, with a hold
margin of 10 ps. Hold repair then stopped at the default cap of 20% of the
cells. Almost all of the 3,918 endpoints that missed the margin are scan
inputs, fed from a flop under another clock gate. The rebuilt tree uses
BUFx8, BUFx12 and BUFx16f with clusters of 32, the margin is 6 ps and the
cap 50%.

.. list-table::
   :header-rows: 1

   * - Tree
     - SRAM clock (FF)
     - Flop clock (FF)
     - WNS (SS)
     - Hold (FF)
     - Hold buffers
     - Utilization
   * - SRAMs hung after the tree
     - 264.6 ps
     - 168 ps
     - +2.6 ps
     - -41.1 ps
     - 3,682 (cap)
     - 57.3%
   * - SRAMs on the tree, rebuilt
     - 282 ps at SS (offset -1.0 ps)
     - 283 ps at SS
     - +15.5 ps
     - +6.1 ps
     - 4,717
     - 57.7%

Both runs are on placement estimates, before routing. The tree of the second
run has a skew of 20.4 ps at SS and 17.7 ps at FF, and its slowest clock
edge is 55 ps. The placed lane was already at 54.7%, so the tree and hold
buffers take it 2.7 points over the 55% that the final revision is allowed.
