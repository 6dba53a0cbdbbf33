==============
Timing budgets
==============

Every port of a partition is timed against ``core_clk`` with a budget that the
top takes for its own part of the path. The partition keeps the rest of the
952 ps period, less the 30 ps setup uncertainty. The budgets below are derived
from the floorplan of the specification, section "Floorplan", and from the
delays of the ASAP7 LVT cells at the SS corner (0.63 V, 100 C) with the 5%
derate. They count from the mean clock arrival at the registers of the level,
as the top's port budgets do. The constraints are in ``constraints/LEVEL/``.

Delays of the top
=================

The top's part of a path is built from the following figures. They are
estimates from the kit's Liberty tables and the router's RC per micrometre,
before any layout of the top.

.. list-table::
   :header-rows: 1

   * - Element
     - Delay at SS
   * - flop clock to output, driving one buffer
     - 55 ps
   * - 100 um of M6 with a BUFx4 repeater (18 fF of wire, 11 ps of wire RC)
     - 75 ps
   * - load enable of a 100 to 400 bit register (buffer tree and mux)
     - 100 to 120 ps
   * - one gate of handshake logic
     - 15 to 20 ps
   * - flop setup
     - 20 ps
   * - port buffer and wire in the east band
     - 45 ps

Each sum is taken 5% up for the derate. The margin is what the budget leaves
over that sum, and it covers detours around the lanes' SRAM columns and the
skew between the top's clock tree and a partition's own.

Lane
====

The descriptor pins of a lane are taken in the western third of the spine
edge, below its tunnel and adjacency banks. Those of lanes 1 and 3 then sit about 265 um from the west band.
The header registers of lanes 0 and 2 stand in the centre channel, about
215 um from the editor's west edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Other end
     - Top's part
     - Sum
     - Budget
     - Lane keeps
   * - ``desc_valid``, ``desc_data`` in
     - west-band skid register
     - 55 + 265 um of M6 (200)
     - 268 ps
     - 400 ps
     - 522 ps
   * - ``desc_ready`` out
     - west-band skid control and data enables
     - 200 + 100 + 20 + 20
     - 357 ps
     - 400 ps
     - 522 ps
   * - ``hdr_*`` out
     - top header register beside the lane
     - 30 um (25) + 100 + 20 + 20
     - 173 ps
     - 300 ps
     - 622 ps
   * - ``hdr_ready`` in
     - editor's registered ``hdr_ready`` through the header register
     - 55 + 215 um (160) + 15 + 25
     - 268 ps
     - 400 ps
     - 522 ps
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in
     - ring node core half in the spine
     - 55 + 20 + 100 um (75)
     - 158 ps
     - 300 ps
     - 622 ps
   * - ``cfg_ack``, ``cfg_rdata``, ``cfg_error`` out
     - ring node core half
     - 75 + 20 + 20 + 25
     - 147 ps
     - 300 ps
     - 622 ps
   * - ``rst_n`` in
     - the lane's copy of the core reset pipeline
     - 55 + 200 um (150)
     - 215 ps
     - 400 ps
     - 522 ps

Editor
======

The west band lies about 410 um from the editor's west edge. The streams
cross the lanes on M6 with repeaters, one of them in the centre channel.

.. list-table::
   :header-rows: 1

   * - Ports
     - Other end
     - Top's part
     - Sum
     - Budget
     - Editor keeps
   * - ``hdr<i>_*`` in
     - top header register of lane i
     - 55 + 215 um (160)
     - 226 ps
     - 350 ps
     - 572 ps
   * - ``hdr<i>_ready`` out
     - header register of lane i and its load enable
     - 160 + 15 + 100 + 20 + 20
     - 331 ps
     - 450 ps
     - 472 ps
   * - ``pb<i>_*`` in
     - west-band skid register
     - 55 + 410 um (308)
     - 381 ps
     - 450 ps
     - 472 ps
   * - ``pb<i>_ready`` out
     - west-band skid control and data enables
     - 308 + 110 + 20 + 20
     - 481 ps
     - 550 ps
     - 372 ps
   * - ``mac<i>_*`` out
     - east port, with its 380 ps budget
     - 380 + 45
     - 427 ps
     - 460 ps
     - 462 ps
   * - ``mac<i>_ready`` in
     - east port, with its 380 ps budget
     - 380 + 45
     - 427 ps
     - 460 ps
     - 462 ps
   * - ``cfg_*`` in and out
     - ring node core half in the spine
     - as for the lane
     - 158 ps
     - 300 ps
     - 622 ps
   * - ``rst_n`` in
     - the editor's copy of the core reset pipeline
     - as for the lane
     - 215 ps
     - 400 ps
     - 522 ps

Note that ``hdr<i>_ready`` also reaches the lane's ``hdr_ready`` pin through
the header register's ``in_ready``. That path is the editor's clock to output
(about 85 ps with its port buffer) and 210 ps of the top, within the lane's
400 ps input budget.

Minimum input delays
====================

