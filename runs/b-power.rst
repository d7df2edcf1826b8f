b-power: revision B's rounds on the clock tree for its loads
============================================================

Revision B was made again from run a-power-1's final database by ``make XBAR_REV=b
eco-b NUM_CORES=8``, with two changes to the rounds: the trunk spacing rule stays on its
nets, and every clock wire is held as routed through the detailed route. For the second,
each clock net's wire is written anew with the FIXED type before the session's global and
detailed routing and written back as ROUTED before the database is saved
(``flow/clock_wires.tcl``). The detailed router reads a net whose wire starts with a
FIXED path as fixed, never rips it up to clear a violation, and writes it back
untouched. A trial of the same on the kit's small example design kept every clock shape
and still ended with no violation, where a plain ECO rerouted two clock nets. In
release-3 the router had rerouted part of ``clknet_4_6__leaf_clk_regs`` in round b1,
and ``make check-clock-wires`` on release-3's databases finds that net::

   changed: clknet_4_6__leaf_clk_regs: 16 shapes gone, 15 new
   clock_wires: FAIL 1 nets changed, 0 missing, 0 new

The limit is now 4% of the new A's 61,300 instances, 2,452 (signoff/xbar-b.toml).

b-power-1
---------

The rounds started from -25.8 ps at SS (TNS -468.6 ps) at 850 MHz::

   Clock wires held as routed: 981 nets
   Vt swaps: 231, SLVT now 5.95% of 61288 standard cells
   Long-wire buffers: 2
   Round b1: 21.2 min, instances touched 250, nets rerouted 41
   After round b1
   slow corner: worst setup slack 13.8 ps, TNS 0.0 ps, worst hold slack 32.8 ps
   Long-wire buffers: 3
   Round b2: 16.1 min, instances touched 3, nets rerouted 6
   After round b2
   slow corner: worst setup slack 1.1 ps, TNS 0.0 ps, worst hold slack 32.8 ps
   Long-wire buffers: 6
   Round b3: 16.0 min, instances touched 6, nets rerouted 12
   After round b3
   slow corner: worst setup slack -6.5 ps, TNS -13.2 ps, worst hold slack 32.8 ps

Round b1's detailed route started with 3,113 violations around the swapped cells and
ended with none after four more passes, with every clock wire held. Every clock net's
wires in B's final database are those of A::

   clock nets: 981 before, 981 after, 68479 shapes before
   clock_wires: PASS every clock net's wires are the same, 981 nets

Sign-off, stopped once its slack check had failed::

   PASS  frozen       11 of 11 items passed, 210 s
   FAIL  slack        47 of 48 items passed, 236 s
        fail setup/func/SS: -0.006478 ns (at least 0), g_port[2].u_rx.append_out_vc[0]$_DFF_P_/QN to u_allocator.g_input[2].g_vc[6].second_valid_q$_SDFF_PP0_/D; 4 of 19282 endpoints miss, by 0.01316 ns in all

Rounds b2 and b3 started with no miss. Their repair had nothing to do, but the step that
gives the far loads of a long net a buffer of their own runs on every path inside the
20 ps margin, and it buffered 3 and 6 nets that the router then routed slower than the
round's estimate. Each round lost 12.7 and 7.6 ps that way. The step now runs only in a
round that starts with a miss, so a round that starts clean changes nothing.

b-power-2
---------

The same rounds with that one change, again from a-power-1's database. Round b1 repeated
b-power-1's exactly (250 instances, 41 nets, +13.8 ps after its extraction), and the
other two changed nothing::

   Round b1: 19.1 min, instances touched 250, nets rerouted 41
   Round b2: 1.4 min, instances touched 0, nets rerouted 0
   clock_wires: PASS every clock net's wires are the same, 981 nets

