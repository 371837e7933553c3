Run 13 ECO: repair on the extracted route and a full reroute
=============================================================

Run 13's first ECO repaired its extracted route but could not route the
repair: with the untouched nets' wires kept, iteration 0 of the detailed
route counted 1,835,875 violations at its first count and was stopped at
39.4 GB (eco_route_trial.rst). The cause in the wires that the session reads
back was not found. The ECO stage now removes every signal and clock wire
after the repair and routes the whole die again on the global route's guides,
with the guides of the repaired nets brought up to date by the incremental
global route (d058adc). This is the second ECO of run 13, made on a copy of
run 13's build folder from commit 4b173f5 with that change, so that the
placement, tree and route are run 13's.

Repair
------

The repair is the same as in the first ECO, on the same extracted route, and
gave the same figures.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew and load (``repair_design``)
     - 2 buffers on 2 nets
   * - setup, 10 iterations
     - -180.0 to -141.9 ps, TNS -268.2 to -189.8 ns, 4,972 to 4,286 endpoints; 683 cells resized (677 to a lower threshold)
   * - hold, 12 ps margin
     - 885 endpoints, 791 buffers, +0.4% area
   * - delay cells on scan inputs
     - none needed
   * - nets touched by the repair
     - 3,658
   * - nets routed again
     - 95,855 (every signal and clock net with two or more pins)

Route
-----

The route ran on 12 threads, the detailed route stage's count, and its
iterations follow a fresh route closely.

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
   * - run 13 route
     - 50,343
     - 12,590
     - 11,218
     - 1,205
     - 333
     - 113
     - 63
     - 54
     - 50
   * - run 13 ECO
     - 50,547
     - 12,425
     - 11,399
     - 1,229
     - 480
     - 204
     - 174
     - 85
     - 48

::

   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0267] cpu time = 18:00:05, elapsed time = 01:58:32, memory = 28683.54 (MB), peak = 35088.43 (MB)

The whole stage took 9,852 s at a peak of 35.9 GB, beside run 15's
placement and tree stages for most of it. Of the 48 markers, 24 are
end-of-line keep-outs, 8 shorts, 7 end-of-line spacing, 6 metal spacing and
3 cut spacing, and 47 lie in (50, 40) to (70, 70) um, the same crowded middle
of the south arm as run 13's 50.

Timing on the stage's own extraction
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 route
     - after the ECO
   * - setup at SS (TNS)
     - -180.0 ps (-268.2 ns)
     - -156.5 ps (-181.2 ns)
   * - hold at SS
     - -34.7 ps
     - +23.2 ps
   * - hold at FF
     - -42.4 ps
     - +8.1 ps
   * - setup at FF
     - +117.4 ps
     - +123.6 ps
   * - cells, area
     - 94,177, 13,990.6 um2
     - 94,970, 14,071.6 um2

Setup came out 14.6 ps worse than the repair's -141.9 ps on the old wires,
since the repaired nets and their neighbours took new routes.

Sign-off
--------

Both workloads were run whole on the ECO's final database, side by side
(``signoff run`` from the build commit 1baf355, flood at ``-j 6`` and shift
at ``-j 5``), with the pending rows of run 13's route. At 00:03 the kernel's memory
killer ended the shift run's own process (15.5 GB), when both runs' processes
and a 9.5 GB timing session held the machine's 47 GB. The shift run had by
then finished every check but routing, clocks, sdc, constrained and
exceptions, and wrote no verdict. Two whole runs of this design do not fit
side by side. The checks that had finished gave:

.. list-table::
   :header-rows: 1

   * - check
     - run 13 route (flood)
     - run 13 ECO
   * - setup, func at SS
     - -180.0 ps, 4,972 endpoints, TNS -268.1 ns
     - -156.5 ps, 4,175 endpoints, TNS -181.1 ns, worst ``u_cq.db_data_port[8]_reg`` to ``u_cq.ev_db_error_reg``
   * - hold, every mode and corner
     - -42.4 ps at FF in func (231 endpoints), -33.5 ps in shift and capture
     - met
   * - output hold
     - -2.7 ps at ``rng_out_data[8]``
     - met
   * - electrical
     - 4 slew pins at SS, 2 at FF
     - met
   * - DRC (89 of 441 windows)
     - M4.S.2 364, M4.W.5 42, V1.S.3 282
     - M4.S.2 366, M4.W.5 42, V1.S.3 287, V6.S.1-2-3 1
   * - routing markers by signoff's checker
     - 48
     - 46, all in (56, 49) to (71, 69) um
   * - LVS shorts
     - 6
     - 7
   * - IR at the measured power, flood
     - 1.56% VDD, 1.23% VSS at 73.97 mW
     - 1.56% VDD, 1.23% VSS at 74.04 mW
   * - IR at the measured power, shift
     - not run on run 13
     - 0.68% VDD, 0.70% VSS at 54.07 mW
   * - rtl, equiv, gatesim, mutants, coverage, crossings, macros
     - pass
     - pass

The slack and electrical checks fail rather than stand open, because the
pending rows of hold, output hold and electrical had nothing left under
them. Those rows are removed on main. The new V6.S.1-2-3 marker at
(59.8, 62.5) um and the two new M4.S.2 markers near (57.0, 61.5) um lie in the
crowded middle of the south arm, away from the register files. They were
not traced.

The flood run ended after 10,555 s with its verdict:

::

   SIGNOFF FAIL rce-flood (not signed off): 22 passed; failed: slack, clocks, electrical; open: routing, drc, lvs, record

Setup fails under its row. The clock check fails on slew at the two stages of
the core reset synchronizer (115.8 ps at TT against 60 ps, 2 of 15,089 clock
pins), which hang on g0's root net, and on the port skew row, under which
nothing fails any more (49.9 ps at SS against 60.2 ps). The slack and
electrical checks fail only on their stale rows. Exceptions, sdc and
constrained pass. Main's pending list drops the four rows.
