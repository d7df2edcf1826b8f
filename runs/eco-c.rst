eco-c: revision C's rounds on revision B's database
===================================================

Revision C's rounds ran in the main checkout at 8 threads, with ``make XBAR_REV=c
eco-round1`` and its successors on revision B's final database of run b-area-1. The
round script (``flow/eco_round.tcl``) is B's, with C's settings from the Makefile: 15 ps
long-wire threshold, scan-link buffers, hold repaired below +2 ps to a 4 ps margin, and
every endpoint's slack written before and after routing. Each round was judged by
``make XBAR_REV=c signoff-round-N`` (sign-off's ``slack`` and ``equiv`` on the round's
database, in its own output folder).

The start extraction (``flow/eco_start_extract.tcl``) of B's database gives the same
capacitance and resistance as sign-off's SPEF for each of its 54,335 nets (largest
difference 0), so each round starts from sign-off's timing::

   Before round c1
   slow corner: worst setup slack -18.4 ps, TNS -1038.3 ps, worst hold slack 9.7 ps
   fast corner: worst setup slack 236.7 ps, TNS 0.0 ps, worst hold slack 2.4 ps
   Setup endpoints failing at the slow corner: 139
   Instances of the start revision without fill, tap and decap cells: 52969, limit 2118, touched in earlier rounds: 0

eco-c1, first try: changed nets estimated without wire
-------------------------------------------------------

At commit b0222e7 with the fixes that the first two starts needed (a variable that the
scan-link step overwrote, and names with brackets), the round ran its steps as planned::

   Vt swaps: 500, SLVT now 7.80% of 52957 standard cells
   slow corner: worst setup slack -16.6 ps, TNS -178.0 ps, worst hold slack 9.7 ps
   Long-wire buffers: 14
   Scan link buffers: 3
   After the long-wire buffers
   slow corner: worst setup slack -15.9 ps, TNS -108.8 ps, worst hold slack 9.7 ps
   fast corner: worst setup slack 236.7 ps, TNS 0.0 ps, worst hold slack -10.6 ps
   After sizing and buffering, pass 2
   slow corner: worst setup slack 20.8 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   After hold repair
   slow corner: worst setup slack 20.0 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   fast corner: worst setup slack 236.7 ps, TNS 0.0 ps, worst hold slack 4.2 ps
   Added cells: 127
   Swapped cells: 602
   Resized cells: 37
   Instances touched in all rounds so far: 766 of 2118 allowed
   Nets to reroute: 320

