Run 13: detailed route, ECO and sign-off
========================================

Run 13 is run 12's placement with the trial changes of trial_run13.rst: the
fitted layer values in the wire estimate, the outlying g0 registers on clock
buffers of their own, and the root muxes kept from placement repair. Its
stages through global route were built at 1076446. The detailed route was
started from that global route at 454c8e7, whose stamps leave comment-only
lines out, so that the comment commits after 1076446 rerun nothing. It ran
nine iterations on 12 threads, as run 12's did.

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
   * - run 12 violations
     - 50,605
     - 12,702
     - 11,622
     - 1,617
     - 606
     - 386
     - 270
     - 168
     - 116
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

The route took 8,782 s at 29.9 GB (run 12: 8,274 s). The figures above were
read from the router's log before a later ``make targets`` without the run's
make variables (``DRT_END_ITERATION=8``, ``FINAL_STAGE=route``) restarted
the route stage and overwrote the log. That stage was stopped after 7 minutes,
before it wrote a database, and the route database and its marker report are
those of the run. Iterations 0 to 2
ran beside four-thread trials and took 101 minutes against run 12's 88. Of
the 50 markers, 24 are end-of-line keep-outs, 9 shorts, 9 metal spacing, 4
end-of-line spacing and 4 cut spacing, and 47 lie in (50, 50) to (70, 70) um,
the crowded middle of the south arm where u_cq's read muxes pack (run 12:
116 markers, 42 of them shorts). The cause stays in place (eco_route_trial.rst,
section Placement blockage). Why fewer markers were left there than on run
12 was not traced.

Timing on the extracted route
-----------------------------

OpenROAD's extraction of the route, read at SS and FF in the ECO session and
in the finish stage:

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - global route estimate, SS setup
     - -137.2 ps (platform layer values)
     - -152.2 ps (fitted layer values)
   * - extracted, SS setup (TNS)
     - -196.9 ps (-196 ns)
     - -180.0 ps (-268 ns)
   * - estimate against extraction
     - 59.7 ps kind
     - 27.8 ps kind
   * - extracted hold at SS, FF
     - -61.7 ps, -50.8 ps
     - -34.7 ps, -42.4 ps
   * - cells, area
     - 93,927, 13,957.0 um2
     - 94,177, 13,990.6 um2

The fitted layer values bring the global-route estimate within 27.8 ps of
the extraction (run 11: 82.8 ps, run 12: 59.7 ps). The worst slack improved
by 16.9 ps, but the total grew from -196 to -268 ns, as the tree stage
predicted (trial_run13.rst: the latency balancer made g1 the late group, and
the exchange now fails from u_cq into u_stage).

ECO
---

The ECO's repair took setup from -180.0 to -141.9 ps and added 791 hold
buffers, but its detailed route counted 1,835,875 violations at the first
count of iteration 0 at 39.4 GB and was stopped there
(eco_route_trial.rst, section Run 13's ECO). The GDS is streamed from the
detailed route (``make gds FINAL_STAGE=route``), so the layout has no ECO.
The stop also ended run 14's tree stage, whose memory watchdog saw 2 GB
free.

Sign-off
--------

A whole ``signoff run`` of the flood workload on run 13's final database
(``-j 6``, checkout of 4b173f5, run 13's build folder) gives the figures
below. The checkout's ``rtl/rce_alloc.sv`` held the new queue head RTL for
about a minute at 17:36, while the run was in its routing and DRC checks; no
file of the run was written in that minute, and the rtl, equiv and mutant
checks passed on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - check
     - run 13
     - run 12
   * - setup, SS func
     - -180.0 ps, 4,972 of 31,747 endpoints, TNS -268.1 ns, worst ``u_cq.db_data_port[28]_reg`` to ``u_cq.full_if_held[34]_reg``
     - -196.9 ps, 4,093 endpoints
   * - hold, FF
     - -42.4 ps in func (231 endpoints), -33.5 ps in shift and capture (144)
     - -50.8 ps (478), -50.8 ps (248)
   * - hold, SS and TT
     - -34.7 ps (3 endpoints), -30.4 ps (13)
     - -32.1 ps, -43.2 ps
   * - output hold, FF shift and capture
     - -2.7 ps at ``rng_out_data[8]``
     - -1.0 ps
   * - slew
     - 4 pins at SS (worst 0.336 ns at ``u_cq.r7_entry[48]_reg/D``), 2 g0 leaf buffer inputs at FF (0.324 ns)
     - 2 pins at SS (0.326 ns)
   * - hold at the 1,320 macro input pins
     - none miss at FF, TT or SS in any mode; worst +8.7 ps at FF in func (``u_cmd_bank1`` ``waddr_in[1]``)
     - 2 miss at FF, -1.4 ps
   * - routing
     - 48 markers in 15 rule items, 47 in (55, 50) to (75, 70) um and one at the port ``in_capsule[104]`` on the notch's edge (M2 spacing to an obstruction)
     - 110 markers
   * - DRC
     - M4.S.2 364, V1.S.3 282, M4.W.5 42
     - 364, 277, 42
   * - LVS shorts
     - 6
     - 22
   * - IR, flood
     - 1.56% VDD, 1.23% VSS at 73.97 mW (1.95% and 1.54% at 1.25 times, ``make ir-report``)
     - 1.66%, 1.21% at 73.7 mW

The flood run's worst VDD point is again ``clkhook_1`` (BUFx6f) at
(136.4, 96.4) um, a row end between ``cmd_bank0`` and ``cmd_bank1``, fed by
M5 straps 2.2 um away, and its worst VSS point the g0 leaf buffer
``clkbuf_leaf_23_clk_g0`` at (125.7, 9.7) um beside ``cmd_bank2``. The maps
are copies of ``build/ir_report/flood/VDD.png`` and ``VSS.png``:

.. image:: ir_run13_flood_vdd.png

.. image:: ir_run13_flood_vss.png

Hold at the macro inputs is read from the run's timing tables
(``timing/MODE/CORNER/sta.tsv``), as on run 12, whose figure the same
reading reproduces.

The M4.S.2 and M4.W.5 counts are the same as on run 12, on a different
route, and the markers lie on the register files' pin edges: x = 85 to 89 um
(the flipped banks at x = 80.1 um, pins at 88.4 um) and x = 114.6 um. The
kit's register-file LEF draws each pin as a 24 nm square on M4, under the
deck's 44 nm width, so every landing of the router on a pin leaves an M4
shape narrower than the width rule and close to the next pin. A run-time
copy of the view with pins drawn at the rule's width, streamed the same way,
is the fix to try. V1.S.3 is spread over the die at about four markers a
5 um bin and was not traced.
