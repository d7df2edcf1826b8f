Runs
====

Every run that decided something, newest last. Slack is at the slow corner for setup and
the fast corner for hold, in ps, at 820 MHz. Area is standard cells plus macros. A dash
means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 12 9 9 9 9 8 10 20

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-vc6
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `NUM_VC trial synthesis <num-vc.rst>`_
   * - synth-vc7
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `NUM_VC trial synthesis <num-vc.rst>`_
   * - place-vc6
     - placement
     - +60.2
     - 0
     - -13
     - \-
     - \-
     - 14,064
     - `place-vc8 <place-vc8.rst>`_ (before column)
   * - place-vc8
     - placement
     - +21.3
     - 0
     - -13.1
     - \-
     - \-
     - 14,152
     - `place-vc8 <place-vc8.rst>`_
