Run 17: tree, global route and detailed route
=============================================

Run 17 is main's RTL with the predecoded set lines and the exchange change,
and main's flow with the setup repair over every endpoint (2f7e220) and the
group balance after the macro hook (c02e920), built on branch run17 at eight
threads (``THREADS=8``). Its synthesis and placement are those of the CI
rehearsal of cbeafa1, whose stamps match main's (80,307 cells, 54.68% over
the L at global placement).

Placement repair
----------------

The repair after placement ends at -40.0 ps (TNS -3.6 ns), against run 13's
-44.9 ps (-4.7 ns), in 660 s with 150 buffers inserted and 3,216 cells resized
(2,489 of them by threshold voltage).

Tree
----

The first tree stage was stopped in its hold repair. Its group balance read
the arrivals of the tree before the macro hook and the synchronizer buffer
had their wires estimated, and left the four group means 54 ps apart::

   group     sinks   before    floor    after
   g0         3956    436.3    436.3    475.9
   g1         4541    479.1    430.7    446.4
   g2         4563    475.5    344.2    498.2
   g3         1959    442.6    425.2    443.8

With the wires estimated again ahead of the balance (9a4b72e on branch
run17, 4ec1390 on main), the same step reads g0 at 475.9 ps and g2 at
531.9 ps before it and brings g1 and g2 to g0::

   group     sinks   before    floor    after
   g0         3956    475.9    475.9    475.9
   g1         4541    480.0    431.4    480.0
   g2         4563    531.9    399.6    481.2
   g3         1959    443.8    426.4    443.8

The balance can only take delay buffers out, so g3 stays 32 ps early. g0
is 40 ps later than before the hook. The hook hangs all twelve macros of g0
on one net of its trunk below the root mux (``delaynet_52_clk``,
``macro_hook.txt``), which then drives 13 loads and 92.4 fF (on B's routes
below) beside g0's own tree. The hook picks each tap by its arrival and its
distance alone, and not by the load that it adds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 tree
     - Run 16 tree
   * - setup at SS before repair (TNS)
     - -151.9 ps (-65.4 ns)
     - -182.0 ps (-241.9 ns)
   * - hold at SS, FF before repair
     - -174.4 ps, -114.3 ps
     - -138.1 ps, -94.6 ps
   * - setup at SS after repair (TNS)
     - -61.1 ps (-5.6 ns)
     - -93.5 ps (-108.5 ns)
   * - hold at SS, FF after repair
     - +15.8 ps, +9.5 ps
     - +19.5 ps, +9.7 ps
   * - cells, area
     - 94,831, 13,977.2 um2
     - 94,028 after global route
   * - stage time
     - 2,972 s
     - ``-``

The setup repair without the reconvergence credit starts from -181.8 ps
(2,962 endpoints) and ends at -95.3 ps with the credit off, with 1,409 cells
resized (1,165 by threshold voltage) and 70 buffers inserted. The hold repair
then inserts 3,174 hold buffers, against 791 in run 13's whole ECO, and
takes most of the stage. Most of the hold work comes from the macro lead
(DR11) and from g3's offset.

Global route
------------

Three global routes of the same tree were made side by side, the stage as on
main (A, layer assignment by resistance for the worst tenth of the nets), the
same without the assignment by resistance (B, which keeps the worst tenth
of the nets first in the congestion iterations only), and with the
assignment for the worst 3% (C). C was stopped in its repair, since its routes equal A's.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - setup at SS before repair (TNS)
     - -84.7 ps (-21.5 ns)
     - -161.8 ps (-80.4 ns)
     - -85.3 ps (-22.1 ns)
   * - hold at SS, FF before repair
     - +6.6 ps, -12.5 ps
     - -55.0 ps, -164.6 ps
     - +6.6 ps, -12.7 ps
   * - setup at SS after repair (TNS)
     - -61.0 ps (-0.46 ns)
     - -50.9 ps (-0.81 ns)
     - ``-``
   * - hold at SS, FF after repair
     - -7.1 ps, -12.5 ps
     - -65.6 ps, -188.4 ps
     - ``-``
   * - M6 and M7 use
     - 26.5%, 12.9%
     - 20.5%, 6.1%
     - 26.2%, 12.8%
   * - vias, wire length
     - 967,961, 1,080,112 um
     - 912,524, 1,084,580 um
     - 969,896, 1,082,703 um
   * - nets with M7 guides in (80, 45) to (95, 70) um
     - 196
     - 158
     - ``-``

Without the assignment by resistance, the worst hold path at FF (-189.6 ps)
runs into ``u_cmd_table.u_cmd_bank7.u_macro/wclk`` behind ``clkhook_7``,
whose BUFx6f drives 50.8 fF with 377.5 ps of delay, and ``clkhook_11`` reads
the same. The hook nets are then routed long on the low layers. With it, no
hook net is among the worst hold paths. A is therefore the stage as built.

