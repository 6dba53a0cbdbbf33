Lane routing and the SRAM arrangement
=====================================

With the SRAMs placed as first planned (next-hop banks in the west, the two
tunnel banks and the adjacency bank east of them), global routing of the lane
stopped with 30,636 tracks of overflow, almost all of it horizontal:

::

   M2   286028   80498   28.14%   7 / 0 / 14939
   M4   302406  126144   41.71%   6 / 0 / 14693
   [WARNING GRT-9012] 15% of the die asks for more than detailed routing can
   fill, up to 262% near (101.5, 45.6) um
   [WARNING GRT-1285] 1490 nets must cross the edge of the area from
   (88.3, 0.0) to (149.3, 104.2) um, but ... the router counts 1012 tracks

The 256x128 banks are 84 um tall in a 102 um core, and their obstructions
cover M1 to M4, so the lane has no horizontal layer over them. The column of
three such banks left an 18 um strip below it for all the traffic between the
west of the lane and the stack builder and header pins in the east. The 12 um
tunnel channel was full as well, since both banks' 534 pins run down it.

The same netlist and tree were taken through global routing with other
arrangements. Every run below used the tree and hold repair of the flow.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Capacity cut
     - Overflow
   * - as planned, tunnel channel 12 um
     - 25%
     - 30,636
   * - as planned, placement without routability
     - 25%
     - 30,636
   * - tunnel channel 20 um
     - 25%
     - 13,858
   * - tunnel channel 20 um
     - 10%
     - 4,705
   * - tunnel channel 20 um, placement density 0.45
     - 10%
     - 6,497
   * - 84 um banks at the west end
     - 25%
     - 706
   * - 84 um banks at the west end
     - 10%
     - 232
   * - west end, adjacency bank R180
     - 15%
     - 151
   * - west end, every bank turned over
     - 15%
     - 177
   * - west end, adjacency bank R180
     - 5%
     - 1
   * - west end, adjacency bank R180
     - 0%
     - 0

With the tall banks at the west end, only the tunnel loop's select wires and
the next hop's bank select still run along their north ends. The last overflow was
the write bus that the three 128-bit banks share: with the adjacency bank
upright its write pins stand high on its east edge, and the bus took the short
way along the north ends of the banks, where a 1 um strip lies outside the
core. Turned over (R180), the bank has those pins low, near the logic.

``flow/lpe_lane/macros.tcl`` now places the tunnel banks (MY, R0, 20 um
channel) and the adjacency bank (R180) at the west end and the next-hop
pairs east of them. Global routing takes the whole capacity of M2 to M5
(``GLOBAL_ROUTE_ADJUSTMENT``), and placement keeps the stock cut. Detailed
routing then closed with no violations in about four minutes.

One write-bus net (``wd_in[110]``) then broke the 320 ps slew limit at SS
after routing (375 ps by the sign-off command). The ECO now repeats its round
while a limit or timing misses, and global routing repairs slew with 20% in
hand. The net was mended in one round that touched four nets.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (SS)
     - Hold (FF)
     - Overflow
     - DRC
     - Slew misses
     - Cells
     - Utilization
   * - route-1, as planned
     - not reached
     - not reached
     - 30,636
     - not run
     - not run
     - 19,898
     - 57.7%
   * - route-2, west end
     - +36.0 ps
     - +6.4 ps
     - 0
     - 0
     - 1
     - 19,337
     - 57.2%
   * - route-3, slew margin and repeated ECO
     - +35.2 ps
     - +6.1 ps
     - 0
     - 0
     - 0
     - 19,341
     - 57.2%

The sign-off command's slack and electrical groups were run on the routed
DEF of route-2 and route-3:

::

   route-2  FAIL  electrical  slew/func/SS: 1 pins over; worst rebuffer2240/A 0.3751 ns (at most 0.32)
            PASS  slack       setup_slack_ns=0.039795 hold_slack_ns=0.006052
   route-3  PASS  electrical  13 of 13 items passed
            PASS  slack       setup_slack_ns=0.039835 hold_slack_ns=0.005741

Its note that paths through the SRAMs are estimates, since their views are
typical only, holds for every figure here.

The arrangement puts the next-hop banks east of the tunnel banks, so the
cycle from the next-hop read register through correction and select to the
tunnel address pins now crosses the lane. After placement it missed by 20 ps
on placement estimates (``u_nexthop.raw_code[40]`` to the tunnel bank 0
address), and repair after the tree closed it. The descriptor pins now lie
under the tunnel banks. The floorplan check in CI and the plan's description
of the lane still list the banks in the old order. The lane is at 57.2% against the 55% allowed for the
final revision, of which 4,701 cells are hold buffers.
