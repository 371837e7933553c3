Run 12: port buffers, the 2.7 um M5 grid and the hold mend in the ECO
=====================================================================

Run 12 is a whole run from the floorplan on main, begun at commit 5e671a0
with the pin-access padding of commit 3795be9 and the ECO step of commit
1edd6c6 in place before each stage started. Synthesis was taken from run 11,
whose inputs it shares (its stamp matched). It is the first layout with the
grid stage's M5 straps at 2.7 um (commit 9868ef9), with a buffer at every
switching port, and with the OA222x2 cells padded by a site on each side at
the tree and global-route stages. Detailed routing ran on fourteen threads
with a bound of 21 iterations, and the ECO, now the stage that the GDS is
streamed from, had 20 setup iterations.

Placement and repair
--------------------

``buffer_ports`` gave 389 input and 294 output ports a BUFx2 ahead of
``repair_design``; the clock ports, the unused inputs and the tied outputs
were left alone. Utilization over the L at global placement stayed at
54.47% (16,246 of 29,826 um2).

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - run 11
     - run 12
   * - worst setup before repair
     - -1,904.0 ps
     - -1,729.1 ps
   * - after repair
     - -35.5 ps
     - -44.9 ps (TNS -4.7 ns), 1,499 s
   * - after the tree, before its repair
     - -179.1 ps
     - -149.1 ps, hold -179.9 ps at SS and -139.6 ps at FF
   * - after the tree's repair (SS setup, SS and FF hold)
     - -86.6 ps (TNS -48 ns), +12.0 ps, +11.6 ps
     - -85.0 ps (TNS -78 ns), +12.2 ps, -17.6 ps
   * - tree stage time
     - 2,916 s
     - 2,654 s

The tree's hold repair found 4,629 endpoints and ended with one it could
not mend, ``u_key_table.queue_rd_ptr[3]_reg/SI`` at -17.8 ps with its
margin (FF -17.6 ps, two endpoints), the same kind of stall as run 11's on
``u_cmd_table.hit_capsule[114]_reg/SI``.

The failing endpoints after the tree (placement estimate, 2,727 against
1,613 on run 11's tree database) add one family that run 11 did not have:
the allocate FIFO's empty flag into the command and key tables' valid bits
(``u_alloc.fifo_empty`` to ``u_key_table.record_valid``, 416 endpoints, and
to ``u_cmd_table.cmd_valid``, 392). The exchange between ``u_stage`` and
``u_cq`` stays the largest (479, 426 and 191 endpoints into
``next_slot``, ``after_slot`` and ``tail``).

Global route
------------

The route had no overflow. The grid's doubled M5 straps cost little
routing resource:

.. list-table::
   :header-rows: 1

   * - layer use
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - run 11 (M5 straps at 5.4 um)
     - 51.0%
     - 52.4%
     - 29.3%
     - 22.3%
     - 22.3%
     - 2.3%
   * - run 12 (2.7 um)
     - 51.1%
     - 53.7%
     - 30.3%
     - 24.8%
     - 22.7%
     - 3.2%

Timing on the global routes was worse than run 11's after the same repair:

.. list-table::
   :header-rows: 1

   * - figure (SS setup, hold at SS and FF)
     - run 11
     - run 12
   * - before repair
     - -219.1 ps (TNS -137 ns), -60.4 ps, -54.9 ps
     - -157.0 ps (TNS -224 ns), -54.0 ps, -55.2 ps
   * - slew and load repair
     - 384 and 7 violations, 669 buffers
     - 382 and 7 violations, 674 buffers
   * - after 30 setup iterations
     - -99.0 ps (TNS -77 ns)
     - -137.2 ps (TNS -155 ns), worst ``u_stage.head_ready[41]_reg/D``
   * - stage time
     - 1,620 s
     - 1,619 s

The worst endpoint moved into the loop's other direction (from ``u_cq``
back into ``u_stage.head_ready``), and the total negative slack doubled
with the new FIFO family. The estimate is known to be kind by about 83 ps
on run 11 (RC correlation on run 11), so the route was started knowing that
setup would stay open.

Detailed route
--------------

