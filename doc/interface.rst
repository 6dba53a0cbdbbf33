====================
bootes-lpe interface
====================

This document gives what is seen at the ports and registers of bootes-lpe
and of its two partitions, fully enough to verify against. The behaviour
behind the ports (lookups, error order, timing, resets) is in the
specification.

Conventions
===========

A valid/ready interface transfers one item at each rising clock edge at
which valid and ready are both 1. A sender that has raised valid keeps valid
and its data stable until the transfer. Ready may change at any cycle and
does not depend on valid. All ready outputs are 0 while the logic behind
them is in reset.

On stream and header buses byte k is ``data[8k+7:8k]``, and byte 0 is the
first byte on the wire. Multi-byte fields of a header are sent most
significant byte first. Widths are in bits unless bytes are named.

In a simulation without delays, inputs must change away from the rising
clock edge, because registers on gated clocks would otherwise see them move
at the edge. The testbenches drive every input 0.1 ns after the edge.


Ports
=====

Top ports
---------

Index i runs from 0 to 3, and port i is served by lane i and editor
channel i.

.. list-table:: Ports of ``bootes_lpe``
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - desc<i>_valid
     - 1
     - in
     - west
     - core_clk
     - descriptor valid
   * - desc<i>_ready
     - 1
     - out
     - west
     - core_clk
     - descriptor ready, registered
   * - desc<i>_data
     - 96
     - in
     - west
     - core_clk
     - descriptor
   * - pb<i>_valid
     - 1
     - in
     - west
     - core_clk
     - stream beat valid
   * - pb<i>_ready
     - 1
     - out
     - west
     - core_clk
     - stream ready, registered
   * - pb<i>_data
     - 256
     - in
     - west
     - core_clk
     - 32 payload bytes
   * - pb<i>_sop
     - 1
     - in
     - west
     - core_clk
     - first beat of a packet
   * - pb<i>_eop
     - 1
     - in
     - west
     - core_clk
     - last beat of a packet
   * - pb<i>_empty
     - 5
     - in
     - west
     - core_clk
     - unused bytes on the eop beat
   * - pb<i>_tag
     - 8
     - in
     - west
     - core_clk
     - packet tag, on the sop beat
   * - mac<i>_valid
     - 1
     - out
     - east
     - core_clk
     - output beat valid
   * - mac<i>_ready
     - 1
     - in
     - east
     - core_clk
     - MAC ready
   * - mac<i>_data
     - 256
     - out
     - east
     - core_clk
     - 32 frame bytes
   * - mac<i>_sop
     - 1
     - out
     - east
     - core_clk
     - first beat of a frame
   * - mac<i>_eop
     - 1
     - out
     - east
     - core_clk
     - last beat of a frame
   * - mac<i>_empty
     - 5
     - out
     - east
     - core_clk
     - unused bytes on the eop beat
   * - mac<i>_error
     - 1
     - out
     - east
     - core_clk
     - abort the frame, on the eop beat
   * - ring_in_valid
     - 1
     - in
     - south
     - ring_clk
     - ring word valid
   * - ring_in_start
     - 1
     - in
     - south
     - ring_clk
     - first word of a frame
   * - ring_in_data
     - 32
     - in
     - south
     - ring_clk
     - ring word
   * - ring_out_valid
     - 1
     - out
     - south
     - ring_clk
     - ring word valid
   * - ring_out_start
     - 1
     - out
     - south
     - ring_clk
     - first word of a frame
   * - ring_out_data
     - 32
     - out
     - south
     - ring_clk
     - ring word
   * - scan_en
     - 1
     - in
     - south
     - none
     - scan shift, 0 in func mode
   * - scan_in
     - 12
     - in
     - south
     - both, shift mode
     - chain inputs
   * - scan_out
     - 12
     - out
     - south
     - both, shift mode
     - chain outputs
   * - core_clk
     - 1
     - in
     - south
     -
     - core clock
   * - core_rst_n
     - 1
     - in
     - south
     - asynchronous
     - core reset, active low
   * - ring_clk
     - 1
     - in
     - south
     -
     - ring clock
   * - ring_rst_n
     - 1
     - in
     - south
     - asynchronous
     - ring reset, active low

scan_in[10] and scan_out[10] belong to the top's core_clk chain, and bit 11
to its ring_clk chain. The other bits are listed under the partitions.

Lane ports
----------

``lpe_lane`` has the parameters NUM_CONTEXTS (12) and HDR_MAX_BYTES (38 in
base, 46 in final). Edges are given for a lane placed R0, whose south edge
faces the spine. All ports are on core_clk.

