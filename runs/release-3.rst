release-3: shift constraints that time every register, both revisions signed off again
========================================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit b20de75 beside the locked
limits, with an empty build folder and its own HOME, on a machine with 15 cores. Since
release-2 the shift constraints, the bench, the view read-back's list of explained
messages and documents changed. No input of a flow stage changed (``SYNTH_INPUTS`` and
``ECO_B_INPUTS`` name the functional constraints only), so the databases were expected
to repeat and only sign-off to judge afresh. The run took 4 h 35 min (20:07 to 00:43).

Shift constraints
-----------------

The read-back of release-2's views found 12,316 unconstrained endpoints in every shift
session, while sign-off's shift results for the same databases timed them (its
``constrained`` item passed, and shift hold equalled functional hold at every corner).
Both kinds of session read the same constraints, the case analysis of ``scan_en`` to 1 in
sign-off's ``effective.sdc`` included, and both time 39,730 endpoints when they time them
all. The difference is in the Liberty files. Sign-off reads its own copy of each
sequential Liberty (its ``liberty`` folder), in which one line per clock gate cell is
removed, the condition of the gate's CLK to GCLK fall arc::

   10452c10452
   <         when : "(ENA) + (!ENA * SE)";
   ---
   >

The platform's ICGx1 has three timing groups from CLK to GCLK, a fall arc under
``(ENA) + (!ENA * SE)``, a fall arc under ``!ENA * !SE`` and an unconditional arc with
rise and fall. OpenSTA treats the unconditional one as the default of the conditional
arcs and disables it once a condition is true under the case analysis. With SE = 1 the
first condition is true whatever ENA is, so the only arc that carries the rising edge of
GCLK is gone. We ran the two kinds of session on revision A's release-2 database at SS
with the old constraints, reading the database as sign-off does and the netlist view as
a chip does, with the platform's sequential Liberty and with sign-off's copy:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Session, old constraints
     - ICG arcs disabled
     - Unconstrained endpoints
     - Setup, hold (ps)
   * - database, platform Liberty
     - 952
     - 12,316
     - +5,569.9, +38.8
   * - netlist view, platform Liberty
     - 952
     - 12,316
     - +5,569.9, +38.8
   * - database, sign-off's copy
     - 476 (``!ENA*!SE`` only)
     - 0
     - +5,428.4, +27.7
   * - netlist view, sign-off's copy
     - 476
     - 0
     - +5,436.7, +27.7

``report_disabled_edges`` with the platform's file gives, for each gate::

   g_port[0].u_buffer.u_free_gate.u_icg CLK GCLK constant SE=1
   g_port[0].u_buffer.u_free_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1

and with sign-off's copy only the second line. The netlist sessions read the view's
``xbar_shift.sdc``, which the timer wrote, and the database sessions the project's own
file, which moves the worst setup by 8.3 ps with sign-off's copy and nothing else. The
Liberty file makes the difference.

The shift constraints now put the case analysis on the SE pins of the 8,866 scan flops,
found by their cell, and leave ``scan_en`` free. The clock gates see ``scan_en`` as data
on their SE pins, so no condition of their arcs is constant, and the path from
``scan_en`` to each gate is timed as well (476 more endpoints, 40,206 in all). The same
sessions with the new constraints give 0 disabled gate arcs and no unconstrained
endpoint with either Liberty, and +5,338.7 ps of setup and +27.7 ps of hold at SS on both
the database and the netlist view. The unconstrained-endpoint line is gone from
``flow/views_read_known.tsv``, so such an endpoint now fails the read-back, and the CI
flow check no longer leaves registers behind gates to sign-off in shift mode.

Shift slack from sign-off, with the new constraints, setup from ``scan_en`` to a clock
gate and hold on a scan link:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Shift mode (ps)
     - SS
     - TT
     - FF
   * - Revision A setup
     - +5,338.7
     - +5,456.2
     - +5,519.6
   * - Revision A hold
     - +27.7
     - +16.8
     - +7.2
   * - Revision B setup
     - +5,338.2
     - +5,456.0
     - +5,519.1
   * - Revision B hold
     - +26.8
     - +16.2
     - +5.1

Before the change shift setup was +5,428.4 ps at SS, on a port path, because the gates'
SE pins were constant. Hold equals the functional mode's at every corner, because the
worst hold paths are timed in both modes, a scan link at SS and TT and an SRAM data input
at FF. No shift check fails, so nothing was repaired, and the databases stayed as they
were.

