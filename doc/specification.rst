Erriapus-XBAR specification
===========================

Erriapus-XBAR is the four-port switch inside our node controller. The node controller
joins four two-socket boards into one coherent eight-socket server. Each board has its
own node controller, and the four node controllers form a ring over cables. The switch
connects the two sockets of its board (ports 0 and 1) and the two ring neighbours (port
2 toward node n+1, port 3 toward node n-1). A flit from a socket either goes to the
other socket or onto the ring, and a flit from the ring either comes home to a socket
or passes through to the next node. Every route takes at most two ring hops.

Each port is a link of 128-bit flits with a 16-bit CRC, one flit per cycle in each
direction, with go-back-N retry and credit flow control per virtual channel (VC). The
receive halves of the four links sit on our west edge and the transmit halves on the
east edge, because the link layers flank us that way. So every flit crosses the block
from west to east exactly once, and the floorplan follows that flow.

The block is one flat level, ``xbar``, in the ASAP7 PDK, implemented with
OpenROAD-flow-scripts. We sign off revision A at 820 MHz first. Revision B at 850 MHz
is then made by timing ECO on revision A's routed database, with macros, pins, power
grid and clock tree frozen and no more than 4% of instances touched. The 850 MHz grade
belongs to the B stepping, and both revisions ship.

What is seen at the pins and registers, including every rule of the link protocol, is
given in the Erriapus-XBAR interface document. This document explains how the block is
built and derives its sizes and margins.

Block diagram
-------------

A flit arrives at ``rxP_flit`` and is captured in the input register of its
``rx_port``. The receive port checks the CRC and sequence number, works out the output
port and output VC of a head flit, and writes the flit into its ``vc_buffer``. It also
tells the ``allocator`` that the flit is there. The allocator keeps, for every input VC,
a linked list of the flits waiting in that input's buffer. Every cycle it grants at most
one flit per input and one per output. A grant reads the flit's entry from the VC
buffer, returns a credit to the upstream partner, and steers the ``crossbar``
multiplexer for the output. The flit lands in the transmit input register of the
``tx_port``, which gives it a sequence number, writes it to its ``retry_buffer``, adds
the ack fields and a fresh CRC, and drives it onto ``txP_flit``.

Acks and naks travel the other way inside the block. A receive port that accepts or
drops a flit passes the ack fields of that flit, and its own ack or nak to send, to the
transmit port of the same link, which sits on the far side of the block. The transmit
port frees retry entries on acks and replays on naks. Credits that the downstream
partner returns on ``txP_credit_valid`` enter the allocator through the transmit port.

The register file (``axi_regs``) holds the route and remap tables, link control and
counters. It runs on ``clk``, and its AXI4-Lite slave runs on ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Unit
     - Copies
     - Contents
   * - ``rx_port``
     - 4
     - input register, CRC check, sequence and ack decode, route and remap lookup,
       dateline class, buffer write, credit return, abort tails for a failed link
   * - ``vc_buffer``
     - 4
     - two ``fakeregfile_64x64`` macros side by side for 64 entries of 128 bits shared by
       all VCs, and the free list
   * - ``allocator``
     - 1
     - per input VC the list of entries with the kind and route of each, per output VC the
       owner, DISCARD flag and credit count, round-robin state, buffer read addresses
   * - ``crossbar``
     - 1
     - four 4:1 multiplexers of 128 bits plus sideband, registered at the transmit input
   * - ``tx_port``
     - 4
     - link state, sequence numbers, ack and nak handling, replay, ack timeout, CRC
       generation, idle control and start flits, credit intake
   * - ``retry_buffer``
     - 4
     - one ``fakeram_256x128`` macro
   * - ``axi_regs``
     - 1
     - AXI4-Lite slave on ``axi_clk``, register file and counters on ``clk``

The link state of a port lives in its ``tx_port``. The other units get registered copies
of it. That keeps the decisions of one link in one place, next to the retry buffer that
most of them concern. The receive half's copy shows FAILED only four edges after it
captured a flit that fails a check, so ``rx_port`` keeps a flag of its own, set by any
receive error and cleared when the port leaves WAIT, STARTING and UP, that stops it
taking flits, passing acks on and returning credits from the next cycle.

Pipeline and latency
--------------------

The pipeline has six register stages, E0 to E5, counted as edges of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Where
     - Work done before the edge
   * - E0
     - west
     - flit captured in the input register next to the pins
   * - E1
     - west, centre
     - CRC and sequence check, route and VC lookup, free entry taken, SRAM write, flit
       appended to its VC's list (append registered in the receive port)
   * - E2
     - centre
     - allocation, grant registered, credit sent toward the west pins
   * - E3
     - west
     - read address at the VC buffer, credit register next to the pins
   * - E4
     - east
     - SRAM data through the crossbar multiplexer into the transmit input register
   * - E5
     - east
     - sequence number, ack fields, CRC, output register at the pins

A flit on ``rxP_flit`` in cycle t therefore leaves on ``txP_flit`` in cycle t + 6 when
nothing stands in its way. Latency at the pins is defined and limited in the interface
document. The two cycles between 6 and the limit of 8 are kept for repeater stages that
placement may ask for on the long west-to-east buses. The first plan had a separate
crossbar register and came to 7, which two repeater stages would have taken past the
limit, so the SRAM read data now goes through the multiplexer straight into the transmit
input register.

Acks travel west to east in two registered stages. The receive port registers its ack
outputs once, and the transmit port registers them again on entry.

For E2 to allocate a flit that was appended at E1, the allocator takes the newly
appended flit of an empty VC from the append register as well as from its lists. That
bypass adds the wire from the west band to the allocator's loop, which the timing budget
below covers.

Link protocol
-------------

The protocol itself is in the interface document. Two of its sizes are set by the
pipeline.

Retry window. A sequence number has 8 bits, so at most 255 flits may be unacknowledged
at a transmit port. Otherwise an ack number could mean two different flits in the 256
entry retry buffer. Grants to a port stop (``tx_ready`` low) once
N - O + ``GRANT_TO_WRITE`` would reach 256. ``GRANT_TO_WRITE`` is a parameter of
``tx_port`` equal to the most flits that can be granted but not yet written to the retry
buffer. At the planned depth it is 5: three flits in the E2, E3 and E4 registers, the
grant made in the cycle in which the count is recomputed, and one cycle for ``tx_ready``
to reach the allocator. Each repeater stage on that path adds one, so a repeater stage
added later keeps the bound if the parameter follows it.

Ack round trip. With d cycles of link delay each way, a flit sent in cycle s is accepted
by a partner like ours at about s + d + 2, its ack leaves the partner at about s + d + 5
and reaches our retry logic at about s + 2d + 9. At d = 20 that is about 50 cycles,
far inside the window, so the window never limits throughput. The reset ack timeout of
512 cycles is ten times that round trip.

Virtual channels and deadlock freedom
-------------------------------------

The coherence protocol has four message classes (request, snoop, response, data), and
the ring carries them on three virtual networks: VN0 requests, VN1 snoops, VN2 responses
and data. A class must never wait behind another class that it depends on, so each VN
has VCs of its own. Where a VN has two VCs of one dateline class (at 7 or 8 VCs), bit 0 of
the source socket picks one, so the packets of one flow stay in one VC and stay in order.

The ring itself is a cycle, so each VN has two dateline classes. A packet enters the
ring in class 0 and moves to class 1 when it leaves through a port whose link crosses
the dateline (a DATELINE bit of CTRL, one per fabric port). Software sets the bit on
exactly one link of the ring in each direction. Class-1 VCs never wait for class-0 VCs
across the dateline, so no cycle of waits closes around the ring. Routes take at most two
hops, so a packet crosses the dateline at most once.

On the socket links the VC is the message class, because that is how the sockets number
them. A packet from a socket takes its VN from the REMAP table and starts in class 0. A
packet from a ring port keeps the VN and class of its input VC, so a REMAP write never
moves a packet already on the ring. In the first plan the socket VC number was read as VN
and class, which put two-hop snoops into class 1 before they reached the dateline.

The VC count ``NUM_VC`` (6 to 8, planned 6) is the one sizing parameter. It sets the
allocator's size and therefore our speed. We set it to 8, the count whose first
synthesis came nearest 50,000 cells (43,942 cells at 6, 46,397 at 7 and 49,420 at 8,
runs synth-vc6, synth-vc7 and synth-vc8). The two extra VCs are the class-0 and class-1
VCs of VN2, picked by the source socket's low bit. At 8 VCs the loop spans 32 input VCs
and 32 output VCs, and it still met 820 MHz after placement with 29 ps to spare (run
place-vc8).

Allocator
---------

The allocator is one combined VC and switch allocator. Every cycle each input picks one
requesting VC by round robin, and each output picks one of the inputs that picked it by
round robin. A grant consumes a credit, moves the VC's list head, updates ownership of
the output VC (a head takes it and a tail, single or abort tail frees it), and advances
both round-robin pointers. All of that state is read again in the next cycle, so the
allocator is a one-cycle loop across 24 input VCs and 24 output VCs at 6 VCs. This loop
sets the clock of the block.

We keep the loop short as follows:

- All its state is in the allocator's own flops, and the allocator is placed as one
  compact region.
- The kind, output port and output VC of the next flit of every input VC are held in
  registers, so the loop never reads an array. They are refilled from the entry list
  after each grant.
- The credit test is two registered flags per output VC: below RESERVED, and shared
  room left. They are computed for the next cycle from the current counts, for both
  outcomes of this cycle's grant, and a final 2:1 select on the grant picks one. The
  adder over all VCs of an output is therefore outside the loop. A credit that comes
  back is added to the counts and shows in the flags one cycle later, which only makes
  the test conservative.
- SLVT cells are used in the loop only.

A flit granted to a FAILED output, or to an output VC with DISCARD set, still reads its
entry and passes the crossbar with a discard bit, and the transmit port drops it. Such a
grant takes no credit and no sequence number. For a FAILED output the credit flags and
ready are forced true and the counts frozen, while ownership is still updated, so whole
packets drain through and the inputs behind the failed link do not block.

Credits and the credit loop
---------------------------

Each input's 64 entries are one pool. Every VC has 2 reserved entries, and the rest is
shared. The sender keeps the accounting, per output VC, and may send while the VC is
below its reserved count or the shared part has room. The receiver returns one credit for
each flit as soon as it is granted, since its entry is read in the next cycle, long before
a new flit can land in it.

