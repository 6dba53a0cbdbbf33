Area recovery before the freeze
===============================

Runs lpe_lane gds-4 and lpe_editor gds-5 (the layouts in the frozen outlines,
with the budgets re-derived on the frozen top), against the signed-off
partitions of the first pass, and the top's gds-8 against its gds-3.

The first routed layouts spent 4,080 hold buffers in the lane and 12,825 in
the editor, by the layout report's count. Two causes made most of them. Scan
chains were stitched by location across clock-gate branches, so nearly every
link crossed from one branch of the tree to another. On the lane's tree before
repair, 1,190 of 1,331 links between branches were under 14 ps of hold slack
at FF, and 1 of 1,202 links inside one leaf. The second cause was a minimum
input delay of 0 on every partition input, although a top register drives
each of them, so every input that reaches a register directly was padded.

Fixes
-----

* Chains are stitched by clock gate (or, for ungated flops, by clock net),
  nearest group first, and stitched again after the tree by leaf net before
  hold repair. On the same lane tree, 100 of 5,374 scan inputs were then under
  14 ps.
* Each partition input driven by a top register has a minimum delay derived
  from flat timing at FF (run flat-4, timing budgets document). The editor's
  streams got 100 ps, which removed most of its input padding.
* The hold margin went from 6 to 2 ps. Flat timing (flat-4) read hold inside
  each partition as the partition alone did (lane 5.7 ps at FF both ways,
  editor 5.0 ps in flat against 0.6 ps alone, where the worst path alone was
  an input under a 0 ps budget). The 4 to 6 ps difference that the margin
  was set for was not found in this design. Sign-off read the lane 0.4 ps
  below the flow's figure, and 2 ps covers that.

Each output of a partition also gained a buffer at its pin (533 in the lane,
1,104 in the editor), which costs area, and the lane a 40 um tree buffer
distance. The minimum delays were derived first on the layouts of flat-3
(lane gds-3 and editor gds-4 were built with them: 1,371 and 3,388 hold
buffers) and again on the frozen top, where four groups arrived earlier, and
the lower figures cost the lane 238 and the editor 765 hold buffers more.

Results
-------

Utilization is placed cells, taps and macros over the core, from the layout
report. The outlines changed at the same time (lane 181.98 to 192.78 um wide,
editor 73.98 to 69.768 um), so the last column gives the new placed area in
the old core as well.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, before / after
     - Hold buffers, before / after
     - Cell area um2, before / after
     - Utilization, before / after (after, in the old core)
   * - lane (base)
     - 19,514 / 17,175
     - 4,080 / 1,609
     - 3,405.3 / 3,232.4
     - 57.3% / 53.1% (56.3%)
   * - editor (base)
     - 47,361 / 38,652
     - 12,825 / 4,153
     - 6,922.9 / 6,200.0
     - 51.7% / 49.3% (46.4%)

The lane kept 1,609 hold buffers. Of the scan links, those between leaf groups
remain, and the lane's SRAM inputs need about 50 ps of hold at every corner.

The top's figures are in the record of its layout in the frozen die
(``bootes_lpe_freeze.rst``).

Not checked
-----------

The share of the remaining hold buffers by cause (scan input, SRAM input,
partition input) was not counted on the new layouts.
