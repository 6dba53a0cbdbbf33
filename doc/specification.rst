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
     - Clocks
   * - lane
     - ``lpe_lane``
     - 4
     - core_clk
   * - editor
     - ``lpe_editor``
     - 1
     - core_clk
   * - top
     - ``bootes_lpe``
     - 1
     - core_clk, ring_clk

Port i of the block is served by lane i and by channel i of the editor. The
ports, data formats, register maps and handshakes are specified in the
interface document, and the rules for the chip around the block in the
integration notes. Cell counts and areas are in `Floorplan`_.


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
pipeline stage claims that table (a free slot). A slot is free only when the
stage that would read the table holds no packet. The tunnel slot of the
level-2 read is therefore kept for every packet, also for one that has no
level 2. The lane encodes each entry that it writes, and a table holds only
whole, encoded words.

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
pushes label A only, and with count 2 it pushes A and then B. A tunnel entry
with count 0 pushes no label. A label entry is 32 bits (label, TC, S and
TTL). S is 1 only on the service label.

* TTL. In uniform mode a label's TTL is the IP TTL minus 1. In pipe mode it
  is the pipe TTL of the entry that pushes it (the next-hop entry for the
  service label, the tunnel entry for its labels A and B).
* TC. In uniform mode it is DSCP_TC_MAP[3k+2:3k] with k = TOS[7:5]. In pipe
  mode it is the next hop's pipe TC for the service label, and TC A or TC B
  of the tunnel entry for its labels.

The lane samples DSCP_TC_MAP once per packet, in lane cycle 2, so all labels
of a packet use the same map. The header that the lane sends carries the
destination and source MAC addresses, the VLAN tag if the adjacency has one,
EtherType 0x8847 and the labels. Its length is 14 + 4 (with VLAN) + 4 per
label, which is 18 to 38 bytes in base. The byte layout is given in the
interface document.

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
   expired). A tunnel entry with count 0 pushes no label, so its TTL mode
   does not count here.

An errored packet still produces a header, so that headers and streams stay
paired. Its header has hdr_error = 1, hdr_len = 18 and all data bytes zero.
The packet length and tag still repeat the descriptor's. The editor sends
the frame with mac_error set on its last beat.

A lookup stopped by a cause uses no later word. The two-cycle loop sends the
quickly corrected next index to the SRAM pins one cycle before the rest of
the word is checked, so the read that an errored next-hop or tunnel word
points to can still take place. Its data and its corrected-word count are
discarded.

Counters
--------

Each lane counts packets (each header sent, errored or not), corrected
words and each error cause. A corrected word is any word that a lookup reads
and corrects, including one whose packet errors later. Words that a lookup
discards after an error, and words read from the register port, are not
counted. The index-range counter takes both the next-hop index and the
adjacency index errors. The counters are 16 bits wide and stop at 0xFFFF. A
core reset clears them.

Each counter is updated one register stage after its event. The event (a
header leaving the lane, a cause found in lane cycle 10, a corrected word)
is registered at the edge that ends its cycle, and the counter changes at the
next edge. The corrected counter can take up to three words in one cycle.
The register map is in the interface document.

Pipeline
--------

A packet passes a fixed 12-cycle pipeline, one register per row. Lane
cycle 1 is the cycle in which the lane takes the descriptor, and the
register of each row loads at the end of its cycle.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - descriptor register, context allocated in order
   * - 2
     - descriptor checks, DSCP_TC_MAP sampled, next-hop address and chip
       enable at the SRAM pins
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
     - correction of the adjacency word, last error checks
   * - 11
     - stack builder (TTL, TC and S of each label)
   * - 12
     - header packing and lane output register

A packet without a level-2 entry makes no read in its cycle-6 tunnel slot
and keeps the same timing. Each header is therefore valid at the lane's
header port 12 cycles after its descriptor was taken (the lane testbench's
rate run measures ``lane_latency_cycles`` 12).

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
most 2 cycles for its slot. A table write is acknowledged in the cycle after
its slot, and a table read 3 cycles after its slot.

