Erriapus-XBAR interface
=======================

Erriapus-XBAR (module ``xbar``) is a four-port switch for 128-bit flits. Each of its
four ports is a link with a receive half on the west edge and a transmit half on the
east edge. Ports 0 and 1 face the two sockets of the board, port 2 faces the next node
controller of the ring (node n+1) and port 3 the previous one (node n-1). Every link
carries one flit per cycle in each direction with a CRC on every flit, go-back-N retry
and credit flow control per virtual channel (VC). Tables, link control and counters are
reached through an AXI4-Lite slave on ``axi_clk``.

This document gives what can be seen at the pins and registers. How the block is built
is in the Erriapus-XBAR specification.

The number of VCs per port, ``NUM_VC``, is 8 in both revisions and can be 6, 7 or 8.
Software and the testbench read it from the ID register. The examples below use 6.

Ports
-----

P stands for the port number 0 to 3, and every name is a separate port of ``xbar``
(``rx0_valid`` to ``rx3_valid`` and so on). Budgets are the part of the clock period that
is left to the logic outside the block, for inputs before the capturing edge and for
outputs after the launching edge.

.. list-table::
   :header-rows: 1
   :widths: 12 30 6 8 10 34

   * - Edge
     - Signal
     - Dir
     - Width
     - Clock
     - Budget and notes
   * - west
     - ``rxP_valid``
     - in
     - 1
     - ``clk``
     - 40%, a flit is present on ``rxP_flit``
   * - west
     - ``rxP_flit``
     - in
     - 128
     - ``clk``
     - 40%
   * - west
     - ``rxP_credit_valid``
     - out
     - 1
     - ``clk``
     - 40%, one credit returned to the partner
   * - west
     - ``rxP_credit_vc``
     - out
     - 3
     - ``clk``
     - 40%, the VC of the returned credit
   * - east
     - ``txP_valid``
     - out
     - 1
     - ``clk``
     - 45%, a flit is present on ``txP_flit``
   * - east
     - ``txP_flit``
     - out
     - 128
     - ``clk``
     - 45%
   * - east
     - ``txP_credit_valid``
     - in
     - 1
     - ``clk``
     - 45%, one credit returned by the partner
   * - east
     - ``txP_credit_vc``
     - in
     - 3
     - ``clk``
     - 45%
   * - north
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - 
     - core clock, core reset (active low)
   * - north
     - ``axi_clk``, ``axi_rst_n``
     - in
     - 1, 1
     - 
     - AXI clock, AXI reset (active low)
   * - north
     - ``axi_awvalid`` (in), ``axi_awready`` (out), ``axi_awaddr[11:0]`` (in), ``axi_awprot[2:0]`` (in)
     - 
     - 17
     - ``axi_clk``
     - 45% of the ``axi_clk`` period
   * - north
     - ``axi_wvalid`` (in), ``axi_wready`` (out), ``axi_wdata[31:0]`` (in), ``axi_wstrb[3:0]`` (in)
     - 
     - 38
     - ``axi_clk``
     - 45%
   * - north
     - ``axi_bvalid`` (out), ``axi_bready`` (in), ``axi_bresp[1:0]`` (out)
     - 
     - 4
     - ``axi_clk``
     - 45%
   * - north
     - ``axi_arvalid`` (in), ``axi_arready`` (out), ``axi_araddr[11:0]`` (in), ``axi_arprot[2:0]`` (in)
     - 
     - 17
     - ``axi_clk``
     - 45%
   * - north
     - ``axi_rvalid`` (out), ``axi_rready`` (in), ``axi_rdata[31:0]`` (out), ``axi_rresp[1:0]`` (out)
     - 
     - 36
     - ``axi_clk``
     - 45%
   * - north
     - ``scan_en``
     - in
     - 1
     - 
     - low in functional mode, 40% of the shift period
   * - north
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     - 
     - scan chains, 40% of the shift period

That is 532 pins on the west edge, 532 on the east edge and 133 on the north edge. Each
port's pins sit together, and the ports follow each other from south to north in port
order on both the west and the east edge.

All inputs are sampled on the rising edge of their clock, and all outputs change only
after it. ``axi_clk`` must be ``clk`` divided by 2, taken from the same source, with its
rising edges on every other rising edge of ``clk``. The block has no asynchronous
crossing and relies on this phase relation. Both clocks must run while either reset is
asserted.

Every output is driven by a flip-flop, except ``scan_out``, which the RTL ties low until
the chains are stitched, and the three AXI ready signals, which can be decoded from
registers of the AXI slave. ``txP_flit`` and ``axi_rdata`` are defined only while their
valid is high. Every other output is known from the first edge of its clock after its
reset pin falls. ``axi_awprot`` and ``axi_arprot`` are accepted and ignored, because
every register is open to every access type. ``scan_in`` is not read in functional mode.

