setup-corr: the setup estimate against extraction, and which layer values the flow uses
=======================================================================================

``make setup-corr`` (``scripts/setup_corr.tcl`` and ``scripts/setup_corr.py``) times
every setup endpoint of revision A's final database at the slow corner three times: with
sign-off's extracted SS parasitics, with the flow's estimate after a global route using
the platform's layer values, and with the same route using the values fitted to
extraction (``scripts/fitted_rc.tcl``, until this run ``flow/set_rc.tcl``). It ran at 2
threads, about two minutes each, on the final databases of release-4 (release 1.3) and
of a-area-2, each with its own sign-off SPEF. It answers the open item that the setup
margin of 25 ps had not been derived again from a correlation.

The flow never read the fitted values
-------------------------------------

Since run a-area-1 ``flow/config.mk`` exported ``SET_RC_TCL`` with the fitted file, and
the specification and the run records said that every stage read it. The installed flow
reads no such variable. Its load script sources the platform's file, or
``LAYER_PARASITICS_FILE`` where that is set, and the platform's configuration sets
``SET_RC_TCL`` again to its own file in any case::

   $ grep -rn "SET_RC_TCL\|LAYER_PARASITICS_FILE" $FLOW_HOME --include=*.tcl --include=*.mk
   ./scripts/load.tcl:41:  if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
   ./scripts/load.tcl:42:    log_cmd source $::env(LAYER_PARASITICS_FILE)
   ./scripts/open.tcl:48:  if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
   ./scripts/open.tcl:49:    log_cmd source $::env(LAYER_PARASITICS_FILE)
   ./platforms/asap7/config.mk:63:export SET_RC_TCL              = $(PLATFORM_DIR)/setRC.tcl

and the logs of a-area-2's stages name only the platform's file, for instance::

   4_1_cts.log:35: source /opt/orfs/flow/platforms/asap7/setRC.tcl

So every estimate of runs a-area-1, a-area-2 and b-area-1, and of the release run
release-5 that builds the same commit, used the platform's layer values. The hold margins
after global routing (5, 8 and 10 ps) were set from the fitted values' 99th percentiles;
the platform values' percentiles, which the flow actually faced, are higher for data and
macro inputs (below). Only ``make area-split`` and this run read the fitted values.
Sign-off is not affected: it extracts the layout itself.

Setup, estimate less extraction
-------------------------------

In ps, over the endpoints whose extracted slack is below the bound: count, mean, standard
deviation, 99th percentile and maximum. Above zero the estimate promised slack that the
layout did not give. "Gate" is a clock gate's enable, "register" a flop's data input,
both launched by a flop. Tool lines of a-area-2::

   Endpoints 29208; worst extracted setup slack 10.3 ps at u_allocator.g_input[3].g_vc[2].u_second_gate.u_icg/ENA
   Estimate less extraction, ps: count, mean, sd, 99th percentile, max
   global route:
     every endpoint                      29208  -11.9  12.4   13.2   48.7
     extracted below 100 ps                474   -1.8  14.5   24.5   27.2
         register from register            395   -3.6  14.3   20.2   25.8
         gate from register                 79    7.2  12.0   27.2   27.2
     extracted below 50 ps                 115    7.4   9.5   26.4   27.2
         register from register             61    3.8   8.9   20.9   20.9
         gate from register                 54   11.4   8.5   27.2   27.2
     worst endpoint: estimate 33.0 ps, extracted 10.3 ps
     worst estimated: u_allocator.g_input[3].g_vc[5].second_valid_q$_SDFF_PP0_/D at 28.6 ps, extracted 28.6 ps
   global route, calibrated:
     every endpoint                      29208   -4.1  11.2   26.7   62.9
     extracted below 100 ps                474   15.5  13.5   40.4   41.3
         register from register            395   14.0  13.1   37.1   40.7
         gate from register                 79   23.2  12.4   41.3   41.3
     extracted below 50 ps                 115   24.2   8.5   40.8   41.3
         register from register             61   20.9   7.5   37.9   37.9
         gate from register                 54   27.9   7.9   41.3   41.3
     worst endpoint: estimate 49.8 ps, extracted 10.3 ps
     worst estimated: u_allocator.g_input[3].g_vc[5].second_valid_q$_SDFF_PP0_/D at 46.3 ps, extracted 28.6 ps
   setup_corr: margin to cover the calibrated estimate's error on endpoints below 100 ps: 40.4 ps (99th percentile), 41.3 ps (worst)

