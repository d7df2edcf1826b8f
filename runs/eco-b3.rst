eco-b3: revision B rounds, third try, stopped in round b1
==========================================================

The third try changed how a round treats a net whose routed wire the global router can't
read back as a tree (RSZ-0074). Instead of leaving the net out of the repair, which
stopped eco-b2 after twenty such nets, the round removed the net's wire and connected one
of its pins again, so that the incremental global router would route it afresh, and the
detailed router would route it again (commit 0adc7d3, later reverted).

A scratch session had tried this on round b1's database before the repair: with the
wires of eight such nets removed, a repair at 35 ps ran through without RSZ-0074 and
reached +8.3 ps by its own estimate::

   RSZ-0074 count with wires removed on 8 nets: 0
   worst slack max 8.3

Inside a round, with the wire removed while the repair was already running, it did not
work. The first net was handled, and the next one that stopped the repair already had no
wire, so the round stopped::

   Net _08190_ loses its wire and is routed again
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_48984_/Y' and net '_15221_' at grid (71535, 55575): found route to 1 pins, expected 4
   Error: eco_b_round.tcl, 374 Setup repair failed again on net _15221_

Why ``_15221_`` had lost its wire was not found. The round script went back to the
version of eco-b1, whose rounds reach the best database so far (-16.4 ps at SS), so that
``make XBAR_REV=b eco-b`` rebuilds that database.

Not run: any round after b1 of this try, its final stage, GDS and sign-off.
