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
step, and each partition's clock pin gets BUFx6f cells in front of it. The
number is set from the offset that the partition's registers are expected to
have once extracted (see the section on the extracted layout below). Cells are
added while one more brings that offset nearer to zero. Hold repair then runs on the same routes, with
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

==========  =====================================  ========  ======  ========  ======  ======  =======
run         change                                 WNS (ps)  hold    overflow  DRC     cells   util
==========  =====================================  ========  ======  ========  ======  ======  =======
cts-1       tree from the pin through the spine              6.0                       48,517  84.7%
cts-2       HB delay cells for hold                0.7       6.0                       41,001  84.2%
route-1     platform's routing cut                                   20,596
route-2     whole capacity, repair timed scan_en                     1                         stopped
route-3     crosstalk buffering on                                   1                         stopped
cts-3       crosstalk buffering off                37.2      6.0                       43,424  84.1%
route-4     tree balanced on estimated wires       -5.2      6.9     1         12,674          failed
cts-4       tree balanced on global routes         -14.4     4.9                       44,690  84.8%
route-5     as cts-4, extracted after the ECO      29.6      6.4     0         0       45,502  85.0%
gds-1       GDS with the partitions merged in      29.6      6.4     0         0       45,502  85.0%
cts-5       chains sized for extracted wires       -16.4     5.7                       46,510  84.9%
route-6     as cts-5, extracted after the ECO      -6.9      6.4     0         0       48,690  85.1%
gds-2       GDS of route-6                         -6.9      6.4     0         0       48,690  85.1%
cts-6       as cts-5, editor scan output net kept  -16.4     5.7                       46,510  84.9%
route-7     as cts-6, extracted after the ECO      79.4      6.3     0         0       48,806  85.2%
gds-3       GDS of route-7                         79.4      6.3     0         0       48,806  85.2%
==========  =====================================  ========  ======  ========  ======  ======  =======

Setup of cts runs is on estimated wires (cts-4 to cts-6 on global routes) and
that of route-4 on global routes. Detailed routing of route-4 stopped after ten rounds
with 12,674 markers (``DRT-9910``), nearly all in the north half of the editor
channel::

   93 at ( 394.65 171.36 ) - ( 396.00 172.65 ): more nets than tracks
   85 at ( 396.00 210.26 ) - ( 397.43 211.67 ): more nets than tracks

With the tree balanced on global routes, hold repair there needed 169 buffers
in place of 10,106, and detailed routing closed with no marker in 4 min 48 s.
The ECO after extraction added 186 hold buffers. Antenna checks found nothing.
The GDS holds the partitions' own layouts (``build/views/*.gds``).

Run route-6 also routed with no marker, in 9 min, and ends 6.9 ps short in func
at SS on one end, ``scan_out[8]``, whose path starts at the editor's
``scan_out[0]``. The editor's view gives that output 33.8 fF of its own and
404.8 ps, and its slew is 329 ps against the limit of 320 ps whatever the top
hangs on it. The ECO after extraction counts it as a limit missed, so it ran
all six rounds, and each round buffered that net again. Setup in the flow's
mode fell from +58.9 to +1.6 ps on the way. The slew check after the last
round::

   Pin                                    Limit    Slew   Slack
   u_editor/scan_out[0]                  320.00  329.05   -9.05 (VIOLATED)

The output's budget ends 8.5 ps earlier in func than in the flow's mode, so the
same path is met there (+1.6) and missed in func (-6.9).

The clock-tree step now marks as don't-touch the net of every partition output
that is still over the slew limit after its repairs. Only the editor's
``scan_out[0]`` is, and its slew on the kept net is 407 ps. In run route-7 the
ECO repaired hold in its first round and touched no net in the other five, and
setup stayed at +59.2 ps in the flow's mode (+79.4 ps in func). The tree and
the repairs before it are the same as in cts-5.

Clock on the extracted layout
-----------------------------

The global routes overstate the long clock nets: on the extracted layout the
top's registers are back at 434.6 ps, and the delay cells now put the lanes'
registers late::

   corner slow: top registers 434.6 ps, skew 32.6 ps
     u_editor offset -4.1 ps, u_lane0 38.4, u_lane1 30.4, u_lane2 38.5, u_lane3 30.1
   corner fast: top registers 265.5 ps, skew 18.9 ps
     u_editor offset 4.8 ps, u_lane0 27.0, u_lane1 24.3, u_lane2 27.0, u_lane3 24.1

This failed the stage's bound of 25 ps (``FLW-0976``), so ``final-bootes_lpe``
stopped there, before the ring clock's report.

