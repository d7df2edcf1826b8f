a-area: revision A with hold repair held to what the design needs
=================================================================

The plan of the specification (section Area) was tried in two runs of the clock tree and
global route stages from placed databases, outside the main checkout's build folder,
with 4 threads, and then built in full in the main checkout. The hold margins by class,
the sized delay cells and the SRAM clock change came in together, because each acts on a
different class of endpoint and the split gives each one's share.

Correction, from run setup-corr: the layer values fitted to extraction were meant to come
in as well, through ``SET_RC_TCL`` in ``flow/config.mk``, but the installed flow reads no
such variable. Every stage of these runs sourced the platform's ``setRC.tcl`` (4_1_cts.log
line 35, and likewise in every stage), so every estimate below is on the platform's
values, where this record first said "calibrated".

area-t1: the new repair on release 1.3's placement, stopped
-----------------------------------------------------------

The first trial started from release-4's placed database, so its chains were the old
location order, which the new step after the tree then ordered by arrival. That step
made the scan links 71% longer::

   [INFO FLW-0943] Scan chain 1: 1255 stages, 1255 flops in 105 groups and 3 bins, links 4478 um (2298 um before)
   [INFO FLW-0944] Scan links 28323 um (16533 um before), 13 buffers left without loads removed

It never reached its hold repair. Setting the class margins one clock pin at a time timed
the clock network again for every pin, about 4 s each, and the stage was stopped after
ten minutes in that loop. The margins are now collected first and set in one call per
class. A test of the new procedures on release-4's final database, outside the flow,
then found two more faults: a clock-pin uncertainty set with ``-hold`` alone took the
35 ps of setup uncertainty away at that pin (setup slack +35 ps at a macro data pin),
and a smaller delay cell sped up the other loads of its driver, which the first sizing
pass did not watch (worst hold 1 ps worse). Both are mended in ``flow/hold_repair.tcl``
(design review, row A-1).

area-t2: chains by clock gate, the whole plan
---------------------------------------------

The second trial placed release-4's floorplan again with the chains stitched by clock
gate, then ran the tree and global route stages. Its first global route stage stopped
after the hold repair, because ``replace_cell`` was given both corners' copies of a cell
(``STA-0116 lib_cell must be a single lib cell``). With that mended the stage ran in
28.8 minutes, 5.3 of them in the router's pin access.

Chains after placement and after the tree::

   [INFO FLW-0934] Scan chain 0: 1108 stages
   [INFO FLW-0934] Scan chain 7: 1110 stages
   [INFO FLW-0943] Scan chain 0: 1108 stages, 1108 flops in 51 groups and 1 bins, links 2550 um (2446 um before)
   [INFO FLW-0943] Scan chain 7: 1110 stages, 78 flops in 4 groups and 1 bins + 1031 flops in 39 groups and 3 bins, links 3419 um (2546 um before)
   [INFO FLW-0944] Scan links 28711 um (24445 um before), 15 buffers left without loads removed

The placed-design check passed every item but one: the ``axi_clk`` flops had been ordered
one by one, so the 12 flops of ``u_regs.request_gate`` lay in two runs on chain 7. The
stitching now groups the ``axi_clk`` flops by gate as well.

Hold repair after global routing, on the flow's estimate (platform values)::

   worst slack max -31.17
   worst slack min -94.94
   Hold margins: scan inputs 5.0 ps, data inputs 8.0 ps on 1213 clock pins, macros 10.0 ps on 20
   [INFO RSZ-0046] Found 1725 endpoints with hold violations.
   Hold buffer sizing pass 1: 1835 moved, 1287 moved back
   Hold buffer sizing pass 2: 711 moved, 429 moved back
   Hold buffers: 2269, by cell: HB4xp67_ASAP7_75t_L 1439 HB1xp67_ASAP7_75t_L 471 HB2xp67_ASAP7_75t_L 158 HB3xp67_ASAP7_75t_L 201, 833 size changes
   worst slack max 12.38
   worst slack min 0.91

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After global routing
     - Release-4
     - area-t2
   * - Standard-cell area
     - 8,539.7 um2
     - 7,670.9 um2
   * - Hold buffers
     - 10,626 (10,524 HB4, 102 BUFx2), 1,081.5 um2
     - 2,269 (1,439 HB4, 201 HB3, 158 HB2, 471 HB1), 203.4 um2
   * - Other cells
     - 7,458.2 um2
     - 7,467.5 um2
   * - Power, own estimate at TT
     - 106.91 mW
     - 106.61 mW (clock 3.27, sequential 4.27, combinational 5.14)
   * - Scan links
     - 16.5 mm
     - 28.7 mm

