Run 15's global-route loss, and run 16
========================================

Run 15 (trial_run15.rst) read -98.3 ps after its tree stage and -417.3 ps on
its global routes before repair, a loss of 319 ps against run 13's 134 ps
(-109.3 to -243.1 ps) with about the same wire length and no overflow. Two
causes were found, one in the global router and one in the tree. Run 16 is
run 15's repaired placement (branch run16, the RTL and netlist of run 15)
with the tree stage and global route changed for both.

Global route
------------

The worst path on run 15's global routes ends at
``u_cq.full_if_advanced[13]``, and the tree database has the same endpoint at
-26.8 ps. Both read on one SS session each (placement wires for the tree
database, the kept global routes for the other):

::

   tree database, u_cq.db_select[2] launch
     1    0.6   18.2   47.2  818.7 ^ _111471_/Y (OA222x2_ASAP7_75t_L)
                                  -26.8   slack (VIOLATED)
   global routes, u_cq.db_select[39] launch
     1   24.2  167.5  136.0  832.7 ^ _111653_/Y (OA222x2_ASAP7_75t_L)
     1   18.5  239.4  160.8  993.5 ^ _111654_/Y (AND3x1_ASAP7_75t_L)
                                 -281.2   slack (VIOLATED)

The arrivals at the two ends differ by less than 8 ps between the stages.
The data path does not: the OA222x2 drives a two-pin net whose pins are
54.6 um apart by half-perimeter, and its global route loads it with 24.2 fF,
about twice what that length gives on M4 to M6. The net's guides cover
171 um of routing cells on M2 to M7. Run 15's router needed twelve
congestion iterations against run 13's five and moved demand from M6 (23.8%
to 19.6%) to M7 (2.8% to 5.3%), so some of the critical nets took long
detours. Where they ran was not mapped.

``global_route`` takes the worst nets by slack into account only when asked.
Two trials on run 15's tree database, four threads each:

.. list-table::
   :header-rows: 1

   * - global route options
     - wire length
     - M6, M7 usage
     - setup before repair (TNS)
     - hold before repair, SS and FF
   * - stock (run 15)
     - 1,083,603 um
     - 19.6%, 5.3%
     - -417.3 ps (-1,048.0 ns)
     - -25.3 ps, -51.5 ps
   * - ``-critical_nets_percentage 10``
     - 1,083,603 um
     - 19.6%, 5.3%
     - -417.3 ps (-1,048.0 ns)
     - -25.3 ps, -51.5 ps
   * - ``-critical_nets_percentage 10 -resistance_aware``
     - 1,075,175 um
     - 29.9%, 15.9%
     - -124.1 ps (-105.7 ns)
     - +20.5 ps, -0.4 ps

The percentage alone changes nothing. With layer assignment by resistance the
critical nets go up to M6 and M7, the wire length falls by 0.8%, and the loss
from the tree stage falls from 319 to 26 ps. The route took 25 minutes at
four threads against 9 at eight. The trial was stopped in the repair that
follows, because the router keeps both settings for its incremental routes:
``repair_design`` had not finished its first pass after 50 minutes, with the
main thread in ``FastRouteCore::layerAssignment``, ``updateSlacks`` and
``Sta::slack`` for every reroute. Clearing both in the session
(``grt::set_resistance_aware false``, ``grt::set_critical_nets_percentage 0``)
did not reach the incremental router: run 16's repair was in the same calls
after about 7 minutes and was stopped. The stage now routes in one session
(flow/grt.tcl), writes the routes, and repairs in a second session
(flow/grt_repair.tcl), whose router starts with neither option, as the ECO's
does.

Tree
----

The project's clock report on the two tree databases (func, SS, placement
wires) shows the other part of the loss:

.. list-table::
   :header-rows: 1

   * - group mean, delay buffers
     - run 13
     - run 15
   * - g0
     - 434.2 ps, 69.1 ps
     - 448.2 ps, 85.8 ps
   * - g1
     - 462.0 ps, 115.5 ps
     - 467.8 ps, 111.6 ps
   * - g2
     - 430.0 ps, 51.8 ps
     - 533.7 ps, 135.9 ps
   * - g3
     - 445.2 ps, 84.5 ps
     - 450.2 ps, 99.2 ps
   * - largest offset of two means
     - 32.0 ps (g1 and g2)
     - 85.6 ps (g0 and g2)