.. list-table:: Ports of ``lpe_lane``
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Meaning
   * - core_clk
     - 1
     - in
     - spine
     - clock
   * - rst_n
     - 1
     - in
     - spine
     - synchronous reset from the top, active low
   * - desc_valid
     - 1
     - in
     - spine
     - descriptor valid
   * - desc_ready
     - 1
     - out
     - spine
     - descriptor ready
   * - desc_data
     - 96
     - in
     - spine
     - descriptor
   * - hdr_valid
     - 1
     - out
     - east
     - header valid
   * - hdr_ready
     - 1
     - in
     - east
     - header ready
   * - hdr_data
     - 368
     - out
     - east
     - header bytes 0 to 45
   * - hdr_len
     - 6
     - out
     - east
     - header length in bytes
   * - hdr_pkt_len
     - 16
     - out
     - east
     - the descriptor's packet length
   * - hdr_tag
     - 8
     - out
     - east
     - the descriptor's packet tag
   * - hdr_error
     - 1
     - out
     - east
     - the packet has an error
   * - cfg_req
     - 1
     - in
     - spine
     - register request
   * - cfg_write
     - 1
     - in
     - spine
     - 1 write, 0 read
   * - cfg_addr
     - 16
     - in
     - spine
     - address
   * - cfg_wdata
     - 128
     - in
     - spine
     - write data
   * - cfg_ack
     - 1
     - out
     - spine
     - acknowledge
   * - cfg_rdata
     - 128
     - out
     - spine
     - read data
   * - cfg_error
     - 1
     - out
     - spine
     - access error
   * - scan_en
     - 1
     - in
     - spine
     - scan shift
   * - scan_in
     - 2
     - in
     - spine
     - chain inputs, from scan_in[2i+1:2i] of the top
   * - scan_out
     - 2
     - out
     - spine
     - chain outputs, to scan_out[2i+1:2i] of the top

Editor ports
------------

``lpe_editor`` has the parameter HDR_MAX_BYTES (38 in base, 46 in final).
Index i runs from 0 to 3 over the channels. All ports are on core_clk.

.. list-table:: Ports of ``lpe_editor``
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Meaning
   * - core_clk
     - 1
     - in
     - west
     - clock
   * - rst_n
     - 1
     - in
     - west
     - synchronous reset from the top, active low
   * - hdr<i>_valid, hdr<i>_ready
     - 1 each
     - in, out
     - west
     - header handshake, hdr<i>_ready registered
   * - hdr<i>_data
     - 368
     - in
     - west
     - header bytes
   * - hdr<i>_len
     - 6
     - in
     - west
     - header length in bytes
   * - hdr<i>_pkt_len
     - 16
     - in
     - west
     - expected payload length in bytes
   * - hdr<i>_tag
     - 8
     - in
     - west
     - expected packet tag
   * - hdr<i>_error
     - 1
     - in
     - west
     - the packet has an error
   * - pb<i>_valid, pb<i>_ready
     - 1 each
     - in, out
     - west
     - stream handshake, pb<i>_ready registered
   * - pb<i>_data
     - 256
     - in
     - west
     - payload bytes
   * - pb<i>_sop, pb<i>_eop
     - 1 each
     - in
     - west
     - first and last beat
   * - pb<i>_empty
     - 5
     - in
     - west
     - unused bytes on the eop beat
   * - pb<i>_tag
     - 8
     - in
     - west
     - packet tag, on the sop beat
   * - mac<i>_valid, mac<i>_ready
     - 1 each
     - out, in
     - east
     - output handshake, mac<i>_ready registered before use
   * - mac<i>_data
     - 256
     - out
     - east
     - frame bytes
   * - mac<i>_sop, mac<i>_eop
     - 1 each
     - out
     - east
     - first and last beat
   * - mac<i>_empty
     - 5
     - out
     - east
     - unused bytes on the eop beat
   * - mac<i>_error
     - 1
     - out
     - east
     - frame error, on the eop beat
   * - cfg_req, cfg_write
     - 1 each
     - in
     - west
     - register request, 1 write
   * - cfg_addr
     - 16
     - in
     - west
     - address
   * - cfg_wdata
     - 32
     - in
     - west
     - write data
   * - cfg_ack, cfg_error
     - 1 each
     - out
     - west
     - acknowledge, access error
   * - cfg_rdata
     - 32
     - out
     - west
     - read data
   * - scan_en
     - 1
     - in
     - west
     - scan shift
   * - scan_in, scan_out
     - 2 each
     - in, out
     - west
     - chains, scan_in[9:8] and scan_out[9:8] of the top