The detailed route runs on fourteen threads with a bound of 21 iterations
(``make route DRT_END_ITERATION=20 DRT_THREADS=14``). It began at more
violations than run 11's and falls more slowly, since the doubled M5 straps
bring twice the via stacks from M1 to M5 through M2 to M4:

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
     - 9
     - 10
   * - run 11
     - 44,803
     - 9,450
     - 8,064
     - 590
     - 71
     - 26
     - 19
     - ``-``
     - ``-``
     - ``-``
     - ``-``
   * - run 12
     - 50,605
     - 12,702
     - 11,622
     - 1,617
     - 606
     - 386
     - 270
     - 168
     - 116
     - 96
     - 76

Iteration 0 took 24.5 minutes, iterations 4 to 9 four to six minutes each,
and iteration 10, the router's first on its guide tiles, 24.8 minutes; the
peak memory was 29.8 GB. From iteration 4 on, the router worked on one or
two threads for most of each iteration. The 76 markers after iteration 10
were 29 shorts, 27 end-of-line keep-outs, 11 metal spacings, 6 end-of-line
and 3 cut spacings, all on M2 to M4 and their vias. The session
ended in iteration 11, which ended that route. The bound of 21 iterations
was set for convergence without regard to the session's length.

The route was made again from the same global-route database with a bound
of nine iterations on twelve threads (``make route DRT_END_ITERATION=8
DRT_THREADS=12``). It gave the same count after every iteration as the first
attempt on fourteen threads, and ended at 116 markers in 8,274 s, at
29.9 GB, with no antenna violation:

.. list-table::
   :header-rows: 1

   * - marker
     - count
   * - short
     - 42
   * - end-of-line keep-out
     - 39
   * - metal spacing
     - 18
   * - end-of-line spacing
     - 12
   * - cut short, cut spacing
     - 3, 2

108 of the 116 lie in (55 to 75, 50 to 60) um, on M2 to M4. The window
(58 to 72, 50 to 60) um holds 417 cells on 44% of its area, 180 of them
OA222x2 (the ``u_cq`` slot read muxes), beside the root buffer of group 1's
tree (``clkbuf_0_clk_g1_regs``). The padding of a site on each side of the
OA222x2 cells did not take them below run 11's count (19 after seven
iterations): it applies only when the tree and global-route stages legalize,
after global placement has packed them.

ECO
---

``make gds DRT_END_ITERATION=8 DRT_THREADS=12 ECO_DRT_END_ITERATION=8`` ran
the ECO stage on the routed database. On the extracted route it read setup
-196.9 ps at SS (TNS -196 ns, 4,092 endpoints), hold -61.7 ps at SS and
-50.8 ps at FF (1,303 endpoints). Its repair:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew and load
     - 2 violations, 2 buffers
   * - 10 setup iterations
     - -196.9 to -144.7 ps (extracted wires, wire-load estimate on new nets), 625 cells resized (620 threshold swaps)
   * - hold repair
     - 907 delay cells, every endpoint to 12 ps of margin
   * - hold mend
     - no pin left, no cell added
   * - wires removed
     - 4,043 nets

The detailed route of the ECO then did not keep the routed wires. Its
iteration 0 worked over the whole die for 45.6 minutes at up to 42 GB and
ended with 4,782,481 violations, after which the router's connectivity check
failed on 13,486 nets (19,951 pins not reached, first on
``test_clk0``) and the stage ended with an error after 4,806 s, with no
eco.odb::

       Completing 100% with 4782481 violations.
   Error2: bp.y() >= ep.y()( 50913 36063 ) ( 50913 36063 )
   Error: checkConnectivity break, net test_clk0

The count says that every net was routed again from its guides on top of
its kept wires. Why the router did not take the kept wires as the route of
the untouched nets was not found in this session: the incremental global
route rewrote guides for every net, and the zero-length segments that the
router reports on reading the kept wires (``Error2``) were not traced to a
cause. The retry on a pin-access stop, added to the stage beforehand, did
not come into play.

Final database
--------------

The GDS was therefore taken from the detailed route (``make gds
FINAL_STAGE=route DRT_END_ITERATION=8 DRT_THREADS=12``, 609 s): 109,844 fill
and decap cells, extracted timing as the ECO read it::

   final SS setup wns -196.9 tns -196247.6 ps
   final SS hold wns -61.7 tns -527.9 ps
   final FF setup wns 192.1 tns 0.0 ps
   final FF hold wns -50.8 tns -8087.9 ps
   final cells 93927 area 13957.0 um2

