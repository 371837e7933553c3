Run 18: trunk-buffer tree, global routes with a setup margin, detailed route
============================================================================

Run 18 is run 17's synthesis, placement and placement repair (RTL before the
status select) with main's tree stage of e184ebf, whose macro hook gives each
hook tap one trunk buffer, built with make on branch run18 at eight threads
(``THREADS=8``) in the build folder of the run.

Tree and global routes
----------------------

The tree stage and the global routes repeat the hook trunk trial of
``runs/run17.rst`` to the tenth of a picosecond, at eight threads where the
trial ran at three:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
   * - group means after the balance
     - g0 443.1, g1 446.4, g2 437.6, g3 443.8 ps
   * - tree stage: setup at SS (TNS)
     - -44.9 ps (-0.29 ns)
   * - tree stage: hold at SS, FF
     - +17.6 ps, +9.2 ps
   * - tree stage time, cells, area
     - 2,274 s, 94,481, 13,945.9 um2
   * - global routes before repair: setup at SS (TNS), hold at SS, FF
     - -52.7 ps (-5.9 ns), +7.3 ps, +5.2 ps
   * - global routes after repair: setup at SS (TNS), hold at SS, FF
     - -15.9 ps (-0.09 ns), -3.2 ps, -7.0 ps
   * - cells, area after repair
     - 95,654, 14,069.2 um2
   * - global route and repair time
     - 862 s and 715 s

The staging banks' hook tap (``clk_g2``) arrives at 137.6 ps against its
target of 131.0 ps (``macro_hook.txt``); the command and key banks meet
theirs (119.2 to 119.6 ps against 121.8 to 121.9 ps).

Global-route repair with a setup margin
---------------------------------------

Run 17 lost 26.8 ps from its repaired global routes (-61.0 ps) to its
extracted route (-87.8 ps), and the stage repaired setup to zero and left hold
alone, so both were left to the ECO, which lays the whole die again. The
global-route repair of 2f771f7 and 1336e54 (branch run19) repairs setup to a
margin (``GRT_SETUP_MARGIN``, 25 ps) and then hold with the tree stage's
12 ps margin. Run on run 18's global routes (``grt_routes.odb``) at three
threads in a trial folder, from the committed script with only its thread
count changed, it reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (no margin, no hold repair)
     - Margin 25 ps and hold repair
   * - setup at SS (TNS)
     - -15.9 ps (-0.09 ns)
     - -9.1 ps (-0.05 ns)
   * - hold at SS, FF
     - -3.2 ps, -7.0 ps
     - +25.1 ps, +9.0 ps
   * - cells, area
     - 95,654, 14,069.2 um2
     - 95,886, 14,096.4 um2
   * - repair time
     - 715 s at eight threads
     - 1,339 s at three threads

The setup repair starts at -103.4 ps on 2,138 endpoints (the margin and the
missing reconvergence credit included) and ends at -33.5 ps on 143 with
1,435 cells resized (1,239 by threshold voltage) and 52 buffers inserted;
the hold repair then inserts 190 hold buffers and ends at +12.0 ps within
its margin. The seven endpoints left at SS are ``u_cq.after_slot[209]`` to
``[215]`` (-9.1 to -4.8 ps), the exchange path from ``u_stage.head_ready``.

Router markers of run 17: where and on what
-------------------------------------------

Run 17's route left 574 markers (``route_drc.rpt``), 90% of them in
(70, 60) to (90, 75) um: 126 in the 5 um bin at (75, 70), 95 at (75, 65),
86 at (80, 65), 76 at (85, 65) and 55 at (70, 70). Read against the routed
database in uncommitted trial scripts:

* By type: 272 end-of-line keep-outs, 131 shorts, 70 metal spacing, 66
  end-of-line spacing, 32 cut spacing and 3 cut shorts; by layer M2 253,
  M3 143, M4 95, M5 40, M6 6 and M7 2, and V2 to V4 35.
