Runs
====

Every run that decided something, newest last. Slack is at the slow corner for setup and
the fast corner for hold, in ps, at 820 MHz. Area is standard cells plus macros. A dash
means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 12 9 9 9 9 8 10 20

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-vc6
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `NUM_VC trial synthesis <num-vc.rst>`_
   * - synth-vc7
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `NUM_VC trial synthesis <num-vc.rst>`_
   * - place-vc6
     - placement
     - +60.2
     - 0
     - -13
     - \-
     - \-
     - 14,064
     - `place-vc8 <place-vc8.rst>`_ (before column)
   * - place-vc8
     - placement
     - +21.3
     - 0
     - -13.1
     - \-
     - \-
     - 14,152
     - `place-vc8 <place-vc8.rst>`_
   * - cts-1
     - clock tree, stopped
     - \-
     - \-
     - -187
     - \-
     - \-
     - \-
     - `cts-1 to cts-3 <cts.rst>`_
   * - cts-2
     - clock tree, failed (RSZ-0060)
     - \-
     - \-
     - -48
     - \-
     - \-
     - \-
     - `cts-1 to cts-3 <cts.rst>`_
   * - cts-3
     - global routing
     - +0.7
     - 0
     - +10.0
     - 0
     - \-
     - 16,226
     - `cts-1 to cts-3 <cts.rst>`_
   * - route-trial
     - detailed routing, stopped in iteration 1
     - \-
     - \-
     - \-
     - 0
     - 18,744 after iteration 0
     - \-
     - `freeze-a <freeze-a.rst>`_
   * - freeze-a
     - detailed routing
     - +0.6 (global routing)
     - 0
     - +10.0 (global routing)
     - 0
     - 0
     - 16,229
     - `freeze-a <freeze-a.rst>`_
   * - signoff-a1
     - sign-off of freeze-a
     - -18.7
     - -191
     - -4.6
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,032
     - `signoff-a1 <signoff-a1.rst>`_
   * - eco-1
     - repair on the routed database, stopped in detailed routing
     - \-
     - \-
     - \-
     - \-
     - 1,152,581 at 60% of the first pass
     - \-
     - `eco-1 <eco-1.rst>`_
   * - signoff-a2
     - sign-off of freeze-a, whole run, SIGNOFF OPEN
     - -18.7
     - -191
     - -4.6
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,032
     - `signoff-a1 <signoff-a1.rst>`_
   * - eco-2
     - repair on the routed database, guides on changed nets only, stopped
     - \-
     - \-
     - \-
     - \-
     - 1,152,139 at 60% of the first pass
     - \-
     - `eco-2 <eco-2.rst>`_
   * - m2-grt
     - global routing of the session RTL
     - +17.9
     - 0
     - +20.0
     - 0
     - \-
     - \-
     - `m2-grt <m2-grt.rst>`_
   * - clean-a1
     - make signoff from a clean checkout, SIGNOFF FAIL
     - +16.4
     - 0
     - +0.6
     - 0
     - 0 (router), 19,819 (DRC deck, patches dropped)
     - 16,442
     - `clean-a1 <clean-a1.rst>`_
   * - grid-b
     - drop estimate on clean-a1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `grid-b <grid-b.rst>`_
   * - eco-3
     - detailed route of clean-a1's routed database with nothing changed, and the first tries of the reworked repair stage in clean-a2
     - \-
     - \-
     - \-
     - \-
     - 3,421 first pass without extraction, 1,228,122 at 60% after one
     - \-
     - `eco-3 <eco-3.rst>`_
   * - eco-4
     - repair stage of clean-a2 with the tree's spacing rule taken off
     - +16.8
     - 0
     - +7.2
     - \-
     - 0 (router)
     - \-
     - `eco-4 <eco-4.rst>`_
   * - clean-a2
     - make signoff from a clean checkout, SIGNOFF PASS
     - +16.8
     - 0
     - +7.2
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,528
     - `clean-a2 <clean-a2.rst>`_
   * - rev-b-preview
     - clean-a2's database with the revision B constraints
     - -26.3
     - -434.4
     - +7.2
     - \-
     - \-
     - \-
     - `rev-b-preview <rev-b-preview.rst>`_
   * - eco-b1
     - revision B rounds b1 to b3, first try, and its sign-off (SIGNOFF FAIL: slack, and power and drop at A's period)
     - -16.4
     - -64.7
     - +6.0
     - \-
     - 0 (router), 0 (DRC deck)
     - \-
     - `eco-b1 <eco-b1.rst>`_
   * - eco-b2
     - revision B rounds, second try, stopped in round b2 on nets without a global route tree
     - -10.8
     - -37.2
     - +5.2
     - \-
     - 0 (router, b1)
     - \-
     - `eco-b2 <eco-b2.rst>`_
   * - eco-b3
     - revision B rounds, third try, stopped in round b1 on a net left without a wire
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `eco-b3 <eco-b3.rst>`_
   * - clean-a3
     - make signoff from a clean checkout, stopped by mistake in detailed routing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `clean-a3 <clean-a3.rst>`_
   * - eco-b4
     - revision B rounds b1 to b3, fourth try, and its sign-off at 850 MHz (SIGNOFF OPEN: power and drop at A's period)
     - +20.5
     - 0
     - +5.1
     - \-
     - 0 (router), 0 (DRC deck)
     - \-
     - `eco-b4 <eco-b4.rst>`_
   * - release-1
     - make signoff from a clean checkout, both revisions (figures A / B, B at 850 MHz): A SIGNOFF PASS, B SIGNOFF OPEN on the two tool rows (power, drop)
     - +16.8 / +20.5
     - 0 / 0
     - +7.2 / +5.1
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,528 / 16,536
     - `release-1 <release-1.rst>`_
   * - release-2
     - make signoff from a clean checkout, both revisions (figures A / B, B at 850 MHz): SIGNOFF PASS for both, and the release bars
     - +16.8 / +20.5
     - 0 / 0
     - +7.2 / +5.1
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,528 / 16,536
     - `release-2 <release-2.rst>`_
   * - release-3
     - make signoff from a clean checkout with shift constraints on the scan flops' SE pins (figures A / B, B at 850 MHz): SIGNOFF PASS for both, every database as in release-2, and the release bars
     - +16.8 / +20.5
     - 0 / 0
     - +7.2 / +5.1
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,528 / 16,536
     - `release-3 <release-3.rst>`_
   * - power-split
     - sign-off's power reports of release-3 split by role and unit; no build
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `power-split <power-split.rst>`_
   * - cts-1
     - clock tree stage with gates driving their groups, on release-3's placed database (flow estimate)
     - +24.8
     - \-
     - +16.2
     - \-
     - \-
     - \-
     - `tree-trials <tree-trials.rst>`_
   * - cts-4
     - clock tree stage with the kept settings, before the review's 30 fF rule (flow estimate, clock power 3.14 mW against 6.05)
     - +25.0
     - \-
     - +12.6
     - \-
     - \-
     - \-
     - `tree-trials <tree-trials.rst>`_
   * - a-power-1
     - revision A on the clock tree for its loads: SIGNOFF PASS at 106.49 mW
     - +17.3
     - 0
     - +10.0
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,031
     - `a-power-1 <a-power-1.rst>`_
   * - b-power-1
     - revision B's rounds on a-power-1 with the clock wires held: every clock wire as in A, but setup missed by 6.5 ps at SS after rounds b2 and b3 buffered long wires with no miss to mend
     - -6.5
     - -13.2
     - +10.1
     - 0
     - 0 (router)
     - \-
     - `b-power <b-power.rst>`_
   * - b-power-2
     - revision B's rounds with no long-wire buffers in a round that starts clean: every check passes, 108.63 mW, 250 instances touched, every clock wire as in A
     - +13.8
     - 0
     - +10.1
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,032
     - `b-power <b-power.rst>`_
   * - b-power-3
     - b-power-2's rounds and a stage that routes again the nets that the rounds left closer to a clock trunk than its spacing rule (3 nets, 10 shapes on M3): every check passes with the trunk rule check among them
     - +13.9
     - 0
     - +10.1
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,032
     - `b-power <b-power.rst>`_
   * - release-4
     - make signoff from a clean checkout of af390a8, the clock tree for its loads (figures A / B, B at 850 MHz): SIGNOFF PASS for both, every database as in a-power-1 and b-power-2, the release bars and views; release 1.3
     - +17.3 / +13.8
     - 0 / 0
     - +10.0 / +10.1
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,031 / 16,032
     - `release-4 <release-4.rst>`_
   * - b-power-4
     - b-power-3's trunk stage, final stage and sign-off again at 8 threads: the same database bit for bit, SIGNOFF PASS
     - +13.9
     - 0
     - +10.1
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,032
     - `b-power <b-power.rst>`_
   * - area-split
     - none (release-4's revision A read and timed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 16,031
     - `area-split <area-split.rst>`_
   * - area-t1
     - global route, stopped in its hold margins (4 threads)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `a-area <a-area.rst>`_
   * - area-t2
     - global route (4 threads): chains by clock gate, hold repair after global routing with margins by class and sized delay cells, 2,269 hold buffers
     - +12.4 (estimate)
     - 0
     - +0.9 (estimate)
     - 0
     - \-
     - 15,161
     - `a-area <a-area.rst>`_
   * - a-area-1
     - GDS; sign-off of a copy (3 threads, no lock): FAIL on the lockup latch not listed and two scan inputs without a buffer, area goal met
     - +14.9
     - 0
     - +3.2
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,178
     - `a-area <a-area.rst>`_
   * - b-area-t1
     - revision B's rounds on a-area-1 (4 threads): 339 instances touched of 2,124
     - +18.6 (B's own extraction)
     - 0
     - +3.2
     - 0
     - 0 (router)
     - 15,179
     - `b-area <b-area.rst>`_
   * - a-area-2
     - SIGNOFF PASS with the area goal: 7,666.4 um2 of standard cells, 2,215 hold buffers, 106.16 mW
     - +10.3
     - 0
     - +2.4
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,157
     - `a-area <a-area.rst>`_
   * - b-area-1
     - revision B on a-area-2: SIGNOFF PASS with the area goal, 7,668.6 um2, 108.28 mW, 252 instances touched of 2,118, no wire closer to a trunk than its rule
     - +21.7
     - 0
     - +2.4
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,159
     - `b-area <b-area.rst>`_
   * - setup-corr
     - none (final databases of release-4 and a-area-2 timed three ways): the setup estimate's error by endpoint, and the finding that the flow never read the fitted layer values
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `setup-corr <setup-corr.rst>`_
   * - release-5
     - make signoff from a clean checkout of f1805d7, the area recovery (figures A / B, B at 850 MHz): SIGNOFF PASS for both with the area goals, final DEF as in a-area-2 and b-area-1, the release bars and views; release 1.4
     - +10.3 / +21.7
     - 0 / 0
     - +2.4 / +2.4
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,157 / 15,159
     - `release-5 <release-5.rst>`_
   * - rev-c-preview
     - none (revision B's final database timed at 880 MHz on sign-off's parasitics at SS, TT and FF): 139 failing endpoints at SS, 131 in the allocator; the ten worst paths cell by cell
     - -18.4
     - -1,038.3
     - +2.4
     - \-
     - \-
     - \-
     - `rev-c-preview <rev-c-preview.rst>`_
   * - eco-c, c1 first try
     - revision C round c1 on b-area-1's database at 880 MHz, judged by sign-off (slack, equiv): changed nets estimated without wire, +20.0 ps estimated; 766 instances touched
     - -18.8
     - -68.7
     - +4.1
     - \-
     - 0 (router)
     - \-
     - `eco-c <eco-c.rst>`_
   * - eco-c, c1 second try
     - as above with the block estimated once and the long-wire buffers: +20.0 ps estimated; 696 instances touched; round c2 stopped in repair
     - -19.3
     - -44.5
     - +4.1
     - \-
     - 0 (router)
     - \-
     - `eco-c <eco-c.rst>`_
   * - eco-c, c1 and c2 third try
     - as above with changed nets estimated again after legalization and no long-wire buffers: c1 +20.0 ps estimated, 657 instances touched; c2 stopped on ODB-0373
     - -7.6
     - -19.9
     - +4.1
     - \-
     - 0 (router)
     - \-
     - `eco-c <eco-c.rst>`_
   * - eco-c, fourth try
     - rounds c1 to c3 with the extraction read back after each legalization: c1 +20.0 ps estimated, 696 instances touched, c2 and c3 none
     - +3.5
     - 0
     - +4.2
     - \-
     - 0 (router)
     - \-
     - `eco-c <eco-c.rst>`_
   * - eco-c, sign-off
     - revision C (880 MHz) after the fourth try's rounds and the trunk stage: SIGNOFF PASS, 696 of 2,118 instances touched, 110.37 mW, own checks and views read-back pass
     - +3.5
     - 0
     - +4.2
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,169
     - `eco-c <eco-c.rst>`_
   * - release-6
     - make signoff from a clean checkout of 0d9b60d (figures A / B / C, at 820, 850 and 880 MHz): SIGNOFF PASS for all three with the goals, A's final DEF as in release-5, every figure as in release-5 and eco-c, the release bars and views of all three; release 1.5
     - +10.3 / +21.7 / +3.5
     - 0 / 0 / 0
     - +2.4 / +2.4 / +4.2
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,157 / 15,159 / 15,169
     - `release-6 <release-6.rst>`_
   * - rx-check, A
     - revision A of the receive-check repair, laid out from synthesis: SIGNOFF PASS, 106.11 mW, 7,691.2 um2, own checks pass
     - +26.3
     - 0
     - +2.3
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,182
     - `rx-check <rx-check.rst>`_
   * - rx-check, B first try
     - revision B's rounds on rx-check's A with release 1.5's B settings (long-wire step, changed nets without wire), at 850 MHz: round b1 estimated +21.3 ps, extracted -13.2 ps; b2 -10.0 ps; stopped in b3
     - -10.0
     - -20.9
     - +5.0
     - \-
     - \-
     - \-
     - `rx-check <rx-check.rst>`_
   * - rx-check, B
     - revision B with C's round settings: SIGNOFF PASS, 237 instances touched, 108.23 mW, 7,693.7 um2
     - +20.9
     - 0
     - +4.0
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,184
     - `rx-check <rx-check.rst>`_
   * - rx-check, C
     - revision C (880 MHz) on rx-check's B: SIGNOFF PASS, 648 instances touched, 110.32 mW, 7,701.9 um2, own checks and views pass
     - +1.5
     - 0
     - +3.9
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,193
     - `rx-check <rx-check.rst>`_
