Run 14 trial: allocate queue head in flops, reset synchronizer buffer
====================================================================

Run 14 takes the allocate unit's queue head into flops (runs/alloc_head.rst):
entry 0 of the queue is always the head, and the A1 select is a 2:1 select
on a kept copy of the valid flag, so no pointer mux and no distant empty flag
sit in front of the 1,024-way set decodes. Its tree stage also clocks the two
stages of the core reset synchronizer through a BUFx4f beside them instead of
from the g0 root net, whose RVT mux gave them 172.2 ps of slew on run 13.
The trial was built on branch run14 (the tree stage change at f584b1b, the
RTL from the allocate branch) from its own synthesis through the tree stage,
with run 13's flow otherwise, and judged at the tree stage.

Results
-------

SS, estimated wires. The tree figures are from the stage's own log, since the
stage was stopped before it wrote its database.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - cells at synthesis
     - 78,837
     - 79,176
   * - utilization at global placement
     - 54.47%
     - 54.46%
   * - after placement repair (ideal clocks)
     - -44.9 ps (-4.7 ns)
     - -42.4 ps (-5.7 ns)
   * - after the tree, before repair
     - -143.9 ps (-183.6 ns)
     - -187.7 ps (-132.2 ns), worst at a clock gate's enable
   * - after 60 setup iterations
     - -108.8 ps (-103.1 ns), 3,004 endpoints
     - -95.3 ps (-75.4 ns), 2,487 endpoints
   * - hold repair after the tree
     - +12.0 ps, 3,365 cells, +2.4% area
     - stalled at -47.8 ps, 2,627 buffers, +1.7% area

With both changes together, the tree stage after repair has 27.7 ns less
setup TNS, 517 fewer failing endpoints and a worst slack 13.5 ps better. The
share of each change was not measured. The worst slack before repair
is worse, at a clock gate's enable (``_140141_/ENA``), which the repair
cleared in its first iterations. The families were not counted, since no
database was written.

Hold repair
-----------

The tree stage's hold repair found 4,979 endpoints and reached -50.9 ps at
``u_regs.core_in_reset_reg/SI`` after 1,600 iterations, then -47.8 ps at
``u_regs.u_req_sync.stage[0]_reg/SI``. From iteration 3,100 to 3,680 its
total stayed at -132.9 ps while it went on inserting buffers (2,627 in all),
and the stage was stopped there as stalled.

It was not stalled. The repair mends every endpoint below its 12 ps margin,
while the log's TNS column sums only the negative slacks, so the buffers of
those iterations went to endpoints between 0 and 12 ps and could not move
the total. Run 13's tree stage shows the same pattern on the frozen RTL:

::

       4340 |       0 |    3299 |            0 |    +2.4% | -56.896 | -342.396 | u_retire.queue_item[8][9]_reg/SI
       4350 |       0 |    3307 |            0 |    +2.4% | -56.896 | -342.396 | u_retire.queue_item[8][9]_reg/SI
       4360 |       0 |    3322 |            0 |    +2.4% | -22.794 |  -37.427 | u_retire.queue_item[4][11]_reg/SI
       4370 |       0 |    3332 |            0 |    +2.4% |  11.029 |    0.000 | u_retire.queue_item[14][1]_reg/D
      final |       0 |    3365 |            0 |    +2.4% |  12.008 |    0.000 | u_key_table.record_valid[130]_reg/SI

Its worst scan input stayed at -56.9 ps until the last few iterations, when
it was mended with the rest, after 4,400 iterations and 3,365 cells for
4,352 endpoints. Run 14's stage, with 4,979 endpoints, had reached 3,680
iterations and 2,627 cells when it was stopped, so it would have needed
about 5,000. The stage takes about an hour on a quiet machine (run 13:
3,658 s).

Not run
-------

The first attempt at the tree stage was ended after 60 minutes by the memory
watchdog of the trial, when run 13's ECO held 39 GB. The second was stopped
during its hold repair, read then as a stall. A third attempt, from the same
placement repair database, was stopped 41 minutes in to leave the cores to
run 13's ECO route, since run 15 takes the same changes. So there is no tree database, global route or family
count for run 14. The clock figures of the synchronizer buffer were not
measured. The RTL change was merged into main with its lockstep, and the
synchronizer buffer stays on branch run14.
