release-4: the clock tree for its loads in a clean run, release 1.3
===================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit af390a8 beside the locked
limits, with an empty build folder and its own HOME, on a machine with 15 cores. Since
release-3 the clock tree stage, revision B's rounds, the power goals of the locked
limits and documents changed, so every stage from the clock tree on was built afresh.
The run took 2 h 39 min (07:27 to 10:06), against 4 h 35 min for release-3, because
detailed routing took 30 minutes where it took 93.

Revision A
----------

Synthesis to GDS took 1 h 29 min (07:27 to 08:56). Detailed routing took 26 minutes in
the router (30 for the step, peak 11.7 GiB). Placement is as in release-3, and every
later database is identical to run a-power-1's in the main checkout::

   c613df27663462dc1d48391a5f050d26b0fb8175  3_place.odb (as release-3)
   42be7067c847b21fa9769808d1274ee69312588a  4_cts.odb
   e0bd506fe0db3782729e73a02b2e10fb4a778ae3  5_1_grt.odb
   95058b758d81ad370f42d4cfed7c30a05b429374  5_2_route.odb
   7a8bd4c65967c8a8549fdad387b56467b0a2c4a9  5_route.odb (after the repair stage)
   8f2f951778192605febb922a54106f6d0704248d  6_final.odb

The GDS has the same size as a-power-1's and differs only in the dates of its library
and structure headers (168 records of types BGNLIB and BGNSTR, every other record equal).
Sign-off passed with the lock compared, in 17 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        48 of 48 items passed, 222 s
   PASS  power        4 of 4 items passed, 611 s
   PASS  ir           2 of 2 items passed, 741 s
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=8540.2 wire_length_um=4.1398e+05 power_mw=106.49 period_ns=1.2195 setup_slack_ns=0.017269 hold_slack_ns=0.010001 timed_endpoints=40206 ...
   SIGNOFF PASS xbar-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` left ``runs/signoff.csv`` as a-power-1 had written it. The own checks passed
and rejected their damaged inputs::

   scan_shift: PASS 8 chains, 2528 shifts, longest chain 1256
   vt_mix: PASS SLVT 5.57% of 61288 cells (3414 SLVT), limit 25%
   utilization: PASS 48.18% (cells 7374.4 + macros 7490.6 um2 over core 30850.7 um2)
   port_skew: PASS 1141 port registers, worst skew clk slow -31.3 ps against 61.0 ps
   four_state_sim: PASS

Revision B
----------

The rounds started at 09:19 from revision A's final database and took 16.7, 1.0 and 1.0
minutes. Round b1 touched 250 instances and rerouted 41 nets, and the other two changed
nothing. Every round's database is identical to b-power-2's::

   Round b1: 16.7 min, instances touched 250, nets rerouted 41
   slow corner: worst setup slack 13.8 ps, TNS 0.0 ps, worst hold slack 32.8 ps
   fast corner: worst setup slack 242.0 ps, TNS 0.0 ps, worst hold slack 10.1 ps
   00fde470a9b2bf5236dc7ce5e414da3592dcc416  6_eco_b3.odb, 6_final.odb (as b-power-2)

Sign-off passed with revision B's own clocks, the lock and the frozen start included::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 197 s
   PASS  power        4 of 4 items passed, 631 s
   PASS  ir           2 of 2 items passed, 797 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=108.63 period_ns=1.1764 setup_slack_ns=0.013795 hold_slack_ns=0.010083 timed_endpoints=40206 ... eco_touched_cells=250
   SIGNOFF PASS xbar-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` left ``runs/signoff.csv`` as b-power-2 had written it. The own checks
passed and rejected their damaged inputs::

   scan_shift: PASS 8 chains, 2528 shifts, longest chain 1256
   vt_mix: PASS SLVT 5.95% of 61298 cells (3645 SLVT), limit 25%
   port_skew: PASS 1141 port registers, worst skew clk slow -31.4 ps against 58.8 ps

``make signoff`` ended with exit 0 at 10:06. In the same checkout ``make
check-clock-wires check-clock-wires-bad`` then compared every clock net of B's final
database with A's::

   clock_wires: PASS every clock net's wires are the same, 981 nets
   check-clock-wires-bad: PASS the comparison rejects a clock net with a via removed

Trunk spacing rule
------------------

Both final databases carry the trunk rule on all 186 trunk nets. The check of the rule
that the main checkout gained after af390a8 (``make check-clock-rule``, run b-power-3)
was run from the main checkout on this run's databases. It passes on revision A and
finds three nets of revision B that round b1 rerouted 18 nm from a trunk on M3, where
the rule asks for 36 nm::

   clock_rule_spacing: PASS 186 trunk nets, 0 close pairs (none), 0 trunk nets without the rule      (A)
   clock_rule_spacing: FAIL 186 trunk nets, 3 close pairs (M3 3), 0 trunk nets without the rule      (B)

