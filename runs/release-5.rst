release-5: area recovery in a clean run, release 1.4
====================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit f1805d7 beside the locked
limits, with an empty build folder and its own HOME, on a machine with 15 cores, started
at 18:58 at the start of a session. Since release-4 the scan chains, the hold repair,
the SRAM clock, revision B's rounds and trunk stage, the sign-off configuration and the
documents changed, so every stage from placement on was built afresh. From 19:08 to
20:53 the main checkout rebuilt revision A beside it at 8 threads, at lower priority
(run setup-corr), so the machine ran up to 16 threads on 15 cores; that slows a run and
does not change its result.

Revision A
----------

Synthesis to GDS took 1 h 44 min (18:58 to 20:42). Detailed routing took 29 minutes in
the router (33 for the step, peak 11.1 GiB), the global route stage with the hold repair
24 minutes, the tree 9 and placement 12. The repair stage took 14.9 minutes and changed
10 cells::

   Repair stage: 14.9 min, cells changed 10, nets rerouted 10
   slow corner: worst setup slack 10.30 ps, worst hold slack 9.72 ps
   fast corner: worst setup slack 286.75 ps, worst hold slack 2.42 ps

Placement and the tree are bit for bit a-area-2's. From global routing on the databases
differ from a-area-2's in their bytes, though not in content: the instances, masters,
locations, orientations, connections, non-default rules, routing guides and preferred
pin access points of ``5_1_grt.odb``, dumped and compared one by one, are the same in
a-area-2, release-5 and the main checkout's rebuild of the same afternoon, every stage's
log is the same but for paths and times, and the final DEF is identical::

   3_place.odb    777cb8adf812  (as a-area-2)
   4_cts.odb      f5ecff31d6f4  (as a-area-2)
   5_1_grt.odb    cd78f71421d6  (a-area-2 aec238139f69, rebuild ba33dfa47c9e)
   6_final.def    183e4bc08a22  (as a-area-2 and the rebuild)
   6_final.gds    differs from a-area-2's only in the dates of 1 BGNLIB and 168 BGNSTR
                  records of 8,711,678

Which part of the database carries the difference was not found. Release-4 had repeated
a-power-1's databases byte for byte; the global route stage has since gained the hold
repair by class (``flow/post_grt.tcl``, ``flow/hold_repair.tcl``), and whether that is
the cause was not checked.

Sign-off passed with the lock compared, in 20 minutes, with every figure as in a-area-2::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        48 of 48 items passed, 170 s
   PASS  power        4 of 4 items passed, 822 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  drc          3 of 3 items passed, 1092 s
   PASS  mutants      2 of 2 items passed, 1189 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_flits_per_cycle=4 bench_latency_cycles=6 synth_cells=49843 die_area_um2=32409 core_area_um2=30851 cell_area_um2=7666.4 wire_length_um=4.1264e+05 power_mw=106.16 period_ns=1.2195 setup_slack_ns=0.0103 hold_slack_ns=0.002423 timed_endpoints=40208 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS xbar-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

By corner, from the report: setup +10.3 / +317.6 / +476.3 ps and hold +10.8 / +8.3 /
+2.4 ps at SS / TT / FF, shift setup +4.71 ns, clock-pin slew 53.4 ps at TT, port skew
30.7 ps, static drop 1.94% (13.6 mV), 106.16 mW. ``--record`` left ``runs/signoff.csv``
as a-area-2 had written it. The own checks passed and rejected their damaged inputs::

   scan_shift: PASS 8 chains, 2234 shifts, longest chain 1109, chain lengths 1108 1108 1108 1109 1108 1108 1108 1109, build/flow/results/asap7/xbar/a/6_final.odb
   check-scan-bad: PASS scan_shift rejects chain 3 with its last stage bypassed (chain 3: 1109 stages, 1126 bits compared, 546 wrong)
   vt_mix: PASS SLVT 6.42% of 52939 cells (3398 SLVT), limit 25%
   check-vt-bad: PASS vt_mix rejects the swapped copy (vt_mix: FAIL SLVT 52.62% of 52939 cells (27856 SLVT), limit 25%)
   utilization: PASS 48.18% (cells 7374.4 + macros 7490.6 um2 over core 30850.7 um2), target 48 +/- 1 points
   check-util-bad: PASS utilization rejects the damaged floorplan (utilization: FAIL 43.63% (cells 7374.4 + macros 6086.1 um2 over core 30850.7 um2), target 48 +/- 1 points)
   port_skew: PASS 1141 port registers, worst skew clk slow -30.7 ps against 61.0 ps
   check-skew-bad: PASS port_skew rejects the delayed register (port_skew: FAIL 2 register arrivals out of limit over 1141 port registers, worst clk slow 148.3 ps against 61.0 ps)
   four_state_sim: PASS
   check-four-state-bad: PASS four_state_sim rejects axi_bvalid without reset (unknown axi_bvalid[0] in cycle 8)
   clock_rule_spacing: PASS 185 trunk nets, 0 close pairs (none), 0 trunk nets without the rule
   check-clock-rule-bad: PASS the check rejects a trunk without its rule and a wire beside a trunk

