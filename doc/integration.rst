Erriapus-XBAR integration notes
===============================

Erriapus-XBAR (module ``xbar``) is the four-port crossbar of the node controller. It
receives its four 128-bit flit links on the west edge and transmits them on the east
edge, so the link layers' receive and transmit halves sit on either side of it. Its
registers are reached through an AXI4-Lite slave on the north edge. It is one flat hard
block in ASAP7 with twelve SRAM macros inside.

These notes give what the chip needs to place, power, clock and constrain the block.
Figures name the run they come from. The three revisions are signed off in release 1.5,
with SIGNOFF PASS from its clean run release-6. Its revisions A and B have the final
layouts of release 1.4 (run release-5), and its revision C that of run eco-c. Outline,
pins, macros and straps are those of clean-a2, and positions and strap shapes were read
from that database. The hand-off views of all three come from release-6's final
databases (see `Views`_). Each table names the release or run of its figures, and a few
still give release 1.3's (run release-4), which has the same outline, pins and clock
tree structure.

Outline and layers
------------------

The outline was fixed at RTL freeze (run freeze-a) and is the same for both revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 152.712 x 212.220 um (32,408.5 um2), origin at the lower left corner
   * - Core
     - 2.160, 2.160 to 150.552, 210.060 um, so 148.392 x 207.900 um (30,850.7 um2)
   * - Margin between core and die
     - 2.16 um on every side, with no cells in it
   * - Signal routing
     - M2 to M7, with M1 used inside the cells only
   * - Supply
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh. The M9 straps are the
       block's supply pins.
   * - Signal pins
     - M4 on the west and east edges, M5 on the north edge, none on the south edge

No signal wire of the block is on M8 or M9 (run clean-a2). The chip must not route over
the block on M1 to M7. M8 and M9 carry the block's mesh at the pitches below, and we
assume that the chip routes nothing of its own over the block on those layers either.
The LEF view holds the chip router to both, with an obstruction on every layer from M1 to
M9 over the whole outline. Only a strip of 1.525 um along the south edge is left open,
because the block has no shape there.

Inside the block the database holds no placement blockage and no routing obstruction.
The macros obstruct M1 to M4 over their whole area, and signals and the M5 and M6
straps cross them above that. The standard-cell rows stop 1 um from every macro edge
(``MACRO_ROWS_HALO_X`` and ``_Y`` of 1 um), and the macro power grid uses the same 1 um
halo. Every channel between macros is at least 14 um wide.

Macros
~~~~~~

All macro pins are on M4 on the left edge of the master, so FN (mirrored about the
vertical axis) turns them to face east. Coordinates are die coordinates of run
clean-a2, and the floorplan script computes them from the outline.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - VC buffers, low half (``fakeregfile_64x64``), one per port
     - FN
     - 16.200 to 24.560
     - port 0 at 15.120 to 43.120, port 1 at 66.960 to 94.960, port 2 at 118.800 to
       146.800, port 3 at 170.640 to 198.640
   * - VC buffers, high half (``fakeregfile_64x64``), one per port
     - N
     - 39.582 to 47.942
     - as the low half
   * - retry buffers of ports 1 and 2 (``fakeram_256x128``)
     - FN
     - 87.048 to 103.768
     - port 1 at 2.160 to 86.160, port 2 at 125.280 to 209.280
   * - retry buffers of ports 0 and 3 (``fakeram_256x128``)
     - N
     - 118.800 to 135.520
     - port 0 at 2.160 to 86.160, port 3 at 125.280 to 209.280

The west band (x up to 48 um) holds the receive pipelines and the VC buffers, and the
east band holds the retry buffers and a 15 um band of transmit output registers next to
the pins. The Erriapus-XBAR specification (section Floorplan) derives these places.

Pins
----

Every signal pin is a rectangle of 0.024 um across by 0.192 um deep, on the die edge.
The pin script spreads each group evenly at a whole number of routing tracks and snaps
the first pin to the track grid (0.012 um offset, 0.048 um pitch on M4 and M5). Bit 0 of
a bus comes first, in the south-to-north direction on the side edges and west to east
on the north edge.

West and east edges
~~~~~~~~~~~~~~~~~~~

