========================
bootes-lpe specification
========================

bootes-lpe is the egress MPLS label-push engine for four 200GbE ports of a
carrier router's packet processor. For each packet the packet buffer sends a
descriptor. One of four lanes resolves it through three tables into an
Ethernet and MPLS header, and the editor prepends that header to the packet's
stream and realigns the stream for the MAC. The block is built in ASAP7 for a
1.05 GHz core clock. It ships in two revisions: base, and final, which adds
entropy-label insertion (see `Final revision`_).

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Cells, base
     - Cells, final
   * - lane
     - ``lpe_lane``
     - 4
     - 19,000
     - 21,000
   * - editor
     - ``lpe_editor``
     - 1
     - 22,000
     - 23,000
   * - top (own cells)
     - ``bootes_lpe``
     - 1
     - 9,000
     - 9,500
   * - as placed
     -
     -
     - 107,000
     - 116,000

Port i of the block is served by lane i and by channel i of the editor. The
ports, data formats, register maps and handshakes are specified in the
interface document, and the rules for the chip around the block in the
integration notes. The cell counts are estimates, which the runs record
replaces with synthesis figures.


Lane
====

Lookups
-------

A lane resolves a descriptor through a chain of table reads. The next-hop
index selects a next-hop entry, which gives the service label and the index of
a tunnel entry at level 1. A tunnel entry points either to another tunnel
entry or to an adjacency entry. The chain is therefore next hop, tunnel level
1, tunnel level 2 if level 1 points to a tunnel, and adjacency. A level-2
entry that points to a tunnel is an error, which bounds the chain at two
tunnel levels. The adjacency entry holds the MAC addresses and the optional
VLAN tag.

.. list-table:: Tables of one lane
   :header-rows: 1

   * - Table
     - Entries
     - Macros
     - Bank select
     - Data + check bits
   * - next hop
     - 1,024
     - 4 x ``fakeram_256x64``
     - index[9:8]
     - 57 + 7
   * - tunnel
     - 512
     - 2 x ``fakeram_256x128``
     - index[8]
     - 120 + 8
   * - adjacency
     - 256
     - 1 x ``fakeram_256x128``
     - none
     - 120 + 8

Index bits [7:0] address the word inside a bank. The SRAMs are reached only
through the wrappers ``lpe_sram_256x64`` and ``lpe_sram_256x128``, which take
one access per cycle and assert that a read and a write never fire together.
Read data is valid only in the cycle after the read and is registered
beside the macros.

Table writes and table reads from the register port use a cycle in which no
lookup reads that table (a free slot). The lane encodes each
entry that it writes, and a table holds only whole, encoded words.

Error correction
----------------

Each table word carries SEC-DED. The codes are Hamming codes extended by an
overall parity bit: (64,57) for the next-hop table and (128,120) for the
tunnel and adjacency tables. The logic has the structure of the ECC example
in "Centaur Verification Approach" (section "ECC Example"): a check-bit
generator, a syndrome, a one-hot correction vector, and correctable and
uncorrectable flags.

The construction is as follows, with D data bits and r Hamming check bits
(D = 57 and r = 6, or D = 120 and r = 7).

* Data bit i takes the i-th Hamming position that is not a power of two,
  counting 3, 5, 6, 7, 9, 10 and so on. Data bit 0 is at position 3, and the
  last data bit is at position 63 (next hop) or 127 (tunnel, adjacency).
* Check bit j, for j = 0 to r - 1, is the XOR of the data bits whose position
  has bit j set.
* The stored codeword holds the data in bits [D-1:0], check bit j in bit
  D + j, and in bit D + r the overall parity, which is the XOR of all data
  and check bits.

Since 57 + 6 = 63 and 120 + 7 = 127, both codes use all positions from 1 to
2^r - 1, and any non-zero syndrome names a bit of the word. Decoding forms
the syndrome s (the stored check bits XOR the check bits recomputed from the
stored data) and the parity p (the XOR of all 64 or 128 stored bits).