Flits
-----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 127:112
     - CRC over bits 111:0
   * - 111:109
     - kind: 0 control, 1 head, 2 body, 3 tail, 4 single, 5 abort tail (6 and 7 are invalid)
   * - 108:106
     - VC
   * - 105:98
     - sequence number
   * - 97:96
     - ack kind: 0 none, 1 ack, 2 nak, 3 start
   * - 95:88
     - ack sequence number
   * - 87:0
     - payload. In head and single flits, bits 87:85 are the destination socket,
       84:83 the message class (0 request, 1 snoop, 2 response, 3 data) and 82:80 the
       source socket.

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, not reflected
and with no final XOR. It is computed over the 14 bytes ``flit[111:104]``,
``flit[103:96]`` and so on down to ``flit[7:0]``, most significant bit first, which is the
same as shifting bits 111 down to 0 through the register one at a time. The standard
check value holds: the ASCII bytes ``123456789`` give 0x29B1. A flit has a good CRC when
bits 127:112 equal the CRC of its bits 111:0. Some whole flits, for checking an
implementation:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Flit
     - ``flit[127:0]``
   * - all fields 0
     - ``a96a0000_00000000_00000000_00000000``
   * - start, SEEN = 0
     - ``66cf0003_00000000_00000000_00000000``
   * - start, SEEN = 1
     - ``65ba0003_01000000_00000000_00000000``
   * - control, ack of 255
     - ``d1fb0001_ff000000_00000000_00000000``
   * - single on VC 1, sequence 0, ack of 255, snoop from socket 0 to socket 4
     - ``50048401_ff880000_00000000_00000000``

Data flits are kinds 1 to 5. A packet is a head, any number of body flits and a tail, or
a single flit alone. The protocol sends requests, snoops and responses as single flits
and a 64-byte line as a head and six more flits, but the switch does not check packet
length. Each data flit takes a sequence number, a credit, a buffer entry and a retry
buffer entry. The switch passes kind and payload through unchanged and rewrites the VC,
sequence, ack fields and CRC on every flit that it sends.