A single VC can therefore fill 64 - 2 x (``NUM_VC`` - 1) entries, which is 54 at 6 VCs,
while every other VC keeps its 2 reserved entries free.

The credit loop between two switches like ours, with d cycles of link delay each way,
runs as follows. The sender grants a flit in cycle g, and it is on its pins in cycle
g + 4. It reaches the receiver at g + 4 + d, is granted there at g + 6 + d, and its credit
is on the receiver's pins at g + 8 + d. The credit reaches the sender's pins at
g + 8 + 2d, and the sender can grant with it at g + 10 + 2d. The loop is 10 + 2d cycles,
and a VC streams at one flit per cycle when it can hold that many flits.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``NUM_VC``
     - Entries one VC can hold
     - Loop it covers (cycles)
     - Link delay each way (cycles)
   * - 6
     - 54
     - 54
     - 22
   * - 7
     - 52
     - 52
     - 21
   * - 8
     - 50
     - 50
     - 20

So one VC streams at full rate up to 20 cycles of link delay each way at any planned VC
count. The first plan split the 64 entries evenly, 10 per VC at 6 VCs, and a single
stream got at most 10 flits per 10 to 11 cycles with no link delay at all.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 18 20

   * - Macro
     - Use
     - Count
     - Size (um)
     - Wrapper
   * - ``fakeregfile_64x64``
     - VC buffer, two per input for 128 bits
     - 8
     - 8.36 x 28.0
     - ``sram_2p_64x64``
   * - ``fakeram_256x128``
     - retry buffer, one per output
     - 4
     - 16.72 x 84.0
     - ``sram_1p_256x128``

Every macro sits behind a wrapper, and simulation uses our own models of the macros.
The kit's models have the wrong ports, and the single-port model ORs write data into the
array, where ours overwrites it. Both macros come with typical Liberty only, so we derate
them by 10% and count their 218 ps clock-to-output as 240 ps. Figures that rest on these
models are estimates. All macro pins are on M4 on the macro's left edge.

The VC buffer is written at E1 and read at E3 at the earliest, so it never reads an entry
in the cycle in which it is written. The retry buffer is single-port. A replay never
overlaps a write, because grants to the port are stopped and the flits in flight are
written before the replay reads.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 38 18 30

   * - Clock
     - Functional period
     - Shift period
     - Source
   * - ``clk``
     - 1219.5 ps (820 MHz), 1176.4 ps in revision B (850 MHz)
     - 10 ns
     - port
   * - ``axi_clk``
     - twice the ``clk`` period, rising edges aligned
     - 10 ns
     - port, declared as ``clk`` divided by 2

There are no asynchronous crossings. The register file runs on ``clk``, and the AXI
slave passes each access across by a four-phase handshake of registers. The slave raises
a request register with address, data and kind. The ``clk`` side performs the access in
one cycle and raises an acknowledge register with read data and response. The slave
then drops the request and responds, and the ``clk`` side drops the acknowledge. Every
path between the two clocks is a single-cycle synchronous path, and no synchronizer is
used. Every AXI pin is launched or captured by an ``axi_clk`` register only, because a
``clk`` register launching on the edge between two ``axi_clk`` edges would leave 10% of a
``clk`` period for the path to an AXI pin.

Each reset enters its domain through a ``reset_sync`` of two ``DFFASRHQNx1`` flops, kept
out of scan, that asserts at once and releases on the second clock edge. All other logic
uses synchronous reset from the synchronizer output, because no ASAP7 scan flop has an
asynchronous reset. Every valid output is therefore low from the first clock edge after
its reset pin falls. What each reset clears, and what happens to an access that meets
it, is in the interface document.

The minimum reset lengths follow from what each reset must clear:

- ``rst_n``, 8 ``clk`` cycles. The ``clk`` logic clears at the first edge. The AXI slave
  must then see the core reset at an ``axi_clk`` edge, which takes up to 2 ``clk``
  cycles, and finish an access in flight with SLVERR, which takes one more ``axi_clk``
  cycle. That makes 4 ``clk`` cycles, and we ask for twice that so that the slave sees
  the reset on at least three of its edges.
- ``axi_rst_n``, 4 ``axi_clk`` cycles. The slave clears at its first edge and drops its
  request, and the ``clk`` side drops its acknowledge one ``clk`` cycle later. Two
  ``axi_clk`` cycles clear the handshake, and the synchronizer's release needs two more
  edges.

Clock tree
~~~~~~~~~~

