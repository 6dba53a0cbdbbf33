=============
Design review
=============

The plan was reviewed before design work began, from the requirements and the
plan alone. Each finding was worked as a concrete case. The specification
carries each fix, and no requirement was eased. A second reading of the plan
and the requirements, in which nothing was run, gave five more cases, which
follow the first ten. Row 16 records the change of the lane's macro order.
The changes for RTL freeze (planned sizes, outline sizing from the final
revision, partition input budgets and chain order) were reviewed from the
requirements, the changed plan and the first layouts' figures, and gave rows
17 to 22.

The last column names the testbench runs (top, lane or editor testbench and
the run's test name), the runs of the final revision (a case whose name
starts with final), and the layout runs of the runs record. A finding that no
run covers yet is marked open.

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
     - top testbench review on final_review and lane testbench review on
       final_review (both levels allowed, with and without VLAN, 7 labels
       and 46 or 42 bytes), editor testbench random (headers over
       HDR_MAX_BYTES), the hdr_len assertion in the lane
   * - 2
     - A frame sent in the first ring cycle after a ring reset loses its
       command and address words in nodes still in reset. The next data
       word is parsed as a command and can write a table.
     - serious
     - Start marks on ring_in and ring_out. After its reset a node ignores
       words until a start, so a frame that overlaps the reset has no
       effect.
     - top testbench reset_ring (frames starting in each ring cycle from two
       before the release to three after, with data words that decode as
       commands)
   * - 3
     - A ring read while core_rst_n falls with the acknowledge high. The
       ring half samples the acknowledge and then latches cleared data with
       good status, and a short reset can repeat a write.
     - serious
     - The core half of each node is reset by the ring reset synchronized
       to core_clk. During a core reset it answers with error status, and
       data and status cross in one word under one acknowledge.
     - top testbench reset_core (a ring read and a write with the core
       reset asserted at 48 offsets of the handshake, 96 frames)
   * - 4
     - A core reset in mid-traffic with the packet buffer not reset. A
       headless fragment and the streams of descriptors already taken pair
       with the wrong headers, and every later frame carries another
       packet's labels.
     - serious
     - The packet buffer's issue logic and the MAC side share core_rst_n.
       Descriptor and sop beat carry a packet tag that the editor compares,
       and beats before the first sop after a reset are discarded.
     - top testbench reset_core and reset_both (upstream model reset with
       the block, payload sequence numbers checked at the MAC port), top
       testbench review (streams with a wrong tag give mac_error), editor
       testbench reset (beats without sop ahead of the next frames)
   * - 5
     - With correction in a cycle of its own, a packet's tunnel reads at
       lane cycles 5 and 8 meet the next packet's level-1 read at 8. The
       lane then takes one packet in 4 cycles, 0.75 beats per cycle against
       0.84.
     - serious
     - In that variant the level-2 read is 4 cycles after level 1 (cycles 5
       and 9) and the latency is 20. The two-cycle loop that is built has
       no such collision.
     - top testbench review (two tunnel levels on every packet,
       review_egress_beats_per_cycle 1.000), lane testbench rate (3 cycles
       per descriptor), the one-access assertion in the SRAM wrappers
   * - 6
     - A 4-entry header FIFO per channel gives the editor 10,456 scan flops
       and about 5,350 um2 of cells in 9,805 um2, 54.6% at the netlist and
       near 60% after growth, against 52%.
     - serious
     - The header FIFO has 2 entries per channel. The in-flight count still
       covers about 9 packets per port.
     - editor placement (run place-1, 46.7%) and the editor's routed run
       (51.7% in base), top testbench workload for the rate. Open for the
       final revision, estimated at about 53.5%
   * - 7
     - A lane outline of 184 x 104 um at 55% leaves 103 um2 over macros and
       cells. Taps and hold buffers at the SRAM inputs take it to 56%, and
       normal growth to 57%.
     - serious
     - The outlines include 15% of the cells for taps, hold buffers, clock
       tree and repair and are sized from the final revision. The lane is
       now 181.98 x 104.22 um in a die of 480 x 240 um.
     - lane clock-tree trial with the SRAMs on the tree (57.7% in base,
       4,717 hold buffers). Open: the allowance is not enough, and the lane
       outline is to be sized again at RTL freeze
   * - 8
     - A 472 um die width, less the partitions and bands, left 29 um for
       two channels, so one of them was at least 17 um wide against 12.
     - minor
     - Both channels are 10 um and the surplus went to the lanes.
     - the top's floorplan step, which fails a channel over 12 um (9.83 and
       10.26 um in top placement run 4), and the floorplan check in CI
   * - 9
     - The rule that labels 0 to 15 are never produced contradicts the
       indicator, label 7. A checker built from it rejects every entropy
       packet, and a clamp in the RTL would overwrite the indicator.
     - minor
     - The entropy label is never below 16, the indicator is label 7, and
       the specification gives the mapping of values below 16.
     - top testbench review on final_review and lane testbench review on
       final_review (flow hashes and seeds that fold to 0, 1, 7 and 15)
   * - 10
     - Stream wires from west to east run about 400 um on M6, which brings
       the far-end slew near the 320 ps limit.
     - minor
     - A repeater in the centre channel.
     - open: the electrical check of the top needs its clock tree and
       routing, which have not been run
   * - 11
     - In the variant with 3-cycle table steps, a descriptor that arrives 4
       cycles after the previous one reads level 1 in the cycle of the
       previous packet's level-2 read.
     - minor
     - Not built, since correction stays in the two-cycle loop. The
       specification states the rule for that variant: such a descriptor
       waits one cycle.
     - none needed for the built design, the one-access assertion in the
       SRAM wrappers
   * - 12
     - A 120-bit tunnel write that reaches the lane as four ring words and
       is collected there word by word can be read by a lookup half old and
       half new.
     - serious
     - Each cfg access carries a whole entry. The ring node buffers the
       whole frame, so the lane has no word collector.
     - top testbench ring (the case's table writes replayed while all four
       ports run)
   * - 13
     - The master sends a frame while a node still serves the previous one.
       The node's buffer is overrun, or the frame passes unserved and the
       master cannot tell.
     - serious
     - The master waits for each response before the next start. A frame
       has at most 6 words, and a node buffers the whole frame and drops
       words that arrive while it serves.
     - top testbench ring and reset_ring
   * - 14
     - Outlines sized from the base netlist at base RTL freeze. The final
       revision's 8% more cells push the lane past 55% in an outline that
       may not grow.
     - serious
     - The outlines are sized from a trial of the final revision before
       base RTL freeze. An overrun after the freeze is resolved in logic or
       layout, never in the outline.
     - trial synthesis of the final revision (lane 13,387 and editor 30,741
       cells), the final revision routed in the frozen outlines (lane
       54.4%, editor 51.9%, runs lpe_lane-final gds-3 and
       lpe_editor-final gds-4) and the floorplan check in CI
   * - 15
     - A proof that assumes no ring write to the entropy registers excludes
       seed writes with the enable at 0, which are allowed. A fault that
       lets the seed reach a label would go unseen.
     - serious
     - The proof assumes only that the enable is 0. The seed and writes to
       it are left free, and only the response to a seed read is left out
       of the comparison.
     - the unit-by-unit proof of the final revision against base
       (make final-proof), which fails on a copy of the patch without the
       enable term. Open: the ring node's half of the enable assumption
       is not proved
   * - 16
     - The lane's macros were moved after the plan: global routing with
       next hop, tunnel and adjacency in data-flow order overflowed by
       30,636 tracks, so the tall tunnel and adjacency banks now stand at
       the west end. A review of the change found one tunnel write-data net
       feeding all seven banks from one buffer at 579 ps of slew, beyond the
       SRAM views' 227 ps range, and select wires of the tunnel loop in the
       1 um strip north of the tall banks.
     - serious
     - The lane holds every net to 227 ps. A routing blockage over the
       margins north and west of the banks, laid after the power grid,
       keeps every signal out of the strip where no repeater fits.
     - lane routing records (route-3 and the runs after it) and the lane's
       sign-off electrical check on gds-4
   * - 17
     - The 2:1 die cannot hold the final outlines if the area recovery falls
       short. Lanes sized to 55% on the first layouts' area are 193.7 um
       wide and the editor 76 um, so the row needs 505.6 um where a height
       set by the lanes gives 480 um.
     - serious
     - The die width is the larger of the row sum and twice the stack
       height, and the height half of it. Spare height goes to the spine,
       spare width to the bands. With the recovery the row came to
       497.33 um and the die to 498 x 249 um.
     - area recovery record (runs/area_recovery.rst), the top's floorplan
       step, which fails on a row longer than the die, and the CI floorplan
       check
   * - 18
     - The top's cell ceiling looked below its own size: 2 x 9,500 = 19,000
       against 19,117 synthesized.
     - no fault
     - None needed. The size check allows 1.5 times the cells figure.
     - sign-off check size at every level
   * - 19
     - Partition minimum budgets taken from the nominal clock offset are
       optimistic: the 5% derate on about 261 ps of unshared top clock path
       moves launch and capture at least 13 ps apart at SS.
     - minor
     - Offsets are taken with the early derate on the launch clock and the
       late derate on the capture clock, on the unshared part of the paths.
     - timing budgets document, section Minimum input delays, and flat
       timing at FF in both modes on the frozen layouts
   * - 20
     - The margin north of the tall banks has no room for a repeater, and
       barring only the tunnel loop's logic leaves other nets free to route
       there.
     - minor
     - A routing blockage on M1 to M5 over the whole north margin and west
       of the tall banks.
     - lane sign-off electrical check
   * - 21
     - Chains end wherever the walk ends: the editor's scan_out[0] was
       driven from deep inside, 407 ps at the top against 320 ps.
     - minor
     - Each chain ends at its flop nearest its scan output, and every
       partition output has a buffer of its own at its pin.
     - CI floorplan check (chains/end, outputs/buffered), scan shift
       simulation and the top's electrical check
   * - 22
     - A ring reset does not cancel a table write already handed to a lane.
       The sweep that covers it also found that the core half, held in ring
       reset with its request still high, launched the same write up to 6
       times.
     - minor
     - The interface document states the outcome (made once if the request
       reached the lane's port, else no effect; the master repeats every
       unanswered write), and the core half starts no access while the ring
       reset holds it.
     - top testbench reset_ring, 209 resets over the write's path, which
       fails on the earlier RTL
