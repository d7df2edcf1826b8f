rx-check: receive-check repair, all three revisions laid out again
==================================================================

A flit that failed a receive check (VC_RANGE, FRAMING, START, or NOT_UP in the start
window) failed its port, but the receive half went on accepting, forwarding and
crediting flits for three more cycles. It gated acceptance and its credit return only on
its copy of the link state, which shows FAILED four edges after the failing flit was
captured, and the failing flit leaves the expected sequence number unchanged, so a flit
with the same number passed every check in those cycles. ``rx_port`` now keeps a flag,
set by any receive error and cleared when the port leaves WAIT, STARTING and UP, that
gates receiving from the next cycle. The port still becomes FAILED in the third cycle
after the failing flit is on ``rxP_flit``.

The bench gained 24 cases (18 in ``protocol_errors`` on port 1, 6 in ``start_races`` on
port 0), written from the interface document by an engineer who did not write the RTL.
With ``rx_port.sv`` from before the repair all 24 fail::

   behind a failing flit, port 1, VC_RANGE (kind 7), single with sequence 239 at t+1: MISS credit on rx1_credit_valid for VC 1 at t+5
   behind a failing flit, port 1, VC_RANGE (kind 7), single with sequence 239 at t+1: MISS the flit behind the failing one (kind 4) left on tx3 VC 2 at t+7
   behind a failing flit, port 1, START (SEEN = 0 of the partner session), head with sequence 0 at t+3: MISS abort tail on tx3 VC 2 at t+10 for a packet that port 1 never opened
   BENCH FAIL port 1 took, forwarded, acked or credited a flit behind a failing flit in 18 of 18 cases (cycle 8528)
   BENCH FAIL port 0 took, forwarded, acked or credited a flit behind a failing flit in 6 of 6 start window cases (cycle 8760)

With the repair the twelve runs pass (bench 16 of 16). The old RTL also forwarded the
followers at t+2 and t+3 in the start window, where the failing case was first seen only
at t+1. The existing ``protocol_errors`` cases, which inject failures with traffic
flowing, took flits behind the failing one on the old RTL without any check noticing:
the expected number at the first new case was 239 there and 253 with the repair. That
weakness of the older cases was not traced further. While the bench drives port 1's pins
itself (about 60 cycles a case) the partner's own checks on ``tx1`` are paused.

An RTL change means a new layout of revision A and new rounds for B and C. Every run
below is from the main checkout at 7 threads, beside run release-6 at 8 threads, on a
machine with 15 cores.

Revision A
----------

Synthesis to GDS took 1 h 09 min (12:09 to 13:18), 28.6 minutes of it in detailed
routing (peak 11.0 GiB). Synthesis gives 50,064 cells where release 1.5 had 49,843.
The flag adds 4 flops and a few gates; where the rest of the difference comes from was
not traced. Placement, tree and global routing::

   3_5_place_dp   setup +27.4 ps (release 1.4: +39.1)
   4_1_cts        setup -58.5 ps, hold -427.1 ps before repair
   5_1_grt        setup +25.4 ps, hold +0.5 ps after the repair, no overflow
                  Hold buffers: 2332, by cell: HB4xp67 1398 HB2xp67 242 HB1xp67 514 HB3xp67 178
   5_2_route      0 violations

The repair stage on extraction added 5 hold buffers and left the flow's fast-corner
hold at -1.43 ps, on ``scan_en`` to the SE pins of ``u_regs.axi_rdata``, a path that only
the flow's constraints time (sign-off holds ``scan_en`` by case analysis in its
functional mode and times shift at 100 MHz)::

   Before repair
   slow corner: worst setup slack 26.29 ps, worst hold slack 5.36 ps
   fast corner: worst setup slack 324.62 ps, worst hold slack -4.33 ps
   Repair stage: 11.3 min, cells changed 30, nets rerouted 24
   After repair
   slow corner: worst setup slack 26.34 ps, worst hold slack 12.17 ps
   fast corner: worst setup slack 324.00 ps, worst hold slack -1.43 ps

