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