The first sign-off of it ran while B's power row still stood in ``signoff/pending`` and
failed on that row only, as a-power-1's first run had::

   fail pending/power_mw: nothing fails under the pending row xbar-b:goals:power_mw: remove the row
   SIGNOFF FAIL xbar-b (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

With the row removed (``signoff/pending`` is gone, since nothing else is open), a second
run, started beside the first with its own output folder, passed. Its figures are those
of the first, and the own checks of the first passed and rejected their damaged inputs::

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS xbar-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: PASS 8 chains, 2528 shifts, longest chain 1256, ...
   vt_mix: PASS SLVT 5.95% of 61298 cells (3645 SLVT), limit 25%
   port_skew: PASS 1141 port registers, worst skew clk slow -31.4 ps against 58.8 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Release 1.2 (release-3)
     - b-power-2
   * - ``power_mw`` (goal at most 109.3)
     - 111.71
     - 108.63
   * - ``clock_power_mw``
     - 6.177
     - 3.122
   * - Setup slack at SS, TT, FF (ps)
     - +20.5, +314.6, +439.4
     - +13.8, +313.7, +436.0
   * - Hold slack at SS, TT, FF (ps)
     - +26.8, +16.2, +5.1
     - +38.2, +21.8, +10.1
   * - Instances touched (limit)
     - 662 (2,550)
     - 250 (2,452)
   * - Clock nets with wires changed against A
     - 1
     - 0
   * - Port-register skew at SS, clock-pin slew at TT
     - 52.5 ps, 32.3 ps
     - 31.3 ps, 50.9 ps
   * - Static drop VDD, VSS
     - 1.99%, 1.92%
     - 1.98%, 1.91%

b-power-3
---------

A check of the trunk rule in the final databases (``make check-clock-rule``,
``scripts/clock_rule_spacing.py``) reads every wire and via enclosure of the 186 trunk
nets on M3 to M7 and compares it with every other net's wires and the supply straps.
On a-power-1's database it passes. On b-power-2's it finds three nets that round b1
rerouted at the layer's own spacing from a trunk, half the rule's::

   clock_rule_spacing: PASS 186 trunk nets, 0 close pairs (none), 0 trunk nets without the rule      (A)
   close: clknet_4_14_0_clk_regs net5770 M3 18.0 nm at (67.572 148.803)
   close: clknet_5_8__leaf_clk_regs net18627 M3 18.0 nm at (75.204 85.347)
   close: g_port\[2\].u_buffer.free_clock _36364_ M3 18.1 nm at (27.900 180.187)
   clock_rule_spacing: FAIL 186 trunk nets, 3 close pairs (M3 3), 0 trunk nets without the rule      (B)

The detailed router checks a new wire against a fixed clock wire with the layer's
spacing only. A blockage over the trunk, widened on each side by the rule's spacing less
the layer's (18 nm on M3), makes the layer's spacing give the rule's. A trial on
b-power-2's final database, in a fresh session, rerouted the three nets beside such
blockages and ended with 0 violations and the check passing. The same step inside round
b1, after its detailed route, rerouted net18627 to the same place twice, because the
router reads blockages only when it first reads the design in a session and the round's
router had already read it. That version was stopped during b1 and never landed.

The step is now a stage of its own after the last round, ``flow/eco_b_trunk.tcl`` (``make
XBAR_REV=b eco-b-trunk``). It started from b-power-2's round databases, whose inputs were
unchanged, at 6 threads, and took 17 minutes::

   Shapes of other nets closer to a trunk than its rule: 10
   Clock wires held as routed: 981 nets
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 0.
   Nets rerouted beside a trunk: 3
   slow corner: worst setup slack 13.9 ps, worst hold slack 32.8 ps
   fast corner: worst setup slack 242.0 ps, worst hold slack 10.1 ps

The router started with 64 violations and cleared them in one pass. Where they lay was
not looked up, since the router's report is written only at the end. ``make XBAR_REV=b signoff-b NUM_CORES=6`` then gave
SIGNOFF PASS, with the trunk rule check and the comparison of clock wires among B's own
checks::

   figures: ... power_mw=108.63 period_ns=1.1764 setup_slack_ns=0.013865 hold_slack_ns=0.010083 ...
   SIGNOFF PASS xbar-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   port_skew: PASS 1141 port registers, worst skew clk slow -31.4 ps against 58.8 ps
   clock_rule_spacing: PASS 186 trunk nets, 0 close pairs (none), 0 trunk nets without the rule
   check-clock-rule-bad: PASS the check rejects a trunk without its rule and a wire beside a trunk
   clock_wires: PASS every clock net's wires are the same, 981 nets
   check-clock-wires-bad: PASS the comparison rejects a clock net with a via removed

Setup at SS moved from +13.8 to +13.9 ps, wire length grew by 1.5 um, and power,
hold and the instance count (250) are unchanged. The damaged copy of the check has one
trunk net without its rule and a new wire at the layer's spacing beside another trunk on
M5, and the check reports both.

A trial of round b1 at 6 threads, before the step was moved out, routed only net18627 too
close, where the rounds at 8 threads route all three, so the detailed router's result
depends on its thread count. The trunk stage itself does not: run b-power-4, the stage,
final stage, GDS and sign-off again at 8 threads (``make XBAR_REV=b signoff-b
NUM_CORES=8``), rerouted the same three nets and wrote the same database bit for bit
(``6_eco_trunk.odb`` and ``6_final.odb`` efaf84f0), with SIGNOFF PASS and the same figures
and own checks. The patches of the router (small rectangles inside a wire)
are not read by the check.
