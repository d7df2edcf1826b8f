rev-b-preview: revision A's database under the revision B constraints
======================================================================

Before revision B's ECO rounds, we timed revision A's final database of clean-a2 with the
revision B constraints (``XBAR_REV=b``, 1,176.4 ps) in the functional mode, with the
parasitics that sign-off extracted for A (``make timing-rev-b``, commit ac91927). Each
corner reads its own SPEF, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing setup endpoints
     - Hold WNS (ps)
   * - SS
     - -26.3
     - -434.4
     - 48
     - +27.7
   * - FF
     - +430.9
     - 0
     - 0
     - +7.2

The failing endpoints by unit at SS are 42 in ``u_allocator``, 5 in ``g_port[1].u_tx`` and
1 in ``g_port[2].u_buffer``. The ten worst, by start and end unit::

   -26.3  g_port[3].u_tx  -> u_allocator  link_failed -> g_input[3].g_vc[5].u_second_gate.u_icg/ENA
   -23.4  g_port[3].u_tx  -> u_allocator  link_failed -> g_input[3].g_vc[0].u_second_gate.u_icg/ENA
   -20.1  g_port[3].u_tx  -> u_allocator  link_failed -> g_input[3].g_vc[3].u_second_gate.u_icg/ENA
   -18.9  g_port[3].u_tx  -> u_allocator  link_failed -> g_input[3].g_vc[2].u_second_gate.u_icg/ENA
   -18.6  g_port[3].u_tx  -> u_allocator  link_failed -> g_input[3].g_vc[4].u_second_gate.u_icg/ENA
   -17.9  u_allocator     -> u_allocator  g_output[0].room_q -> g_input[2].g_vc[6].u_second_gate.u_icg/ENA
   -17.8  g_port[3].u_rx  -> u_allocator  append_out_vc[0] -> g_input[1].g_vc[6].u_head_gate.u_icg/ENA
   -17.2  g_port[3].u_tx  -> u_allocator  link_failed -> g_output[1].g_vc[6].count_q[6]/D
   -16.4  g_port[3].u_tx  -> u_allocator  link_failed -> g_input[3].g_vc[6].u_second_gate.u_icg/ENA
   -16.2  g_port[1].u_tx  -> u_allocator  link_failed -> g_input[0].g_vc[3].u_second_gate.u_icg/ENA

The worst path is the grant loop seen from a transmit port's failure flag. It takes
945 ps of logic through 22 cells, most of them already SLVT, and ends at an allocator clock
gate whose clock arrives 270 ps after the edge, against 392 ps at the launching flop. The
121 ps of skew against the path comes from the gate sitting higher in the register tree
than the flops. The tree is frozen for B, so the ECO works on the data path. Two nets on
it are heavily loaded (a BUFx3 with 22 loads and a BUFx6f with 32 loads, 49 ps of wire
to the critical load).

In clean-a1 the worst endpoints started at ``g_output[*].room_q``, with the same WNS
within 0.4 ps. The ECO therefore has a few tens of endpoints to mend by about 30 ps,
far inside the instance limit of 2,550.
