clean-a3: clean checkout, stopped in detailed routing
=====================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 5db0ceb with an empty build
folder and its own HOME, to give both revisions' verdicts from one run. Synthesis,
floorplan, placement and the clock tree took 28 minutes, and their databases were
identical to those of clean-a2::

   c613df27663462dc1d48391a5f050d26b0fb8175  3_place.odb (clean-a3 and clean-a2)
   8795cff4443bc2fef7c75af27753ba39c19fc507  4_cts.odb (clean-a3 and clean-a2)

Global routing passed, and detailed routing was in its fourth guides-tiles pass, after
about 90 minutes, when the run was stopped by mistake: a script meant to stop it at the
start of revision B matched the command line of ``make signoff`` itself. There was not
enough time left to start it again, so revision B's rounds (eco-b4) ran on a
copy of clean-a2's final database instead.

Not run: detailed routing to its end, the repair stage, final stage, GDS and both
sign-offs of a clean checkout.