A control flit (kind 0) has VC 0, sequence 0 and payload 0 when it is sent, and only its
ack fields are read when it is received. It takes no sequence number, credit or retry
entry. A start flit is a control flit with ack kind 3, whose ack sequence number is
``{7'b0, SEEN}``. Its payload carries the sender's session number (SESSION of its CTRL
register) in bits 7:0 and, with SEEN = 1, the partner session that it answers in bits
15:8. With SEEN = 0 bits 15:8 are 0, and the rest of the payload is 0 in both cases.
SEEN and the sessions are described under `Link states`_.

A flit with a bad CRC is dropped, and apart from the error count and the nak that it
causes, none of its fields is used. Ack kind 3 on a data flit carries no information and
is ignored.

Link states
-----------

Each port has one link state, which covers both its receive and its transmit half and
is read in STATUS.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - State
     - Receive half
     - Transmit half
     - Flits routed to this output
   * - OFF (0)
     - ignores ``rxP_valid``, returns no credit
     - ``txP_valid`` low
     - not granted to this output
   * - WAIT (1)
     - reads start flits, returns no credit
     - ``txP_valid`` low
     - not granted to this output
   * - STARTING (2)
     - reads start flits, returns no credit
     - sends a start flit every cycle
     - not granted to this output
   * - UP (3)
     - normal
     - normal
     - normal
   * - FAILED (4)
     - accepts nothing, returns no credit, closes open packets with abort tails
     - ``txP_valid`` low, drops every flit that reaches it
     - granted without credit and dropped, so the inputs drain

After a core reset every port is OFF and its ENABLE bit is 0. Writing ENABLE = 1 moves an
OFF port to WAIT. A port leaves WAIT for STARTING as soon as its RX_EMPTY bit is 1, that
is, when no entry of its input buffer is in use and no abort tail is waiting to be
written. After a core reset this is at once.

Every write that enables or restarts a port gives it a new SESSION in the same write, one
that differs from the session that the port used last, also across a core reset of this
switch (software keeps the count). The port reads SESSION whenever it sends a start or
checks one, so software leaves it unchanged until the next enable or restart. A port
restarted with its old session can come UP on starts left on the link from its previous
exchange, and then both ends take the other's old flits for new ones.

Start exchange
~~~~~~~~~~~~~~

SEEN is 1 once the port has received a good start flit from its partner since it last
left OFF or FAILED, and start flits received in WAIT count. The port keeps the session
number of the last good start that it received, the partner session. In STARTING the port
sends a start flit in every cycle, carrying its current SEEN, its own session and, with
SEEN = 1, the partner session. It goes to UP once it has received a good start flit with
SEEN = 1 that answers its own session (payload bits 15:8 equal to its SESSION) and has
itself sent at least one start flit with SEEN = 1 since the partner session last changed.
Only a start with SEEN = 1 whose bits 15:8 carry the current partner session, on
``txP_flit`` from the fourth cycle after the start that set that session is on
``rxP_flit``, counts as sent. Its last start is on ``txP_flit`` in the fourth cycle
after that answer is on ``rxP_flit``, or in the cycle after its first counted start if
that is later. From the cycle after the answer, or from its first counted start if that
is later, the receive half handles every flit by the rules of UP, and the port's
remaining starts answer a start with SEEN = 1 of the partner session.

The port decides to go UP from the flits on ``rxP_flit`` up to three cycles before its
first counted start with SEEN = 1 is on ``txP_flit``. A data flit that arrives in the
two cycles after those still fails the port (NOT_UP), and a good start with a session
other than the partner session fails it (START), as it would once the port is UP. In
both cases STATUS can read UP for one or two cycles first, and the receive half accepts
no flit behind the one that fails the port. A flit that waits for the port can be
granted in those cycles, as it would be in an exchange that succeeds. The transmit half
has failed by the time the flit reaches it and drops it, as under `Collisions and
ordering`_ for a grant against a failing output, so no data flit leaves on ``txP_flit``,
and the flit's credit still goes back to its own input's partner.

A good start whose session differs from the partner session held, or the first one after
the port left OFF or FAILED, sets the partner session anew. Starts with SEEN = 1 that the
port sent before then, and answers to its own session received before then, no longer
count, so the exchange runs again with the new partner session.

For example, with both ends enabled, end A reaches STARTING first and sends starts with
SEEN = 0. End B receives one and sends starts with SEEN = 1 from then on. A receives
B's SEEN = 1 start, sends two starts with SEEN = 1 and then goes UP, and its
data follows that start on the link. B goes UP when that start arrives, so no data flit
from A reaches B before B is UP.

On entering UP the transmit half starts at sequence number 0 with nothing
unacknowledged, every output VC at full credit and the replay counter at 0, and the
receive half expects sequence number 0 with a last accepted number of 255.

The start with SEEN = 1 that lets a port go UP is sent once and can be corrupted on the
link. So a port in STARTING that has SEEN = 1 and has sent at least one start with
SEEN = 1 since the partner session last changed also goes UP on any other good flit from
its partner (a data flit, or a control flit with ack kind 0, 1 or 2), and handles that
flit by the rules of UP in the same cycle. The partner sends such a flit only once it is
UP itself, which it reaches only after it has received our SEEN = 1 start, and the link
keeps order, so the flit is the partner's first after its exchange. This rule does not
apply while the last good start received has SEEN = 1 and answers a session other than
our own, because such a start comes from the partner's exchange with our previous
session, and the flits behind it belong to that exchange.

For example, port A is UP with session 5 and its partner B with session 9. Software
fails A and restarts it at once with session 6. B's starts with SEEN = 1 that answer
session 5 are still on the link. A receives them in WAIT, takes 9 as the partner session
and has SEEN = 1, but they do not answer session 6, so A sends starts with SEEN = 1 and
session 6 and does not go UP on B's data flits. B, still UP, receives a start of session
6 where it holds 5 as the partner session, and fails (START). Both ports are then
restarted, and the exchange completes with fresh sessions. Without the sessions, A would
go UP on B's old starts, and the flits of the two exchanges would be taken for each
other.

While the port is UP, a good start flit with SEEN = 1 whose session equals the partner
session does not change its state, since the partner may still be finishing its
exchange. The port answers it with an ack of its last accepted number (255 before any
flit was accepted) on the next flit that it sends, a control flit when it has no data, on which
the partner goes UP as above. Without that answer, a partner whose SEEN = 1 start from us
was corrupted would stay in STARTING for as long as we have no data to send. A good start
flit with SEEN = 0, or with a session other than the partner session, means that the
partner has restarted, so the port fails (START). A good flit of any kind other than 0
received in WAIT, or in STARTING before the port may go UP as above, fails the port
(NOT_UP). In OFF and FAILED every received flit is ignored.

Receive rules
-------------

These rules apply while the port is UP. E is the expected sequence number and
L = E - 1 is the last accepted one. The receive half is either in normal
state or in NAK_WAIT. Arithmetic on sequence numbers is modulo 256.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Received flit
     - Action
   * - bad CRC
     - dropped, ack fields ignored. If not in NAK_WAIT, the port enters NAK_WAIT and a nak
       carrying E is due.
   * - good control flit
     - only its ack fields are used (see `Transmit rules`_), and a start flit is handled
       as under `Link states`_
   * - good data flit, sequence E
     - checked as below. If it passes, it is accepted: it is written to the input
       buffer, E advances by 1, NAK_WAIT is left and an ack is due.
   * - good data flit, E - sequence in 1 to 128
     - a replayed duplicate: dropped, and an ack is due
   * - good data flit, sequence - E in 1 to 127
     - out of sequence: dropped. If not in NAK_WAIT, the port enters NAK_WAIT and a nak
       carrying E is due.

Only a flit with sequence E is checked for protocol errors, in this order:

1. kind 6 or 7, or a VC out of range (VC_RANGE),
2. a packet framing error (FRAMING),
3. no free buffer entry (OVERFLOW).

A flit that fails a check is not accepted and fails the port with that one cause. The
receive half then handles the flits behind it as a failed one does: it accepts none of
them, passes none of their ack fields on and sends no nak. The port is FAILED from the
third cycle after the failing flit is on ``rxP_flit``. The input VC is out of range when it is 4 or more on ports 0 and 1, or ``NUM_VC``
or more on ports 2 and 3. A framing error is a body, tail or abort tail on a VC with no
open packet, or a head or single on a VC with an open packet.

While in NAK_WAIT the receive half sends no second nak. A lost nak is recovered by the
partner's ack timeout. The ack fields of every good flit, whether accepted or dropped, go
to the transmit half of the same port, up to and including a flit that fails a check.

Transmit rules
--------------

O is the oldest unacknowledged sequence number and N the next number to assign. F =
O - 1 is the last freed number. N - O is at most 255 at all times.

Sending. In UP, data flits are sent in the order the allocator grants them, each with
the next number N, and each is kept in the retry buffer until it is acknowledged. Every
flit sent in UP, whether new, replayed or control, carries the receive half's current
state in its ack fields: ack kind 1 with L, or ack kind 2 with E as it stands when the
flit is sent, when a nak is due. A nak
goes out once, on the next flit sent, and acks resume after it. When there is no data
flit to send, a control flit is sent only if an ack or nak is due that no flit has
carried yet. Otherwise ``txP_valid`` is low. A data flit never waits for a control flit.

Received acks and naks (ack fields of good flits while UP):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Received
     - Action
   * - ack A, A = F
     - ignored
   * - ack A, A - O < N - O
     - frees O to A, O becomes A + 1, the replay counter is cleared
   * - any other ack
     - the port fails (ACK_WINDOW)
   * - nak E', E' = N
     - frees everything up to N - 1, as an ack of N - 1 would, and starts no replay
   * - nak E', E' - O < N - O
     - frees O to E' - 1 (and clears the replay counter if E' differs from O). Then, if
       a replay that started at E' is running, nothing more. Otherwise a replay from E'
       starts and the replay counter is incremented.
   * - any other nak
     - the port fails (ACK_WINDOW)

