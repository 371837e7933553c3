Run 15 trial: doorbell select, register file view and synchronizer buffer
==========================================================================

Run 15 builds main's RTL, with the allocate queue head in flops
(alloc_head.rst) and the doorbell's queue select registered from the port
(cq_doorbell.rst), from its own synthesis. Its flow adds the register file
view with 48 nm pins (macro_pins.rst), the core reset synchronizer's own
clock buffer of run 14 (f584b1b) and the ECO with a full reroute
(eco_run13.rst). It was built on branch run15 (2af3071) through the tree
stage and judged there, then taken through its global route once memory
allowed (two earlier starts of that stage were stopped to keep the cores and
memory for run 13's ECO and its sign-off runs).

Results
-------

SS, estimated wires, from each stage's own reports. The family counts come
from scripts/setup_families.tcl on the tree database, one SS session.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
   * - cells and area at synthesis
     - 78,837
     - 78,572, 14,852.6 um2
   * - utilization at global placement
     - 54.47%
     - 54.39% (16,222 of 29,826 um2)
   * - placement, worst setup (TNS)
     - -1,729.1 ps (-6,973.0 ns)
     - -1,186.1 ps (-4,030.2 ns)
   * - placement repair, worst setup (TNS)
     - -44.9 ps (-4.73 ns)
     - -31.0 ps (-6.91 ns)
   * - tree before its repair: setup (TNS), hold at SS and FF
     - -143.9 ps (-183.6 ns), -145.8 ps, -99.3 ps
     - -182.0 ps (-246.5 ns), -138.1 ps, -94.6 ps
   * - after the tree's repair: setup (TNS)
     - -109.3 ps (-119.0 ns)
     - -98.3 ps (-110.5 ns)
   * - after the tree's repair: hold at SS and FF
     - +18.6 ps, +10.0 ps
     - +13.0 ps, +10.1 ps
   * - hold cells of the tree stage
     - 3,365, +2.4% area
     - 2,823, +2.4% area
   * - failing after the tree: exchange, allocate, other (all)
     - 925, 1,275, 1,419 (3,619)
     - 1,132, 1,839, 174 (3,145)
   * - of the other, from the core reset synchronizer
     - 459
     - 10 (worst -3.1 ps)
   * - cells, area after the tree
     - 93,390, 13,902.6 um2
     - 93,112, 13,900.6 um2
   * - tree stage time
     - 3,658 s
     - 2,923 s
   * - global routes before repair: setup (TNS)
     - -243.1 ps (-329.6 ns)
     - -417.3 ps (-1,048.0 ns)
   * - global route wire length, overflow
     - 1,070,735 um, 0
     - 1,083,603 um, 0
   * - slew and load repair on the global routes
     - 784 buffers on 400 nets
     - 1,075 buffers on 520 nets
   * - after 30 setup iterations, worst endpoint at the start
     - -152.2 ps (-217.2 ns)
     - -281.2 ps (-615.9 ns), ``u_cmd_table.cmd_valid[893]_reg``
   * - hold on the global routes at SS and FF
     - -26.0 ps, -53.6 ps
     - -71.3 ps, -77.1 ps

Reading
-------

The "other" family falls from 1,419 endpoints to 174. The doorbell's paths
into ``u_cq.full_if_held`` and ``full_if_advanced`` no longer appear, and the
synchronizer's buffer leaves 10 of the 459 paths from the core reset, all
above -3.1 ps. What fails now is the exchange between ``u_stage.head_ready``
and ``u_cq``'s slot registers (``after_slot`` 352, ``next_slot`` 317,
``tail`` 243, worst -98.3 ps) and the allocate unit:

::

   arrays    836    -86.7  allocate u_alloc.head_select > u_cmd_table.cmd_valid
   arrays    726    -76.4  allocate u_alloc.head_select > u_key_table.record_valid

The queue head moved the start of these paths from the FIFO's pointers to
``head_select``, the kept copy of the head's valid flag, but the path is
still the 2:1 select of A1 followed by the 1,024-way set decodes of the
command and key tables, and it fails on more endpoints than the FIFO did on
run 13 (1,839 against 1,275). The decode, not the select's start, sets this
family. Decoding both candidates (the port register and the queue head) and
selecting between the two one-hot vectors after the decode would take the
select and its fanout out of the path, at the cost of a second decode.

Run 15 gains 11.0 ps of worst slack and 8.5 ns of TNS over run 13 at the
tree stage. Runs 12 and 13, on the same RTL with different tree and wire
settings, differed by 24.3 ps after the tree (-85.0 and -109.3 ps), so a
gain of this size is not established by the tree stage alone.

On the global routes run 15 is far worse than run 13 (-281.2 against
-152.2 ps, TNS -615.9 against -217.2 ns) with the same wire length, no
overflow and a few hundred more slew repairs, and the worst endpoint at the
start of the setup repair is in the allocate family. The family count on the global routes (setup_families.tcl with the
global-route wires) spreads the loss over every family:

::

   failing 5637 worst -281.2 tns -615824.7 ps
   family exchange     2604 worst -251.2
   family allocate     2508 worst -244.6
   family other         525 worst -281.2
   arrays     47   -281.2  other u_cq.db_select > u_cq.full_if_advanced
   arrays   1024   -244.6  allocate u_alloc.head_select > u_cmd_table.cmd_valid
   arrays    497   -251.2  exchange u_stage.head_ready > u_cq.after_slot

The worst path now starts at the new doorbell select flops, which take their
input from the port, so placement may pull them toward the doorbell's pins
and away from the slot selects that they drive. That was not checked, nor
why every family loses about 100 to 150 ps between the tree stage and the
global routes, against 43 ps on run 13. Run 15 was not routed.

Not run
-------

The detailed route, ECO and sign-off of run 15 were not run.
The register file view was not seen on a routed full layout. The clock
report of the tree database was not run.