Each port has 133 pins on each side edge: ``valid``, ``flit[0]`` to ``flit[127]``,
``credit_valid`` and ``credit_vc[0]`` to ``credit_vc[2]``, in that order from south to
north. A port's group is centred in its quarter of the core height (51.975 um) at a
pitch of floor(0.9 x 51.975 / 133 / 0.048) tracks, which is 7 M4 tracks or 0.336 um, so
a group spans 44.352 um and the groups are 7.6 um apart.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 36

   * - Port
     - West pins (x = 0, M4)
     - East pins (x = 152.712, M4)
     - Pin centres, y (um)
   * - 0
     - ``rx0_*``
     - ``tx0_*``
     - 5.964 (``valid``) to 50.316 (``credit_vc[2]``)
   * - 1
     - ``rx1_*``
     - ``tx1_*``
     - 57.948 to 102.300
   * - 2
     - ``rx2_*``
     - ``tx2_*``
     - 109.932 to 154.284
   * - 3
     - ``rx3_*``
     - ``tx3_*``
     - 161.916 to 206.268

On the west edge ``rxP_valid`` and ``rxP_flit`` are inputs and the credits are outputs.
On the east edge ``txP_valid`` and ``txP_flit`` are outputs and the credits are inputs.
The west and east pins of one port sit at the same heights, and the pin of ``flit[n]`` of
port P is at y = 5.964 + 51.984 x P + 0.336 x (n + 1) um.

North edge
~~~~~~~~~~

The 133 north pins are one row on M5 at 10 tracks (0.48 um), centred on the die, with
centres from x = 44.652 to 108.012 um. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Pins
     - Count
     - x of the first and last pin (um)
   * - ``scan_in[0]`` to ``scan_in[7]``
     - 8
     - 44.652 to 48.012
   * - ``axi_awaddr``, ``axi_awprot``, ``axi_awready``, ``axi_awvalid``
     - 17
     - 48.492 to 56.172
   * - ``axi_wdata``, ``axi_wready``, ``axi_wstrb``, ``axi_wvalid``
     - 38
     - 56.652 to 74.412
   * - ``axi_bready``, ``axi_bresp``, ``axi_bvalid``
     - 4
     - 74.892 to 76.332
   * - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - 4
     - 76.812, 77.292, 77.772, 78.252
   * - ``axi_araddr``, ``axi_arprot``, ``axi_arready``, ``axi_arvalid``
     - 17
     - 78.732 to 86.412
   * - ``axi_rready``, ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - 36
     - 86.892 to 103.692
   * - ``scan_en``
     - 1
     - 104.172
   * - ``scan_out[0]`` to ``scan_out[7]``
     - 8
     - 104.652 to 108.012

Signals of each port, their widths and their meaning are in the Erriapus-XBAR interface
document (section Ports).

Supply
------

The block has one supply, VDD and VSS at 0.7 V nominal (0.63 V at the slow corner). Its
supply pins are the 18 vertical M9 straps, 1.6 um wide, which run from y = 2.151 um to
210.069 um (VDD) and 210.196 um (VSS). Each VSS strap runs 1.04 um west of its VDD strap
(2.64 um centre to centre).
The pairs are at 10.8 um pitch over the west band, where the VC buffers are, and at
21.6 um elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Strap centres, x (um)
   * - VDD
     - 8.836, 19.636, 30.436, 41.236, 52.036, 73.636, 95.236, 116.836, 138.436
   * - VSS
     - 6.196, 16.996, 27.796, 38.596, 49.396, 70.996, 92.596, 114.196, 135.796

The straps start 2.151 um above the south edge, and the last pair is 13.5 um from the
east edge. The block's own grid below M9 is given in the Erriapus-XBAR
specification (section Power grid).

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Value
     - Release (run)
   * - Power on the workload at TT (0.7 V), revision A
     - 106.16 mW, about 152 mA
     - 1.5 (release-6)
   * - of which in the twelve macros
     - 93.9 mW
     - 1.5 (release-6)
   * - Static drop, VDD, from the M9 pins, revision A
     - 1.94% (13.6 mV), on the VC buffer of port 3
     - 1.5 (release-6)
   * - Static drop, VSS, from the M9 pins, revision A
     - 1.87% (13.1 mV), on the VC buffer of port 2
     - 1.5 (release-6)
   * - Power of revision B at TT
     - 108.28 mW, 155 mA
     - 1.5 (release-6)
   * - Static drop of revision B
     - 1.98% VDD, 1.91% VSS
     - 1.5 (release-6)
   * - Power of revision C at TT
     - 110.37 mW, 158 mA
     - 1.5 (release-6)
   * - Static drop of revision C
     - 2.02% VDD, 1.95% VSS
     - 1.5 (release-6)

