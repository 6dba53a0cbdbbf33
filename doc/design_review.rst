=============
Design review
=============

The plan was reviewed before design work began, from the requirements and the
plan alone, by reviewers who had no part in it. Each finding was worked as a
concrete case. The specification carries each fix, and no requirement was
eased. A second review of the plan, made in the same way, gave five more
cases, which follow the first ten. The bench runs named below are those of the
top testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - In final, both tunnel levels allow entropy, each with two labels, and
       the adjacency has a VLAN. Two label pairs give 9 labels and 54 bytes,
       past the 46-byte bus, and the editor sends 8 undefined bytes without
       an error.
     - serious
     - At most one indicator and entropy label per packet, at the innermost
       entry that allows it. A header longer than HDR_MAX_BYTES is an
       error, and an assertion checks that the lane never sends one.
     - review run (both levels allowed, with and without VLAN, 7 labels and
       46 or 42 bytes), the editor bench's header-too-long case, the
       hdr_len assertion
   * - 2
     - A frame sent in the first ring cycle after a ring reset loses its
       command and address words in nodes still in reset. The next data
       word is parsed as a command and can write a table.
     - serious
     - Start marks on ring_in and ring_out. After its reset a node ignores
       words until a start, so a frame that overlaps the reset has no
       effect.
     - reset_ring run (frames starting in each ring cycle from two before
       the release to three after, with data words that decode as commands)
   * - 3
     - A ring read while core_rst_n falls with the acknowledge high. The
       ring half samples the acknowledge and then latches cleared data with
       good status, and a short reset can repeat a write.
     - serious
     - The core half of each node is reset by the ring reset synchronized
       to core_clk. During a core reset it answers with error status, and
       data and status cross in one word under one acknowledge.
     - reset_core run (a ring read and write with the core reset asserted
       in each core cycle of the handshake)
   * - 4
     - A core reset in mid-traffic with the packet buffer not reset. A
       headless fragment and the streams of descriptors already taken pair
       with the wrong headers, and every later frame carries another
       packet's labels.
     - serious
     - The packet buffer's issue logic and the MAC side share core_rst_n.
       Descriptor and sop beat carry a packet tag that the editor compares,
       and beats before the first sop after a reset are discarded.
     - reset_core and reset_both runs (upstream model reset with the
       block), errors run (deliberate tag mismatch giving mac_error)
   * - 5
     - With correction in a cycle of its own, a packet's tunnel reads at
       lane cycles 5 and 8 meet the next packet's level-1 read at 8. The
       lane then takes one packet in 4 cycles, 0.75 beats per cycle against
       0.84.
     - serious
     - In that variant the level-2 read is 4 cycles after level 1 (cycles 5
       and 9) and the latency is 20. The two-cycle loop that is built has
       no such collision.
     - workload run with every next hop using two tunnel levels, the
       one-access assertion in the SRAM wrapper
   * - 6
     - A 4-entry header FIFO per channel gives the editor 10,456 scan flops
       and about 5,350 um2 of cells in 9,805 um2, 54.6% at the netlist and
       near 60% after growth, against 52%.
     - serious
     - The header FIFO has 2 entries per channel. The in-flight count still
       covers about 9 packets per port.
     - editor synthesis trial with scan through placement, clock tree and
       hold repair, reading utilization, and the workload run for the rate
   * - 7
     - A lane outline of 184 x 104 um at 55% leaves 103 um2 over macros and
       cells. Taps and hold buffers at the SRAM inputs take it to 56%, and
       normal growth to 57%.
     - serious
     - The outlines include 15% of the cells for taps, hold buffers, clock
       tree and repair (lane 194 x 104 um, die 480 x 240 um) and are sized
       from the final revision.
     - lane trial through the clock tree and hold repair at the fast corner
       with the SRAM derate, recording utilization and hold buffers
   * - 8
     - A 472 um die width, less the partitions and bands, left 29 um for
       two channels, so one of them was at least 17 um wide against 12.
     - minor
     - Both channels are 10 um and the surplus went to the lanes.
     - floorplan check in CI, which measures the channel widths of the
       placed top
   * - 9
     - The rule that labels 0 to 15 are never produced contradicts the
       indicator, label 7. A checker built from it rejects every entropy
       packet, and a clamp in the RTL would overwrite the indicator.
     - minor
     - The entropy label is never below 16, the indicator is label 7, and
       the specification gives the mapping of values below 16.
     - review run case with a flow hash and seed that fold below 16
   * - 10
     - Stream wires from west to east run about 400 um on M6, which brings
       the far-end slew near the 320 ps limit.
     - minor
     - A repeater in the centre channel.
     - electrical check of the top at sign-off
   * - 11
     - In the variant with 3-cycle table steps, a descriptor that arrives 4
       cycles after the previous one reads level 1 in the cycle of the
       previous packet's level-2 read.
     - minor
     - Not built, since correction stays in the two-cycle loop. The
       specification states the rule for that variant: such a descriptor
       waits one cycle.
     - none needed for the built design, the one-access assertion in the
       SRAM wrapper
   * - 12
     - A 120-bit tunnel write that reaches the lane as four ring words and
       is collected there word by word can be read by a lookup half old and
       half new.
     - serious
     - Each cfg access carries a whole entry. The ring node buffers the
       whole frame, so the lane has no word collector.
     - ring run (lookups of entries while they are rewritten)
   * - 13
     - The master sends a frame while a node still serves the previous one.
       The node's buffer is overrun, or the frame passes unserved and the
       master cannot tell.
     - serious
     - The master waits for each response before the next start. A frame
       has at most 6 words, and a node buffers the whole frame and drops
       words that arrive while it serves.
     - ring and reset_ring runs
   * - 14
     - Outlines sized from the base netlist at base RTL freeze. The final
       revision's 8% more cells push the lane past 55% in an outline that
       may not grow.
     - serious
     - The outlines are sized from a trial of the final revision before
       base RTL freeze. An overrun after the freeze is resolved in logic or
       layout, never in the outline.
     - lane and editor trials of the final revision, floorplan check in CI
   * - 15
     - A proof that assumes no ring write to the entropy registers excludes
       seed writes with the enable at 0, which are allowed. A fault that
       lets the seed reach a label would go unseen.
     - serious
     - The proof assumes only that the enable is 0. The seed and writes to
       it are left free, and only the response to a seed read is left out
       of the comparison.
     - equivalence proof of the final revision against base