Three of the five scan links over 5 um that the preview listed got a buffer (those of
``oldest_q[0]`` of transmit port 1, ``last_grant_q[1]`` of input 1 and ``next_seq_q[1]``
of transmit port 2). The scan step comes after the Vt swaps, and by then the paths from
``link_state[2]`` of port 0 were no longer below +50 ps: the replay gate's enable that
the preview's path 2 reached from it, a path with 10 LVT cells, ended the round at
+62.7 ps. Why ``append_kind[1]`` of port 1 got no buffer was not checked. The router
needed five passes
(5,944 violations after the first, as in B's rounds around swapped cells) and ended
with none. Extraction of the routed round, and sign-off on its database, then gave::

   After round c1
   slow corner: worst setup slack -18.8 ps, TNS -68.7 ps, worst hold slack 9.5 ps
   fast corner: worst setup slack 236.6 ps, TNS 0.0 ps, worst hold slack 4.1 ps
   figures: period_ns=1.1363 setup_slack_ns=-0.018756 hold_slack_ns=0.004086
   PASS  equiv        6 of 6 items passed, 141 s

The estimate of +20.0 ps came out at -18.8 ps. ``make XBAR_REV=c eco-error`` split the
error (estimate less extraction, ps) by endpoint::

   setup: 29208 endpoints; worst extracted -18.8 ps at u_allocator.g_input[3].g_vc[5].second_valid_q$_SDFF_PP0_/D (estimate 22.3)
                                         count   mean    sd    p99    max
     extracted below 100 ps                943   14.2  12.5   41.2   44.7
         in the fanout of a change         733   18.2  11.3   41.2   44.7
         outside it                        210    0.1   1.1    1.9    1.9
   hold: extracted below 100 ps          17844   -0.0   0.8    0.6   10.1

Endpoints that no change reaches were timed right, so the error sat in the changed nets.
On the worst path, the net from ``place5679`` (BUFx6f) to its three loads 38 to 57 um
away had 13.9 fF extracted and 2.2 fF in the round's estimate, which is its pin loads
alone. ``report_net`` in a session with the round's settings shows it::

   --- after round-style estimate
   Net net5676
    Pin capacitance: 1.62-2.24
    Wire capacitance: 0.00
   --- after estimate_parasitics -placement
   Net net5676
    Wire capacitance: 9.88

The per-net estimate (``est::estimate_parasitic_net`` after ``est::set_parasitics_src
placement``) gives a net no wire until the whole block has been estimated once. Revision
B's rounds have always estimated their changed nets that way, which is the cause of
their optimism that the README lists (round b1 estimated +20.5 ps where sign-off gave
+13.8 ps); B changed fewer and shorter nets, so it met its clock anyway. With the
estimate repaired, the same steps would have seen the miss before routing.

Fix: in revision C's rounds the block is estimated once from placement and the
extraction of both corners is read back over it, before the changed nets are estimated
(``ECO_ESTIMATE_WIRES``). B's setting leaves its rounds as released. Round c1 runs again
from B's database with it.

eco-c1, second try: wires estimated, long-wire buffers
------------------------------------------------------

With the block estimated once (commit a89b202), the estimate showed what the long-wire
buffers cost, and repair then needed two passes::

   After the Vt swaps
   slow corner: worst setup slack -16.6 ps, TNS -178.0 ps, worst hold slack 9.7 ps
   Long-wire buffers: 14
   Scan link buffers: 3
   After the long-wire buffers
   slow corner: worst setup slack -41.1 ps, TNS -1231.0 ps, worst hold slack 9.7 ps
   fast corner: worst setup slack 236.7 ps, TNS 0.0 ps, worst hold slack -10.6 ps
   After sizing and buffering, pass 1
   slow corner: worst setup slack 6.7 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   After sizing and buffering, pass 2
   slow corner: worst setup slack 20.3 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   After hold repair
   slow corner: worst setup slack 20.0 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   fast corner: worst setup slack 236.7 ps, TNS 0.0 ps, worst hold slack 4.2 ps
   Round c1: 27.8 min, instances touched 696, nets rerouted 317
   After round c1
   slow corner: worst setup slack -19.3 ps, TNS -44.5 ps, worst hold slack 9.7 ps
   fast corner: worst setup slack 236.7 ps, TNS 0.0 ps, worst hold slack 4.1 ps

Sign-off gave the same (``setup_slack_ns=-0.019304 hold_slack_ns=0.004128``, ``equiv``
6 of 6). Six endpoints failed, all in input 3's VC state (``second_valid_q``,
``third_valid_q`` and one second gate's enable). The error was smaller but still large
where the round had changed something::

                                         count   mean    sd    p99    max
     extracted below 100 ps                926    9.6  12.5   49.9   51.1
         in the fanout of a change         714   12.3  13.1   50.4   51.1
         outside it                        212    0.7   1.3    4.5    5.6

In a fresh session on the round's database, with each rerouted net estimated the same
way, the wire capacitance of every changed net on the worst path came within 10% of
extraction (net7132 11.32 against 11.93 fF, net5676 9.88 against 11.59 fF), and that
estimate put the worst endpoint at -14.1 ps, against the round's +20.3 ps and
extraction's -19.3 ps. The round's own timing had not followed its changed nets after
they were legalized. Two long-wire buffers lay on that path: the wire from the driver
stays, now to the buffer (29.1 ps to ``eco_c1_far_12``'s input, with a 99.7 ps slew),
and the buffer adds its own delay.

Round c2 started from this database on its extraction. Its 56 Vt swaps took setup from
-19.3 to -12.0 ps (TNS -14.5 ps), and its five long-wire buffers then took the estimate
to -26.8 ps (TNS -183.6 ps). It was stopped during repair, because the script was to
change for the third try.

Fix: after each legalization, C's rounds estimate again every net of a cell that was
added, resized or moved, and repair runs again (up to four passes) while that estimate is
below the margin. The long-wire step is left out of C (threshold 0), since with wires in
the estimate it cost 24.5 and 14.8 ps in the two rounds where it ran. All three rounds
run again from B's database.

eco-c1 and c2, third try: changed nets estimated again after legalization
------------------------------------------------------------------------

With the nets of every added, resized or moved cell estimated again after each
legalization, and no long-wire buffers, round c1 reached the same estimate with fewer
changes::

   Vt swaps: 500, SLVT now 7.80% of 52957 standard cells
   After the Vt swaps
   slow corner: worst setup slack -16.6 ps, TNS -178.0 ps, worst hold slack 9.7 ps
   Scan link buffers: 3
   Nets estimated again after legalization: 738
   After sizing and buffering, pass 1
   slow corner: worst setup slack 10.9 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   Nets estimated again after legalization: 789
   After sizing and buffering, pass 2
   slow corner: worst setup slack 20.6 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   After hold repair
   slow corner: worst setup slack 20.0 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   fast corner: worst setup slack 236.7 ps, TNS 0.0 ps, worst hold slack 4.2 ps
   Round c1: 29.6 min, instances touched 657, nets rerouted 249
   After round c1
   slow corner: worst setup slack -7.6 ps, TNS -19.9 ps, worst hold slack 9.5 ps
   fast corner: worst setup slack 236.5 ps, TNS 0.0 ps, worst hold slack 4.1 ps

Sign-off on the round's database gave ``setup_slack_ns=-0.0076 hold_slack_ns=0.00412``
and passed ``equiv``. The error shrank little::

                                         count   mean    sd    p99    max
     extracted below 100 ps                931   11.6  11.6   47.4   49.6
         in the fanout of a change         723   14.8  11.3   48.0   49.6
         outside it                        208    0.4    0.7    2.8    3.8

A fresh session on the round's database, with the extraction read and the rerouted nets
estimated, put the worst endpoint (``g_output[0].shared_use_q[2]``) at -3.1 ps and the
block at -5.1 ps, against the round's +20.6 ps and extraction's -7.6 ps. What still
differed is that repair's own Vt swaps (53 and 62 in its two passes) had their nets
estimated from placement in the round, while their wires stay as routed and a fresh
session keeps their extraction.

Round c2 started at -7.6 ps on the extraction and swapped 36 more cells. Its repair then
met two nets whose routed wires the global router could not read back as trees
(RSZ-0074), left them out as B's rounds do, and stopped when repair tried to connect a
pin to one of them::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net _14531_
   Error: eco_round.tcl, 523 Setup repair failed: ODB-0373

Fix: after each legalization every net is read back from the extraction, and only the
nets of added, resized or moved cells are estimated again. All three rounds run again
from B's database (fourth try).

eco-c1, fourth try: extraction read back after each legalization
----------------------------------------------------------------

With every net read back from the extraction after each legalization and only the
changed cells' nets estimated, the round's timing showed its first pass 9.0 ps short
(the third try's had shown +10.9 ps), and repair ran two more passes::

   After the Vt swaps
   slow corner: worst setup slack -16.6 ps, TNS -178.0 ps, worst hold slack 9.7 ps
   Scan link buffers: 3
   After sizing and buffering, pass 1
   slow corner: worst setup slack -9.0 ps, TNS -23.1 ps, worst hold slack 9.7 ps
   After sizing and buffering, pass 2
   slow corner: worst setup slack 13.7 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   After sizing and buffering, pass 3
   slow corner: worst setup slack 20.5 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   [INFO RSZ-0032] Inserted 6 hold buffers.
   After hold repair
   slow corner: worst setup slack 20.0 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   fast corner: worst setup slack 236.7 ps, TNS 0.0 ps, worst hold slack 4.2 ps
   Added cells: 101
   Swapped cells: 543
   Resized cells: 52
   Instances touched in all rounds so far: 696 of 2118 allowed
   Round c1: 30.6 min, instances touched 696, nets rerouted 329
   After round c1
   slow corner: worst setup slack 3.5 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   fast corner: worst setup slack 236.7 ps, TNS 0.0 ps, worst hold slack 4.2 ps

The three scan-link buffers went on ``oldest_q[0]`` of transmit port 1,
``last_grant_q[1]`` of input 1 and ``next_seq_q[1]`` of transmit port 2. The error of
the estimate, by endpoint (estimate less extraction, ps)::

                                         count   mean    sd    p99    max
     extracted below 100 ps                941    9.9    8.0   23.2   27.3
         in the fanout of a change         730   12.1    7.2   23.3   27.3
         outside it                        211    2.1    5.6   22.3   23.2
     hold, extracted below 100 ps        17850    0.0    0.6    0.7   25.8

.. list-table:: Error of the estimate at SS on endpoints below +100 ps extracted (ps: mean / 99th percentile / max)
   :header-rows: 1

   * - Estimate
     - Endpoints
     - Error
   * - flow's global route estimate on B's database at C's clock (setup-corr at C's clock)
     - 1,094
     - -19.0 / +4.2 / +13.4
   * - round c1, changed nets without wire (first try), fanout of a change
     - 733
     - +18.2 / +41.2 / +44.7
   * - round c1, block estimated once (second try), fanout of a change
     - 714
     - +12.3 / +50.4 / +51.1
   * - round c1, nets estimated again after legalization (third try), fanout of a change
     - 723
     - +14.8 / +48.0 / +49.6
   * - round c1, extraction read back after legalization (fourth try), fanout of a change
     - 730
     - +12.1 / +23.3 / +27.3

The worst error halved, and the 20 ps aim now left +3.5 ps after routing. The mean error
of +12 ps that remains on changed paths was not traced further: the changed nets'
capacitance came within 10% of extraction in the second try's check, so the rest lies in
their resistance, in detours of the detailed router around swapped cells, or in repair's
estimate of the nets it buffers.

Sign-off on round c1's database (``make XBAR_REV=c signoff-round-1``) gave::

   PASS  equiv        6 of 6 items passed, 170 s
   PASS  slack        48 of 48 items passed, 301 s
   figures: period_ns=1.1363 setup_slack_ns=0.003543 hold_slack_ns=0.004163

Rounds c2 and c3 started with no setup miss and hold at FF above +2 ps, and changed
nothing::

   Round c2: 3.4 min, instances touched 0, nets rerouted 0
   Round c3: 3.4 min, instances touched 0, nets rerouted 0

The trunk stage then found one net that round c1 had routed beside a trunk closer than
the rule, and routed it again beside blockages::

   Shapes of other nets closer to a trunk than its rule: 4
       net6032 beside clknet_leaf_22_clk on M3
   Nets rerouted beside a trunk: 1
   slow corner: worst setup slack 3.5 ps, worst hold slack 9.3 ps
   fast corner: worst setup slack 236.6 ps, worst hold slack 4.2 ps

The whole chain (``make XBAR_REV=c signoff-c`` from B's database: start extraction, three
rounds, trunk stage, final stage and GDS) took about 70 minutes at 8 threads, beside CI at 3 threads.

Sign-off of revision C
----------------------

The first sign-off run of the final database failed only on the pending row that the
first landing had put in for C's setup (``fail pending/*: nothing fails under the
pending row xbar-c:slack: remove the row``), with ``slack`` at 48 of 49. The row was
removed and ``make XBAR_REV=c signoff-c`` ran again on the same database, 8 threads::

   PASS  slack        48 of 48 items passed, 178 s
   PASS  frozen       11 of 11 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  ir           2 of 2 items passed, 1448 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=7678.5 wire_length_um=4.1294e+05 power_mw=110.37 period_ns=1.1363
            setup_slack_ns=0.003543 hold_slack_ns=0.004163 timed_endpoints=40208 eco_touched_cells=696
   SIGNOFF PASS xbar-c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's worst setup path at SS runs from ``g_port[3].u_rx.append_out_vc[0]`` to
``u_allocator.g_input[2].g_vc[6].second_valid_q`` (+3.5 ps), the launching flop clocked
at 388.5 ps and the capturing one at 314.0 ps. The worst hold path at FF is B's, into a VC
buffer macro's write data (+4.2 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Revision B at 850 MHz (b-area-1)
     - Revision C at 880 MHz (eco-c)
   * - Setup slack at SS, TT, FF (ps)
     - +21.7, +315.9, +452.6
     - +3.5, +285.4, +431.0
   * - Hold slack at SS, TT, FF (ps)
     - +10.2, +8.3, +2.4
     - +9.8, +10.0, +4.2
   * - Instances touched, limit
     - 252 of 2,118 (from A)
     - 696 of 2,118 (from B: 101 added, 595 resized or swapped)
   * - ``cell_area_um2`` (at most 8,220)
     - 7,668.6
     - 7,678.5
   * - ``power_mw`` on the workload
     - 108.28
     - 110.37
   * - Static drop VDD, VSS
     - 1.98%, 1.91%
     - 2.02%, 1.95%
   * - Port-register skew at SS, clock-pin slew at TT (ps)
     - 30.6, 53.4
     - 30.8, 53.4
   * - SLVT share (own check)
     - 6.86%
     - 7.87%

The own checks of revision C then passed and rejected their damaged inputs::

   scan_shift: PASS 8 chains, 2234 shifts, longest chain 1109, chain lengths 1108 1108 1108 1109 1108 1108 1108 1109
   vt_mix: PASS SLVT 7.87% of 53058 cells (4175 SLVT), limit 25%
   port_skew: PASS 1141 port registers, worst skew clk slow -30.8 ps against 56.8 ps
   clock_rule_spacing: PASS 185 trunk nets, 0 close pairs (none), 0 trunk nets without the rule
   clock_wires: PASS every clock net's wires are the same, 971 nets

``make XBAR_REV=c views`` built C's hand-off views from this database with sign-off's
parasitics, and read them back (``views_read: PASS build/views/c``); ``make XBAR_REV=c
views-read-bad`` rejected the damaged copy.

The release bars of revision C (``signoff run signoff/xbar-c.toml --release``, 4 threads,
its own output folder, beside CI) then passed on the same database, with the figures
that the sign-off above wrote to ``runs/signoff.csv``::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xbar-c: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision B with the shared round script
---------------------------------------

Revision B's rounds now run from the same file as C's, with B's settings. In a separate
checkout with an empty build folder for B, ``make eco-b`` at 8 threads on a-area-2's
final database repeated b-area-1: round b1 touched 252 instances and rerouted 43 nets,
the trunk stage found nothing, and the final DEF is identical to b-area-1's. The
databases differ only in the router's pin access data (``make odb-compare``: ``only the
pin access data differs``).

Not checked in this record: a clean checkout's rebuild of all three revisions and the
release bars, which release-6 is to do. After the functional constraints gained revision
C's period, the main checkout's stage stamps of A and B were renewed without a rebuild
(the stages run with the flow command replaced by ``true``), since that change leaves
A's and B's databases as they are. B's rebuild above confirms it for B; A was not
rebuilt.
