eco-1: repair on the routed database, stopped
=============================================

``make eco`` (``flow/eco_route.tcl``) on the routed database of freeze-a, to clear the
misses of signoff-a1.

With the parasitics extracted and read for each corner by itself, the session's slack
equalled sign-off's exactly::

   worst slack max -18.73
   worst slack min -4.58
   tns max -191.45

The repair itself went as planned. It put buffers on five output ports driven straight
by a flop or tie (``scan_out[2]``, ``[6]``, ``[7]``, ``axi_bresp[0]``, ``axi_rresp[0]``),
fixed two slew misses, resized 16 cells and added one buffer for setup on 42 endpoints,
and added 43 hold buffers for 23 endpoints. That touched 247 nets, whose wires were
removed for the router.

The incremental detailed route did not work. Its first pass had reached 60% with
1,152,581 violations and 29 GB after 11 minutes, so we stopped it::

   Completing 60% with 1152581 violations.
   elapsed time = 00:10:39, memory = 29239.52 (MB).

The memory (29 GB, more than the full route's 26.7 GB) and the count say that the
router worked on every net while the old wires were still in place, rather than on the
247 nets. A second session, stopped right after ``global_route -end_incremental``,
counted the nets that the router would take::

   DIAG signal nets 60208, with guides 59945, without wires 306

So nearly every net still carries route guides, and the detailed router routes every
net that has them. The next attempt keeps guides only on the nets without wires
before it starts the router, and takes the flow's own router arguments.
Until then the stage is not in the chain to GDS, and the routed database of freeze-a
stands unrepaired.