All of these are estimates, because the SRAM models are abstract. Sign-off adds the specification's 3 mW per VC buffer macro and 6 mW
per retry buffer macro to each macro's own Liberty power, and a VC buffer macro then
draws 7.6 mW. The eight VC
buffers therefore put about 61 mW into the west band, which is why the block's M9 and
M7 are twice as dense there. The activity comes from a simulation without cell delays,
so glitch power is not counted.

The drop limit of the block is 3% per rail, static, measured from its M9 pins with every
strap held at the supply over its whole length. That is the block's share of the supply
budget. Drop in the chip grid down to the M9 pins belongs to the chip's share, and the
two add. The chip grid must therefore connect to all 18 straps along their length, for
example with horizontal straps on the kit's Pad layer and V9 cuts at every crossing, at
a pitch that keeps its own drop within the chip's share at about 155 mA. Over the west
band it should be at least as dense as over the rest, because that is where the current
is.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - Clock
     - Revision A
     - Revision B
     - Revision C
     - Scan shift
   * - ``clk``
     - 1,219.5 ps (820 MHz)
     - 1,176.4 ps (850 MHz)
     - 1,136.3 ps (880 MHz)
     - 10 ns (100 MHz)
   * - ``axi_clk``
     - 2,439.0 ps
     - 2,352.8 ps
     - 2,272.6 ps
     - 10 ns (100 MHz)

Both clocks come in on the north edge. ``axi_clk`` is made outside the block from the
same source as ``clk`` at half its rate, with every other rising edge of ``clk``
coinciding with a rising edge of ``axi_clk``. A divider clocked on the rising edge of
the ``clk`` source gives this. The block has no asynchronous crossing, and every path
between the two domains is timed as a single-cycle synchronous path, so the phase
relation is part of the design.

The constraints declare ``axi_clk`` as generated from the ``clk`` pin with no latency of
its own, so the block is timed as if the two pins rise together. It has no margin for
skew between the pins beyond the 35 ps setup and 8 ps hold uncertainty of each clock.
Hold is what limits it. In revision A of release 1.5 (run release-6, sign-off's
parasitics) the worst hold path at the fast corner from a ``clk`` register to an
``axi_clk`` register runs from ``u_regs.port_regs[0].timeout[6]`` to
``u_regs.axi_rdata[22]`` with +15.4 ps, and an ``axi_clk`` that reaches its pin late
takes its delay straight off that slack. The worst path the other way, from
``u_regs.request_data_upper[29]`` on ``axi_clk`` to ``u_regs.port_regs[0].timeout[13]``
on ``clk``, has +17.9 ps and loses an early ``axi_clk``. The chip must drive both pins
through matched branches from the common source and keep their skew, with jitter,
inside the 8 ps hold uncertainty, which leaves those slacks as the margin.

In scan shift both clocks run at 100 MHz with aligned edges. The divider must therefore
be bypassed in test, so that ``axi_clk`` gets the same shift clock as ``clk``.

