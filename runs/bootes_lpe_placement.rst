Top placement against the partition views
=========================================

The top (``bootes_lpe``) holds the four lanes and the editor as hard macros and is
placed at the slow corner against their views. Every slack here is an estimate: it
rests on placement parasitics, ideal clocks, the partitions' abstracts and timing
models, and, inside the lanes, SRAM timing that exists only as a typical view. The
lane view is the placed one. The editor view was replaced by the routed one while
these runs went on, so runs 1 and 2 used the editor's placed view and runs 3 and 4
its routed view. Slacks are in func (``func.sdc``, ``clocks.sdc``, ``ports.sdc``),
with ``scan_en`` held at 0. Run 1 was only timed under the flow's constraints, and its
worst path there is a func path, so its WNS stands for func too.

Synthesis
---------

The top synthesizes to 19,117 standard cells of its own, with 6,787 flops, 26 clock
gates and about 7,070 inverters, which restore the polarity of the QN-only flops.
The specification estimated 9,000 cells and the RTL trial gave about 23,000. The
skid buffers alone hold 2,936 data flops, and the header registers 1,600. After
port buffers, design repair and setup repair the placed top has 35,774 cells, of
which 16,661 are buffers, at the ports and on the long wires across the die.

Floorplan
---------

The die is 480 x 240 um. Lanes 0 and 1 stand in the north row (R0), lanes 2 and 3 in
the south row (MX), and the editor against the east edge above the keep-out. Each
partition lies on the placement grid and puts its pins on the top's tracks, which
moves it by up to 0.3 um from the planned figures.

=========================  ==========  =========================================
item                       width (um)  between
=========================  ==========  =========================================
west band                  15.984      die edge and lanes 0, 2
centre channel             9.828       lanes 0, 2 and lanes 1, 3
editor channel             10.260      lanes 1, 3 and the editor
east band                  5.988       editor and die edge
spine                      24.840      north and south lane rows
south margin               2.700       die edge and the south row
north margin               4.020       north row and die edge
editor to keep-out         8.200       keep-out top (35 um) and the editor
=========================  ==========  =========================================

The top's own area is the core (113,523 um2) less the partitions (89,926 um2) and
the keep-out inside the core (1,149 um2), that is 22,449 um2. Cells and taps fill
25.1 % of it, and the west band 49 %. Utilization as reported over the whole core,
partitions included, is 84.2 %.

Runs
----

=====  =========================================  ========  ==========  ======  ======
run    change                                     WNS (ps)  TNS (ps)    fails   cells
=====  =========================================  ========  ==========  ======  ======
1      first placement                            -215.6    not timed           37,378
2      skid-buffer data flops fixed in west band  -74.4     -264.3      11      38,920
3      editor chain pins moved to its channel     -78.0     -202.1      6       37,748
4      setup repair after design repair           +27.5     0.0         0       35,774
=====  =========================================  ========  ==========  ======  ======

Run 1 missed by 215.6 ps on the stream inputs. Timing-driven placement had pulled
the stream skid buffers from the west band toward the spine, between the input pins
and the editor, so a path with a 475 ps input delay crossed 150 um of wire::

    475.0  475.0 ^ input external delay
     43.4  528.2 ^ load_slew18319/Y (BUFx3_ASAP7_75t_L)
     ...
     56.0 1083.4 ^ u_pb_skid3.main_data[124]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
              -215.6   slack (VIOLATED)

This is a floorplan fault. The data flops of every descriptor and stream skid buffer
(two per input pin) are now set in the row nearest their pin and locked there
before global placement (``flow/bootes_lpe/west_band.tcl``).

Run 2 missed by 74.4 ps on ``scan_out[8]``, which the editor drives from the
north-west corner of its west edge, while the pin lay in the centre channel's mouth,
about 430 um away. The ports carry 40 % of the period as output delay in func too.
The pins of the editor's two chains moved to the mouth of the editor channel.

Run 3 missed by 78.0 ps on stream data from the west band into the editor. Design
repair had left an INVx1 and BUFx2 drivers on wire pieces of 20 to 30 fF across the
north lanes. The editor's view also asks for its stream inputs 160 ps before the
edge at its clock pin, which leaves 762 ps for about 385 um. The cause is the path
length across two lanes together with the editor's input budget, not the RTL. Setup
repair now follows design repair in the placement step, in func, with a margin of
10 ps (``flow/bootes_lpe/place_repair.tcl``). Run 4 met the clock with 27.5 ps left,
and a rebuild from a clean build folder gave the same figures.

Worst paths of run 4 (func, slow corner):

===================================================  =========
endpoint                                             slack (ps)
===================================================  =========
u_editor/pb3_data[205], from u_pb_skid3.main_data    27.5
u_editor/pb3_data[195]                               55.2
u_editor/pb0_data[125]                               55.2
scan_out[8], from the editor                         68.7
u_lane0/hdr_ready, through u_hdr_reg0                86.7
===================================================  =========

Scan
----

The scan swap replaced all 6,787 flops. One chain runs on ``core_clk`` from
``scan_in[10]`` to ``scan_out[10]`` through 5,375 flops, and one on ``ring_clk`` from
``scan_in[11]`` to ``scan_out[11]`` through 1,412. The partitions' chains pass through
as in the RTL.

Checks
------

The early sign-off run on the placed DEF (``signoff run signoff/bootes_lpe.toml --early
build/bootes_lpe/place.def``) passed lock, placement (taps on all 35,774 cells),
exceptions, constrained and sdc, with the verdict SIGNOFF PARTIAL that such a run
gives. Every lane and editor signal pin lies on the top's own routing tracks.

Not covered
-----------

- Under the flow's own constraints, which leave ``scan_en`` free, WNS is -338.9 ps
  and TNS -267,556 ps. Every failing path runs from ``scan_en`` to a scan enable,
  at 952 ps with the 381 ps input delay of the scan ports. Neither sign-off mode has
  that path, yet the repair after the clock tree will work on it.
- The clock tree, hold repair, routing and the IR drop were not run. Hold at
  placement (ideal clocks) is +14.1 ps.
- The power grid passes the connectivity check. Each lane meets the top's M6 straps
  with 1,008 vias a net, and the editor the M7 straps with 352 to 396. The keep-out
  has no strap, rail, row or pin.
- The lane view predates the lanes' latest placement.