Revision B
----------

The rounds started at 21:09 from revision A's final database and took 21.6, 1.4 and 1.6
minutes. Round b1 touched 252 instances and rerouted 43 nets, and the other two changed
nothing. The trunk stage found no wire closer to a trunk than its rule. B's final DEF
is identical to b-area-1's, and its GDS differs only in the dates of 1 BGNLIB and 170
BGNSTR records of 8,715,224::

   Round b1: 21.6 min, instances touched 252, nets rerouted 43
   slow corner: worst setup slack 21.7 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   fast corner: worst setup slack 260.8 ps, TNS 0.0 ps, worst hold slack 2.4 ps
   Round b2: 1.4 min, instances touched 0, nets rerouted 0
   Round b3: 1.6 min, instances touched 0, nets rerouted 0
   Shapes of other nets closer to a trunk than its rule: 0
   Instances touched in all rounds so far: 252 of 2118 allowed

Sign-off passed with revision B's own clocks, the lock and the frozen start included, in
28 minutes beside revision A's release bar, with every figure as in b-area-1::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 252 s
   PASS  power        4 of 4 items passed, 869 s
   PASS  ir           2 of 2 items passed, 1188 s
   PASS  mutants      2 of 2 items passed, 1332 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_flits_per_cycle=4 bench_latency_cycles=6 synth_cells=49843 die_area_um2=32409 core_area_um2=30851 cell_area_um2=7668.6 wire_length_um=4.1273e+05 power_mw=108.28 period_ns=1.1764 setup_slack_ns=0.021677 hold_slack_ns=0.002448 timed_endpoints=40208 exceptions=2 excepted_endpoints=0 eco_touched_cells=252
   SIGNOFF PASS xbar-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

By corner: setup +21.7 / +315.9 / +452.6 ps and hold +10.2 / +8.3 / +2.4 ps at SS / TT /
FF, shift setup +4.71 ns, clock-pin slew 53.4 ps, port skew 30.6 ps, static drop 1.98%
(13.9 mV), 108.28 mW; 18 cells added and 234 resized or swapped. ``--record`` left
``runs/signoff.csv`` as b-area-1 had written it. The own checks passed and rejected
their damaged inputs::

   scan_shift: PASS 8 chains, 2234 shifts, longest chain 1109, chain lengths 1108 1108 1108 1109 1108 1108 1108 1109, build/flow/results/asap7/xbar/b/6_final.odb
   check-scan-bad: PASS scan_shift rejects chain 3 with its last stage bypassed (chain 3: 1109 stages, 1126 bits compared, 546 wrong)
   vt_mix: PASS SLVT 6.86% of 52957 cells (3633 SLVT), limit 25%
   check-vt-bad: PASS vt_mix rejects the swapped copy (vt_mix: FAIL SLVT 52.84% of 52957 cells (27983 SLVT), limit 25%)
   port_skew: PASS 1141 port registers, worst skew clk slow -30.6 ps against 58.8 ps
   check-skew-bad: PASS port_skew rejects the delayed register (port_skew: FAIL 2 register arrivals out of limit over 1141 port registers, worst clk slow 148.3 ps against 58.8 ps)
   clock_rule_spacing: PASS 185 trunk nets, 0 close pairs (none), 0 trunk nets without the rule
   check-clock-rule-bad: PASS the check rejects a trunk without its rule and a wire beside a trunk
   clock_wires: PASS every clock net's wires are the same, 971 nets
   check-clock-wires-bad: PASS the comparison rejects a clock net with a via removed

