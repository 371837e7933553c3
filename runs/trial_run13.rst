Run 13 trial: fitted wire values, outlying clock sinks and the allocate empty flag
==================================================================================

Run 13 is a run from the floorplan on branch commit 1076446, judged against run
12 at placement, timing repair, the clock tree and global route. Synthesis
was taken from run 12, whose stamp matched, and each stage was built by make
with the committed scripts, one at a time (later commits change comments
in flow/cts.tcl and flow/place.tcl only). Three causes were taken from run
12's reports first and changed in the flow. A fourth, the allocate FIFO's
empty flag, lies in the RTL, and its change is proposed below, not made.

Fitted wire values
------------------

flow/rc.tcl now carries the M2 to M7 values fitted to run 11's extraction
(RC correlation on run 11, section Corrected layer values). Placement, repair
and the tree estimate signal wires with ``estimate_parasitics -placement``,
which takes the ``set_wire_rc -signal`` figures and no layer value, so the
fit reaches only the clock wires there (``set_wire_rc -clock -layer M5``, M5
capacitance 0.1716 to 0.1751 fF/um) and every wire at global route. Run 13's
placement repeats run 12's to the picosecond (-1,729.1 ps, TNS within 5 ps),
and the first stage that shows the fit is global route.

Outlying registers of g0
------------------------

Run 12's tree stage logged one long wire::

   [INFO RSZ-0047] Found 1 long wires.
   [INFO RSZ-0048] Inserted 2 buffers in 1 nets.

The net was ``clknet_4_9__leaf_clk_g0_regs``, a level-4 branch of g0's register
tree driven from (116.2, 48.3) um in the south arm. Its leaf buffers lay at
x = 7.5 to 118 um and y = 49 to 154 um: the freed-key queue pointers at the
west edge (7.9, 95.4), the response in-flight count and ``rsp_ready`` (7.5, 63.9),
``cq_in_keyed`` (31.1, 67.4), the key accept count in the west arm (63.3,
153.8) and the key sequence registers near the inner corner. The resizer's
wire length limit in the same session is 172.6 um at SS
(``rsz::find_max_wire_length``, from the ``set_wire_rc -signal`` figures), and
the branch ran past it, so ``-repair_clock_nets`` put ``wire35600`` and
``max_length35599`` (BUFx24_ASAP7_75t_L) on it. Of the 2,100 registers on
g0's register tree, 42 lie west of x = 125 um, most of them beside the
west-edge link pins that they serve, and the other 2,058 in the south arm
east of it. The g0 root mux itself sits at (3.2, 80.5) um on the west edge,
but the tree builder centres the group's tree on its sinks and hangs the
outliers on whichever branch takes them. Run 11 had the same registers in
the same places (its branch ``clknet_4_9`` spanned x = 7.9 to 153 um with
four leaves and stayed under the limit), and its g0 already had 107.4 ps of
skew.

The tree stage now takes every register that has fewer than 48 registers of
its group within 30 um off the root net before the tree, and gives each
cluster of them (linked within 30 um, at most 24) a BUFx12f at its centre.
The tree builder treats each such buffer as it treats a gated branch: it
builds a tree for it and balances it in the group (``Clock net
"clksplit_0_net" has 10 sinks``). The rule found 38 registers in g0 (five
clusters), none in g1, 41 in g2 (three clusters, the staging buffer's free count, list and
flush counters in the south-west corner) and 43 in g3 (two clusters of
``u_regs`` and ``u_retire`` registers at the west edge). A cluster of one
register is not built by the tree builder (CTS-0041) and its buffer drives
the register alone.

The rule was first tried on run 12's repaired placement, with run 12's wire
values and the tree stage without its repair, against run 12's tree database
(clock report, func, SS):

.. list-table::
   :header-rows: 1

   * - g0 at SS, func
     - run 12 tree
     - trial tree
   * - mean / latest / skew (ps)
     - 422.9 / 583.2 / 201.2
     - 404.9 / 443.7 / 90.6
   * - worst clock slew (ps)
     - 147.4
     - 24.0 (124.9 at the reset synchronizer on the root net)
   * - largest offset between groups, func SS
     - 68.1 (g1 less g2)
     - 27.1 (g1 less g2)
   * - long-wire buffers
     - 2
     - 0
   * - setup before repair, SS (TNS)
     - -149.1 ps (-134.8 ns)
     - -133.1 ps (-137.5 ns)
   * - hold before repair, SS and FF
     - -179.9, -139.6 ps
     - -146.0, -98.7 ps

