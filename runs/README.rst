Runs
====

Each row is one run of the flow or of the sign-off command on the commit that
it names. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
36 ps of setup uncertainty, from estimated parasitics at placement with ideal
clocks, except the clock tree and global route rows, whose clocks are
propagated and whose hold figures are at SS and FF (global route parasitics
in the last). Every
figure through a macro rests on the typical-only view of fakeregfile_128x64 and
is an estimate. Dashes mark a figure that the run did not produce.

Runs 6 to 8 are on the retimed RTL and the 205.2 um L, with the timing repair
stage after placement. Runs 7 and 8 meet the placed timing bar of -60 ps
(timing_closure.rst). Run 7's database went on to the clock tree and global
route, stages run by hand on the database of commit 3368a12 with the scripts
of commit 7a2f997.

Placement run 5 is the CI run of ``.ci/run`` on a clean checkout of commit
5db9810, the first with the drain read stage of commit 6978178. It placed in
873 s at 54.27% over the L, with the worst path still from
``u_stage.refill_addr[2]`` into the key-barrier flag ``u_stage.second_wait[6]``
(worst slack by clock: clk -1,346.5 ps, test_clk1 -103.2 ps, every other clock
positive).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - trial synthesis, NUM_QP = 64
     - 1944acf
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 15,341 (macros included)
     - 85,252
     - synth_trial.rst
   * - trial synthesis, NUM_QP = 48
     - 1944acf
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 13,700 (macros included)
     - 72,556
     - synth_trial.rst
   * - placement run 1, NUM_QP = 64
     - see the record
     - placement, stopped at the unconstrained-endpoint check
     - -2,327
     - -9,429
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 85,774
     - placement_trial.rst
   * - placement run 2, NUM_QP = 64
     - see the record
     - placement, legalized
     - -1,605
     - -8,226
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 86,709
     - placement_trial.rst
   * - placement run 3, NUM_QP = 48
     - see the record
     - placement, legalized
     - -1,484
     - -5,755
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 69,146
     - placement_trial.rst
   * - placement run 4, NUM_QP = 48
     - see the record
     - placement, legalized; global route 0 overflow
     - -1,451
     - -7,134
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 69,976
     - placement_trial.rst
   * - early IR on the run 4 grid
     - 7090b2c
     - power grid
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ir_early.rst
   * - trial repair_timing on run 4
     - see the record
     - placement, repaired by hand, stopped at 40 min
     - -339
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - +0.6%
     - ``-``
     - repair_trial.rst
   * - placement run 5, CI from a clean checkout
     - 5db9810
     - placement, legalized
     - -1,347
     - -5,319
     - ``-``
     - ``-``
     - ``-``
     - 14,829 at global placement
     - 70,061
     - this table
   * - placement run 6, first retimed completion path
     - 3e73344
     - placement, legalized
     - -1,334
     - -6,544
     - ``-``
     - ``-``
     - ``-``
     - 15,344 at global placement (56.16%)
     - 74,213
     - timing_closure.rst
   * - repair trial on run 6, stopped at 3,546 moves
     - 3e73344
     - timing repair, not saved
     - -53.6
     - -89
     - ``-``
     - ``-``
     - ``-``
     - +0.2%
     - 74,213
     - timing_closure.rst
   * - placement run 7, 205.2 um L
     - 3368a12
     - placement, legalized
     - -1,424
     - -4,923
     - ``-``
     - ``-``
     - ``-``
     - 16,089 at global placement (53.94%)
     - 78,167
     - timing_closure.rst
   * - run 7, make repair
     - 3368a12
     - timing repair, legalized
     - -43.3
     - -4.3
     - ``-``
     - ``-``
     - ``-``
     - +0.2%
     - 78,167
     - timing_closure.rst
   * - run 7, clock tree (hand run, no setup repair)
     - 7a2f997
     - clock tree, hold repair at SS and FF
     - -243.1 (SS)
     - -387
     - -2.2 (SS), -3.7 (FF)
     - ``-``
     - ``-``
     - 13,515 (standard cells, 2.55% hold buffers)
     - 90,880 with taps
     - route_trial.rst
   * - run 7, global route
     - 7a2f997
     - global route
     - -266.7 (SS)
     - -532
     - -32.6 (SS), -24.0 (FF)
     - 0
     - ``-``
     - 13,515 (standard cells)
     - 90,880 with taps
     - route_trial.rst
   * - placement run 8, last completion-path step
     - 24775b3
     - placement, legalized
     - -1,347
     - -4,419
     - ``-``
     - ``-``
     - ``-``
     - 16,264 at global placement (54.53%)
     - 79,239
     - timing_closure.rst
   * - run 8, make repair
     - 24775b3
     - timing repair, legalized
     - -49.4
     - -12.6
     - ``-``
     - ``-``
     - ``-``
     - +0.2%
     - 79,239
     - timing_closure.rst
   * - placement run 9, first whole make
     - 9ced0fc
     - placement, legalized
     - -1,085
     - -4,635
     - ``-``
     - ``-``
     - ``-``
     - 16,264 at global placement (54.53%)
     - 79,239
     - route_run9.rst
   * - run 9, make repair
     - 9ced0fc
     - timing repair, legalized
     - -43.5
     - -15.5
     - ``-``
     - ``-``
     - ``-``
     - 17,039 with macros and taps
     - 79,239
     - route_run9.rst
   * - run 9, clock tree
     - 00c119a
     - clock tree, 60 setup iterations, hold repair at a 12 ps margin
     - -131.6 (SS)
     - -210
     - 21.1 (SS), 11.5 (FF)
     - ``-``
     - ``-``
     - 13,895 (standard cells, 4,279 hold cells, 3.14%)
     - 93,540 with taps
     - route_run9.rst
   * - run 9, global route
     - 00c119a
     - global route, clock on M4 to M7, M2 0.65, M3 0.5
     - -504.2 (SS)
     - -766
     - -49.7 (SS), -42.2 (FF)
     - 0
     - ``-``
     - 13,895
     - 93,540
     - route_run9.rst
   * - run 9, detailed route, stopped in iteration 12
     - 20db0c8
     - detailed route, 12 iterations
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 378 (34,703 after iteration 0)
     - 13,895
     - 93,540
     - route_run9.rst
   * - trial on run 9's tree
     - 00c119a
     - global route, clock on M2 to M7, M2 0.3, M3 to M7 0.15
     - -166.8 (SS)
     - -295
     - -45.7 (SS), -31.6 (FF)
     - 0
     - ``-``
     - 13,895
     - 93,540
     - route_run9.rst
   * - trial on run 9's repaired placement
     - 00c119a
     - clock tree with clusters of 16 within 30 um and the core reset synchronizer on the g0 root net, 60 setup iterations, hold repair
     - -128.4 (SS)
     - -133
     - 11.6 (SS), 10.0 (FF)
     - ``-``
     - ``-``
     - 13,874
     - 93,200
     - route_run9.rst
   * - the same trial, global route and repair on the routed wires
     - 00c119a
     - global route, clock on M2 to M7, M2 0.3, M3 to M7 0.15, then slew, setup and hold repair
     - -115.4 (SS)
     - -111
     - 12.7 (SS), 11.4 (FF)
     - 0
     - ``-``
     - 13,935
     - 93,742
     - route_run9.rst
   * - run 10, detailed route on trial C's global route
     - 763833e
     - detailed route, 7 iterations (``DRT_END_ITERATION=6``), twelve threads
     - -196.3 (SS, extracted)
     - -199
     - 5.8 (SS), -24.1 (FF)
     - 0
     - 517 router markers (47,838 after iteration 0)
     - 13,935
     - 93,742
     - route_run10.rst
   * - run 10, ECO, stopped before its detailed route
     - 74a5395
     - slew, setup and hold repair on the extracted route, trunks at single width
     - -121.7 (SS, estimate)
     - -150
     - 10.1 (repair's figure)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - route_run10.rst
   * - run 10, sign-off on the flood workload
     - 392fffb
     - ``signoff run`` whole, SIGNOFF OPEN (20 passed, 9 open); 73.5 mW, IR 2.96% and 3.16%
     - -196.3 (SS, extracted)
     - -193
     - -0.2 (SS), -24.1 (FF)
     - ``-``
     - 509 router markers, 578 DRC markers, 23 shorts
     - 13,935
     - 93,742
     - route_run10.rst
   * - group balance trial on run 10's tree
     - 94ac48d
     - three of g2's five balancing buffers taken out, no repair after it
     - -162.5 (SS, was -128.4)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - skew_trial.rst
   * - IR grid trial, M5 at 2.7 um on run 10's route
     - 392fffb
     - grid rebuilt, ``signoff --only power,ir`` on the flood workload: 1.56% and 1.41%
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ir_grid_trial.rst
   * - run 11, placement and repair
     - 7a4638b
     - placement repair
     - -35.5
     - -7.5
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - route_run11.rst
   * - run 11, tree and hold repair
     - 7a4638b
     - clock tree, 4,191 hold buffers
     - -86.6
     - -48
     - 12.0 (SS), 11.6 (FF)
     - ``-``
     - ``-``
     - 13,866
     - 92,841
     - route_run11.rst
   * - run 11, global route and repair on its wires, third attempt
     - d189508
     - global route, slew and setup repair, no hold repair
     - -99.0 (SS)
     - -77
     - -60.4 (SS), -61.2 (FF)
     - 0
     - ``-``
     - 13,939
     - 93,509
     - route_run11.rst
   * - run 11, detailed route and finish
     - d189508
     - detailed route, 7 iterations on fourteen threads, GDS (``FINAL_STAGE=route``); ``signoff --only slack,clocks,electrical,routing,lvs``
     - -181.8 (SS, extracted)
     - -139
     - -45.4 (SS), -46.0 (FF)
     - 0
     - 19 router markers (17 by the command's checker), 5 shorts
     - 13,939
     - 93,509
     - route_run11.rst
   * - run 11, clock report by group, mode and corner
     - eb72c01
     - ``make clock-report`` on the tree database and on the final database with its SPEF
     - -
     - -
     - -
     - -
     - 11 misses against the clock tree targets (g2 43 to 65 ps late in func, g3 and ring 158.6 ps apart at SS in test)
     - -
     - -
     - clock_report_run11.rst
   * - run 10, IR report of the flood run
     - df284ed
     - ``scripts/ir_report.py`` on the flood sign-off run of 392fffb
     - -
     - -
     - -
     - -
     - VDD 2.96% (3.70% at 1.25 times), VSS 3.16% (3.95%) at 73.48 mW
     - -
     - -
     - ir_report_run10.rst
   * - run 12, placement and repair
     - 5e671a0
     - placement with a buffer at every switching port, repair
     - -44.9
     - -4.7
     - -
     - -
     - -
     - -
     - -
     - route_run12.rst
   * - run 12, tree and hold repair
     - 3795be9
     - tree with OA222x2 padded, 60 setup iterations, hold repair
     - -85.0
     - -78
     - +12.2 (SS), -17.6 (FF)
     - -
     - -
     - 13,883
     - 93,249
     - route_run12.rst
   * - run 12, global route and repair on its wires
     - 3795be9
     - global route on the 2.7 um M5 grid, slew, load and 30 setup iterations
     - -137.2
     - -155
     - -54.0 (SS), -55.2 (FF), not repaired
     - 0
     - -
     - 13,957
     - 93,927
     - route_run12.rst
   * - run 12, detailed route (ended by the session's end)
     - 3795be9
     - detailed route on fourteen threads, bound 21 iterations; ended in iteration 11
     - -
     - -
     - -
     - 0
     - 76 router markers after iteration 10 (run 11 19 after 6)
     - -
     - -
     - route_run12.rst
   * - run 12, detailed route again
     - 10d7a05
     - detailed route on twelve threads, bound 9 iterations, from the same global route
     - -
     - -
     - -
     - 0
     - 116 router markers (108 in the south arm's crowded middle)
     - -
     - -
     - route_run12.rst
   * - run 12, ECO on the routed database
     - accffeb
     - repair on extracted wires (-196.9 to -144.7 ps, 907 hold cells), then its detailed route failed on the kept wires (4,782,481 violations in iteration 0, 13,486 nets broken)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - route_run12.rst
   * - run 12, final database from the detailed route
     - accffeb
     - fill and GDS, extracted timing (``FINAL_STAGE=route``)
     - -196.9
     - -196
     - -61.7 (SS), -50.8 (FF)
     - 0
     - 110 markers by ``signoff``'s checker, 22 LVS shorts
     - 13,957
     - 93,927
     - route_run12.rst
   * - tree trial on run 12's repaired placement, outlying registers on clock buffers of their own
     - ddefea7
     - tree with run 12's wire values, no repair after it
     - -133.1
     - -137
     - -146.0 (SS), -98.7 (FF)
     - -
     - -
     - 13,473
     - 89,196
     - trial_run13.rst
   * - run 13 trial, placement and repair
     - 1076446
     - fitted M2 to M7 values, root muxes dont_touch until the tree
     - -44.9
     - -4.7
     - -
     - -
     - -
     - -
     - -
     - trial_run13.rst
   * - run 13 trial, tree and hold repair
     - 1076446
     - tree with outlying registers on clock buffers of their own, 60 setup iterations, hold repair
     - -109.3
     - -119
     - +18.6 (SS), +10.0 (FF)
     - -
     - -
     - 13,903
     - 93,390
     - trial_run13.rst
   * - run 13 trial, global route and repair on its wires
     - 1076446
     - global route with the fitted layer values, slew, load and 30 setup iterations
     - -152.2
     - -217
     - -26.0 (SS), -53.6 (FF), not repaired
     - 0
     - -
     - 13,991
     - 94,177
     - trial_run13.rst
   * - allocate queue head in flops, synthesis
     - 58b639d
     - synthesis and ``make synth-timing`` (no wires): worst from ``u_alloc`` +339.0 ps, into the key valid bits +345.7 ps against +307.5 ps on the frozen netlist; not placed
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 14,875 (macros included)
     - 79,176
     - alloc_head.rst
   * - ECO route trials on run 12's route, wires of 46 nets removed
     - 454c8e7, ed1314e
     - detailed route with every guide kept, with guides only on the 46 nets, and with the ECO's route procedure; each stopped in iteration 0
     - -
     - -
     - -
     - -
     - 833,077 track-assignment wires with every guide, 339 with the 46 nets' guides only; DRT-1231 on an untouched net in all three
     - -
     - -
     - eco_route_trial.rst
   * - placement blockage trial on run 13's grid database
     - 454c8e7
     - global placement with a 30% partial blockage over (50, 45) to (75, 70) um
     - -
     - -
     - -
     - -
     - densest bin 472 pins at (75, 70) um, the cluster moved east, not spread
     - -
     - -
     - eco_route_trial.rst
   * - run 13, detailed route
     - 454c8e7
     - detailed route on twelve threads, bound 9 iterations, from run 13's global route of 1076446
     - -
     - -
     - -
     - 0
     - 50 router markers (47 in the south arm's crowded middle)
     - -
     - -
     - route_run13.rst
   * - run 13, ECO on the routed database
     - d8d714f
     - repair on extracted wires (-180.0 to -141.9 ps, 791 hold buffers, 3,658 nets), its route with guides on the rerouted nets only; stopped at 1,835,875 violations and 39.4 GB in iteration 0
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - eco_route_trial.rst
   * - run 13, final database from the detailed route
     - d8d714f
     - fill and GDS, extracted timing (``FINAL_STAGE=route``)
     - -180.0
     - -268
     - -34.7 (SS), -42.4 (FF)
     - 0
     - 50 router markers
     - 13,991
     - 94,177
     - route_run13.rst
   * - run 14 trial, synthesis to the tree stage
     - f584b1b (branch run14)
     - allocate queue head in flops, reset synchronizer on a buffer of its own; the tree's hold repair was stopped at iteration 3,680, read as a stall, while it was still mending endpoints inside its 12 ps margin
     - -95.3
     - -75
     - -47.8 when stopped
     - -
     - -
     - -
     - -
     - trial_run14.rst
   * - run 13, flood sign-off run (clock checks not reached)
     - 4b173f5
     - ``signoff run`` on run 13's final database, ended by the session before its clocks, sdc, constrained and exceptions checks finished
     - -180.0
     - -268
     - -42.4 (FF func), -33.5 (FF shift, capture), -34.7 (SS)
     - 0
     - 48 routing markers, M4.S.2 364, V1.S.3 282, M4.W.5 42, 6 LVS shorts
     - 13,991
     - 94,177
     - route_run13.rst
   * - doorbell queue select in flops, synthesis
     - 15bd702
     - lockstep, bench, mutants and coverage, synthesis and ``make synth-timing``'s script (no wires): into ``u_cq.full_if_held`` +319.5 ps against +196.2 ps on 120ca4d; not placed
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 14,853 (macros included)
     - 78,572
     - cq_doorbell.rst
   * - exchange path into the list writes, synthesis
     - 6f61fa8
     - lockstep of both units, bench, mutants and coverage, synthesis and ``make synth-timing``'s script (no wires): into ``u_stage.link_next`` +266.5 ps against +163.7 ps on main's RTL, worst into ``u_stage`` +136.8 against +130.0 ps; floorplan check only
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 14,895 (macros included)
     - 79,192
     - exchange_push.rst
   * - register file pin view, small case
     - fe0c413
     - two register files and 58 cells routed on M2 to M7 and streamed, on the kit's view and on the flow's copy (``make macro-pins-check``, ``macro-pins-check-bad``)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0 router markers on either view; own measurement: pins under 44 nm 16 to 0, under 40 nm from other M4 104 to 0
     - ``-``
     - 58 and 2 macros
     - macro_pins.rst
   * - run 13 ECO, repair and full reroute
     - d058adc (on 4b173f5)
     - ECO: repair on the extracted route, every wire removed, whole die routed again in nine iterations, GDS
     - -156.5
     - -181
     - +23.2 (SS), +8.1 (FF)
     - 0
     - 48 router markers
     - 14,072
     - 94,970
     - eco_run13.rst
   * - run 15 trial, synthesis to global route
     - 2af3071 (branch run15)
     - doorbell select and allocate head in flops, register file view with 48 nm pins, synchronizer buffer; tree stage -98.3 ps (-110.5 ns), global route far worse than run 13's
     - -281.2
     - -616
     - -71.3 (SS), -77.1 (FF)
     - 0
     - ``-``
     - 13,901
     - 93,112
     - trial_run15.rst
   * - run 15 global-route trial, critical nets
     - 2af3071 (branch run15), grt.tcl with ``-critical_nets_percentage 10``, four threads
     - global route of run 15's tree, stopped in its repair; routes equal to run 15's
     - -417.3
     - -1,048
     - -25.3 (SS), -51.5 (FF)
     - 0
     - ``-``
     - 13,901
     - 93,112
     - grt_run15.rst
   * - run 15 global-route trial, critical nets and resistance
     - 2af3071 (branch run15), grt.tcl with ``-critical_nets_percentage 10 -resistance_aware``, four threads
     - global route of run 15's tree before repair; repair stopped after 50 minutes in the router's slack updates
     - -124.1
     - -106
     - +20.5 (SS), -0.4 (FF)
     - 0
     - ``-``
     - 13,901
     - 93,112
     - grt_run15.rst
   * - run 16, tree and global route
     - e129827 (tree), 259ec80 (global route), branch run16
     - run 15's repaired placement, tree with the group balance ahead of the macro hook (-93.5 ps, -108.5 ns after repair), global route by resistance (-118.1 ps before repair), 30 setup iterations on the routes
     - -71.6
     - -65
     - -21.1 (SS), -21.9 (FF)
     - 0
     - ``-``
     - 13,996
     - 94,028
     - grt_run15.rst
   * - run 13 ECO, flood sign-off run
     - 1baf355
     - ``signoff run`` on the ECO's final database, SIGNOFF FAIL: setup and clock slew under their rows, hold, output hold, electrical and port skew rows left with nothing under them; the shift run beside it was ended by the memory killer
     - -156.5
     - -181
     - +4.0 (FF shift)
     - 0
     - 46 routing markers, M4.S.2 366, V1.S.3 287, M4.W.5 42, V6.S.1-2-3 1, 7 LVS shorts
     - 14,072
     - 94,970
     - eco_run13.rst
   * - valid-bit set decodes on predecoded lines, placement
     - f2732ed (RTL of 95ac3e2)
     - lockstep, bench, mutants and coverage, synthesis and ``make synth-timing`` (no wires): into ``cmd_valid`` +450.1 ps and into ``record_valid`` +455.5 ps, now the response's clears, against +381.5 and +292.6 ps on 4ff0739; ``make place-check``, placement before repair
     - -1,500.4
     - -4,417
     - ``-``
     - ``-``
     - ``-``
     - 16,243 at global placement (54.46%)
     - 79,561
     - alloc_predecode.rst
   * - setup repair over every endpoint without the reconvergence credit, run 16's tree
     - 2f7e220 (trial on run 16's ``cts.odb``)
     - tree database, setup repair of every endpoint with the credit off, then hold repair, both corners, estimated
     - -33.2
     - -0.3
     - +22.9 (SS), +12.0 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - repair_crpr.rst
   * - the same on run 16's global routes
     - 2f7e220 (trial on run 16's ``grt_routes.odb``)
     - global routes before repair, slew repair, setup repair of every endpoint with the credit off, legalized and rerouted, estimated
     - -38.5
     - -0.4
     - -21.1 (SS), -21.9 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - repair_crpr.rst
   * - run 16, detailed route
     - a372d7a (branch run16)
     - detailed route, nine iterations at 12 threads, then finish on the route (``FINAL_STAGE=route``); the ECO stopped at its start for the landing; extracted by OpenROAD
     - -145.6
     - -53
     - -21.3 (SS), -22.8 (FF)
     - 0
     - 2,076 router markers, 1,990 of them in (70, 40) to (100, 70) um
     - 13,996
     - 94,028
     - route_run16.rst
   * - run 17, tree
     - 9a4b72e (branch run17)
     - tree stage with the group balance after the macro hook, wires estimated again ahead of it, setup repair over every endpoint without the reconvergence credit, hold repair (3,174 hold buffers)
     - -61.1
     - -5.6
     - +15.8 (SS), +9.5 (FF)
     - ``-``
     - ``-``
     - 13,977
     - 94,831
     - run17.rst
   * - run 17, global route A (as built)
     - 9a4b72e (branch run17)
     - global route with layer assignment by resistance, slew and setup repair on the routes, estimated
     - -61.0
     - -0.5
     - -7.1 (SS), -12.5 (FF)
     - 0
     - ``-``
     - 14,098
     - 95,961
     - run17.rst
   * - run 17, global route B (trial)
     - 9a4b72e with the assignment by resistance left out
     - the same tree routed without layer assignment by resistance, repaired, estimated; not routed further
     - -50.9
     - -0.8
     - -65.6 (SS), -188.4 (FF)
     - 0
     - ``-``
     - 14,112
     - 96,088
     - run17.rst
   * - run 17, detailed route
     - 9a4b72e (branch run17)
     - detailed route of A, seven iterations at 12 threads (``DRT_END_ITERATION=6``), finish on the route (``FINAL_STAGE=route``), extracted by OpenROAD
     - -87.8
     - -1.7
     - -0.9 (SS), -5.9 (FF)
     - 0
     - 574 router markers, all in (70, 50) to (90, 80) um
     - 14,098
     - 95,961
     - run17.rst
   * - hook trunk buffers, tree (trial on run 17's placement)
     - 413fa72 (branch hook18)
     - tree stage with one trunk buffer a macro hook tap, three threads beside run 17's route (3,924 hold buffers)
     - -44.9
     - -0.3
     - +17.6 (SS), +9.2 (FF)
     - ``-``
     - ``-``
     - 13,946
     - 94,481
     - run17.rst
   * - status read select in flops, synthesis
     - 2e3b01a
     - lockstep of both units, bench, mutants and coverage, synthesis and ``make synth-timing`` (no wires): into ``u_cq.stat_cq_*`` +810.9 ps against +536.8 ps on main's RTL, ``signoff run --early`` on the netlist; not placed
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 14,985 (macros included)
     - 80,763
     - stat_select.rst
   * - run 18, global route
     - e184ebf (branch run18)
     - run 17's synthesis, placement and repair, tree with one trunk buffer a macro hook tap, global route and its repair, by make at eight threads; estimated
     - -15.9
     - -0.09
     - -3.2 (SS), -7.0 (FF)
     - 0
     - ``-``
     - 14,069
     - 95,654
     - run18.rst
   * - run 18, detailed route
     - e184ebf (branch run18)
     - detailed route of run 18's global routes, 17 iterations at 12 threads (``DRT_END_ITERATION=16``, 12,376 s), finish on the route (``FINAL_STAGE=route``), extracted by OpenROAD
     - -94.6
     - -1.26
     - -2.6 (SS), -9.4 (FF)
     - 0
     - 95 router markers, all but one in (70, 60) to (90, 75) um
     - 14,069
     - 95,654
     - run18.rst
   * - global-route repair to a 25 ps setup margin, then hold (trial on run 18's global routes)
     - 1336e54 (branch run19)
     - the repair session alone on run 18's ``grt_routes.odb``, three threads; estimated
     - -9.1
     - -0.05
     - +25.1 (SS), +9.0 (FF)
     - ``-``
     - ``-``
     - 14,096
     - 95,886
     - run18.rst
   * - run 19, tree
     - 1336e54 (branch run19)
     - main's RTL with the status select, synthesis, placement and repair (-48.6 ps), tree stage (4,177 hold buffers), by make at ``THREADS=4``
     - -39.7
     - -1.18
     - +16.3 (SS), +10.9 (FF)
     - ``-``
     - ``-``
     - 14,032
     - 95,232
     - run19.rst
   * - scan inputs mended ahead of the hold repair, tree (trial on run 19's placement)
     - 2c86602 (branch mend20)
     - tree stage with a delay cell in front of each scan input more than 20 ps short before the hold repair (954 delay cells, 3,504 hold buffers), three threads
     - -38.3
     - -1.11
     - +16.3 (SS), +10.9 (FF)
     - ``-``
     - ``-``
     - 14,061
     - 95,513
     - run19.rst
   * - run 19, global route
     - 1336e54 (branch run19)
     - global route, repair of setup to the 25 ps margin and of hold; estimated
     - -10.1
     - -0.016
     - +15.8 (SS), +11.5 (FF)
     - 0
     - ``-``
     - 14,175
     - 96,553
     - run19.rst
   * - run 19, detailed route
     - 1336e54 (branch run19)
     - detailed route of run 19's repaired global routes, nine iterations at 12 threads (``DRT_END_ITERATION=8``, 7,067 s), finish on the route (``FINAL_STAGE=route``), extracted by OpenROAD
     - -19.6
     - -0.04
     - +5.7 (SS), -0.2 (FF)
     - 0
     - 5 router markers, four in (78, 58) to (82, 65) um, one at the notch's edge
     - 14,175
     - 96,553
     - run19.rst
   * - run 20, tree
     - 652ba45
     - the macro check derate, from an empty build folder: synthesis, placement and repair (-32.8 ps), tree stage (4,602 hold buffers by the ``make targets`` count), by make at ``THREADS=4``
     - -68.7
     - -3.2
     - +15.4 (SS), +10.9 (FF)
     - ``-``
     - ``-``
     - 14,081
     - 95,702
     - run20.rst
   * - run 20, global route
     - 652ba45
     - global route, repair of setup to the 25 ps margin and of hold; estimated
     - -17.9
     - -0.09
     - +27.6 (SS), +5.3 (FF)
     - 0
     - ``-``
     - 14,221
     - 97,015
     - run20.rst
   * - run 20, detailed route (stopped)
     - 652ba45
     - two of nine iterations (58,250 and 14,623 violations, 42 and 53 min, 29.7 GB), stopped for the landing; no routed database
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - run20.rst
   * - hook trunks by cluster, tree (trial on run 20's placement)
     - 7d915eb (branch hook21)
     - tree stage with one hook trunk buffer at the centroid of each cluster of about six macros, four threads (4,043 hold buffers); command and key banks clocked at 166.4 to 174.9 ps at FF
     - -49.8
     - -1.17
     - +21.9 (SS), +11.6 (FF)
     - ``-``
     - ``-``
     - 14,029
     - 95,138
     - run20.rst
   * - hook trunks by cluster, global route (trial on run 20's placement)
     - 7d915eb (branch hook21)
     - global route and its repair on the trial's tree, eight threads; estimated (before repair -87.3 ps, TNS -20.8 ns)
     - -19.7
     - -0.035
     - +18.0 (SS), +9.4 (FF)
     - 0
     - ``-``
     - 14,173
     - 96,478
     - run20.rst
   * - run 21, detailed route and finish (OpenROAD extraction)
     - 7d915eb (built at 9a00cc5)
     - main's tree at eight threads and the trial's global routes above, nine route iterations at 12 threads (10,443 s, 30.2 GB), fill and GDS; flow constraints
     - -22.7
     - -0.13
     - -0.9 (SS), +5.5 (FF)
     - 0
     - 8 router markers
     - 14,173
     - 96,478
     - run21.rst
   * - run 21, ``signoff run`` flood
     - 7d915eb (configuration of 9a00cc5)
     - whole run at ``-j 11``; SIGNOFF FAIL (see run21.rst); hold met in every mode and corner
     - -52.6
     - -0.906
     - +5.9 (FF), +25.7 (SS)
     - ``-``
     - 8 routing, 244 V1.S.3, no LVS short
     - 14,173
     - 96,478
     - run21.rst
   * - run 22, ECO on run 21's route and finish (OpenROAD extraction)
     - fbb4953
     - port budgets from sign-off's slow-corner register, 47 port-skew clock buffers, repair (254 resized, 114 hold buffers), whole die routed again in nine iterations at 12 threads (12,302 s for the stage, 36.8 GB); flow constraints, the finish stage's read
     - -54.6
     - -0.89
     - +19.6 (SS), +8.7 (FF)
     - 0
     - 0 router markers
     - 14,189
     - 96,642
     - run22.rst
   * - run 22, ``signoff run`` flood
     - fbb4953
     - whole run at ``-j 11`` by ``make signoff``, beside trials (9,877 s); SIGNOFF FAIL (see run22.rst)
     - -39.9
     - -0.347
     - +8.7 (FF), +25.6 (SS)
     - ``-``
     - 0 routing, 221 V1.S.3, no LVS short
     - 14,189
     - 96,642
     - run22.rst
   * - run 22, ECO repair only (trial on run 22's ECO database)
     - branch work after fbb4953, the ``clk``-only form of the port move
     - second ECO with ``ECO_REPAIR_ONLY=1``: six delay cells removed, 85 resized, 22 hold buffers; stage's view, changed nets without wires (1,026 s)
     - -2.3
     - -0.002
     - +19.6 (SS), +12.0 (FF)
     - ``-``
     - ``-``
     - 14,192
     - 96,666
     - run22.rst
   * - run 22, ECO repair only (trial on run 21's route)
     - branch work after fbb4953, the ``clk``-only form of the port move
     - ``ECO_REPAIR_ONLY=1``: no delay cell removed, repair as run 22's; stage's view, changed nets without wires (1,239 s)
     - +2.6
     - 0
     - +16.4 (SS), +12.0 (FF)
     - ``-``
     - ``-``
     - 14,189
     - 96,642
     - run22.rst
   * - run 22, ECO repair only (trial of the landed stage on run 21's route)
     - 695fcce
     - ``ECO_REPAIR_ONLY=1``: 1,593 input delays moved, no delay cell removed, 30 slew buffers, 268 resized, 116 hold buffers; stage's view, changed nets without wires (1,505 s)
     - +2.6
     - 0
     - +16.4 (SS), +12.0 (FF)
     - ``-``
     - ``-``
     - 14,191
     - 96,671
     - run22.rst