The tree builder's latency balance gave g2 84 ps more of its delay buffers on
run 15 than on run 13, so g2 stood 66 to 86 ps after the other groups, where
the specification's target for the offset of group means in ``func`` is
20 ps at SS. On run 15's global routes the exchange paths from ``u_stage``
(g2) into ``u_cq`` (g1) launch at 559.2 ps and capture at 399.8 ps. Every
group's latest register also missed the 450 ps insertion target.

The tree stage now takes the builder's delay buffers out again where they
form a chain that clocks whole groups: the buffers between the ``clk`` port
and each group's mux, and those straight below a mux before the tree first
branches. Each is removed while every group below it keeps a mean at or
above the latest group's floor (its mean with all of its own such buffers
gone) less 5 ps. The step reads the arrivals of ``clk`` alone, with
``test_mode`` held at 0, and writes ``clock_balance.txt``. On run 15's tree
database (after its repair), run as a trial:

::

   group     sinks   before    floor    after
   g0         3956    448.2    448.2    448.2
   g1         4493    467.8    435.6    451.1
   g2         4563    533.7    400.9    448.6
   g3         1957    450.2    399.6    448.6
   delay buffers removed: 6 of 10

In run 16's tree stage, ahead of the macro hook and the repair:

::

   group     sinks   before    floor    after
   g0         3956    431.5    431.5    429.9
   g1         4493    466.8    434.7    433.3
   g2         4563    476.0    344.6    442.6
   g3         1957    448.0    397.7    448.0
   delay buffers removed: 4 of 10

g0 has no such buffer, so it sets the floor, and g3 keeps its three, which it
shares with g2: taking one would put g2 under the floor. The offsets left are
18.1 ps and less.

After the stage the group means had moved again (clock report, func, SS,
placement wires):

::

   sinks  SS     func     g0            3956    186.2    446.6    492.0   305.8   70.2
   sinks  SS     func     g1            4493    382.2    434.1    468.7    86.4   30.0
   sinks  SS     func     g2            4563    484.6    499.3    520.4    35.7   25.7
   sinks  SS     func     g3            1957    435.2    449.9    474.1    38.9   26.3

g2's mean rose by 56.7 ps between the balance and the end of the stage, as
it did on run 15 (476.0 ps at the same point, 533.7 ps at the end). The
macro hook, which follows the balance, hangs the staging banks' clock buffer
on g2's root net, and g2's mux is the slowest of the four (134.0 ps against
102.6 to 122.9 ps). Main's tree stage therefore balances after the hook and
the synchronizer buffer. On run 15's tree database, which has both, the
trial above met the four means within 3 ps. That order has not been run as
a stage.

Run 16
------

Run 16 was built on branch run16 from run 15's repaired placement, with the
tree stage of e129827 (balance ahead of the hook) and the two-session global
route of 259ec80. SS unless noted, placement wires at the tree stage and the
global routes after it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
     - run 16
   * - tree before its repair: setup (TNS)
     - -143.9 ps (-183.6 ns)
     - -182.0 ps (-246.5 ns)
     - -182.0 ps (-241.9 ns)
   * - after the tree's repair: setup (TNS)
     - -109.3 ps (-119.0 ns)
     - -98.3 ps (-110.5 ns)
     - -93.5 ps (-108.5 ns)
   * - after the tree's repair: hold at SS and FF
     - +18.6 ps, +10.0 ps
     - +13.0 ps, +10.1 ps
     - +19.5 ps, +9.7 ps
   * - hold cells of the tree stage, stage time
     - 3,365, 3,658 s
     - 2,823, 2,923 s
     - 3,040, 4,607 s
   * - global routes before repair: setup (TNS)
     - -243.1 ps (-329.6 ns)
     - -417.3 ps (-1,048.0 ns)
     - -118.1 ps (-99.2 ns)
   * - global routes before repair: hold at SS and FF
     - +2.2 ps, -53.9 ps
     - -25.3 ps, -51.5 ps
     - +14.5 ps, -1.1 ps
   * - global route wire length, M6 and M7 usage
     - 1,070,735 um, 23.8%, 2.8%
     - 1,083,603 um, 19.6%, 5.3%
     - 1,075,959 um, 30.1%, 16.3%
   * - global route time (eight threads)
     - 2 min 25 s
     - 8 min 47 s
     - 23 min 36 s (25 min 43 s in the two-session stage)
   * - after 30 setup iterations on the global routes: setup (TNS)
     - -152.2 ps (-217.2 ns)
     - -281.2 ps (-615.9 ns)
     - -71.6 ps (-65.2 ns)
   * - hold on the global routes at SS and FF
     - -26.0 ps, -53.6 ps
     - -71.3 ps, -77.1 ps
     - -21.1 ps, -21.9 ps
   * - cells, area after the global route
     - ``-``
     - 93,112, 13,900.6 um2 (before its repair)
     - 94,028, 13,996.4 um2

