area-split: where release 1.3 spends its standard-cell area
===========================================================

The locked limits now carry an area goal for each revision, at most 8,200 um2 of standard
cells for A and 8,220 um2 for B. Release 1.3 (run release-4) has 8,540.2 um2 and
8,541.4 um2, so both goals are missed and stand in ``signoff/pending``. Nothing was
built for this record. ``make area-split`` read release-4's final database of revision A
(identical to a-power-1's, 6_final.odb 8f2f9517), timed it at the fast corner with
sign-off's extraction, with the flow's placement and global route estimates on the same
database, and with every hold buffer taken out, and ``make rc-fit`` fitted the layer
values to the same database's routed segments.

By role (``scripts/area_split.tcl``)::

   Standard-cell area by role (um2)
     registers           8870    3233.2
     logic              37315    3741.0
     hold buffers       10631    1082.0
     repair buffers      2318     202.6
     port buffers        1175      85.8
     tree buffers         503      59.7
     clock gates          476     136.0
     total                       8540.2
     cells upsized by the repairs: 597, 15.4 um2 more than synthesized (inside the roles above)

Hold buffers by the class of the endpoint that needed them (``scripts/area_split.py``)::

   Hold buffers by cell: BUFx2_ASAP7_75t_L 102, HB4xp67_ASAP7_75t_L 10529
   class                      buffers     um2  ends   before: min median <0 | placement | global route | global route, calibrated
   scan hop in one group         1505   153.4  1505       1.6    16.1    0 |   0.4  0.7   7.4 |   1.8  0.8   5.4 |   1.5  0.8   5.2
   scan hop between groups       5250   534.3  5090     -55.9     9.8 1013 |  -0.1  2.2  33.5 |   1.0  1.9  23.4 |   0.9  1.7  19.5
   macro data                    2281   232.6   898     -77.6   -54.2  862 |  -4.8  7.1  16.4 |   1.9  4.3  17.6 |   0.2  4.0  13.7
   macro address and enable       290    29.3    93     -83.5   -48.5   90 |  -3.1  5.0   8.8 |   1.4  3.4   8.3 |  -0.0  4.1   8.4
   receive-port inputs           1022   104.3   516     -46.4   -38.9  513 |  -6.7  1.7  -0.5 |  -1.2  1.9   6.4 |  -1.3  1.6   3.6
   register file                  109    11.1    65     -30.9   -24.9   59 |  -0.6  5.9  13.0 |  -0.6  8.1  17.3 |   0.5  5.4  12.2
   logic                          174    17.1   156     -51.6     6.4   40 |  -0.4  5.1  25.9 |   1.0  3.6  13.3 |   0.8  2.8  10.8
   total                        10631  1082.0

   Every endpoint: estimate less extraction in ps (mean, sd, 99th percentile, max)
   placement                  | scan inputs  8866:   0.0  2.0   6.0  33.5 | data inputs  8868:  -4.1  8.9  13.2  29.5 | macro inputs  1072:  -4.6  6.8  10.7  16.4
   global route               | scan inputs  8866:   1.2  1.7   5.9  23.4 | data inputs  8868:   0.5  4.9  13.1  22.8 | macro inputs  1072:   1.8  4.2  13.1  17.6
   global route, calibrated   | scan inputs  8866:   1.0  1.5   4.9  19.5 | data inputs  8868:  -2.1  5.9   8.1  16.0 | macro inputs  1072:   0.1  4.0  10.4  13.7

The error columns are the estimate's hold slack less extraction's (mean, standard
deviation, max), so a positive figure is slack that the estimate promised and the layout
did not give. The slack before repair is on the placement estimate with the hold buffers
removed, so it carries that estimate's error too.

Layer values (``scripts/layer_rc_fit.py`` on the flow's segment table, 510,607 segments)::

   layer  segments  length_um  R ohm/um (platform)  C fF/um (platform)  C residual rms fF
   M2       224484      90084     29.71 ( 46.23)    0.1695 ( 0.1845)    0.0370
   M3       229467     175309     31.29 ( 36.33)    0.1565 ( 0.1540)    0.0709
   M4        46006      67809     18.04 ( 20.31)    0.1756 ( 0.1894)    0.1385
   M5         8566      48452     18.99 ( 19.30)    0.1621 ( 0.1716)    0.5672
   M6         1973      39591     11.88 ( 11.86)    0.1632 ( 0.1761)    1.2163
   M7          111       2164     12.51 ( 12.53)    0.1858 ( 0.1470)    1.3620

What it shows: two thirds of the hold buffer area sits on scan hops, and the 1,505 hops
inside one clock group held by at least 1.6 ps without any buffer. The margin of 20 ps
after the tree, on a placement estimate whose error at data inputs has a standard
deviation of 8.9 ps, and the one large delay cell for every miss, make the area. The
calibrated global route estimate is off by less than 5 ps at 99% of scan inputs, 8 ps of
data inputs and 10 ps of macro inputs. The specification (section Area) gives the plan
that follows from it.

Revision B's loss of hold against A, per endpoint, both with sign-off's extraction
(``hold_extracted`` of the same script on b-power-2's final database): at most 6.9 ps at a
data input, 4.4 ps at a clock-gate enable, 3.9 ps at a macro input and 1.6 ps at a scan
input. Not checked here: the setup correlation, which the setup margin of 25 ps still
rests on (run signoff-a1).