Formats
=======

Descriptor
----------

.. list-table:: Descriptor, 96 bits
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - [15:0]
     - next-hop index
     - 1,024 and above is an index-range error
   * - [23:16]
     - IP TTL
     -
   * - [31:24]
     - IP TOS
     - DSCP = TOS[7:2], the TC map takes k = TOS[7:5]
   * - [63:32]
     - flow hash
     -
   * - [79:64]
     - packet length
     - stream payload bytes, 1 to 65,535
   * - [87:80]
     - packet tag
     - repeated on the stream's sop beat
   * - [95:88]
     - reserved
     - must be 0, else a reserved-bits error

Table entries
-------------

Each entry is stored as a codeword with the data in its low bits and the
check bits and overall parity above them (next hop: data [56:0], check bits
[62:57], parity [63]; tunnel and adjacency: data [119:0], check bits
[126:120], parity [127]). Reserved data bits are stored and covered by the
code but ignored by the lookups.

.. list-table:: Next-hop entry, 57 data bits
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - [0]
     - valid
     - 0 is an invalid-entry error
   * - [20:1]
     - service label
     - bottom of the stack
   * - [21]
     - TTL mode
     - 0 uniform, 1 pipe
   * - [22]
     - TC mode
     - 0 uniform, 1 pipe
   * - [30:23]
     - pipe TTL
     -
   * - [33:31]
     - pipe TC
     -
   * - [42:34]
     - tunnel index
     - 0 to 511, level 1
   * - [56:43]
     - reserved
     - ignored

.. list-table:: Tunnel entry, 120 data bits
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - [0]
     - valid
     - 0 is an invalid-entry error
   * - [2:1]
     - label count
     - 0, 1 or 2; 3 is an invalid-entry error
   * - [22:3]
     - label A
     - outer label of the entry
   * - [25:23]
     - TC A
     -
   * - [45:26]
     - label B
     - pushed below A when the count is 2
   * - [48:46]
     - TC B
     -
   * - [49]
     - TTL mode
     - 0 uniform, 1 pipe
   * - [50]
     - TC mode
     - 0 uniform, 1 pipe
   * - [58:51]
     - pipe TTL
     -
   * - [59]
     - next kind
     - 0 tunnel, 1 adjacency
   * - [68:60]
     - next index
     - tunnel 0 to 511; adjacency 0 to 255, above is an index-range error
   * - [69]
     - entropy allowed
     - final only, ignored in base
   * - [119:70]
     - reserved
     - ignored

.. list-table:: Adjacency entry, 120 data bits
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - [0]
     - valid
     - 0 is an invalid-entry error
   * - [48:1]
     - destination MAC
     - bits [48:41] become header byte 0
   * - [96:49]
     - source MAC
     -
   * - [97]
     - VLAN present
     -
   * - [113:98]
     - VLAN TCI
     -
   * - [119:114]
     - reserved
     - ignored

Label entry
-----------

.. list-table:: Label entry, 32 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [31:12]
     - label
   * - [11:9]
     - traffic class
   * - [8]
     - bottom of stack (S), 1 only on the service label
   * - [7:0]
     - TTL

Header
------

The header has hdr_len bytes. With v = 1 if the adjacency has a VLAN tag
and n labels, hdr_len = 14 + 4v + 4n, which is 18 to 38 in base and up to 46
in final. Bytes at and beyond hdr_len are 0. hdr_pkt_len and hdr_tag repeat
the descriptor's packet length and tag.

.. list-table:: Header bytes
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 5
     - destination MAC, entry bits [48:41] in byte 0 down to [8:1] in byte 5
   * - 6 to 11
     - source MAC, entry bits [96:89] in byte 6 down to [56:49] in byte 11
   * - 12 to 15, only if v = 1
     - 0x81, 0x00, TCI[15:8], TCI[7:0]
   * - 12 + 4v, 13 + 4v
     - 0x88, 0x47
   * - 14 + 4v + 4m to 17 + 4v + 4m
     - label entry m (m = 0 outermost), bits [31:24] first

A header with hdr_error = 1 has hdr_len = 18 and all 46 bytes zero.

Streams
-------