Setup fell from +25 ps after the setup repair to +12.4 ps in the estimate once the hold
buffers were in. The repair stage on the routed and extracted database repairs setup
again with its own margin.

a-area-1: the first full build, not signed off
----------------------------------------------

The main checkout built revision A from synthesis with 8 threads at commit de27396. Its
first global route stage ended with setup at +0.2 ps in the estimate::

   Took 117 seconds: repair_timing -setup_margin 25 -hold_margin 0 -repair_tns 100 -setup -verbose
   Hold buffers: 1906, by cell: HB4xp67_ASAP7_75t_L 1135 HB2xp67_ASAP7_75t_L 249 HB1xp67_ASAP7_75t_L 228 HB3xp67_ASAP7_75t_L 294, 773 size changes
   worst slack max 0.24
   worst slack min 5.04

Hold repair without a setup margin of its own spends setup down to zero, and it now ran
after the setup repair instead of before it. The run was stopped at detailed routing,
and hold repair in that stage and in the repair stage now keeps the stage's setup
margin. The stage again, from the same tree (commit 112a7ac)::

   Hold buffers: 1906, by cell: HB4xp67_ASAP7_75t_L 1134 HB2xp67_ASAP7_75t_L 249 HB1xp67_ASAP7_75t_L 229 HB3xp67_ASAP7_75t_L 294, 774 size changes
   worst slack max 24.29
   worst slack min 5.04

The same hold buffers, and the setup margin kept. Detailed routing took 27.6 minutes and
ended with no violation. The repair stage found the endpoints beyond the estimate's
margins on the extracted database and added 472 delay cells in 16.0 minutes::

   slow corner: worst setup slack 14.90 ps, worst hold slack -37.25 ps
   fast corner: worst setup slack 281.25 ps, worst hold slack -13.94 ps
   Hold margins: scan inputs 2.0 ps, data inputs 7.0 ps on 1101 clock pins, macros 4.0 ps on 20
   [INFO RSZ-0046] Found 476 endpoints with hold violations.
   Repair stage: 16.0 min, cells changed 944, nets rerouted 944
   slow corner: worst setup slack 14.89 ps, worst hold slack 3.35 ps
   fast corner: worst setup slack 281.26 ps, worst hold slack 3.20 ps

The worst miss before the repair, -37.3 ps at SS, was chain 1's first flop, which the
order by arrival had made the latest group of its chain, fed straight from
``scan_in[1]`` with 45 ps of wire. Sign-off of the final database in a separate checkout
(3 threads, no lock beside it) failed two checks and met the area goal::

   FAIL  structure    6 of 7 items passed, 44 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7
   FAIL  electrical   12 of 13 items passed, 799 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[2], scan_in[6]
   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row xbar-a:goals:cell_area_um2: remove the row
   figures: ... cell_area_um2=7687.3 wire_length_um=4.1277e+05 power_mw=106.19 period_ns=1.2195 setup_slack_ns=0.014889 hold_slack_ns=0.003195 ...