Sign-off passed::

   PASS  slack        48 of 48 items passed, 111 s
   PASS  bench        16 of 16 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 732 s
   figures: bench_flits_per_cycle=4 bench_latency_cycles=6 synth_cells=50064 die_area_um2=32409 core_area_um2=30851 cell_area_um2=7691.2 wire_length_um=4.1215e+05 power_mw=106.11 period_ns=1.2195 setup_slack_ns=0.026336 hold_slack_ns=0.002343 timed_endpoints=40224 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS xbar-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench commit landed while this sign-off ran, after its bench check had compiled, so
its bench, coverage and mutants checks ran on the bench before the 24 cases. They were
run again on the committed bench (below).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, revision A
     - Release 1.4 (release-5, release-6)
     - rx-check
   * - Setup at SS / TT / FF (ps)
     - +10.3 / +317.6 / +476.3
     - +26.3 / +325.2 / +478.7
   * - Hold at SS / TT / FF (ps)
     - +10.8 / +8.3 / +2.4
     - +7.6 / +7.3 / +2.3
   * - Standard-cell area (um2)
     - 7,666.4
     - 7,691.2
   * - Cells placed
     - 52,939
     - 53,150
   * - Power on the workload (mW)
     - 106.16
     - 106.11
   * - Static drop VDD (%)
     - 1.94
     - 1.94
   * - Clock-pin slew at TT (ps)
     - 53.4
     - 50.5
   * - Port-register skew at SS, sign-off (ps)
     - 30.7
     - 46.9 (own check 39.4)
   * - SLVT share
     - 6.42%
     - 7.66%

The own checks passed and rejected their damaged inputs: scan shift through 8 chains in
2,234 shifts, SLVT 7.66% of 53,150 cells, utilization 48.30%, port skew 39.4 ps against
61.0, four-state, 179 trunk nets with the rule and no wire closer.

The bench, design and gate-level checks of A were run again on the committed bench
(``signoff run signoff/xbar.toml -D rev=a --only design,bench,gatesim``) and passed::

   PASS  gatesim      24 of 24 items passed, 165 s
   SIGNOFF PARTIAL xbar-a (not signed off): 3 passed; not run: lock, coverage, mutants, ...

Revision B's sign-off ran the bench, coverage and mutants on the committed bench and the
same RTL (below), with the figures of A's: 28 of 30 mutants and 20 of 20 in control
caught, 99.7% of lines and 99.6% of branches covered. Mutants 17 and 29 survive, on the
discard flag of output VC 7 and the count flag of output VC 5 of port 0, which a socket
output never uses.

Revision B: first try with the old round settings, stopped
-----------------------------------------------------------

B's rounds started with the settings that release 1.5 used for B: the long-wire step on
and changed nets estimated without wire until the block had been estimated once. At
850 MHz A starts at -16.8 ps (TNS -452.7). Round b1 estimated +21.3 ps and extracted at
-13.2 ps, and round b2 at -10.0 ps::

   Round b1: 11.4 min, instances touched 226, nets rerouted 42
   After round b1
   slow corner: worst setup slack -13.2 ps, TNS -41.1 ps, worst hold slack 16.1 ps
   Round b2: 12.0 min, instances touched 129, nets rerouted 38
   After round b2
   slow corner: worst setup slack -10.0 ps, TNS -20.9 ps, worst hold slack 16.1 ps

The worst path after b1 (``g_port[3].u_rx.append_out_vc[2]`` to
``u_allocator.g_input[3].g_vc[2].third_valid_q``) runs through two long-wire buffers that
round b1 added, one of them behind 32.7 ps of wire with 101 ps of slew at its input::

   43.5   11.7  478.9 v eco_b1_far_010614/A (BUFx6f_ASAP7_75t_SL)
  101.0   32.7 1259.2 v eco_b1_far_110615/A (BUFx6f_ASAP7_75t_SL)

