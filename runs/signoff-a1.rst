signoff-a1: first sign-off of xbar-a
====================================

``signoff run signoff/xbar.toml -D rev=a`` on the routed database of freeze-a, before
any repair on the routed database, in five groups side by side (``--only``, each with
its own ``--out``): timing, logic, layout, decks and gate simulation. The design-side
groups (lock, design, bench, mutants, coverage) are those of bench-ci. It is not a
``make signoff`` run from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures and cause
   * - slack
     - fail
     - setup -18.7 ps at SS (23 of 19,056 endpoints, -191 ps in all), worst from
       ``g_port[3].u_tx.link_failed`` to an allocator clock-gate enable; hold -4.6 ps at
       FF (15 endpoints, register file read data and VC buffer inputs) and -0.24 ps at SS
       (``tx1_credit_valid``). TT setup +289 ps, FF setup +449 ps. Shift mode: setup
       +5.6 ns, hold as in ``func``.
   * - clocks
     - fail
     - clock-pin slew 137 ps at TT against 60 ps on 14 pins of one gated branch
       (``u_allocator.g_input[3].grant_valid_q``). Port-register skew 40.8 ps, mean
       arrival 357 ps (``clk``) and 398 ps (``axi_clk``) at SS.
   * - electrical
     - fail
     - 29 pins over the 320 ps slew limit at SS (worst 328 ps), and three scan outputs
       (``scan_out[2]``, ``[6]``, ``[7]``) driven straight by their last flop, because the
       chains are stitched after the flow has buffered the ports.
   * - structure
     - fail
     - the allowance for ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` was written as a
       range, which matches nothing. Fixed in the configuration (one entry per bit).
   * - gatesim
     - fail
     - 22 of 24. Only ``start_races`` fails, on both netlists, as on the RTL (M-2).
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - size, equiv, rtl, crossings
     - pass
     - 49,607 cells synthesized, 8,761 registers, no crossing
   * - placement, macros, grid, routing
     - pass
     - 0 router violations, 403,239 um of wire, utilization 52.6% after repair
   * - power, ir
     - pass
     - 109.0 mW on the workload (94.0 mW of it in the macros), static drop 2.79%
       (19.5 mV) against 3%
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - lvs
     - pass
     - pins and ports traced on the GDS, macros as their LEF pins
   * - drc
     - pass
     - the kit's deck in 71 windows, 20 minutes, nothing found

The timing, electrical and clock misses go to a repair stage on the routed database
(``make eco``, ``flow/eco_route.tcl``), which this run led to. Figures recorded in
runs/signoff.csv come from the timing group of this run.

signoff-a2: the whole run
-------------------------

After the structure allowance was fixed and the misses above were listed in
``signoff/pending``, the whole configuration ran in one go on the same database
(``signoff run signoff/xbar.toml -j 12 -D rev=a --record``, 19 minutes)::

   SIGNOFF OPEN xbar-a (not signed off): 21 passed; open: bench, coverage, mutants,
   gatesim, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Every figure equals signoff-a1's. The figures are in runs/signoff.csv. This run is not
yet the ``make signoff`` run from a clean checkout that the release needs.
