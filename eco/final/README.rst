Final revision
==============

The final revision adds entropy-label insertion to the frozen base RTL. It is
kept as two patches for ``patch -p1``, which make applies to a copy of rtl/
and tb/ under build/final/src/, so that the base sources and the database
built from them stay as they are. The rules that the patches implement are in
the specification, section Final revision.

RTL patch
---------

``rtl.patch`` changes only the lane and the editor. The top instantiates both
without parameter overrides, so it takes the new defaults unchanged, and no
port of any level changes.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``lpe_lane``, ``lpe_lane_header``, ``lpe_editor``, ``lpe_editor_channel``
     - HDR_MAX_BYTES defaults to 46 (HDR_MAX_BYTES_FINAL), which gives the
       stack builder 7 label slots and the editor's header store 46 bytes
   * - ``lpe_lane_registers``
     - CONTROL[0] (``entropy_enable``) and ENTROPY_SEED[19:0]
       (``entropy_seed``) are read/write registers, cleared by the core reset
   * - ``lpe_lane_resolver``
     - folds the flow hash with the seed when the descriptor is registered,
       samples the enable with the DSCP map, and finds the entry that takes
       the pair from the tunnel words at levels 1 and 2
   * - ``lpe_lane_contexts``
     - two new field groups per context: the entropy label (written with the
       descriptor fields) and the pair's place (written with the adjacency
       fields)
   * - ``lpe_lane_header``
     - two more label sources, the indicator and the entropy label, and slots
       that make room for them below the entry that takes them
   * - ``lpe_lane_pkg``
     - ENTROPY_INDICATOR (7) and RESERVED_LABELS (16)

The pipeline keeps its 12 stages and its rate of one descriptor in 3 cycles.
A packet samples CONTROL[0] and ENTROPY_SEED in the same cycle as
DSCP_TC_MAP, so a register write during traffic reaches every label of a
packet or none.

Every register of base keeps its name and function, and every new register
has a name that starts with ``entropy``. The pipeline flags
``entropy_on_q``, ``entropy_level1_q`` and ``entropy_level2_q`` are reset,
unlike the other stage registers, so that they are 0 from reset on while
CONTROL[0] is 0. The seed then reaches only ``entropy_label_q`` of the
contexts, which no output reads while the pair's place is 0. With CONTROL[0]
at 0 the final RTL differs from base only in the read data of ENTROPY_SEED.

Test patch
----------

``tb.patch`` gives the benches' lane image the two registers and the entropy
rule, so that the benches predict final headers on their own and still check
them against the model's frames in each case. The lane bench checks
CONTROL and ENTROPY_SEED as read/write registers, the editor bench uses 46
bytes as its header limit, and the top bench predicts again, after a core
reset, the packets that follow it, because the reset clears both registers.
The runs files list the final runs below.

The final cases are written by ``model/gen_final_cases.py`` with the model's
``revision="final"``.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - final_workload
     - the workload's routes and 65-byte frames, with the feature on in every
       lane
   * - final_entropy
     - every label count and entropy bit at both levels, both TTL modes, IP
       TTL 0 and 1, three lanes on and lane 3 off with a seed set
   * - final_review
     - both levels allowing entropy with two labels each, with and without
       VLAN (7 labels, 46 and 42 bytes), and flow hashes that fold to 0, 1,
       7 and 15 or to 16 and to values with bit 19 set
   * - final_off
     - the feature turned on and off again, seeds set and the entropy bit set
       in every tunnel entry, which must give the base frames

.. list-table:: Bench runs of the final revision
   :header-rows: 1

   * - Bench
     - Runs
   * - lane
     - the seven base runs, then final_workload at full rate, final_entropy
       on lanes 0 and 3, final_review on lane 2 and final_off on lane 1
   * - editor
     - the three base runs with the 46-byte limit
   * - top
     - final_workload (rate and latency), final_entropy, final_review,
       final_off, the base random, errors, ecc and ring cases, the three reset
       runs (the core reset one on final_entropy) and the register run on
       final_entropy

Build
-----

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make final-rtl``
     - the patched copy in build/final/src/, with its design files and a link
       to tests/
   * - ``make final-cases``
     - tests/cases/final_*/ from the model
   * - ``make final-bench``
     - every run of the three benches on the copy
   * - ``make final-synth``
     - lane and editor netlists in build/final/<level>/synth/, with the base
       constraints and synthesis script
   * - ``make final-signoff``
     - lock, design and bench of the final sign-off configurations

The sign-off configurations ``signoff/<level>-final.toml`` include the same
locked limits as base, read the designs in ``designs/<level>-final.json``,
and hold ports, pins, pin order and outline to the base layout in their
[frozen] table.
