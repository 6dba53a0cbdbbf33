Top clock tree, routing and GDS
===============================

The top (``bootes_lpe``) was taken from its placed database to GDS against the
partitions' routed views (lane and editor, both routed). Setup is read at SS
and hold at FF in func, on estimated wires after the tree and on extracted
wires after routing. The partitions enter as their Liberty views, so the top's
slack leaves out paths inside them. Flat timing across the levels is the last
section.

Clock tree
----------

``core_clk`` enters at the middle of the south edge. One buffer
(``core_clk_spine*``) is fixed where the centre channel meets the spine, at
(202.9, 119.3), so the builder's root at the pin drives a straight trunk up the
channel and every branch starts at the spine. The builder balances the lanes'
and the editor's clock pins against their views' clock-tree-path arcs.
``scan_en`` keeps the buffer tree that placement built, 359 buffers with a
fanout of 48 at most.

The first trees were balanced on estimated wires, within 17 ps of the top's
registers at SS. On global routes the same tree read quite differently::

   estimated wires   top registers 435.9 ps, skew 14.2 ps, lane0 offset -10.2 ps
   global routes     top registers 495.7 ps, skew 92.0 ps, lane0 offset -43.9 ps

The east side of the spine and the editor channel came out up to 120 ps late
(``u_hdr_reg1`` at 555 ps against 470 ps for the west band), and the lanes
clocked their header outputs well ahead of the header registers. Hold repair on
global routes then added 10,106 buffers, the editor channel ended with 6,346
hold buffers (4,296 of them in front of ``u_hdr_reg1``), and the channel did
not route (run route-4 below).

The tree is now evened out once on a trial global route inside the clock-tree
step, and each partition's clock pin gets BUFx6f cells in front of it until its
registers sit within 5 ps of the top's mean on those routes: four or five for
the lanes, one for the editor. Hold repair then runs on the same routes, with
the kit's HB delay cells allowed, since some 4,000 west band inputs need about
50 ps each at FF.

The hold repair after the tree had also taken 13,314 buffers when only plain
buffers were allowed. The delay cells brought that to 6,203 (run cts-2).

Routing
-------

Global routing at the platform's cut of a quarter of every layer overflowed by
20,596 (M2 4,731, M4 6,550, M6 5,801, M7 2,672), in the east half of the spine
and the west band. Over the partitions only M6 and M7 are free, so the top now
routes with the whole capacity of each layer, as the lane does.

The router's repair on global routes then added 43,337 buffers in 37,097 nets
(``RSZ-9972``, nets into or over blocks that need sharper edges). No limit asks
for this crosstalk buffering, so it is turned off for the top; the same repair
then added 524 buffers. The one remaining overflow was a double-spaced clock net
at lane 0's clock pin, and the nets into the partitions' clock pins now keep the
default rule.

The flow's constraints leave ``scan_en`` free, so that hold repair covers the
shift paths, but at the functional clock its paths to the ring registers can
never meet the crossing bound. A repair on global routes that timed them (run
route-2) reached -590 ps on ``SE`` pins and was stopped. After the tree the flow
session drops setup from ``scan_en``; both sign-off modes hold it constant.

==========  =====================================  ========  ======  ========  =====  ======  ======
run         change                                 WNS (ps)  hold    overflow  DRC    cells   util
==========  =====================================  ========  ======  ========  =====  ======  ======
cts-1       tree from the pin through the spine              6.0                      48,517  84.7%
cts-2       HB delay cells for hold                0.7       6.0                      41,001  84.2%
route-1     platform's routing cut                                   20,596
route-2     whole capacity, repair timed scan_en                     1                        stopped
route-3     crosstalk buffering on                                   1                        stopped
cts-3       crosstalk buffering off                37.2      6.0                      43,424  84.1%
route-4     tree balanced on estimated wires       -5.2      6.9     1         12,674         failed
cts-4       tree balanced on global routes         -14.4     4.9                      44,690  84.8%
route-5     as cts-4, extracted after the ECO      29.6      6.4     0         0      45,502  85.0%
gds-1       GDS with the partitions merged in      29.6      6.4     0         0      45,502  85.0%
==========  =====================================  ========  ======  ========  =====  ======  ======

Setup of cts runs is on estimated wires (cts-4 on global routes) and that of
route-4 on global routes. Detailed routing of route-4 stopped after ten rounds
with 12,674 markers (``DRT-9910``), nearly all in the north half of the editor
channel::

   93 at ( 394.65 171.36 ) - ( 396.00 172.65 ): more nets than tracks
   85 at ( 396.00 210.26 ) - ( 397.43 211.67 ): more nets than tracks

With the tree balanced on global routes, hold repair there needed 169 buffers
in place of 10,106, and detailed routing closed with no marker in 4 min 48 s.
The ECO after extraction added 186 hold buffers. Antenna checks found nothing.
The GDS holds the partitions' own layouts (``build/views/*.gds``).

Clock on the extracted layout
-----------------------------

The global routes overstate the long clock nets: on the extracted layout the
top's registers are back at 434.6 ps, and the delay cells now put the lanes'
registers late::

   corner slow: top registers 434.6 ps, skew 32.6 ps
     u_editor offset -4.1 ps, u_lane0 38.4, u_lane1 30.4, u_lane2 38.5, u_lane3 30.1
   corner fast: top registers 265.5 ps, skew 18.9 ps
     u_editor offset 4.8 ps, u_lane0 27.0, u_lane1 24.3, u_lane2 27.0, u_lane3 24.1

This fails the stage's bound of 25 ps (``FLW-0976``), so ``final-bootes_lpe``
stops there, before the ring clock's report. On global routes after the tree
the ring clock had 298.7 ps of insertion and 14.2 ps of skew at SS, with a
106.7 ps edge at its first buffer, which a long wire from the pin under the
editor drives.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the lane's, the editor's and the top's final
netlists and reads each SPEF, a partition's under each of its instances, in
func with the top's constraints and the partitions' derates. It was run on the
routed top (``6_final``) with the partitions' routed views. All six files were
read; 1,763 drivers without wire are the unused carry outputs of adders.

======  ===========  ===========  =================================================
corner  setup (ps)   hold (ps)    worst hold end
======  ===========  ===========  =================================================
SS      +53.1        +21.7        ``u_editor/u_channel0...stored_bytes[139]/SI``
FF      +218.9       +5.0         ``u_editor/u_channel1...stored_bytes[284]/SI``
======  ===========  ===========  =================================================

Both corners pass with the lanes 24 to 38 ps late, which only flat timing can
show. The ring paths, the shift mode and the typical corner were not run flat.

Not run or open
---------------

- The lanes' delay chains are about two cells too long on the extracted
  layout. They must be sized from extracted figures, in an ECO on the routed
  database or with a calibrated target in the clock-tree step.
- ``make flat-timing`` waits for ``final-bootes_lpe``. The figures above come
  from the same script run by hand on ``6_final``.
- Sign-off, DRC and LVS decks and the shift mode were not run on the routed
  top. The flow reports two slew violations under its own constraints.
- The flow's own drop (0.44% on VDD and 0.50% on VSS at SS) counts only the
  top's own 22.8 mW with the flow's default feed. It is not the figure against
  the top's 2% share, which needs the chip's M8 feed points.
- ``scripts/clock_report.tcl`` takes the partitions' clock pins for SRAM pins and
  fails them against the flops, so the top reports ``core_clk`` with
  ``flow/scripts/top_clock_balance.tcl`` and only ``ring_clk`` with it.
