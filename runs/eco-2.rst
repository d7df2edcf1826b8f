eco-2: repair on the routed database with guides on the changed nets only, stopped
===================================================================================

The repair stage of eco-1 again on the routed database of freeze-a, with one change.
After the incremental global route, route guides were removed from every net that still
had its wires, so that the detailed router saw guides only on the nets whose cells the
repair had added, resized or moved.

The repair was the same as in eco-1 (5 port buffers, 16 resized cells, 1 buffer for
setup, 43 hold buffers). The guides went down as intended, and track assignment worked
on a few thousand wires instead of the whole block::

   Nets with guides: 569
   [INFO DRT-0157] Number of guides:     7218
   [INFO DRT-0184] Done with 3457 vertical wires in 6 frboxes and 2421 horizontal wires in 8 frboxes.

The first pass of the detailed router was no better than in eco-1. It ran at about a
quarter of the speed of the full route's first pass and reached the same count::

   Completing 30% with 725848 violations.
   Completing 60% with 1152139 violations.
   elapsed time = 00:15:17, memory = 26799.76 (MB).

We stopped it there. With guides on 569 nets only, the violations cannot come from
rerouting the block, so they come from the old wires as the router reads them back from
the database. The full route of freeze-a ended with none. We did not find out which rule
the old wires break in the router's view, because the report is written only every fifth
pass.

Fix. The stage now removes every signal wire after a change and routes the block again
from the guides of the incremental global route, which is the same job as the flow's own
detailed route and costs as much (about an hour). To keep that rare, the repairs before
routing now aim above the limits by the gaps that signoff-a1 showed, and the stage routes
only when its repair changed a cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Guides kept
     - First pass at 60%
     - Memory
   * - eco-1
     - every net (59,945)
     - 1,152,581 violations, 10.6 min
     - 29.2 GB
   * - eco-2
     - changed nets (569)
     - 1,152,139 violations, 15.3 min
     - 26.8 GB