Ack timeout. While N differs from O, a timer counts ``clk`` cycles. It restarts when O
advances, when a replay starts, and when a flit is sent with nothing unacknowledged.
When it reaches the TIMEOUT field of RETRY, a replay from O starts and the replay
counter is incremented. This happens during a running replay too, even one that
started at O. TIMEOUT must be longer than the ack round trip of the link, about twice
the link delay plus 16 cycles, to avoid replays on a healthy link. The reset value of 512
leaves a wide margin at 20 cycles of link delay each way.

Replay. New grants to the port stop. The flits that were already granted are sent with
new numbers and written to the retry buffer. Then the flits from the replay's start to
N - 1 are read from the retry buffer and sent again with their own sequence numbers,
VC, kind and payload, and with fresh ack fields and CRC. Grants then resume. Replayed
flits can be separated by idle cycles or control flits. A nak or timeout that starts a
new replay while one is running abandons it and starts from the new number after the
flits that the running replay has already read from the retry buffer. When an ack
frees flits that a running replay has not sent yet, the replay may still send them, and
the partner drops them as duplicates.

Retry limit. The replay counter counts replays without progress. A replay that would
take it past the retry limit (RETRY bits 7:0) is not started and the port fails
(RETRY_LIMIT) instead. With limit 8 the port fails at the ninth replay in a row without
progress, and with limit 1 at the second.

Window. Grants to a port stop early enough that at most 255 flits are ever
unacknowledged, so an 8-bit ack number is never ambiguous. With acks withheld the count
stops at 251 to 255.

Credits
-------

Each input has 64 buffer entries shared by all its VCs. The sender keeps the accounting.
A sender keeps at least one entry for each VC, so RESERVED is at least 1. Without one,
heads of packets on other VCs can fill the buffer while the packets that hold their
output VCs cannot send on, and the links deadlock. The switch keeps the accounting for its
own transmit halves as follows. For every output port and
output VC v, ``outstanding[v]`` counts the data flits sent for the first time on v since
the port entered UP, less the credits that came back on v. Replays are not counted. A
data flit can be granted on v when ``outstanding[v]`` is below RESERVED, or when the
shared use, the sum over all v of max(0, ``outstanding[v]`` - RESERVED), is below SHARED.
RESERVED and SHARED are fields of the CREDIT register of that output port. Their reset
values (2 and 64 - 2 x ``NUM_VC``, which is 48 at 8 VCs) fit a partner built like this block. On
ports 0 and 1 only output VCs 0 to 3 are used.

