clean-a1: make signoff from a clean checkout
============================================

``make signoff NUM_CORES=8`` in a fresh clone of commit 8eecf57, with an empty build
folder and its own HOME. It rebuilt the frozen RTL to GDS, repair stage included, then
ran ``signoff run`` in full with ``--record`` and the project's own checks. This is the
RTL as frozen, before the session change of the start exchange.

Compared with freeze-a, the flow had the changes that signoff-a1 called for: repair
margins of 25 ps for setup, 20 ps for hold and 10% for slew before routing, a clock
buffer of its own for each macro at its pin edge, a port buffer at the end of every scan
chain, and the repair stage on the routed database in the chain.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1.7 min
     - 49,619 cells
   * - placement
     - 10 min
     - worst setup -6.6 ps (flow estimate)
   * - clock tree and repair
     - 13.5 min
     - 12 macro clock buffers, setup +25.2 ps, hold +9.0 ps
   * - global routing and repair
     - 8.2 min
     - overflow 0, 518,524 um, setup +25.0 ps, hold +20.0 ps
   * - detailed routing
     - 89.8 min
     - 18,311, 2,522, 1,813, 69, then 0 violations, 413,302 um
   * - repair on the routed database
     - 110 min
     - see below

Repair on the routed database
-----------------------------

With the parasitics extracted for each corner, the routed block had setup +13.3 ps at SS
and hold -2.35 ps at FF, and one pin over the slew limit. The repair added 1 buffer for
slew and 13 hold buffers, and no port buffer was needed any more::

   Cells added or changed: 14
   Signal wires removed: 63818
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 16.44
   worst slack min 0.62

The detailed route of the whole block again took 96 minutes at 8 threads and ended with
no router violation.

Sign-off
--------

``SIGNOFF FAIL``: 17 checks pass. Timing, slew, capacitance and the clock checks now
pass in substance. Their checks fail only on their rows in ``signoff/pending`` of that
commit, which expected the misses of signoff-a1 and which sign-off asks to remove.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +16.4
     - +18.6
   * - func
     - TT
     - +320.9
     - +7.7
   * - func
     - FF
     - +467.6
     - +0.6
   * - shift
     - SS
     - +5,426
     - +18.6
   * - shift
     - TT
     - +5,597
     - +7.7
   * - shift
     - FF
     - +5,687
     - +0.6

The worst setup path at SS is still the allocator's clock-gate enable
(``u_allocator.g_output[3].room_q`` to ``g_input[3].g_vc[2].u_second_gate``), and the
worst hold at FF is the register file read data (``u_regs.port_regs[1].timeout[5]`` to
``u_regs.axi_rdata[21]``). No pin is over the slew or capacitance limits (worst slew
287 ps at SS against 320 ps), the clock-pin slew is 30.3 ps at TT against 60 ps, and the
port registers are within 35.0 ps of the mean arrival at SS. Static IR drop is 2.79%
(19.5 mV), power on the workload 109.3 mW, 49,607 cells synthesized and 63,143 placed,
53.9% utilization after repair.

What failed is the layout written after the repair stage::

   fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS
   fail rule/V1.M2.EN.2: 18007 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rules/Min_Area/M2: 21663 in build/signoff/xbar-a/routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The repair stage wrote its database after its last extraction, and the extraction
rewrites the wires in ordered form without the router's patches. The DEF of the final
stage came out at 42.4 MB against 73.5 MB for freeze-a, and the GDS has 19,819 DRC
markers in rules that stock blocks pass (none in freeze-a), 30,163 routing violations
and 12 missing pieces of wire. A session that only read freeze-a's routed database,
extracted it and wrote the DEF again showed the same change of form (76.6 MB before the
extraction, 44.5 MB after). The stage now writes its database before that extraction (commit ffc51be),
and passes the routed database on unchanged when its repair changed nothing. This has
not been run yet.

The other open checks are M-2 on the frozen RTL: ``start_races`` fails on the RTL and
both netlists, so mutants and coverage are not judged. The session change closes it at
commit f20e203 (bench-m2), after this run.

Own checks
----------

All pass on the layout of this run, and each rejects its damaged input::

   scan_shift: PASS 8 chains, 2496 shifts, longest chain 1240
   vt_mix: PASS SLVT 6.52% of 63143 cells (4116 SLVT), limit 25%
   utilization: PASS 48.04% (cells 7330.0 + macros 7490.6 um2 over core 30850.7 um2), target 48 +/- 1 points
   port_skew: PASS 1140 port registers, worst skew clk slow -35.2 ps against 61.0 ps
   FOUR-STATE PASS: no unknown control output in 569 cycles after reset

The layout picture in the README is this run's final database. The main figures are in
``runs/signoff.csv``, written by ``--record``.