After A's repair, 14 endpoints fail at SS in a fresh session on the global
routes (-59.8 ps): eleven are the queue status read from
``u_regs.access_addr[7]`` through the 48 compares of ``stat_select`` into
``u_cq.stat_cq_head``, ``stat_cq_size`` and ``stat_cq_tail``, two run from
``u_cmd_table.r1_capsule[97]`` into ``r2_entry`` (-22.3 ps) and one from
``u_stage.refill_addr[2]`` into ``refill_addr[6]`` (-4.1 ps). The status read
is sampled two cycles after ``access_addr`` loads, but through the register
``stat_cq_*`` in between, so it is a true single-cycle path.

The cluster of ``u_cq``'s read muxes is in the same place as run 16's (460
signal pins and 38 AO222 and OA222 cells in the 5 um bin at (85, 50) um, at
a cell density of 0.45, ``make pin-density`` on the global placement). The
M7 guides over it are fewer: 196 nets in 375 um2 (0.52 per um2) against
262 nets in 225 um2 (1.16) on run 16's cluster and 128 in 300 um2 (0.43) on
run 13's. On the routed databases, run 16's cluster carries 11.5 um of M7
and 8.4 V6 cuts per um2 against 6.9 and 5.6 in run 13's, and 15% more V3
and V4 cuts.

Hook trunk trial
----------------

The tree stage of 413fa72 (branch hook18, merged at e184ebf) gives the hook
buffers of each chosen tap one BUFx12f trunk buffer beside the tap's driver,
so that the tap carries one load, and takes the trunk buffer's 20 ps off the
hook's target. Run on run 17's repaired placement at three threads beside
the detailed route (3,532 s), the g0 macros now hang in two sixes on
``clknet_1_1_0_clk_g0`` and ``clknet_1_0_0_clk_g0``, and the balance meets
the four means within 8.8 ps::

   group     sinks   before    floor    after
   g0         3956    443.1    443.1    443.1
   g1         4541    480.0    431.4    446.4
   g2         4563    488.3    356.0    437.6
   g3         1959    443.8    426.4    443.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 tree
     - With trunk buffers
   * - setup at SS before repair (TNS)
     - -151.9 ps (-65.4 ns)
     - -162.3 ps (-70.1 ns)
   * - hold at FF before repair (TNS)
     - -114.3 ps (-50.8 ns)
     - -104.9 ps (-25.1 ns)
   * - setup repair, credit off: endpoints left, worst
     - 159, -95.3 ps
     - 74, -91.6 ps
   * - setup at SS after repair (TNS)
     - -61.1 ps (-5.6 ns)
     - -44.9 ps (-0.29 ns)
   * - hold at SS, FF after repair
     - +15.8 ps, +9.5 ps
     - +17.6 ps, +9.2 ps
   * - hold buffers
     - 3,174
     - 3,924
   * - cells, area
     - 94,831, 13,977.2 um2
     - 94,481, 13,945.9 um2

Its global routes, made and repaired at three threads as the stage does
(1,015 s and its repair), read as follows against run 17's (A):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (A)
     - With trunk buffers
   * - setup at SS before repair (TNS)
     - -84.7 ps (-21.5 ns)
     - -52.7 ps (-5.9 ns)
   * - hold at SS, FF before repair
     - +6.6 ps, -12.5 ps
     - +7.3 ps, +5.2 ps
   * - setup at SS after repair (TNS)
     - -61.0 ps (-0.46 ns)
     - -15.9 ps (-0.09 ns)
   * - hold at SS, FF after repair
     - -7.1 ps, -12.5 ps
     - -3.2 ps, -7.0 ps
   * - cells, area
     - 95,961, 14,097.8 um2
     - 95,654, 14,069.2 um2

The trial ran outside make. Run 18 (branch run18 at e184ebf, eight threads)
then built the same tree and global routes with make on run 17's synthesis,
placement and repair, and gave the same figures to the tenth of a
picosecond (tree -44.9 ps, TNS -292.9 ps, 94,481 cells; global routes -52.7
ps before repair and -15.9 ps, TNS -90.0 ps, after it). It was not routed in
this session.

The staging banks' tap (``clk_g2``, the g2 root net) arrives at 137.6 ps
against targets of 131.0 and 140.6 ps, so the high bank's lead falls short
of the hook's aim and is left to the hold repair. The hold repair inserts
more buffers than on run 17's tree, with the worst scan input
(``u_regs.access_addr[2]/SI``) held at -30.2 ps for most of its iterations
in both; not traced.

Detailed route
--------------

