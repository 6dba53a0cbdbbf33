Top in the frozen die
=====================

Runs bootes_lpe gds-4 to gds-8 and flat-5 to flat-8, on the partitions in
their frozen outlines (lane 192.78 x 104.22 um, editor 69.768 x 190.08 um)
and the die of 498 x 249 um.

The die
-------

The row sum came to 497.33 um and twice the stack height to 480 um, so the
row sets the width. The top's floorplan script now places the rows at fixed
edge margins and gives the height left over to the spine (33.48 um, from 24),
and shares the spare width between the bands (west 16.42 um, east 6.33 um).
The channels are 9.83 and 10.10 um.

Runs
----

gds-4 (the first route in the new die) passed timing, but the floorplan check
on its routed DEF failed twice. The top's M7 supply pins above the keep-out
ended 72 nm from its north edge, since the keep-out's routing blockage was
exactly the keep-out, and two top chains returned to clock groups that they
had left, because the top's tree is evened out on global routes after the
restitch had run. The keep-out blockage now reaches 1 um past the open edges,
and the restitch follows the tree's repair.

gds-5 placed the restitch between the incremental routing steps, where hold
repair read the new links without routes and added 16,174 hold buffers. In
gds-6 the new links are routed first, and hold repair added 10,216.

Flat timing of gds-6 (flat-6) showed four partition input groups arriving
earlier than the budgets derived on the first pass (lane register port -7.3
ps, reset 2.2, hdr_ready 18.3, editor headers 4.9). The budgets were derived
again from the smaller figure of the two layouts, the partitions laid out
again, and the top with them (gds-7).

gds-7 clocked the editor's registers 26.6 ps after the top's own at SS, over
the 25 ps bound of the final stage's clock check. The balancing loop had put
one delay buffer in front of the editor although it was only 4.4 ps early,
and the buffer overshot. The loop now takes a buffer out again when the
partition was nearer the mean without it, and gds-8 has the partitions
within 20.1 ps at SS and 13.6 ps at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, flow (ps)
     - Setup, func at SS (ps)
     - Hold (ps)
     - Cells
     - Hold buffers
     - Partition clock offset at SS
     - Note
   * - gds-3 (first pass, 480 x 240 um)
     - 79.4
     - 79.4
     - 6.3
     - 48,806
     - not counted
     - within 17 ps
     - previous die
   * - gds-4
     - 30.1
     - 25.5
     - 6.8
     - 47,656
     - 11,607
     - 1.7 ps
     - keep-out pins, chain order
   * - gds-5
     - 45.6
     - 55.0
     - 7.1
     - 53,325
     - 16,174
     -
     - links read without routes
   * - gds-6
     - 69.0
     - 62.4
     - 6.9
     - 47,334
     - 10,216
     - 15.1 ps
     - budgets short on four groups
   * - gds-7
     - 91.1
     - 85.4
     - 8.3
     - 49,040
     - 12,935
     - 26.6 ps
     - editor clock late
   * - gds-8
     - 33.6
     - 33.6
     - 8.0
     - 48,140
     - 11,531
     - 20.1 ps
     - frozen layout

Every run routed with no overflow and no router violation. The floorplan and
scan check passes on gds-8's routed DEF: 12 chains, each clock group walked
in one run, every chain ending at its flop nearest its output, the keep-out
empty, channels within 12 um.

Of gds-8's 11,531 hold buffers, 9,088 lead to the D input of a top register
(mostly the west band's skid registers, whose inputs come from top ports with
the locked minimum delay of 0) and 2,338 to an output port (the MAC streams,
also at a minimum of 0). 52 lead to scan inputs.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - flat-5
     - gds-4
     - 25.2 / 23.6
     - 216.9 / 6.7
     - 575.1 / 23.6
     - 755.3 / 6.7
   * - flat-6
     - gds-6
     - 59.4 / 24.0
     - 242.0 / 6.7
     - 560.8 / 24.0
     - 745.4 / 6.7
   * - flat-7
     - gds-7
     - 74.7 / 22.5
     - 237.4 / 5.6
     - 615.6 / 22.5
     - 764.9 / 5.6
   * - flat-8
     - gds-8
     - 33.3 / 22.5
     - 240.5 / 5.6
     - 615.3 / 22.5
     - 768.6 / 5.6

On flat-8 the worst hold in each lane is 5.6 ps at FF, the same as the lane's
own layout report, and 6.8 ps in the editor. The ring clock's worst hold is
10.1 ps, and the paths between the ring nodes and the partitions' register
ports have at least 47 ps of hold at FF.

The budgets were derived before gds-8, and on gds-8 two input groups arrive
earlier than their budget: lane 2's descriptors at -1.7 ps against 5 ps, and
the editor's channel 3 stream at 93.8 ps against 100 ps. Hold is met there,
since the top's hold repair reads each partition's timing view, whose hold
requirement at the pin comes from the partition's own path. The budgets are
not derived again on gds-8.

Pins against the top's routes
-----------------------------

On gds-8 the 6,974 top nets that end at partition pins are routed at 1.12
times the half-perimeter of their pins (251,767 um against 225,688 um). The
largest ratio of one interface is 1.48 (lane 2's cfg_rdata, 128 nets), and no
pin group detours round its partition. Pin layers: lanes M4 (east) and M5
(spine edge), editor M4 and M6 (west) and M4 (east); the top routes to M7.

Open
----

The ring clock's largest slew was 59.4 ps at SS on gds-7 and is 53.1 ps on
gds-8, against 60 ps at typical.