The trial's clock report still misses ten targets, each by less.
g2 moved from the late group to the early one (mean 475.0 to 379.2 ps), since
the balancer put 1.1 ps of delay ahead of its mux against 84.4 ps on run 12,
so the exchange between ``u_cq`` (g1) and ``u_stage`` (g2) now loses in the
other direction (411 of the 1,000 worst paths g1 to g2 at -110.3 ps before
repair, none g2 to g1).

The g0 root mux
---------------

The clock report read g0's root mux as AO22x2_ASAP7_75t_SL. The tree did not
make it so: the mux is AO22x2_ASAP7_75t_R in run 12's place.odb and
AO22x2_ASAP7_75t_SL in its repair.odb, so the placement repair, which may
spend SLVT, swapped it. No constrained path passes through any of the mux's
pins on place.odb (``report_checks -through`` at its A1, A2, B1, B2 and Y,
setup and hold), so the move that chose it was not traced. Placement now marks
the five root muxes dont_touch, the flag stays in the database through the
repair stage, and the tree stage clears it when it places the muxes. On run
13 the g0 mux is AO22x2_ASAP7_75t_R in repair.odb and cts.odb.

The tree stage's own list of cells (``repair_cells``, SLVT dont_use) does not
keep SLVT out either. Run 12's repair.odb holds 2,201 SLVT cells and its
cts.odb 2,794, of which 603 were not SLVT before the tree, and grt.odb 561
more. The tree stage's repair log gives about as many threshold swaps::

   [INFO RSZ-0051] Resized 649 instances: 28 up, 0 up match, 0 down, 621 VT

Run 11 shows the same (1,916 to 2,568, 665 new). The SLVT share stays far
under its limit, but the comment in flow/stage.tcl that repair after the tree
keeps to LVT and RVT does not hold for threshold swaps.

The allocate empty flag
-----------------------

The family runs from ``u_alloc.fifo_empty_reg`` (group 3) into the command
and key valid bits (group 0). Its worst path on run 12's repair database,
ideal clocks, SS:

.. list-table::
   :header-rows: 1

   * - stage
     - cells (loads, net span)
     - at (um)
     - arrival (ps)
   * - empty flag
     - SDFHx1 QN
     - (156.2, 96.7)
     - 59.4
   * - select tree, true side
     - three BUFx2 (14, 8 and 16 loads, 27 to 39 um)
     - (158.7, 97.5)
     - 212.1
   * - select tree, inverted side
     - INVx1, then BUFx3, BUFx3, BUFx3, BUFx2 (9, 13, 16, 16 loads; the first net 115.8 um)
     - (159.7, 97.2) to (105.6, 92.1)
     - 476.5
   * - queue head select (a1)
     - AO32x1, OA211x2
     - (102.1, 87.2), (127.8, 95.6)
     - 596.7
   * - key index decode
     - AND4, NAND2, AND3x4 (15 loads, 109 um), AND2x6 (10 loads, 173 um), NAND2
     - (150.0, 95.8) to (181.9, 88.6)
     - 810.7
   * - set fanout
     - three BUFx2 (9, 10, 16 loads, 95 um)
     - (183.8, 88.8)
     - 1,082.2
   * - valid bit
     - OAI22x1, AND2x2, ``u_key_table.record_valid[162]_reg/D``
     - (181.7, 99.6)
     - 1,147.8 (slack -1.8)

The flag's flop sits with the FIFO pointers 54 um east of the queue head
select that it drives (the select cell of this path is at (102.1, 87.2) um,
beside the port register, whose bits lie at x = 95 to 162 um, median
102 um), so the select crosses that distance through eight cells, and the selected key or command index then
comes back east through the 1,024-way decode to the valid bits in the
south-east (median (192.5, 67.8) um for the key records, (177.9, 34.3) um
for the commands). At ideal clocks the path already fills the period. After
the tree it pays the offset between two group trees: on run 12's cts.odb the
flag launches at 418.2 ps on a g3 leaf and ``record_valid[162]`` captures at
359.7 ps on a g0 leaf, and the path misses by 67.7 ps.

Run 11 placed the same cells within 2 um of these places and also failed the
family at repair (334 endpoints, -24.1 ps, the select and decode cells on LVT
and RVT). Its tree stage then swapped the path to SLVT (``_085419_`` AO32x1_ASAP7_75t_L to _SL,
the decode likewise), its data took 1,082.0 ps after the tree against
1,169.5 ps at repair, and the family passed (+30.9 ps). Run 12's placement
repair had spent SLVT on most of the path already (-1.8 ps, 7 endpoints), so
the tree stage had little left to swap, and the 58.5 ps between the leaves
failed 818 endpoints (416 key records, 392 command valid bits, 10 others),
1,335 on the global routes. The floorplan and placement scripts place no
single cell, and the post-tree repair works on the worst endpoint only
(``-repair_tns 0``, ``Repairing 1 out of 3299``), so the flow has no step that
reaches this family.