.. list-table:: Decoding
   :header-rows: 1

   * - s
     - p
     - Result
   * - 0
     - 0
     - clean
   * - 0
     - 1
     - single error in the parity bit, corrected
   * - power of two
     - 1
     - single error in check bit log2(s), corrected
   * - other non-zero
     - 1
     - single error in the data bit at position s, corrected
   * - non-zero
     - 0
     - double error, uncorrectable

A corrected word is used in its corrected form and counted. It is not written
back, and the stored word keeps its error until the entry is rewritten.

Label stack
-----------

The stack builder assembles the labels outermost first: the level-2 labels
(A, then B), the level-1 labels (A, then B) and the service label, which is
always pushed and is the bottom of the stack. A tunnel entry with count 1
pushes label A only, and with count 2 it pushes A and then B. A label
entry is 32 bits (label, TC, S and TTL). S is 1 only on the service label.

* TTL. In uniform mode a label's TTL is the IP TTL minus 1. In pipe mode it
  is the pipe TTL of the entry that pushes it (the next-hop entry for the
  service label, the tunnel entry for its labels A and B).
* TC. In uniform mode it is DSCP_TC_MAP[3k+2:3k] with k = TOS[7:5]. In pipe
  mode it is the next hop's pipe TC for the service label, and TC A or TC B
  of the tunnel entry for its labels.

The header that the lane sends carries the destination and source MAC
addresses, the VLAN tag if the adjacency has one, EtherType 0x8847 and the
labels. Its length is 14 + 4 (with VLAN) + 4 per label, which is 18 to 38
bytes in base. The byte layout is given in the interface document.

Errors
------

The lane checks the following conditions in this order. The first one found
becomes the packet's cause and stops the remaining lookups.

#. Reserved descriptor bits [95:88] are not zero.
#. The next-hop index is 1,024 or more.
#. For each table read in chain order (next hop, tunnel level 1, tunnel
   level 2, adjacency), in this order within the read:

   a. the word is uncorrectable,
   b. the entry is invalid (valid bit 0, or a tunnel entry with count 3),
   c. a level-2 tunnel entry points to a tunnel (tunnel depth),
   d. a tunnel entry points to an adjacency index of 256 or more.

#. Some label of the packet uses uniform TTL and the IP TTL is 0 or 1 (TTL
   expired).

An errored packet still produces a header, so that headers and streams stay
paired. Its header has hdr_error = 1, hdr_len = 18 and all data bytes zero.
The packet length and tag still repeat the descriptor's. The editor sends
the frame with mac_error set on its last beat.

Counters
--------

Each lane counts packets (each header sent, errored or not), corrected
words and each error cause. A corrected word is any word that a lookup reads
and corrects, including one whose packet errors later. Words that a lookup
does not reach after an error, and words read from the register port, are
not counted. The index-range counter takes both the next-hop index and the
adjacency index errors. The counters are 16 bits wide and stop at 0xFFFF. A
core reset clears them. All counters have counted a packet by the time its
header has left the lane. The register map is in the interface document.

Pipeline
--------

A packet passes a fixed 12-cycle pipeline, one register per row.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - descriptor register, context allocated in order
   * - 2
     - next-hop address and chip enable at the SRAM pins
   * - 3
     - next-hop read data registered beside the macros
   * - 4
     - correction and next-index select, tunnel address at the SRAM pins
   * - 5
     - tunnel level-1 read data registered
   * - 6
     - correction and select, level-2 or adjacency address at the pins
   * - 7
     - tunnel level-2 read data registered (if level 2 is present)
   * - 8
     - correction and select, adjacency address at the pins
   * - 9
     - adjacency read data registered
   * - 10
     - correction of the adjacency word
   * - 11
     - stack builder (TTL, TC and S of each label)
   * - 12
     - header packing and lane output register

A packet without a level-2 entry leaves its cycle-6 tunnel slot unused and
keeps the same timing. Each header is therefore ready 12 cycles after its
descriptor entered the lane.