Clock latency inside the block, as the mean arrival at the registers after the pin edge,
in revision A of release 1.5 (run release-6, sign-off report; revision B is within 0.2
ps, and revision C keeps B's tree). The port register column comes from the own port
skew check, which reads the slow and fast corners only:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk`` registers (ps)
     - ``axi_clk`` registers (ps)
     - Port registers of ``clk``, worst from the mean (ps)
   * - SS
     - 342.2
     - 347.7
     - 30.7
   * - TT
     - 246.7
     - 255.9
     - not measured
   * - FF
     - 193.7
     - 202.0
     - 16.6

The ``axi_clk`` tree starts with a chain of 12 BUFx4 at its pin that brings its
registers near the ``clk`` registers, and the difference left inside the block is timed
with the rest. Clock-pin slew is 53.4 ps at TT (release 1.5, run release-6), because each
clock gate drives its registers directly. The spread of the ``clk`` registers is 56.7 ps
at SS.

The Liberty views give the spread of the insertion delay as the minimum and maximum clock
tree paths from the pin, for a rising edge (release 1.5, run release-6, revision A):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - ``clk``, minimum to maximum (ps)
     - ``axi_clk``, minimum to maximum (ps)
   * - SS
     - 240.7 to 311.0
     - 331.4 to 350.5
   * - TT
     - 182.9 to 236.9
     - 244.2 to 258.3
   * - FF
     - 148.3 to 194.3
     - 193.0 to 204.4

The timing arcs of the views start at the clock pins, so they already contain the
block's own tree. A chip that times with them must not add the insertion delay again.

Port budgets
------------

Budgets are the part of the period given to the logic outside the block, for inputs
before the capturing edge and for outputs after the launching edge. They count from the
mean clock arrival at the block's own registers, not from the clock pin. The chip
should therefore clock the link-layer and AXI registers that face the block at the same
time as the block's port registers, which means treating the block's clock pins as
sinks with the insertion delay above (342.2 ps for ``clk`` at SS in release 1.5). If the
chip clocks its registers earlier, its input paths gain that difference and its output
paths lose it, and the other way round.

.. list-table::
   :header-rows: 1
   :widths: 37 15 16 16 16

   * - Pins
     - Budget
     - Revision A (ps)
     - Revision B (ps)
     - Revision C (ps)
   * - ``rxP_valid``, ``rxP_flit`` (in), ``rxP_credit_valid``, ``rxP_credit_vc`` (out)
     - 40% of T
     - 487.8
     - 470.6
     - 454.5
   * - ``txP_valid``, ``txP_flit`` (out), ``txP_credit_valid``, ``txP_credit_vc`` (in)
     - 45% of T
     - 548.8
     - 529.4
     - 511.3
   * - AXI4-Lite signal pins, on ``axi_clk``
     - 45% of 2T
     - 1,097.6
     - 1,058.8
     - 1,022.7
   * - ``rst_n``
     - 40% of T
     - 487.8
     - 470.6
     - 454.5
   * - ``axi_rst_n``, on ``axi_clk``
     - 45% of 2T
     - 1,097.6
     - 1,058.8
     - 1,022.7
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]`` in functional mode
     - 40% of T
     - 487.8
     - 470.6
     - 454.5
   * - ``scan_in[7]`` in functional mode, on ``axi_clk``, and ``scan_out[7]`` on ``clk``
     - 40% of 2T and of T
     - 975.6 and 487.8
     - 941.1 and 470.6
     - 909.0 and 454.5
   * - every pin in scan shift
     - 40% of 10 ns
     - 4,000
     - 4,000
     - 4,000

T is the ``clk`` period. The minimum delays are 0 on every pin, so a chip register
clocked at the block's mean arrival needs no hold delay toward the block, and the
block's outputs hold past that edge (tightest +38.9 ps at FF on ``tx0_flit[79]`` in
revision A of release 1.5, run release-6). Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_L``, the clock pins
included, and every output to see a load of 5 fF. The chip should therefore put a
buffer of at least that strength next to every input pin and keep every output's wire
and load within 5 fF, which in practice means the link layers' registers or buffers sit
right at the edge.

Most inputs load their driver with 0.7 to 2.5 fF in the SS Liberty view of revision A
of release 1.5 (run release-6). The pins below load it with more, because their first
cell sits far from the pin, and ``clk`` because it drives the root of the tree. The input
buffer of ``tx3_credit_valid``, for example, was placed at (89.2, 123.9) um in clean-a2,
near the allocator, 63 um west and 81 um south of its pin. Sign-off timed every one of
them with the BUFx2 driver.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pin
     - Load at SS (fF)
   * - ``clk``
     - 21.9
   * - ``tx3_credit_valid``
     - 17.7
   * - ``tx2_credit_valid``
     - 10.1
   * - ``axi_awvalid``
     - 4.1
   * - ``axi_awaddr[9]``, ``axi_awaddr[10]``
     - 3.5, 3.4
   * - ``tx1_credit_valid``
     - 3.0

Resets
------

