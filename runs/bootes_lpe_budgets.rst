Partition input budgets at the top
==================================

The partitions are closed with minimum arrivals at their inputs, counted from
the mean late clock of their own registers (lane descriptors 5 ps, header ready
15 ps, register port -10 ps, reset 0; editor headers 0, streams 100 ps,
register port 5 ps, reset 20 ps; scan ports and MAC ready inputs 0). The
top's hold repair read only the views' hold arcs, which ask for what each
partition's logic needs, so an input could meet the arc and still arrive before
its budget. Flat timing of gds-8 showed two such groups.

Fix
---

``flow/scripts/top_partition_budgets.tcl`` runs after the top's tree and
before its hold repair. For every partition input it takes the hold
requirement at FF from the top's timing, adds the clock pessimism back, and
sets a minimum delay of the difference to the budget where the arc asks for
less. The reference is the late arrival at the partition's clock pin plus the
view's latest register latency under the late derate. The budgets are read
from the partitions' port constraints through
``constraints/partition_budgets.tcl``, which flat timing also reads. Flat
timing now prints each group's budget and margin and fails a group that
arrives before its budget.

A first build took the view's midway latency as the reference. Its flat
timing at FF failed ("u_editor pb1 arrives 16.8 ps before its budget of 100
ps"), since that reference ran 9 to 13 ps under flat timing's mean. The
latest register's latency replaced it in the next build (gds-9).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Earliest group against its budget (FF)
     - Hold buffers
     - Setup at SS (flow)
     - Flat func SS setup / FF hold
   * - gds-8, flat-8
     - lane 2 descriptors -1.7 ps against 5 ps; editor pb3 93.8 against 100
     - 11,531
     - +33.6 ps
     - +33.3 / +5.6 ps
   * - first build, midway reference
     - editor pb1 83.2 ps against 100 (fail)
     - 11,753
     - +41.0 ps
     - not run to the end
   * - gds-9, flat-9
     - every group met; least margin editor pb3 +1.5 ps
     - 12,564
     - +40.6 ps
     - +22.5 / +5.6 ps

3,270 partition inputs were given a minimum delay on gds-9. Shift mode at SS
and FF also passes in flat-9 (setup +614.4 ps, hold +5.6 ps), with the same
budget margins.

A tree buffer distance of 40 um, as in the partitions, was tried for the top's
clocks in the same build round. It brought the ring clock's worst slew at SS
from 53.1 to 34.1 ps, but the core clock's insertion grew from about 440 to
758 ps at SS and setup missed by 131 ps, so it was taken out. On gds-9 the
ring clock's worst slew is 46.0 ps at SS without it. gds-9 has had no
sign-off run.
