eco-3: detailed route of the routed database with nothing changed
===================================================================

The repair stage of eco-1 and eco-2 extracted parasitics in the same session before its
repair, and then handed the database to the detailed router. Sign-off's note on clean-a1
says that the extraction rewrites the wires without the router's patches. To see whether
that explains the million first-pass violations of eco-1 and eco-2, we ran the detailed
router twice on the routed database of clean-a1 (``5_3_fillcell.odb``) with no cell
changed, at 8 threads: once right after an extraction in the same session (step A), and
once without one (step B).

Step A reached the same count as eco-1 and eco-2 within the first third of the pass::

   STEP1 A extraction 21 s
   Completing 30% with 772060 violations.
   Completing 60% with 1228122 violations.

Step B went through its first pass with three orders of magnitude fewer::

   Completing 100% with 3421 violations.
   [INFO DRT-0199]   Number of violations = 3421.
   [INFO DRT-0267] cpu time = 03:02:09, elapsed time = 00:31:04, memory = 23497.85 (MB), peak = 24464.73 (MB)

The 3,421 markers were metal spacing on M1 (1,913) and M2 (1,507), so the cause held
in part. The extraction accounts for the million, and something else for the rest.

.. list-table::
   :header-rows: 1

   * - Step
     - Extraction before the route
     - First pass
     - Time
     - Peak memory
   * - A
     - same session
     - 1,228,122 at 60%, stopped
     - 18 min to 60%
     - 26.3 GB
   * - B
     - none
     - 3,421
     - 31.1 min
     - 24.5 GB

Fix. The repair stage now reads the parasitics with ``read_spef`` from an extraction in a
session of its own, and writes its database before any extraction. It destroys wires
only on the nets whose pins changed or moved, keeps every clock net and clock cell out of
the repair, and routes with ``global_route -start_incremental``/``-end_incremental`` and
``detailed_route``. Output port buffers moved to the placement stage.

First tries in clean-a2
-----------------------

The reworked stage ran on the routed database of clean-a2 (commit 46b002f). It read the
parasitics at both corners and repaired 40 hold endpoints at FF with 57 new cells::

   fast corner: worst setup slack 250.54 ps, worst hold slack -2.92 ps
   Clock nets frozen: 2511, cells on them: 12046
   Added cells: 57
   Rewired cells: 57
   Nets to reroute: 114

The detailed router then started from the same kind of count as step B, and its passes
hardly lowered it::

   [INFO DRT-0199]   Number of violations = 3440.    (25.6 min)
   [INFO DRT-0199]   Number of violations = 3373.    (22.4 min)

In the third pass the router stopped on two scan pins without access point (DRT-1231, on
``_02061_`` and ``net7872``), and the stage began a second route from the start. We stopped
that try. A second try capped the router at two passes and failed after them, because
the retry after DRT-1231 called a procedure that did not exist.

The remaining markers were not understood at this point. They are explained and removed
in eco-4.

Not run: a sign-off of any database written by these tries.
