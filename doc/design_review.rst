Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and had
only the requirements and the plan. A second review of the plan added the SR rows. The F
rows were found while the specification was written, by working the same kind of
concrete cases through it, the M rows by the Murphi models and the testbench, and the C
rows at closure, by reading the runs and records of revision A. The P rows come from a
review of the changed clock plan for power recovery (specification, sections Clock tree
and Power) by one reviewer who had no part in it and had only the requirements and the
plan, and the A rows from a review of the changed scan and hold plan for area recovery
(specification, sections Scan and clock gating and Area) in the same way. The R7 rows are
the findings of the review of release 1.4 that revision C takes up, and the G rows come
from a review of the revision C plan (specification, section Revision C) by one reviewer
who had no part in it and had only the requirements and the plan. Every row gives the
case that failed, and run names refer to the verification plan in the Erriapus-XBAR
specification or to the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With 64 entries split evenly (10 per VC), a credit came back after 10 to 11 cycles
       even with no link delay, so one stream on one VC got at most 10/11 of a flit per
       cycle.
     - Serious
     - One pool with 2 entries reserved per VC and the rest shared, accounting at the
       sender, credits returned at grant. One VC holds 54 entries, a loop of 10 + 2 x 20
       cycles.
     - ``workload`` with a real partner loop and link delay, ``routing`` (one VN),
       ``backpressure``
   * - DR-2
     - Seven register stages gave 7 cycles from ``rxP_flit`` to ``txP_flit``, and the two
       planned repeater stages would have made 9, over the limit of 8.
     - Serious
     - SRAM data goes through the crossbar multiplexer straight into the transmit input
       register, 6 stages, latency defined at the pins.
     - ``latency``
   * - DR-3
     - Socket snoops on VC 1 were read as dateline class 1, so two-hop snoops took
       class-1 VCs without crossing the dateline and could close a cycle of waits.
     - Serious
     - On socket links the VC is the message class, socket packets start in class 0 with
       their VN from REMAP, ring packets keep the VN and class of their VC.
     - ``routing``
   * - DR-4
     - The receiver repeated its nak on every later good flit, each nak restarted the
       replay without progress, and one CRC error failed the link at a low retry limit.
     - Serious
     - One nak per error, duplicates acked again, a nak for the running replay's start
       ignored, ack timeout for a lost nak, replay counter cleared on progress.
     - ``errors`` at retry limit 1, link retry model
   * - DR-5
     - After one switch was reset alone, it announced fresh credits and nak'ed sequence 0
       while its neighbour held unacknowledged flits, so freed entries could be replayed
       as new packets.
     - Serious
     - Protocol errors fail the link, a failed transmit half drops what it is granted, a
       failed receive half closes open packets with abort tails, software restarts the
       port.
     - ``partner_restart``
   * - DR-6
     - All four nodes carry one netlist, so after a core reset the default routes suited
       node 0 at most and traffic was misrouted as soon as credits were announced.
     - Serious
     - Every port is OFF after a core reset until software has programmed the tables
       and enabled it. There is no credit announcement.
     - ``reset_core``
   * - DR-7
     - ``tx_ready`` fell at seven free entries, which covered five flits in flight, so
       with two repeater stages 256 flits could be unacknowledged.
     - Serious
     - The threshold follows the parameter ``GRANT_TO_WRITE``, derived from the pipeline
       depth.
     - ``retry_limit``, 255 assertion in every run
   * - DR-8
     - A partner that spent its first credit at once had it returned while the credit
       announcement held the credit port.
     - Minor
     - No announcement, as for DR-6.
     - partner checks in every run, ``backpressure``
   * - DR-9
     - A synchronizer of plain flops left ``txP_valid``, the credits, BVALID and RVALID
       high for two edges after the reset pin fell, which AXI forbids.
     - Minor
     - ``reset_sync`` asserts at once and releases on the clock.
     - ``reset_core``, ``reset_axi``, check in every run
   * - DR-10
     - The dense part of the mesh was planned over the retry buffers (4.3 W/mm2) instead
       of the VC buffers (12.8 W/mm2), and M8 met M6 only where they overlapped.
     - Minor
     - Mesh densest over the west band, sparse M7 straps join M6 to M8, pitches derived
       in the specification.
     - sign-off ``ir`` check at 3% per rail
   * - DR-11
     - One check bit covers 64 data bits, so the CRC tree has 7 levels plus a 16-bit
       compare, about 390 ps against 250 ps planned.
     - Minor
     - Budgeted at 400 ps for check and generation.
     - placed timing of the check path, run record
   * - SR-1
     - After a one-sided reset the reset end expected sequence 0 while its neighbour
       replayed old numbers, which it took as duplicates, acknowledged and dropped, so
       flits were lost.
     - Serious
     - Start exchange of start flits with a SEEN bit before UP, and a start with SEEN = 0
       or a data flit out of turn fails the port.
     - ``partner_restart``
   * - SR-2
     - A failed output could not drain, because its grants still needed credits that
       never came back, so the inputs behind it blocked.
     - Serious
     - A FAILED output is ready with credit in the allocator, counts frozen, ownership
       still updated.
     - ``partner_restart``
   * - SR-3
     - One corrupted control flit drew a nak for the next number, or a repeated ack fell
       outside the window, and either failed a healthy link.
     - Serious
     - An ack of the last freed number is ignored, and a nak for N acks everything
       without a replay.
     - ``errors``
   * - SR-4
     - A restart in mid-packet let the rest of an old packet go out without its head.
     - Serious
     - Output VCs owned at the restart get DISCARD, and their flits are dropped up to the
       packet's tail or abort tail.
     - ``partner_restart``
   * - SR-5
     - A restart gave the partner full credit while the input buffer still held old
       flits, so the partner could overflow it.
     - Serious
     - WAIT holds the port until its buffer is empty, and no credit is returned except in
       UP.
     - ``partner_restart``
   * - SR-6
     - A core reset cleared the ``clk`` side of an accepted AXI access, and the slave
       waited for ever for its acknowledge.
     - Serious
     - The access completes with SLVERR and the slave returns to idle.
     - ``reset_core``
   * - F-1
     - A ``clk`` register that drives an AXI pin, such as the core reset synchronizer
       gating AWREADY or the acknowledge register driving RDATA, launches on the edge
       between two ``axi_clk`` edges and gets 0.1 x 1,176.4 - 35 = 83 ps at 850 MHz, less
       than its clock-to-output and wire.
     - Serious
     - Every AXI pin is launched or captured by an ``axi_clk`` register. An access
       handshaked at the first ``axi_clk`` edge after ``rst_n`` falls completes with
       SLVERR.
     - sign-off timing of the AXI ports, ``reset_core``
   * - F-2
     - With shared use at 51 of 52 and every other VC holding its 2 reserved entries, a
       shared-room flag computed from last cycle's counts still shows room after the
       grant that used the last entry, and a second grant sends a 65th flit, which fails
       the partner with OVERFLOW.
     - Serious
     - Both credit flags are computed for the next cycle with this cycle's grant folded
       in by a final select.
     - ``backpressure``
   * - F-3
     - Ports 2 and 3 fail together with route-through packets in each input for the
       other output. Both are restarted before they drain, and since an output in WAIT
       takes no flit, neither input empties and both stay in WAIT.
     - Serious
     - Restart procedure: software restarts failed ports only when every failed port
       shows RX_EMPTY. The hardware is unchanged, because draining into a WAIT output
       would drop flits of a link that is coming up.
     - ``partner_restart`` with both ring partners restarting together
   * - F-4
     - A port that fails alone while its partner stays UP and streaming fails again with
       NOT_UP as soon as it is restarted, from the partner's flits in flight. It comes up
       only after the partner has failed by retry limit (about 9 x 512 cycles at reset
       values) and both ends are restarted.
     - Minor
     - None. NOT_UP is how a port learns that its partner believes the link is UP. The
       restart procedure restarts the port again.
     - ``partner_restart``
   * - F-5
     - A port goes UP after sending one start with SEEN = 1. If that start has a bad CRC,
       the partner, still STARTING, sees the first data flit and fails with NOT_UP, and
       the first port later fails by retry limit.
     - Minor
     - Fixed. A port in STARTING that has SEEN = 1 and has sent a start with SEEN = 1
       goes UP on any good non-start flit from its partner, which is safe because the
       partner sends one only once UP and a link keeps order.
     - Link model; ``errors`` with a corrupted start flit
   * - F-6
     - The tree builder balances each clock alone, so the 79 ``axi_clk`` registers came
       out about 300 ps ahead of the ``clk`` registers at the slow corner. Every path
       from the AXI slave into the register file then missed hold by up to 266 ps, and
       hold repair could not finish.
     - Serious
     - A buffer chain at the ``axi_clk`` pin brings its registers' mean arrival to that
       of ``clk`` after the tree is built.
     - runs cts-1 and cts-2, sign-off timing of both clocks
   * - F-7
     - Every macro input needs 50 ps of hold. With plain buffers of about 10 ps at the
       fast corner, hold repair after the tree ran out of buffers at 11,787.
     - Minor
     - The HB delay cells, which the platform bars, are freed for hold repair after the
       tree. It then took 5,033 to 6,738 hold buffers.
     - runs cts-2 and cts-3
   * - M-1
     - One side has nothing to send. Its SEEN = 1 start is corrupted on the link, so the
       partner stays in STARTING and keeps sending SEEN = 1 starts, which the UP side
       ignored, and the link never comes up in that direction.
     - Serious
     - Fixed. An UP port answers a good SEEN = 1 start with a control flit carrying its
       ack, on which the partner goes UP by the F-5 rule.
     - link model (idle side), ``errors``
   * - M-2
     - A core reset falls within about one link round trip of the link coming UP. The
       partner's SEEN = 1 starts from before the reset are still on the link, so the
       reset port goes UP again without ever sending SEEN = 0 to the partner, which
       then takes the new sequence number 0 for a duplicate. The flit is acknowledged
       and lost.
     - Serious
     - Fixed. Every start carries its sender's session, written by software with each
       enable and restart, and the session it answers. Only an answer to the port's own
       session counts, the F-5 rule is barred after a start that answers another
       session, and an UP port fails (START) on a start of a foreign session.
     - link model (restart runs, and the same runs without sessions as known-wrong
       runs), ``start_races``
   * - M-3
     - A port in STARTING that had received the partner's first SEEN = 0 start went UP
       on a data flit right behind it, before it had sent its own SEEN = 1 start, and
       accepted the flit instead of failing with NOT_UP.
     - Minor
     - Fixed. The receive half promotes on a non-start flit only once the transmit half
       has sent its SEEN = 1 start.
     - ``protocol_errors``
   * - C-1
     - The transmit side goes UP on receive flags two cycles old. A partner that answers
       and at once restarts with a third session gets its new start taken in that window,
       and the port stays UP on a session it never answered. A partner built like this
       block cannot do it, but a socket vendor's link layer can.
     - Serious
     - Fixed after freeze (commit d6f0b04). A partner change that reaches an UP transmit
       side fails the port (START), as the interface document now states.
     - ``start_races`` (window sweep of 62 cases, STATUS in every cycle of ten window
       failures on ports 0 and 2, and a core reset with stale starts), link model
       ``link_window`` and its known-wrong twin
   * - C-2
     - RX_EMPTY reads 1 in the first cycle that STATUS reads FAILED, while the abort tail
       of an open packet is about to be written, because the receive half sees the state
       a cycle late.
     - Minor
     - Specified. Software reads STATUS again before a restart, and WAIT writes the abort
       tail before the port starts, whenever the restart comes. The bench check that
       found it now allows that first cycle only, which also catches mutant 6.
     - ``protocol_errors`` (RX_EMPTY sweep)
   * - C-3
     - The repair stage extracted parasitics in its own session before routing again.
       The extraction drops the router's patches, so a detailed route with nothing
       changed found 1.23 million violations at 60% of its first pass, against 3,421 in
       31 minutes without it, and the stage had to route the whole block again (96 min).
     - Serious
     - The extraction runs in a session of its own. The stage reroutes only the nets whose
       pins changed or moved, never a clock net, and writes its database before any
       extraction. The 3,421 that were left came from the clock tree's spacing rule as the
       router reads it back, which the stage now takes off. The stage then routed with 0
       violations in 19 minutes.
     - runs eco-3, eco-4 and clean-a2
   * - C-4
     - Revision B keeps revision A's grid. At B's estimated power (113 mW, 850 MHz with
       up to 25% SLVT) the drop on A's grid would be 2.86% against 3%. Sign-off takes
       power at the typical corner, not the slow one, so leakage matters less than feared,
       but the margin was still 0.14 point.
     - Minor
     - M7 straps at half pitch over the west band, as the plan had them. Estimate 1.95% at
       A's power and 1.99% at B's. Sign-off measured 1.95% on revision A and 1.99% on
       revision B at B's workload power (release-2).
     - run grid-b, sign-off ``ir`` of both revisions in release-2
   * - C-5
     - Hold at the fast corner was +0.6 ps in clean-a1, and B's resizing and Vt swaps make
       hold worse.
     - Minor
     - The repair stage aims at 10 ps of hold at the fast corner, derived in the
       specification. Clean-a2 ended at +7.2 ps, because the stage's estimate of its new
       wires was 3 ps optimistic, and revision B's rounds repair hold where it fails.
     - sign-off ``slack`` of clean-a2
   * - P-1
     - The first gate sizing let an ICGx5 drive groups of up to 48 fF. At TT with 40 ps
       input slew its output slew is 50.6 ps at 30 fF, 59.6 ps at 36 fF and 77.6 ps at
       48 fF, against the 60 ps that sign-off allows at register clock pins, and no
       later step can resize a gate (they are barred to the repair and frozen in B).
     - Serious
     - Groups over 30 fF get BUFx4 leaf buffers behind the gate, so an ICGx5 drives at
       most 30 fF. The trial table is to give the worst clock-pin slew at TT.
     - Run a-power-1 (clock tree stage and sign-off ``electrical``)
   * - P-2
     - Revision B's rounds still take every non-default rule off the clock nets, so a
       net that a round reroutes may run at single spacing beside a frozen trunk on M4
       and move B's clock arrivals.
     - Minor
     - The rounds keep the trunk rule, as the repair stage of A now does.
     - Open: revision B on the new tree (README, Open items)
   * - P-3
     - The plan said that every port register is in a wide group. ``in_valid_q``,
       ``credit_valid_q``, ``credit_vc_q`` and ``tx_valid_q`` have no gate and sit on the
       ungated tree, so moving the wide gates up does not cover them.
     - Minor
     - Sentence corrected. The port-register skew check lists every port register, gated
       or not, and ungated clusters of 16 flops within 30 um were rejected for it (trial
       tree-5a put ``rx_credit_valid`` 59.6 ps from the mean against 61.0).
     - Own check ``port_skew`` and sign-off ``clocks`` in run a-power-1
   * - P-4
     - The instance limit of revision B (63,772 instances, 2,550 touches) and the gate
       type in section Scan and clock gating were release-3's. The new tree has about
       2,200 fewer clock cells, so 4% of A's instances is about 90 fewer.
     - Minor
     - Both passages follow the new database. The round script computes its limit from
       the database it starts from.
     - Revision B's configuration and rounds on the new A
   * - A-1
     - A clock uncertainty set on a clock pin replaces the clock's, for setup as well as
       hold. Set with -hold alone on a macro's clock pin, it took the 35 ps of setup
       uncertainty away there (setup slack +35 ps at ``wdata_in[5]`` of port 0's low VC
       buffer), so hold repair could spend setup that does not exist. A value left on a
       pin would also reach every SDC that the flow writes.
     - Serious
     - The margin pins get the full hold value (8 ps plus the class's extra) and the
       setup value again, set in one call per class, and the repair checks on the first
       register that its setup slack did not move. The values are removed before the
       stage writes its database and SDC.
     - ``flow/hold_repair.tcl``; the SDC files that run a-area-2 wrote after the tree,
       global routing, the repair stage and the final stage carry only the clocks' own
       uncertainty
   * - A-2
     - Binned by arrival like the other chains, chain 7's ``axi_clk`` flops would mix with
       its ``clk`` flops and the chain would change clocks without the latch. In
       functional mode the latch opens on ``axi_clk``'s falling edge, which is a ``clk``
       capture edge, so the hop from the latch to the first ``clk`` flop is a hold check
       at that edge, and the latest ``clk`` group sits right behind the latch.
     - Serious
     - Each side of the latch is ordered alone. The flow times the hop from the latch in
       functional mode, with ``scan_en`` free, and hold repair covers it. The placed-design
       check allows one change of clock per chain, in chain 7, through the latch.
     - CI ``check-floorplan``; sign-off ``slack`` in both modes; scan shift simulation
   * - A-3
     - Bins of 15 ps at the slow corner are not 10 ps at the fast corner, because wire
       delay does not scale with the cells, and sign-off's 5% OCV on the branches that two
       groups do not share costs a hop between groups up to about 20 ps at the fast
       corner, which no hop inside one group pays.
     - Minor
     - Bins are by early arrival, which the fast corner gives, 10 ps wide. Hops between
       groups that OCV leaves short get delay cells, and the run records count them by
       class.
     - Run a-area-2: 104 hold buffers on hops between groups, 15 inside one
   * - A-4
     - The SRAM clock change: the net above a gated register's leaf is the gate's output,
       which would clock a macro only when the group is enabled; a BUFx4 driving a VC
       buffer's two 25 fF clock pins takes about 52 ps at the fast corner against 29 ps
       for a leaf buffer; and moving up one level moves ``rclk`` too, so read address and
       read enable lose about 50 ps of setup at SS, not the write paths alone.
     - Serious
     - The macros hang on the net above the leaf of their nearest register on the
       ungated tree, as the script always chose, and the plan now says so. A VC buffer's
       clock buffer is a BUFx12, a retry buffer's a BUFx8. The paths into and out of the
       macros are timed in sign-off at every corner like all others; no separate report
       of the read address paths was made.
     - Sign-off ``slack`` and ``clocks`` of run a-area-2 (setup +10.3 ps at SS, clock-pin
       slew 53.4 ps at TT)
   * - A-5
     - A round of revision B that swapped a flop to SLVT would take about 5.5 ps of hold
       from every scan hop it launches, over the 2 ps kept for scan inputs.
     - Minor
     - No change: the rounds keep every cell on a clock net frozen, flops included, so a
       flop's clock-to-output never changes. What a round does take is repaired in the
       round, within its instance limit.
     - Revision B's rounds and sign-off
   * - A-6
     - The plan's savings overlap: items 3 and 4 remove cells that item 2 has already
       shrunk, up to 66 um2, and the layer values were fitted and checked on one database
       only.
     - Minor
     - The savings are measured in one run, and the fit is checked again on the new
       revision A's final database. The margins stay at the 99th percentile of the error,
       rounded down, as the plan asks.
     - ``make area-split`` on run a-area-2's final database: 99th percentiles of +4.1,
       +8.2 and +9.8 ps. Run setup-corr then found that the flow never read the fitted
       values: its estimate is on the platform's values, whose 99th percentiles on
       a-area-2 were +4.5, +10.7 and +12.0 ps, above the data and macro margins; the
       repair stage on extraction mended the endpoints between (5 delay cells)
   * - R7-1
     - The flow's setup estimate treats clock wires as plain M5 (15% more capacitance and
       28% less resistance than routed). It was 27 ps optimistic at clock-gate enables,
       and 4 of 474 endpoints lay beyond the 25 ps margin (run setup-corr).
     - Serious
     - Revision C's rounds time every net that they do not change, the clock nets
       included, on their own extraction, which equals sign-off's net for net on B's
       database. Only changed nets are estimated, and each round writes every endpoint's
       slack before and after routing.
     - ``make XBAR_REV=b CORR_REV=c setup-corr`` for the flow's estimate on B's database
       at C's clock (-19.0 / +4.2 / +13.4 ps mean, 99th percentile and worst below
       +100 ps), and ``make XBAR_REV=c eco-error`` for each round. The rounds' own
       estimate turned out worse (+18.2 / +41.2 / +44.7 ps in the fanout of a change),
       because it gave changed nets no wire; with the fixes of record eco-c it is
       +12.1 / +23.3 / +27.3 ps
   * - R7-2
     - The chains ordered by clock arrival put 28.6 mm of scan links on the flops'
       functional outputs (16.5 mm in release 1.3), which loads paths that C must speed
       up.
     - Minor
     - Of the 24 registers that start paths below +50 ps at 880 MHz, 19 carry their
       link on their functional output, 14 of them under 5 um. The rounds put a BUFx2
       on each link of 5 um or more from such a register, for the scan input alone.
     - Record rev-c-preview (links by register) and record eco-c (three buffers added,
       the other two registers' paths above +50 ps after the Vt swaps), the scan shift
       simulation of revision C
   * - R7-3
     - The ``.odb`` bytes of identical runs differ, untraced, in the databases that we
       hand over.
     - Minor
     - Traced on the databases of a-area-2 and release-5: every differing byte is in the
       detailed router's pin access data, the same access points under other numbers
       (README, section Open items). ``make odb-compare`` tells such a difference from
       any other, and rejects a copy with one cell moved by a site.
     - ``make odb-compare`` on revision B rebuilt by the shared round script against
       b-area-1 (only the pin access data differs, final DEF identical); release-6
       compares its databases with the main checkout's
   * - R7-4
     - Hold at FF is +2.4 ps in both revisions, so C's rounds have almost no hold to
       spend.
     - Serious
     - Revision C repairs hold in the round that takes it, once an endpoint falls below
       +2 ps at either corner, to a margin of 4 ps.
     - Record eco-c (hold +2.4 ps at FF before round c1, +4.2 ps after it on extraction),
       sign-off ``slack`` of revision C in both modes
   * - G-1
     - The setup moves also take hold at FF beyond the Vt swaps: unloading a driver by a
       scan-link or far-load buffer makes its other loads 2.5 to 5 ps faster, so a short
       path from such a register through one swapped cell goes from +2.4 to about -5 ps,
       while a repair to +2 ps on an estimate whose error is unknown can extract below
       zero.
     - Serious
     - The repair margin is 4 ps, with the trigger at +2 ps, and the round reports the
       hold error of its estimate on the endpoints in the fanout of a changed net. What
       extraction still shows below zero is repaired by the next round on extracted
       parasitics.
     - Round c1's estimate put FF hold at -10.6 ps after the buffers, repaired to +4.2 ps
       with 6 delay cells; extraction gave +4.2 ps, and the hold estimate's error was
       0.0 / +0.7 / +25.8 ps below +100 ps (record eco-c); sign-off ``slack`` in both
       modes
   * - G-2
     - The worst path does not reach the +20 ps aim with the plan's figures: its two LVT
       cells give 16 ps, and the long-wire step does not fire, since its heavy nets reach
       the path's load through 19.2, 9.0 and 9.0 ps of wire.
     - Serious
     - Revision C's long-wire threshold was lowered to 15 ps. Once the changed nets were
       estimated with their wires, the step was seen to cost 24.5 and 14.8 ps in rounds
       c1 and c2, so C leaves it out and relies on sizing, buffering and the Vt swaps.
       Swapping the launching flops to SLVT is not done: they are on the frozen clock
       tree, and the specification keeps flops LVT (row A-5).
     - Rounds c1 and c2 of the second try and the third try (record eco-c)
   * - G-3
     - The plan left out B's trunk stage after the rounds, though C routes new wires
       beside the same frozen trunks, and a round judged by slack alone leaves out
       equivalence.
     - Serious
     - C has the trunk stage after its last round and ``make check-clock-rule`` in its
       sign-off. Each round is judged with sign-off's ``slack`` and ``equiv``, and the
       database after the trunk stage gets the full sign-off.
     - ``make XBAR_REV=c signoff-c`` (record eco-c)
   * - G-4
     - The count of 897 LVT cells on the worst paths includes clock tree buffers, which
       a swap must not touch.
     - Minor
     - No change to the rounds: every cell on a clock net is held, so it has no twin for
       the swap. The estimate in the plan is corrected.
     - Sign-off ``frozen`` (clock tree) and ``make XBAR_REV=c check-clock-wires``
   * - G-5
     - The +20 ps aim rests on one sample of the estimate's error (round b1), and an
       error over every endpoint below +100 ps is diluted by endpoints that no change
       reaches.
     - Minor
     - The error is also reported over the endpoints in the fanout of a changed net,
       where it turned out large, and the round's estimate was fixed twice.
     - ``make XBAR_REV=c eco-error`` (record eco-c: +12.1 / +23.3 / +27.3 ps in the
       fanout of a change, 2.1 ps mean outside it, in the fourth try)
   * - G-6
     - The power estimate holds 48 mW fixed, and the static drop at C's higher current is
       not estimated.
     - Minor
     - The 48 mW is sign-off's fixed allowance for the macros, added at every period (A
       to B rose by 2.14 mW, 58.49 mW times the period ratio). B's drop of 1.98% and
       1.91% grows with the current to about 2.05%.
     - Sign-off ``power`` and ``ir`` of revision C