The cause lies in the RTL, so the change is proposed and not made. The
queue head select (``a1 = fifo_empty ? a0 : fifo[fifo_rd_ptr[1:0]]`` in
rce_alloc) is driven by two flops that placement puts with the pointer
logic, away from the select, and the 1,024-way set decodes start from its
output. On run 13's global routes the same select fails from the read
pointer (below). The proposal is to hold the queue head in a register of
its own, loaded with the port register or the next entry as the queue
moves, with its own copy of the empty flag, so that a1 is a 2:1 select
between flops that placement can put beside the port register, and the
set decodes start one select after a flop. Synthesis merges equal flops, so
the copy of the flag needs a keep attribute. On run 12's repair database
the path reached the select at 476.5 ps and the select's output at
543.2 ps. A path from flops beside the select was not timed. The change
needs the lockstep run, the testbench and the mutants.

Results
-------

Figures at SS unless a corner is named, estimated wires, from each stage's
own reports and the clock report of the tree database (``make -j2
clock-report CLOCK_THREADS=2``). The family counts come from
scripts/setup_families.tcl, one SS session a database, with run 12's
databases timed with run 12's flow/rc.tcl. Its worst slack matches the
stage's own except on run 13's tree database (-117.5 ps against -109.3 ps
with both corners loaded). That difference was not traced. The port budgets
count from a reference register that depends on the corners loaded, as
flow/stage.tcl notes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - placement, worst setup (TNS)
     - -1,729.1 ps (-6,973.0 ns)
     - -1,729.1 ps (-6,973.0 ns)
   * - repair, worst setup (TNS)
     - -44.9 ps (-4.73 ns)
     - -44.9 ps (-4.73 ns)
   * - failing at repair: exchange, empty flag, other
     - 139, 7, 224
     - 139, 7, 224
   * - g0 root mux after repair
     - AO22x2_ASAP7_75t_SL
     - AO22x2_ASAP7_75t_R
   * - tree before its repair: setup (TNS), hold at SS and FF
     - -149.1 ps (-134.8 ns), -179.9 ps, -139.6 ps
     - -143.9 ps (-183.6 ns), -145.8 ps, -99.3 ps
   * - after the tree's repair: setup (TNS)
     - -85.0 ps (-78.4 ns)
     - -109.3 ps (-119.0 ns)
   * - after the tree's repair: hold at SS and FF
     - +12.2 ps, -17.6 ps
     - +18.6 ps, +10.0 ps
   * - failing after the tree: exchange, empty flag, other (all)
     - 1,180, 818, 729 (2,727)
     - 925, 1,275, 1,419 (3,619)
   * - of the other, from the core reset synchronizer
     - 140
     - 459
   * - cells, area after the tree
     - 93,249, 13,882.9 um2
     - 93,390, 13,902.6 um2
   * - SLVT cells added by the tree stage
     - 603
     - 815
   * - tree stage time
     - 2,654 s
     - 3,658 s
   * - clock report misses
     - 10
     - 10

The clock report's misses, worst figure and number of group, mode and
corner entries over the limit:

.. list-table::
   :header-rows: 1

   * - target
     - run 12
     - run 13
   * - latest register, SS (max 450 ps)
     - 583.2 ps, g0 func, 6 of 12
     - 487.3 ps, g0 func, 4 of 12
   * - latest register, FF (max 255 ps)
     - 382.4 ps, g0 func, 7 of 12
     - 283.2 ps, g0 func, 6 of 12
   * - skew, SS (max 60 ps)
     - 201.2 ps, g0 shift, 6 of 12
     - 95.7 ps, g0 shift, 6 of 12
   * - skew, FF (max 35 ps)
     - 155.9 ps, g0 shift, 9 of 12
     - 57.6 ps, g0 shift, 9 of 12
   * - clock slew, SS (max 85 ps)
     - 147.4 ps, g0 shift, 12 of 24
     - 172.2 ps, g0.root shift, 6 of 24
   * - clock slew, FF (max 45 ps)
     - 148.0 ps, g0 shift, 6 of 24
     - 78.5 ps, g0.root shift, 3 of 24
   * - offset between groups, func SS (max 20 ps)
     - 68.1 ps, g1-g2, 4 of 6
     - 32.0 ps, g1-g2, 2 of 6
   * - offset between groups, func FF (max 12 ps)
     - 40.2 ps, g1-g2, 5 of 6
     - 15.0 ps, g1-g2, 1 of 6
   * - g3 against the ring, test, SS (max 20 ps)
     - 168.0 ps
     - 166.5 ps
   * - g3 against the ring, test, FF (max 12 ps)
     - 96.4 ps
     - 97.2 ps

