release-2: make signoff from a clean checkout, both revisions signed off
=========================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 7cd313d beside the locked
limits, with an empty build folder and its own HOME, on a machine with 15 cores. That
commit gave revision B a design description of its own with its clocks (``clk``
1.1764 ns, ``axi_clk`` 2.3528 ns), made ``signoff/xbar-b.toml`` include the locked
limits of revision B, and removed the two pending rows and the own drop check. No input
of any flow stage changed since release-1. The run took 5 h 16 min (13:01 to 18:17).

Why revision B was open before
------------------------------

Release-1 ended with SIGNOFF OPEN for revision B on power and static drop, under two
rows that blamed the sign-off command. Sign-off's power check holds every clock but
the first to the period that the design description gives it, and
``signoff/xbar-b.toml`` named the same ``design.json`` as revision A, with ``axi_clk``
at 2.439 ns. The workload at revision B's period runs ``axi_clk`` at 2.352 ns, so the
check failed::

   FAIL  period/axi_clk  the workload test=workload +period_ns=1.1764 runs axi_clk at
         2.352 ns, and the mode func signs it off at 2.439 ns

With ``design-b.json`` giving revision B's clocks, the same workload passes (see below).
The rows' reason was wrong, and the own drop check that stood in for ``ir`` is gone
with them, because sign-off now makes that check on both revisions.

Revision A
----------

Synthesis to GDS took 2 h 47 min, of which detailed routing took 1 h 42 min (peak 23.6 GiB).
Every database was identical to clean-a2's and release-1's::

   c613df27663462dc1d48391a5f050d26b0fb8175  3_place.odb
   8795cff4443bc2fef7c75af27753ba39c19fc507  4_cts.odb
   d7c0ed9696635ccea97ec968448399b22c3e5bc0  5_1_grt.odb
   669afe7c55e77b6b0234359a74a8f601c98c3045  5_2_route.odb
   9074d0c959a9278b20edd329af4201ea3841f680  5_route.odb (after the repair stage)
   266a8efb9fe9d467e0545fe6d261305e0670be25  6_final.odb

Sign-off passed with the lock compared, in 21 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  power        4 of 4 items passed, 704 s
   PASS  ir           2 of 2 items passed, 1127 s
   PASS  drc          3 of 3 items passed, 1157 s
   PASS  mutants      2 of 2 items passed, 1253 s
   figures: ... power_mw=109.45 period_ns=1.2195 setup_slack_ns=0.016814 hold_slack_ns=0.007213 ...
   SIGNOFF PASS xbar-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were written to ``runs/signoff.csv`` unchanged. The own checks passed and
rejected their damaged inputs::

   scan_shift: PASS 8 chains, 2528 shifts, longest chain 1256
   vt_mix: PASS SLVT 5.59% of 63760 cells (3566 SLVT), limit 25%
   utilization: PASS 48.18% (cells 7374.4 + macros 7490.6 um2 over core 30850.7 um2)
   port_skew: PASS 1141 port registers, worst skew clk slow -52.0 ps against 61.0 ps
   four_state_sim: PASS

Revision B
----------

Revision B's rounds started at 16:15 and took 32.2, 28.7 and 26.2 minutes (longer than
release-1's 22, 22 and 20, because revision A's release bars and its views ran beside
them), and the final stage and GDS 5 more. Each round touched the same instances and
rerouted the same nets as in eco-b4 and release-1 (490 and 123, 166 and 134, 36 and 10),
its router passes left the same violation counts (4,799 and 2,468 after the first pass
of b1 and b2), and its extraction gave the same slack (-1.6, -6.3 and +20.5 ps at SS).
Round b1's database was identical to theirs, but those of b2 and b3 differ in bytes::

   f616a1b6ad309fd10de4e83f3fa3490bff7ff0cf  6_eco_b1.odb (as release-1)
   b23091a26337a06e888f87cdd49accda61a561e4  6_eco_b2.odb (release-1: f942eb2e...)
   2185be8117e3f20f5808cf3b3e5ae13782a6ee17  6_eco_b3.odb, 6_final.odb (release-1: 2c20f1a7...)

We did not find which records differ, because release-1's databases were not kept on
this machine. Every figure that sign-off records for revision B is the same as in
release-1, to the last digit in ``runs/signoff.csv``, so the difference does not reach
timing, counts, wire length or area.