Both resets are active low. They may be asserted asynchronously, and each enters its
domain through a synchronizer of two ``DFFASRHQNx1`` flops, kept out of scan, that
asserts at once and releases on the second clock edge. The pins are timed as inputs of
their domain with the budgets above, so a release from a register on the same clock
meets recovery and removal (in revision A of release 1.5 the ``axi_rst_n`` removal slack
is +29.3 ps at SS and +9.8 ps at FF, run release-6). A release that comes at an arbitrary time is also safe, but it
can land one edge later. Both resets must be asserted at power-up with both clocks
running, and both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles (9.76 ns in A, 9.41 ns in B)
     - Clears all traffic and every register, and leaves every port OFF until software
       enables it. No flit is accepted and no credit returned while it is low. The AXI
       slave accepts nothing, and an access already accepted completes with SLVERR. The
       ring neighbours' ports that face this block fail and must be restarted by
       software.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (the same length)
     - Clears only the AXI slave. A response in progress is dropped, and a write whose
       handshake completed before the reset still takes effect. Traffic and registers
       are unchanged.

With both asserted the effects add. The exact behaviour at the reset edges, and the
first access after each reset, are given in the Erriapus-XBAR interface document
(sections Resets and Collisions and ordering).

Scan
----

The block has full scan with 8 chains of equal length, stitched by clock gate after
global placement and ordered by clock arrival after the clock tree (Erriapus-XBAR
specification, section Scan and clock gating). Chain 7 starts with the ``axi_clk``
registers and passes to ``clk`` registers through a lockup latch (``DLLx1``, open while
``axi_clk`` is low) inside the block. A pattern takes 1,109 shift cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Chains
     - Clock
     - Flops (run a-area-1)
     - Ports
   * - 0 to 6
     - ``clk``
     - 1,109 in chain 3, 1,108 in the others
     - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
   * - 7
     - ``axi_clk``, then ``clk`` behind the lockup latch
     - 78 and 1,031
     - ``scan_in[7]`` (``axi_clk``), ``scan_out[7]`` (``clk``)

For shift, ``scan_en`` is held high for the whole shift. It selects the scan input of
every flop and opens every clock gate through its test enable. Both clocks run at
100 MHz with aligned edges, as under `Clocks`_. In functional mode ``scan_en`` must be
held low. Each chain's last flop drives its ``scan_out`` pin through a BUFx2 placed
4 um inside the north edge.

If the chip joins chains of different clocks, for example chain 6 to chain 7 or a chain
of this block to one of another block, the join needs a lock-up latch on the chip side.
The order of flops in a chain follows the clock groups and their arrival, so the chip's
test patterns must take it from the delivered netlist of each revision.

In run a-area-2 the scan shift simulation passed through all 8 chains of revision A
(2,234 shifts, longest chain 1,109 flops), and sign-off's shift mode had +4,713 ps of
setup at SS and +2.4 ps of hold at FF. Release 1.3 (run release-4) had 2,528 shifts and a
longest chain of 1,256 flops. The simulation is two-state and without delays, so it checks the order and
inversion of the chains, and shift timing comes from sign-off. The constraints cover
functional mode and scan shift only. Capture has no mode of its own.

Revisions A, B and C
--------------------

All three revisions ship as speed grades. Revision B is made from revision A's routed
database by timing ECO, with no RTL change, and revision C from revision B's in the same
way, so the chip sees the same outline, pins, macros, supply straps and clock tree in
all three. Only the ECO's cells differ: resized cells, Vt swaps within the 25% SLVT cap
and added buffers, on at most 4% of the instances of the revision before.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Item
     - Revision A (``xbar-a``)
     - Revision B (``xbar-b``)
     - Revision C (``xbar-c``)
   * - ``clk`` period
     - 1,219.5 ps
     - 1,176.4 ps
     - 1,136.3 ps
   * - Netlist
     - the frozen RTL
     - the same, with 18 added buffers and 234 cells resized or swapped to SLVT
     - B's, with 101 added cells (scan-link, repair and hold buffers) and 595 cells
       resized or swapped to SLVT
   * - SLVT share
     - 6.42%
     - 6.86%
     - 7.87%
   * - Worst setup at SS, hold at FF
     - +10.3 ps, +2.4 ps
     - +21.7 ps, +2.4 ps
     - +3.5 ps, +4.2 ps
   * - Port-register skew at SS
     - 30.7 ps
     - 30.6 ps
     - 30.8 ps at SS against 56.8
   * - Power at TT on the workload
     - 106.16 mW
     - 108.28 mW
     - 110.37 mW
   * - State
     - signed off (release 1.5, run release-6)
     - signed off (release 1.5, run release-6)
     - signed off (release 1.5, run release-6)