These are net5770, net18627 and ``_36364_``, as in b-power-2. They meet the layer's own
spacing, which is what sign-off checks, as its routing check says::

   PASS  routing      6 of 6 items passed, 1265 s
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

That line is from revision B's release bar, below. The stage that routes such nets again
runs after the rounds only since commit 7893ef0, so release 1.3 keeps them.

Release bars
------------

In the same checkout, ``signoff run signoff/xbar.toml -D rev=a --release`` and
``signoff run signoff/xbar-b.toml --release``, each at 4 threads with its own output
folder, compared the figures with ``runs/signoff.csv`` as ``--record`` had left it::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xbar-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xbar-b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off views
--------------

``make views`` and ``make views-read-bad`` ran for both revisions in the release checkout
on this run's final databases, with sign-off's SPEF. Sizes in bytes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - Revision A
     - Revision B
   * - ``xbar.gds``
     - 83,577,602
     - 83,575,792
   * - ``xbar.lef``
     - 186,323
     - 186,323
   * - ``xbar_SS.lib``, ``xbar_TT.lib``, ``xbar_FF.lib``
     - 979,860, 977,448, 976,207
     - 979,872, 977,453, 976,206
   * - ``xbar.v``, ``xbar_pg.v``
     - 7,530,700, 15,892,200
     - 7,532,134, 15,894,142
   * - ``xbar_SS.spef`` (and the same for TT and FF)
     - 96,944,255
     - 96,945,907
   * - ``xbar_func.sdc``, ``xbar_shift.sdc``
     - 550,722, 1,309,690
     - 552,882, 1,311,850

The read-back passed on both. The netlist sessions give the functional slack of
sign-off to within 1 ps::

   netlist_SS_func: setup slack 17.3 ps, hold slack 38.5 ps       (A)
   netlist_FF_func: setup slack 460.3 ps, hold slack 10.0 ps      (A)
   netlist_SS_shift: setup slack 5357.0 ps, hold slack 38.5 ps    (A)
   netlist_SS_func: setup slack 13.8 ps, hold slack 38.2 ps       (B)
   netlist_FF_func: setup slack 436.0 ps, hold slack 10.1 ps      (B)
   netlist_SS_shift: setup slack 5357.1 ps, hold slack 38.2 ps    (B)
   views_read: ports 1197 in the LEF, the three Liberty views and the netlist
   views_read: PASS build/views/a
   views_read: PASS build/views/b

With the slow Liberty view cut in half the read-back failed as it must, on both
revisions::

   views_read: FAIL liberty_SS exited with 1: Error: 1866 build/views_work/a/bad/xbar_SS.lib
               line 17882, unterminated string constant
   views-read-bad: PASS the read-back rejects a truncated Liberty view

CI
--

``.ci/run`` in fresh clones with an empty HOME and 4 threads passed at commit af390a8 in
25.4 minutes, beside revision A's synthesis, placement and clock tree, and at commit
ec564eb in 14.4 minutes, beside revision B's release bar and views. Commit ec564eb runs
the testbench checks and the flow through placement side by side, where af390a8 ran them
one after the other. Both ended with::

   SIGNOFF PARTIAL xbar-a (not signed off): 4 passed; not applicable: lock; ...
   ci exit 0

Layout picture
--------------

``runs/release-4.png``, the README's picture, was made from revision A's final database
of this run by ``flow/layout_image.tcl`` (supply straps left out) and scaled to 560
pixels wide with ImageMagick's ``convert``.

.. image:: release-4.png
   :width: 300

Not run
-------

The release checkout did not read back the netlist with supplies (``xbar_pg.v``), and no
chip-level tool read the views. After the release the main checkout's read-back, which
now links that netlist against the cells' LEF views, passed on this run's views of both
revisions, and its damaged copy with one VDD pin open was rejected::

   netlist_pg: 160192 instances, 320384 supply pins                               (A)
   netlist_pg: 160200 instances, 320400 supply pins                               (B)
   views_read: ports 1197 in the LEF, the three Liberty views and both netlists
   views_read: FAIL netlist_pg exited with 1: Error: 1 supply pins unconnected, 0 on the wrong supply
   views-read-bad: PASS the read-back rejects a truncated Liberty view and a cell with its VDD pin open

Revision B's trunk stage (commit 7893ef0) was run only in the main checkout
(b-power-3 and b-power-4), not in a release run.
