Testbench, mutants and coverage
===============================

The bench has twelve runs (design.json), about 4.1 s of simulation together in CI at
commit b20de75, run by ``signoff run --only design,bench`` in Verilator.

bench-mut and bench-cov
-----------------------

Mutants and coverage were judged on the bench of eleven runs, before ``start_races``
was added and before the link start fixes M-1 and M-3. The first mutant run caught 24
of 30. Tests for the survivors followed (NAK_WAIT on an idle link, a fill of the shared
pool at every output, fabric traffic on VCs 6 and 7, a round-robin check, framing and
VC-range errors on every port, cut packets on VCs 4 and 6 of port 3), and the second
run gave::

   all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The three survivors are a stuck-at on ``~rx_abort_pending`` in RX_EMPTY, which differs
only in the cycle in which an abort tail is pending while the buffer is empty, and two
in the discard and count logic of port 0's output VCs 5 and 7, which a socket output
never uses. No test was found that reaches them.

Coverage on the same bench reached 650 of 652 lines (99.7%) and 238 of 239 branches
(99.6%). The only arm not reached is the ``default`` of the link state case in
``tx_port``, which no input reaches because the state register only takes the five
state codes.

bench-ci
--------

On the frozen RTL with all twelve runs (``make ci-signoff``), eleven pass, and
``start_races`` fails::

   BENCH FAIL port 2 is 3 and its partner 3, and a flit sent after the restart was
   acknowledged but never accepted (cycle 1900)

That is M-2 of the design review, a hole in the start exchange, which stays in as a
listed miss. Mutants and coverage need every run to pass, so sign-off does not judge
them while it fails, and both stand in ``signoff/pending`` with the figures above.

bench-m2
--------

The start exchange with sessions (M-2 closed) in the RTL, the bench and the link model.
``signoff run --only lock,design,bench,mutants,coverage`` on that RTL passes every
check it runs::

   PASS  bench        16 of 16 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  mutants      2 of 2 items passed, 379 s
   all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

``start_races`` now holds three cases at 20 cycles of link delay each way: the quick
restart on port 2 with the partner idle (the partner fails with START, no flit is lost
and the flit offered at the restart arrives after both ends restart), the same on port
3 with the partner streaming (the port fails with NOT_UP and the partner with START),
and the mirror case on port 1, in which the partner restarts at once after coming UP and
the switch fails with START. Every write that enables or restarts a port carries a new
session, and the bench stops at once if software would reuse one.

Two new mutants in the session logic survived the first run and got tests (a start that
changes session and answers ours with a data flit two cycles behind it, and a second line
on output 0, VC 3, with the shared pool full). The three survivors are the same as in
bench-mut. Coverage is 679 of 681 lines (99.7%) and 249 of 250 branches (99.6%), with the
``default`` arm of the link state case in ``tx_port`` still the only miss.

The bench checks were each seen to fail on a damaged copy of the session RTL (answers
not compared with SESSION, the F-5 rule allowed while stale, no START on a foreign
session, a start with SEEN = 0 that carries a partner session) and on a bench that
reuses a session. Not checked by the bench: a core reset while stale starts are on the
link, and a start in the one or two cycles just before UP, for which the interface
document gives no cycle.

Two checks depended on the seed and were fixed in the bench (the round-robin count in
``backpressure`` and the replay in the streaming case of ``partner_restart``). Seeds 1
to 6 pass both. The RETRY accesses of ``reset_core`` and ``reset_axi`` had gone to ID
because Verilator 5.046 passes 0 for a function call in the argument list of ``new``,
and they now reach RETRY.

bench-s4
--------

