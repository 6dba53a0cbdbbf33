==========
bootes-lpe
==========

bootes-lpe is the egress MPLS label-push engine of a router's packet
processor, built in ASAP7 for 1.05 GHz. Its documents are:

* `Specification <specification.html>`_: function, timing, clocks, resets,
  test structures, floorplan and the final revision.
* `Interface <interface.html>`_: ports, data formats, register maps and
  protocols.
* `Timing budgets <timing_budgets.html>`_: the port budgets of the lane and
  the editor, derived from the floorplan.
* `Integration notes <integration.html>`_: what the block expects of the
  chip and its neighbours.
* `Design review <design_review.html>`_: the review findings and what
  covers them.