The chip can therefore floorplan and build its grid once for all revisions, while the
timing views differ. The same functional constraints give revision B's or C's period
when the revision is set to ``b`` or ``c``. The figures are release 1.5's (run release-6),
the same as those of runs a-area-2, b-area-1 and eco-c.

Views
-----

``make views`` writes the hand-off views of a revision into ``build/views/a`` (or
``b`` or ``c``) from the revision's final database. When sign-off's report names that very
database, its three SPEF files are copied. Otherwise the block is extracted again. The
views of release 1.5 were built from the final databases of run release-6, and all carry
sign-off's parasitics. B's and C's pins, LEF and ports
are A's, so the chip changes only the netlist, the timing views and the SPEF between
revisions. In release 1.5 revision A's netlist has 52,939 cells and the 12 macros,
revision B's 52,957 and revision C's 53,058.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``xbar.gds``
     - the layout. The twelve macros are references without layout, because the kit's
       SRAM models have none, so the chip must merge the real macros.
   * - ``xbar.lef``
     - the abstract, 152.712 x 212.220 um, with 1,197 signal pins, the 18 M9 straps as
       ``VDD`` and ``VSS`` pins and one obstruction per layer from M1 to M9
   * - ``xbar_SS.lib``, ``xbar_TT.lib``, ``xbar_FF.lib``
     - timing models at 0.63 V 100 C, 0.7 V 25 C and 0.77 V 0 C, made in the functional
       mode without the port drivers and loads. ``VDD`` and ``VSS`` appear in them as
       inputs without timing, and the chip's tools should take them as supply pins.
   * - ``xbar.v``, ``xbar_pg.v``
     - the netlist without fill, tap and decap cells (52,939 cells and 12 macros in
       revision A of release 1.5) for timing and simulation, and the netlist with
       supplies and every cell for LVS
   * - ``xbar_SS.spef``, ``xbar_TT.spef``, ``xbar_FF.spef``
     - sign-off's parasitics. The three files are the same, because the kit has one set of
       RC rules.
   * - ``xbar_func.sdc``, ``xbar_shift.sdc``
     - the constraints of each mode as the timer writes them on the routed block, in ps

The timing models contain 616 input and 581 output signal pins. Of these, 603 inputs have
setup and hold arcs and 579 outputs have clock-to-output arcs. The pins without arcs are
the clocks, the unused AXI address and protection bits, the two constant response bits and
``scan_en``, which the functional constraints hold low. The shift mode has no timing
model, so the chip times ``scan_en`` and the shift paths with ``xbar_shift.sdc`` on the
netlist and SPEF.

What the arcs contain
~~~~~~~~~~~~~~~~~~~~~

The arcs start at the clock pins and contain the block's clock tree, with its spread
given as the minimum and maximum clock tree paths (see `Clocks`_). They hold neither the
5% OCV derates nor the clock uncertainty of the block's constraints. We compared them with
the netlist and SPEF at SS on revision A (release-2's database, with the clock tree of
release 1.2; this comparison was not repeated on release 1.3):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Liberty view (ps)
     - Netlist, no derate (ps)
     - Netlist, 5% OCV (ps)
   * - ``clk`` to ``tx0_flit[0]``, rising output
     - 390.2 (446.5 of tree path and -56.3)
     - 390.2
     - 409.7
   * - ``rx0_flit[0]`` setup to ``clk``, falling input
     - -100.4
     - -100.4
     - -76.2

The chip must therefore add the block's OCV itself, and a derate on the model's arcs
does not do it, because it scales a negative setup value the wrong way. The loss is 5%
of the block's clock path plus 5% of its internal data path, 19.5 ps and 24.2 ps in the
two arcs above. We measured no other arc. A margin of 5% of the largest insertion delay
(17.5 ps at SS in release 1.5, 19.0 ps in release 1.3) plus 5% of the arc's own value
covers both, and the chip should add its
own clock uncertainty on top. Where the margin matters, the chip should time the block's
port paths from the netlist, the SPEF and ``xbar_func.sdc``, which hold the derates.