A packet on pb<i> and a frame on mac<i> are each one run of beats from a sop
beat to an eop beat, and a one-beat packet has both set. Every beat but the
eop beat carries 32 bytes. On the eop beat, empty gives the number of unused
bytes, which are bytes 32 - empty to 31. The block reads pb<i>_tag on the
sop beat only, and the testbenches repeat the tag on every beat of a packet.
mac<i>_error is valid on the eop beat only, and the unused bytes of a mac<i>
eop beat are 0. How the editor treats beats outside a packet, a sop beat
inside one and a late stream is stated in the specification (section
"Editor").

The frame on mac<i> is the header's hdr_len bytes (at most HDR_MAX_BYTES)
followed by the packet's payload bytes, packed 32 to a beat. A 26-byte header
and 65 payload bytes, for example, make 91 bytes in 3 beats with mac_empty
5 on the last.


Register port
=============

The cfg_* ports of the lane and of the editor use one 4-phase protocol on
core_clk. They are driven by the core halves of the ring nodes in the top.

#. The requester raises cfg_req with cfg_write, cfg_addr and cfg_wdata
   stable.
#. The partition makes the access and raises cfg_ack with cfg_rdata and
   cfg_error stable.
#. The requester lowers cfg_req.
#. The partition lowers cfg_ack, and the next request starts only after it
   is low.

cfg_ack is 0 in reset, and cfg_rdata is not used on a write. One access
moves one whole table entry or register (128-bit data at the lane, 32-bit at
the editor), so no entry is ever partly written. A register access raises
cfg_ack at the first clock edge at which cfg_req is sampled high. A lane
table access waits for a free slot of its table (at most 2 cycles). A table
write takes effect at the edge that ends its slot, at which cfg_ack rises,
so cfg_ack is high in the cycle after the slot. A table read has cfg_ack
high 3 cycles after its slot. A partition that enters reset before the edge
that ends the slot makes no write. cfg_req stays high until cfg_ack rises, also across a
ring reset, after which the core half drops the answer.

An access that answers cfg_error = 1 changes nothing and returns read data
0. Write data bits above a register's width are ignored, and bits above its
width read as 0.


Register maps
=============

Lane registers
--------------

cfg_addr[15:12] selects the region, and the index field must fit the table.

.. list-table:: Lane regions
   :header-rows: 1

   * - cfg_addr[15:12]
     - Region
     - Index
     - Write data
     - Read data
   * - 0
     - registers
     - cfg_addr[11:0], see below
     - cfg_wdata[31:0]
     - cfg_rdata[31:0]
   * - 1
     - next hop
     - cfg_addr[9:0], [11:10] must be 0
     - cfg_wdata[56:0]
     - codeword in cfg_rdata[63:0]
   * - 2
     - tunnel
     - cfg_addr[8:0], [11:9] must be 0
     - cfg_wdata[119:0]
     - codeword in cfg_rdata[127:0]
   * - 3
     - adjacency
     - cfg_addr[7:0], [11:8] must be 0
     - cfg_wdata[119:0]
     - codeword in cfg_rdata[127:0]
   * - 4 to 15
     - none
     - cfg_error
     -
     -

A table write takes the entry's data bits and ignores the rest of cfg_wdata.
The lane adds the check bits, applies ECC_INJECT and writes the codeword in
a free slot of that table. A table read returns the stored codeword as it is,
without correction, with the upper bits of cfg_rdata 0. Register reads
return 0 in cfg_rdata[127:32] and in every bit the table below does not
define.

.. list-table:: Lane registers (region 0)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - CONTROL
     - [0]
     - base: reads 0, writes ignored; final: read/write
     - 0
     - entropy enable (final)
   * - 0x0001
     - DSCP_TC_MAP
     - [23:0]
     - read/write
     - 0
     - TC for k = TOS[7:5] in bits [3k+2:3k]
   * - 0x0002
     - ECC_INJECT
     - [15:0]
     - read/write
     - 0
     - [6:0] position A, [7] enable A, [14:8] position B, [15] enable B
   * - 0x0003
     - ENTROPY_SEED
     - [19:0]
     - base: reads 0, writes ignored; final: read/write
     - 0
     - entropy seed (final)
   * - 0x0010
     - packets
     - [15:0]
     - read only
     - 0
     - headers sent
   * - 0x0011
     - corrected
     - [15:0]
     - read only
     - 0
     - words corrected by lookups
   * - 0x0012
     - uncorrectable
     - [15:0]
     - read only
     - 0
     - packets with an uncorrectable word
   * - 0x0013
     - invalid
     - [15:0]
     - read only
     - 0
     - packets with an invalid entry
   * - 0x0014
     - tunnel depth
     - [15:0]
     - read only
     - 0
     - packets with a level-2 entry pointing to a tunnel
   * - 0x0015
     - index range
     - [15:0]
     - read only
     - 0
     - packets with a next-hop or adjacency index out of range
   * - 0x0016
     - TTL expired
     - [15:0]
     - read only
     - 0
     - packets with a TTL error
   * - 0x0017
     - reserved bits
     - [15:0]
     - read only
     - 0
     - packets with non-zero reserved descriptor bits