Each tunnel step is a two-cycle loop. The registered read data passes through
the correction of the next-index and next-kind bits and through the select
straight to the SRAM address pins, which is about 756 ps of the 952 ps
period at the slow corner. The rest of the word is corrected in the next
cycle. The data register, decoder and select of each table are placed in the
channel that the macros' pins face.

The lane accepts at most one descriptor in any 3 consecutive cycles. A
packet accepted in cycle a puts tunnel addresses on the pins in cycles a + 3
and a + 5. Two packets at least 3 cycles apart therefore cannot claim the same
tunnel slot, and any 3 consecutive cycles contain at least one free tunnel
slot. The next-hop and adjacency tables are read once per packet and have at
least two free slots in any 3 cycles. A register-port access thus waits at
most 2 cycles for its slot.

NUM_CONTEXTS resolver contexts (8; a value from 6 to 12 may be chosen after
trial synthesis if the rate holds) hold the packets in flight. A context
holds the descriptor fields still needed, the labels found so far and its
state. It is allocated at cycle 1 and released when its header is accepted
at the lane's header port. desc_ready is low while no context is free.
Headers leave in descriptor order. A finished packet whose header cannot
leave waits in its context while the lookups of later packets go on.

If correction had to take a cycle of its own, the table steps would grow to
3 cycles, with the tunnel reads at lane cycles 5 and 9 and a latency of
exactly 20 cycles. In that variant a descriptor that arrives exactly 4 cycles
after the previous one must wait one cycle, because its level-1 read would
meet the previous packet's level-2 read. The variant is not built, since the
correction fits in the two-cycle loop.


Editor
======

The editor has four identical channels. A channel contains a 2-entry header
FIFO with a registered hdr_ready, an input skid buffer on its packet-buffer
stream with a registered pb_ready, a 32-byte rotator, a merge stage and a
registered output with a skid buffer, so that mac_ready is registered before
it is used. The rotator is five levels of byte multiplexers and shifts by the
header length modulo 32. The merge stage fills output beats from the header,
the previous input beat and the current one.

The output frame is the header's hdr_len bytes followed by the stream's
payload bytes, packed 32 to a beat. mac_empty on the eop beat counts the
unused bytes. The frame ends at the stream's eop beat, whatever the header
said the length was. mac_error on the eop beat is the OR of:

