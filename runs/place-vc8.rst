place-vc8: first placement at 8 VCs
===================================

The full flow through detailed placement (``make ci-flow``, 8 threads) on the RTL with
``NUM_VC`` = 8, before the AXI address fix. It settles the VC count and checks that the
loop still meets 820 MHz with the larger allocator.

Results, slow corner for setup and fast corner for hold, placement parasitics, ideal
clocks, 35 ps uncertainty and 5% derates:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-vc6
     - place-vc8
   * - Worst setup slack
     - +60.2 ps
     - +21.3 ps
   * - Setup TNS
     - 0
     - 0
   * - Allocator loop, worst path
     - +93 ps
     - +29.1 ps
   * - CRC check path (DR-11)
     - +129 ps
     - +42.9 ps
   * - Worst hold slack before the tree
     - -13 ps
     - -13.1 ps
   * - Die
     - 148.986 x 206.820 um
     - 152.604 x 211.680 um
   * - Core
     - 144.666 x 202.5 um
     - 148.230 x 207.360 um
   * - Utilization, floorplan / placed
     - 48.01% / 48.75%
     - 48.03% / 48.72%
   * - Scan flops, chains
     - 8,113, 7 x 1,148 on clk and 77 on axi_clk
     - 8,753, 7 x 1,239 or 1,240 on clk and 77 on axi_clk

From ``timing_placed.rpt``::

   Startpoint: u_allocator.g_output[3].room_q$_DFF_P_
   Endpoint: u_allocator.g_output[3].shared_use_q[1]$_DFF_P_
       1127.4   data arrival time
       1156.5   data required time
         29.1   slack (MET)

The loop path runs from an output's shared-room flag through the grant logic into the
next cycle's shared-use count: 22 cell levels, 17 of them SLVT. The worst path of the
design (+21.3 ps) starts at a receive port's append register (``append_out_vc``) and
ends in an output VC's count, sharing the last part of the loop.

The worst hold misses are the retry buffer's write data (-13.1 ps at ``wd_in[72]``) and
the AXI reset synchronizer's removal check (-9.0 ps). Both are for the tree stage, which
builds the clock and repairs hold.

``check_floorplan`` passed all 15 checks and rejected the damaged copy (flipped macro,
moved pin). ``check_flow`` found no unconstrained endpoint and no unmatched constraint in
the flow, ``func`` and ``shift`` constraints.

At 850 MHz (1,176.4 ps) the same placement would miss by about 22 ps, which is for the
revision B timing ECO.

.. image:: place-vc8.png
   :width: 420
