cts-1 to cts-3: the clock tree
==============================

The tree stage builds the trees for ``clk`` and ``axi_clk``, hangs the 20 macro clock
pins on the register tree, aligns ``axi_clk`` with ``clk``, reads the SDC again so that
port budgets count from the built tree, and repairs setup and hold at both corners. It
took three runs.

cts-1: axi_clk 300 ps early
---------------------------

The first run hung the macros on their nearest register leaf and went straight to
repair. Hold repair found 5,978 violating endpoints and was still at -187 ps after 3,374
buffers, so we stopped it. A tree-only run from the same placement (cts-try-base)
showed why. Mean clock arrival at the registers, slow corner::

   LAT axi_clk ungated    n=   79 late(slow) min 137.3 mean 147.3 max 149.1
   LAT clk macro          n=   20 late(slow) min 474.5 mean 493.3 max 525.4
   LAT clk ungated        n= 8678 late(slow) min 401.2 mean 447.8 max 506.3

The tree builder balances each clock alone, and the 79 ``axi_clk`` registers got a
two-level tree. Every path from the AXI slave into the register file then needed about
300 ps of hold delay at the slow corner (-266 ps at ``port_regs[0].timeout[2]``).

Fix: ``axi_clock_align.tcl`` puts a chain of BUFx4 at the ``axi_clk`` pin until the
mean arrival of its registers reaches that of ``clk``. Twelve stages took it from
147.3 ps to 457.2 ps against 447.7 ps.

cts-try-v2: macros hung higher, rejected
----------------------------------------

The macros need 50 ps of hold at every input. We tried hanging each macro clock pin two
buffer levels above its nearest leaf, so that its clock would come early and cover that
hold. The extra load and wire on the upper nets slowed everything below them: the macro
mean arrival rose from 493 ps to 504 ps and the latest register from 506 ps to 622 ps.
We went back to the leaf.

cts-2: hold repair out of buffers
---------------------------------

With ``axi_clk`` aligned, 5,621 endpoints still missed hold within the 10 ps margin.
The tree-only run cts-try-base, without margin, showed the kinds: of 3,036 endpoints,
1,080 were scan inputs, 892 macro data inputs, 515 receive-port input registers, 404
register-file flops (the ``axi_clk`` paths that the alignment removes), 116 macro
address inputs and 29 others. The repair used only
BUFx2, which gives about 10 ps at the fast corner, so a macro input needed five of
them::

   [INFO RSZ-0032] Inserted 11787 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Fix: the HB delay cells, which the platform bars with every xp cell, are freed for the
repair after the tree (``post_cts.tcl``).

cts-3: met within 2 ps
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - cts-1
     - cts-2
     - cts-3
   * - Hold buffers
     - over 3,374, stopped
     - 11,787, stopped
     - 6,738
   * - Worst hold slack after repair
     - -187 ps
     - -48 ps
     - +8.6 ps
   * - Worst setup slack after repair
     - \-
     - \-
     - -2.0 ps
   * - Design area
     - \-
     - \-
     - 15,517 um2 (50%)

::

   [INFO RSZ-0046] Found 5620 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6738 hold buffers.
   worst slack max -2.04
   worst slack min 8.60

The setup misses left are two clock-gate enables in the allocator
(``u_allocator.g_input[0].g_vc[0].u_second_gate``), whose gate clock pin comes about
55 ps before the flops it drives. The enable is the grant, the end of the allocator
loop. Global routing repairs them next.

Not checked here: skew at the port registers (our own script runs on the routed
database), and the stock skew report, which counts clock-gate pins as sinks.