Returned credits (``txP_credit_valid``, ``txP_credit_vc``) are read only while the port
is UP. A credit on a VC with nothing outstanding fails the port (CREDIT).

The receive half returns one credit on ``rxP_credit_valid`` and ``rxP_credit_vc`` for every
flit of its input that is granted while the port is UP, with the flit's input VC. The
credit is returned when the flit is granted, even if the flit is then dropped at a
failed output. At most one credit leaves per cycle. No credit is returned for a flit
granted while the port is not UP, nor for abort tails. Credits for flits granted in the
last cycles before a port leaves UP can still appear for 2 cycles after it, except when
a flit that fails a check fails the port: then the last credit can appear in the second
cycle after that flit is on ``rxP_flit``, and none from the third, in which the port is
FAILED.

Routing and virtual channels
----------------------------

On ports 0 and 1 the input VC is the message class of the packet (0 request, 1 snoop, 2
response, 3 data). The switch does not check that the VC matches the class field. On
ports 2 and 3 the VCs belong to the three virtual networks (VN0 requests, VN1 snoops,
VN2 responses and data) and to a dateline class 0 or 1:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - VC on ports 2 and 3
     - VN
     - Class
     - Present
   * - 0, 1
     - 0
     - 0, 1
     - always
   * - 2, 3
     - 1
     - 0, 1
     - always
   * - 4, 5
     - 2
     - 0, 1
     - always
   * - 6
     - 2
     - 0
     - ``NUM_VC`` of 7 or 8
   * - 7
     - 2
     - 1
     - ``NUM_VC`` of 8

The route of a packet is worked out once, from its head or single flit, when that flit is
accepted. Body, tail and abort tail flits follow the route and output VC of their
packet's head.

1. The output port is ROUTE[d] for the destination socket d.
2. A packet from port 0 or 1 takes VN = REMAP[c], for the class field c of its head
   flit, and class 0. A packet from port 2
   or 3 keeps the VN and class of its input VC, so a REMAP write never moves a packet that
   is already on the ring.
3. To port 0 or 1 the output VC is the message class of the head flit.
4. To port 2 or 3 the output class is the input class ORed with the DATELINE bit of the
   output port, and the output VC is 2 x VN + class. Where VN2 has two VCs for that class
   (VCs 4 and 6 for class 0 when ``NUM_VC`` is 7 or 8, VCs 5 and 7 for class 1 when it is
   8), bit 0 of the source socket picks the higher-numbered one when it is 1.

For example, at reset values, a snoop from socket 0 on port 0 to socket 4 leaves on port
2 in VC 2 (VN1, class 0), or in VC 3 if DATELINE of port 2 is set. At the next node it
enters port 3 in that VC and keeps VN1 and its class. REMAP value 3 is reserved, and a
packet remapped to it leaves on an undefined VC.

Allocation and order
--------------------

Every cycle each input offers one of its VCs and each output takes one of the inputs
that offer to it, both by round robin. A round-robin pointer moves just past the winner
when a grant is made and stays put otherwise. A head or single flit can be granted when
its output VC is free and has credit, and a body, tail or abort tail when its packet's
output VC has credit. A head takes the output VC, and a tail, single or abort tail frees
it. Nothing is granted to an output that is replaying, that has its window full, or that
is OFF, WAIT or STARTING.

At the pins this gives:

- Each output sends at most one flit per cycle. With a permutation of traffic (every
  input to a different output), credit available and the packets of one input that share
  an output VC sent one after the other, all four outputs send one data flit every cycle.
  An output idles while the packet that holds its VC has no flit waiting, even if another
  packet waits for that VC.
- Flits of one input VC leave in the order they arrived. Packets of one flow (same
  source, destination and message class) never overtake each other.
- The flits of one packet are contiguous on their output VC, but packets on different
  output VCs of one port interleave flit by flit.
- No flit that stays grantable (its output VC free or held by its packet and with
  credit, its output UP and not replaying) is starved. When the other requests at its
  input and output are steady, it is granted within 4 x ``NUM_VC`` cycles, 32 at 8 VCs.

Latency
-------

Latency is the cycle in which ``txP_valid`` is high with a data flit, minus the cycle in
which ``rxP_valid`` was high with that flit, for a single flit into an idle switch with
both links UP and credit available. It is 6 cycles in this design and must not exceed 8.
Control flits on the output are not counted.

Other pin-level response times that a testbench can rely on:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From the pin event
     - To
   * - accepted flit on ``rxP_flit``
     - ack of it on ``txP_flit`` within 8 cycles
   * - flit on ``rxP_flit`` granted at once
     - its credit on ``rxP_credit_valid`` 4 cycles later
   * - flit on ``rxP_flit`` (by a check or by its ack fields), or credit on
       ``txP_credit_valid``, that fails the port
     - port FAILED and ``txP_valid`` low within 8 cycles
   * - nak on ``rxP_flit`` that starts a replay
     - the replay's first flit on ``txP_flit`` within 16 cycles
   * - ack, nak or send that restarts the ack timer
     - timeout replay begins on ``txP_flit`` between TIMEOUT - 8 and TIMEOUT + 16 cycles later
   * - AXI address handshake
     - response (BVALID or RVALID) within 8 ``axi_clk`` cycles