Of the 8,870 registers, 7,740 are clocked through one of the 476 clock gates
(``scripts/gated_hold.py``, which follows each gate's output through buffers and inverters
in the netlist view and reads sign-off's slack tables). The worst hold among them is a
scan link between the input registers of ports 0 and 1, which sit behind different gates::

   $ python3 scripts/gated_hold.py build/views/a/xbar.v build/signoff/xbar-a/timing/shift/{SS,TT,FF}/sta.tsv
   gated_hold: 7740 registers behind 476 clock gates
   .../SS/sta.tsv: scan link between gates: +27.7 ps at g_port[1].u_rx.in_flit_q[2]$_DFF_P_/SI
                   from g_port[0].u_rx.in_flit_q[125]$_DFF_P_/QN
   .../TT/sta.tsv: scan link between gates: +16.8 ps at the same pin
   .../FF/sta.tsv: scan link between gates: +8.5 ps at the same pin

Revision B gives the same scan link at +27.7, +16.7 and +8.5 ps. Its worst shift hold
at SS, +26.8 ps, is the port input ``tx2_credit_valid``, whose register has no gate.

STATUS in the start window
--------------------------

``start_races`` now reads STATUS in every cycle of ten window failures, on port 0 and
port 2, by repeating each case with the read one cycle later. Every case reads UP for at
most two cycles and then FAILED with its cause. The interface document had said that
nothing is granted to the port in those cycles, and a monitor on the RTL outside the bench
showed the waiting flit granted in the second UP cycle of a two-cycle window, so the
document was corrected. The flit is dropped by the failed transmit half, and the bench
checks that. The bench record (section bench-status) has the details. In this run the
bench passed in sign-off on the RTL and on both netlists of both revisions.

Revision A
----------

Synthesis to GDS took 2 h 37 min (20:07 to 22:44), of which detailed routing took 1 h 33
min (peak 24.2 GiB). Every database was identical to those of clean-a2, release-1 and
release-2::

   c613df27663462dc1d48391a5f050d26b0fb8175  3_place.odb
   8795cff4443bc2fef7c75af27753ba39c19fc507  4_cts.odb
   d7c0ed9696635ccea97ec968448399b22c3e5bc0  5_1_grt.odb
   669afe7c55e77b6b0234359a74a8f601c98c3045  5_2_route.odb
   9074d0c959a9278b20edd329af4201ea3841f680  5_route.odb (after the repair stage)
   266a8efb9fe9d467e0545fe6d261305e0670be25  6_final.odb

Sign-off passed with the lock compared, in 17 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 601 s
   PASS  constrained  19 of 19 items passed, 605 s
   PASS  gatesim      24 of 24 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 1006 s
   figures: ... power_mw=109.45 period_ns=1.2195 setup_slack_ns=0.016814 hold_slack_ns=0.007213 timed_endpoints=40206 ...
   SIGNOFF PASS xbar-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` changed one line of ``runs/signoff.csv``, ``timed_endpoints`` from 39,730 to
40,206, the 476 clock gates' SE pins that shift mode now times. The own checks passed and
rejected their damaged inputs::

   scan_shift: PASS 8 chains, 2528 shifts, longest chain 1256
   vt_mix: PASS SLVT 5.59% of 63760 cells (3566 SLVT), limit 25%
   utilization: PASS 48.18% (cells 7374.4 + macros 7490.6 um2 over core 30850.7 um2)
   port_skew: PASS 1141 port registers, worst skew clk slow -52.0 ps against 61.0 ps
   four_state_sim: PASS

Revision B
----------

Revision B's rounds started at 23:08 and took 22.2, 21.2 and 19.5 minutes, with revision
A's release bars and views running beside them at low priority, and the final stage and
GDS 5 more. Every round's database was identical to release-2's, so from round b2 on both
differ in bytes from those of eco-b4 and release-1, as release-2 found::

   f616a1b6ad309fd10de4e83f3fa3490bff7ff0cf  6_eco_b1.odb (as eco-b4, release-1, release-2)
   b23091a26337a06e888f87cdd49accda61a561e4  6_eco_b2.odb (as release-2)
   2185be8117e3f20f5808cf3b3e5ae13782a6ee17  6_eco_b3.odb, 6_final.odb (as release-2)

Each round touched the same instances and rerouted the same nets as before (490 and 123,
166 and 134, 36 and 10), and the last ended at +20.5 ps at SS by its own extraction.
Sign-off passed with revision B's own clocks, the lock and the frozen start included::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 178 s
   PASS  bench        16 of 16 items passed, 445 s
   PASS  power        4 of 4 items passed, 828 s
   PASS  constrained  19 of 19 items passed, 886 s
   PASS  gatesim      24 of 24 items passed, 1001 s
   PASS  ir           2 of 2 items passed, 1025 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=111.71 period_ns=1.1764 setup_slack_ns=0.020515 hold_slack_ns=0.005073 timed_endpoints=40206 ... eco_touched_cells=662
   SIGNOFF PASS xbar-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` changed ``timed_endpoints`` from 39,730 to 40,206, as for revision A. The own
checks passed and rejected their damaged inputs::

   scan_shift: PASS 8 chains, 2528 shifts, longest chain 1256
   vt_mix: PASS SLVT 6.42% of 63837 cells (4100 SLVT), limit 25%
   port_skew: PASS 1141 port registers, worst skew clk slow -52.6 ps against 58.8 ps

``make signoff`` ended with exit 0 at 00:43.

Release bars
------------

In the same checkout, ``signoff run signoff/xbar.toml -D rev=a --release`` (4 threads,
beside revision B's rounds) and ``signoff run signoff/xbar-b.toml --release`` (8 threads)
compared the figures with ``runs/signoff.csv`` as ``--record`` had left it::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xbar-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xbar-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off views
--------------

``make views`` and ``make views-read-bad`` ran for both revisions in the release checkout
on this run's final databases, with sign-off's SPEF. Sizes in bytes (release-2 differs
only in the SDC files):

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
   * - ``xbar_SS.spef`` (and the same for TT and FF)
     - 100,763,654
     - 100,854,265
   * - ``xbar_func.sdc``, ``xbar_shift.sdc``
     - 548,652, 1,307,620
     - 546,492, 1,305,460

The read-back passed on both, and no session printed anything about unconstrained
endpoints, which the list of explained messages no longer allows::

   netlist_SS_shift: setup slack 5338.7 ps, hold slack 27.7 ps      (A)
   netlist_FF_shift: setup slack 5519.9 ps, hold slack 7.2 ps       (A)
   netlist_SS_shift: setup slack 5338.2 ps, hold slack 26.8 ps      (B)
   netlist_FF_shift: setup slack 5518.8 ps, hold slack 5.1 ps       (B)
   views_read: ports 1197 in the LEF, the three Liberty views and the netlist
   views_read: PASS build/views/a
   views_read: PASS build/views/b

Every shift session equals sign-off's shift slack to within 0.5 ps, and the functional
sessions are as in release-2. With the slow Liberty view cut in half the read-back failed
as it must, on both revisions::

   views_read: FAIL liberty_SS exited with 1: Error: 1866 build/views_work/a/bad/xbar_SS.lib
               line 17870, unterminated string constant
   views-read-bad: PASS the read-back rejects a truncated Liberty view

CI
--

``.ci/run`` in fresh clones with an empty HOME and 4 threads, while this run shared the
machine, passed at commit b20de75 in 22.6 minutes and at f7126be, which also drops the CI
flow check's exemption for registers behind clock gates, in 22.3 minutes. This run was
first started at commits 5dfddd7 and 5dfe44c, which gave the STATUS check a thirteenth
bench run, and stopped in synthesis when CI at 5dfe44c showed sign-off's design check
refusing it (``fail bench/runs: 13 runs (at most 12)``). The check was moved into
``start_races``, and the run started again at b20de75.

Figures against the README
--------------------------

Every figure of the README's tables that sign-off or the own checks give was compared
with this run. All are equal to release-2's, for revision A because its databases are
identical and for revision B because its databases are identical to release-2's too.
Two figures changed with the constraints. Shift setup at SS is +5,338.7 ps on revision A
and +5,338.2 ps on revision B, where it was +5,428.4 ps, and sign-off times 40,206
endpoints, where it timed 39,730. Shift hold is unchanged. The clock tree figures that the
README now gives were measured on release-2's databases, which this run repeated.

Not run
-------

The netlist with supplies (``xbar_pg.v``) was not read back, and no chip-level tool read
the views. The bench's monitor of grants was a scratch run on the RTL only. Why eco-b4
and release-1 gave other bytes than release-2 and release-3 from round b2 on was not
found, since their databases were not kept.