"calibrated" in the tool's lines is the fitted values. Release-4::

   Endpoints 29207; worst extracted setup slack 17.3 ps at u_allocator.g_input[3].g_vc[2].u_second_gate.u_icg/ENA
   global route:
     every endpoint                      29207  -17.1  16.1    9.3   41.7
     extracted below 100 ps                492   -8.1  14.3   14.7   16.5
         register from register            395   -8.2  12.7   12.7   14.7
         gate from register                 80   -0.6  13.3   16.5   16.5
         gate from port                     17  -40.3   8.2  -21.2  -21.2
     extracted below 50 ps                  80    1.1   9.0   16.5   16.5
     worst endpoint: estimate 25.2 ps, extracted 17.3 ps
   global route, calibrated:
     extracted below 100 ps                492    8.1  11.8   25.1   26.7
     extracted below 50 ps                  80   15.4   7.7   26.7   26.7
     worst endpoint: estimate 38.1 ps, extracted 17.3 ps

The comparison stops on files that don't match. On a copy with one estimated endpoint
deleted, and then one extracted slack replaced by text, it said::

   setup_corr: FAIL 1 endpoints are timed in only one of extraction and 'global route', e.g. u_regs.axi_rdata[15]$_DFF_P_/D
   setup_corr: FAIL /var/cache/xbar/corr_bad/setup_extracted.txt line 5: slack 'x'

and ended with exit 1 both times.

Both files are in ``build/checks/a/setup_corr`` of the run's checkout, with the worst
endpoint's path in full for each of the three parasitics (``worst_*.rpt``).

Where the error sits
--------------------

At a-area-2's worst endpoint, the enable of clock gate
``u_allocator.g_input[3].g_vc[2].u_second_gate.u_icg``, the data arrive within 4 ps in
both, but the estimate puts the gate's clock pin 26 ps later than extraction (1,535.8
against 1,509.8 ps). Most of it is one branch of the tree, ``clkbuf_3_6_0_clk``, whose net
the estimate gives 49.8 fF where extraction has 36.1 fF, for a slew of 90.8 against 68.2 ps
and 8 ps more delay at the buffer and 10 ps at the leaf below it. Clock nets are
estimated as M5 wire (``set_wire_rc -clock -layer M5``), while the tree is routed with
double spacing, which takes much of the coupling away. A late capture clock makes the
estimate optimistic wherever the capturing branch is longer than the launching one,
which is the case for the clock gates' enables, captured at the gate in front of its
group: their error is 4 to 8 ps above the flops'.

The segment table of a-area-2's final database (``make rc-fit``, which now also sums the
clock wires) shows where the tree's wires are::

   clock wires: 27008 segments, 20751 um (68% on M2 and M3), 26.63 ohm/um and 0.1486 fF/um over all layers (M5 in the platform: 19.30 and 0.1716)

So the estimate gives every clock wire 15% more capacitance and 28% less resistance per
micron than the routed tree has on average. The per-layer slopes of the same run are
within 0.005 fF/um of release-4's, except on M7 (143 segments), 0.019 fF/um lower.

The fitted values lower M2's and M3's resistance (29.7 and 31.3 ohm/um against 46.2 and
36.3) and every layer's capacitance except M3's and M7's, so every path gets faster. On
hold that is the safe side, and it brought the estimate nearer; on setup it makes the
estimate 24 ps too optimistic on average below 50 ps. Why the fit misses on these paths
was not measured. A likely cause is that the slopes are least squares through the origin
over every segment, where long segments weigh most, so they describe long wires and not
the short nets of the allocator's paths, whose delay the platform's higher values happen
to cover.

What follows
------------

* The flow keeps the platform's values, which it has always used. ``flow/config.mk`` no
  longer exports ``SET_RC_TCL``, the fitted file moved to ``scripts/fitted_rc.tcl``
  beside the analyses that read it, and the flow's comments and the specification say
  which values the flow uses. These are comment and name changes: the stages read the
  same files as before. The main checkout then built revision A again with them, from
  synthesis to GDS at 8 threads (1 h 45 min, beside release-5): every stage's log reads
  as release-5's but for paths and times, the final DEF is identical to a-area-2's and to
  release-5's, and the GDS differs from both only in the dates of its library and
  structure headers (1 BGNLIB and 168 BGNSTR records of 8,711,678).
* The setup margin of 25 ps covers the 99th percentile of the platform estimate's error
  on a-area-2's endpoints below 100 ps (24.5 ps) but not its worst (27.2 ps, a clock gate's
  enable): 4 of the 474 lay beyond it, three of them clock-gate enables, by 0.8 to 2.2 ps
  (counted from the same files). On release-4 it covered both (14.7 and 16.5 ps). The repair stage on extracted
  parasitics takes what is left, and sign-off met setup by 10.3 ps. Not done: a margin of
  its own for clock-gate enables, or clock nets estimated with their own wire values.
* On a-area-2, the platform estimate's hold error at the 99th percentile was 4.5 ps at scan
  inputs, 10.7 at data inputs and 12.0 at macro inputs (``make area-split``), against the
  margins of 5, 8 and 10 ps. The repair stage on extraction found the endpoints between
  and added 5 delay cells.

Not run: the flow with the fitted values in force (``LAYER_PARASITICS_FILE``). From the
figures above its setup repair would need a margin of about 41 ps.
