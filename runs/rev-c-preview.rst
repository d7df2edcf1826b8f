rev-c-preview: revision B's database under the revision C constraints
======================================================================

Before any round of revision C, we timed revision B's final database (run b-area-1, the
layout of release 1.4) with the revision C constraints (``XBAR_REV=c``, 1,136.3 ps) in the
functional mode, on the parasitics that sign-off extracted for B, at SS, TT and FF
(``make XBAR_REV=b timing-rev-c``, ``scripts/rev_c_preview.tcl``). Each corner reads its
own SPEF, as sign-off does. The report is ``build/checks/b/timing_rev_c.rpt``; the lines
below are from it::

   slow corner: setup WNS -18.4 ps, TNS -1038.3 ps; hold WNS 9.7 ps, TNS 0.0 ps
   typical corner: setup WNS 275.8 ps, TNS 0.0 ps; hold WNS 8.3 ps, TNS 0.0 ps
   fast corner: setup WNS 428.4 ps, TNS 0.0 ps; hold WNS 2.4 ps, TNS 0.0 ps
   slow max: WNS -18.4 ps, TNS -1038.3 ps, failing endpoints 139, endpoints below +50 ps 581
   slow min: WNS 9.7 ps, TNS 0.0 ps, failing endpoints 0, endpoints below +50 ps 6872
   typical min: WNS 8.3 ps, TNS 0.0 ps, failing endpoints 0, endpoints below +50 ps 10751
   fast min: WNS 2.4 ps, TNS 0.0 ps, failing endpoints 0, endpoints below +50 ps 13818

Only setup at SS fails. Hold does not depend on the period, so its figures are B's.

.. list-table:: Failing setup endpoints at SS
   :header-rows: 1

   * - Start unit
     - End unit
     - Endpoints
   * - ``u_allocator``
     - ``u_allocator``
     - 63
   * - ``g_port[3].u_rx``
     - ``u_allocator``
     - 45
   * - ``g_port[1].u_rx``
     - ``u_allocator``
     - 14
   * - ``g_port[2].u_rx``
     - ``u_allocator``
     - 9
   * - ``g_port[0..2].u_tx``
     - the same ``u_tx``
     - 5
   * - ``g_port[2..3].u_rx``
     - ``g_port[2..3].u_buffer``
     - 3

By end unit that is 131 in ``u_allocator``, 5 in the transmit ports and 3 in the VC
buffers. The allocator's paths are the grant loop, started by an output's ``room_q``, an
input VC's head state or a receive port's append registers, and ending at an allocator
clock gate's enable or at an output VC's ``count_q``, ``below_q`` or ``shared_use_q``.

The ten worst paths
-------------------

The report reads each of the ten worst paths cell by cell (threshold voltage, drive,
delay, fanout, load, wire delay to the next pin, the spread of the net's pins, and
whether the net also carries a scan link). Clock arrival is from the clock pin of the
launching and the capturing register.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start -> end
     - Cells (SLVT)
     - Cell / wire delay (ps)
     - Clock at launch / capture (ps)
   * - -18.4
     - ``g_port[2].u_rx.append_out_vc[2]`` -> ``g_output[0].shared_use_q[2]``
     - 23 (20)
     - 1,006.0 / 57.4
     - 365.8 / 309.3
   * - -18.4
     - ``g_port[0].u_tx.link_state[2]`` -> replay gate enable
     - 19 (9)
     - 933.5 / 43.8
     - 363.9 / 274.0
   * - -18.2
     - ``g_output[2].room_q`` -> ``g_input[3].g_vc[7]`` second gate enable
     - 24 (21)
     - 944.3 / 75.9
     - 353.5 / 293.0
   * - -18.1
     - ``g_input[0].g_vc[4].head_valid_q`` -> ``g_input[2].g_vc[2]`` second gate enable
     - 22 (17)
     - 929.4 / 63.8
     - 365.5 / 277.4
   * - -18.0
     - ``g_port[3].u_rx.append_out_port[0]`` -> ``g_output[2].g_vc[3].below_q``
     - 20 (11)
     - 970.3 / 40.6
     - 388.0 / 312.6
   * - -17.5
     - ``g_port[1].u_rx.append_kind[1]`` -> ``g_input[3].g_vc[5].second_valid_q``
     - 23 (18)
     - 985.4 / 84.1
     - 339.3 / 313.5
   * - -17.2
     - ``g_port[2].u_rx.in_flit_q[83]`` -> ``g_port[2].u_buffer.empty``
     - 21 (6)
     - 1,004.7 / 66.6
     - 359.2 / 313.7
   * - -16.2
     - ``g_output[1].room_q`` -> ``g_output[1].g_vc[0].count_q[7]``
     - 24 (17)
     - 972.3 / 84.9
     - 356.0 / 310.5
   * - -16.0
     - ``g_port[3].u_rx.append_out_port[0]`` -> ``g_input[2].g_vc[6].second_valid_q``
     - 22 (15)
     - 967.4 / 52.8
     - 388.0 / 314.1
   * - -15.2
     - ``g_output[2].room_q`` -> ``g_input[3].g_vc[4]`` second gate enable
     - 24 (21)
     - 944.3 / 73.5
     - 353.5 / 293.1