STATUS shows a change of state within 8 cycles of the pin event that causes it.

Failure and restart
-------------------

A port fails on a protocol error, at the retry limit, or when software clears its ENABLE
bit while it is WAIT, STARTING or UP. The cause is kept in STATUS until the port is
restarted. Every cause detected up to the cycle in which the port becomes FAILED is
recorded, and a FAILED port records no further cause, so a single fault sets exactly one
bit.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Cause
     - Condition
   * - 4
     - RETRY_LIMIT
     - a replay would take the replay counter past the retry limit
   * - 5
     - ACK_WINDOW
     - an ack or nak outside the window
   * - 6
     - CREDIT
     - a credit on a VC with nothing outstanding
   * - 7
     - OVERFLOW
     - an accepted flit finds no free buffer entry
   * - 8
     - FRAMING
     - body, tail or abort tail with no open packet on its VC, or head or single with one
   * - 9
     - VC_RANGE
     - VC out of range for the port, or kind 6 or 7
   * - 10
     - START
     - a start flit with SEEN = 0, or with a session other than the partner session,
       while UP, and one with another session in the start exchange's window (see
       `Start exchange`_)
   * - 11
     - NOT_UP
     - a data flit while WAIT or STARTING
   * - 12
     - DISABLED
     - ENABLE cleared while WAIT, STARTING or UP

A failed receive half accepts nothing and returns no credit. For every input VC with an
open packet (head accepted, tail not yet) it writes an abort tail into its buffer (kind 5,
same VC, payload 0), one per cycle as free entries allow, so that the packet is closed
downstream. The flits already in its buffer and the abort tails are granted as usual. The
socket that receives an abort tail drops the packet.

A failed transmit half holds ``txP_valid`` low and drops every flit that reaches it,
including flits granted before the failure and a replay in progress. The allocator
treats the failed output as ready with credit, so the packets queued for it drain
through and are dropped whole, and the output VCs are taken and freed as usual.

Restart. A write of CTRL with RESTART = 1 restarts a FAILED port. The port goes to OFF if
the ENABLE value written in the same write is 0, or to WAIT if it is 1, and its cause
bits are cleared. RESTART has no effect in any other state. Abort tails that are still
waiting are written after the restart, and the port does not leave WAIT until they have
been and its buffer is empty.

DISCARD. At the restart, every output VC of the port that is owned by a packet gets a
DISCARD flag. Flits granted to a VC with DISCARD set are dropped by the transmit half,
even after the port is UP again, until the packet's tail or abort tail has been granted,
which clears the flag. A dropped flit takes no credit and no sequence number. After a
restart the first data flit on every output VC is therefore a head or a single.

A core reset of one switch alone fails the ports of its ring neighbours that face it.
Their traffic resumes after the neighbours' ports have been restarted and the reset
switch's ports enabled. The procedure
software follows on a switch with failed ports is:

1. Wait until every FAILED port of the switch shows RX_EMPTY = 1 in a STATUS read made
   after the one that first showed it FAILED. A failed port's input only drains into
   outputs that are UP or FAILED, so restarting a port before the others have drained can
   hold it in WAIT for ever (see `Collisions and ordering`_). The receive half learns of
   the failure a cycle after STATUS shows it, so in that first cycle RX_EMPTY can still
   read 1 while an abort tail is about to be written. From the second cycle on it reads 0
   until the abort tails have been written and granted. WAIT itself checks the buffer and
   the abort tails only after that cycle, so a port restarted early still writes its abort
   tails before it starts.
2. Write CTRL of each failed port with RESTART = 1, ENABLE = 1, a new SESSION (and its
   DATELINE bit).
3. The link comes UP after the partner has done the same. A port restarted while its
   partner was still UP and sending usually fails again with NOT_UP from the partner's
   flits in flight, while the partner fails with START. Both are then restarted once more
   as in step 2, and the exchange completes.

Registers
---------