The route of A ran seven iterations on 12 threads (``DRT_END_ITERATION=6``,
chosen so that it would end before the session's landing) in 6,814 s (6,522 s of
it in the router's iterations) at a peak of 30.8 GB, beside the hook trunk
trial.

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
   * - run 13 violations
     - 50,343
     - 12,590
     - 11,218
     - 1,205
     - 333
     - 113
     - 63
   * - run 16 violations
     - 55,900
     - 18,205
     - 16,731
     - 5,577
     - 4,191
     - 3,304
     - 2,706
   * - run 17 violations
     - 56,619
     - 16,555
     - 15,159
     - 2,568
     - 1,156
     - 780
     - 574

All 574 markers lie in the cluster, 234 in the 10 um square at (80, 60) um,
182 at (70, 70), 93 at (70, 60) and 42 at (80, 50): end-of-line keep-outs
272, shorts 131, spacing 70, end-of-line spacing 66 and cut spacing 32, on
M2 (253), M3 (143), M4 (95) and M5 (40). In the window (80, 55) to (95, 70)
um the routed wires carry 10.1 um of M7 and 7.1 V6 cuts per um2 (run 13's
cluster 6.9 and 5.6, run 16's 11.5 and 8.4), and 21.4 V3 and 12.6 V4 cuts
(run 13: 20.0 and 12.6, run 16: 23.2 and 14.7). The markers follow the via
density over the three runs, which fits the layer assignment as a cause, but
no route of B was made to test it.

.. image:: route_run17.png
   :width: 600

Extracted timing
----------------

OpenROAD's extraction of the route in the finish stage (``FINAL_STAGE=route``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 global routes (estimated)
     - Run 17 route (extracted)
     - Run 16 route (extracted)
   * - setup at SS (TNS)
     - -61.0 ps (-0.46 ns)
     - -87.8 ps (-1.74 ns)
     - -145.6 ps (-53.3 ns)
   * - hold at SS, FF
     - -7.1 ps, -12.5 ps
     - -0.9 ps, -5.9 ps
     - -21.3 ps, -22.8 ps
   * - cells, area
     - 95,961, 14,097.8 um2
     - 95,961, 14,097.8 um2
     - 94,028, 13,996.4 um2

The route loses 26.8 ps against its estimate (run 13: 27.8 ps, run 16:
74.0 ps). The worst endpoints are the doorbell's full test into
``u_cq.full_if_advanced`` and ``full_if_held`` (-87.8 to -38.5 ps, seven of
the ten worst) and the status read into ``stat_cq_head`` and
``stat_cq_size`` (-55.4 ps).

Sign-off checks
---------------

``signoff run --only slack,clocks,electrical,routing -j 6`` on the finish
stage's database (flood configuration of 9a4b72e) agrees with OpenROAD's
extraction on setup and adds the limits of the other checks::

   FAIL  electrical   10 of 19 items passed, 735 s
   FAIL  slack        44 of 54 items passed, 737 s
   OPEN  routing      4 of 29 items passed, 1296 s
   fail setup/func/SS: -0.087788 ns (at least 0), u_cq.db_select[30]_reg/QN to u_cq.full_if_advanced[16]_reg/D; 119 of 31904 endpoints miss, by 1.738 ns in all
   fail hold/func/SS: -0.015402 ns (at least 0), scan_in[5] to u_cq.next_slot[304]_reg/SI; 2 of 31849 endpoints miss
   fail hold/shift/FF: -0.005876 ns (at least 0), u_cq.after_slot[70]_reg/QN to u_cq.size[43][1]_reg/SI; 4 of 31900 endpoints miss
   fail slew/func/SS: 46 pins over; worst _086423_/A2 0.5789 ns (at most 0.32), _086395_/C2 0.5788 ns (at most 0.32)

The routing check counts 575 markers, all under the pending row of run 13,
and the slew misses and the hold misses are the ECO's work (the route stage
repairs neither). The clocks check (4,481 s) fails on port skew and on
one clock pin's slew::

   FAIL  clocks       32 of 36 items passed, 4481 s
   fail port_skew/func/SS/clk: 0.07487 ns (at most 0.060235), u_regs.access_size[4]_reg/CLK at 0.3379, mean 0.4128; 8 of 636 port registers over
   fail slew/func/TT: 76.248 ps (at most 60), u_cmd_table.hit_valid_reg/CLK; 1 of 15169 pins over

The reset synchronizer's two clock pins, which failed the slew limit on run
13, now pass behind their own buffer. The worst port register
(``u_regs.access_size[4]``) is clocked 75 ps before the mean of the port
registers; the cause was not traced, and run 18's port skew is not yet
measured.

Not run
-------

The ECO of run 17 was not run, since it takes about 2.75 h. The cluster's
markers were not traced to nets.