Global route (``make grt``, 30 setup iterations) had no overflow, and its
figures are timed with the fitted layer values, which run 11's correlation
puts about 45 ps nearer the extraction than run 12's estimate. They are not
the same measure as run 12's: run 13's grt.odb was not timed with run 12's
layer values (that session was stopped, see below).

.. list-table::
   :header-rows: 1

   * - global route
     - run 12
     - run 13
   * - before repair: setup (TNS), hold at SS and FF
     - -157.0 ps (-223.7 ns), -54.0 ps, -55.2 ps
     - -243.1 ps (-329.6 ns), +2.2 ps, -53.9 ps
   * - after repair: setup (TNS)
     - -137.2 ps (-155.3 ns)
     - -152.2 ps (-217.2 ns)
   * - after repair: hold at SS and FF (not repaired)
     - -54.0 ps, -55.2 ps
     - -26.0 ps, -53.6 ps
   * - layer use M2, M3, M4, M5, M6, M7
     - 51.1, 53.7, 30.3, 24.8, 22.7, 3.2%
     - 51.0, 53.3, 29.8, 24.8, 23.8, 2.8%
   * - failing: exchange, empty flag, other (all)
     - 1,461, 1,335, 997 (3,793)
     - 1,246, 51, 3,087 (4,384)
   * - allocate read pointer into the valid bits
     - 21
     - 1,599
   * - cells, area
     - 93,927, 13,957.0 um2
     - 94,177, 13,990.6 um2

On run 13's global routes the allocate family starts mostly at the FIFO's
read pointer instead of the empty flag (``u_alloc.fifo_rd_ptr`` into
``u_cmd_table.cmd_valid``, 845 endpoints at -113.6 ps, and into
``u_key_table.record_valid``, 754 at -124.8 ps), through the same queue head
select (``fifo[fifo_rd_ptr]``) and decode. The family script counts these
under the rest, so the row above takes them from its register-array lines
(arrays of ten endpoints or more).

The clock figures are better except the slew at the reset synchronizer and
g3 against the ring at FF, and hold after the tree now closes at both
corners, but setup after the tree is worse by 24.3 ps and 40.6 ns of TNS. No long wire was found (no RSZ-0047), g0's latest register
came from 583.2 to 487.3 ps and its skew from 201.2 to 95.7 ps. Three
things moved the other way:

* The latency balancer set the groups apart differently. It put 69.1, 115.5,
  51.8 and 84.5 ps of delay ahead of the g0 to g3 muxes (run 12: 64.2, 57.5,
  84.4 and 70.5 ps), so g1 became the late group, 32.0 ps after g2, and the
  exchange now fails from ``u_cq`` into ``u_stage`` (276 of the 1,000 worst
  paths g1 to g2, -109.3 ps into ``u_stage.stage_free_count[7]_reg``,
  ``u_cq.full_if_advanced`` into ``u_stage.second`` and ``second_seq``).
  As in the group balance trial on run 10's tree, the groups are closer
  and the slack has moved to the loop's other direction.
* The core reset synchronizer hangs on the g0 root net, so it is clocked by
  the mux itself. With the RVT mux it is clocked at 140.8 ps with 172.2 ps
  of slew against 120.2 ps and 129.3 ps through run 12's SLVT mux, and the
  reset paths grew from 140 to 459 failing endpoints (-101.3 ps into
  ``u_stage.link_next``). Restoring the RVT master cost these paths
  20.6 ps at launch and 43 ps more slew at the synchronizer's clock pins.
* g3 now arrives 11.0 ps after g0 (6.8 ps on run 12), and the empty-flag
  family grew from 818 to 1,275 endpoints (-80.3 ps), as the RTL cause above
  predicts for any tree that clocks g0 early against g3.

Not checked
-----------

Each change was built once and together with the others, so the share of
each in the setup loss is read from the reports, not measured. A tree stage
on run 12's repaired placement (SLVT mux) with the committed scripts was
started after global route to separate the mux change, and a session timing
run 13's global routes with run 12's layer values beside it. Both were
stopped after 10 and 5 minutes, when another job's memory left the machine
0.2 GB free, and gave no figure. The rule's two figures (48 registers
within 30 um) were set from g0 in one trial and not varied, and its clusters in g2 and g3 were not judged
apart from g0's. The move that gave run 12's g0 mux an SLVT master was not
found. The fitted layer values were judged against the global-route
estimate only, since no detailed route or extraction was run (none was
started), and hold was checked in the flow's constraints only, not in the
sign-off modes. The family counts come from one-corner sessions. The
proposed RTL change was neither made nor simulated. Run 12's placement
report gives test_clk1 +203.2 ps, while a separate session on run 12's
place.odb gives -161.7 ps, as run 13's report does. The difference was not
traced.