Registers are 32 bits wide at word addresses. Address bits 1:0 are ignored. p is the
port number 0 to 3, so the port registers of port 2 start at 0x180. Unused bits read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 13 14 11 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5842_0208
     - 31:16 0x5842, 15:8 version 2, 7:0 ``NUM_VC``
   * - 0x010
     - REMAP
     - RW
     - 0x0000_00A4
     - 1:0 VN of class 0 (request), 3:2 class 1 (snoop), 5:4 class 2 (response), 7:6 class 3 (data)
   * - 0x020 + 4d
     - ROUTE[d], d = 0 to 7
     - RW
     - 0, 1, 2, 2, 2, 2, 3, 3
     - 1:0 output port for destination socket d
   * - 0x100 + 0x40p
     - CTRL[p]
     - RW
     - 0
     - 0 ENABLE, 1 RESTART (write 1, reads 0), 2 DATELINE (ports 2 and 3, reads 0 on 0
       and 1), 15:8 SESSION
   * - 0x104 + 0x40p
     - STATUS[p]
     - RO
     - 0x0000_0008
     - 2:0 link state (0 OFF, 1 WAIT, 2 STARTING, 3 UP, 4 FAILED), 3 RX_EMPTY, 12:4
       fail causes (see `Failure and restart`_)
   * - 0x108 + 0x40p
     - RETRY[p]
     - RW
     - 0x0200_0008
     - 7:0 retry limit, 31:16 TIMEOUT in ``clk`` cycles
   * - 0x10C + 0x40p
     - CREDIT[p]
     - RW
     - 0x0000_3002
     - 3:0 RESERVED, 14:8 SHARED (reset 64 - 2 x ``NUM_VC``)
   * - 0x110 + 0x40p
     - CRC_ERRORS[p]
     - RO, write clears
     - 0
     - 15:0 flits received with a bad CRC while the port is not OFF
   * - 0x114 + 0x40p
     - NAKS_SENT[p]
     - RO, write clears
     - 0
     - 15:0 naks sent
   * - 0x118 + 0x40p
     - REPLAYS[p]
     - RO, write clears
     - 0
     - 15:0 replays started

The reset values of ID and CREDIT are for 8 VCs. At 6 and 7 VCs they are 0x5842_0206
and 0x0000_3402, and 0x5842_0207 and 0x0000_3202. The ROUTE reset values suit node 0
(sockets 0 and 1 local, 2 to 5 through port 2, 6 and 7 through port 3). Every node
controller carries the same netlist, so software programs the tables before it enables
any port.

Access rules:

- An address not in the table: a read returns 0 with RRESP = SLVERR, and a write has no
  effect and returns BRESP = SLVERR.
- A write with WSTRB other than 4'b1111 has no effect and returns SLVERR, at any address.
- A write to ID or STATUS has no effect and returns OKAY.
- Any write to a counter clears it, whatever the data. Counters saturate at 0xFFFF.
- A write to CTRL with ENABLE = 0 to a port in WAIT, STARTING or UP fails it (DISABLED).
  RESTART is judged against the state before the write, so ENABLE = 0 with RESTART = 1 to
  an UP port leaves it FAILED.
- CTRL takes effect on the link in the second ``clk`` cycle after the write is
  performed, and a flit on ``rxP_flit`` before that cycle is accepted or dropped in the
  old state. Against a failure, ENABLE = 0 and RESTART act in the second cycle after the
  address handshake, and a flit that fails a check fails the port in the third cycle
  after it is on ``rxP_flit``. A failing flit one cycle before the address handshake
  therefore meets the write in the same cycle (see `Collisions and ordering`_), an
  earlier one fails the port before the write, and a later one after it.
- RESERVED, SHARED, the retry limit and TIMEOUT take effect at once. Software changes
  RESERVED and SHARED only while the port is OFF, keeps RESERVED at least 1 (see
  `Credits`_), and keeps RESERVED x ``NUM_VC`` + SHARED within the partner's buffer.
- ROUTE, REMAP and DATELINE are read when a head or single flit is accepted. A head that
  arrives on ``rxP_flit`` in any cycle after the BVALID handshake of the write uses the
  new value.

AXI4-Lite slave
---------------

The slave handles one access at a time and follows AXI4-Lite. It waits until both
AWVALID and WVALID are high and then asserts AWREADY and WREADY together, so the address
and data handshakes of a write happen in the same cycle. It holds BVALID or RVALID until
BREADY or RREADY. When a read address and a complete write are both waiting, the access
of the other kind than the last one served goes first, and after an AXI reset the write
goes first (a core reset alone leaves the order as it was). A waiting write address without its data does not hold up a read.

Every access is carried across to the ``clk`` register file and performed there in one
``clk`` cycle, after its address handshake and before its response. Accesses therefore
take effect in the order of their address handshakes at the pins. Counters and status
are sampled in that cycle.

AWREADY, WREADY and ARREADY are low while an access is in progress, from the first
``axi_clk`` edge after ``axi_rst_n`` falls until the AXI reset has ended, and from edge S
of a core reset (see `Collisions and ordering`_) until the core reset has ended. A handshake
at that first edge is dropped like any other access in progress.

Resets
------

Both resets are active low and asserted asynchronously, and each is released on the
clock of its own domain. Both must be asserted at power-up, with the clocks running.

