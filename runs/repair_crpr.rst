Setup repair without the reconvergence credit
=============================================

Every setup repair after the tree (the tree stage, the global route and the
ECO) called ``repair_timing -repair_tns 0`` with a bound of 60, 30 and 10
iterations, so each repaired only the worst endpoint. On run 16's global
routes the repair log reads::

   [INFO RSZ-0094] Found 3319 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 1 out of 3319 (0.00%) violating endpoints...
          0* | ... |    +0.0% | -126.430 |  -281266.8 |   -96486.5 |   3319 | u_cq.after_slot\[721\]_reg/D
         30* | ... |    +0.0% |  -90.216 |  -279938.3 |   -71931.7 |   3319 | u_cq.next_slot\[415\]_reg/D
       final | ... |    +0.0% |  -64.880 |  -276617.2 |   -55613.3 |   2627 | u_cq.after_slot\[677\]_reg/D

The worst paths on those routes still hold single-drive cells on large
loads that no repair had reached, for example an ``AO21x1_ASAP7_75t_L`` on
19.4 fF at 245 ps of slew (120.8 ps) in the path from ``u_stage.head_ready``
into ``u_cq.after_slot``, and a ``BUFx4_ASAP7_75t_SL`` on 78.2 fF (105.9 ps)
behind ``u_alloc.head_select``.

Cause
-----

The bound was set by the cost of a move, about 45 s with both corners
loaded, against 0.24 s a move in the placement repair (3,400 moves in
13.6 min on run 16's placement, one corner, ideal clocks). A trial on run
16's tree database (``cts.odb``, the slow corner alone, two threads, other
jobs on the machine) timed five moves at a time:

.. list-table::
   :header-rows: 1

   * - Setting
     - Five moves
   * - first full timing of the session
     - 97.8 s (the update alone)
   * - as the flow runs, first call
     - 461.2 s
   * - as the flow runs, second call
     - 285.5 s
   * - clock reconvergence pessimism removal off (``sta_crpr_enabled 0``)
     - 85.9 s, with the full update that the switch causes

With the credit on, each move costs about a minute, and it is the credit's
search, not the propagated clocks or the second corner, that takes it.

Change
------

``repair_slack`` in ``flow/stage.tcl`` turns the credit off for the setup
repair, repairs every failing endpoint (``-repair_tns 100``), and turns the
credit back on for the hold repair and every report (2f7e220). Without the
credit the repair sees each path worse than it is by its credit, 25.4 ps on
the tree's worst path (-93.5 against -118.9 ps), so it overshoots a little.

Trials
------

Each trial reads run 16's database and repairs as the stage would, at two
threads beside run 16's detailed route.

.. list-table::
   :header-rows: 1

   * - Database, repair
     - Time
     - Setup at SS (TNS)
     - Hold at SS, FF
   * - tree (``cts.odb``), the stage's own result (60 iterations on the worst endpoint, then hold)
     - ``-``
     - -93.5 ps (-108.5 ns)
     - +22.9 ps, +10.4 ps
   * - same database, one corner, every endpoint, bound 200
     - 825 s
     - -28.9 ps (-0.06 ns)
     - not read
   * - same database, both corners, every endpoint, bound 60, then hold repair
     - 1,044 s and 292 s
     - -33.2 ps (-0.3 ns)
     - +22.9 ps, +12.0 ps
   * - global routes before repair (``grt_routes.odb``), the stage's own result (30 iterations)
     - 2,030 s for the stage
     - -71.6 ps (-65.2 ns)
     - -21.1 ps, -21.9 ps
   * - same routes, both corners, every endpoint, bound 200, legalized and rerouted
     - 1,282 s for the repair, 2,222 s for the session
     - -38.5 ps (-0.4 ns)
     - -21.1 ps, -21.9 ps

After the repair of the tree's database the setup repair had left SS hold at
+2.6 ps and FF hold at -5.4 ps, and the hold repair then added 9 buffers.
The tree trial's bound of 60 and the route trial's bound of 200 stopped
neither repair: the second ran 2,900 iterations before its last pass. The
area grew by 0.1% on the global routes (145 buffers, 1,793 cells resized,
1,534 of them to a faster threshold).

The family count (``scripts/setup_families.tcl`` with the global-route
wires) on the repaired global routes, against the stage's own result on run
16 (grt_run15.rst)::

   failing 41 worst -38.5 tns -427.2 ps          (stage: 2785, -71.6)
   family exchange        8 worst -14.5          (stage: 1113, -64.9)
   family allocate        0 worst -              (stage: 1419, -64.8)
   family other          33 worst -38.5          (stage:  253, -71.6)
   arrays     17    -28.0  other u_cmd_table.r1_capsule > u_cmd_table.r2_entry

Not run
-------

No stage has run with the change. The trials are estimates on placement and
global-route parasitics, and none was routed. The SLVT share after the
repair was not counted, and neither trial was repeated at the stage's own
thread count. The worst paths left after the repair (-33.2 ps on the tree,
-38.5 ps on the global routes) were counted by family but not read.