* By cell: of the cells nearest to each marker, OA222x2 is the nearest to
  270, OA22x2 to 95, OA211x2 to 43, AND4x1 to 26 and OA21x2 to 24. Of the 132
  cells whose row span holds a marker, 111 are such pin-heavy cells, the read
  muxes of ``u_cq``.
* By net: the nets named most often are the fanout buffers of the one-hot
  queue selects (``fanout27622``, a BUFx2 into 16 OA222x2 and OA22x2 inputs,
  55.2 um of half-perimeter, 21 markers) and the outputs of ``u_cq.tail[]``
  registers (``tail[766]``, five loads, 20 markers).
* By layer: on the global routes the same nets lie on M2 to M5 whether or
  not the layers are assigned by resistance (``net27606``: M2 29, M3 64,
  M4 56, M5 35 um with it, 29, 58, 58 and 39 um without, trial B of run 17).
  The assignment adds M7 nets over the cluster (195 against 154 in (75, 45)
  to (90, 75) um), but not on the nets that carry the markers.
* By density: run 13's cluster was denser (eight 5 um bins with 30 or more
  OA222x2 cells, up to 41, against four bins, up to 34, on run 17) and left
  50 markers; the south part of run 17's cluster, (75, 42) to (90, 57) um,
  holds bins of 33 and 34 OA222x2 and 42 markers. Cell and pin density alone
  do not set the count.
* By clock: (70, 60) to (90, 75) um holds five leaf buffers of
  ``clk_g1_regs`` and is crossed by the double-spaced trunks of both group
  roots (``clk_g0``, ``clk_g1``, ``clknet_0_clk_g0``,
  ``clknet_0_clk_g1_regs``) and four hook nets; its clock wires make 93 V1,
  135 V2, 68 V3 and 47 V4 cuts, against 16, 52, 10 and 7 over run 13's
  cluster. The south part has a like count (77, 103, 76 and 42) with fewer
  markers, so this is not proven as the cause either.

The cause is not yet found. What the markers share is the read muxes'
OA222x2, whose four inputs A1, A2, B2 and B1 stand on adjacent M1 columns
54 nm apart, each 94 nm tall.

A read-back check
-----------------

``drt::check_drc`` on run 17's route database, in a 15 um box far from the
cluster, (120, 20) to (135, 35) um, finds five markers at one place, where
net ``_025975_`` has a 45 nm M3 jog between two V2 vias at (127.70, 31.28)
um; the router's own last report lists none outside the cluster. A check of
the whole die needs more than the 20 GB that were free beside run 18's route
and was stopped. ``signoff``'s routing check on run 17 counted 575 markers
against the router's 574.

Detailed route
--------------

``make route THREADS=8 DRT_END_ITERATION=16`` routed run 18's repaired
global routes (before the margin trial) in 17 iterations at 12 threads,
12,376 s at a peak of 30.1 GB. The markers by iteration:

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
   * - markers
     - 56,759
     - 16,600
     - 14,314
     - 2,486
     - 1,375
     - 720
     - 522
     - 515
     - 400

.. list-table::
   :header-rows: 1

   * - iteration
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - markers
     - 329
     - 226
     - 193
     - 158
     - 134
     - 102
     - 102
     - 95

