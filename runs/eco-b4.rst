eco-b4: revision B rounds, fourth try, setup met
================================================

The fourth try of ``make XBAR_REV=b eco-b`` ran on revision A's final database of
clean-a2 (commit be6cb8a, 8 threads), in a checkout of its own that began with a copy
of that database and its extraction. It went through rounds b1 to b3, the final stage
and GDS, and ``make XBAR_REV=b signoff-b`` then ran at commit a0e886d.

Cause
-----

The earlier tries read the worst paths well but repaired them blind. Two probes on
eco-b1's databases showed why:

* Without a parasitics source, repair keeps the extracted parasitics of a net that it
  changes. After a buffer took twelve of a 32-load net's loads, the net still showed
  its old 26.9 fF of wire, and the new net had none. The repair's estimate of a round
  was therefore 25 to 30 ps better than the round's extraction.
* The worst paths all crossed one or two long nets of the allocator's fanout buffers.
  In A's database, ``net6820`` (32 loads) took 49.7 ps to reach ``_48458_/C``, 47.8 um
  away, on 28 of the 35 paths below 30 ps after the Vt swaps, and ``net6838`` took
  50.0 ps to ``_48393_/B``. The slew at the far load (160 ps) also slowed the gate
  behind it by 45 ps. The repair's buffering of these nets failed (RSZ-0075) once it
  tried to read their routed wires as global routes.

Placement estimates of every net, compared with extraction over the 200 worst
endpoints of eco-b1's last round, were optimistic by 15.8 ps on average with the
platform's wire values, and close to even (3.1 ps) with the signal wire resistance
raised by half.

Fix
---

Each round now, after the Vt swaps, gives the far loads of such a net a buffer of their
own. On every path below 20 ps, a stage whose extracted wire delay exceeds 20 ps, on a
net of several loads, moves the loads within 15 um of the far load (and more than
15 um from the driver) behind a BUFx6f (SLVT) at their centre. The changed nets, and
every net that repair changes afterwards, are then estimated from placement with the
signal wire resistance raised by half. Sizing aims at 20 ps instead of 10, and pin
swaps are left out. Round b1 placed four such buffers::

   Net net6820: 49.7 ps of wire to _48458_/C, 12 far loads moved behind eco_b1_far_018912
   Net net6838: 50.0 ps of wire to _48393_/B, 10 far loads moved behind eco_b1_far_118913
   Net net7231: 40.3 ps of wire to _48314_/A, 16 far loads moved behind eco_b1_far_218914
   Net net7552: 27.7 ps of wire to _48817_/A, 18 far loads moved behind eco_b1_far_318915

No round met RSZ-0074 or RSZ-0075.

Rounds
------

Slack is from each round's own extraction of its written wires, in ps. The counts are
those of the rounds' own lists; the running total counts a cell once.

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
     - Nets rerouted
     - SS setup WNS
     - SS TNS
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
     - \-
     - -26.3
     - -434.4
     - +7.2
     - \-
   * - b1
     - 32
     - 20
     - 438
     - 0
     - 0
     - 490
     - 490
     - 123
     - -1.6
     - -1.6
     - +5.0
     - 65.5
   * - b2
     - 37
     - 20
     - 109
     - 0
     - 0
     - 166
     - 644
     - 134
     - -6.3
     - -6.3
     - +5.1
     - 24.5
   * - b3
     - 8
     - 0
     - 28
     - 0
     - 0
     - 36
     - 670
     - 10
     - +20.5
     - 0
     - +5.1
     - 20.1

SS hold stayed at +27.7 ps and FF setup at +224.6 ps. No round needed hold repair.
Sign-off later judged the databases of rounds b1 and b2 as well (release-1, which made
them again bit for bit). It found the same setup misses at SS, -1.6 ps and -6.3 ps on one
endpoint each, and both rounds equivalent to the frozen RTL.
Round b1's time includes about 40 minutes in which it was held while another run's
detailed route had the machine's memory.

Round b2 went backwards. Its repair, which in the later rounds may also size down side
loads, swapped cells back from SLVT to LVT on paths whose estimate showed room
(``_51436_`` OR3x1 and ``_51437_`` AND4x2 among them). One of those paths then failed
at -6.3 ps after extraction. Round b3's Vt swaps put them back, which alone gave
+14.8 ps before its sizing.

