release-6: revisions A, B and C from a clean checkout, release 1.5
==================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 0d9b60d beside the locked
limits, with an empty build folder and its own HOME, on a new machine with 15 cores,
started at 12:05 at the start of a session. It built revision A from synthesis, revision B
by the ECO rounds on A's final database and revision C by the rounds on B's, and signed
off each with its own checks. From 12:09 the main checkout laid out its own revisions
beside it at 7 threads (run rx-check), so the machine ran 15 threads on 15 cores.

``make signoff`` ended with exit 0 at 14:39, 2 h 34 min after it started: revision A to
GDS 1 h 03 min (detailed routing 24.0 minutes, peak 11.2 GiB), its sign-off and own
checks 14 minutes, B's extraction, rounds, trunk stage and GDS 18 minutes and its
sign-off and own checks 15, C's 31 minutes and 12 (times from the log files).

Revision A
----------

The databases repeat release-5's, which were a-area-2's (SHA-1, first 12 digits)::

   3_place.odb    777cb8adf812  (as release-5 and a-area-2)
   4_cts.odb      f5ecff31d6f4  (as release-5 and a-area-2)
   6_final.def    183e4bc08a22  (as release-5 and a-area-2)

   Repair stage: 11.4 min, cells changed 10, nets rerouted 10
   slow corner: worst setup slack 10.30 ps, worst hold slack 9.72 ps
   fast corner: worst setup slack 286.75 ps, worst hold slack 2.42 ps

   figures: bench_flits_per_cycle=4 bench_latency_cycles=6 synth_cells=49843 die_area_um2=32409 core_area_um2=30851 cell_area_um2=7666.4 wire_length_um=4.1264e+05 power_mw=106.16 period_ns=1.2195 setup_slack_ns=0.0103 hold_slack_ns=0.002423 timed_endpoints=40208 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS xbar-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure is release-5's. The own checks passed and rejected their damaged inputs::

   scan_shift: PASS 8 chains, 2234 shifts, longest chain 1109, chain lengths 1108 1108 1108 1109 1108 1108 1108 1109
   vt_mix: PASS SLVT 6.42% of 52939 cells (3398 SLVT), limit 25%
   utilization: PASS 48.18% (cells 7374.4 + macros 7490.6 um2 over core 30850.7 um2), target 48 +/- 1 points
   port_skew: PASS 1141 port registers, worst skew clk slow -30.7 ps against 61.0 ps
   four_state_sim: PASS
   clock_rule_spacing: PASS 185 trunk nets, 0 close pairs (none), 0 trunk nets without the rule

Revision B
----------

Round b1 touched 252 instances and rerouted 43 nets, rounds b2 and b3 changed nothing,
and the trunk stage found no wire too close to a trunk::

   figures: ... cell_area_um2=7668.6 wire_length_um=4.1273e+05 power_mw=108.28 period_ns=1.1764 setup_slack_ns=0.021677 hold_slack_ns=0.002448 ... eco_touched_cells=252
   SIGNOFF PASS xbar-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure is release-5's (setup +21.7 / +315.9 / +452.6 ps, hold +10.2 / +8.3 / +2.4
ps, static drop 1.98% and 1.91%, 52,957 cells, SLVT 6.86%). Release-5 recorded no hash of
B's final DEF, so the databases were compared by their figures only. The own checks
passed, among them ``clock_wires: PASS every clock net's wires are the same, 971 nets``.

Revision C
----------

Round c1 touched 696 instances and rerouted 329 nets in 16.1 minutes, c2 and c3 changed
nothing, and the trunk stage routed one net again, as in run eco-c::

   After round c1
   slow corner: worst setup slack 3.5 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   fast corner: worst setup slack 236.7 ps, TNS 0.0 ps, worst hold slack 4.2 ps
   Nets rerouted beside a trunk: 1

   figures: ... cell_area_um2=7678.5 wire_length_um=4.1294e+05 power_mw=110.37 period_ns=1.1363 setup_slack_ns=0.003543 hold_slack_ns=0.004163 ... eco_touched_cells=696
   SIGNOFF PASS xbar-c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure is eco-c's: setup +3.5 ps at SS, hold +4.2 ps at FF, 110.37 mW, static drop
