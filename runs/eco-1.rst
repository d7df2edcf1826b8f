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

The script calls ``detailed_route`` with none of the flow's router settings, so the
router most likely worked on the whole design with the wrong layer range and pin
access, rather than on the 247 nets. The next attempt will take the flow's own
arguments and check the number of nets that the router works on before it starts.
Until then the stage is not in the chain to GDS, and the routed database of freeze-a
stands unrepaired.