The counters stop at 0xFFFF. A core reset clears every lane register and
counter, and a ring reset clears none of them. In base a write to CONTROL or
ENTROPY_SEED is accepted without error and has no effect.

ECC_INJECT is consumed by the next table write with an index in range, in
any table. The register clears when that write starts, and it stays armed
through writes to other registers and through table writes that answer
cfg_error. The
written codeword is the encoded entry with bit A inverted if enable A is set
and bit B inverted if enable B is set, so equal positions with both enables
cancel. A position beyond the codeword (64 and above for the next-hop table)
inverts nothing. Reads of a table never count as corrected words.

The lane answers cfg_error = 1 for a region of 4 or more, an index out of
range, an address in region 0 that the table does not list, and a write to a
counter.

Editor registers
----------------

.. list-table:: Editor registers, address = 16 x channel + k
   :header-rows: 1

   * - k
     - Name
     - Bits
     - Access
     - Reset
     - Counts frames with
   * - 0
     - frames sent
     - [15:0]
     - read only
     - 0
     - any outcome
   * - 1
     - length mismatch
     - [15:0]
     - read only
     - 0
     - a stream byte count that differs from hdr_pkt_len
   * - 2
     - tag mismatch
     - [15:0]
     - read only
     - 0
     - a sop tag that differs from hdr_tag
   * - 3
     - header too long
     - [15:0]
     - read only
     - 0
     - hdr_len above HDR_MAX_BYTES

The channel is 0 to 3, so the defined addresses are 0x00 to 0x03, 0x10 to
0x13, 0x20 to 0x23 and 0x30 to 0x33. The counters stop at 0xFFFF and are
cleared by a core reset. Every write, and a read of any other address,
answers cfg_error = 1.

Top registers
-------------

The top's registers are reached as ring node 5. They are on core_clk and are
cleared by the ring reset, not by the core reset.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - [31:0]
     - read only
     - 0x4C504501
     - block identifier
   * - 0x0001
     - SCRATCH
     - [31:0]
     - read/write
     - 0
     - free for software
   * - 0x0002
     - STATUS
     - [0]
     - read only
     - none
     - 1 while the core halves answer lane and editor accesses with error
       status (during a core reset and some cycles after it)

A ring reset clears SCRATCH, and a core reset leaves it. The top node
answers during a core reset, so STATUS[0] can be read as 1 then. The edges
at which it changes are given in the specification (section "Resets"). A
write to ID or STATUS, or an access to any other address, is answered with
error status.


Register ring
=============

Words
-----

The ring moves one 32-bit word per ring_clk cycle in which valid is 1, and
start marks the first word of a frame. A frame's words are on consecutive
cycles. The first word is the command word, the second the address word
(cfg_addr in bits [15:0], bits [31:16] 0), and any further words are data.
Data word 2 + k carries bits [32k+31:32k] of the entry or register.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [31:30]
     - op
     - 0 read, 1 write, 2 broadcast write to the lanes in the mask, 3 unused
   * - [29:27]
     - node
     - 0 to 3 lanes, 4 editor, 5 top, 6 and 7 unused
   * - [26:24]
     - count
     - data words, 1 to 4
   * - [23:20]
     - lane mask
     - bit 20 + i selects lane i (broadcast only)
   * - [19]
     - response
     - 0 in a request, set by the node that served the frame
   * - [18]
     - error
     - error status, ORed in by each node that serves the frame
   * - [17:0]
     - 0
     -

.. list-table:: Frames
   :header-rows: 1

   * - Frame
     - Words
   * - read request
     - command, address (2 words)
   * - read response
     - command with response 1, address, count data words
   * - write or broadcast request
     - command, address, count data words
   * - write or broadcast response
     - the request with response 1 and error ORed

Serving
-------

A node serves a frame in two cases: the op is read or write, the node field
names it and the response bit is 0, or the op is broadcast and the lane
mask selects it, whatever the response bit. The editor and top nodes never
serve a broadcast. Every other frame passes the node one ring_clk cycle
later, word by word. A frame that no node serves (op 3, node 6 or 7, a
broadcast with mask 0, a request with response 1) reaches ring_out unchanged,
with its response bit still 0.

