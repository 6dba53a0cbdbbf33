Editor from placement to GDS
============================

The editor was taken from its placed database through the clock tree, hold
repair at both corners, global and detailed routing and GDS in one pass of
``make final-lpe_editor``. No ECO was needed after routing.

The first tree used BUFx4 to BUFx12 cells with clusters of 24 sinks and a
hold margin of 10 ps. Hold repair then stopped at the router's default cap of
20% of the cells (7,364 buffers) with the fast corner still 15.2 ps short.
Of the endpoints within 10 ps of a hold miss, 4,857 are inputs that reach a
register with no logic in between, because the constraints let every input
arrive with the registers' mean clock at its minimum. Another 3,594 are scan
inputs fed from a flop on another branch of the tree, since the chains are
stitched by location and cross the clock gates' subtrees freely.

The tree was rebuilt from BUFx8, BUFx12 and BUFx16f with clusters of 32 and a
50 um diameter, which took one level out of the deepest branches. The hold
margin was set to 6 ps, the difference that flat timing of a hierarchy has
shown against a block alone, and the cap on hold buffers was raised to 50%.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (SS)
     - Hold (FF)
     - Hold buffers
     - Cells
     - Utilization
   * - clock tree, first
     - +87.8 ps
     - -15.2 ps
     - 7,364 (cap)
     - 42,098
     - 48.8%
   * - clock tree, rebuilt
     - +91.9 ps
     - +6.0 ps
     - 12,253
     - 46,789
     - 51.3%
   * - routed, extracted
     - +130.7 ps
     - +0.6 ps
     - 12,825
     - 47,361
     - 51.7%

Global routing ended with no overflow (M4 at 42%, M6 at 36% of its
capacity). Detailed routing left no violations and no antenna faults. The
tree has 365 buffers, an insertion delay of 178 ps at SS and 112 ps at FF,
and a skew of 18.6 ps at SS on the extracted layout (``scripts/clock_report.tcl``).
The worst clock slew is 59 ps.

The sign-off command's slack and electrical groups passed on the routed DEF:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   figures: period_ns=0.952 setup_slack_ns=0.14501 hold_slack_ns=0.001602

The worst hold, 1.6 ps at FF, is an input (``hdr1_data[136]``) into the
header FIFO. The single-corner sessions that write the views read it at
-5.3 ps at FF, because they have no driving cell on the inputs. A minimum
input delay equal to the top's smallest clock-to-output would remove most of
the 12,825 hold buffers. At 51.7% the base revision leaves only 0.3 points
for the final one against the 52% target, so this matters before the final
RTL is laid out.

Not run: DRC and LVS decks, antenna and IR checks of the sign-off command,
and flat timing with the top.