* hdr_error,
* length mismatch (the stream's byte count differs from hdr_pkt_len),
* tag mismatch (pb_tag on the sop beat differs from hdr_tag),
* header too long (hdr_len above HDR_MAX_BYTES, which is 38 in base and 46
  in final).

A header that is too long contributes only its first HDR_MAX_BYTES bytes,
and an assertion checks that the lane never sends one. Stream beats that
arrive after a reset and before the first sop are discarded.

When header and stream are both ready, a channel sends one beat per cycle
with no idle cycle between frames. When the stream's first beat is already
waiting in the input skid buffer, the first output beat is valid at mac<i>
2 cycles after the header is written into the header FIFO.

Each channel counts frames sent, length mismatches, tag mismatches and
headers too long in 16-bit counters that stop at 0xFFFF. A frame is counted
when its eop beat is sent. A core reset clears the counters.


Top
===

West band and dispatch
----------------------

Each descriptor and stream input passes a skid buffer (``lpe_skid_buffer``)
in the west band, whose ready outputs are registered. Descriptors of port i
go to lane i, and streams of port i to editor channel i. The header of lane
i passes one retiming register on its way to editor channel i. That register
lets the ready through (in_ready = !full | out_ready) and adds a cycle of
latency but no bubble.

Register ring
-------------

The register ring runs on ring_clk. It is a chain of six nodes from ring_in
to ring_out: lane 0, lane 1, lane 2, lane 3, the editor and the top's own
registers. A node forwards a word that it does not serve one ring_clk
cycle later. An unserved word thus takes 6 cycles from ring_in to ring_out. A
node buffers the whole frame that it serves, makes one access to its
partition and then sends the frame on as its response. The ring carries the
table writes of the lanes, each of which takes one read slot of its table.
Frame formats, serving rules and the master's rules are in the interface
document.

Each node has a ring half on ring_clk and a core half on core_clk. The
halves exchange one request and one acknowledge in a 4-phase handshake, each
through an ``lpe_sync2`` synchronizer. The request's address and data, and
the acknowledge's read data and status, are held stable while the signal
that qualifies them is pending, and read data and status cross together in
one word under one acknowledge. The core half drives the partition's cfg_*
port. For a broadcast write each lane node in the mask writes its own lane.
The top node's registers are on core_clk like those of the partitions, but
the ring reset clears them and the core reset does not, so the top node
answers normally during a core reset.

The handshake logic of both halves is reset only by the ring reset. The core
half sees the core reset in two ways. It treats the core side as not ready
from the cycle in which the synchronized core reset falls, before the
partitions enter reset, until a few cycles after they leave it, and it
answers each request that arrives in that window itself with error status.
Its partition port takes the core reset through as many registers as the
partition does, so that an access under way when the reset reaches the
partition ends in that cycle with error status. A ring reset does not cut a
partition access short. The port keeps cfg_req high until cfg_ack and drops
the answer.


Latency and rate
================

From a descriptor accepted at desc<i> to its header written into the
editor's header FIFO there are 15 cycles when nothing stalls: 1 in the west
band, 12 in the lane, 1 in the top's header register and 1 for the FIFO
write. The bound is 20 cycles, which leaves 5. With the stream's first beat
waiting, the first mac<i> beat follows 2 cycles after the FIFO write, 17
cycles after the descriptor.

With 20 bytes of preamble and gap per frame, 200GbE carries 65-byte frames at
200 Gb/s / ((65 + 20) x 8 bit) = 294.1 Mpackets/s. Each takes 3 beats of 32
bytes, so a port needs 882 M beats/s, which is 0.84 beats per cycle at 1.05
GHz and leaves the clock 16% headroom. A lane accepts one descriptor per 3
cycles (350 M/s at 1.05 GHz), which carries 3-beat frames at one beat per
cycle. Frames of 64 bytes or more arrive at 297.6 Mpackets/s at most, below
the lane's descriptor rate.

The packet buffer issues a descriptor 24 cycles ahead of its packet's first
beat. With about 3 cycles of stream retiming, a packet spends about 27 cycles
between its descriptor and its first output beat, which at one packet per 3
cycles is about 9 packets in flight per port. The block holds up to 13.

.. list-table:: Packets held per port
   :header-rows: 1

   * - Place
     - Packets
   * - west band skid buffer
     - 2
   * - lane contexts (including the lane output register)
     - 8
   * - top header register
     - 1
   * - editor header FIFO
     - 2
   * - total
     - 13

The testbench's sustained workload measures the rate at the chosen
NUM_CONTEXTS and prints it as ``FIGURE egress_beats_per_cycle``, the smallest
port's beats per cycle.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Domain
   * - core_clk
     - 952 ps (1.05 GHz)
     - 10 ns
     - lanes, editor, top datapath and registers, core half of each ring
       node
   * - ring_clk
     - 10 ns
     - 10 ns
     - ring half of each ring node

The clocks are asynchronous to each other. Partitions have core_clk only. The
modes are func (scan_en = 0) and shift (scan_en = 1, both clocks at 100
MHz). Clock uncertainty is 30 ps for setup and 8 ps for hold in both modes.
Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at all corners
from SS to FF.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Edge
     - Clock, mode
     - Input and output delay
   * - desc<i>, pb<i>
     - west
     - core_clk, func
     - 475 ps
   * - mac<i>
     - east
     - core_clk, func
     - 380 ps
   * - ring_in, ring_out
     - south
     - ring_clk, func
     - 4 ns
   * - scan_en, scan_in, scan_out
     - south
     - shift
     - 4 ns

The only crossings between the clocks are the handshakes of the ring nodes
and the reset synchronizers. The held address, data and status buses of a
handshake have no synchronizer. They are stable for at least two destination
cycles before the synchronized request or acknowledge is used. They are
constrained to a maximum delay of one core_clk period (952 ps) in both
directions, which is within a cycle of either clock, and their hold checks
are waived. The asynchronous reset inputs are held to the same 952 ps
maximum delay.


Resets
======

core_rst_n and ring_rst_n are asynchronous, active-low inputs. Each is
synchronized in the top by ``lpe_reset_sync``, which asserts and releases on
the clock because the ASAP7 scan flops have no asynchronous reset. The core
reset passes two more registers in the top, and each partition registers its
rst_n once more before it fans it out. All reset is synchronous. No port
accepts a transfer while the logic behind it is in reset, and all ready
outputs are 0 then.

Core reset alone
   Clears the datapath, the contexts, the FIFOs and skid buffers, the
   counters and the lane and editor registers. All readies are held low and
   all valid outputs are 0. The SRAM contents are kept. Packets in flight
   are lost, and the packet buffer's issue logic and the MAC side restart
   with the block, since they share core_rst_n. The ring keeps working. The
   core half of each ring node is reset by ring_rst_n synchronized to
   core_clk and not by the core reset, so a handshake in flight completes.
   While its partition is in reset, the core half answers each request
   itself with error status and makes no access. The top node's registers
   are not affected.

Ring reset alone
   Clears both halves of all ring nodes and the top registers, and abandons any
   access in flight. The datapath keeps running. A partition access that the
   core half had already started is finished by the partition, and the entry
   then holds either its old or its new value, whole. After the reset, each
   node ignores ring words until the next start word, so a frame that overlaps
   the reset window has no effect.

Both together
   Both domains are cleared as above. The two resets may be released in
   either order. A frame that reaches a node while its partition is still in
   reset is answered with error status.

The minimum lengths below hold with both clocks running. Each adds up, one
step after another, what must complete between the fall of the input and
its rise, without counting on steps overlapping. Verification tests the
resets at these lengths.

.. list-table:: Reset lengths
   :header-rows: 1

   * - core_rst_n, in core_clk cycles
     -
   * - capture of the asynchronous edge
     - 1
   * - reset synchronizer, two stages
     - 2
   * - top reset pipeline, two registers
     - 2
   * - partition reset register
     - 1
   * - first synchronous reset edge in the partitions, readies fall
     - 1
   * - core half withdraws a forwarded cfg_req, partition samples it low
     - 2
   * - a ring request inside the core-side synchronizer at assertion (capture
       and two stages) reaches the core half and is answered with error
     - 3
   * - sum
     - 12
   * - **minimum, rounded up**
     - **16**
   * - ready outputs high after core_rst_n rises, at most
     - 8
   * - ring accesses to lanes and editor answered with error status, from
       at most this many cycles after core_rst_n falls
     - 3
   * - until at most this many cycles after core_rst_n rises
     - 12
   * - **ring_rst_n, in ring_clk cycles**
     -
   * - capture of the asynchronous edge
     - 1
   * - reset synchronizer, two stages
     - 2
   * - request low through the ring-to-core synchronizer (3 core_clk
       cycles)
     - 1
   * - acknowledge low through the core-to-ring synchronizer (capture and
       two stages)
     - 3
   * - one cycle with both halves idle in reset
     - 1
   * - **minimum**
     - **8**
   * - nodes take a start word after ring_rst_n rises, at most
     - 3
   * - first frame start after ring_rst_n rises, at least
     - 4


Test structures
===============

The design has full scan on both clocks. Scan flops are the kit's SDFH
cells, and chains are stitched by placement. Each chain stays in one clock
domain, and no chain ends on the first stage of a synchronizer. Clock gates
are the kit's ICG cells, reached only through ``lpe_clock_gate``, whose test
enable is scan_en. They gate wide register banks with a common enable, such
as context and FIFO entries.

.. list-table:: Scan chains
   :header-rows: 1

   * - scan_in, scan_out bits
     - Chain
     - Clock
   * - [2i+1:2i], i = 0 to 3
     - lane i, 2 chains
     - core_clk
   * - [9:8]
     - editor, 2 chains
     - core_clk
   * - [10]
     - top datapath and registers, core halves of the ring nodes
     - core_clk
   * - [11]
     - ring halves of the ring nodes
     - ring_clk

That makes 12 chains. The RTL ties scan_out to 0, and the layout flow
stitches the chains. Cells are LVT by default and SLVT on critical paths,
with SLVT at most 35% of the cells of each level.


Floorplan
=========

Utilization is the placed instance area (standard cells, taps and macros,
without fill and decap) over the core area. The outlines are sized for the
final revision at 55% for a lane and 52% for the editor, and base runs
lower. They were fixed at base RTL freeze from a trial of the final
revision, and they do not change afterwards. The figures below are the
estimates from which they were derived.

Sizes
-----

The macro areas follow from the abstracts: ``fakeram_256x64`` is 16.72 x 42
um (702.2 um2) and ``fakeram_256x128`` is 16.72 x 84 um (1,404.5 um2). Both
have their signal pins on the left edge on M4.

.. list-table:: Lane area
   :header-rows: 1

   * - Item
     - um2
   * - 4 x fakeram_256x64
     - 2,809
   * - 3 x fakeram_256x128
     - 4,213
   * - standard cells, final revision
     - 3,400
   * - 15% of the cells for taps, hold buffers at the SRAM inputs, clock tree
       and repair
     - 510
   * - instance area
     - 10,932
   * - core area at 55%
     - 19,877

The editor has about 4,000 um2 of cells, 4,600 um2 with the same 15%, and
needs 8,846 um2 at 52%.

The die is 2:1. Its width is the west band (16 um), two lanes, two channels of
10 um, the editor and an east band of at least 6 um. Its height is two lanes,
the spine (24 um) and 4 um at the north and south edges. Solving for a 2:1 die
with the lane area above gives a lane of about 193 x 103 um in a die of 476 x
238 um, which is rounded up to 480 x 240 um. The lane height is then (240 - 24
- 8) / 2 = 104 um. The editor sits above the 35 x 35 um keep-out with 10 um of
clearance and 5 um below the north edge, which gives it a height of 240 - 35 -
10 - 5 = 190 um and a width of 8,846 / 190 = 46.6 um, rounded up to 48 um. The
width left for the lanes is (480 - 16 - 10 - 10 - 48 - 8) / 2 = 194 um, with
an east band of 8 um.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Outline
     - Utilization, estimate
   * - lane
     - 194 x 104 um
     - 10,932 / 20,176 = 54.2%
   * - editor
     - 48 x 190 um
     - 4,600 / 9,120 = 50.4%
   * - die
     - 480 x 240 um
     -

Outline edges are snapped to the placement grid (0.054 um sites, 0.27 um
rows). If the final revision overruns a target after the outlines are fixed,
the overrun is resolved in logic or in layout, never by changing an
outline.

Arrangement
-----------

.. list-table:: Placement in the die (x from the west edge, y from the
   south edge, in um)
   :header-rows: 1

   * - Item
     - x
     - y
     - Orientation
   * - west band
     - 0 to 16
     - 0 to 240
     -
   * - lane 0 (north-west)
     - 16 to 210
     - 132 to 236
     - R0
   * - lane 1 (north-east)
     - 220 to 414
     - 132 to 236
     - R0
   * - lane 2 (south-west)
     - 16 to 210
     - 4 to 108
     - MX
   * - lane 3 (south-east)
     - 220 to 414
     - 4 to 108
     - MX
   * - centre channel
     - 210 to 220
     - 0 to 240
     -
   * - spine
     - 16 to 414
     - 108 to 132
     -
   * - channel before the editor
     - 414 to 424
     - 0 to 240
     -
   * - editor
     - 424 to 472
     - 45 to 235
     - R0
   * - east band
     - 472 to 480
     - 35 to 240
     -
   * - keep-out
     - 445 to 480
     - 0 to 35
     -

The two channels are 10 um wide, within the 12 um limit for plain channels.
The west band, the east band and the spine are placement regions of the top,
not plain channels. The spine holds the ring nodes, the dispatch logic and
the clock trunk. The header registers of lanes 0 and 2 are placed in the
centre channel and those of lanes 1 and 3 in the channel before the editor.
The keep-out, which is reserved for the die's process and voltage monitor,
blocks placement, routing and the power grid on all layers, and no pin lies
on its edges.

North lanes are placed R0 and south lanes MX, so the south edge of each lane
faces the spine. Inside a lane (described here as placed R0), the seven
macros stand in one row against the outer edge, in data-flow order from west
to east. They are placed in pairs whose pin edges face one read channel,
which holds the data register, SEC-DED decoder and select of both banks.

.. list-table:: Macros of a lane, west to east
   :header-rows: 1

   * - Macro
     - Size (um)
     - Orientation
     - Pins face
   * - next-hop bank 0
     - 16.72 x 42
     - MY
     - next-hop channel A (10 um), east
   * - next-hop bank 1
     - 16.72 x 42
     - R0
     - next-hop channel A, west
   * - next-hop bank 2
     - 16.72 x 42
     - MY
     - next-hop channel B (10 um), east
   * - next-hop bank 3
     - 16.72 x 42
     - R0
     - next-hop channel B, west
   * - tunnel bank 0
     - 16.72 x 84
     - MY
     - tunnel channel (12 um), east
   * - tunnel bank 1
     - 16.72 x 84
     - R0
     - tunnel channel, west
   * - adjacency
     - 16.72 x 84
     - MY
     - the stack builder, east

Macros without pins between them stand back to back. The row takes 7 x 16.72
+ 10 + 10 + 12 = 149 um. The tunnel loop closes inside the tunnel channel,
and the stack builder and contexts sit east of the adjacency macro, next to
the header pins. Below the next-hop banks 62 um of the lane height stay free
for the descriptor register and the register port, and 20 um below the
tunnel and adjacency macros.

Pins
----

.. list-table:: Pin edges
   :header-rows: 1

   * - Level, edge
     - Signals
     - Pins
     - Layers
     - Use of slots
   * - lane, east
     - hdr_*
     - 401
     - M4
     - 37%
   * - lane, spine (south in R0)
     - desc_*, cfg_*, core_clk, rst_n, scan
     - 381
     - M5
     - 19%
   * - editor, west
     - hdr<i>_*, pb<i>_*, cfg_*, core_clk, rst_n, scan
     - 2,787
     - M4, M6
     - 80%
   * - editor, east
     - mac<i>_*
     - 1,064
     - M4, M6
     - 31%
   * - top, west
     - desc<i>_*, pb<i>_*
     - 1,484
     - M4, M6
     - 34%
   * - top, east (above the keep-out)
     - mac<i>_*
     - 1,064
     - M4, M6
     - 28%
   * - top, south (centre channel)
     - ring, scan, clocks, resets
     - 97
     - M5, M7
     - 53%

A slot is every second routing track along the edge (M4 0.048 um, M5 0.048
um, M6 0.064 um, M7 0.064 um). The editor's header pins lie at the height of
the lane row that feeds them, and its cfg, clock, reset and scan pins at the
height of the spine. The top's south-edge pins sit in the 10 um of the
centre channel, with core_clk on its axis.

Routing layers
--------------

Lanes route on M1 to M5, the editor on M1 to M6 and the top on M1 to M7.
Horizontal top wiring over the lanes runs on M6. A lane is 104 um tall, which
gives 1,625 M6 tracks, of which about 1,350 are free of power straps. Over
lane 1 the top carries lane 0's header (401 wires) and the streams of ports
0 and 1 (546), which is 947 wires or 70% of the free tracks. Lane 3 carries
the same for lane 2 and ports 2 and 3. The spine takes the descriptors and
whatever does not fit. The streams get a repeater in the centre channel,
because 400 um of M6 would bring the far-end slew close to the 320 ps limit.

Power
-----

The static IR drop limit is 3% of the supply per rail, 18.9 mV at 0.63 V. It
is split between the levels because their drops add: 1% (6.3 mV) within each
partition and 2% (12.6 mV) in the top. Lanes have M2 rails and M5 straps,
which cross the SRAMs' M4 supply stripes, and their power pins are on M5.
The editor's power pins are on M6. The top has M6 and M7 straps and is fed
where its M7 straps cross the chip's M8 straps. SRAM power is 4 mW per
256x64 and 7 mW per 256x128 at the slow corner, 37 mW per lane.

Clock distribution
------------------

core_clk enters at the south edge on the axis of the centre channel, about
the middle of the edge. A trunk runs up the centre channel to the spine, and
branches along the spine go to the clock pins of the four lanes and the
editor and to the top's registers. The branches are balanced against the
partitions' own insertion delay. ring_clk enters beside core_clk and feeds
only the ring nodes and top registers in the spine.


Final revision
==============

Entropy label
-------------

The final revision adds entropy-label insertion. It is enabled per lane by
CONTROL[0] and uses the lane's 20-bit ENTROPY_SEED register. In base both
registers are reserved, read as zero and ignore writes, and the tunnel
entry's entropy-allowed bit is ignored.

When CONTROL[0] is 1 and a tunnel entry of the packet's chain has its
entropy-allowed bit set, the lane pushes an entropy label indicator (label
7) and an entropy label below that entry's labels. At most one pair is
pushed per packet, at the innermost such entry: below level 1's labels if
level 1 allows it, otherwise below level 2's. The stack is then, outermost
first, level-2 labels, the pair if level 2 takes it, level-1 labels, the pair
if level 1 takes it, and the service label.

* The entropy label is el = hash[31:12] ^ hash[19:0] ^ seed, with hash the
  descriptor's flow hash. If el is below 16, bit 19 is set, which keeps the
  entropy label out of the reserved range 0 to 15.
* The indicator's TTL and TC equal those of the entry's label A, computed
  with that entry's TTL and TC modes.
* The entropy label has TTL 0 and the same TC as the indicator.
* S is 0 on both.

The pair is also pushed when the entry's label count is 0, and the indicator
then takes the TTL and TC that label A would have. An indicator whose entry
uses uniform TTL counts as a label for the TTL error.

The stack then holds up to seven labels, and the header grows to at most
46 bytes (14 + 4 + 7 x 4). The header bus is 46 bytes wide in both
revisions, so no pin changes. The editor's HDR_MAX_BYTES is 46 in final.

Equivalence with base
---------------------

The final RTL is a patch on the frozen base RTL, and the outlines, pins and
targets stay as they were fixed at base RTL freeze. With the feature
disabled, the final RTL is proved equivalent to the base RTL, in the manner
of the late-change checks in "A Flexible Formal Verification Framework for
Industrial Scale Validation" (section "Late Changes in the Design").

The proof assumes only that CONTROL[0] is 0 in each lane. ENTROPY_SEED and
writes to it are left free. It compares all outputs except the response to
a read of ENTROPY_SEED (cfg_rdata at the lane, the response frame on the
ring), which in final returns the seed.

The proof runs unit by unit, and each assumption at a unit's inputs is proved
as a property of the unit that drives it. At the top, the assumption is that
no ring frame writes a 1 to CONTROL[0] of a lane, and the top proof shows
that no lane's cfg port then receives such a write. The editor proof assumes
hdr_len of at most 38 bytes, which the lane proof shows for a lane with
CONTROL[0] at 0. A proof that ends undecided counts as failed.