Every partition input is driven by a register of the top, so the earliest
data at the pin follows that register's clock edge. The minimum input delay
of a partition is the smallest value of

  clock to output of the driving register at FF
  + smallest wire and buffer delay from it to the pin
  - offset between that register's clock and the partition's mean clock arrival

where the offset is taken with the early derate (0.95) on the launch clock and
the late derate (1.05) on the capture clock, on the part of the two clock paths
that they do not share. An input that a top port drives without a register
(``scan_en``, ``scan_in`` and the editor's ``mac<i>_ready``) keeps 0, as do the
top's own ports.

The figures were read from flat timing across the hierarchy at the fast
corner, as the earliest arrival at each input group less the partition
registers' mean late clock arrival, with the derate on the shared clock path
given back. They were read twice: on the routed base layouts of flat-3 (run
flat-4, whose detail the first columns give for the group's worst instance),
and on the layouts in the frozen outlines and die (run flat-6). The budget is
the smaller of the two, rounded down to 5 ps.

.. list-table::
   :header-rows: 1

   * - Partition inputs
     - Driving register
     - Clock to output
     - Wire and buffers
     - Offset
     - Shared-path derate
     - Earliest, flat-4
     - Earliest, flat-6
     - Minimum delay
   * - lane ``desc_*``
     - west-band skid register
     - 30.5 ps
     - 10.7 ps
     - 39.1 ps
     - 6.6 ps
     - 8.8 ps (lane 2)
     - 7.8 ps (lane 2)
     - 5 ps
   * - lane ``hdr_ready``
     - top header register
     - 32.5 ps
     - 36.8 ps
     - 39.2 ps
     - 6.6 ps
     - 36.6 ps (lane 1)
     - 18.3 ps (lane 3)
     - 15 ps
   * - lane ``cfg_*``
     - ring node core half
     - 28.3 ps
     - 10.2 ps
     - 40.3 ps
     - 6.6 ps
     - 4.8 ps (lane 1)
     - -7.3 ps (lane 3)
     - -10 ps
   * - lane ``rst_n``
     - core reset pipeline
     - 32.5 ps
     - 17.1 ps
     - 44.9 ps
     - 6.6 ps
     - 11.4 ps (lane 3)
     - 2.2 ps (lane 3)
     - 0 ps
   * - editor ``hdr<i>_*``
     - top header register of lane i
     - 30.3 ps
     - 9.4 ps
     - 44.1 ps
     - 14.2 ps
     - 9.8 ps (channel 1)
     - 4.9 ps (channel 3)
     - 0 ps
   * - editor ``pb<i>_*``
     - west-band skid register
     - 36.3 ps
     - 106.4 ps
     - 39.9 ps
     - 6.6 ps
     - 109.3 ps (channel 3)
     - 111.5 ps (channel 3)
     - 100 ps
   * - editor ``cfg_*``
     - ring node core half
     - 30.0 ps
     - 7.7 ps
     - 44.7 ps
     - 14.2 ps
     - 7.2 ps
     - 9.4 ps
     - 5 ps
   * - editor ``rst_n``
     - core reset pipeline
     - 37.9 ps
     - 14.4 ps
     - 44.5 ps
     - 14.2 ps
     - 22.0 ps
     - 22.3 ps
     - 20 ps

A negative minimum delay (the lane's register port) lets data arrive before
the registers' mean clock, so the lane pads those inputs itself. The top
moves with every layout, so flat timing at FF in both modes checks the
budgets on each routed top. On the frozen top (gds-8, run flat-8) two groups
arrive earlier than their budget, lane 2's descriptors at -1.7 ps and the
editor's channel 3 stream at 93.8 ps, and hold is still met there. The partition's timing view carries the hold
requirement at each pin, and the top's hold repair pads the top's side of a
path where its register lands closer than the view allows.

Scan ports
==========

Scan ports are timed as a share of the core period, so one set of
constraints serves both modes. The top gives its scan ports 40% of the
period of their chain's clock. That is the specification's 4 ns in shift and
381 ps in func, where the chain ends carry no data. A partition's scan ports
take 45%, the top's share and its wiring across the die, which is 4.5 ns in
shift and 428 ps in func. Chain 11 of the top runs on ``ring_clk``.

Top
===

The top's own port budgets are the specification's: 475 ps for descriptors
and packet-buffer streams, 380 ps for the MAC streams, and 4 ns for the ring
on ``ring_clk``. The resets are asynchronous and reach only the reset
synchronizers, so each is bounded by a maximum delay of one core period
(952 ps) with no hold check. Paths between ``ring_clk`` and ``core_clk`` end
at a synchronizer or at a register that loads only after a synchronized
request or acknowledge, and are bounded the same way. No maximum delay in the
design exceeds 952 ps.

The synthesis and layout flow reads ``flow.sdc``, ``clocks.sdc`` and
``ports.sdc`` of each level, with the functional clocks and ``scan_en`` left
free, so that the shift paths get hold repair. Sign-off reads ``func.sdc`` or
``shift.sdc`` in place of ``flow.sdc``. These set the clock periods of the mode
(all clocks at 10 ns in shift) and hold ``scan_en`` at 0 or 1 by case
analysis.
