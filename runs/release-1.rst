release-1: make signoff from a clean checkout, both revisions
==============================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 1e3dca4 beside the locked
limits, with an empty build folder and its own HOME. During revision A's clock tree stage
the clone was moved to commit e07e704, which changed only the pending rows of revision B,
the README, and the own drop check that revision B's part of the Makefile then ran. No
stage's inputs changed. The run rebuilt revision A from the RTL to GDS, signed it off, ran the own
checks, then made revision B by its ECO rounds on A's final database and signed that off.

Revision A
----------

Synthesis to GDS took 2 h 31 min (detailed routing 90 min, 25 GB). Every database was
identical to clean-a2's, from placement to the final one::

   c613df27663462dc1d48391a5f050d26b0fb8175  3_place.odb
   8795cff4443bc2fef7c75af27753ba39c19fc507  4_cts.odb
   d7c0ed9696635ccea97ec968448399b22c3e5bc0  5_1_grt.odb
   669afe7c55e77b6b0234359a74a8f601c98c3045  5_2_route.odb
   9074d0c959a9278b20edd329af4201ea3841f680  5_route.odb (after the repair stage)
   266a8efb9fe9d467e0545fe6d261305e0670be25  6_final.odb

Sign-off passed, now with the lock compared as well::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 201 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  drc          3 of 3 items passed, 955 s
   PASS  mutants      2 of 2 items passed, 1023 s
   SIGNOFF PASS xbar-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal clean-a2's (setup +16.8 ps at SS, hold +7.2 ps at FF, 109.45 mW, drop
1.95% and 1.88%), and ``runs/signoff.csv`` did not change. The own checks passed and
rejected their damaged inputs::

   scan_shift: PASS 8 chains, 2528 shifts, longest chain 1256
   vt_mix: PASS SLVT 5.59% of 63760 cells (3566 SLVT), limit 25%
   utilization: PASS 48.18% (cells 7374.4 + macros 7490.6 um2 over core 30850.7 um2)
   port_skew: PASS 1141 port registers, worst skew clk slow -52.0 ps against 61.0 ps
   four_state_sim: PASS

Revision B
----------

Revision B's rounds started at 04:18 and took 22, 22 and 20 minutes, and the final stage
and GDS about 4 more. Every round's database and the final one were identical to eco-b4's
and to its repeat::

   f616a1b6ad309fd10de4e83f3fa3490bff7ff0cf  6_eco_b1.odb
   f942eb2ecd8c0b4d2215fcbd15e2cf5692751050  6_eco_b2.odb
   2c20f1a7347222ab415b9551a36ad2686333349d  6_eco_b3.odb, 6_final.odb

Sign-off ended open on the two rows that start with ``tool:``, and every other check
passed, the lock and the frozen start among them::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        48 of 48 items passed, 144 s
   PASS  frozen       11 of 11 items passed, 186 s
   OPEN  ir           0 of 1 items passed, 503 s
   OPEN  power        3 of 4 items passed, 503 s
         fail period/axi_clk: the workload test=workload +period_ns=1.1764 runs axi_clk at
         2.352 ns, and the mode func signs it off at 2.439 ns
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN xbar-b (not signed off): 27 passed; open: power, ir; not applicable:
   antenna, rebuilt, levels, faults, record

Its figures equal eco-b4's: setup +20.5 ps at SS, hold +5.1 ps at FF, 662 instances
touched (77 added, 585 resized or Vt-swapped) against 2,550, 1,771 nets with changed
wires, and 111.7 mW from the power check, whose period item alone failed.

The own checks passed and rejected their damaged inputs, the drop check standing in for
sign-off's ``ir``::

   scan_shift: PASS 8 chains, 2528 shifts, longest chain 1256
   vt_mix: PASS SLVT 6.42% of 63837 cells (4100 SLVT), limit 25%
   port_skew: PASS 1141 port registers, worst skew clk slow -52.6 ps against 58.8 ps
   ir_drop: PASS VDD 1.98%, VSS 1.92% at 111.7 mW
   check-ir-bad: PASS ir_drop rejects twice the instance powers (ir_drop: FAIL VDD 3.21%,
   VSS 3.10% at 175.4 mW)