The detailed router again began each round with many violations (4,799, 2,468 and 449
after its first pass) and cleared them in five to seven passes.

Sign-off
--------

``signoff run signoff/xbar-b.toml`` on round b3's final database::

   PASS  slack        48 of 48 items passed, 135 s
   PASS  frozen       11 of 11 items passed, 197 s
   PASS  goals        5 of 5 items passed, 0 s
   OPEN  ir           0 of 1 items passed, 621 s
   SIGNOFF OPEN xbar-b (not signed off): 26 passed; open: power, ir; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +20.5
     - +26.8
   * - func TT
     - +314.6
     - +16.2
   * - func FF
     - +439.4
     - +5.1
   * - shift SS, TT, FF
     - +5,428, +5,600, +5,687
     - as func

Sign-off counts 662 touched instances (77 added, 585 resized or Vt-swapped, none moved
or removed) against the limit of 2,550, and 1,771 nets whose wires changed. The rounds
rerouted 267 of them, and the detailed router moved the rest. Routing, DRC (0 judged
markers, 32,268 in the 18 rules that stock blocks break too), LVS, equivalence and the
frozen items passed. Port-register skew was 52.5 ps against 58.8, clock-pin slew
32.3 ps.

Power and static drop stay open under their pending rows. Sign-off holds the workload's
``axi_clk`` to the locked 2.439 ns, although its own figure for the mode's ``axi_clk`` is
2.3528 ns, and no workload can run ``axi_clk`` there while its core clock runs at
revision B's::

   FAIL  period/axi_clk  the workload test=workload +period_ns=1.1764 runs axi_clk at
         2.352 ns, and the mode func signs it off at 2.439 ns
   PASS  total           111.7 mW on the run test=workload +period_ns=1.1764, mode func,
         corner TT

The rows were first written as a limit that misstates the requirements. We now list them
as a fault of the command, because the same check holds ``clk`` to the SDC's period and
its rule lets only slower clocks through. The own drop check, added later (commit
e07e704), ran on this run's final database with sign-off's instance powers::

   power: 159824 instances, 111.7 mW, 95.6 mW of it in macros
   VDD PASS 1.98% (at most 3%), 13.9 mV at g_port\[3\].u_buffer.u_sram_high.u_macro
   VSS PASS 1.92% (at most 3%), 13.4 mV at g_port\[2\].u_buffer.u_sram_high.u_macro
   check-ir-bad: PASS ir_drop rejects twice the instance powers (ir_drop: FAIL VDD 3.21%,
   VSS 3.10% at 175.4 mW)

On clean-a2's database of revision A it gave 1.94% and 1.88%, where sign-off measured
1.95% and 1.88%.

Own checks on the same database all passed, and each rejected its damaged input::

   scan_shift: PASS 8 chains, 2528 shifts, longest chain 1256
   vt_mix: PASS SLVT 6.42% of 63837 cells (4100 SLVT), limit 25%
   port_skew: PASS 1141 port registers, worst skew clk slow -52.6 ps against 58.8 ps

Repeat
------

``make XBAR_REV=b eco-b NUM_CORES=8`` ran again in a fresh clone of commit 868d9ae, from
the same start database and extraction. Rounds b1, b2 and b3 took 23.1, 23.0 and
19.1 minutes, and every round's database and the final database were identical to this
run's::

   f616a1b6ad309fd10de4e83f3fa3490bff7ff0cf  6_eco_b1.odb
   f942eb2ecd8c0b4d2215fcbd15e2cf5692751050  6_eco_b2.odb
   2c20f1a7347222ab415b9551a36ad2686333349d  6_eco_b3.odb, 6_final.odb

The two GDS files have the same size and differ only in the dates of their library and
structure headers (1 BGNLIB and 174 BGNSTR records). Sign-off was not run again on the
repeat.

Not run here: a single ``make signoff`` from a clean checkout that rebuilds revision A
and then makes revision B (run later as release-1). The start database is clean-a2's. The clean run clean-a3
reproduced clean-a2's placed and clock-tree databases bit for bit, and was stopped by
mistake during detailed routing.

The cause of the open power check was found later, and it was not the command. The
design description that ``signoff/xbar-b.toml`` named gave revision B revision A's
clocks, and the power check takes ``axi_clk``'s period from there. Revision B now has a
design description of its own (commit 7cd313d), and run release-2 records its sign-off.