The clock tree follows the register groups of the floorplan. Every register group with
an enable has a clock gate of its own (ICG behind the ``clock_gate`` wrapper), 476 in
all and 474 of them on ``clk``, and these groups are small and compact. 418 gates clock
16 flops or fewer within a few microns (the allocator's rows and per-VC entries, the
register file's fields), 42 clock 17 to 40, and only 16 groups are wide: the 128-bit
input register of each receive port and output register of each transmit port, the
four crossbar output registers (95 flops each) and the four free lists (72 flops). The
other 1,122 registers have no enable and sit on the ungated tree.

The tree is built in the clock tree stage in these steps:

1. The 20 macro clock pins are taken off ``clk``. Left on, the tree builder gives them a
   macro tree of their own that runs ahead of the flops.
2. Each gate is sized and placed for its group (``flow/clock_gates.tcl``). The load is
   the pins plus a Steiner estimate of the wire at 0.18 fF per micron, and the gate size
   (ICGx1 to ICGx5) allows about 6 fF per unit of drive, so that the gates have about the
   same delay. Every size has the same 2.27 fF clock pin. The gate is placed at the
   centroid of its group. A group over 30 fF is halved across its longer side until each
   part is at most 24 fF, and each part gets a BUFx4 at its centroid behind the gate.
   Above 30 fF even an ICGx5 would give its flops more than the 60 ps of clock slew that
   sign-off allows at TT (59.6 ps at 36 fF with a 40 ps input). The gated nets are then
   left out of the tree builder's work.
3. The tree builder builds one tree to the 474 gates, in clusters of at most 6 within
   20 um, and one to the 1,122 ungated registers, joined at a BUFx12 root and balanced by
   its latency balancer. Leaves are BUFx4 and the levels above BUFx8. Dummy loads and the
   builder's own spacing rule are off.
4. The wide groups' gates are moved one level up the tree, from their leaf buffer to the
   net that feeds it, because their registers sit one BUFx4 after the gate. A gate that
   the builder hung on an inner branch gets a leaf buffer of its own
   (``flow/clock_gate_taps.tcl``). Port registers must stay within 5% of the period of
   the mean clock arrival. The flit registers are in the wide groups, and the valid and
   credit registers of the ports (``in_valid_q``, ``credit_valid_q``, ``credit_vc_q``,
   ``tx_valid_q``) have no gate and sit on the ungated tree, whose registers arrive a
   little before the gated ones.
5. The builder balances each clock alone, and the 79 ``axi_clk`` registers get a tree of
   two levels, about 300 ps ahead of ``clk`` at the slow corner. Every path between the
   AXI slave and the register file would then need that much hold delay. A chain of
   BUFx4 at the ``axi_clk`` pin brings the mean arrival of its registers to within 12 ps
   of the ``clk`` registers' in the flow's estimate.
6. Each macro gets a clock buffer at its pin edge, a BUFx12 for a VC buffer's two clock
   pins and a BUFx8 for a retry buffer's one, fed from the net above the leaf buffer of
   its nearest register on the ungated tree, so the macro is clocked at about the time
   of its registers. Hung on the leaf directly, a VC buffer's two clock pins (25 fF each) and
   the wire to them gave that leaf's far flops 150 ps of clock slew at the slow corner
   (run signoff-a1). Until release 1.3 the buffer was a BUFx4 on the leaf itself, which
   clocked each macro one buffer after its registers and cost every macro input about
   40 ps of hold at the fast corner (section Area).
7. The trunk nets, those that drive only tree buffers and gates, get the spacing rule
   ``clock_trunk``: double spacing on M3 to M7, the default on M1 and M2
   (``flow/clock_rules.tcl``). At a cell pin beside a rail double spacing can't be met,
   and the builder's own rule, which covered every layer, gave about 3,400 spacing
   markers on M1 and M2 once the routed wires were read back (run eco-4).
8. The SDC is read again with the tree built, so that port budgets count from the mean
   clock arrival, and setup and hold are repaired at both corners. Hold repair may use
   the HB delay cells, which the platform otherwise bars. A macro input needs about
   55 ps of hold at the fast corner, which is five plain buffers or one or two delay
   cells.

Trial cts-4 of this tree on release-3's placed database, in the flow's estimate at SS
(the signed-off figures of run a-power-1 are in its run record):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release-3 (tree builder alone)
     - Trial cts-4
   * - Tree buffers, delay buffers, dummy loads
     - 1,977, 56, 655
     - 496, 2, 0
   * - Gates by size
     - 476 ICGx1
     - 7, 210, 230, 23 and 6 of ICGx1 to ICGx5
   * - Cells from the ``clk`` pin to a register
     - 8 to 12
     - 6 (gated) or 8 (ungated)
   * - ``clk`` registers, first to last arrival (mean)
     - 401 to 503 ps (446)
     - 348 to 415 ps (381)
   * - Gate clock pins
     - 292 to 423 ps
     - 263 to 353 ps
   * - Clock power, own estimate at TT
     - 6.05 mW
     - 3.14 mW

Clock gates sit early in the tree and their registers come late, so the enable of a
gate has less time than a flop's data. In the allocator the enable is the grant, the end
of the one-cycle loop, and it needs the repair after the tree to meet timing.

Scan and clock gating
---------------------

Full scan uses ``SDFHx1`` flops, swapped in after floorplan. There are 8 chains of equal
length (within one flop), so a pattern takes as many shifts as the total divided by 8.
They are stitched twice:

1. After global placement (``flow/scan_stitch.tcl``), by clock gate. The flops of each
   gate form one unit at their centre, each ungated flop is a unit of its own, and the
   units are ordered along columns of the die, west to east and alternately up and down,
   then cut into equal chains. Chain 7 starts with the 78 ``axi_clk`` flops, grouped the
   same way, passes a lockup latch (``DLLx1``, open while ``axi_clk`` is low) and ends
   with the last 1,031 ``clk`` flops of the order.
2. After the clock tree (``flow/scan_order.tcl``), by arrival. Each chain keeps its flops,
   but its clock groups (a gate, or for ungated flops the leaf buffer) are put into bins
   of 10 ps of early clock arrival, which the fast corner gives, latest first, and each
   bin in column order. Each side of chain 7's latch is ordered by itself. So a hop
   between groups is captured earlier than it launches, or at most one bin later. A scan
   hop holds at the fast corner without a delay cell while its capture clock is at most
   about 10 ps late: the launching flop's clock-to-output less the scan input's hold, the
   8 ps uncertainty and the repair margin. Where the 5% OCV on the branches that two
   groups do not share takes that room, the hop gets a delay cell.

The lockup latch holds the last ``axi_clk`` flop's bit for half a period after each
rising edge, so the hop from ``axi_clk`` to ``clk`` holds whatever the skew between the
two trees, and it adds no shift cycle. In functional mode it opens on the falling edge of
``axi_clk``, which is a ``clk`` capture edge, so the hop to the next flop's scan input is
timed and repaired like any other. In shift mode both clocks come from their ports at
10 ns with aligned edges. The flow buffers the ports before the chains exist, so the
stitching step puts a BUFx2 of its own between each ``scan_in`` pin and its chain, and
between each chain's last flop and its ``scan_out`` pin. Until release 1.3 the chains
were stitched by location alone, with ``clk`` and ``axi_clk`` flops in separate chains:
seven chains of 1,255 or 1,256 flops and one of 78, so a pattern took 1,256 shifts. Now
the chains hold 1,108 or 1,109 flops and a pattern takes 1,109.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with ``scan_en`` on the
test enable. Synthesis maps them to ICGx1, and the clock tree stage sizes them for their
groups (section Clock tree). Every register group of 8 bits or more that has an enable is gated: the
pipeline data registers, the allocator's entry sideband and the configuration registers.
A gated register with a synchronous reset is gated with its enable ORed with reset, so
the reset value still gets in.

Flops and clock buffers are LVT. SLVT is kept for the allocator loop and the ECO rounds,
and must stay at or below 25% of cells.

Floorplan
---------

Outline
~~~~~~~

The outline is to be a rectangle 1.4 times as tall as it is wide, at a starting
utilization of 48% counted as standard cells plus macros over the core area. The crossbar is wire-bound, so
the utilization is kept low on purpose.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Macros, 8 x 8.36 x 28.0 + 4 x 16.72 x 84.0
     - 7,490 um2
   * - Standard cells, plan estimate
     - 7,000 um2
   * - Standard cells, first synthesis at 8 VCs, flops counted as scan flops
     - 7,283 um2 (run place-vc8)
   * - Core area at 48%, (7,000 + 7,490) / 0.48
     - 30,190 um2
   * - Width, sqrt(30,190 / 1.4)
     - 146.8 um, taken as 147 um
   * - Height, 1.4 x width
     - 205.6 um, taken as 206 um
   * - Utilization at 147 x 206 um
     - 47.9%

The outline is recomputed from the cell area of the first synthesis, snapped to the row
height (0.27 um) and the site width (0.054 um), and fixed at RTL freeze. The frozen
netlist (49,619 cells, 7,302.5 um2 of standard cells with the flops counted as scan
flops) gives a core of 148.392 x 207.900 um (30,850.7 um2) at 47.95% utilization and a
die of 152.712 x 212.220 um (32,408.5 um2), with a 2.16 um margin on every side (run
freeze-a). That outline is given in the flow's configuration since, so that a later
netlist keeps it. The derivation set the core to 1.4, and the margin then makes the die
1.390 times as tall as it is wide. That is 0.0103 from 1.4, outside the 0.01 that the
floorplan check allows on the die, so the outline misses its target, and the miss is
listed in ``signoff/pending``. The outline stays, because a new one would move the block's slot
in the chip. The sizes below are for the plan's 147 x 206 um and scale with it.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Region
     - x (um)
     - Contents
   * - west band
     - 0 to 48
     - For each port, in its quarter of the height from south to north: the input
       pipeline in a 14 um band at the pins, then the two VC buffer macros with their pin
       edges facing each other across a 15 um channel
   * - centre
     - 48 to 83.56
     - the allocator as one compact region at mid-height, the AXI slave and register file
       at the north edge
   * - east band
     - 83.56 to 147
     - two columns of retry buffers with their pin edges facing across a 15 um channel,
       ports 0 and 1 flush with the south edge and ports 2 and 3 flush with the north
       edge, then a 15 um band of transmit output registers at the pins. The crossbar
       and the transmit input registers sit in the 38 um gap between the south and north
       pairs, next to the allocator.

Macro placement
~~~~~~~~~~~~~~~

Macro pins are on the left edge, so a macro whose pins must face east is mirrored about
its vertical axis (orientation FN), and one whose pins face west is placed unrotated (N).

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 40

   * - Macros
     - x (um)
     - Orientation
     - y
   * - VC buffer, first half
     - 14.0 to 22.36
     - FN
     - centred in the port's quarter (51.5 um), so 23.5 um between ports
   * - VC buffer, second half
     - 37.36 to 45.72
     - N
     - as the first half
   * - retry buffer, west column
     - 83.56 to 100.28
     - FN
     - 0 to 84 (one of ports 0 and 1), 122 to 206 (one of ports 2 and 3)
   * - retry buffer, east column
     - 115.28 to 132.0
     - N
     - as the west column, for the other port of each pair

Every channel between macros is at least 14 um wide, so every standard-cell row keeps a
well tap within reach and the hold buffers that the macro inputs need have room. The
floorplan script finds the macros by master and port number and computes these places
from the outline.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Edge
     - Pins
     - Average pitch
     - Contents and order
   * - west
     - 532
     - 0.39 um
     - ``rxP_*`` of ports 0 to 3 from south to north, 133 pins per port in its 51.5 um
       quarter, on M4 at every seventh track (0.336 um), 44.4 um for a port
   * - east
     - 532
     - 0.39 um
     - ``txP_*`` of ports 0 to 3 from south to north, as on the west edge
   * - north
     - 133
     - 0.48 um
     - one row of 63.4 um, centred over the AXI slave, on M5: the write channel, then
       clocks and resets, then the read channel, with the scan pins at both ends

The pins of each port sit next to that port's input or output registers, which is why
the west and east I/O budgets are easy to meet.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - Layer
     - Direction
     - Width, pitch (um)
     - Role
   * - M1, M2
     - rails
     - 0.018, 0.54
     - standard-cell rails on the rows
   * - M5
     - vertical
     - 0.12, 5.4
     - reaches the macros' M4 supply pins (every 1.536 um) and the M2 rails
   * - M6
     - horizontal
     - 0.288, 5.4
     - joins the M5 straps, over macros too
   * - M7
     - vertical
     - 0.544, 10.8 over the west band, 21.6 elsewhere
     - joins M6 to M8, since M6 and M8 are both horizontal
   * - M8
     - horizontal
     - 1.6, 10.8
     - main mesh
   * - M9
     - vertical
     - 1.6, 10.8 over the west band, 21.6 elsewhere
     - main mesh and the block's supply pins

Pitches are from one VDD strap to the next, and each VSS strap runs beside its VDD strap. Signals use M1 to M7, so the
straps on M5 to M7 are kept narrow and take 6 to 14% of those layers' tracks.

The drop budget is 3% of 0.63 V, 18.9 mV, for each of VDD and VSS, measured from the
block's M9 pins. Drop in the chip grid above those pins belongs to the chip's share of
the supply budget. The block draws about 100 mW, 159 mA, and 3.3 W/mm2 on average. The
macros are assumed at 3 mW per VC buffer macro and 6 mW per retry buffer macro, which is
12.8 W/mm2 over a VC buffer and 4.3 W/mm2 over a retry buffer. Standard cells are taken
at 5 W/mm2 where they are densest. The west band has the highest density, so the mesh is
densest there.

Estimate. Each strap segment is treated as a line fed at both ends by the layer above,
carrying the current of the area it serves, so its worst drop is J x Rs x p x L\ :sup:`2`
/ (8 w). J is the current density, Rs the sheet resistance, p the strap pitch, L the
segment length (the pitch of the layer above) and w the width. Sheet resistances come
from the kit's RC table (M5 0.46, M6 0.38, M7 0.40 ohm per square). The table has no M8
and M9 values, so we take 0.38 ohm per square for them too. Via drops use the kit's
resistance per cut and the cut count at each crossing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Drop per rail (mV)
     - West band, at the planned pitches
     - West band, at the sparse pitches
     - Centre and east band
   * - Current density (uA/um2)
     - 20.3
     - 20.3
     - 7.9
   * - M8 between M9 straps
     - 1.5
     - 6.1
     - 2.4
   * - M7 between M8 straps
     - 3.2
     - 6.4
     - 2.5
   * - M6 between M7 straps
     - 2.1
     - 8.4
     - 3.3
   * - M5 between M6 straps, and rails
     - 0.7
     - 0.7
     - 0.8
   * - Vias
     - 7.1
     - 
     - 6.3
   * - Total
     - 14.6
     - 21.6 before vias
     - 15.3

The sparse pitches over the west band would exceed 18.9 mV on the wires alone, which is
why M9 and M7 are twice as dense there. These figures were an estimate on assumed sheet
resistances and macro power, made before layout.

Measured drop
~~~~~~~~~~~~~

Sign-off analyses the drop at the typical corner (0.7 V, so the limit is 21 mV), with the
workload run's activity, and adds the macro power above to each macro's own Liberty
power. A VC buffer macro then draws 7.6 mW, not 3 mW, and the twelve macros draw 94 mW
of the block's 109 mW (run clean-a1). With M7 at 21.6 um everywhere, the drop of run
clean-a1 was 2.79% on VDD and 2.55% on VSS, and its peak sat on the VC buffer macros,
about 11 mV below the cells beside them.

The grid must also carry revision B, whose grid is frozen at A's. B's clock is 3.7%
faster, which raises the dynamic part of cell and macro power by that much, and its
timing ECO may raise the SLVT share up to the 25% cap. An SLVT cell leaks about 10.4
times an LVT cell at the typical corner (INVx2), so leakage would go from 1.7 mW at A's
6.5% SLVT to about 3.5 mW. That gives about 113 mW for B, with the macro power fixed by
the specification unchanged.

We estimate the drop of other grids with OpenROAD's static solver on the clean-a1
database, with sign-off's sheet and cut resistances and its instance powers, and M9 pin
shapes as the sources. On the grid as built this gives exactly sign-off's 2.79%.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - VDD drop, own estimate on the clean-a1 database
     - A power (109 mW)
     - B estimate (113 mW)
   * - M7 at 21.6 um everywhere (clean-a1)
     - 2.79%
     - 2.86%
   * - M5 at half pitch over the VC buffer columns
     - 2.37%
     - 2.43%
   * - M7 at 10.8 um over the west band (chosen)
     - 1.95%
     - 1.99% (VSS 1.92%)
   * - both
     - 1.52%
     - 1.56%

We keep a margin of at least 0.5 point (3.5 mV, a sixth of the limit) at B's estimate,
for activity that differs from the workload's and for the ECO's added cells. The grid as
built left 0.14 point, so M7 is now at half pitch over the west band, which the plan
already had. The M5 straps stay at 5.4 um, because the M7 change alone leaves about one
point and costs fewer signal tracks.

Sign-off measures the drop of both revisions, each at its own workload power. Revision B
gave 1.99% on VDD and 1.92% on VSS at 111.7 mW (run release-2). Until release 1.0 it did
not judge B's, because the design description named by B's configuration gave B
revision A's clocks, and its power check takes the period of ``axi_clk`` from there.

Power
-----

Sign-off measures power at TT on the workload run's activity (``test=workload``,
permutation traffic at 4.0 flits per cycle), with its own extraction, and adds the macro
power of the requirements (3 mW per VC buffer macro and 6 mW per retry macro, 48 mW in
all) to the macros' own Liberty power. In release 1.2 (run release-3) revision A drew
109.45 mW and revision B 111.71 mW, B more only because its clock is 3.7% faster.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Sign-off figure (mW), run release-3
     - Revision A
     - Revision B
   * - ``power_mw``
     - 109.45
     - 111.71
   * - ``macro_power_mw`` (with the 48 mW)
     - 93.93
     - 95.59
   * - ``clock_power_mw``
     - 5.95
     - 6.18
   * - ``sequential_power_mw``
     - 4.16
     - 4.32
   * - ``combinational_power_mw``
     - 5.40
     - 5.62
   * - ``internal_power_mw``
     - 53.59
     - 55.60
   * - ``switching_power_mw``
     - 6.20
     - 6.43
   * - ``leakage_power_mw``
     - 1.67
     - 1.68

