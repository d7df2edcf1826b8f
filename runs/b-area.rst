b-area: revision B on the smaller revision A
============================================

Revision B's rounds ran again on the new revision A, with the lines that they repeated
from the repair stage (clock freezing, the lists of changed cells and nets, the detailed
route with its retry) now in ``flow/eco_common.tcl``, which both source. The round
script computes its instance limit from the database that it starts from.

b-area-t1: rounds on run a-area-1
---------------------------------

A trial in a separate checkout of commit 112a7ac, with 4 threads, on run a-area-1's final
database (7,687.3 um2), whose scan inputs still lacked their buffers. At 850 MHz that
database starts 28.2 ps short at SS on 67 endpoints::

   slow corner: worst setup slack -28.2 ps, TNS -576.5 ps, worst hold slack 3.4 ps
   Setup endpoints failing at the slow corner: 67
   Instances of revision A without fill, tap and decap cells: 53102, limit 2124, touched in earlier rounds: 0
   Round b1: 36.1 min, instances touched 339, nets rerouted 33
   slow corner: worst setup slack 18.6 ps, TNS 0.0 ps, worst hold slack 3.3 ps
   fast corner: worst setup slack 255.5 ps, TNS 0.0 ps, worst hold slack 3.2 ps
   Round b2: 1.3 min, instances touched 0, nets rerouted 0
   Round b3: 1.4 min, instances touched 0, nets rerouted 0

Round b1 needed 339 touches against 250 on release 1.3's revision A, because A now ends
14.9 ps above its limit at SS where it ended 17.3 ps above, and its limit fell with A's
instance count (2,124 against 2,452). The worst hold slack at the fast corner stayed at
+3.2 ps and no round had a hold miss to repair. Standard-cell area after the rounds was
7,688.8 um2.

b-area-1: revision B signed off on run a-area-2
-----------------------------------------------

``make XBAR_REV=b eco-b`` in the main checkout at commit 62119ad, 8 threads, on a-area-2's
final database, beside A's sign-off. The rounds took 24.8 minutes, and the trunk stage
found no wire closer to a trunk than its rule::

   slow corner: worst setup slack -32.8 ps, TNS -870.2 ps, worst hold slack 9.7 ps
   Setup endpoints failing at the slow corner: 77
   Instances of revision A without fill, tap and decap cells: 52951, limit 2118, touched in earlier rounds: 0
   Round b1: 22.2 min, instances touched 252, nets rerouted 43
   slow corner: worst setup slack 21.7 ps, TNS 0.0 ps, worst hold slack 9.7 ps
   fast corner: worst setup slack 260.8 ps, TNS 0.0 ps, worst hold slack 2.4 ps
   Round b2: 1.3 min, instances touched 0, nets rerouted 0
   Round b3: 1.3 min, instances touched 0, nets rerouted 0
   Shapes of other nets closer to a trunk than its rule: 0

Sign-off with revision B's own clocks, the lock and the frozen start compared::

   PASS  frozen       11 of 11 items passed, 217 s
   PASS  slack        48 of 48 items passed, 202 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS xbar-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Revision B, sign-off figures
     - Release-4 (release 1.3)
     - b-area-1
   * - ``cell_area_um2`` (goal at most 8,220)
     - 8,541.4
     - 7,668.6
   * - ``power_mw`` (goal at most 109.3)
     - 108.63
     - 108.28
   * - Setup slack at SS, TT, FF (ps)
     - +13.8, +313.7, +436.0
     - +21.7, +315.9, +452.6
   * - Hold slack at SS, TT, FF (ps)
     - +38.2, +21.8, +10.1
     - +10.2, +8.3, +2.4
   * - Instances touched, limit
     - 250 (10 added, 240 resized or swapped), 2,452
     - 252 (18 added, 234 resized or swapped), 2,118
   * - Static drop VDD, VSS
     - 1.98%, 1.91%
     - 1.98%, 1.91%

The new revision A starts 32.8 ps short at 850 MHz on 77 endpoints, against 28.2 ps on
67 for a-area-1, and one round closed it with 252 touches, 12% of the new limit.

The own checks of revision B passed and rejected their damaged inputs::

   scan_shift: PASS 8 chains, 2234 shifts, longest chain 1109, chain lengths 1108 1108 1108 1109 1108 1108 1108 1109
   vt_mix: PASS SLVT 6.86% of 52957 cells (3633 SLVT), limit 25%
   port_skew: PASS 1141 port registers, worst skew clk slow -30.6 ps against 58.8 ps
   clock_rule_spacing: PASS 185 trunk nets, 0 close pairs (none), 0 trunk nets without the rule
   clock_wires: PASS every clock net's wires are the same, 971 nets

Release bars and views on the main checkout
-------------------------------------------

On the same databases, after the records above, ``signoff run signoff/xbar.toml -D rev=a
--release`` and ``signoff run signoff/xbar-b.toml --release`` ran at 4 threads each with
their own output folders, and ``make views`` and ``make views-read-bad`` for both
revisions::

   SIGNOFF PASS xbar-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   views_read: ports 1197 in the LEF, the three Liberty views and both netlists
   views_read: PASS build/views/a
   views_read: PASS build/views/b
   views-read-bad: PASS the read-back rejects a truncated Liberty view and a cell with its VDD pin open

The record checks (16 of 16 for A, 17 of 17 for B) compared the figures that the two
sign-off runs wrote to ``runs/signoff.csv``. Not checked in this record: a clean
checkout's rebuild with an empty build folder and HOME, which release-5 is to do.
