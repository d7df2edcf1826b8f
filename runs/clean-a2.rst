clean-a2: make signoff from a clean checkout, revision A signed off
===================================================================

``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder and its own
HOME. The flow ran to the routed database at commit 63c0ff7 on the session RTL, with the
start window fix (C-1), the M7 straps over the west band (C-4) and the output port buffers
in the placement stage. The repair stage was reworked twice on that routed database
(eco-3, eco-4), and every stage before it was kept by the content of its inputs. The
final sign-off run is at commit ac91927, whose flow inputs are those of commit 71cfb60.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1.7 min
     - 49,855 cells (49,843 in sign-off's count)
   * - placement
     - 11 min
     - 49% utilization, no output port buffer needed
   * - clock tree and repair
     - 18 min
     - \-
   * - global routing and repair
     - 11.5 min
     - overflow 0, 530,529 um, setup +25.1 ps, hold +20.0 ps (flow estimate)
   * - detailed routing
     - 85 min
     - 0 violations, 424,732 um, peak 24.4 GB
   * - repair on the routed database
     - 18.6 min
     - 57 hold buffers, 114 nets rerouted, 0 violations (eco-4)
   * - final and GDS
     - 10 min
     - \-

Before the repair stage the routed block had setup +16.78 ps at SS and hold -2.92 ps at
FF on 40 endpoints, by the stage's own extraction. After it, +16.81 ps and +7.21 ps.

Sign-off
--------

The first sign-off run failed only on the rows of ``signoff/pending`` that expected
clean-a1's layout misses::

   FAIL  lvs          7 of 8 items passed, 174 s
           fail pending/*: nothing fails under the pending row xbar:lvs: remove the row

Routing and DRC failed the same way. With the rows removed (commit ac91927), the run on
the same database passed::

   PASS  lvs          7 of 7 items passed, 264 s
   PASS  routing      6 of 6 items passed, 889 s
   PASS  drc          3 of 3 items passed, 1027 s
   SIGNOFF PASS xbar-a: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked copy beside it. In the
project's own checkout ``signoff run --only lock`` compares the limits.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +16.8
     - +27.7
   * - func
     - TT
     - +315.4
     - +16.8
   * - func
     - FF
     - +461.8
     - +7.2
   * - shift
     - SS
     - +5,428
     - +27.7
   * - shift
     - TT
     - +5,600
     - +16.8
   * - shift
     - FF
     - +5,687
     - +7.2

The worst setup path at SS runs from ``g_port[3].u_tx.link_failed`` to the enable of
``u_allocator.g_input[3].g_vc[5].u_second_gate``. The worst hold at FF is the write data
of a VC buffer macro (``g_port[3].u_rx.in_flit_q[4]`` to ``u_sram_low`` ``wdata_in[4]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - clean-a2
     - clean-a1
   * - worst slew
     - 320 ps
     - 295 ps
     - 287 ps
   * - clock-pin slew at TT
     - 60 ps
     - 32.3 ps
     - 30.3 ps
   * - port-register skew at SS
     - 61.0 ps
     - 51.9 ps
     - 35.0 ps
   * - static IR drop, VDD and VSS
     - 3%
     - 1.95% (13.6 mV) and 1.88%
     - 2.79%
   * - power on the workload
     - about 100 mW
     - 109.5 mW
     - 109.3 mW
   * - DRC markers judged
     - none beyond a stock block's
     - 0 (32,180 in 18 rules that stock blocks break too)
     - 19,819
   * - routing violations in the written layout
     - 0
     - 0
     - 30,163
   * - LVS: opens, shorts, missing wires
     - 0
     - 0, 0, 0
     - 12 missing wires
   * - cells placed, utilization after repair
     - \-
     - 63,760, 54.2%
     - 63,143, 53.9%

The drop fell from 2.79% to 1.95%, as estimated for the M7 straps in grid-b. Sign-off's
DRC ran the deck on 71 of the die's 352 windows, as it does by default. Mutants: 28 of
30 and 20 of 20 in control, with survivors 18 and 29 unchanged (bench record). Coverage
99.7% of lines and 99.6% of branches.

Own checks
----------

All pass on this run's final database and reject their damaged inputs::

   scan_shift: PASS 8 chains, 2528 shifts, longest chain 1256
   vt_mix: PASS SLVT 5.59% of 63760 cells (3566 SLVT), limit 25%
   utilization: PASS 48.18% (cells 7374.4 + macros 7490.6 um2 over core 30850.7 um2), target 48 +/- 1 points
   port_skew: PASS 1141 port registers, worst skew clk slow -52.0 ps against 61.0 ps
   FOUR-STATE PASS: no unknown control output in 569 cycles after reset

Hold at FF ended at +7.2 ps, short of the 10 ps that the repair stage aims at for
revision B, because the stage's own estimate of the new wires was about 3 ps better than
the extraction. Revision B's rounds repair hold themselves where it fails.

The layout picture in the README is this run's final database, and ``runs/signoff.csv``
holds its figures, written by ``--record``.