2.02% and 1.95%, 53,058 cells. The own checks passed and rejected their damaged inputs
(scan shift through 8 chains, SLVT, port skew 30.8 ps against 56.8, 185 trunk nets,
971 clock nets as in A).

Release bars
------------

In the same checkout, ``signoff run signoff/xbar.toml -D rev=a --release``,
``signoff run signoff/xbar-b.toml --release`` and ``signoff run signoff/xbar-c.toml
--release``, each at 4 threads with its own output folder, compared the figures with
``runs/signoff.csv`` as ``--record`` had left it, which was the committed file unchanged::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xbar-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xbar-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xbar-c: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 16, 17 and 17 minutes, beside the main checkout's runs.

Hand-off views
--------------

``make XBAR_REV=r views`` and ``make XBAR_REV=r views-read-bad`` ran for each revision in
the release checkout on this run's final databases, with sign-off's SPEF, at 4 threads.
The files of A and B have the sizes that release-5's had, but the SPEF, two bytes shorter
in its date line. Sizes in bytes:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - File
     - Revision A
     - Revision B
     - Revision C
   * - ``xbar.gds``
     - 79,570,920
     - 79,615,146
     - 79,759,166
   * - ``xbar.lef``
     - 186,323
     - 186,323
     - 186,323
   * - ``xbar.v``, ``xbar_pg.v``
     - 6,854,076, 15,017,475
     - 6,856,831, 15,021,378
     - 6,866,128, 15,035,550
   * - ``xbar_SS.spef`` (and the same for TT and FF)
     - 91,361,374
     - 91,367,293
     - 91,496,522

The read-back passed on all three, and the netlist sessions give sign-off's functional
slack to within 1 ps::

   netlist_SS_func: setup slack 10.3 ps, hold slack 10.8 ps       (A)
   netlist_FF_func: setup slack 476.4 ps, hold slack 2.4 ps       (A)
   netlist_pg: 152652 instances, 305304 supply pins               (A)
   netlist_SS_func: setup slack 21.7 ps, hold slack 10.2 ps       (B)
   netlist_pg: 152674 instances, 305348 supply pins               (B)
   netlist_SS_func: setup slack 3.5 ps, hold slack 9.8 ps         (C)
   netlist_FF_func: setup slack 429.9 ps, hold slack 4.2 ps       (C)
   netlist_pg: 152794 instances, 305588 supply pins               (C)
   views_read: PASS build/views/c

With the slow Liberty view cut in half and one cell's VDD pin open, the read-back failed
as it must on each revision::

   views_read: FAIL netlist_pg printed 1 unexplained messages, first: netlist_pg: Error: 1 supply pins unconnected, 0 on the wrong supply
   views-read-bad: PASS the read-back rejects a truncated Liberty view and a cell with its VDD pin open

Figures for the integration notes
---------------------------------

The notes' figures of release 1.5 come from this run's sign-off reports and views, and
three from OpenSTA on revision A's final database with sign-off's SPEF for each corner
and the functional constraints, all three corners loaded in one session. There the worst
hold at FF is +2.42 ps, as in sign-off. The worst hold paths between the clocks at FF are
``u_regs.port_regs[0].timeout[6]`` to ``u_regs.axi_rdata[22]`` (``clk`` to ``axi_clk``,
+15.4 ps) and ``u_regs.request_data_upper[29]`` to ``u_regs.port_regs[0].timeout[13]``
(+17.9 ps). The ``axi_rst_n`` removal slack is +29.3 ps at SS and +9.8 ps at FF, and the
tightest output hold at FF is +38.9 ps on ``tx0_flit[79]``.

CI
--

``.ci/run`` in a fresh clone of commit 632b2ed (the main checkout with the receive-check
repair) with an empty HOME and 4 threads passed in 7.3 minutes. The bench, mutants and
coverage passed, the floorplan check reported its one listed miss as open and rejected
the damaged copy, and ``signoff --early`` passed on the placed database.

Not run
-------

No chip-level tool read the views. The databases were not compared with release-5's
byte for byte, since those are gone with the old machine; A's final DEF has the hash
that release-5 recorded, and every sign-off figure of A, B and C equals that of release-5
or eco-c.