The macros' part is set by the workload: every macro power in the Liberty files sits
on the clock pins, and at four flits per cycle every buffer is written and read in
nearly every cycle. What the layout can change is the rest, 15.52 mW in A and 16.12 mW
in B. The goals of the locked limits, at most 107.1 mW for A and 109.3 mW for B, ask for
15% of that part, 2.35 mW and 2.41 mW.

Sign-off's table of instance powers, summed by role (``scripts/power_split.py``, which
attributes unnamed logic to the unit of the first register or macro that it feeds), gives
the split below. The clock tree cells are the tree builder's, and the 12 buffers ahead
of the SRAM clock pins are counted with the tree buffers.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16

   * - Role, run release-3
     - Cells
     - A (mW)
     - B (mW)
   * - clock tree buffers
     - 1,965
     - 5.00
     - 5.19
   * - clock tree delay buffers
     - 56
     - 0.40
     - 0.41
   * - clock tree dummy loads
     - 655
     - 0.33
     - 0.34
   * - clock gates (ICGx1)
     - 476
     - 0.21
     - 0.22
   * - registers
     - 8,870
     - 4.16
     - 4.32
   * - logic
     - 39,710
     - 4.14
     - 4.31
   * - hold buffers
     - 10,849
     - 0.94
     - 0.98
   * - port buffers
     - 1,167
     - 0.32
     - 0.33
   * - ``axi_clk`` alignment buffers
     - 12
     - 0.01
     - 0.01
   * - macros, Liberty power only
     - 12
     - 45.93
     - 47.59

In revision A, 1,833 of the 1,953 tree buffers are BUFx12, the 255 leaf buffers of the
ungated registers among them. 1,640 of them sit behind the clock gates, a root and two
leaves behind nearly every ICGx1, even where the gate clocks only 8 flops within a few
microns, and they draw 2.05 mW. The 313 buffers of the trees that reach the gates and the
ungated registers draw 2.73 mW. The dummy loads include BUFx12 and
CKINVDCx16 cells, which add input capacitance to the leaf nets and nothing else.

Logic and hold buffers by the unit that they feed (revision A, mW): transmit ports 1.24,
allocator 1.11, receive ports 0.88, VC buffer inputs 0.71, crossbar 0.52, retry buffer
inputs 0.51, AXI registers 0.01, other 0.10. Of the hold buffers, 6,681 sit on scan
paths alone and draw 0.08 mW, and the 811 in front of the SRAM inputs draw 0.39 mW.

Leakage of the standard cells is small at TT: 0.04 mW in the 8,118 SLVT cells and
0.08 mW in the 151,626 LVT cells, fill and taps included. The macros leak 1.55 mW.

Power recovery plan
~~~~~~~~~~~~~~~~~~~

The split decides the order. Each change is judged at the clock tree stage or after
global routing, before the block is routed, with our own estimate
(``scripts/power_estimate.tcl``). It reads the stage's database with the workload
activity of sign-off's last run, which names every register and most nets, lets the
timer propagate the rest, and takes sign-off's Liberty, groups and added macro power. On
release-3's final database with sign-off's parasitics it gives sign-off's figures to the
last digit. At the clock tree stage, with placement parasitics, it reads release-3's
clock power 0.09 mW (1.6%) high and its total 109.45 mW, so stages are compared with
each other, not with sign-off.

1. A clock tree designed for its loads. This is the largest item, 5.95 mW in A, and a
   third of it sits behind gates that clock a few flops each. The gates drive their
   groups straight, sized for their load, and the tree builder only builds the trees
   that reach the gates and the ungated registers, with small buffers at the leaves and
   no dummy loads (section Clock tree). Trial cts-4 at the clock tree stage gave
   3.14 mW of clock power against 6.05 mW for release-3's database, so about 2.9 mW
   saved, with 496 tree buffers, 2 delay buffers and no dummy loads. The registers'
   clock spread shrank from 102 ps to 67 ps in the flow's estimate, so hold repair
   should need no more buffers than before. Setup and hold after the stage's repair
   (+25.0 and +12.6 ps against +24.5 and +16.5 ps) are no worse for setup, and hold is
   left to the later repairs as before.
2. Vt and size recovery on revision A's routed database. The standard cells leak only
   0.12 mW at TT, so moving SLVT and LVT cells to slower flavours saves less than
   0.1 mW, and each cell near a path that revision B must close would have to be swapped
   back inside B's instance limit. Downsizing logic off the critical paths could save a
   few tenths of a milliwatt of the 4.1 mW of logic. It is held back until the clock
   tree alone is measured, and taken up only if a goal is still missed.
3. RTL. The macros' power sits on their clock pins, and at the workload's four flits per
   cycle every macro is read and written in nearly every cycle, so a macro access that
   serves no transfer does not show in the report. The ungated registers are those
   without an enable. We found no register or macro access to remove, so the RTL stays
   as it is, which also keeps the bench of the power check unchanged.

The hold buffers (0.94 mW) follow the clock spread, and the repair estimates are to be
measured at global routing in the same way.

The clock tree alone met both goals. Revision A draws 106.49 mW (run a-power-1) and
revision B 108.63 mW (run b-power-2), 2.96 and 3.08 mW less than release 1.2, so items 2
and 3 were not taken up. Our estimate read 106.52 mW at the clock tree stage and
106.89 mW after global routing, against 109.45 and 109.85 mW for release-3's databases
at the same stages, so it gave the saving to within 0.1 mW.

Area
----

Sign-off counts the standard cells without fill, decap and taps (``cell_area_um2``). The
locked limits hold revision A to at most 8,200 um2 and revision B to 8,220 um2. Release
1.3 (run release-4) had 8,540.2 um2 in A and 8,541.4 um2 in B.

``make area-split`` splits a final database by role (``scripts/area_split.tcl``, names as
the flow gives them) and compares each cell with its synthesized size. On release-4's
revision A (run area-split):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Role, run release-4
     - Cells
     - Area (um2)
   * - registers
     - 8,870
     - 3,233.2
   * - logic
     - 37,315
     - 3,741.0
   * - hold buffers
     - 10,631
     - 1,082.0
   * - repair buffers (slew, length and setup)
     - 2,318
     - 202.6
   * - port buffers
     - 1,175
     - 85.8
   * - clock tree buffers
     - 503
     - 59.7
   * - clock gates
     - 476
     - 136.0
   * - total
     - 61,288
     - 8,540.2

The repairs upsized 597 cells, which take 15.4 um2 more than synthesized, so downsizing
logic can't give much back. The hold buffers are the one large item. 10,529 of them are
HB4xp67, the largest delay cell (37.8 ps at the fast corner, 0.102 um2), and the other
102 are BUFx2 from the repair after global routing, where the platform's bar on every
xp cell was in force.

Each hold buffer is counted for the endpoint that had the least hold slack without it,
since that one needed it. The slack before repair is timed with the hold buffers taken
out, on the placement estimate and without margin. The last columns give how much a
global route estimate with the layer values fitted as below (not the flow's own values,
see there) overstated hold slack against sign-off's extraction on the same repaired
database.

.. list-table::
   :header-rows: 1
   :widths: 30 11 11 11 13 12 12

   * - Class, run release-4
     - Buffers
     - Area (um2)
     - Endpoints
     - Before repair: median (ps)
     - Below 0
     - Estimate error: mean, max (ps)
   * - scan hop in one gate's group or leaf
     - 1,505
     - 153.4
     - 1,505
     - +16.1
     - 0
     - +1.5, +5.2
   * - scan hop between groups
     - 5,250
     - 534.3
     - 5,090
     - +9.8
     - 1,013
     - +0.9, +19.5
   * - macro data inputs
     - 2,281
     - 232.6
     - 898
     - -54.2
     - 862
     - +0.2, +13.7
   * - macro address and enable inputs
     - 290
     - 29.3
     - 93
     - -48.5
     - 90
     - 0.0, +8.4
   * - receive-port input registers
     - 1,022
     - 104.3
     - 516
     - -38.9
     - 513
     - -1.3, +3.6
   * - register file flops
     - 109
     - 11.1
     - 65
     - -24.9
     - 59
     - +0.5, +12.2
   * - other logic
     - 174
     - 17.1
     - 156
     - +6.4
     - 40
     - +0.8, +10.8