These are the two faults that revision C's tries of round c1 had found (run eco-c).
Release 1.5's B kept the old settings so that it stayed as released; with a new A that
reason is gone, so B now runs the rounds with C's settings (one list, ``ECO_SETTINGS``
in the Makefile). The run was stopped in round b3. On the first restart rounds b1 and b2
were kept, because a stage's stamp counted its input files and not the settings that the
Makefile passes. The stamp now counts the rounds' settings too, and the second restart
ran every round again.

Revision B
----------

::

   Before round b1
   slow corner: worst setup slack -16.8 ps, TNS -452.7 ps, worst hold slack 12.2 ps
   Round b1: 12.2 min, instances touched 237, nets rerouted 68
   After round b1
   slow corner: worst setup slack 20.9 ps, TNS 0.0 ps, worst hold slack 16.1 ps
   fast corner: worst setup slack 307.6 ps, TNS 0.0 ps, worst hold slack 4.4 ps
   Round b2: 1.2 min, instances touched 0, nets rerouted 0
   Round b3: 1.2 min, instances touched 0, nets rerouted 0

The round's estimate (+21.3 ps) and the extraction (+20.9 ps) now agree at the worst
endpoint. The trunk stage found no wire too close to a trunk. Sign-off passed::

   figures: bench_flits_per_cycle=4 bench_latency_cycles=6 synth_cells=50064 die_area_um2=32409 core_area_um2=30851 cell_area_um2=7693.7 wire_length_um=4.1221e+05 power_mw=108.23 period_ns=1.1764 setup_slack_ns=0.020874 hold_slack_ns=0.003959 timed_endpoints=40224 exceptions=2 excepted_endpoints=0 eco_touched_cells=237
   SIGNOFF PASS xbar-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, revision B
     - Release 1.5 (release-6)
     - rx-check
   * - Setup at SS / TT / FF (ps)
     - +21.7 / +315.9 / +452.6
     - +20.9 / +304.6 / +454.3
   * - Hold at SS / TT / FF (ps)
     - +10.2 / +8.3 / +2.4
     - +7.4 / +7.2 / +4.0
   * - Instances touched
     - 252
     - 237
   * - Standard-cell area (um2)
     - 7,668.6
     - 7,693.7
   * - Power on the workload (mW)
     - 108.28
     - 108.23
   * - SLVT share
     - 6.86%
     - 8.04%

The own checks passed and rejected their damaged inputs: scan shift, SLVT 8.04% of 53,177
cells, port skew 39.5 ps against 58.8, 179 trunk nets, and 957 clock nets with the same
wires as in A. The touched-instance limit of ``signoff/xbar-b.toml`` stays 2,118, 4% of
release 1.4's A; 4% of this run's A (53,162 instances without fill, tap and decap) is
2,126.

Revision C
----------

Revision B at 880 MHz starts at -19.2 ps at SS (TNS -709.8 ps, 93 failing endpoints),
worst in port 0's replay control, where release 1.5's B had its misses in the allocator.
Round c1 moved two scan links behind buffers, swapped 453 cells to SLVT, sized and
buffered the rest, and estimated +20.8 ps; its extraction gave +1.5 ps. Rounds c2 and c3
started with no miss and changed nothing. The trunk stage routed 4 nets again::

   Before round c1
   slow corner: worst setup slack -19.2 ps, TNS -709.8 ps, worst hold slack 16.1 ps
   Instances touched in all rounds so far: 648 of 2127 allowed
   Round c1: 24.9 min, instances touched 648, nets rerouted 299
   After round c1
   slow corner: worst setup slack 1.5 ps, TNS 0.0 ps, worst hold slack 16.1 ps
   fast corner: worst setup slack 283.3 ps, TNS 0.0 ps, worst hold slack 4.4 ps
   Shapes of other nets closer to a trunk than its rule: 12
   Nets rerouted beside a trunk: 4

   figures: bench_flits_per_cycle=4 bench_latency_cycles=6 synth_cells=50064 die_area_um2=32409 core_area_um2=30851 cell_area_um2=7701.9 wire_length_um=4.124e+05 power_mw=110.32 period_ns=1.1363 setup_slack_ns=0.001479 hold_slack_ns=0.003923 timed_endpoints=40224 exceptions=2 excepted_endpoints=0 eco_touched_cells=648
   SIGNOFF PASS xbar-c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's worst setup path is the grant loop again, from port 3's