Run 12 was made with the stage scripts of commit 10d7a05 (the ECO's route
retry of accffeb did not run). Main's flow has since taken run 13's trial
changes (``trial_run13.rst``), so its make rebuilds every stage; the
figures and sign-off runs of run 12 come from a checkout of accffeb with
run 12's build folder.

Sign-off
--------

A whole ``signoff run`` of the flood workload ran on run 12's final
database from a checkout of accffeb with run 12's build folder, on six
jobs, in 6,384 s. The exception check ended last, its audit of capture
mode at SS running about 50 minutes on one thread. The shift workload's whole run started beside it on five
jobs and was ended after nine minutes, when the machine's free memory fell
to 3 GB (the flood run's own process held 15 GB, with a CI rehearsal and
the scan simulation beside them); its power and IR checks ran alone
afterwards (``--only power,ir``). Flood verdict::

   SIGNOFF FAIL rce-flood (not signed off): 20 passed; failed: rtl, ir;
   open: routing, drc, lvs, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - run 12, flood
     - run 10, flood
   * - setup, func SS
     - -196.9 ps, 4,093 of 31,747 endpoints, worst ``u_cq.db_data_port[17]_reg`` to ``u_cq.full_if_held[34]_reg``
     - -196.3 ps, 4,021 endpoints
   * - hold, FF
     - -50.8 ps in func (478 endpoints), shift and capture (248), worst ``u_cmd_table.last_wr_entry[41]_reg/SI``; -43.2 ps at TT, -32.1 ps at SS
     - -24.1 ps in func (29), -20.5 ps in shift and capture
   * - output hold, FF
     - -1.0 ps at ``rng_out_data[8]`` in shift and capture
     - -8.1 ps at two ring outputs
   * - slew, capacitance
     - 2 pins over 0.32 ns at SS (0.326 ns), no capacitance miss
     - 557 pins, 1 capacitance miss
   * - routing
     - 110 markers in 15 rule items (29 shorts on M2), 105 in (55 to 75, 50 to 60) um
     - 509 markers in 21 rule items
   * - DRC, rules that stock blocks do not break
     - M4.S.2 364, V1.S.3 277, M4.W.5 42 (89 of 441 windows)
     - 578 markers in 9 rules
   * - LVS
     - 22 shorts
     - 23 shorts
   * - IR, flood
     - 1.66% VDD, 1.21% VSS at 73.7 mW (passes)
     - 2.96%, 3.16% at 73.5 mW
   * - IR, shift (``--only power,ir``)
     - 0.68%, 0.70% at 54.0 mW (passes)
     - 0.83%, 0.86% at 63.2 mW (kit macro view)
   * - register names (rtl)
     - every register and next state matched
     - 1,330 registers unmatched
   * - port skew, clock slew at TT
     - 133.1 ps at SS (14 of 603 port registers, latest ``u_key_table.queue_rd_ptr[0]_reg``), 136.7 ps at TT on 4 clock pins of the same g0 branch
     - port skew 63.7 ps, clock slew 172.3 ps at TT

The two failed checks, IR and rtl, failed only because nothing was left
under their pending rows, which they asked to have removed, which the pending list now reflects. The
2.7 um grid thus meets the IR target on its own placement, at a routing
cost of 2.5 points of M5 at global route. Hold at the macro inputs, read
from the flood run's timing tables, misses on 2 of the 1,320 macro input
pins at FF in func and capture (-1.4 ps at
``u_key_table.u_key_bank1.u_macro/ren_in``) and on none at TT or SS.

``make ir-report`` on the two folders gives the drop at 1.25 times the
measured power, by linear scaling: flood 2.07% on VDD and 1.52% on VSS,
shift 0.85% and 0.88%, each under the 3% limit. The flood run's worst VDD
point is ``clkhook_1`` (BUFx6f) at (136.4, 96.4) um, a row end beside the
top of ``cmd_bank1`` under the notch edge, and its worst VSS point a g0
leaf buffer at (125.7, 9.7) um beside ``cmd_bank2``, the same kind of place
as on run 10, at about half the drop. The maps are copies of
``build/ir_report/flood/VDD.png`` and ``VSS.png``:

.. image:: ir_run12_flood_vdd.png

.. image:: ir_run12_flood_vss.png

