eco-b1: revision B rounds, first try
=====================================

The first try of ``make XBAR_REV=b eco-b`` on revision A's final database of clean-a2
(commit a84cd28, 8 threads). Each round ran setup repair on the paths below 10 ps at SS,
with hold repair where hold failed. Round b1 swapped Vt path by path and then sized up
and buffered. Rounds b2 and b3 added pin swaps, clones, load splitting and the downsizing
of side loads. Slack is from each round's own extraction of its written wires, in ps.

.. list-table::
   :header-rows: 1

   * - Round
     - Added
     - Resized
     - Vt-swapped
     - Moved
     - Removed
     - Sum
     - Running total (limit 2,550)
     - SS setup WNS
     - SS TNS
     - SS hold
     - FF hold
     - Time (min)
   * - start (A)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - -26.3
     - -434.4
     - +27.7
     - +7.2
     - \-
   * - b1
     - 0
     - 9
     - 367
     - 0
     - 0
     - 376
     - 376
     - -10.8
     - -37.2
     - +27.2
     - +5.2
     - 23.7
   * - b2
     - 8
     - 9
     - 50
     - 0
     - 0
     - 67
     - 439
     - -19.5
     - -92.4
     - +27.2
     - +6.0
     - 21.8
   * - b3
     - 0
     - 3
     - 21
     - 0
     - 0
     - 24
     - 459
     - -16.4
     - -64.7
     - +27.2
     - +6.0
     - 20.4

FF setup stayed at +224.6 ps. The rounds also rewired 44 and 4 cells by pin swaps, which
the limit does not count.

What the rounds saw. The worst path of A under the B constraints runs from a transmit
port's ``link_failed`` flop through 22 cells to an allocator clock gate, whose clock
arrives 121 ps before the flop's. After the Vt swaps every cell on it that is not a flop
or a clock cell was SLVT, and the repair's estimate was -7.6 ps::

   Vt swaps: 239, SLVT now 5.97% of 63760 standard cells
   slow corner: worst setup slack -9.7 ps, TNS -31.0 ps, worst hold slack 27.7 ps
   Resizes undone for lack of room: place5678 place5676 _49137_ _48314_ _85280_ place7584 ...
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_48984_/Y' and net '_15221_' ...

Ten of the repair's resizes found no room at the cell's origin and were undone, because
every start cell keeps its place. The repair also stopped on four nets of the path whose
routed wires the global router could not read back as a tree (RSZ-0074), and the round now
leaves such a net out and runs the repair again. Round b1's extraction came out 3 ps
below its estimate.

Rounds b2 and b3 estimated +10.4 and +10.7 ps, and their extractions gave -19.5 and
-16.4 ps. The new worst path ran from ``g_port[2].u_tx.link_failed``, and round b2 had
swapped the pins of one of its gates (``_48393_``), which put the critical signal on the
slow C input of an OA211 and rerouted the 33-load net of ``place6841``. That net's wire to
the moved load took 52 ps at SS::

   place6841/Y (BUFx12_ASAP7_75t_SL)    33   44.9   39.4   35.4  577.1
                                                 158.9   52.2  629.4 v _48393_/C (OA211x2_ASAP7_75t_SL)
   _48393_/Y (OA211x2_ASAP7_75t_SL)                       79.3  708.6

The repair estimates a rerouted net from its global route, and for long nets of many
loads that estimate was 27 to 30 ps better than the extraction after detailed routing.

The detailed router also began each round with hundreds to thousands of violations
(4,367 in b1, 374 in b2, 202 in b3, first pass) although it rerouted only 22, 58 and 13
nets, and it needed up to seven passes to reach zero. They grew with the number of cells
swapped to SLVT, whose pins and outlines are the same as their LVT twins'. We did not
find out which rule they broke, because the report is written only at the end.

Fix for the next try. Rounds after b1 use no pin swaps and no load splitting, and aim
their sizing at 35 ps instead of 10 ps, which covers the measured gap. The Vt swaps keep
their wires and still aim at 10 ps. The next try starts again from b1 (eco-b2).

Revision B's sign-off on this try's database found the same miss as the round's own
extraction, and two faults of the configuration::

   fail setup/func/SS: -0.016354 ns (at least 0), g_port[2].u_tx.link_failed$_SDFF_PP0_/QN to u_allocator.g_input[3].g_vc[2].u_second_gate.u_icg/ENA; 7 of 19282 endpoints miss, by 0.06472 ns in all
   fail period/clk: the workload test=workload runs clk at 1.22 ns, and the mode func signs it off at 1.1764 ns; pass the bench that period in power.workload
   SIGNOFF FAIL xbar-b (not signed off): 25 passed; failed: power, ir, slack

Frozen (11 of 11), goals (5 of 5, the instance limit among them), equivalence, routing,
DRC and LVS passed. Sign-off counts 452 touched instances (8 added, 444 resized or
swapped) and 1,243 nets whose wires changed, against the 93 that the rounds rerouted: the
detailed router moved the rest while it cleared its first-pass violations. The own checks
pass (scan shift through 8 chains, SLVT 6.18%, port skew 52.0 ps against 58.8 ps). The drop was not judged, because it takes the workload's power. The
configuration now runs the workload at B's period (``+period_ns=1.1764``).