``append_out_vc[2]`` to ``u_allocator.g_input[3].g_vc[2].third_valid_q`` (+1.5 ps), the
endpoint that B's first try had missed. ``make XBAR_REV=b eco-error`` and ``make
XBAR_REV=c eco-error`` compare each round's estimate with its own extraction, endpoint by
endpoint, at SS (estimate less extraction, ps, endpoints whose extracted slack is below
100 ps and that lie in the fanout of a change)::

   Round b1   530 endpoints   mean 0.8   sd 3.1   p99 7.5    max 7.8
   Round c1   601 endpoints   mean 9.1   sd 7.2   p99 27.7   max 28.8

Round c1's estimate is as optimistic as in run eco-c (mean 12.1, p99 23.3, max 27.3),
while round b1's, with the same settings, is close. Why the two differ was not traced.
Rounds b2, b3, c2 and c3 changed nothing, so ``eco-error`` has no changed endpoint to
judge there and says so.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, revision C
     - Release 1.5 (release-6)
     - rx-check
   * - Setup at SS / TT / FF (ps)
     - +3.5 / +285.4 / +431.0
     - +1.5 / +273.1 / +417.8
   * - Hold at SS / TT / FF (ps)
     - +9.8 / +10.0 / +4.2
     - +6.9 / +7.2 / +3.9
   * - Instances touched
     - 696
     - 648
   * - Standard-cell area (um2)
     - 7,678.5
     - 7,701.9
   * - Power on the workload (mW)
     - 110.37
     - 110.32
   * - Static drop VDD / VSS (%)
     - 2.02 / 1.95
     - 2.02 / 1.95
   * - SLVT share
     - 7.87%
     - 9.02%

The own checks passed and rejected their damaged inputs: scan shift through 8 chains,
SLVT 9.02% of 53,275 cells, port skew 39.4 ps against 56.8, 179 trunk nets, and 957 clock
nets as in A.

Hand-off views
--------------

``make XBAR_REV=r views`` and ``views-read-bad`` ran for each revision in the main
checkout at 4 threads. The read-back passed on all three, with the netlist sessions
within 0.5 ps of sign-off's functional slack, and the damaged copies were rejected::

   netlist_SS_func: setup slack 26.3 ps, hold slack 7.6 ps        (A)
   netlist_FF_func: setup slack 478.0 ps, hold slack 2.3 ps       (A)
   netlist_pg: 152858 instances, 305716 supply pins               (A)
   netlist_SS_func: setup slack 20.9 ps, hold slack 7.4 ps        (B)
   netlist_FF_func: setup slack 454.3 ps, hold slack 3.6 ps       (B)
   netlist_SS_func: setup slack 1.5 ps, hold slack 6.9 ps         (C)
   netlist_FF_func: setup slack 417.8 ps, hold slack 4.4 ps       (C)
   views_read: PASS build/views/c
   views-read-bad: PASS the read-back rejects a truncated Liberty view and a cell with its VDD pin open

Layout picture
--------------

``runs/rx-check.png``, the README's picture, was made from this run's final database of
revision A by ``flow/layout_image.tcl`` and scaled to 560 pixels wide and 128 colours
with ImageMagick's ``convert``.

.. image:: rx-check.png
   :width: 300

Not run
-------

A clean checkout's build of this commit (release 1.6) has not run; it must start at the
start of a session.
