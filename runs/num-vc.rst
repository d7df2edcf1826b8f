NUM_VC trial synthesis
======================

The plan allows 6 to 8 VCs per input and asks for the count that comes nearest 50,000
cells at the first synthesis. We synthesized the full RTL at each count with the flow's
own synthesis step (``make synth``, slow corner, LVT and SLVT, ``-noabc``) and read the
cell count from ``synth_stat.txt``. The count includes the 12 macros.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - ``NUM_VC``
     - Cells
     - Distance from 50,000
     - Run
   * - 6
     - 43,942
     - 6,058
     - synth-vc6 (then placed as place-vc6)
   * - 7
     - 46,397
     - 3,603
     - synth-vc7, synthesis only
   * - 8
     - 49,420
     - 580
     - synth-vc8 (then placed as place-vc8)

From the run synth-vc8::

       49420  1.4E+04 cells
   Chip area for module '\xbar': 13972.110200

We chose ``NUM_VC`` = 8. The allocator loop then spans 32 input VCs and 32 output VCs
instead of the planned 24, and the placed slack of the loop fell from +93 ps (place-vc6)
to +29 ps (place-vc8), both at the slow corner and 820 MHz. The extra two VCs are the
class-0 and class-1 VCs of VN2, so responses and data get two VCs per class, picked by
the source socket's low bit.

The outline grows with the count, because it is computed from the synthesized area. At 8
VCs the floorplan hook reported::

   Floorplan: standard cells    7283.1 um2 (8753 flops counted as SDFHx1)
   Floorplan: macros            7490.6 um2
   Floorplan: core              148.284 x 207.360 um, 30748.2 um2
   Floorplan: utilization       48.05 %

Nothing went unchecked here beyond what the placed runs record. The count at 7 VCs was
not placed.
