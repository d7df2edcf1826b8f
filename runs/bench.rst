Testbench, mutants and coverage
===============================

The bench has twelve runs (design.json), about 3.5 s of simulation together, run by
``signoff run --only design,bench`` in Verilator.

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