.. list-table::
   :header-rows: 1
   :widths: 13 14 38 35

   * - Reset
     - Minimum length
     - Effect
     - First access after it
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears all traffic, every register to its reset value, every port OFF. While it is
       low the receive halves ignore ``rxP_valid``, no credit is returned, ``txP_valid`` is
       low and the AXI slave accepts nothing. An access accepted before it completes with
       SLVERR (see below).
     - A flit in the first cycle after ``rst_n`` rises is ignored and returns no credit,
       because the port is OFF. An AXI access presented in the first ``axi_clk`` cycle
       after it is accepted once the reset has passed through the synchronizer and
       completes normally.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Clears only the AXI slave. A response in progress is dropped. Traffic and
       registers are unchanged.
     - An access presented in the first ``axi_clk`` cycle after ``axi_rst_n`` rises is
       accepted once the reset has passed through the synchronizer and completes
       normally.

Every valid output of a domain (``rxP_credit_valid`` and ``txP_valid`` for the core,
``axi_bvalid`` and ``axi_rvalid`` for the AXI slave) is low from the first edge of its
clock after its reset pin falls. A flit or access that meets that edge is not accepted,
except as the collisions below state. When both resets are asserted, the effects add,
and the slave accepts its first access once both have been released.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - AXI read and write of one register
     - The accesses are served one at a time in the order of their address handshakes,
       and a read returns the value after every write handshaked before it. When both are
       waiting in the same cycle, the kind not served last goes first.
   * - Counter event and a software clear in the same ``clk`` cycle
     - The counter reads 1 afterwards, so no event is lost. An event seen at the pins
       more than 4 ``clk`` cycles before the write's address handshake is cleared, and one
       seen after its BVALID handshake is counted. Events in between fall either way.
       A replay is seen at the pins with the nak on ``rxP_flit`` that starts it, and a
       timeout replay 5 cycles before its first flit on ``txP_flit``.
   * - Counter event and a read of the counter
     - The read counts every event seen at the pins more than 4 ``clk`` cycles before
       its address handshake and none seen after its RVALID handshake. Events in between
       fall either way.
   * - ROUTE, REMAP or DATELINE write against a head flit
     - A head that arrives after the write's BVALID handshake uses the new value. A head
       that arrives while the write is in flight uses the old or the new value, and the
       order is free. A packet is never split between the two, and a packet already on
       the ring keeps its VN.
   * - Nak against a running replay
     - A nak for the running replay's start is ignored. A nak for another number inside
       the window frees the flits before it and restarts the replay from it. A nak
       outside the window fails the port.
   * - Ack or nak in the same cycle as an ack timeout
     - The ack fields are applied first. If they advance O, the timer restarts and no
       timeout replay starts. A nak that starts a replay is the only replay of that cycle.
       Otherwise, and when the ack or nak is ignored, the timeout replay from O starts.
       The replay counter rises by at most 1 per cycle.
   * - Grant against a failing output
     - A flit that reaches the transmit half after it has failed is dropped, whenever it
       was granted. The flit's credit still goes back to its own input's partner if that
       input is UP. Flits on ``txP_flit`` before the failure are complete and correct.
   * - Credit return in the same cycle as a grant on the same output VC
     - Both count, and the order is free. A returned credit can be used by a grant one
       or two cycles later.
   * - RESTART in the same cycle as a failure
     - RESTART only acts on a port that was already FAILED. A port that fails in the
       cycle of the RESTART write stays FAILED with its new cause, and software writes
       RESTART again.
   * - ENABLE cleared in the same cycle as another failure
     - The port fails once, and both DISABLED and the other cause are recorded.
   * - Two restarted ports whose inputs hold flits for each other
     - Both stay in WAIT, because an output in WAIT takes no flit, until software fails
       one of them by clearing its ENABLE. The restart procedure under `Failure and
       restart`_ avoids this. A restarted port whose own input holds flits routed back
       to its own output also stays in WAIT, until software fails it again by clearing
       ENABLE, which lets the input drain. A port in WAIT whose input holds flits for an OFF output
       also waits until that output is enabled and UP.
   * - Core reset against an AXI access in progress
     - The slave learns of the core reset through a ``clk`` register, so it acts at edge
       S, the first ``axi_clk`` edge after the first ``clk`` edge after ``rst_n`` falls
       (the first or the second ``axi_clk`` edge after ``rst_n`` falls). A response
       presented before S (BVALID or RVALID high) is the access's normal response (OKAY,
       or SLVERR for an access in error) and stays unchanged until its handshake, as AXI
       requires. Every access whose response would be presented at S
       or later completes with SLVERR, and a read returns 0. A write that was performed
       is undone by the reset. A handshake can still happen at S, and AWREADY, WREADY and
       ARREADY are low from S until the core reset has ended.
   * - AXI reset against an access in progress
     - The response is dropped, and BVALID and RVALID are low from the first ``axi_clk``
       edge after ``axi_rst_n`` falls. A write whose handshake completed before
       ``axi_rst_n`` fell takes effect. One whose handshake had not completed has no
       effect. A read has no side effect.
   * - Both resets against an access in progress
     - As for the AXI reset, and the core reset then restores every register.