The delays were measured on both layouts of that run (the tree after the
clock-tree step on global routes, and ``6_final`` with its extraction). At SS
the top's registers fell from 516.2 to 434.6 ps, a ratio of 0.842. The
branches from the pin up to the first delay cell fell further, from 166.5,
181.5 and 301.2 ps (lane 0, lane 1, editor) to 127.4, 134.2 and 223.3 ps, a
ratio of 0.74 to 0.77. The delay cells next to the pins kept their 17 ps each
(83.9 against 83.1 ps for lane 0's five). The clock-tree step now turns a
partition's offset on global routes into the one expected when extracted, with
0.75 for the branch, 1 for the delay cells and 0.842 for the top's mean, and
sizes the chains on that figure. The same sum, taken on the earlier run,
gives 36.7, 33.2 and -0.4 ps against the 38.4, 30.4 and -4.1 ps that were
extracted. On global routes the balance report also prints the expected
offset, and the bound applies to it.

The lanes now get two cells (lane 1 one) in place of four or five, and the
editor keeps its one (run cts-5). Extracted, every partition lies within the
bound at both corners (run gds-3)::

   corner slow: top registers 435.9 ps, skew 37.9 ps
     u_editor offset -5.9 ps, u_lane0 -9.4, u_lane1 -16.4, u_lane2 -9.3, u_lane3 -0.7
   corner fast: top registers 266.2 ps, skew 19.8 ps
     u_editor offset 3.6 ps, u_lane0 -0.5, u_lane1 -2.3, u_lane2 -0.5, u_lane3 6.7

=========  ===============  ===============  ===============
run        expected at SS   extracted SS     extracted FF
=========  ===============  ===============  ===============
gds-1                       -4.1 to 38.5     4.8 to 27.0
gds-2      -14.1 to 1.4     -17.0 to -1.2    -3.0 to 6.1
gds-3      -14.1 to 1.4     -16.4 to -0.7    -2.3 to 6.7
=========  ===============  ===============  ===============

The ring clock, reported now that the stage passes, has 242.5 ps of insertion
and 14.1 ps of skew at SS (160.3 and 10.6 ps at FF) in gds-3. On global routes
after the tree it had 298.7 ps of insertion and 14.2 ps of skew at SS, with a
106.7 ps edge at its first buffer, which a long wire from the pin under the
editor drives.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the lane's, the editor's and the top's final
netlists and reads each SPEF, a partition's under each of its instances, in
func with the top's constraints and the partitions' derates. All six files
were read; 1,763 drivers without wire are the unused carry outputs of adders.
Run flat-1 was taken by hand on gds-1, and flat-2 and flat-3 by
``make flat-timing`` on gds-2 and gds-3 with the lane's current routed view.

======  ======  ===========  ===========  ==========================================
run     corner  setup (ps)   hold (ps)    worst end
======  ======  ===========  ===========  ==========================================
flat-1  SS      +53.1        +21.7        hold ``u_editor/u_channel0...[139]/SI``
flat-1  FF      +218.9       +5.0         hold ``u_editor/u_channel1...[284]/SI``
flat-2  SS      -6.7         +21.7        setup ``scan_out[8]``
flat-2  FF      +191.8       +5.0         hold ``u_editor/u_channel1...[284]/SI``
flat-3  SS      +66.3        +21.7        setup ``u_lane0/u_tunnel...u_macro/ce_in``
flat-3  FF      +223.7       +5.0         hold ``u_editor/u_channel1...[284]/SI``
======  ======  ===========  ===========  ==========================================

Run flat-2 failed at SS on the one end that route-6 missed in func. Run flat-3
passes at both corners, and ``scan_out[8]`` has +223.7 ps at FF. The ring paths, the
shift mode and the typical corner were not run flat.

Not run or open
---------------

- The editor's ``scan_out[0]`` stays over the slew limit (407 ps against
  320 ps in gds-3). It can only be mended inside the editor, for example with
  a buffer at its pin. The top keeps its net as the tree step leaves it, and
  the routed ECO still runs all six rounds on that limit.
- Runs route-7 to gds-3 finished from the database of an interrupted
  ``make final-bootes_lpe``. The flow's ECO script changed in the work tree
  during detailed routing, so the ECO failed, and it was run again with the
  stage's own commands, followed by the GDS and final stages. A new
  ``make final-bootes_lpe`` will route again, since the stage's inputs changed.
- The ratios of the chain sizing (0.75 and 0.842) were measured once, on
  gds-1. They will drift if the tree or the floorplan changes, and the
  extracted offsets then need checking again against the expected ones.
- Sign-off, DRC and LVS decks and the shift mode were not run on the routed
  top. The flow reports two slew violations under its own constraints.
- The flow's own drop (0.44% on VDD and 0.50% on VSS at SS) counts only the
  top's own 22.8 mW with the flow's default feed. It is not the figure against
  the top's 2% share, which needs the chip's M8 feed points.
- ``scripts/clock_report.tcl`` takes the partitions' clock pins for SRAM pins and
  fails them against the flops, so the top reports ``core_clk`` with
  ``flow/scripts/top_clock_balance.tcl`` and only ``ring_clk`` with it.