Read-back
~~~~~~~~~

``make views`` ends by reading every view back in fresh tool sessions
(``flow/views_read.sh``). The GDS is read in KLayout, the LEF with the kit's technology
LEF in OpenROAD, each Liberty view in OpenSTA, and the netlist in OpenSTA against each
corner's cell and macro Liberty, with that corner's SPEF and then each mode's SDC, six
sessions in all. The netlist with supplies (``xbar_pg.v``) is linked in OpenROAD against
the cells' LEF views, and every supply pin of every cell, fill and tap cells included,
must be on the block's VDD or VSS. The read-back fails on a crash, on a script that did
not finish, on a driver that has loads but no parasitics, on port counts that differ
between views, and on any warning or error that ``flow/views_read_known.tsv`` does not
explain with its reason. ``make views-read-bad`` cuts the slow Liberty view in half and
leaves one cell's VDD pin open in the netlist with supplies, and the read-back rejects
both.

On the three revisions of release 1.5 (run release-6) the read-back passed, with no
unconstrained endpoint in any mode or corner. The netlist with supplies has 152,652
cells and 305,304 supply pins in revision A, 152,674 and 305,348 in B and 152,794 and
305,588 in C. Every view has 1,197 signal ports, and 262 drivers have no parasitics,
each of them without load (unused macro outputs and the ignored AXI inputs). The slack
that the netlist sessions report is sign-off's to within 1 ps in functional mode
(revision A at SS +10.3 ps setup and +10.8 ps hold, at FF +476.4 ps and +2.4 ps).

Three messages are explained. One comes from the platform's Liberty, which gives FAx1
and HAxp5 an arc between two outputs, one from ``axi_clk`` being divided outside the
block, and one from the session of the netlist with supplies, which reads no Liberty.
Any other message fails the read-back, an unconstrained endpoint included.

The shift SDC times every register. Its case analysis sits on the SE pins of the 8,866
scan flops and not on ``scan_en``. With ``scan_en`` held high instead, OpenSTA takes the
platform's ICGx1 model at its word: SE = 1 makes the condition of one conditional CLK to
GCLK arc true, so the timer disables the unconditional arc that carries the rising edge
("CLK GCLK constant SE=1" in ``report_disabled_edges``), and 12,316 endpoints behind the
476 clock gates have no clock. Sign-off reads its own copy of the sequential Liberty, in
which that condition is removed, so it timed those registers either way. With the
constraint on the flops, the gates' SE pins see ``scan_en`` as data, and its path to
them is timed as well. Release-4's read-back gives, in shift mode at SS, +5,357.0 ps of
setup (``scan_en`` to a clock gate) and +38.5 ps of hold on revision A.

No chip-level run has read the views yet, and no chip router has been run against the
LEF.

Open items
----------

- Until release 1.0 revision B was not signed off, because sign-off did not judge its
  power and drop. The rows that listed it blamed the sign-off command, wrongly. The
  design description named by revision B's configuration gave it revision A's clocks,
  and sign-off takes the period of ``axi_clk`` from there. Release 1.1 gives revision B
  its own.
- STATUS can read UP for one or two cycles before the port fails in the window of the
  start exchange, and a flit that waits for the port can be granted in them and is then
  dropped (Erriapus-XBAR interface document, section Start exchange). The testbench checks
  the STATUS cycles and that the flit is dropped, but not the cycle of its grant, which
  the pins do not show.
- Release 1.5 breaks one receive rule of the interface document: after a flit that
  fails a receive check, the port still accepts, forwards and credits a good flit with
  the same sequence number that follows one to three cycles later. The repair (run
  rx-check) changes the RTL, so the next release brings a new netlist and layout of all
  three revisions, with the same outline, pins and grid.
- The SRAM macros have a typical Liberty model only and no layout. Paths through them at
  SS and FF, and the power and drop above, are therefore estimates.
- The ECO rounds hold the clock wires as routed, and the router can then leave another
  wire closer to a clock trunk than the trunk rule (36 nm on M3). A stage after the rounds
  routes such nets again. In release 1.5 it found none in revision B and routed one net
  again in revision C, and no wire of any revision is closer to a trunk than the rule
  (185 trunk nets, run release-6).