We added cases for the start exchange window, a start after a core reset, a data flit at
the entry to WAIT and RX_EMPTY on a failure, written from the interface document. Sign-off
allows twelve runs, so the cases extend two runs instead of adding any. ``start_races`` now
also runs the window sweep and the core reset case, and ``protocol_errors`` the WAIT
entry sweep, a credit on an unused socket VC and the RX_EMPTY sweep. A monitor in the
bench follows the start exchange of one port at its pins (the sessions of the starts it
receives, whom its own starts with SEEN = 1 answer, and data flits both ways), and a start
script of the link partner can now hold idle cycles, so each scripted flit lands in a
chosen cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Stimulus
     - Result
   * - start window (``start_races``)
     - scripted partners on ports 0 and 1, the answer to our session and a third flit at
       every offset from -4 to +6 cycles, 62 cases
     - pass
   * - core reset (``start_races``)
     - old answers on port 0 and old data on port 1 at 20 cycles of link delay, both ports
       enabled as soon as the reset ends
     - pass
   * - WAIT entry (``protocol_errors``)
     - a data flit in each cycle from 8 before to 6 after the address handshake of the
       CTRL write, enable from OFF on port 0, restart from FAILED on port 1
     - pass
   * - socket credit (``protocol_errors``)
     - a credit on VC 5 of port 0
     - pass (CREDIT)
   * - RX_EMPTY (``protocol_errors``)
     - one STATUS read in each cycle around a failure of port 0 with a line open and its
       buffer empty
     - fails, see below

Start exchange window
~~~~~~~~~~~~~~~~~~~~~

We read "Start exchange" as follows. The port's first counted start with SEEN = 1 leaves
in cycle T. Flits received up to T - 3 decide whether it goes up. A start with another
session in T - 2 or T - 1 fails it with START, and a data flit before T fails it with
NOT_UP. A start that changes the session before T - 2 starts the exchange again. Port 0
sends its counted start 4 cycles after the answer reaches it, so the window is at answer
+ 2 and + 3. Outcomes with the answer first (port 0):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Third flit at the answer
     - -4, -3
     - -2
     - -1
     - +1
     - +2, +3
     - +4 to +6
   * - start with SEEN = 0
     - up
     - up
     - up
     - STARTING on it
     - START
     - START
   * - start that answers us
     - START
     - START
     - up
     - up on it
     - START
     - START
   * - data flit
     - NOT_UP
     - NOT_UP
     - NOT_UP
     - NOT_UP
     - NOT_UP
     - up, flit taken

When the port's counted start is out before the answer arrives (port 1), every start after
the answer fails the port with START, and so does a start that answers us 2 to 4 cycles
ahead of it. Every data flit is taken there. All 62 outcomes match the document. Each case
also checks that a port that is up has answered the session of the last start it received
after that start arrived, and that no data flit leaves a port whose exchange fails. Not
checked: the one or two cycles in which STATUS can read UP before such a failure, because
STATUS is read only once a case has settled.

Start after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

Port 0 is starting when the core reset falls, with 220 of its partner's answers to the old
session on the wire. After the reset it takes 124 of them in WAIT and STARTING, reads
every 4 cycles for 100 cycles show it WAIT or STARTING, and it sends nothing but starts.
The partner keeps its session and answers the new one, and port 0 comes up on that
answer. Port 1 was up with its partner streaming regardless of credit, and it fails with
NOT_UP on the old flits. No packet offered before the reset leaves the switch.

Data flit at the entry to WAIT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CTRL takes effect in the second cycle after the write is performed, and the write is
performed after its address handshake and before its response. BVALID rises 2 cycles
after the handshake, so from the pins CTRL takes effect at handshake + 2 or + 3. A flit
before + 2 must be ignored, and one from + 3 on must fail the port with NOT_UP. Both ports
ignore flits up to + 1 and fail from + 2 on, after an enable and after a restart, so a
data flit in the first two cycles of WAIT fails the port as in any later cycle. The cycle
at + 2 itself is left open by the document and is accepted either way.

RX_EMPTY on a failure
~~~~~~~~~~~~~~~~~~~~~

Port 0 has sent the head of a line to port 1, whose partner keeps the one credit of VC 3,
so the abort tail stays in port 0's buffer once it is written. A start with SEEN = 0 fails
the port at a swept cycle against one STATUS read. RX_EMPTY is 1 when no entry is in use
and no abort tail is waiting to be written, so from the first cycle in which STATUS reads
FAILED it must read 0 here. The RTL reads FAILED with RX_EMPTY set in that first cycle and
0 from the next one, and ``protocol_errors`` fails::

   BENCH FAIL STATUS of port 0 read 0000040c with the failing flit at the read +3, RX_EMPTY
   set while its abort tail was still to be written (cycle 12964)

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - STATUS at the failing flit
     - -8 to +1
     - +2
     - +3
   * - RTL
     - 0x404
     - 0x404
     - 0x40C
   * - survivor 6 (scratch copy)
     - 0x404
     - 0x40C
     - 0x40C

