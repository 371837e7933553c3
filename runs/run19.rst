Run 19: main's RTL with the status select, global routes repaired to a margin
=============================================================================

Run 19 (picture ``route_run19.png``, the finish stage's GDS of its detailed route) is main's RTL (the status select in flops, 2e3b01a) with main's flow
at 1336e54, whose global-route repair repairs setup to a 25 ps margin and
then hold (``runs/run18.rst``, section Global-route repair with a setup
margin), built with make on branch run19 at ``THREADS=4`` in the build
folder of the run. Synthesis, placement and their repair ran beside run 18's
detailed route; the tree stage and the global routes ran beside run 18's
later iterations.

Synthesis and placement
-----------------------

Synthesis gives 80,763 cells (15,217 flops, 151 clock gates, 14 macros), as
the status select's record, and global placement 54.86% over the L, as the
CI rehearsal of 67fbdd2. The repair after placement ends at -48.6 ps (TNS
-5.2 ns) in 629 s with 161 buffers inserted and 3,429 cells resized (2,430
by threshold voltage), against run 17's -40.0 ps (-3.6 ns).

Tree
----

::

   group     sinks   before    floor    after
   g0         3956    440.0    440.0    438.5
   g1         4541    467.6    435.4    434.0
   g2         4563    473.7    391.7    439.8
   g3         2007    408.1    408.1    408.1

The hook hangs all twelve command and key banks on g0's root net through one
trunk buffer (tap 106.2 ps against a target of 107.6 ps), and the staging
banks on ``clk_g2`` (111.7 ps against 128.3 ps). g3 stays 26 to 32 ps early,
since the balance only takes delay buffers out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 18
   * - setup at SS before repair (TNS)
     - -268.9 ps (-147.2 ns)
     - -162.3 ps (-70.1 ns)
   * - setup at SS after repair (TNS)
     - -39.7 ps (-1.18 ns)
     - -44.9 ps (-0.29 ns)
   * - hold at SS, FF after repair
     - +16.3 ps, +10.9 ps
     - +17.6 ps, +9.2 ps
   * - hold buffers
     - 4,177
     - 3,924
   * - cells, area
     - 95,232, 14,032.4 um2
     - 94,481, 13,945.9 um2
   * - stage time
     - 1,709 s
     - 2,274 s

The setup repair without the reconvergence credit starts at -304.9 ps on
4,028 endpoints (worst a clock gate enable) and ends at -67.8 ps on 196 with
1,861 cells resized and 78 buffers inserted.

The hold repair's log shows the worst endpoint at -55.8 ps on
``u_regs.counter[3][25]_reg/SI`` from iteration 150 to iteration 4,620 of
4,680, and its TNS held at -579.9 ps from iteration 2,340, while the hold
buffers went from 2,233 to 4,106; in the last 60 iterations the pin is met
and the repair ends at +12.0 ps with 4,177. The TNS column counts only slack
below zero, so the log does not show what those buffers do; the repair works
down to its 12 ps margin, and run 14's record found it mending endpoints
between 0 and 12 ps in such a stall. Not traced further. A trial of the tree
stage of 2c86602 (branch mend20) on the same repaired placement at three
threads put a delay cell of its own in front of every scan input more than
20 ps short before the hold repair: 954 delay cells went in, the repair
then stalled at -5.5 ps on ``u_regs.access_size[14]_reg/D`` in the same way,
and it ended with 3,504 hold buffers, 4,458 cells in all against 4,177
(95,513 cells and 14,061.0 um2 against 95,232 and 14,032.4; setup -38.3 ps,
hold +16.3 and +10.9 ps). The change is not on main.

Global routes
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 18
   * - before repair: setup at SS (TNS)
     - -63.0 ps (-4.7 ns)
     - -52.7 ps (-5.9 ns)
   * - before repair: hold at SS, FF
     - +11.3 ps, +2.4 ps
     - +7.3 ps, +5.2 ps
   * - after repair: setup at SS (TNS)
     - -10.1 ps (-0.016 ns)
     - -15.9 ps (-0.09 ns)
   * - after repair: hold at SS, FF
     - +15.8 ps, +11.5 ps
     - -3.2 ps, -7.0 ps
   * - cells, area
     - 96,553, 14,174.5 um2
     - 95,654, 14,069.2 um2
   * - global route and repair time
     - 692 s and 1,016 s
     - 862 s and 715 s

The setup repair to the 25 ps margin resizes 1,462 cells (1,261 by
threshold voltage) and inserts 99 buffers; the hold repair inserts 169 hold
buffers. Two endpoints fail at SS: ``u_stage.head_ready[8]`` (-10.1 ps) and
``head_ready[10]`` (-6.1 ps), the exchange path.

Detailed route
--------------

``make route THREADS=4 DRT_END_ITERATION=8`` routed the repaired global
routes in nine iterations at 12 threads, 7,067 s at a peak of 30.5 GB
(its iteration 0 beside run 18's finish stage):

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
   * - run 19 markers
     - 57,418
     - 13,959
     - 12,939
     - 844
     - 121
     - 17
     - 15
     - 15
     - 5
   * - run 18 markers
     - 56,759
     - 16,600
     - 14,314
     - 2,486
     - 1,375
     - 720
     - 522
     - 515
     - 400

Five markers are left, the fewest of any route of the design (run 13: 50
after nine iterations). Four lie in the read mux cluster, three of them M3
spacing from a signal to the M3 pad of a grid via stack (at x = 78.79, 80.24
and 81.49 um, each 0.05 um from a stack column's centre) and one an M3 short
between two signal nets at (79.96, 59.66) um; the fifth is M2 spacing to the
notch's obstruction at (102.59, 123.46) um. Iterations 3 to 8 went from
12,939 to 5 markers where run 18's went from 14,314 to 400. What makes run
19's cluster route so much more easily than run 18's (main's RTL with the
status select in flops, a new placement, the global-route repair with its
margin and hold cells) has not been traced.

Timing on the extracted route
-----------------------------

``make gds FINAL_STAGE=route`` extracted the route with OpenROAD in the
finish stage (not by ``signoff``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 route
     - Run 18 route
   * - setup at SS (TNS)
     - -19.6 ps (-0.04 ns)
     - -94.6 ps (-1.26 ns)
   * - hold at SS, FF
     - +5.7 ps, -0.2 ps
     - -2.6 ps, -9.4 ps
   * - loss from the repaired global routes
     - 9.5 ps (-10.1 to -19.6)
     - 78.7 ps (-15.9 to -94.6)

Six endpoints fail at SS: the doorbell's accept into ``u_cq.ev_db_error``
(-19.6 ps), a clock gate enable (``_143057_/ENA``, -14.1 ps),
``u_stage.head_ready[10]``, ``[14]`` and ``[26]`` (-3.8 to -0.5 ps) and
``u_cq.after_slot[481]`` (-1.3 ps); one fails hold at FF
(``u_cq.r7_entry[8]``, -0.2 ps). The doorbell's full test, run 18's worst
family, does not fail. The ECO and a ``signoff`` run on this route have not
run; with its five markers and its small misses it is the first candidate
for both.
