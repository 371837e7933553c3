Run 11: register names from synthesis, first global route with the spaced trunks
================================================================================

Run 11 is a whole run from synthesis on branch commit 7a4638b (merged into
main at 037a351), whose synthesis maps each register array to registers
before the generic passes. Run 10's sign-off found that those passes widened
fully read arrays into one word (``u_cq.head[0][0]`` to ``[767]``), so the
register check matched no RTL register of eight arrays. The grid, the tree
and the repair scripts are those of run 10; the global-route stage has the
spaced single-width trunk rule of 7cf47b9, and the repair margins and the
hold change below (branch commits 9b684c7 and d189508, main 4a4a12a and
7d8d3ad).
It ran in ``/work/wt-11``'s build folder, beside run 10's sign-off runs.

Synthesis and placement
-----------------------

The opt_mem_widen pass had widened eight arrays (``u_regs.increment`` by 8,
``u_retire.outstanding``, ``u_stage.second_seq``, ``second``, ``first_seq``,
``count``, ``u_cq.head`` and ``size`` by 16). With the arrays mapped first,
the netlist holds ``u_cq.head[0][0]_reg`` to ``u_cq.head[47][15]_reg``, 768
in all, and every mode's constraints read clean on it (``make sdc-check``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 9 (arrays widened)
     - run 11 (arrays mapped first)
   * - cells at synthesis
     - 79,239
     - 78,837
   * - flops
     - 15,089
     - 15,089
   * - utilization over the L at global placement
     - 54.53%
     - 54.47%
   * - worst setup before repair (SS, ideal clocks)
     - -1,084.7 ps
     - -1,904.0 ps
   * - worst setup after repair
     - -43.5 ps
     - -35.5 ps
   * - after the tree, before its repair
     - -232.9 ps
     - -179.1 ps
   * - after the tree's repair (SS setup, FF hold)
     - -131.6 ps, +11.5 ps
     - -86.6 ps, +11.6 ps

The worst path before repair ran from ``u_cq.r7_select[47]_reg`` into
``u_stage.link_next[84][1]_reg`` through chains of BUFx2 fanout buffers at
250 ps of slew, which the repair rebuilt. The floorplan and scan check
passes (16 chains of 526 to 1,141 flops, four plain flops). The tree stage
took 2,916 s and added 4,191 hold buffers.

Global route
------------

The 43 long clock trunks now carry the spaced rule at single width. The
global route had no overflow, with 51.0% of M2, 52.4% of M3, 29.3% of M4,
22.3% of M5, 22.3% of M6 and 2.3% of M7 in use, and the incremental route
after the repair reported no congestion.

The stage took three attempts. In the first two, the hold repair on the
global routes stopped converging: from about iteration 470 it stood at
-57.083 ps on ``u_cmd_table.hit_capsule[114]_reg/SI`` while it inserted and
removed a few buffers an iteration, and it ran on past its iteration bound
of 600 in the second attempt::

   930 |       9 |      37 |            0 |    +0.5% | -57.083 | -106.420 | u_cmd_table.hit_capsule[114]_reg/SI
   760 |       6 |      77 |            0 |    +0.4% | -57.083 | -106.420 | u_cmd_table.hit_capsule[114]_reg/SI

Each was stopped after about 40 minutes of hold repair. The stage now
repairs slew, load and setup only, and leaves hold to the tree stage before
it and the ECO after it (commit d189508 on the branch, the same change on
main).

.. list-table::
   :header-rows: 1

   * - figure (SS setup, hold at SS and FF)
     - run 10 (trial C)
     - run 11
   * - on the global routes, before repair
     - ``-``
     - -219.1 ps, -60.4 ps, -54.9 ps
   * - slew and load repair
     - ``-``
     - 384 slew and 7 load violations, 669 buffers, 93 resized
   * - after setup repair (30 iterations)
     - -115.4 ps (TNS -111 ns), +12.7 ps, +11.4 ps
     - -99.0 ps (TNS -77 ns), -60.4 ps, -61.2 ps (hold not repaired)
   * - cells, area
     - 93,742, 13,935 um2
     - 93,509, 13,938.8 um2

Register check on the global-route database
-------------------------------------------

