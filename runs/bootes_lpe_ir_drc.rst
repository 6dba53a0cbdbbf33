Top IR drop and drc after gds-8
===============================

The top's whole run on gds-8 failed its static IR drop and, in a drc-only run
over 250 of the die's 1,250 windows, two M4 rule classes. Both fixes were
built and checked in layouts beside the main build. The drc fix is in the
scripts; the IR fix is not, for the reason below. The top has had no whole
run since gds-8.

IR drop
-------

The check draws each lane's whole power at one node on the lane's centre row,
tied to the middle of all 44 of the lane's M5 pin straps. The network that
the check solves was written out and solved again here, which matched the
check within 5 uV and splits the drop by step (mV on the worst lane, averaged
by current at each level):

.. list-table::
   :header-rows: 1

   * - Rail, M7 pitch
     - M7 straps
     - M7 to M6 vias
     - M6 straps
     - M6 to lane M5 vias
     - lane M5 pin straps
     - Total
   * - VDD, 8.64 um (gds-8)
     - 8.46
     - 1.11
     - 1.28
     - 0.17
     - 9.00
     - 20.01 (3.18%)
   * - VDD, 2.88 um
     - 5.28
     - 0.75
     - 0.58
     - 0.31
     - 3.55
     - 10.48 (1.66%)
   * - VSS, 8.64 um (gds-8)
     - 9.39
     - 0.96
     - 1.10
     - 0.15
     - 10.59
     - 22.19 (3.53%)
   * - VSS, 2.88 um
     - 5.68
     - 0.63
     - 0.52
     - 0.27
     - 5.16
     - 12.27 (1.95%)

The drop accrues in the vertical run from the chip's M8 rows to the lane's
centre row, on the top's M7 and the lane's M5 pin straps in parallel (about
85% before the fix). VSS is worse because the VSS rows lie at y = 40 + 40k um:
the south lanes' centre row (y 54.81) is 14.8 um from the nearest VSS row,
while the north lanes' centre row is 12.5 um from the nearest VDD row. A pitch
of 4.32 um gave 2.16% and 2.46%, over the limit on VSS.

The 2.88 um figures come from a top rebuilt beside the main build
(``--only ir`` with the partitions' powers from their own runs: 61.18 mW per
lane, 12.36 mW for the editor; a first run without them read 0.38% and 0.44%
and is not valid). Global routing had no overflow, and slack, electrical,
routing and clocks passed on it. But its placement moved, and the lanes came
out 31 ps early against the top's registers, over the flow's 25 ps bound at
the final stage, and the flow's own hold report missed by 13.4 ps at 326
endpoints (16,474 hold buffers against 11,531). The change was taken back out
of the scripts; the IR miss stays open until the clock balance is retuned for
the denser grid.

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