``make signoff`` ended with exit 0 at 22:15, 3 h 17 min after it started: revision A to
GDS 1 h 44 min, its sign-off and own checks 27 minutes, B's rounds, trunk stage and GDS
38 minutes, B's sign-off and own checks 28 minutes. Release-4 took 2 h 39 min; this run
shared the machine with the main checkout's rebuild for its first two hours, and round
b1 took 21.6 minutes where it took 16.7.

Release bars
------------

In the same checkout, ``signoff run signoff/xbar.toml -D rev=a --release`` and
``signoff run signoff/xbar-b.toml --release``, each at 4 threads with its own output
folder, compared the figures with ``runs/signoff.csv`` as ``--record`` had left it::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xbar-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xbar-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 41 and 33 minutes, beside other runs.

Hand-off views
--------------

``make views`` and ``make views-read-bad`` ran for both revisions in the release checkout
on this run's final databases, with sign-off's SPEF, at 4 threads. Every file but the GDS
and the SPEF equals, byte for byte, the views that the main checkout made from a-area-2
and b-area-1; the SPEF differs in its date line and the GDS in its dates. Sizes in bytes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - Revision A
     - Revision B
   * - ``xbar.gds``
     - 79,570,920
     - 79,615,146
   * - ``xbar.lef``
     - 186,323
     - 186,323
   * - ``xbar_SS.lib``, ``xbar_TT.lib``, ``xbar_FF.lib``
     - 980,684, 978,916, 977,970
     - 980,684, 978,916, 977,965
   * - ``xbar.v``, ``xbar_pg.v``
     - 6,854,076, 15,017,475
     - 6,856,831, 15,021,378
   * - ``xbar_SS.spef`` (and the same for TT and FF)
     - 91,361,376
     - 91,367,295
   * - ``xbar_func.sdc``, ``xbar_shift.sdc``
     - 505,120, 1,264,088
     - 550,522, 1,309,490

The SDC files of B are 45 kB longer because the register that the port delays are
referred to (``-reference_pin``, the one nearest the mean arrival) has a longer name in B.
The read-back passed on both, and the netlist sessions give sign-off's functional slack
to within 1 ps::

   netlist_SS_func: setup slack 10.3 ps, hold slack 10.8 ps       (A)
   netlist_FF_func: setup slack 476.4 ps, hold slack 2.4 ps       (A)
   netlist_pg: 152652 instances, 305304 supply pins               (A)
   views_read: ports 1197 in the LEF, the three Liberty views and both netlists
   views_read: PASS build/views/a
   netlist_SS_func: setup slack 21.7 ps, hold slack 10.2 ps       (B)
   netlist_FF_func: setup slack 453.4 ps, hold slack 2.4 ps       (B)
   netlist_pg: 152674 instances, 305348 supply pins               (B)
   views_read: PASS build/views/b

With the slow Liberty view cut in half and one cell's VDD pin open, the read-back failed
as it must, on both revisions::

   views_read: FAIL liberty_SS exited with 1: Error: 1866 build/views_work/a/bad/xbar_SS.lib line 17870, unterminated string constant
   views_read: FAIL netlist_pg exited with 1: Error: 1 supply pins unconnected, 0 on the wrong supply
   views-read-bad: PASS the read-back rejects a truncated Liberty view and a cell with its VDD pin open

CI
--

``.ci/run`` in a fresh clone of commit 1819003 (this run's commit with run setup-corr's
changes) with an empty HOME and 3 threads passed in 18.3 minutes, beside revision B's
release bar and the views at 4 threads each. The bench, mutants and coverage passed, the
flow through placement passed its checks, and ``signoff --early`` ended with::

   SIGNOFF PARTIAL xbar-a (not signed off): 4 passed; not applicable: lock; ...
   ci exit 0

Layout picture
--------------

The README keeps ``runs/a-area-2.png``, made from a-area-2's final database, whose DEF
this run's equals. No picture was made from this run's database.

Not run
-------

No chip-level tool read the views. The databases' byte differences from a-area-2 and
b-area-1 were not traced to the part of the database that holds them.