The flow's port buffers are placed before the chains exist, when the scan inputs drive
nothing. In release 1.3 a hold buffer happened to sit behind every scan input, and here
two chains' new first flops needed none. The stitching now puts a BUFx2 of its own behind
each scan input, as it did behind each scan output, and the placed-design check requires
it (it rejects a-area-1's placement). The latch is listed under ``[[allow]]`` with its
reason. Every other check passed, setup and hold in both modes at every corner among
them, and the pending area rows were removed.

a-area-2: revision A signed off within its area goal
----------------------------------------------------

The main checkout built revision A again from placement at commit 4ee6606, with the
scan inputs buffered, 8 threads: placement 11.6 minutes, tree 8.4, global route 23.1,
detailed route 32.1 (0 violations), repair stage 16.7, final stage and GDS 7, so
1 h 41 min from placement to GDS. Sign-off and the own checks then ran at 6 threads
beside revision B's rounds, with the lock compared (commit 62119ad, which only adds the
latch to ``[[allow]]`` and removes the pending rows)::

   [INFO FLW-0944] Scan links 28610 um (24430 um before), 15 buffers left without loads removed
   Hold margins: scan inputs 5.0 ps, data inputs 8.0 ps on 1167 clock pins, macros 10.0 ps on 20
   [INFO RSZ-0046] Found 1742 endpoints with hold violations.
   Hold buffers: 2210, by cell: HB3xp67_ASAP7_75t_L 161 HB1xp67_ASAP7_75t_L 396 HB4xp67_ASAP7_75t_L 1410 HB2xp67_ASAP7_75t_L 243, 802 size changes
   worst slack max 28.60
   worst slack min 2.57
   slow corner: worst setup slack 10.30 ps, worst hold slack 9.72 ps
   fast corner: worst setup slack 286.74 ps, worst hold slack 0.97 ps
   Hold margins: scan inputs 2.0 ps, data inputs 7.0 ps on 1072 clock pins, macros 4.0 ps on 20
   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   Repair stage: 15.7 min, cells changed 10, nets rerouted 10

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  electrical   13 of 13 items passed, 171 s
   PASS  slack        48 of 48 items passed, 175 s
   PASS  power        4 of 4 items passed, 989 s
   PASS  mutants      2 of 2 items passed, 1648 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS xbar-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   scan_shift: PASS 8 chains, 2234 shifts, longest chain 1109, chain lengths 1108 1108 1108 1109 1108 1108 1108 1109
   vt_mix: PASS SLVT 6.42% of 52939 cells (3398 SLVT), limit 25%
   utilization: PASS 48.18% (cells 7374.4 + macros 7490.6 um2 over core 30850.7 um2), target 48 +/- 1 points
   port_skew: PASS 1141 port registers, worst skew clk slow -30.7 ps against 61.0 ps
   four_state_sim: PASS
   clock_rule_spacing: PASS 185 trunk nets, 0 close pairs (none), 0 trunk nets without the rule

Each own check also rejected its damaged input. The repair stage needed only 7 endpoints
here against 476 in a-area-1, whose first flops of four chains hung on their scan inputs
with no buffer and whose data inputs had less room after global routing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Revision A, sign-off figures
     - Release-4 (release 1.3)
     - a-area-2
   * - ``cell_area_um2`` (goal at most 8,200)
     - 8,540.2
     - 7,666.4
   * - Standard cells placed
     - 61,288
     - 52,939
   * - Hold buffers
     - 10,631, 1,082.0 um2
     - 2,215, 199.3 um2
   * - ``power_mw`` (goal at most 107.1)
     - 106.49
     - 106.16
   * - Clock, sequential, combinational power (mW)
     - 3.01, 4.20, 5.35
     - 3.02, 4.22, 4.99
   * - Setup slack at SS, TT, FF (ps)
     - +17.3, +318.5, +459.4
     - +10.3, +317.6, +476.3
   * - Hold slack at SS, TT, FF (ps)
     - +38.5, +21.7, +10.0
     - +10.8, +8.3, +2.4
   * - Shift setup at SS
     - +5.36 ns
     - +4.71 ns
   * - Clock-pin slew at TT, port-register skew
     - 50.8 ps, 31.1 ps
     - 53.4 ps, 30.7 ps
   * - Wire length, vias
     - 414.0 mm, 615,664
     - 412.6 mm, 578,701
   * - Static drop VDD, VSS
     - 1.94%, 1.87%
     - 1.94%, 1.87%
   * - Scan chains, shifts per pattern
     - 7 x 1,255 or 1,256 and 78, 1,256
     - 6 x 1,108 and 2 x 1,109, 1,109

Setup at SS is 7 ps lower than in release 1.3. The repair before routing aims 25 ps above
the limit on the estimate, as before. The worst endpoint stood at +28.6 ps in the flow's
estimate after global routing and at +10.3 ps on extraction, 18.3 ps lower, where
release 1.3 lost 7.9 ps (+25.2 to +17.3). Run setup-corr later compared the setup
estimate with extraction by endpoint: the estimate overstates the slack of clock gates'
enables most, because it clocks the gates late.
Hold at FF is lower because the repair stage now keeps 2 ps on scan inputs and 7 ps only
on data inputs, where it kept 10 ps everywhere.

Not checked in this record: a clean checkout's rebuild (release-5 is to do that), and
``--release`` and the views.

``runs/a-area-2.png``, the README's picture, was made from revision A's final database of
this run by ``flow/layout_image.tcl`` and scaled to 560 pixels wide and 128 colours with
ImageMagick's ``convert``.

.. image:: a-area-2.png
   :width: 300
