freeze-a: the frozen RTL through the flow
=========================================

The RTL at the freeze commit, with the link start fixes M-1 and M-3, taken from
synthesis through detailed routing in one run (``make route``, 8 threads up to global
routing and 14 for detailed routing). The stage scripts are those of cts-3.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Area (um2)
     - Other
   * - synthesis
     - \-
     - \-
     - 14,002
     - 49,619 cells
   * - floorplan
     - \-
     - \-
     - 14,793
     - 47.95% of a 148.392 x 207.900 um core
   * - placement
     - -6.1 (TNS -7.3)
     - -13.2
     - 15,004
     - ideal clocks
   * - clock tree
     - +0.8
     - +5.5
     - 16,011
     - 5,033 hold buffers
   * - global routing
     - +0.6
     - +10.0
     - 16,229
     - no overflow, 503,874 um of wire

Setup is at the slow corner and hold at the fast corner, both with the flow's own
estimates (placement parasitics up to the tree, global-route parasitics after it).

The worst placed path starts at ``g_port[2].u_tx.link_up`` on the east side and ends in
``u_allocator.g_output[0].shared_use_q[5]``, a port's state reaching the allocator loop
across half the die. The allocator loop itself had +14.8 ps and the CRC check +99.6 ps
(DR-11). The repair after the tree and the one at global routing closed it, mostly by
upsizing and moving loop cells to SLVT. The axi_clk chain needed 11 stages (147 ps to
430 ps against 433 ps).

Global routing used 17.7% of the routing resources, with M2 at 27% and M3 at 32% and
no overflow on any layer::

   Total          3956904        698889           17.66%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 503874 um

The run before this one (route-trial, the RTL before M-1 and M-3, with the same
scripts) showed what detailed routing costs here. Its first pass took 28 minutes at 6
threads and left 18,744 violations, most of them end-of-line keep-outs and spacing on
M2 and M3 at the cell pins::

   [INFO DRT-0199]   Number of violations = 18744.
   eolKeepOut           0   5916      0    594      0    292 ...

We stopped it in its second pass to give the threads to this run.

Detailed routing of freeze-a at 14 threads took 62 minutes and 26.7 GB and ended clean
after seven passes::

   Number of violations = 18429, 2507, 1883, 78, 13, 1, 0
   Total wire length = 403239 um.
   Total number of vias = 610816.
   Elapsed time: 1:01:45[h:]min:sec. ... Peak memory: 26704468KB.

The end-of-line and spacing misses of the first pass were all repaired, so the cell
pins on M1 are reachable at this density, and the rows beside the macros, where the
hold buffers sit, did not block the router.

The final stage's own report, on the routed database with the flow's parasitics, shows
setup and hold misses that the router's detours brought back::

   tns max -191.45
   worst slack max -18.73
   Endpoint: u_allocator.g_input[3].g_vc[0].u_second_gate.u_icg   -18.73 slack (VIOLATED)
   Endpoint: u_regs.axi_rdata[16]$_DFF_P_                         -8.61 slack (VIOLATED)
   Endpoint: g_port[0].u_buffer.u_sram_high.u_macro               -8.59 slack (VIOLATED)

The worst setup path is again a clock-gate enable in the allocator, fed from a port's
``link_failed`` on the east side, and the hold misses are at the register file's read
data and at VC buffer inputs. They are for a repair stage on the routed database, which
the flow does not have yet. Sign-off's own timing decides the figures.

.. image:: route.png
   :width: 420