Two thirds of the hold buffers sit on scan hops, and most of those hops held without
them. A hop between two flops of one group had at least +1.6 ps, yet every one got an
HB4, because the repair after the tree aimed 20 ps above the limit and the 8 ps of
uncertainty. The location order mixed groups, so 5,250 buffers sit on hops between
groups, of which about a fifth missed hold by up to 56 ps. A macro input needs about 55 ps
(the macros' 50 ps hold, the uncertainty and the BUFx4 that clocks each macro after its
registers), which two HB4 cover with 20 ps to spare.

Estimates and extraction
~~~~~~~~~~~~~~~~~~~~~~~~

The repairs before routing work on estimated parasitics. Until release 1.3 their hold
margin came from the worst single difference seen between the global route estimate and
extraction (15 ps, run signoff-a1), applied to every endpoint. ``make rc-fit`` fits each
signal layer's resistance and capacitance per micron to every routed segment of a final
database (``scripts/layer_rc_fit.py`` on the flow's segment table, least squares through
the origin). On release-4's revision A:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - R, platform (ohm/um)
     - R, fitted (ohm/um)
     - C, platform (fF/um)
     - C, fitted (fF/um)
   * - M2
     - 46.23
     - 29.71
     - 0.1845
     - 0.1695
   * - M3
     - 36.33
     - 31.29
     - 0.1540
     - 0.1565
   * - M4
     - 20.31
     - 18.04
     - 0.1894
     - 0.1756
   * - M5
     - 19.30
     - 18.99
     - 0.1716
     - 0.1621
   * - M6
     - 11.86
     - 11.88
     - 0.1761
     - 0.1632
   * - M7
     - 12.53
     - 12.51
     - 0.1470
     - 0.1858

The fitted values stand in ``scripts/fitted_rc.tcl``. They were meant to replace the
platform's in every stage, but the flow as installed reads no variable that would bring
them in (run setup-corr): every stage sources the platform's ``setRC.tcl``, so all the
flow's estimates, in runs a-area-1, a-area-2 and b-area-1 too, used the platform's
values, and only the analyses read the fitted ones. The flow keeps the platform's values,
because the fitted ones estimate setup far too optimistically (below). The hold slack that
each estimate overstates, every endpoint of release-4's revision A, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Estimate, mean / 99th percentile / max
     - Scan inputs (8,866)
     - Data inputs (8,868)
     - Macro inputs (1,072)
   * - global route, platform values
     - +1.2 / +5.9 / +23.4
     - +0.5 / +13.1 / +22.8
     - +1.8 / +13.1 / +17.6
   * - global route, fitted values
     - +1.0 / +4.9 / +19.5
     - -2.1 / +8.1 / +16.0
     - +0.1 / +10.4 / +13.7

