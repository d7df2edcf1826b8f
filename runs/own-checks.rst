Own checks on freeze-a
======================

``make own-checks`` on the routed database of freeze-a (``6_final.odb``; utilization on
``2_floorplan.odb``), 2 threads. Every check passed, and every one rejected its damaged
input for the reason it was built to find. The lines below are the checks' own verdicts.

::

   scan_shift: PASS 8 chains, 2496 shifts, longest chain 1240, chain lengths 1240 1240 1240 1240 1240 1240 1240 77, 6_final.odb
   check-scan-bad: PASS scan_shift rejects chain 3 with its last stage bypassed (chain 3: 1240 stages, 1257 bits compared, 622 wrong)
   vt_mix: PASS SLVT 6.88% of 59187 cells (4073 SLVT), limit 25%
   check-vt-bad: PASS vt_mix rejects the swapped copy (vt_mix: FAIL SLVT 52.91% of 59187 cells (31318 SLVT), limit 25%)
   utilization: PASS 48.04% (cells 7330.0 + macros 7490.6 um2 over core 30850.7 um2), target 48 +/- 1 points
   check-util-bad: PASS utilization rejects the damaged floorplan (utilization: FAIL 43.49% (cells 7330.0 + macros 6086.1 um2 over core 30850.7 um2), target 48 +/- 1 points)
   port_skew: PASS 1140 port registers, worst skew clk slow 40.8 ps against 61.0 ps
   check-skew-bad: PASS port_skew rejects the delayed register (port_skew: FAIL 2 register arrivals out of limit over 1140 port registers, worst clk slow 137.2 ps against 61.0 ps)
   four_state_sim: PASS
   check-four-state-bad: PASS four_state_sim rejects axi_bvalid without reset (unknown axi_bvalid[0] in cycle 8)

The port-register skew check reads the limit as the larger of 5% of the period and
30 ps. Against 30 ps alone it would fail, since its worst register is 40.8 ps from the
mean, which is the figure that sign-off's clock check also gives and passes. The scan shift
simulation is two-state and has no delays, so it checks the chains' order and
inversion, not shift timing, which sign-off's shift mode covers.