The netlist does not change after global route (the detailed route and the
finish stage add wires, fill and decap only), so ``signoff``'s logic checks
were run on run 11's global-route database at commit 0b9c6e5, copied in as
the final database of a separate build folder::

   signoff run signoff/rce.toml -D variant=flood --only rtl,equiv,structure,crossings --out build/signoff/run11-grt-logic
   PASS  structure    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  crossings    10 of 10 items passed, 295 s
   FAIL  rtl          7 of 8 items passed, 1646 s
           fail pending/registers: nothing fails under the pending row rce:rtl:registers: remove the row
           note: not a full proof: 4 of 47216 compare points rest on 20000 random cycles
           (u_alloc.inc_queue[6], u_alloc.inc_queue[7], u_cmd_table.last_wr_entry[22] and 1 more)

Every register now finds its RTL partner and every next state matches
(run 10: 2,304 of 13,582 differed, 1,330 unmatched). The one failing item is
the pending row for the old names, which stays until a final database of
run 11 replaces run 10's. Four compare points are not proved, only
simulated.

Detailed route
--------------

The detailed route ran seven iterations on fourteen threads (``make route
DRT_END_ITERATION=6 DRT_THREADS=14``) in 1 h 41 min, with a peak of 28.7 GB.
With the trunks at single width it ended at 19 markers, against 517 on
run 10:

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
   * - run 10 (double-width trunks, twelve threads)
     - 47,838
     - 10,820
     - 9,597
     - 1,995
     - 989
     - 635
     - 517
   * - run 11 (spaced single-width trunks, fourteen threads)
     - 44,803
     - 9,450
     - 8,064
     - 590
     - 71
     - 26
     - 19

The 19 left are 6 shorts, 6 end-of-line keep-outs, 4 metal spacings, 2 cut
spacings and 1 cut short, all between (62, 55) and (69, 77) um, the crowded
middle of the bottom arm where run 10's markers clustered too. Four of them
touch supply rails (VDD and VSS against signal and clock nets on M2 and M3).
The count was still falling; the stage's default bound of 64 iterations
was not used, for time.

Finish and sign-off checks
--------------------------

The finish stage streamed the GDS from the detailed route (``make gds
FINAL_STAGE=route``), with 93,509 cells (13,938.8 um2) before fill. The
flow's own extracted figures::

   final SS setup wns -181.8 tns -139290.2 ps
   final SS hold wns -45.4 tns -135.3 ps
   final FF setup wns 210.2 tns 0.0 ps
   final FF hold wns -46.0 tns -4952.8 ps

The scan shift simulation passes on the final netlist (16 chains, lengths as
listed, 16,866 group shift cycles), and so does the four-state reset
simulation (six control outputs known after every reset).

``signoff`` then ran the layout checks on run 11's final database, from a
checkout of commit 0b9c6e5 whose build folder was run 11's::

   signoff run signoff/rce.toml -D variant=flood --only slack,clocks,electrical,routing,lvs -j 5 --out build/signoff/run11-layout

.. list-table::
   :header-rows: 1

   * - item
     - run 10 (flood run)
     - run 11
   * - setup, SS, func
     - -196.3 ps, 4,021 endpoints, -193 ns
     - -181.8 ps (``u_stage.head_ready[44]_reg`` to ``u_cq.advanced[0]_reg``), 2,731 endpoints, -139 ns
   * - hold, FF, func
     - -24.1 ps, 29 endpoints
     - -46.0 ps, 271 endpoints
   * - hold, FF, shift and capture
     - -20.5 ps, 17 endpoints
     - -41.3 ps, 251 endpoints
   * - hold, SS
     - -0.2 ps, 1 endpoint
     - -24.2 ps at ``u_cmd_table.hit_capsule[114]_reg/SI``, 5 to 7 endpoints
   * - output hold, FF
     - -8.1 ps, 2 outputs
     - -3.9 ps, 1 output (``scan_out[13]``)
   * - slew over 0.32 ns at SS
     - 557 pins, worst 0.402 ns
     - 6 pins, worst 0.340 ns
   * - capacitance
     - 1 pin, 24.41 fF at FF
     - none
   * - ports with no port buffer
     - 17
     - 19
   * - router markers by the command's checker
     - 509 in 21 rule items
     - 17 in 9 rule items
   * - shorts (trace), LVS shorts
     - 29, 23
     - 5, 5

Setup improved by 14.5 ps and lost a third of its failing endpoints. The
slew margins at global route removed nearly all slew misses. Hold is worse,
as expected with no hold repair after the tree: the scan input that stopped
the global-route hold repair is still the worst at SS. The ECO, which
repairs hold on the extracted route, was not run on run 11.

Not run on run 11: the clock checks had not ended when this record was
committed, and drc, power, ir and the function checks were not run; no
whole ``signoff run`` was made, the ECO was not run, and the pending rows
still describe run 10.