The interface document did not give the cycle in which the wait starts. The receive
half sees the port state a cycle after STATUS does, like its other flags, and WAIT checks
the buffer and the abort tails only after that cycle, so an early restart still writes the
abort tail before the port starts. The interface document now says that RX_EMPTY can read
1 in the first cycle that STATUS reads FAILED and that software reads STATUS again before
a restart (review row C-2). The sweep now allows RX_EMPTY = 1 only at the first offset
that reads FAILED and fails on any later one, and it passes::

   first FAILED read: STATUS of port 0 read 0000040c with the failing flit at the read +3,
   RX_EMPTY set while its abort tail was still to be written, which the interface document
   allows

Survivor 6 reads 0x40C at + 2 as well, which the sweep rejects, so it is now caught.

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Reached from the ports
   * - 6
     - ``~rx_abort_pending`` stuck at 1 in RX_EMPTY (xbar.sv)
     - Yes, in the second cycle that STATUS reads FAILED with a line open on an empty
       buffer, where the RX_EMPTY sweep reads 0x40C. Caught now.
   * - 18
     - reset condition of ownership and DISCARD of output 0, VC 7, inverted (allocator.sv)
     - No
   * - 29
     - ``count_zero`` of output 0, VC 5, stuck at 1 (allocator.sv)
     - No

Both allocator mutants sit on output VCs that port 0 never uses. A packet for port 0 or 1
takes the message class of its head as output VC, which is 0 to 3, and its body, tail and
abort tail follow that VC, so no flit is ever granted on VCs 4 to 7 of output 0. The count
of VC 5 is cleared by reset and changes only on a grant or on a credit that finds it above
0, so it stays 0 and ``count_zero`` is 1 in every reachable state, which is the stuck value.
A credit on VC 5 fails the port with CREDIT in both designs, as the socket credit case
shows. Ownership and DISCARD of VC 7 change only on a grant on that VC. The inverted reset
leaves them at their power-up value while reset is asserted, when nothing is granted, and
clears them at the first edge after it. Killing either mutant would need a flit for a
socket port on output VC 4 or higher, which no input can produce.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each damage was made in a scratch copy of the RTL, and rtl/ is unchanged. Where the link
partner's own pin check fires first, the case was run again with that one check turned
into a print, to see the new check itself.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Damage
     - Run
     - Message
   * - no START on a partner change while up (tx_port)
     - ``start_races``
     - port 0 went up without a start with SEEN set in both directions (cycle 3121), and
       with that check off, port 0 is up (answer first, a start with SEEN = 0 at the answer
       +2) with partner session 22, which reached it in cycle 3113 and which it never
       answered (cycle 3164)
   * - a data flit lifts STARTING on SEEN alone (rx_port)
     - ``start_races``
     - port 0, answer first, a data flit at the answer +1: STATUS 0000000b, expected failed
       with NOT_UP (cycle 6654)
   * - answers not compared with SESSION (rx_port)
     - ``start_races``
     - caught first by the stale restart on port 2 (cycle 896). The core reset case alone
       gave port 0 is 3 after a core reset while only answers to its old session 204
       arrive (cycle 1302).
   * - receive half deaf in WAIT (rx_port)
     - ``protocol_errors``
     - port 0 enabled, data flit at the address handshake +3: the flit was ignored after
       the write had taken effect (cycle 7412)
   * - survivor 6 (xbar.sv)
     - ``protocol_errors``
     - STATUS of port 0 read 0000040c with the failing flit at the read +2, RX_EMPTY set
       while its abort tail was still to be written (cycle 12964)

Sign-off
~~~~~~~~

With the sweep as first written, ``protocol_errors`` failed on the first FAILED cycle, and
mutants and coverage were not judged::

   FAIL  bench        15 of 16 items passed
         fail run/test=protocol_errors: BENCH FAIL STATUS of port 0 read 0000040c ...