A node that serves a frame collects its words (2 for a read, 2 + count for a
write, with count taken as 4 where it is larger) and makes one access to its
partition. The data words of a write form cfg_wdata, zero-extended. A read
returns the first count words of cfg_rdata. The node then sends the frame
on, on consecutive cycles, with the response bit set and the error bit ORed
with its own status. A read response has 2 + min(count, 4) words, and a write
response is the collected frame. The status is an error when:

* the node's partition is in a core reset (lanes and editor only),
* the partition answers cfg_error (undefined address, read-only register,
  index out of range),
* count is 0, above 4, or smaller than the access needs (2 words for a
  next-hop entry, 4 for a tunnel or adjacency entry, 1 for any other
  access).

A count error makes no access. A read answered with error status returns
zero data words. Data words beyond those that an access needs are ignored in
a write and returned as 0 in a read. An error status on a write means that
the write was made whole or not at all, and the response does not tell
which. That happens when a core reset reaches the partition while the access
is under way. A read or write with good status was made. A broadcast is
served by each lane node in the mask in turn, each writing its own lane with
its own ECC_INJECT, so a broadcast table write can be stored differently in
each lane. The first lane served sets the response bit, and the error bits of
all of them are ORed. A broadcast to a register address writes that register
in each lane of the mask.

A node takes only words that belong to a frame. After a ring reset, and
after it has sent a response, a node drops every word until the next start
word. A node that forwards a frame also forwards the words that follow it up
to the next start word. A start word that arrives while a node is still
collecting a frame abandons the shorter frame, which then makes no access and
has no response, and the node handles the new frame as any other. From its last collected
word until the last word of its response has left, a node serves that frame
and drops every word that reaches it.

Master rules
------------

* The master sends a frame's words on consecutive ring_clk cycles, with
  ring_in_start on the first.
* A frame has at most 6 words.
* The master sends the next start only after the previous frame's response,
  or the frame itself if no node serves it, has left ring_out.
* After a ring reset the master sends its first start word at the 4th rising
  ring_clk edge after ring_rst_n rises or later, and treats a frame that was
  in flight during the reset as lost. A response that was leaving during the
  reset can arrive cut short.

The wait for each response is the ring's flow control. It keeps one frame on
the ring at a time, so no node can receive a frame while it serves another.


Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ring write and a lookup of the same table entry
     - The order is free. The lookup sees the old entry or the new one,
       whole, depending on which takes its slot first, and never a mixture.
   * - A broadcast write and a write to one lane, same entry
     - The later ring frame wins, since frames are served one at a time.
   * - A table read and a table write of the same entry
     - Served in ring order. A read after the write returns the new
       codeword.
   * - Multi-word table write
     - One cfg access carries the whole entry and is written at once. No
       lookup or read sees part of it.
   * - A counter read and an increment of that counter in the same cycle
     - The read returns the value before the increment, and the increment
       is kept.
   * - A write to DSCP_TC_MAP or CONTROL while packets are in flight
     - The order is free. Each packet uses either the old or the new value
       for all its labels.
   * - ECC_INJECT set and table writes
     - The next table write with an index in range takes the inverted bits,
       and the register clears when that write starts.
   * - Header FIFO of a channel full
     - hdr_ready is low, and the lane holds its header and its context.
       Later packets wait in their contexts, and desc_ready falls when none
       is free.
   * - mac<i>_ready low
     - The channel holds its output beat, and pb<i>_ready falls once the
       input skid buffer is full.
   * - A ring access to a lane or the editor during a core reset
     - Error status, with no table or register write. If the reset reaches
       the partition while the access is under way, the response has good
       status and the access done, or error status with the write made
       whole or not at all.
   * - A ring access to the top's registers during a core reset
     - Served normally.
   * - A ring reset during a ring write to a lane
     - The frame is abandoned with no response, or with a response cut
       short. The write is made once, whole, if its request reaches the
       lane's register port (cfg_req rises at the lane), and has no effect
       otherwise. The core half starts no access once the ring reset has
       reached it, 3 core_clk edges after ring_rst_n falls, so a request can
       reach the port only within those cycles after the fall. Every access
       ends its handshake before ring_rst_n rises. The entry or register then
       holds its new value or its old one. The master cannot tell which case
       occurred, and sends again every write that got no whole response.
   * - A frame sent while a node serves another
     - Its words are dropped at that node. The master's rules prevent it.