The setup slack that each estimate overstates at the slow corner, on the endpoints whose
extracted slack is below 100 ps (``make setup-corr``, run setup-corr), in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Estimate, mean / 99th percentile / max
     - Release-4 (492 endpoints)
     - Run a-area-2 (474 endpoints)
   * - global route, platform values (the flow's)
     - -8.1 / +14.7 / +16.5
     - -1.8 / +24.5 / +27.2
   * - global route, fitted values
     - +8.1 / +25.1 / +26.7
     - +15.5 / +40.4 / +41.3

The largest errors are at clock gates' enables. At a-area-2's worst endpoint the data
arrive within 4 ps in both, but the estimate clocks the gate 26 ps later than extraction,
because it gives a branch of the tree 49.8 fF where the routed net, with its double
spacing, has 36.1 fF: the tree is estimated as plain M5 wire. The setup margin of 25 ps
before routing covers the 99th percentile of the flow's error and falls 2.2 ps short of
its worst, which the repair stage on extraction covers.
Area recovery plan
~~~~~~~~~~~~~~~~~~

Each change is judged at the clock tree stage or after global routing, with standard-cell
area and hold buffers by class, setup at SS and hold at FF on the flow's estimate,
and power by our own estimate. The savings below are computed from the split, each
endpoint's slack before repair against its class margin, with the cheapest delay cells
that cover what is missing.

1. Hold repair after global routing only, with margins by class. The repair after the
   tree now repairs setup alone, since the placement estimate's error at data inputs
   spreads too wide for a small margin (standard deviation 8.9 ps, up to 29.5 ps too
   high). After global routing the margins are the 99th percentile of the
   fitted values' error above: 5 ps for scan inputs, 8 ps for data inputs and 10 ps for
   macro inputs (``flow/post_grt.tcl``). The flow's estimate uses the platform's values,
   whose 99th percentiles are higher at data and macro inputs (13.1 ps on release-4,
   10.7 and 12.0 ps on a-area-2), so more endpoints fall to the repair stage than
   planned. repair_timing takes one margin, so macros and the
   registers whose data input is near its limit get the rest as clock uncertainty on
   their clock pins while it runs (``flow/hold_repair.tcl``). The endpoints beyond the
   99th percentile are repaired in the repair stage on extracted parasitics, which match
   sign-off's, with the margins that revision B needs: 7 ps for data and enable inputs,
   4 ps for macro inputs and 2 ps for scan inputs (section Timing budget). With HB4 alone this gives about 4,950
   buffers and 506 um2, 576 um2 less.
2. Delay cells sized to the need. repair_timing puts an HB4 on every endpoint, even where
   a few ps are missing. After it, every hold buffer whose path has room is moved to the
   smallest HB cell that keeps the margin, in passes that skip neighbours and undo a move
   that broke the margin. Per ps of delay HB4 is still the cheapest cell (370 ps/um2
   against 262 for HB1), so only the last cell of each path shrinks: about 115 um2 more.
3. The SRAM clock one level up. Each macro's clock buffer is fed from the net above the
   leaf buffer of its nearest register on the ungated tree instead of that leaf, so the
   macro is clocked with its registers and not one buffer after them, and it is sized
   for its pins: a BUFx12 for a VC buffer's two clock pins (50 fF) and a BUFx8 for a
   retry buffer's one. A BUFx4 took about 52 ps at the fast corner to drive the two,
   against 29 ps for a leaf buffer with its registers. That gives every macro input
   about 40 ps of hold at the fast corner, and takes as much setup from the paths into
   the macros, write data, write and read address and enables, which have over 400 ps
   of slack, while the read data gain it. About 40 um2.
4. Scan chains by clock group and arrival (section Scan and clock gating). The hops
   between groups then hold like those inside one, which needed almost no buffers: about
   115 um2, for a little more scan wire, which the run records give.
5. Logic downsizing off the critical paths. Only 15.4 um2 of growth is there to take
   back, and each downsized cell would cost revision B's rounds slack, so it is left out.

Together that is about 850 um2, 7,700 um2 for revision A. Setup is not touched: every
change acts only on hold paths, scan links and the macros' clock, and the setup margin
stays 25 ps.

Results
~~~~~~~

Run a-area-2 built revision A with all of it, and sign-off counts 7,666.4 um2, 874 um2
less than release 1.3; revision B on it (run b-area-1) counts 7,668.6 um2. Release 1.4
(run release-5, from a clean checkout) built the same layouts with the same figures. The hold buffers went from 10,631 (1,082.0 um2) to 2,215
(199.3 um2), and every other role stayed within 8 um2 of release 1.3. By class, from
``make area-split`` on both databases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hold buffers by class
     - Release 1.3 (release-4)
     - Run a-area-2
   * - scan hop in one group
     - 1,505, 153.4 um2
     - 15, 0.9 um2
   * - scan hop between groups
     - 5,250, 534.3 um2
     - 104, 8.1 um2
   * - macro data inputs
     - 2,281, 232.6 um2
     - 995, 94.2 um2
   * - macro address and enable inputs
     - 290, 29.3 um2
     - 112, 10.1 um2
   * - receive-port input registers
     - 1,022, 104.3 um2
     - 788, 70.8 um2
   * - register file flops
     - 109, 11.1 um2
     - 87, 6.7 um2
   * - other logic
     - 174, 17.1 um2
     - 114, 8.5 um2

The changes were built together, so what each saved is read from its classes. The scan
hops (items 1, 2 and 4) gave 679 um2, far more than planned, because the hops inside a
group needed no buffer at the 5 ps margin and the order by arrival left only 104 hops
short. The macro inputs (items 1 to 3) gave 158 um2: each still needs about one delay
cell, since the macros' 50 ps hold time stays. The receive-port inputs gave 34 um2,
from the sized cells alone, because their hold is set by the port's zero minimum input
delay against a register clocked late in the tree. After global routing the repair
needed 1,742 endpoints and left 2,210 delay cells (1,410 HB4, 161 HB3, 243 HB2 and 396
HB1), and the repair stage added 5 on the extracted database.

On a-area-2's own database the fitted values' hold error (scan, data and macro inputs:
99th percentile +4.1, +8.2 and +9.8 ps) matches what they were fitted on, and the
platform's values, which the flow used, gave +4.5, +10.7 and +12.0 ps. The margins of 8
and 10 ps are below the last two; the repair stage on extraction found what was left and
added only 5 delay cells. Setup after global routing was
+28.6 ps in the flow's estimate and +10.3 ps on the extracted database, against +25.2 and
+17.3 ps in release 1.3 (the setup table above gives the error by endpoint).

Timing budget
-------------

Setup is checked at SS, 0.63 V, 100 C, with 5% derate on the standard-cell paths,
35 ps setup and 8 ps hold uncertainty, and extracted parasitics. An LVT flop's
clock-to-output is about 80 ps and its setup about 30 ps at SS, and a NAND2 is about
30 ps. A register-to-register path may use the period less 35 ps uncertainty and 30 ps
setup after derating: 1,154 ps at 820 MHz and 1,111 ps at 850 MHz. Macro delays are
counted at their derated 240 ps and not derated again.

.. list-table::
   :header-rows: 1
   :widths: 34 26 12 14 14

   * - Path
     - Estimate (ps)
     - Derated
     - Slack at 820 MHz
     - Slack at 850 MHz
   * - allocator loop
     - 80 + 24 levels x 30 + 50 wire = 850
     - 893
     - 262
     - 219
   * - append into allocation (E1 to E2)
     - loop + 80 west-to-centre wire = 930
     - 977
     - 178
     - 135
   * - CRC and sequence check to SRAM write (E0 to E1)
     - 80 + 400 CRC and compare + 150 accept + 25 macro setup = 655
     - 690
     - 465
     - 422
   * - SRAM read through the crossbar (E3 to E4)
     - 240 + 150 wire + 150 multiplexer and select
     - 555
     - 600
     - 557
   * - replay read (in ``tx_port``)
     - 240 + 400 CRC + 60 select
     - 723
     - 432
     - 389
   * - CRC generation (E4 to E5)
     - 80 + 400 + 60 = 540
     - 567
     - 588
     - 545
   * - grant to read address (E2 to E3)
     - 80 + 120 wire = 200
     - 210
     - 944
     - 902

The CRC is an XOR tree of 7 levels, since one check bit covers 64 data bits, plus a 16-bit
compare at the receiver, about 390 ps. It is budgeted at 400 ps for both the check and the
generation. The allocator loop is planned at 24 logic levels or fewer and is the path
that the ECO rounds will work on.

Repair margins. The flow's estimate after global routing came out above sign-off's
extracted timing by 19 ps of setup at SS and 3% of slew (runs freeze-a and signoff-a1), so
the repairs before routing aim at 25 ps of setup and 10% of slew above the limits. On
a-area-2's final database the estimate overstated the setup slack of the endpoints under
100 ps by 24.5 ps at the 99th percentile and 27.2 ps at most, at a clock gate's enable
(run setup-corr, section Area): 4 of 474 such endpoints, three of them clock-gate enables,
lay beyond the margin, by up to 2.2 ps. Hold
is repaired after global routing only, with margins by endpoint class (section Area).

The repair stage on the routed database is an incremental ECO. It reads parasitics that
a session of its own extracted, because the extraction drops the router's patches from
the wires that it reads, and the router then finds a million violations in the old wires
(run eco-3). It repairs slew and capacitance with 2% margin and setup with 5 ps, keeps the
clock nets and the cells on them as built, and reroutes only the nets whose pins changed
or moved. The trunk spacing rule stays on. Until release 1.2 the tree builder's own
rule, which covered M1 and M2 as well, was taken off in the stage's session, because the
router reported the tree's own wires against the rails there and could not mend them
(run eco-4). In clean-a2 the stage took 19 minutes and rerouted 114
nets. Its own extraction matched sign-off's slack to 0.1 ps in clean-a1.

It keeps hold margins at the fast corner for revision B: 7 ps on data and clock-gate
enable inputs, 4 ps on macro inputs and 2 ps on scan inputs. B's ECO resizes cells and swaps them to SLVT on the allocator's setup
paths, and an SLVT cell is about a fifth faster than its LVT twin, about 2.5 ps for a
gate of 10 to 12 ps at FF, so a short path that shares such cells with a repaired cone
loses hold, and rerouted nets move the parasitics of their neighbours. Between release
1.3's two revisions (runs a-power-1 and b-power-2, both extracted by sign-off) the worst
loss was 6.9 ps at a data input (``g_port[1].u_tx.event_replay``), 4.4 ps at a clock-gate
enable, 3.9 ps at a macro input and 1.6 ps at a scan input, and the 65 endpoints that lost
more than 5 ps were all data inputs. A scan hop shares no cell with a setup path, because
it runs from a flop's output to the next flop's scan input, so it loses only what its
neighbours' wires take. Until release 1.3 the stage kept 10 ps on every endpoint,
estimated from the cell delays.

I/O budgets are the part of the period left outside the block. The ports' registers sit
next to their pins, so the internal part is mostly wire.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 13 13

   * - Interface
     - Budget
     - Outside at 820 MHz (ps)
     - Outside at 850 MHz (ps)
     - Inside at 820 MHz (ps)
     - Inside at 850 MHz (ps)
   * - west flits in
     - 40%
     - 488
     - 470
     - 667
     - 641
   * - west credits out
     - 40%
     - 488
     - 470
     - 697
     - 671
   * - east flits out
     - 45%
     - 549
     - 529
     - 636
     - 612
   * - east credits in
     - 45%
     - 549
     - 529
     - 606
     - 582
   * - AXI4-Lite inputs
     - 45% of 2T
     - 1,098
     - 1,059
     - 1,276
     - 1,229
   * - AXI4-Lite outputs
     - 45% of 2T
     - 1,098
     - 1,059
     - 1,306
     - 1,259

Inside budgets are after uncertainty, and for inputs after setup. Paths between ``clk``
and ``axi_clk`` get one ``clk`` period, the worst pairing of their edges, which the
register file's read multiplexer (about 450 ps derated) meets easily. If a ``clk``
register drove an AXI pin, its path would get 0.1 x 1,176.4 - 35 = 83 ps at 850 MHz,
which is why every AXI pin belongs to an ``axi_clk`` register. The scan ports get 40% of
the 10 ns shift period.

Revision B
----------

Revision B runs at 1,176.4 ps. It is made from revision A's signed-off routed database by
timing ECO rounds, with no RTL change, and is signed off under its own configuration
(``xbar-b``) with the same limits. Macros, pins, the power grid and the clock tree stay as
A built them, and so does the place of every cell that A placed. A round may swap a cell
to its SLVT twin, resize it, or add buffers.

With the revision B constraints, A's database misses setup at SS on a few tens of
endpoints in the allocator. They start at an output's ``room_q`` register and end at the
enable of an allocator clock gate or at an output's ``count_q`` or ``shared_use_q``. The
launching flops sit on the register tree about 150 ps after the clock gates, and that tree
is frozen, so the rounds work on the data path only.

Instance limit
~~~~~~~~~~~~~~

The rounds together may touch at most 4% of revision A's instances. Fill, tap and decap
cells are left out of the count, because they carry no logic and are placed again in
every round. Revision A of release 1.4 (run a-area-2) has 52,951 such
instances (52,939 standard cells and 12 macros), so the limit is 2,118, and
``signoff/xbar-b.toml`` holds B to it. Run rx-check's A has 53,162, for which 4% would be
2,126, so the configured limit is the stricter one. An instance counts once if it was added, removed, resized, swapped to another
Vt or moved, however many rounds touched it, so a buffer added in one round and removed in
the next does not count. A cell whose input only moved behind an added buffer is not
counted. Sign-off counts by comparing B's final layout with A's (the goal
``eco_touched_cells``). Each round also checks the limit from the lists of changed cells
that the earlier rounds wrote, and stops before routing if it would be exceeded.

Rounds
~~~~~~

A session of its own extracts A's final database, because an extraction drops the
router's patches from the wires that it reads. A round then does the following:

#. It reads the revision B constraints with propagated clocks and the parasitics of each
   corner, and reports the worst paths.
#. It marks the clock nets and every cell on them as fixed for the repair, writes every
   clock wire anew as FIXED so that the detailed router neither rips it up nor rewrites
   it, removes the fill cells and starts incremental global routing. The trunk spacing
   rule stays on.
#. If setup fails, it swaps path by path, worst first, every LVT cell on a path with
   less than 20 ps of setup slack at SS to its SLVT twin. A twin has the same pins and outline, so its wires
   stay as routed.
#. On each register that starts a path below +50 ps and drives the next flop's scan
   input from its functional output over 5 um or more, the scan link goes behind a
   buffer of its own (section Revision C, Plan).
#. The block is estimated from placement once, with the signal wire resistance raised by
   half, and every net that the round does not change keeps its extracted parasitics. The
   changed nets, and every net that repair changes after them, keep the estimate, and
   after each legalization the round reads the extraction back and estimates only the
   changed cells' nets again (section Revision C, Estimates and extraction). Without a
   parasitics source, repair would keep a changed net's extracted parasitics, which no
   longer fit its pins, and without the estimate of the block it would give a changed
   net its pin loads but no wire.
#. If setup failed at the start, timing repair then sizes up cells and adds buffers on
   the paths still below 20 ps. Later rounds may also clone gates, split loads and size down side loads. Pin
   swaps are not used, since one moved a critical load to a slower pin in run eco-b1.
   Buffer removal is never used, since it would remove a start cell.
#. A net whose routed wire the global router can't read back as a tree (RSZ-0074), or
   whose loads the repair fails to split (RSZ-3006), is left out of the repair, which
   then runs again.
#. A resized cell stays at its origin if the sites that it now needs are free. Otherwise
   it goes back to its old size and is held while the repair runs again, up to four
   passes.
#. Hold repair runs at both corners once an endpoint falls below +2 ps, with a 4 ps
   margin.
#. Every start cell is locked while new cells are placed, and the changed cells are
   written to a list.
#. Only nets whose pins changed or moved lose their wires and are routed again.
#. The clock wires are written back as ROUTED. Fill cells are placed again, and the
   database and SDC are written before the round's own extraction, which reports the
   timing after the round and serves the next round.

A round changes no cell if it starts with no setup or hold miss. Buffers for the far
loads of heavy nets (the long-wire step of release 1.5's B) are not used, because once
routed they cost more than they gained (runs b-power-1, eco-c and rx-check).

The detailed router holds a new wire only to the layer's own spacing from a fixed clock
wire, not to the trunk rule's. In run b-power-2 round b1 routed three nets 18 nm from a
trunk on M3, where the rule asks for 36 nm. After the last round a session of its own
(``flow/eco_trunk.tcl``) therefore finds every shape of another net that lies closer
to a trunk than the rule, puts a blockage over the trunk next to it, widened on each
side by the rule's spacing less the layer's, and routes those nets again with the clock
wires held as in the rounds. The router reads blockages only when it first reads the
design in a session, so this can't be done inside a round, whose router has already run.
The session then checks the rerouted nets against the rule and fails if one is still too
close. With no such shape it writes the database unchanged. Its database goes through the
final stage and GDS like a routed database, and ``make check-clock-rule`` checks the
result (every trunk net with its rule, no other net's wire within the rule's spacing).

With these rounds revision B meets setup at SS by 20.9 ps and hold at FF by 4.0 ps after
touching 237 instances, all in round b1, whose estimate at the worst endpoint (+21.3 ps)
came within 0.4 ps of its extraction (run rx-check). B and C run the rounds with the same
settings (``ECO_SETTINGS`` in the Makefile).

Revision C
----------

Revision C is a faster speed grade. It runs ``clk`` at 1,136.3 ps (880 MHz) and
``axi_clk`` at 2,272.6 ps, and is made from revision B's signed-off database by timing
ECO rounds under B's rules: macros, pins, the power grid, the clock tree and every clock
wire stay as they are, and so does the place of every cell that B placed. A round may
swap a cell to its SLVT twin, resize it or add buffers, and each round's netlist must be
equivalent to the frozen RTL. The sign-off configuration is ``xbar-c``, with B's limits
at C's period and no power goal, since C's power is reported rather than bound.

The rounds together may touch 4% of B's instances, counted as for B. B of release 1.5 has
52,969 instances without fill, tap and decap cells (A's 52,951 and the 18 buffers that
B's rounds added), so the limit is 2,118. Run rx-check's B has 53,189, for which 4% would
be 2,127, and ``signoff/xbar-c.toml`` keeps the stricter 2,118.

Starting point
~~~~~~~~~~~~~~

B's database at C's clock, on sign-off's parasitics (run
`rev-c-preview <../runs/rev-c-preview.rst>`_), fails setup at SS only:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing endpoints
     - Below +50 ps
     - Hold WNS (ps)
   * - SS
     - -18.4
     - -1,038.3
     - 139
     - 581
     - +9.7
   * - TT
     - +275.8
     - 0
     - 0
     - 0
     - +8.3
   * - FF
     - +428.4
     - 0
     - 0
     - 0
     - +2.4

131 of the failing endpoints are in the allocator, on the grant loop as seen from the
outputs' ``room_q``, the input VCs' head state and the receive ports' append registers.
The other 8 are in the transmit ports' replay control and the VC buffers' ``empty`` flag.
The ten worst paths have 19 to 24 cells, 6 to 21 of them already SLVT, and 40 to 85 ps of
wire. On every one of them the frozen tree clocks the capturing register 25.8 to
89.9 ps before the launching one. The worst is at clock-gate enables, because the gates
sit one level above the flops that they clock. That skew can't be recovered under B's
rules, so the rounds work on the data path.

Plan
~~~~

The rounds keep B's sequence (Vt swaps on the failing paths, buffers for far loads,
sizing and buffering by timing repair, hold where it fails) and add three things that
the preview and the review of release 1.4 asked for. The estimates below are from the
preview and from the Liberty tables. An SLVT twin is 17 to 20% faster than its LVT cell
at SS and 13 to 18% faster at FF (OA211x2, OR3x1, AO21x1, AND2x2, NOR2x1, OA21x2,
XNOR2x2, BUFx2 and INVx1 at a middle load and slew).

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 20 18

   * - Change
     - Gain at SS (estimate)
     - Touched instances
     - Hold at FF
     - Power
   * - Scan link behind a buffer, on each register that starts a path below +50 ps and
       drives the next flop's scan input from its functional output over 5 um or more
     - the link's wire load, about 0.18 fF/um at about 5 ps/fF on an SDFHx1: 6 to 9 ps
       for the links of 6.6 to 11.9 um, and most of the 64.3 um link's 12 fF
     - one buffer each, 5 in the preview
     - the scan hop gains the buffer's delay
     - under 0.01 mW
   * - Vt swaps on the paths below +20 ps, worst first
     - 18% of each swapped cell's delay: about 16 ps on the worst path (two LVT cells of
       90 ps) and up to 85 ps on paths with ten LVT cells
     - 300 to 600 (897 LVT cells, clock tree buffers among them, lie on the worst paths
       to the 376 endpoints below +25 ps)
     - a swapped cell is 13 to 18% faster at FF too, so short paths through it lose 1 to
       4 ps
     - leakage of SLVT cells, under 0.05 mW
   * - Far loads of heavy nets behind their own buffer (B's long-wire step), where the
       extracted wire to a path's load takes more than 15 ps (20 ps in B). Left out after
       round c1 of run eco-c: with its wires estimated it cost 24.5 ps
     - 10 to 20 ps on the paths through such a net
     - one buffer each, 10 to 30
     - none
     - negligible
   * - Sizing and buffering by timing repair, on what is left below +20 ps
     - the rest, about 10 ps
     - 50 to 150
     - small
     - negligible
   * - Hold repair in the same round, at both corners
     - none
     - one delay cell each, 10 to 50
     - once an endpoint falls below +2 ps, every endpoint below +4 ps is repaired
     - negligible

In all we expect 400 to 800 touched instances of the 2,118 allowed, and an SLVT share of
about 8%, against 25%. A swap never reaches a clock tree buffer, a clock gate or a flop,
because every cell on a clock net is held for the round and so has no twin to take.
Power rises with the clock: the part of B's 108.28 mW that is not sign-off's fixed
allowance of 48 mW for the macros grows by the ratio of the periods, about 2.1 mW, for
about 110.4 mW at 880 MHz (from A to B it rose by 2.14 mW the same way). The static
drop grows with the current, from B's 1.98% and 1.91% to about 2.05%. Area grows by the
added cells only, well under 50 um2.

Scan links. Of the 24 registers that start paths below +50 ps, 19 drive the next flop's
scan input straight from the QN that feeds their logic (review finding R7-2). Most of
those links are short, 14 under 5 um, and there the scan input's 0.57 fF is about what a
BUFx2's input (0.52 fF) would cost. The five of 6.6 to 64.3 um carry 1.2 to 12 fF of
wire. For those the round inserts a BUFx2 (LVT) at the register for the scan input alone,
so the functional net carries the buffer's input in place of the link. The scan order
and the chains do not change, so the scan shift simulation and sign-off's shift mode
judge the result as before.

Estimates and extraction. Every net that a round does not change is timed on its
extracted parasitics, the clock nets included, since every clock wire is routed and
frozen. The rounds' own extraction uses the same rules and via resistances as
sign-off's, and on B's final database it gives the same capacitance and resistance for
each of its 54,335 nets. So a round's timing before its changes equals sign-off's, and
the estimate that the setup-corr record found 27 ps optimistic at clock-gate enables (it
treats clock wires as plain M5, review finding R7-1) is not used by the rounds. Only
the nets that a round changes are estimated, from placement with the signal wire
resistance raised by half, as in B. Unlike B's rounds, C's first estimate the whole block
from placement and read the extraction back over it, because the estimator gives a net no
wire until it has done that once (run eco-c, round c1's first try, where the changed nets'
error reached 44.7 ps). After each legalization they also read every net back from the
extraction and estimate again only the nets of cells that were added, resized or moved,
and repair again while that estimate is below the margin. Repair's own Vt swaps keep
their wires as routed, but repair estimates their nets from placement, and in the
second and third tries that made the round's timing 24 to 34 ps better than a fresh
estimate of the same database. Each round writes every endpoint's setup slack at
SS and hold slack at FF under that estimate and again after its own extraction of the
routed result, with the endpoints in the fanout of a changed net, and ``make
XBAR_REV=c eco-error`` gives the error by endpoint (mean, 99th percentile and worst),
over endpoints below +100 ps and over the changed fanout. The repair aims 20 ps above
zero. B's round b1 estimated +20.5 ps at SS where its sign-off gave +13.8 ps, and that
is the only earlier sample of the error, so round c1's figures decide the aim of the
rounds after it.

Hold. B ends at +2.4 ps at FF, so the rounds have almost no hold to spend (review finding
R7-4). Besides the swaps, a buffer that takes loads off a driver makes the driver's
other loads faster at FF too. Each round therefore repairs hold at both corners after
its setup moves, on the same estimate: once an endpoint falls below +2 ps, every
endpoint below +4 ps gets a delay cell sized to the need. What extraction still shows
below zero is repaired by the next round, on extracted parasitics.

Judging a round. After each round, sign-off (``make XBAR_REV=c signoff-round-N``, that
is ``signoff run signoff/xbar-c.toml -D stage=6_eco_cN --only slack,equiv``) judges its
database on extraction at every corner in both modes, and proves it equivalent. A round
that does not converge is stopped and recorded. After the last round, B's trunk stage
routes again any net left closer to a clock trunk than its rule, and the database that
it writes is the one that gets the full sign-off and ``make check-clock-rule``.

Expected clock. The skew of the frozen tree is the same at every period, and the grant
loop's cells are mostly SLVT already, so the gain comes from the remaining LVT cells, the
heavy nets and the scan links. With a repair aim of +20 ps and B's estimate error of
about 7 ps, we expect C to meet 880 MHz by 10 to 15 ps at SS on extraction, which would
put the fastest clock of its database at about 890 MHz. Beyond that the paths whose
capture clock comes 60 to 90 ps early, at the allocator's clock gates, bind first.

Results
~~~~~~~

Four tries of round c1 were made from B's database (run `eco-c <../runs/eco-c.rst>`_).
The first three estimated the changed nets too well and ended at -18.8, -19.3 and
-7.6 ps on extraction. The fourth, with the extraction read back after each legalization,
ended at +3.5 ps after touching 696 instances (101 added, 543 swapped to SLVT, 52
resized), and rounds c2 and c3 found nothing to mend. Hold at FF rose from +2.4 to
+4.2 ps, since the round repaired the 6 endpoints that its changes took below +2 ps. In
sign-off revision C gave SIGNOFF PASS. Setup is met by +3.5, +285.4 and +431.0 ps at SS,
TT and FF and hold by +9.8, +10.0 and +4.2 ps. Power on the workload is 110.37 mW
(110.4 mW planned), the static drop 2.02% (2.05% planned), the SLVT share 7.87% and the
standard-cell area 7,678.5 um2.

The plan expected 10 to 15 ps at SS, and C has +3.5 ps: the repair aimed 20 ps above zero
and its estimate was still 12 ps too good on average on the paths that it changed. The
fastest clock that C's database meets is about 882 MHz (1,132.8 ps). What binds it is the
same grant loop as in the preview: sign-off's worst path runs from port 3's
``append_out_vc[0]``, clocked at 388.5 ps behind the append group's gate, to input 2
VC 6's ``second_valid_q``, clocked at 314.0 ps, so the frozen tree takes 74.5 ps of it.

Model checking
--------------

The link retry protocol and the transmit pipeline of one port are model-checked with
Murphi (``make model``, rumur at 2 threads, 300 s per run). The link model sends every
message of the protocol between two ports over two ordered channels, with CRC errors,
early timeouts, restarts and a core reset of one port. It runs at 2-bit sequence numbers
with 3 flits in flight, where an ack of F and a nak for N meet on one value at a full
window. The pipeline model steps one output cycle by cycle with its grant registers,
``tx_ready``, credit flags, retry buffer and replay, at 3-bit sequence numbers and at 3
and 5 grant-to-write stages. Both check ownership of sequence numbers and retry entries,
that every flit is delivered once and in order, that no ack frees a flit the partner has
not accepted, and that the link neither deadlocks nor stalls for ever. Sizes and results
of every run are kept with the models.

What the models confirm
~~~~~~~~~~~~~~~~~~~~~~~

With CRC errors and early timeouts up to the retry limit, no port fails, every flit is
delivered exactly once and in order, and at most the window is unacknowledged. Past the
limit the port fails by RETRY_LIMIT and nothing is lost or delivered twice. One nak per
error is needed. With a receiver that naks every bad or out-of-sequence flit, as in the
first plan, one CRC error costs two replays, and one CRC error and one early timeout fail
the link at retry limit 2.

``GRANT_TO_WRITE`` of the stage count plus 2 holds the window at 3 and at 5 stages, and
one less lets the window overflow. The replay drain of exactly the stage count is enough
with no slack, because the first replay read comes in the cycle after the last granted
flit is written. A drain one cycle shorter reads and writes the retry buffer in one
cycle. A replay that replaces a running one need not drain again, because grants are
already stopped. The credit flags keep the shared use within SHARED, and returned credits
never exceed the flits outstanding.

What the models found
~~~~~~~~~~~~~~~~~~~~~

A link with traffic in one direction only could stay down. The port without traffic
sends its one start with SEEN = 1 and goes UP. If that start has a bad CRC, the partner
stays in STARTING, and the F-5 rule does not help, because the UP port sends no data
flit, and no control flit while no ack is due. That is why a port that is UP answers a
good start with SEEN = 1 with an ack (of 255 before any flit was accepted), on which the
partner goes UP by the F-5 rule. With the start ignored, as first written, the model
finds the link stuck.

A port that restarts soon after going UP can come up without its partner noticing, and
then a flit is lost with no error. For example, port B goes UP and sends flit X with
sequence 0, and is then reset and enabled again. Its partner A, still in STARTING, has
more starts with SEEN = 1 on the link. B's new session receives one of them, so it never
sends a start with SEEN = 0, and A never fails with START. A goes UP on B's old start and
accepts X. B's new flit Y also has sequence 0, so A drops it as a duplicate, and its ack
of 0 frees Y at B. A's starts keep arriving for roughly two link delays after B goes UP,
and at 20 cycles of link delay a reset of 8 cycles followed by an enable, or a failure and
a quick RESTART, fits into that time. A port that fails by retry limit and is restarted at
once loses a flit in the same way.

SEEN = 1 does not say which session's start was seen, and two simpler rules tried in the
model do not close the hole: counting starts only after the port has sent one itself, and
failing an UP port on a start that follows a data or control flit of its partner. Even
with WAIT held until every flit sent before the restart has arrived, a start with SEEN = 1
that the partner sends while still in its own exchange is taken as an answer to the new
session.

The exchange that the model passes in every run adds two rules:

- Every start carries a session number of its sender, and a start with SEEN = 1 also
  carries the number of the partner start that it answers. Software writes a new number
  with every ENABLE and RESTART, because the number must change across a core reset. A
  port counts a start with SEEN = 1 only if it carries the port's own number. A start with
  a new partner number makes the port send a start with SEEN = 1 again before it goes UP,
  and an UP port fails (START) on a start with another partner number.
- The F-5 rule applies only while the partner's last start did not answer another
  session. A data flit that arrives after such a start fails the port (NOT_UP).

The interface document and the RTL have both rules. The start carries its sender's
session in payload bits 7:0 and the session it answers in bits 15:8, and software writes
the session into CTRL with every enable and restart. The three restart runs pass with the
rules, and the same runs without them are kept as known-wrong runs, which must stop on
an ack for a flit that the partner never accepted.

The transmit side decides to go UP on copies of the receive side's start flags that are
two cycles old, and the link model now keeps such copies too (``link_window`` and the
restart runs). A partner that plays a socket vendor's link layer may restart with a new
session at any time, and a core reset may fall while starts are on the link. Without a
further rule the model finds a port UP on a session it never answered. Port 1 answers
port 0 and restarts at once with a third session. Port 0 takes that session's start two
cycles after the answer, in the cycle in which it sends its first counted start with
SEEN = 1, still for the old session, and it goes UP on the old answer two cycles later.
So an UP port also fails (START) when a partner change reaches its transmit side, which
closes the window, and the same run without that rule is kept as a known-wrong run. With
the lag the restart runs grew two to five times, so some of them run with shorter
streams and fewer restarts, which the models' notes list.

Decisions in the models
~~~~~~~~~~~~~~~~~~~~~~~

- The link model has no timing. The ack timeout fires freely once nothing that could
  still bring an ack is in flight, which a TIMEOUT above the round trip ensures. An
  earlier timeout counts as a fault, like a CRC error.
- A corrupted flit is taken at the head of its channel, which gives the receiver the same
  view as a corruption anywhere in flight.
- A flit that brings a port UP by the F-5 rule is handled by the rules of UP in the same
  step, including its ack fields.
- Each flit carries its sender's session and stream index for the checks only. A wrong
  session shows up as an ack for a flit that the partner never accepted.
- The replay drains for a fixed count of cycles, as the RTL does. The Memories section
  only says that the flits in flight are written before the replay reads.
- ``tx_ready`` is computed from the count before the write of its cycle, as the Link
  protocol section derives the margin.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The link model has no credits, VCs, packets, framing, abort tails or DISCARD, and the
buffer drain in WAIT is an arbitrary delay. ENABLE cleared by software is not modelled
apart from restart. The pipeline model keeps its link UP, has no retry counter or limit,
and never lets an ack, a nak and a timeout meet in one cycle. Its far end always acks its
current last accepted number, and allocation among inputs is left out. Neither model
covers the receive pipeline or the abort tails of a failed input. The testbench covers
those.

Verification plan
-----------------

The reference model and this specification come before the RTL. The self-checking
top-level testbench is written from the interface document by an engineer other than
the RTL's author. Its runs are selected by plusarg and take under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``+test=workload``
     - sustained permutation traffic on all four ports, with partner models that return
       credits with a real partner's loop plus a stated link delay. Prints ``FIGURE
       flits_per_cycle`` (at least 4.0) and gives the switching activity for power.
   * - ``+test=latency``
     - one single flit into an idle switch with every link UP. Prints ``FIGURE
       latency_cycles`` (at most 8).
   * - ``+test=routing``
     - all four classes from both sockets to one- and two-hop destinations in both
       directions with dateline bits set, and all traffic on one VN. Asserts that a flit
       leaves on class 1 only after crossing a dateline port.
   * - ``+test=errors``
     - single CRC errors, bursts, a lost nak and a lost ack, each at retry limit 1, with
       in-order delivery of every flit exactly once and no failure. Also a corrupted
       control flit and repeated acks.
   * - ``+test=retry_limit``
     - acks withheld until the retry buffer fills (at most 255 unacknowledged), then the
       retry limit is reached and the port fails, then restart. After the restart the port
       makes one replay at limit 1 without failing, and another port at limit 2, disabled
       after two replays and restarted, makes two more and fails at the third, since the
       replay counter starts from 0 on entering UP.
   * - ``+test=backpressure``
     - credit back-pressure from the partners, with reserved entries always usable and no
       input holding more than 64 flits.
   * - ``+test=partner_restart``
     - a partner restarts alone in mid-traffic and mid-packet. The port fails without
       delivering a wrong flit, the other ports keep running, the failed output drains
       its inputs, the port restarts with old flits in its buffer, and traffic resumes
       after restart and enable.
   * - ``+test=axi``
     - AXI accesses colliding with traffic and with each other: read and write of one
       register, counter increment against clear, table write against a head flit, bad
       strobes and addresses.
   * - ``+test=reset_core``
     - core reset alone in mid-traffic, at its minimum length, from a random start state
       and in each cycle of an AXI transfer (SLVERR), and an access and a flit in the
       first cycle after it. Nothing is accepted and no credit returned before enable.
   * - ``+test=reset_axi``
     - AXI reset alone in mid-traffic and in each cycle of a transfer, both resets
       together at minimum length, and an access in the first cycle after it.
   * - ``+test=protocol_errors``
     - every protocol error of the link state rules on every port (VC range, framing,
       overflow, acks and naks outside the window, flits out of turn in WAIT and
       STARTING), each followed by a restart. On port 1 a flit that fails a check
       (VC range, framing, or a start with SEEN = 0) is followed one, two or three
       cycles later by a good single or head with the same sequence number, which must
       not be accepted, forwarded, acknowledged or credited.
   * - ``+test=start_races``
     - a quick restart that falls within one link round trip of the link coming UP,
       while the partner's starts of the old session are still on the link (M-2 in the
       design review), on port 2 with the partner idle and on port 3 with the partner
       streaming, and the mirror case on port 1, in which the partner restarts at once
       after coming UP and the switch fails with START. The stale starts must end in a
       failure on one side, no flit may be lost or repeated, and traffic resumes once
       both ends are restarted with new sessions. It also sweeps the start window, and on
       ports 0 and 2 reads STATUS in every cycle of a window failure (NOT_UP and START),
       which may read UP for at most two cycles before FAILED with its cause. On port 0
       a data flit that fails NOT_UP one cycle before the first counted start is
       followed one, two or three cycles later by a good flit with sequence 0, which must
       not be taken.

