m2-grt: the session RTL through global routing
==============================================

The start exchange with sessions (commit f20e203) added 346 cells at synthesis, 49,965
against 49,619 for the frozen RTL, about 110 of them flops. We ran the flow on it through
global routing at 8 threads to see whether the new compares beside the CRC check cost
the receive path anything.

This run still sized the core from the netlist, so its outline was 148.716 x 208.440 um
rather than the outline of RTL freeze. The outline has been fixed in the configuration
since (commit baec567), and on the frozen outline the same RTL placed with a worst setup
slack of +13.5 ps and 48.91% utilization, and passed the floorplan checks and
``signoff --early``.

The worst path after global routing is in the allocator, as before, and no path through
the session logic is among the worst::

   Startpoint: g_port[0].u_rx.append_out_vc[2]$_DFF_P_
   Endpoint: u_allocator.g_input[3].g_vc[5].u_second_gate.u_icg
                                    17.89   slack (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - Setup after the tree
     - Hold after the tree
     - Setup after global routing
     - Hold after global routing
     - Overflow
     - Wire (um)
   * - clean-a1 (frozen RTL)
     - 49,619
     - +25.2
     - +9.0
     - +25.0
     - +20.0
     - 0
     - 518,524
   * - m2-grt (session RTL)
     - 49,965
     - +24.9
     - +15.7
     - +17.9
     - +20.0
     - 0
     - 532,656

Slack is the flow's own estimate in ps at SS for setup and FF for hold, with the repair
margins of 25 ps and 20 ps. Detailed routing, the repair stage and sign-off have not been
run on this RTL.
