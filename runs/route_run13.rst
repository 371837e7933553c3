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