The project's own checks on the same database (``make targets``): SLVT
3.57% (3,350 of 93,927 cells), hold cells 3.01% of cell area (4,117 cells),
utilization over the L 54.47% at global placement and 60.61% on the final
database, no port off its edge, and 10 misses in the clock report (g0's
latest sink 573.3 ps and skew 206.6 ps at SS, group offsets in func up to
61.0 ps, g3 and the ring 171.3 ps apart at SS in test). ``make targets-bad``
fails every check on its case. Scan shift (16 chains, 16,866 group shift
cycles) and the four-state reset check pass on the final netlist, and
``make views views-check`` builds every hand-off view from it and reads
them back.

Placement region trial for the completion queue
-----------------------------------------------

The drain pick's decode reaches the 2,304 slot registers of ``u_cq``, which
run 11's placement spread over x = 2 to 134 um and y = 2 to 82 um (means 74
and 35 um for ``after_slot``), while the pick's own registers
(``u_stage.head_ready``, ``rr_mask``) sit near (55, 80) um. A trial on run
12's grid database put ``u_cq``'s 4,461 registers in a region group
(``odb::dbRegion_create``, ``dbGroup_create``, default type) over the corner
square of the L, 60 x 60 um and then 72 x 66 um, ahead of the stage's
global placement, in a build folder of its own. Both times the placer
stopped::

   [INFO GPL-0025] Ideal bin area:                 -1.222 um^2
        0 |   1.8718 |  4.811524e+05 |   +0.00% |  3.35e-10 |  (cq_group)
      540 |   1.8718 |  1.144684e+06 |   +0.00% |  8.28e+01 |  (cq_group)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The group's overflow never moved from 1.87, and its ideal bin area came out
negative, so the region's density target was not computed. The trial gave
no placement and no figure; a fence of another type, or guides on the
placer's command line, were not tried.

Clock report on the tree database
---------------------------------

``make -j6 clock-report CLOCK_THREADS=2`` on run 12's tree database
(estimated wires), func at SS, against run 11's tree database:

.. list-table::
   :header-rows: 1

   * - group
     - run 11 mean / latest / skew (ps)
     - run 12 mean / latest / skew (ps)
     - run 12 worst slew (ps)
   * - g0
     - 445.6 / 513.3 / 107.4
     - 422.9 / 583.2 / 201.2
     - 147.4
   * - g1
     - 438.5 / 455.2 / 61.9
     - 406.9 / 452.0 / 79.0
     - 26.8
   * - g2
     - 491.4 / 513.0 / 69.0
     - 475.0 / 497.6 / 57.3
     - 44.6
   * - g3
     - 419.0 / 457.9 / 86.0
     - 429.7 / 455.3 / 59.8
     - 29.7
   * - ring
     - 199.9 / 206.3 / 10.9
     - 200.8 / 207.8 / 11.6
     - 22.9

The report misses 12 targets. g2 is still the late group (68.1 ps after g1
at SS). g0 is new: its latest sink (``u_key_table.queue_wr_ptr[3]_reg``,
583.2 ps) and its worst slew (147.4 ps at ``u_key_table.cq_in_keyed_reg``,
148.0 ps at FF) sit behind two BUFx24_ASAP7_75t_L (``wire35600`` at
(116.9, 49.1) um and ``max_length35599`` at (94.8, 88.0) um), which the
tree builder's repair of long clock wires put on one g0 branch
(``-repair_clock_nets``)::

   [INFO RSZ-0047] Found 1 long wires.
   [INFO RSZ-0048] Inserted 2 buffers in 1 nets.

Run 11's tree had no such wire. The branch runs about 60 um between two
levels of g0's tree, so the builder placed a level buffer far from its
sinks; the long-wire repair then buffered it with cells outside the tree's
list. The g0 root mux also reads as AO22x2_ASAP7_75t_SL (run 11: _R); which
repair swapped it was not traced.

IR of the new grid
------------------

The grid and the cells' places are final at global route, so ``signoff run
--only power,ir`` (flood) was tried on run 12's global-route database, copied
in as the final database of a separate build folder. Both checks stopped
before any analysis, since the power check extracts the routed wires first::

   ERROR power        0 of 1 items passed, 424 s
           error run: extraction found no routed net

The figure came from the final database instead (Sign-off above).