The worst path launches from a receive port's append register, behind the ICGx4 of the
append group, at 365.8 ps, and is captured by a flop behind the ICGx2 of an output's
shared-use group at 309.3 ps. Its 23 cells are 20 SLVT and two LVT (an OA211x2 of
56.0 ps and an OR3x1 of 34.2 ps), with the LVT launching flop (SDFHx1, 83.7 ps). Two
heavy nets lead it, a BUFx5 with 23 loads (40.7 ps, then 19.2 ps of wire to the
path's load) and a BUFx4f with 21 loads (42.3 ps and 9.0 ps). An OR4x2 with 15 loads
takes 72.7 ps::

   pin                                            cell                   vt    delay  slew  fo  load  wire
   g_port[2].u_rx.append_out_vc[2]$_DFF_P_/QN     SDFHx1_ASAP7_75t_L     LVT    83.7  49.4   2   3.4   1.3
   place7130/Y                                    BUFx5_ASAP7_75t_SL     SLVT   40.7  55.5  23  26.9  19.2
   place7129/Y                                    BUFx4f_ASAP7_75t_SL    SLVT   42.3  42.4  21  16.5   9.0
   _46922_/Y                                      OA211x2_ASAP7_75t_L    LVT    56.0  19.7   1   0.7   0.1
   _46923_/Y                                      OR3x1_ASAP7_75t_L      LVT    34.2  14.1   1   0.6   0.0
   _63345_/Y                                      OR4x2_ASAP7_75t_SL     SLVT   72.7  80.8  15  16.0   9.0

The frozen tree sets the capture before the launch on all ten paths, by 25.8 to 89.9 ps.
The five paths that end at a clock gate's enable lose 60.4 to 89.9 ps that way, because
the gates sit one level above the flops that they clock. Path 2 shows the other kind of
path that the rounds must mend: 10 of its 19 cells are LVT, and an OA33x2 and an
OAI21x1 each drive 64 to 66 um of wire (16.0 and 17.7 ps).

Scan links on critical flops
----------------------------

Of the 24 registers that start the 581 paths below +50 ps, 19 drive the scan input of the
next flop in their chain from the same QN output as their logic, and 5 carry no scan
input on their own output. Most of those links are short: 14 are under 5 um (0.3 to
3.6 um), and five are longer::

   g_port[0].u_tx.link_state[2]$_SDFF_PP0_/QN     6 endpoints, worst -18.4 ps, scan link 7.4 um
   g_port[1].u_rx.append_kind[1]$_SDFF_PP0_/QN     26 endpoints, worst -17.5 ps, scan link 9.6 um
   g_port[2].u_tx.next_seq_q[1]$_SDFF_PP0_/QN      15 endpoints, worst  -0.6 ps, scan link 64.3 um
   g_port[1].u_tx.oldest_q[0]$_SDFF_PP0_/QN        16 endpoints, worst  +3.1 ps, scan link 6.6 um
   u_allocator.g_input[1].last_grant_q[1]/QN        1 endpoint,  worst +14.8 ps, scan link 11.9 um

A scan input (0.57 fF on SDFHx1) costs about as much as the BUFx2 (0.52 fF) that would
take it off the net, so only the wire of a long link is worth a buffer.

Figures for the plan
--------------------

On the worst path to each of the 376 endpoints below +25 ps (139 failing), we counted
897 LVT cells, clock tree buffers included (most often AO21x1, AND2x2, NOR2x1, OA21x2,
XNOR2x2 and OR3x1), and 46 nets of 15 loads or more, among them BUFx6f drivers of 41 and
43 loads and a BUFx5 of 52. B has 3,633 SLVT cells of 52,957 standard cells (6.86%), so
the cap of 25% leaves room for about 9,600 more.

Not checked in this run: the shift mode, which does not depend on the functional period.
