Run 16: detailed route
======================

Run 16 is run 15's placement with the tree stage of e129827 (the group
balance ahead of the macro hook) and the two-session global route of
259ec80, built on branch run16 (a372d7a). Its tree and global routes are in
grt_run15.rst. The detailed route ran nine iterations on 12 threads
(``DRT_END_ITERATION=8``) beside the trials of repair_crpr.rst and two
synthesis and placement jobs, and took 15,185 s at a peak of 30.4 GB. The
ECO stage was stopped 12.5 s after its start, since it takes about 2.75 h
and would not have ended before the session's landing, and the finish stage
ran on the route itself (``FINAL_STAGE=route``).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - run 13 violations
     - 50,343
     - 12,590
     - 11,218
     - 1,205
     - 333
     - 113
     - 63
     - 54
     - 50
   * - run 16 violations
     - 55,900
     - 18,205
     - 16,731
     - 5,577
     - 4,191
     - 3,304
     - 2,706
     - 2,311
     - 2,076

The last iteration's markers, by layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     83      0     47      0      5      0      5      0
   EOL                  0     82      0     72      0     46      0     20      0      3      0      1
   Metal Spacing        2     53      0    102      0     20      0     15      0      3      0      1
   Short                0    225     26    175      5     84      0     33      1      8      0      2
   eolKeepOut           0    327      0    248      0    258      0     99      0     15      0      3

Of the 2,076 markers, 1,111 lie in the 10 um square at (80, 60) to (90, 70)
um, 431 in (90, 60) to (100, 70) and 250 in (90, 50) to (100, 60), and 1,990
in (70, 40) to (100, 70) um. ``make pin-density`` on the global-route
database puts 447 to 454 signal pins and 27 or 28 AO222 and OA222 cells into
each 5 um bin from (80, 55) to (85, 70) um, at a cell density of only 0.49 to
0.53. That is the signature of run 13's cluster (467 pins at 0.46, in (56,
49) to (71, 69) um), which a partial placement blockage had only moved
(eco_route_trial.rst), now about 20 um further east. Two causes were not
told apart: the cells are the same read muxes of ``u_cq``, and layer
assignment by resistance put more of the critical nets on M6 and M7 (30.1%
and 16.3% of the global routes against run 13's 23.8% and 2.8%), whose via
stacks pass through the same pins (83 and 47 cut spacing markers on V3 and
V4).

.. image:: route_run16.png
   :width: 600

The picture (``scripts/route_image.py``, M2 light blue to M7 purple) shows
M7 wires covering the middle of the south arm from about (70, 40) to (115,
90) um, over the cluster, where run 13's picture with its ECO (route.png)
has a smaller M7 patch further west. This favours the second cause, but no
route with the old layer assignment was made on this placement.

Extracted timing
----------------

OpenROAD's extraction of the route in the finish stage, read at SS and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global routes after repair (estimated)
     - Route (extracted)
     - Run 13 route (extracted)
   * - setup at SS (TNS)
     - -71.6 ps (-65.2 ns)
     - -145.6 ps (-53.3 ns)
     - -180.0 ps (-268 ns)
   * - hold at SS, FF
     - -21.1 ps, -21.9 ps
     - -21.3 ps, -22.8 ps
     - -34.7 ps, -42.4 ps
   * - cells, area
     - 94,028, 13,996.4 um2
     - 94,028, 13,996.4 um2
     - 94,177, 13,990.6 um2

The route loses 74.0 ps against the estimate on its global routes, where run
13 lost 27.8 ps. The worst endpoints are ``u_cq.full_if_advanced`` (-145.6
to -123.4 ps on seven of the ten worst), the doorbell's full test through
the queue's slot select, whose read muxes are the cells in the cluster
above. Hold misses by up to 22.8 ps at FF on scan inputs of ``u_cq``
(``after_slot[445]/SI``), since the global route does no hold repair and the
ECO was not run.

Clocks on the global routes
---------------------------

``scripts/clock_report.tcl`` on the global-route database (func, SS,
placement-estimated clock wires) gives the group means 446.6 (g0), 434.1
(g1), 499.3 (g2) and 449.9 ps (g3), and the timer's skew on the worst setup
paths by launching and capturing group:

::

   paths  SS  func  g1>g2   64   slack -59.3   skew   -5.9   mean  -19.0
   paths  SS  func  g2>g1   61   slack -41.0   skew  174.9   mean  157.5
   paths  SS  func  g3>g0  788   slack -53.7   skew  135.8   mean  121.0

The allocate family (g3 into g0) pays 121 ps of skew on average with equal
means, because the capture registers (``cmd_valid``, ``record_valid``) sit
on leaves 20 to 28 ps below g0's mean on the tree database, beside the 5%
derates on both trees. The exchange from g2 into g1 pays 157.5 ps with g2
65 ps after g1.

Not run
-------

The ECO and the sign-off runs of run 16 were not run. The cluster's cells
were read by bin, not by net, and the layer use of the detailed route's
wires in the cluster was not measured.
