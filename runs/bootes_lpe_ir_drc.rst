Top IR drop and drc after gds-8
===============================

The top's whole run on gds-8 failed its static IR drop and, in a drc-only run
over 250 of the die's 1,250 windows, two M4 rule classes. Both fixes were
built and checked in layouts beside the main build, from the main build's
partitions and top. The main build has not yet been laid out with them, and
the top has had no whole run on them.

IR drop
-------

The check feeds the top at the crossings of the chip's M8 straps with the
top's M7 straps. M7 is the only vertical supply layer over the lanes, and at an
8.64 um pitch each lane's current met few crossings of its net near the lane's
centre row, where the drop was worst. With M7 at a 2.88 um pitch
(``flow/bootes_lpe/pdn.tcl``), and the feed points generated again from the
routed straps (``make feed-points``), the worst points moved off the lanes.

.. list-table::
   :header-rows: 1

   * - Layout
     - M7 pitch
     - Feed points (VDD / VSS)
     - VDD drop
     - VSS drop
   * - gds-8 (whole run)
     - 8.64 um
     - 344 / 348
     - 3.18%
     - 3.53%
   * - side build of the top, ``--only ir``
     - 2.88 um
     - about three times as many
     - 0.38%
     - 0.44%

The worst point of the side build is a clock buffer of the top
(``clkbuf_9_2__f_core_clk_spine22952`` at 217.3, 186.0). Slack, electrical
and routing passed on that build in a run of their own. The drop per step of
the path (M7, M7 to M6 vias, M6, M6 to the lanes' M5, inside the lane) was not
broken down in this record, and why VSS is worse than VDD is not stated here.

drc
---

Both rule classes lie in the lanes' SRAM supply vias, which the power grid
generator draws where the lane's M5 straps cross the SRAMs' M4 supply bars.

- M4.S.2 (8 markers): where a strap covers only the end of a bar, the wide
  via does not fit and the generator falls back to a VIA45 array, whose M4
  ends 33 nm from the wire on the SRAM's pin in the same row, under the 40 nm
  that the rule asks. Such crossings are now left without a via
  (``flow/lpe_lane/pdn.tcl``).
- M4.W.3 (2,806 markers): the generator grows the M4 of each bar via to the
  bar's 96 nm, an even multiple of the M4 width, which the rule forbids. The
  SRAMs have no layout, so at the top that pad stands alone in the GDS. Those
  vias become one row of cuts without M4 enclosure
  (``flow/lpe_lane/sram_vias.tcl``, run after the grid).

.. list-table::
   :header-rows: 1

   * - Lane layout
     - drc, default draw
     - seed 2
     - seed 3
     - Other checks
   * - lane gds-4 (signed off)
     - pass
     - pass
     - pass
     - whole run SIGNOFF PASS
   * - lane rebuilt with the fix
     - pass
     - pass
     - pass
     - slack, electrical, routing, grid, power and IR (0.31%) pass

Every top marker maps onto a shape of ``build/lpe_lane/final.gds`` (lanes 0
to 3 held 1,096, 572, 716 and 422 of the M4.W.3 markers), and none onto the
top's own wires, the merge or an abstract. The lane's own draws pass on gds-4
as well, since the lane's windows also draw the SRAMs' supply bars from their
abstract, which cover the via pads; a lane run cannot show M4.W.3 with any
seed. The deck's two rules, run flat over the whole GDS with no SRAM shapes,
show what the top sees:

.. list-table::
   :header-rows: 1

   * - GDS
     - M4.W.3 before / after
     - M4.S.2 before / after
   * - lane
     - 7,790 / 0
     - 18 / 0
   * - top, with the rebuilt lane in place of the old one
     - 31,160 / 0
     - 72 / 0

The rebuilt lane is a new layout, not the old one with new vias: setup +54.2
ps at SS, hold +7.0 ps at FF, hold buffers 1,609 to 1,041, cells 17,175 to
16,728. The top's drc check has not been run on a merge with it, and the lane
has had no whole run on it.
