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
