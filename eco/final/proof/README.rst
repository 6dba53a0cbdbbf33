Equivalence of the final revision
=================================

With CONTROL[0] at 0 in every lane, the final RTL behaves as the base RTL at
every port of every level, from a reset of both. The one difference that is
allowed is the read data of an ENTROPY_SEED read, which base returns as 0 and
final returns as the seed. ENTROPY_SEED, and writes to it, are left free.

The proof is made unit by unit. A unit of base and the same unit of final are
joined in a miter, which drives both from the same inputs and asserts that
every output is equal. Where a unit relies on something of its inputs, that
assumption is written into the wrapper of the unit and proved as a property
of the unit that drives those inputs, in the final design. Files that the
patch leaves as they are, and the lane and editor tops, whose change is a
parameter default and the wiring of the entropy signals, are equal by
construction, which ``make final-proof-construction`` checks on the patched
copy.

``make final-proof`` builds the patched copy and runs every proof below, up
to ``THREADS`` at a time. Only a pass counts. A counterexample, an induction
that does not close, a time-out (900 s each, ``PROOF_BUDGET_S``) or any
other end fails the target.

Units
-----

.. list-table::
   :header-rows: 1

   * - Target
     - Unit
     - Compared or asserted
     - Method
   * - ``final-proof-registers``
     - ``lpe_lane_registers``
     - every output, with the read data masked after a read of
       ENTROPY_SEED, and CONTROL[0] of final against 0
     - harness, reachability
   * - ``final-proof-resolver``
     - ``lpe_lane_resolver`` with ``lpe_lane_contexts``
     - every base output
     - register by register, induction
   * - ``final-proof-header``
     - ``lpe_lane_header``
     - every output
     - harness, reachability
   * - ``final-proof-channel``
     - ``lpe_editor_channel``
     - every output
     - register by register, induction
   * - ``final-proof-resolver_check``
     - final ``lpe_lane_resolver``
     - an issued context has no entropy pair, and a context that issues
       without error has label counts of 0 to 2
     - induction
   * - ``final-proof-header_check``
     - final ``lpe_lane_header``
     - a valid header is at most 38 bytes long, a retire always follows an
       issue that is still held, and at most 2 are held
     - reachability
   * - ``final-proof-hdr_reg_check``
     - ``lpe_hdr_reg`` of the top
     - a header of at most 38 bytes at its input stays so at its output
     - reachability
   * - ``final-proof-construction``
     - every other file, the lane and editor tops, the top level
     - equal text, or equal once the entropy wiring and the HDR_MAX_BYTES
       default are taken out, and no partition parameter set by the top
     - file comparison

The table slices (``lpe_lane_nexthop``, ``lpe_lane_tunnel``,
``lpe_lane_adjacency`` and the SEC-DED modules), the register and rotator
modules of the editor, and every module of the top are unchanged. The top
instantiates the lanes and the editor with their default parameters, so
each takes the final default with no change in the top.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - At the inputs of
     - Assumption
     - Proved by
   * - lane registers (``cfg_*``)
     - a request that writes CONTROL carries bit 0 clear
     - not proved, the root assumption of the proof (see below)
   * - resolver
     - ``entropy_enable`` is 0, and ``entropy_seed`` is free
     - ``final-proof-registers``, where CONTROL[0] of final is compared
       with 0 from reset on
   * - resolver
     - a retire follows an issue that the stack builder still holds
     - ``final-proof-header_check``
   * - stack builder
     - while ``issue_valid`` is 1, ``issue_entropy_place`` is 0
     - ``final-proof-resolver_check``
   * - stack builder
     - while ``issue_valid`` is 1 and the status has no error, the label
       count of level 1, and of level 2 where present, is not 3
     - ``final-proof-resolver_check``
   * - editor channel
     - while ``hdr_valid`` is 1, ``hdr_len`` is at most 38
     - ``final-proof-header_check`` at the lane, then
       ``final-proof-hdr_reg_check`` through the top's header register

An assumption on a unit's inputs is written as a map in its wrapper that is
the identity wherever the assumption holds and sends every other input into
it (for example ``hdr_len`` above 38 on a valid header becomes 38). The
same map stands on both sides of a miter. The resolver's retire assumption
and the reset are written as assumptions of the check or miter harness.

The proof rests on CONTROL[0] being 0 in each lane, stated at the lane's
register port as a write of CONTROL with bit 0 clear. That no ring frame
which leaves CONTROL[0] alone makes a ring node issue such a write is a
property of the ring nodes, across the ring and core clocks, and it is not
proved here. The register proof then shows that CONTROL[0] stays 0 from reset
on, and every seed value and every seed write are allowed.

What is excluded
----------------

The read data register of a lane (``cfg_rdata``) is compared at every cycle,
except while it holds the answer to a read of ENTROPY_SEED. The mask in
``lpe_proof_seed_read`` follows the enable of that register, so it starts
when the read is taken and ends when the next access loads the register. A
read of CONTROL is compared, and returns 0 on both sides. In the top, that
read data only reaches the ring in the response frame of the same read, since
the top is unchanged. This last step is by construction and not proved.

Method and modelling
--------------------

The lane registers and the stack builder are proved through a harness that
instantiates both wrappers, by property-directed reachability. The resolver
and the editor channel are too large for that, and are proved by induction
register by register: every register that both sides hold under one name
becomes an output of the miter, and the registers that only final holds get
invariants written as assertions of the final wrapper (``entropy_on_q``,
``entropy_level1_q`` and ``entropy_level2_q`` stay 0 in the resolver). The
channel's invariants are in ``lpe_proof_channel_formal``, which also compares
the 38 header bytes of each store entry that both revisions keep: a stored
header is at most 38 bytes long, a header phase has a valid head of at least
32 bytes whose length sets the rotation, and a merge beat taken from the upper
part of the store never takes a header byte above byte 37. The resolver check
is also closed by induction, with invariants on context allocation: contexts
by age are the pipeline, then the contexts waiting to issue, then those that
the stack builder holds, and ``used_q`` counts all three. The command lines
are in ``tools/final_equiv.mk``.

* Clock gates are modelled by the simulation model of the kit's gate cell in
  ``tb/models``, and the proof runs on both clock edges, so a gated register
  loads exactly where the cell's latch lets the edge through. ``scan_en`` is
  held at 0.
* A harness proof and a check start with two clock edges in reset and assert
  nothing before them. An induction miter starts in the state that a reset
  leaves, since every reset value in these units is 0. Later resets are free.
* In a miter, registers without a reset start at 0 on both sides, so that
  their power-up values are alike in base and final, and the x of a read past
  the end of the context arrays is 0 on both sides. In a check, such
  registers start free and x is free in every cycle.
* The wrappers and checks reach internal signals by hierarchical names. The
  read data mask compares ``state_q`` with 0, the encoding of IDLE.

The equivalence checker of the flow was tried first on the lane registers,
the resolver, the stack builder and the editor channel, in its mode from
reset. It found no relation for the registers that only final has (the
entropy flags and seed, the two extra label slots and the eight extra header
bytes of the channel's store) and ended each run without an answer, which
counts as a failure, so the units are proved with miters instead.

Bad input
---------

``make final-proof-fault`` applies ``tests/cases/final_proof/rtl_no_enable.patch``,
a copy of the final patch in which the level-1 entropy pair no longer looks at
the enable. With CONTROL[0] at 0, a tunnel entry that allows entropy then
still gets the pair, and the seed reaches a label. The resolver miter must end
with a counterexample, and the resolver check must not pass.