The whole run took 4 h 31 min, from 01:24 to 05:55 on the machine's clock, and
``runs/signoff.csv`` did not change.

Release bars of revision A
--------------------------

``signoff run signoff/xbar.toml -D rev=a --release`` then ran in the same checkout, with
its own output folder. It also compares the figures with ``runs/signoff.csv``::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xbar-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B's release bars were not run, because two of its checks are open.

Rounds b1 and b2
----------------

Sign-off had judged only the last round's database in eco-b4. To judge the first two, we
merged each round's own DEF into a GDS with the flow's ``do-gds`` (variants ``b1`` and
``b2``), and ran ``signoff run signoff/xbar-b.toml -j 4`` in two fresh clones of commit
217f726 whose build folders held that round's database and GDS as revision B's final
ones, with revision A's netlist and final database beside them. The lock is not
compared in those clones. Both rounds are equivalent to the frozen RTL, keep the frozen
start, and pass routing, DRC and LVS. Each fails setup at SS on one endpoint, by the
figure that the round's own extraction gave, and power and drop stay open on the tool
rows::

   round b1
   FAIL  slack        47 of 48 items passed
         fail setup/func/SS: -0.001634 ns (at least 0),
         u_allocator.g_input[0].g_vc[5].head_valid_q$_SDFF_PP0_/QN to
         u_allocator.g_input[3].g_vc[4].u_second_gate.u_icg/ENA; 1 of 19282 endpoints miss
   round b2
   FAIL  slack        47 of 48 items passed
         fail setup/func/SS: -0.006256 ns (at least 0),
         g_port[2].u_tx.link_failed$_SDFF_PP0_/QN to
         u_allocator.g_output[1].g_vc[6].count_q[6]$_DFF_P_/D; 1 of 19282 endpoints miss

The ``record`` check fails as well, because ``runs/signoff.csv`` holds the final round's
figures (662 touched instances, +20.5 ps). Sign-off counts 490 touched instances after
round b1 and 639 after round b2, against the start::

   round b1: SIGNOFF FAIL xbar-b (not signed off): 25 passed; failed: slack, record;
   open: power, ir; not applicable: lock, antenna, rebuilt, levels, faults
   round b2: SIGNOFF FAIL xbar-b (not signed off): 25 passed; failed: slack, record;
   open: power, ir; not applicable: lock, antenna, rebuilt, levels, faults

Final figures
-------------

Slack from sign-off's extraction with 5% OCV, in ps (setup / hold). Shift hold equals
func hold at each corner.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Revision A (1,219.5 ps)
     - Revision B (1,176.4 ps)
   * - func SS
     - +16.8 / +27.7
     - +20.5 / +26.8
   * - func TT
     - +315.4 / +16.8
     - +314.6 / +16.2
   * - func FF
     - +461.8 / +7.2
     - +439.4 / +5.1
   * - shift SS, TT, FF setup
     - +5,428, +5,600, +5,687
     - +5,428, +5,600, +5,687
   * - DRC, LVS
     - 0 judged markers, clean
     - 0 judged markers, clean
   * - Static drop VDD / VSS
     - 1.95% / 1.88% (sign-off)
     - 1.98% / 1.92% (own check)
   * - SLVT share
     - 5.59% of 63,760 cells
     - 6.42% of 63,837 cells
   * - Touched by the ECO rounds
     - \-
     - 662 of 2,550 (b1 490, b2 166, b3 36 by the rounds' own lists)

Not run
-------

The own checks on the databases of rounds b1 and b2 were not run. The hand-off views
(``make views``) were not built again from this run. Revision A's final database is the
one that the views of clean-a2 came from, and revision B's the one of eco-b4's views,
with the same SHA-1.

Later finding
-------------

The reason given for the two ``tool:`` rows was wrong, and the command was not at fault.
Sign-off's power check holds a clock other than the first to the period that the design
description gives it, and ``signoff/xbar-b.toml`` named the same design description as
revision A, with ``clk`` at 1.2195 ns and ``axi_clk`` at 2.439 ns. Revision B now has a
design description of its own with its clocks (commit 7cd313d), its configuration
includes the locked limits of revision B, and the rows and the own drop check that
stood in for ``ir`` are gone. Run release-2 signs revision B off with them.