The worst endpoint after the tree's repair is ``u_cq.advanced[20]``. The
tree stage took 4,607 s against run 15's 2,923 s, with other jobs on the
machine (a global-route trial, synthesis and lockstep runs), so the times do
not compare. Its hold repair ran 4,400 iterations for 3,040 buffers (run 15:
4,570 for 2,823), from iteration 520 to 4,370 with the worst endpoint at
-46.0 ps on ``u_regs.access_addr[11]_reg/SI`` while it mended endpoints
inside its margin.

On the global routes the worst endpoints after the repair are the exchange
(``u_stage.head_ready[41]`` at -71.6 ps, ``u_cq.tail`` and
``u_cq.after_slot`` at -64.9 to -67.1 ps) and the key bank's write mask
(``u_key_table.u_key_bank0.u_macro/wmask_in`` at -64.8 ps). The two-session
stage gave the same routes as the killed single-session one (1,075,959 um,
-118.1 ps before repair). The family count on the global routes
(setup_families.tcl with the global-route wires) against run 15's:

::

   failing 2785 worst -71.6 tns -65166.9 ps     (run 15: 5637, -281.2)
   family exchange     1113 worst -64.9         (run 15: 2604, -251.2)
   family allocate     1419 worst -64.8         (run 15: 2508, -244.6)
   family other         253 worst -71.6         (run 15:  525, -281.2)
   arrays    697    -60.5  allocate u_alloc.head_select > u_cmd_table.cmd_valid
   arrays    606    -56.4  allocate u_alloc.head_select > u_key_table.record_valid
   arrays    290    -56.2  exchange u_cq.r7_select > u_stage.link_next
   arrays    195    -64.9  exchange u_stage.head_ready > u_cq.after_slot
   arrays     15    -71.6  other u_stage.refill_addr > u_stage.head_ready

The exchange now fails in both directions at about the same slack (-64.9 ps
from g2 into g1, -59.7 ps from g1 into g2) with g2's mean about 55 ps after
g1's (499.3 against 434.1 ps on the tree database). The loop's two
directions thus sum to about -125 ps, and the offset only moves slack from
one to the other: equal means, as main's order of the balance gives, would
leave the direction from g1 into g2 near -115 ps on these routes. The
offset target of 20 ps and the loop's data path are in conflict here, and it
is the data path (the distance between ``u_stage``'s exchange registers and
``u_cq``'s slot logic) that has to shrink.

Not run
-------

Run 16's detailed route (12 threads, ``DRT_END_ITERATION=8``) was started
to read its first iteration and then stopped: iteration 0 ended with 55,900
violations in 36 min 37 s at a peak of 26.5 GB, against run 13's 50,343 and
run 12's 50,605, with 2,651 of them end-of-line and 15,532 end-of-line
keep-outs on M2. Run 16 was not routed in detail, so nothing here is
extracted. The tree stage
with the balance after the macro hook (main's order) has not been run. The
global route trials ran at four threads and the stage at eight, so their
routes differ a little (1,075,175 against 1,075,959 um on different trees).