Sign-off passed with revision B's own clocks, the lock and the frozen start included::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 201 s
   PASS  power        4 of 4 items passed, 734 s
         pass period/axi_clk: the workload test=workload +period_ns=1.1764 runs axi_clk at
         2.352 ns, and the mode func signs it off at 2.3528 ns
         pass total: 111.7 mW on the run test=workload +period_ns=1.1764, mode func, corner TT
   PASS  ir           2 of 2 items passed, 997 s
         pass drop/VDD: 1.9887 % (at most 3), 13.9 mV at g_port[3].u_buffer.u_sram_high.u_macro
         pass drop/VSS: 1.9191 % (at most 3), 13.4 mV at g_port[2].u_buffer.u_sram_high.u_macro
   PASS  drc          3 of 3 items passed, 1055 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=111.71 period_ns=1.1764 setup_slack_ns=0.020515 hold_slack_ns=0.005073 ... eco_touched_cells=662
   SIGNOFF PASS xbar-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` added one line to ``runs/signoff.csv``, ``xbar-b,power_mw,111.708``, and
left every other line as it was. The own drop check that stood in for ``ir`` gave
1.98% and 1.92% on eco-b4's database, against sign-off's 1.99% and 1.92% here. The own
checks passed and rejected their damaged inputs::

   scan_shift: PASS 8 chains, 2528 shifts, longest chain 1256
   vt_mix: PASS SLVT 6.42% of 63837 cells (4100 SLVT), limit 25%
   port_skew: PASS 1141 port registers, worst skew clk slow -52.6 ps against 58.8 ps

``make signoff`` ended with exit 0 at 18:17, 5 h 16 min after it started.

Release bars
------------

In the same checkout, ``signoff run signoff/xbar.toml -D rev=a --release`` (4 threads,
beside revision B's rounds) and ``signoff run signoff/xbar-b.toml --release`` (8 threads)
compared the figures with ``runs/signoff.csv``::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xbar-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xbar-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures against the README
--------------------------

Every figure of the README's two tables that sign-off or the own checks give was
compared with this run. All are equal, for revision A because its databases are
identical, and for revision B because sign-off's figures are: setup +20.5 ps at SS,
+314.6 at TT, +439.4 at FF, hold +26.8, +16.2 and +5.1 ps,
662 instances touched (77 added, 585 resized or Vt-swapped), 1,771 nets with changed
wires, 0 routing violations, 32,268 DRC markers in the 18 rules that stock blocks break
too and none judged, LVS clean, port-register skew 52.5 ps against 58.8, clock-pin slew
32.3 ps at TT, SLVT 6.42%, power 111.7 mW. Two rows are new: revision B's static drop,
1.99% VDD and 1.92% VSS by sign-off, where the README had the own check's 1.98% and
1.92%, and its sign-off verdict.

Hand-off views
--------------

``make views`` ran for both revisions in the project's checkout at commit 5063993, whose
view scripts are those of 7cd313d with the read-back added, on copies of this run's final
databases and sign-off folders. Sign-off's SPEF was copied, since its report names each
database. Sizes in bytes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - Revision A
     - Revision B
   * - ``xbar.gds``
     - 86,919,634
     - 86,968,074
   * - ``xbar.lef``
     - 186,323
     - 186,323
   * - ``xbar_SS.lib``, ``xbar_TT.lib``, ``xbar_FF.lib``
     - 980,678, 978,857, 977,857
     - 980,680, 978,867, 977,883
   * - ``xbar.v``, ``xbar_pg.v``
     - 8,098,871, 16,346,122
     - 8,107,310, 16,356,812
   * - ``xbar_SS.spef``, ``xbar_TT.spef``, ``xbar_FF.spef`` (one file three times)
     - 100,763,654
     - 100,854,263
   * - ``xbar_func.sdc``, ``xbar_shift.sdc``
     - 548,652, 530,585
     - 546,492, 534,905

The read-back passed on both. Revision B's lines::

   gds: 176 cells, 2 empty macro cells, top xbar 152.712 x 212.220 um
   lef: class BLOCK, 152.712 x 212.22 um, 13 obstructions
   liberty_SS: 1789 timing arc sets
   netlist_SS_func: 63849 instances
   netlist_SS_func: 917 drivers without parasitics, each without load
   netlist_SS_func: setup slack 20.5 ps, hold slack 26.8 ps
   netlist_TT_func: setup slack 314.6 ps, hold slack 16.2 ps
   netlist_FF_func: setup slack 439.2 ps, hold slack 5.1 ps
   netlist_SS_shift: setup slack 5569.9 ps, hold slack 38.9 ps
   views_read: ports 1197 in the LEF, the three Liberty views and the netlist
   views_read: PASS build/views/b

Revision A's were the same but for 178 GDS cells, 63,772 netlist instances and its own
slack (+16.8/+27.7 ps at SS, +315.4/+16.8 at TT, +462.1/+7.2 at FF). ``make
views-read-bad`` on revision A's views failed as it must::

   views_read: FAIL liberty_SS exited with 1: Error: 1866 build/views_work/a/bad/xbar_SS.lib line 17870, unterminated string constant
   views-read-bad: PASS the read-back rejects a truncated Liberty view

The first read-back of revision A failed on three things that it then learnt: the
Liberty session counted bus objects and the supply pins as ports (1,226 against 1,197),
and the netlist sessions printed the generated-clock warning of ``axi_clk`` and, in
shift mode, 12,316 unconstrained endpoints. The first two were a counting error and an
expected message. The third is a limit of the shift view in OpenSTA, which the
integration notes describe (section Views) with the constraint that removes it.

The arcs of the Liberty views hold the block's clock tree but not its derates: at SS,
``clk`` to ``tx0_flit[0]`` is 390.2 ps in the view and in the netlist without derates,
and 409.7 ps with the 5% OCV of ``xbar_func.sdc``. The setup of ``rx0_flit[0]`` is
-100.4 ps in the view and -76.2 ps with the derates. These came from OpenSTA sessions
on the views (the model in a one-instance wrapper, and the netlist with the SPEF and
``build/views_work/a/xbar_func_model.sdc``, with and without ``unset_timing_derate``),
which are not part of the project.

Not run
-------

The own checks were not run on the databases of rounds b1 and b2, and sign-off judged
only the final one. The netlist with supplies was not read back.
