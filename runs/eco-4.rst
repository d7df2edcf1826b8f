eco-4: the clock tree's spacing rule in the repair stage
========================================================

After eco-3 the detailed router still reported about 3,400 metal spacing markers on M1
and M2 in the routed database of clean-a2, with nothing changed, and its passes did not
remove them. The report of the second pass in eco-3's first try names the nets. Every one
of its 3,373 markers has at least one net that carries the clock tree's non-default rule
(``CTS_NDR_0``, double spacing). The tree builder gives that rule to its upper nets, 985
of them here, and 914 of those appear in the report. Most markers sit where such a net
reaches a cell pin next to a rail::

   violation type: Metal Spacing
       srcs: net:VSS net:clknet_0_u_allocator.g_input\[1\].g_row\[38\].row_clock
       bbox = (9.9540, 89.6490) - (9.9950, 89.6760) on Layer M2

The routing stage had left none on the same wires. We did not find out why the router's
check differs between wires that it drew and wires that it reads back. The repair
stage never reroutes a clock net, and sign-off judges their spacing by the deck, so the
stage now takes the rule off those nets in its own session. The database keeps the wires
as the routing stage drew them. The retry after a pin without access point now looks the
pin up in the database (commit 71cfb60).

The stage then ran through in clean-a2 (commit 71cfb60, 8 threads)::

   Nets with the tree's spacing rule taken off: 985
   Added cells: 57
   Rewired cells: 57
   Nets to reroute: 114
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:38:56, elapsed time = 00:13:40, memory = 23438.40 (MB), peak = 25773.03 (MB)
   Repair stage: 18.6 min, cells changed 114, nets rerouted 114
   slow corner: worst setup slack 16.81 ps, worst hold slack 27.73 ps
   fast corner: worst setup slack 250.54 ps, worst hold slack 7.21 ps

The 57 added cells are hold buffers for 40 endpoints at FF. The 114 changed cells count
the 57 new buffers and the 57 cells whose input moved behind them. Timing after the stage
is from the stage's own extraction of the written wires, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - First pass
     - Passes to zero
     - Detailed route
     - Stage
     - Nets rerouted
   * - clean-a1 (every wire destroyed)
     - \-
     - \-
     - about 90 min
     - 96 min
     - every signal net
   * - clean-a2, first try (eco-3)
     - 3,440
     - none in 2 passes, stopped
     - over 48 min
     - stopped
     - 114
   * - clean-a2, this run
     - 62
     - 2
     - 13.7 min
     - 18.6 min
     - 114

The stage's setup did not change (+16.78 ps before, +16.81 ps after at SS), and FF hold
went from -2.92 ps to +7.21 ps, short of the 10 ps that the repair aimed at, because the
repair's own estimate for the new wires was 3 ps better than the extraction.