With the interface document settled as above, ``signoff run --only
design,bench,mutants,coverage`` on the RTL of commit d6f0b04, unchanged since, with this bench gives::

   PASS  bench        16 of 16 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 408 s
   all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   lines 99.707 % (at least 90), 680 of 682 covered; not rtl/tx_port.sv:239, rtl/tx_port.sv:240
   branches 99.6 % (at least 90), 249 of 250 covered; not rtl/tx_port.sv:239 (case)

Survivors 18 and 29 stay listed, for the reason above. The one or two cycles in which
STATUS can read UP before a START or NOT_UP failure in the window were not checked then
(see bench-status below).

bench-status
------------

The interface document said that STATUS can read UP for one or two cycles before a port
fails in the start window, and that nothing is granted to the port in them. The bench
read STATUS only once a case had settled, so neither half was checked.

An AXI read takes several ``clk`` cycles, so no run can read STATUS in every cycle. The
check therefore repeats each case with the read moved by one cycle at a time: the read is
issued 0 to 8 cycles after the partner is enabled, in cycles of both parities, and each
value is placed at its address handshake's cycle counted from the answer's arrival. Every
run of a case must return the waiting flit's credit in the same cycle, so the runs are
repeats of one exchange. A case passes when the reads show STARTING, then at most two UP,
then FAILED with its cause and no other bit from there on, with no gap. It runs inside
``start_races`` (sign-off allows twelve runs) on port 0 (socket) and port 2 (fabric),
for a data flit (NOT_UP) at the answer +1, +2 and +3 and a start with another session
(START) at +2 and +3. The first check of the grant compared the waiting flit's credit
with a case that fails while STARTING and failed::

   BENCH FAIL status window, port 0, a data flit at the answer +2: the waiting flit was
   granted while STATUS read UP (credit 2 cycles after the first FAILED read, 3 when the
   port fails from STARTING) (cycle 7866)

That comparison assumed that a FAILED output is granted in its first FAILED cycle, which
the pins do not show. A scratch run with a monitor on the allocator's select of the
port's output (RTL only, not part of the bench, since the bench must not reach inside
the design) settled it. With one UP cycle the flit is granted in the first FAILED cycle,
and with two it is granted in the second UP cycle::

   status window, port 0, a data flit at the answer +2: UP for 1 cycles, FAILED from cycle 5
   probe: time 6190000 grant to output 0 from input 1, link state 4
   status window, port 0, a data flit at the answer +3: UP for 2 cycles, FAILED from cycle 6
   probe: time 9762000 grant to output 0 from input 1, link state 3

So the document was wrong. The RTL grants the flit when an exchange that succeeds would,
and the failed transmit half drops it, as the collision table already says of any flit
that reaches a failed output. The requirements say nothing of these cycles. The
interface document now says that the waiting flit can be granted in them and is dropped,
and the bench checks what the pins show of that: no data flit leaves the port, the flit
is never delivered, its credit comes back, and the credit's cycle is printed against that
of an exchange that succeeds (the same cycle in every case). The grant's own cycle is not
checked by the bench. On both ports and in every case the reads give::

   data flit at +1: 1-3 STARTING, 4 to 10 FAILED/080
   data flit at +2: 1-3 STARTING, 4 UP, 5 to 10 FAILED/080
   data flit at +3: 1-3 STARTING, 4-5 UP, 6 to 10 FAILED/080
   start at +2:     1-3 STARTING, 4 UP, 5 to 10 FAILED/040
   start at +3:     1-3 STARTING, 4-5 UP, 6 to 10 FAILED/040

``start_races`` now simulates 46 us, against 20 us before. A scratch copy of the RTL in
which a port that is UP fails one cycle late passes the older window sweep and fails the
new check::

   BENCH FAIL status window, port 0, a data flit at the answer +3: STATUS read UP for 3
   cycles (cycle 20750)

CI at commit b20de75 (4 threads) ran the bench, mutants and coverage through sign-off,
with the same results as before the check (``start_races`` took 1.2 s)::

   PASS  bench        16 of 16 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  mutants      2 of 2 items passed, 426 s
   all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
   lines 99.707 % (at least 90), 680 of 682 covered