Iterations 0 to 6 took about 1 h 40 min, as in run 17 (522 markers there
against run 17's 574); iterations 7 to 16 took another 1 h 43 min, from 4 to
23 minutes each (14, 23 and 19 minutes for the last three). The 95 markers left are 39 end-of-line keep-outs, 26
shorts, 16 metal spacing, 9 end-of-line spacing, 4 cut shorts and one cut
spacing, on M2 (42), M3 (37), M4 (7), M5 (3), M6 (1), V2 (4) and V3 (1),
and all but one lie in (70, 60) to (90, 75) um, the north half of the read
mux cluster (34 in the bin at (75, 65), 33 at (75, 70), 12 at (85, 65)).
More iterations take the count down but not to zero, and at 14 to 23
minutes an iteration near the end they are no way to close it within a
session.

The markers that last sit beside the grid's via stacks. The M5 straps
(2.7 um a rail, VSS and VDD 1.35 um apart) join every M1 rail through a
stack of V1 to V4 with pads on M2 to M4, so that a column of stacks stands
every 1.35 um across the die (at x = 3.24 + 1.35 k um, centre of the 90 nm M3
pad). Of run 18's 95 markers, 53 (56%) lie within 0.2 um of a column's centre,
where 30% would if they were spread evenly; on run 17's route 206 of 574
(36%), on run 13's 17 of 50 (34%). Fifteen of run 18's name VSS or VDD, and
38 lie within 0.2 um of the one column at x = 78.84 um, spacing and shorts
on M2 to M4 beside its pads. The grid is the same in runs 13, 17 and 18, so it does
not explain why the cluster is worse in runs 17 and 18, but it sets where
the last markers stay.

Timing on the extracted route
-----------------------------

``make gds FINAL_STAGE=route`` extracted the route with OpenROAD in the
finish stage (not by ``signoff``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 route
     - Run 17 route
   * - setup at SS (TNS)
     - -94.6 ps (-1.26 ns)
     - -87.8 ps (-1.74 ns)
   * - hold at SS, FF
     - -2.6 ps, -9.4 ps
     - -0.9 ps, -5.9 ps
   * - loss from the repaired global routes
     - 78.7 ps (-15.9 to -94.6)
     - 26.8 ps (-61.0 to -87.8)

The failing endpoints are ``u_cq.full_if_held[*]`` and
``full_if_advanced[16]`` (-94.6 to -41.5 ps, the ten worst), the doorbell's
full test. The worst path (``u_cq.db_select[34]`` into
``full_if_held[26]``) runs through the read mux cluster:

::

   u_cq.db_select[34]_reg/QN   SDFHx1    4 loads  12.5 fF  126.1 ps (slew 163.6)
   fanout31369                 BUFx3    16 loads  33.1 fF   68.1 ps
   fanout31368                 BUFx2    16 loads  26.3 fF   71.6 ps
   _091957_ to _091968_        OA222x2, OA21x2, AND4x1, AND5x1, AND5x1     309.0 ps
   _091969_ to _092068_        XNOR2x2, OR4x1, OR4x1, OR3x1                194.5 ps
   fanout26447                 BUFx5    13 loads  40.0 fF   63.0 ps
   _092069_                    INVx3     2 loads  13.4 fF  156.0 ps
   fanout26132                 BUFx6f   16 loads  61.7 fF   52.6 ps
   _093310_, _093312_          OA211x2, AO21x2                             144.3 ps
   wire into u_cq.full_if_held[26]_reg/D                                    13.4 ps

The data path takes 1,198.6 ps: the flop and the fanout of its one-hot
select (265.8 ps), the 48-way select of ``next_slot`` (309.0 ps), the
compare with ``db_head`` (194.5 ps), the fanout of the one result back to the
48 queues (271.6 ps) and each queue's choice of the new flag (157.7 ps). Its
nets lie in the crowded part of the cluster, where the inverter
``_092069_`` takes 156 ps into 13.4 fF. On the global routes no full flag
failed (the seven endpoints left were ``after_slot``), so the loss comes from
the route in the cluster. One RTL change could shorten the structure: a
compare of each queue's own two slots with the new head in place of the
select and the single compare, as the size check does. The compare must
stay beside the size check: a form that compares the slots with each queue's
next head (``head_update``) would share the present per-queue compares but
put them after ``db_write``, whose size check already reached the full flags
at 842.3 ps in synthesis timing (``runs/cq_doorbell.rst``). Beside it, the
change costs about 96 compares of 16 bits, less the two selects and the two
compares, against the 0.14 points of utilization left under the 55% bound of
the floorplan check (54.86% with the status select). Not done.
