eco-b2: revision B rounds, second try, stopped in round b2
===========================================================

The second try of ``make XBAR_REV=b eco-b`` on the same start as eco-b1 (revision A's
final database of clean-a2), with the changes that eco-b1 called for: rounds after b1 aim
their sizing at 35 ps instead of 10 ps, and use no pin swaps, no load splitting and no
gate clones (commit a7f850a, 8 threads).

Round b1 repeated eco-b1 exactly, as its path through the script had not changed::

   Round b1: 25.2 min, instances touched 376, nets rerouted 22
   slow corner: worst setup slack -10.8 ps, TNS -37.2 ps, worst hold slack 27.2 ps
   fast corner: worst setup slack 224.6 ps, TNS 0.0 ps, worst hold slack 5.2 ps

Round b2 swapped 21 cells to SLVT (-9.5 ps estimated) and then ran the sizing at 35 ps.
The wider margin reached many more nets, and twenty of them were nets that the global
router could not read back as trees. The round leaves each such net out and starts the
repair again, and it stops after twenty, which it reached before the first pass ended::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_59402_/Y' and net '_24542_' at grid (73815, 110865): found route to 1 pins, expected 10
   Error: eco_b_round.tcl, 353 Setup repair failed: RSZ-0074

No database of round b2 was written, so this try has no figures beyond b1's.

Cause. On a routed database the global router builds its routes from the routed wires,
and for some nets it does not reach every pin from them. A full ``global_route`` does not
help, because it routes only nets without wires (it found none). The repair needs a tree
for every net that it changes, so the wider the margin, the more of these nets stop it.

Next. Remove the wire of such a net, so that the incremental global router routes it
afresh, instead of leaving the net out. The net is then routed again in detailed routing,
which it would be anyway once a cell on it changes. That was the third try (eco-b3).

Not run: rounds b2 and b3 to the end, the final stage, the GDS and sign-off for this try.