Every run also checks, throughout: the scoreboard against the reference model, at most
255 unacknowledged flits per transmit port, credits returned never more than the flits
outstanding at the partner, no input holding more than 64 flits, and every valid output
low from the first edge after its reset pin falls.

Beyond the testbench, the project's own scripts (``make own-checks``) run a scan shift
simulation through every chain of the placed or routed netlist, a short four-state
simulation in which no control output is unknown after reset, and checks of the Vt mix
(SLVT at most 25% of cells), the floorplan utilization (48% within one point) and the
clock arrival at the port registers against the mean (within 5% of the period, 61 ps at
820 MHz, read as the larger of the sign-off bounds of 5% and 30 ps). Each of them is
also run on a damaged input, which it must reject. The block is one flat level, so
timing across a hierarchy does not apply. The sign-off command covers the rest.

Implementation names
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Name
     - Meaning
   * - ``xbar``
     - the level, its top module and its locked limits
   * - ``xbar-a``, ``xbar-b``
     - revision A at 820 MHz and revision B at 850 MHz, each with its own sign-off
       configuration, which share the limits and the macro and scan entries
   * - ``func``, ``shift``
     - the two modes
   * - ``bench_flits_per_cycle``
     - ``FIGURE flits_per_cycle`` from the workload run, at least 4.0
   * - ``bench_latency_cycles``
     - ``FIGURE latency_cycles`` from the latency run, at most 8