NUM_CONTEXTS resolver contexts hold the packets in flight. The lane is built
with 12. A context holds the descriptor fields still needed, the labels found
so far and its state. It is allocated when the lane takes the descriptor and
released when the header leaves at the lane's header port, so the stack
builder and output registers hold packets that still own their contexts.
desc_ready is low while no context is free. Headers leave in descriptor
order. A finished packet whose header cannot leave waits in its context while
the lookups of later packets go on.

Trial synthesis of the lane with 6, 8 and 12 contexts gave 9,866, 10,936 and
13,191 cells (with the 7 macros, at the slow corner, before scan). Twelve is
the largest count the requirements allow, it comes nearest the 19,000-cell
estimate, and the lane still takes one descriptor per 3 cycles with it.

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
unused bytes, which are 0. The frame ends at the stream's eop beat, whatever
the header said the length was. mac_error on the eop beat is the OR of:

* hdr_error,
* length mismatch (the stream's byte count differs from hdr_pkt_len),
* tag mismatch (pb_tag on the sop beat differs from hdr_tag),
* header too long (hdr_len above HDR_MAX_BYTES, which is 38 in base and 46
  in final).

A header that is too long contributes only its first HDR_MAX_BYTES bytes,
and an assertion checks that the lane never sends one.

When header and stream are both ready, a channel sends one beat per cycle
with no idle cycle between frames. When the stream's first beat is already
waiting in the input skid buffer, the first output beat is valid at mac<i>
2 cycles after the header is written into the header FIFO.

Between frames, a channel waits for a header at the head of its FIFO and for
a sop beat. A stream beat without sop that arrives between frames is
discarded, after a reset as at any other time. Once a frame has started, the
channel takes every beat up to the eop beat as payload, also a beat that has
sop set. A header of 32 bytes or more fills the first output beat alone, and
the channel sends that beat without waiting for the stream. If the stream's
sop beat comes late, the gap then lies inside that frame, after its first
beat. A shorter header waits for the sop beat, so its frame has no such gap.

Each channel counts frames sent, length mismatches, tag mismatches and
headers too long in 16-bit counters that stop at 0xFFFF. Every frame counts
as sent, errored or not. The three mismatch counters count independently of
each other, so a frame can increment more than one, and a frame whose only
fault is hdr_error increments none of them. A counter changes one cycle after
the channel decides the frame's end, which is when it takes the eop beat from
its input buffer or, where the last bytes need an extra output beat, when it
issues that beat. A core reset clears the counters.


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
table writes of the lanes, each of which takes one free slot of its table.
Frame formats, serving rules and the master's rules are in the interface
document.

Each node has a ring half on ring_clk and a core half on core_clk. The
halves exchange one request and one acknowledge in a 4-phase handshake, each
through an ``lpe_sync2`` synchronizer. The request's address and data, and
the acknowledge's read data and status, are held stable while the signal
that qualifies them is pending, and read data and status cross together in
one word under one acknowledge. The core half drives the partition's cfg_*
port. For a broadcast write each lane node in the mask writes its own lane.

The top's registers (ID, SCRATCH and STATUS) are on core_clk like those of
the partitions. They are reset by the ring reset synchronized to core_clk and
not by the core reset. The top node therefore answers normally during a core
reset, STATUS can be read then, and SCRATCH keeps its value across a core
reset.

The handshake logic of both halves is reset only by the ring reset. The core
half sees the core reset in two ways. It treats the core side as not ready
from shortly after core_rst_n falls, before the partitions enter reset,
until some cycles after they leave it (see `Resets`_), and it answers each
request that it takes up in that window itself with error status. Its
partition port takes the core reset through as many registers as the
partition does, so that an access under way when the reset reaches the
partition ends in that cycle with error status. A ring reset does not cut a
partition access short. The port keeps cfg_req high until cfg_ack and drops
the answer.


Latency and rate
================

Latencies are counted in rising core_clk edges from the edge at which
desc<i> transfers the descriptor. A header counts as written into the
editor's header FIFO at the edge after its handshake at the editor's header
port, and a mac<i> beat counts at the first edge at which it is sampled
valid.

.. list-table:: Latency without contention
   :header-rows: 1

   * - Step
     - Cycles
   * - west band skid buffer
     - 1
   * - lane pipeline
     - 12
   * - top header register
     - 1
   * - editor header FIFO write
     - 1
   * - **descriptor to header in the FIFO**
     - **15**
   * - header in the FIFO to the first mac<i> beat, stream waiting
     - 2
   * - **descriptor to the first mac<i> beat**
     - **17**

The bound is 20 cycles to the FIFO write, which leaves 5. The top
testbench's workload run measures ``header_latency_cycles`` 15.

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
cycles is about 9 packets in flight per port. The block holds up to 17.

.. list-table:: Packets held per port
   :header-rows: 1

   * - Place
     - Packets
   * - west band skid buffer
     - 2
   * - lane contexts (including the lane's stack and output registers)
     - 12
   * - top header register
     - 1
   * - editor header FIFO
     - 2
   * - total
     - 17

.. list-table:: Measured rate and latency
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``egress_beats_per_cycle``, smallest port
     - 1.000
     - top testbench, workload
   * - ``review_egress_beats_per_cycle`` (two tunnel levels on every packet)
     - 1.000
     - top testbench, review
   * - ``header_latency_cycles``
     - 15
     - top testbench, workload
   * - ``lane_cycles_per_descriptor``
     - 3
     - lane testbench, rate
   * - ``lane_contexts`` (descriptors taken with hdr_ready low)
     - 12
     - lane testbench, stall

The final revision's runs of the same testbenches give the same figures.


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
     - chain clock, shift
     - 4 ns

The budgets of the partitions' ports are derived in the timing budgets
document.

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
rst_n once more before it fans it out. ring_rst_n has a second synchronizer
on core_clk for the core halves of the ring nodes and the top's registers.
All reset is synchronous. No port accepts a transfer while the logic behind
it is in reset, and all ready outputs are 0 then.

Core reset alone
   Clears the datapath, the contexts, the FIFOs and skid buffers, the
   counters and the lane and editor registers. All readies are held low and
   all valid outputs are 0. The SRAM contents are kept. Packets in flight
   are lost, and the packet buffer's issue logic and the MAC side restart
   with the block, since they share core_rst_n. The ring keeps working. The
   core half of each ring node is reset by ring_rst_n synchronized to
   core_clk and not by the core reset, so a handshake in flight completes.
   While its partition is in reset, the core half answers each request
   itself with error status and makes no access. The top's registers are
   not affected, and STATUS[0] reads 1.

Ring reset alone
   Clears both halves of all ring nodes and the top's registers, and
   abandons any access in flight. A response that is leaving a node can be
   cut part-way, so ring_out may show the first words of a frame only. The
   datapath keeps running. A partition access that the core half had
   already started is finished by the partition, once, and the entry then
   holds its new value, whole. The core half starts no access while the ring
   reset holds it, so a write whose request had not reached the partition's
   port has no effect. After the reset, each node ignores ring words until
   the next start word, so a frame that overlaps the reset window has no
   effect.

Both together
   Both domains are cleared as above. The two resets may be released in
   either order. A frame that reaches a node while its partition is still in
   reset is answered with error status.

Timing of a reset
-----------------

The figures below count rising edges of the named clock after the input's
edge. The first figure holds when the first synchronizer stage takes the new
value at the first edge, and the second when that stage resolves late and
the value arrives one edge later.

.. list-table:: Core reset, in core_clk edges
   :header-rows: 1

   * - After core_rst_n falls
     - Edge
   * - STATUS[0] is 1, and a core half answers each request that it takes
       up with error status
     - after the 3rd (4th)
   * - desc<i>_ready and pb<i>_ready are 0
     - after the 5th (6th)
   * - lanes and editor in reset
     - from the 6th (7th)
   * - **After core_rst_n rises**
     -
   * - desc<i>_ready and pb<i>_ready are 1
     - after the 5th (6th)
   * - first descriptor or stream beat accepted
     - 6th (7th)
   * - STATUS[0] is 0, and a request that a core half takes up is served
     - after the 10th (11th)

.. list-table:: Ring reset, in ring_clk edges
   :header-rows: 1

   * - After ring_rst_n falls
     - Edge
   * - ring nodes cleared, ring_out_valid 0 after it
     - 3rd (4th)
   * - **After ring_rst_n rises**
     -
   * - start word sampled by the first node (lane 0) is ignored
     - 1st or 2nd
   * - start word served or ignored
     - 3rd
   * - start word served
     - 4th or later

The core halves and the top's registers follow the ring reset on core_clk,
from the 3rd (4th) core_clk edge after each edge of ring_rst_n.

Minimum lengths
---------------

core_rst_n must be held low for at least 16 core_clk cycles, and ring_rst_n
for at least 8 ring_clk cycles, with both clocks running. Verification tests
the resets at these lengths.

The design needs 3 core_clk cycles of core_rst_n. Every register behind the
synchronizer is a plain register, so the number of edges at which the first
stage samples the input low reaches the top's registers and the partitions
unchanged, and one synchronous reset edge clears every flop that has a reset
(skid buffers, contexts, FIFOs, counters, registers and the settle counter
of the ring nodes' core halves). A low input of 3 periods holds one rising
edge clear of both of its asynchronous transitions, whatever its phase, so
the first stage samples it low at least once. The minimum of 16 cycles
leaves 13 cycles of margin.

The design needs 5 ring_clk cycles of ring_rst_n. The ring half lowers its
request at the 3rd (4th) ring_clk edge after the fall, and the request takes
up to 3 core_clk cycles (2.9 ns) more to fall at the core half. The core half
must still be in reset then, and it leaves reset at the 3rd core_clk edge
after ring_rst_n rises. The input must therefore stay low for 4 ring_clk
periods and 2.9 ns, which is less than 5 periods. The acknowledge sets no
longer bound, because the core half clears it within 4 core_clk cycles of
the fall, and the ring half samples it only after it has collected a new
frame, at the 6th ring_clk edge after the rise at the earliest. The minimum
of 8 cycles leaves 3 cycles of margin.


Test structures
===============

The design has full scan on both clocks. Scan flops are the kit's SDFH
cells, and chains are stitched by placement. Each chain stays in one clock
domain, and no chain ends on the first stage of a synchronizer. Clock gates
are the kit's ICG cells, reached only through ``lpe_clock_gate``, whose test
enable is scan_en. They gate wide register banks with a common enable, such
as context entries, FIFO entries and the data banks of the skid buffers.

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
stitches the chains. In the placed top, chain 10 holds 5,375 flops and chain
11 holds 1,412 (top placement, run 4). Cells are LVT by default and SLVT on
critical paths, with SLVT at most 35% of the cells of each level.


Floorplan
=========

Utilization is the placed instance area (standard cells, taps and macros,
without fill and decap) over the core area. The outlines are sized for the
final revision at 55% for a lane and 52% for the editor, and base runs
lower. They are fixed at base RTL freeze from a trial of the final revision.
Until then the outlines below are working figures. If the final revision
overruns a target after the outlines are fixed, the overrun is resolved in
logic or in layout, never by changing an outline.

Cell counts
-----------

.. list-table:: Cells per level
   :header-rows: 1

   * - Level
     - Estimate, base / final
     - RTL trial synthesis, base
     - Flow synthesis, base (run)
     - Trial synthesis, final
   * - lane
     - 19,000 / 21,000
     - 13,191 (12 contexts)
     - 10,632 (synth-1, before the lane RTL had 12 contexts)
     - 13,387
   * - editor
     - 22,000 / 23,000
     - about 29,700
     - 33,305 (synth-1, before the skid banks were clock-gated)
     - 30,741
   * - top, own cells
     - 9,000 / 9,500
     - about 23,000
     - 19,117 (synth-1)
     - not run

Lane counts include the 7 macros. The final trials ran through the base
synthesis script and constraints, and give 6.6% more lane cells and 3.6%
more editor cells than the base RTL through the same synthesis.

The lane came in below its estimate. The editor and the top missed theirs by
far, because the estimates did not count the registers that the plan itself
requires.

* A channel of the editor holds about 2,400 flops: two header entries of 336
  bits, an input skid buffer of two 271-bit beats, an output skid buffer of
  two 264-bit beats, and the merge and previous-beat registers of 256 bits
  each. Gating the skid buffers' data banks removed a hold multiplexer from
  each of their data bits and took the editor from 33,305 cells to about
  29,700.
* The top's west band and header registers hold 4,560 flops: 2,936 data
  flops in the skid buffers, 1,596 in the four header registers and 28 for
  their control. The top has 6,787 flops in all.
* The ASAP7 scan flops have only an inverted output, so most flops add an
  inverter. The top's netlist has about 7,070 of them.

Placement adds buffers on the long wires of the top. The placed top has
35,774 cells, of which 16,661 are such buffers (top placement, run 4).

Lane and editor outlines
------------------------

The macro areas follow from the abstracts: ``fakeram_256x64`` is 16.72 x 42
um (702.2 um2) and ``fakeram_256x128`` is 16.72 x 84 um (1,404.5 um2). Both
have their signal pins on one long edge on M4. The lane's seven macros take
7,022 um2.

The base RTL was frozen at commit 15742b8. The outlines, the die and the
pins below were fixed with it, and a later RTL change needs a reason from a
report, a review or a failing test. The one change since is in the lane
header's length assertion, which now waits for a reset that it has seen. The
top's gate-level runs start the partitions' RTL from a random or all-ones
state, and the assertion fired there before the first reset reached the lane.
The synthesized lane netlist is the same as before the change.

Each outline keeps a margin of 1.08 um (four rows) between its edge and its
core. The outlines were sized at RTL freeze from the final revision, laid out
and routed with the base scripts in candidate outlines. The lane keeps the
height of 104.22 um (102.06 um of core), and its width was set so that the
routed final revision fills 54 to 55% of the core. The editor keeps its
190.08 um height, and its width was set for 51 to 52%. The base revision then
runs lower by the final revision's cells.

.. list-table:: Outlines at RTL freeze, routed utilization
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Core (um2)
     - Final revision
     - Base
     - Runs
   * - lane
     - 192.78 x 104.22
     - 20,091.5
     - 19,455
     - 54.4%
     - 53.1%
     - lpe_lane-final gds-3, lpe_lane gds-4
   * - editor
     - 69.768 x 190.08
     - 13,261.5
     - 12,705
     - 51.9%
     - 49.3%
     - lpe_editor-final gds-4, lpe_editor gds-5
   * - die
     - 498 x 249
     - 124,002
     -
     -
     -
     - bootes_lpe gds-8

Utilization is the placed instance area (cells, taps and macros, without
fill) over the core, from the layout report. The trial in the first editor
outline (73.98 um wide) routed the final revision at 48.9%, and the trial in
a lane 190.08 um wide at 55.2%, which set the widths.

The die is sized from both directions. The row sum is the 16 um west band,
two lanes, two 10 um channels, the editor and the 6 um east band, 497.33 um.
The stack height is two lanes, a 24 um spine and two 3.78 um edge margins,
240 um, whose double is 480 um. The row sets the width, 498 um on the grid,
and the height is half of it, 249 um. The height left over goes to the spine
(33.5 um), and the 0.67 um of width left over is shared by the bands.

Arrangement
-----------

.. list-table:: Placement in the die (x from the west edge, y from the
   south edge, in um, from the routed top gds-8)
   :header-rows: 1

   * - Item
     - x
     - y
     - Orientation
   * - west band
     - 0 to 16.42
     - 0 to 249
     - 
   * - lane 0 (north-west)
     - 16.42 to 209.20
     - 140.40 to 244.62
     - R0
   * - lane 1 (north-east)
     - 219.02 to 411.80
     - 140.40 to 244.62
     - R0
   * - lane 2 (south-west)
     - 16.42 to 209.20
     - 2.70 to 106.92
     - MX
   * - lane 3 (south-east)
     - 219.02 to 411.80
     - 2.70 to 106.92
     - MX
   * - centre channel
     - 209.20 to 219.02
     - 0 to 249
     - 
   * - spine
     - 16.42 to 411.80
     - 106.92 to 140.40
     - 
   * - editor channel
     - 411.80 to 421.90
     - 0 to 249
     - 
   * - editor
     - 421.90 to 491.67
     - 51.84 to 241.92
     - R0
   * - east band
     - 491.67 to 498
     - 35 to 249
     - 
   * - keep-out
     - 463 to 498
     - 0 to 35
     - 

Each partition is placed on the placement grid with its pins on the top's
routing tracks, which moves it by up to 0.3 um from the round figures. The
centre channel is 9.83 um and the editor channel 10.10 um wide, within the
12 um limit for plain channels. The west band, the east band and the spine
are placement regions of the top, not plain channels. The spine holds the
ring nodes, the dispatch logic and the clock trunk. The data flops of the
west band's skid buffers are placed in the row nearest their pins and fixed
there before global placement, because timing-driven placement otherwise
pulls them toward the editor. The keep-out, which is reserved for the die's
process and voltage monitor, blocks placement, routing and the power grid on
all layers, and no pin lies on its edges. The editor stands 16.84 um above
it.

.. list-table:: Cell density of the top's regions (cells over the region's
   area, without fill, from the routed top gds-8)
   :header-rows: 1

   * - Region
     - Area (um2)
     - Cells
     - Density
   * - west band
     - 3,785
     - 14,844
     - 54.7%
   * - spine
     - 13,238
     - 17,957
     - 18.3%
   * - east band
     - 1,110
     - 3,404
     - 23.0%
   * - centre channel
     - 2,425
     - 963
     - 5.7%
   * - editor channel
     - 2,492
     - 8,086
     - 43.2%

The west band is the fullest, since it holds the skid registers of every
input and the delay cells that their hold at FF needs.

North lanes are placed R0 and south lanes MX, so the south edge of each lane
faces the spine. Inside a lane (described here as placed R0), the seven
macros stand in one row against the north edge of the core. The 84 um
tunnel and adjacency banks stand at the west end and leave an 18 um strip
below them. The 42 um next-hop banks stand in the east part and leave 60 um
below them for the contexts and the stack builder, next to the header pins
on the east edge.

.. list-table:: Macros of a lane, west to east
   :header-rows: 1

   * - Macro
     - x in the lane (um)
     - Orientation
     - Pins face
   * - tunnel bank 0
     - 1.08
     - MY
     - tunnel channel (20 um), east
   * - tunnel bank 1
     - 37.80
     - R0
     - tunnel channel, west
   * - adjacency
     - 54.52
     - R180
     - adjacency channel (8 um), east
   * - next-hop bank 0
     - 79.24
     - MY
     - next-hop channel A (10 um), east
   * - next-hop bank 1
     - 105.96
     - R0
     - next-hop channel A, west
   * - next-hop bank 2
     - 122.68
     - MY
     - next-hop channel B (10 um), east
   * - next-hop bank 3
     - 149.40
     - R0
     - next-hop channel B, west

Macros without pins between them stand back to back. The row takes 7 x 16.72
+ 20 + 8 + 10 + 10 = 165.04 um of the 179.82 um core. The tunnel channel is
reserved for the tunnel banks' pins, and placement puts the loop's read
register, decoder and select just east of the tall banks. The routed loop
closes with 91 ps of setup slack at SS, but some of its select wires and the
next hop's bank select use the 1 um strip between the core and the north
edge of the outline, which leaves the final revision little routing margin.
The adjacency bank is turned R180 so that its write
data pins lie low on its east edge. Upright, the write bus that it shares
with the tunnel banks took the short way over their north ends and
overflowed there.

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
     - 38%
   * - lane, spine (south in R0)
     - desc_*, cfg_*, core_clk, rst_n, scan
     - 381
     - M5
     - 20%
   * - editor, west
     - hdr<i>_*, cfg_*, core_clk, rst_n, scan on M4, pb<i>_* on M6
     - 2,787
     - M4, M6
     - 80%
   * - editor, east
     - mac<i>_*
     - 1,064
     - M4
     - 54%
   * - top, west
     - desc<i>_*, pb<i>_*, alternating between the layers
     - 1,484
     - M4, M6
     - 40%
   * - top, east (above the keep-out)
     - mac<i>_*, level with the editor's pins
     - 1,064
     - M4
     - 54%
   * - top, south
     - clocks, resets, ring, scan
     - 97
     - M5
     - 25% in the centre channel, 16% under the editor

A slot is every second routing track along the stretch of edge that the pins
use (M4 and M5 at 0.048 um, M6 at 0.064 um). On the lane's spine edge the
descriptor pins lie in the western part, under the tunnel and adjacency
banks, and the register port in the eastern part, under the next-hop banks,
with the clock in the middle. The
editor's header and stream pins lie at the height of the lane row that feeds
them, channel 0 northmost, and its cfg, clock, reset and scan pins in the
middle of its west edge. Each port of the top's west edge lies beside its
lane, port 0 northmost. On the top's south edge, core_clk, core_rst_n,
scan_en and the chains of the lanes and the top lie in the centre channel,
the editor's chains in the editor channel, and ring_clk, ring_rst_n and the
ring ports under the editor, west of the keep-out.

Routing layers
--------------

Lanes route on M1 to M5, the editor on M1 to M6 and the top on M1 to M7.
Horizontal top wiring over the lanes runs on M6. A lane is 104.22 um tall,
which gives about 1,630 M6 tracks, of which about 1,340 are free of the top's
power straps. Over lane 1 the top carries lane 0's header (401 wires) and
the streams of ports 0 and 1 (546), which is 947 wires or about 70% of the
free tracks. Lane 3 carries the same for lane 2 and ports 2 and 3. The spine
takes the descriptors and whatever does not fit. The streams are buffered on
their way, because about 400 um of M6 would bring the far-end slew close to
the 320 ps limit.

Power
-----

The static IR drop limit is 3% of the supply per rail, 18.9 mV at 0.63 V. It
is split between the levels because their drops add: 0.6% (3.8 mV) within
each partition and 2.4% (15.1 mV) in the top. The partitions' own runs
measured 0.42% (lane) and 0.12% (editor) against the earlier 1%, while the
top measured over 3% against 2%, so the share moved to the top's grid, which
carries every partition's current from the M8 crossings. Lanes have M1 and M2 rails and M5
straps, which cross the SRAMs' M4 supply bars, and their power pins are on
M5. The editor adds M6 straps, which are its power pins. The top has M5
straps in its bands and channels and M6 and M7 straps over the die. It is fed
where its M7 straps cross the chip's M8 straps. SRAM power is 4 mW per
256x64 and 7 mW per 256x128 at the slow corner, 37 mW per lane.

Clock distribution
------------------

core_clk enters at the south edge on the axis of the centre channel, 202.88
um from the west edge. A trunk runs up the centre channel to the spine, and
branches along the spine go to the clock pins of the four lanes and the
editor and to the top's registers. The branches are balanced against the
partitions' own insertion delay. ring_clk enters on the south edge under the
editor, beside the ring ports, and feeds only the ring halves of the ring
nodes and the ring reset synchronizer. The top's clock tree has not yet been built, so this is the plan for
it.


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
uses uniform TTL counts as a label for the TTL error, also when the entry's
count is 0. A packet samples CONTROL[0] and ENTROPY_SEED in lane cycle 2,
together with DSCP_TC_MAP, so a register write during traffic reaches every
label of a packet or none.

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
