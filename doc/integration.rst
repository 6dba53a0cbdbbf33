=============================
bootes-lpe integration notes
=============================

bootes-lpe is a hard block of 498 x 249 um that sits between the packet
buffer's egress issue logic on its west edge and four MAC interfaces on its
east edge. Its register ring and its clock, reset and scan pins are on the
south edge. The chip sees it through its LEF, Liberty, netlist, SPEF, SDC
and GDS views. Port formats and protocols are in the interface document,
and the timing budgets, reset lengths and floorplan in the specification.


Outline and keep-out
====================

The outline, 498 x 249 um (124,002 um2), and the pins were frozen at RTL
freeze. The block's 35 x 35 um south-east corner (x from 463 to 498 um, y
from 0 to 35 um) is a keep-out reserved for the die's process and voltage
monitor. The block has no cells, wires, power grid or pins there on any
layer, nor within 1 um of its open edges, and the chip places the monitor in
it. The block uses M1 to M7, and the chip routes over it from M8 upwards.

.. list-table:: Pins, from the routed top (positions along the edge in um,
   from the south-west corner)
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Pins
     - From
     - To
   * - ``desc<i>_*``
     - west
     - M4, M6
     - 392
     - 41.04
     - 243.61
   * - ``pb<i>_*``
     - west
     - M4, M6
     - 1,092
     - 3.71
     - 230.22
   * - ``mac<i>_*``
     - east
     - M4
     - 1,064
     - 52.86
     - 240.92
   * - ``core_clk``, ``core_rst_n``, ``scan_en``
     - south
     - M5
     - 3
     - 209.68
     - 214.09
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - 24
     - 210.40
     - 420.92
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - south
     - M5
     - 70
     - 422.89
     - 461.92

The supply pins are the M7 straps.


Clocks
======

core_clk (1.05 GHz, 952 ps) enters at the south edge on the axis of the
block's centre channel, 214.09 um from the west edge. The chip's clock tree
ends at that pin and is balanced against the block's insertion delay as the
Liberty view gives it. ring_clk (100 MHz) enters on the south edge under the
editor, beside the ring ports, and is asynchronous to core_clk. The chip provides no
phase relation between them and needs none. In scan shift both clocks run
at 100 MHz.


Resets
======

core_rst_n and ring_rst_n are asynchronous, active low, and synchronized
inside the block. Both clocks must run while either reset is asserted, and
each reset must be held for at least the minimum length that the
specification gives.

The packet buffer's egress issue logic and the MAC side share core_rst_n
with the block. After a core reset, descriptors and streams therefore
restart together, and no stream beat of a packet from before the reset
meets a header from after it. If a neighbour on core_rst_n needs a longer
minimum than the block, the chip holds the reset for the longer of the two.

ring_rst_n belongs to the ring master's reset domain. A ring reset abandons
the frame in flight, which returns no response or a response cut short, and
the master must discard it. A write in that frame may or may not have been
made, so the master sends again every write that got no whole response.
After a core reset, software can read STATUS[0]
of the top's registers, which the top node answers at all times, and wait
for it to read 0 before it accesses the lanes and the editor.


Packet buffer side
==================

The block expects the following of the packet buffer on each port:

* One descriptor per packet, in the order of the packets' streams on that
  port. Reserved descriptor bits are 0 and the next-hop index is below
  1,024, or the packet is sent with an error.
* Each descriptor issued 24 cycles ahead of its packet's first beat. The
  block's function does not depend on it, but the full rate does.
* Streams framed by sop and eop, with empty on the eop beat and the packet
  tag on the sop beat.
* The stream's payload byte count equal to the descriptor's packet length,
  and the sop beat's tag equal to the descriptor's tag. A mismatch is sent
  as a frame error.
* Tags that change from packet to packet on a port (a sequence count, for
  example), so that a lost or an extra packet shows as a tag mismatch.
* Valid and data held stable until ready, as the interface document's
  conventions state.


MAC side
========

Each MAC receives one frame per packet, in descriptor order, with the
Ethernet and MPLS header in front of the payload. The block neither checks
nor appends a frame check sequence. mac<i>_error on the eop beat means that
the frame must be aborted. mac<i>_ready may fall in any cycle, and the block
holds its beat until it is taken. A port sustains the 200GbE rate for
frames of 64 bytes or more when mac<i>_ready stays high.


Register ring
=============

The ring master on the chip drives ring_in_* and reads ring_out_* on
ring_clk. Node numbers are local to the block, so a ring segment holds one
bootes-lpe. Chained blocks would each serve the same node numbers.

The master keeps the rules of the interface document. It sends each frame's
words on consecutive cycles with start on the first, sends at most 6 words
in a frame, and starts a frame only after the response of the previous one
has left ring_out. Reads of a lane table return the raw codeword, so
software that checks entries must recompute the check bits itself. Table
entries are written whole, and nothing in the block needs a write order
among entries. The engine can take new entries while traffic runs, and each
lookup sees an entry either before or after its write.


Scan
====

The block has 12 scan chains, all on the south edge with scan_en. Chains 0
to 7 are the lanes' (two each), chains 8 and 9 the editor's, chain 10 the
top's core_clk registers and chain 11 its ring_clk registers. Each chain
stays in one clock domain. The chip drives scan_en to 0 in functional mode
and to 1 for shift, with both clocks at 100 MHz. The input and output
budgets of the scan ports in shift mode are the specification's.


Power
=====

The block's top grid has M6 and M7 straps. It is fed where its M7 straps
cross the chip's M8 straps, which are assumed to run east to west as VDD and
VSS pairs at a 40 um pitch, VDD at 20 um from the block's south edge and
every 40 um above, each VSS 20 um above its VDD. That gives 6 pairs over the
249 um height, and each M7 strap of the block (8.64 um pitch) takes a via
stack at each crossing with an M8 strap of its own net: 344 VDD and 348 VSS
feed points on the routed top (gds-8), listed in the top's sign-off
configuration.

The static IR drop limit is 3% of the supply per rail, taken from those
crossings as ideal sources. Of it, 2.4% is allowed in the block's top grid
(from the M8 crossings to the partitions' power pins) and 0.6% inside each
partition. The partitions measured 0.42% (lane) and 0.12% (editor) in their
own sign-off runs, so most of the limit is left to the top's grid, which
carries the current of all five partitions. The chip's drop above M8 is outside this budget and is the chip's
own to meet. The SRAMs draw 148 mW at the slow corner over the four lanes.


Timing at the boundary
======================

The chip must deliver desc<i> and pb<i> inputs and take desc<i>_ready and
pb<i>_ready within the specification's west-edge budget, the MAC side
within the east-edge budget, and the ring within its ring_clk budget. All
ready outputs of the block are registered, and the block registers
mac<i>_ready before using it, so each boundary path ends or starts at a
register close to the pins.
