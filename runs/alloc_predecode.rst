Valid-bit set decodes selected on predecoded lines
==================================================

On run 16's global routes after their repair the allocate family is the
largest setup family, 1,419 failing endpoints at SS, all from
``u_alloc.head_select`` (record Run 15's global-route loss, and run 16, section Run 16): 697
into ``u_cmd_table.cmd_valid`` (worst -60.5 ps) and 606 into
``u_key_table.record_valid`` (-56.4 ps). The path runs through
``head_select``'s buffer tree (about 194 ps in synthesis), the A1 select,
the 9-bit key word compare of the hold, the write enable, the predecode and
the 1,024-way final decode into each valid bit.

Branch alloc16 (commits 3baf8df to e869016, its record Valid-bit set decodes
after the allocate select) took the select out of that path. The allocate
unit forms the queue-pair check and the hold for the queue head and for A0
apart, and each table decodes both candidates into a full 1,024-bit vector
and selects after the decode with its own kept copy of ``head_valid``. It
gained 131.1 and 202.8 ps in synthesis timing, but added 1,623 cells and
189.4 um2, and the floorplan check then read 55.02% utilization over the
fixed L, over the 54% target within 1 point, so main did not take it.

Change
------

``rce_alloc`` is alloc16's: both candidates' enables and indices go to each
table (``wr_head_valid``, ``wr_head_index``, ``wr_port_valid``,
``wr_port_index`` and the ``kwr_`` four), and ``wr_select`` and
``kwr_select`` are kept copies of ``head_valid`` beside ``head_select``.
Each table now predecodes each candidate's index into 16 upper lines from
bits 9:6 with the enable folded in, 8 middle lines from bits 5:3 and 8
lower lines from bits 2:0, and selects between the candidates on these 32
lines. The selected middle and lower lines form 64 offset lines, and the set
of valid bit i is the AND of upper line i / 64 and offset line i mod 64.
The A1 select and the selected write still feed the macros, the forwarding
compares, ``last_wr`` and ``inc_queue``, as on alloc16.

A first form ANDed the three selected lines for each bit (commit c2f3fca).
Its synthesis gave 79,985 cells and 14,921.8 um2, and the offset lines of
commit 95ac3e2 brought that to 79,561 cells and 14,873.0 um2. The first
form's timing is in the table below.

Mapped path
-----------

In the netlist of ``make synth`` on commit 95ac3e2 the four flags survive
(``u_alloc.head_valid_reg``, ``head_select_reg``, ``wr_select_reg``,
``kwr_select_reg``, 15,121 flops against 15,119 on main). ``head_select``
reaches neither valid-bit family. ``wr_select`` drives 20 gate inputs and an
inverter with 10 loads, ``kwr_select`` 20 and an inverter with 8, so abc
kept the select on the predecoded lines and merged it into their gates. The
worst allocate path into ``cmd_valid`` starts at a key index bit of A0::

   50.8 ^ u_alloc.a0[63]_reg/QN (DFFHQNx1_ASAP7_75t_L)
  307.2 v _083208_/Y (OR4x1_ASAP7_75t_R)      key word compare
  359.7 v _110688_/Y (AND3x4_ASAP7_75t_R)     hold and port enable
  383.2 ^ _110765_/Y (NAND2x1_ASAP7_75t_R)    with wr_select
  473.6 ^ _116506_/Y (OA21x2_ASAP7_75t_R)     upper line, both candidates
  554.4 ^ gain664/Y (BUFx6f_ASAP7_75t_R)      two-level tree to 64 bits
  591.7 ^ _119279_/Y (OA21x2_ASAP7_75t_R)     set with the offset line
  605.5 v _119280_/Y (NOR2x1_ASAP7_75t_R)     reset
        v u_cmd_table.cmd_valid[660]_reg/D    slack +555.8 ps

The path into ``record_valid`` has the same form, with the key flag's AND
after the enable (+516.8 ps). The compare still sits ahead of each
candidate's enable, so the select now comes after the compare and before the
tree, where on alloc16 it sat in the gates that feed the final decode. Each
valid bit has three gates of its own, the set's OA21, the clear's AO21 and
the reset's NOR2,
where main's command table has two (OAI22, AO21) and its key table three
(AOI21, OA21, AND3). Over the whole fan-in cone of the 2,048 valid bits the
netlist holds 7,269 cells and 667.2 um2, against 6,366 cells and 660.2 um2
on main and 7,846 cells and 839.8 um2 on alloc16, so the change's own cost
is about 7 um2 and 900 cells. The rest of the 20.3 um2 comes from abc
mapping other logic differently.

Synthesis timing
----------------

``make synth`` and ``make synth-timing`` (SS, func, buffer trees, no wires,
ideal clocks). The paths from each group of start registers were listed
with ``find_timing_paths -from -to`` in a session that ran the same script
first, on main's netlist as well as on the new ones. The alloc16 column is
that branch's record, which did not list the select copies or ``u_rsp_in``.
Yosys merged ``u_rsp_in.in_flight[2]`` with ``u_cmd_table.r2_valid``, so
the response's clear can start at either.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - 4ff0739 (main)
     - 3baf8df (alloc16)
     - c2f3fca (three lines)
     - 95ac3e2
   * - worst into ``cmd_valid``
     - +381.5 (``head_select``)
     - +512.6 (``hit_key_index``)
     - +446.6 (``a0``)
     - +450.1 (response clear)
   * - worst into ``record_valid``
     - +292.6 (``head_select``)
     - +495.4 (``queue[0]``)
     - +405.7 (``a0``)
     - +455.5 (key clear)
   * - ``head_select`` into ``cmd_valid``, ``record_valid``
     - +381.5, +292.6
     - no path
     - no path
     - no path
   * - ``wr_select``, ``kwr_select`` into their table
     - ``-``
     - not listed
     - +715.0, +673.5
     - +719.9, +744.3
   * - ``queue[0]`` into ``cmd_valid``, ``record_valid``
     - +478.4, +389.5
     - +519.3, +495.4
     - +556.4, +528.6
     - +573.5, +522.0
   * - A0 into ``cmd_valid``, ``record_valid``
     - +468.3, +379.4
     - +517.1, +540.9
     - +446.6, +405.7
     - +555.8, +516.8
   * - key read word into ``cmd_valid``, ``record_valid``
     - +521.7, +432.8
     - +512.6, +496.8
     - +474.1, +433.2
     - +563.7, +514.7
   * - response clear into ``cmd_valid`` (``r2_*``, ``in_flight[2]``)
     - +582.3, +654.3
     - +569.1, not listed
     - +531.5, +657.2
     - +465.4, +450.1
   * - key clear into ``record_valid`` (``r5_*``)
     - +559.0
     - +542.4
     - +532.0
     - +455.5
   * - worst into ``u_alloc``
     - +315.9
     - +399.2
     - +364.5
     - +377.5
   * - design worst
     - +123.7 (``u_cq.after_slot``)
     - +125.5 (``u_cq.full_if_advanced``)
     - +49.2 (``u_cq.enable`` into ``u_stage.refill_addr``)
     - +136.0 (``u_cq.after_slot``)
   * - cells, flops
     - 78,572, 15,119
     - 80,195, 15,121
     - 79,985, 15,121
     - 79,561, 15,121
   * - area with macros (um2)
     - 14,852.6
     - 15,042.0
     - 14,921.8
     - 14,873.0
   * - synthesis time, peak memory
     - 378 s, 5.8 GB
     - 495 s, 5.9 GB
     - 506 s, 5.8 GB
     - 465 s, 5.8 GB

The worst allocate path gains 174.3 ps into ``cmd_valid`` (+555.8 ps from
A0) and 222.1 ps into ``record_valid`` (+514.7 ps from the key read word),
but the worst path into each family is now the response's own clear, which
lost 104 to 204 ps. The clear RTL is unchanged. abc mapped the generation
and queue-pair compare of ``r2_clear`` 12 gates deep from ``in_flight[2]``
(an OA211, two AND5, an OR4 and an OR5 among them) where main's netlist has
7, and the key compare from ``r5_capsule[151]`` 12 deep where main has 9.
abc maps for a 1,000 ps target without the buffer trees, so paths under it
may be deepened to save area, and the first form shows how far that moves
from one netlist to the next. There the clear kept main's depth, the allocate path lost 109 ps against
95ac3e2 and the design worst fell to +49.2 ps. The change gains 68.6 ps into
``cmd_valid`` and 162.9 ps into ``record_valid``, against alloc16's 131.1
and 202.8 ps. Synthesis ran on a machine with a load average of 13 to 17,
so its times do not compare.

Lockstep
--------

``make table-lockstep`` on commit 95ac3e2 passed its four seeds of
1,000,000 cycles. Their figures equal those of alloc16's record, because the
stimulus does not depend on the units under test and both groups behave
alike:

.. list-table::
   :header-rows: 1

   * - seed
     - resets
     - head writes
     - A0 writes
     - key writes
     - A1 holds
     - four waiting
     - set and clear on one edge
     - entry forwards
     - record forwards
     - keys freed
   * - 1
     - 1,031
     - 199,514
     - 334,723
     - 346,451
     - 64,556
     - 10,391
     - 23,965
     - 74,621
     - 29,979
     - 32,479
   * - 2
     - 958
     - 185,569
     - 351,230
     - 334,469
     - 61,144
     - 9,911
     - 20,356
     - 70,993
     - 28,143
     - 27,126
   * - 3
     - 1,030
     - 199,826
     - 321,383
     - 350,343
     - 63,018
     - 10,251
     - 21,663
     - 74,268
     - 28,888
     - 29,708
   * - 4
     - 1,025
     - 192,027
     - 331,983
     - 349,931
     - 59,936
     - 9,675
     - 23,873
     - 75,717
     - 28,322
     - 31,328

The four seeds took 213 s at two build threads. ``make table-lockstep-bad``
failed on every one of its nine cases on seed 1 (227 s). The two allocate
cases are alloc16's, and the table cases are written for the predecoded
lines: each table's head enable dropped from its upper lines, the command
head's middle lines taken from the port index, the command final decode on
the wrong offset line, the key upper lines merged without the select, the
key lower lines never taking the head's, and the key offset lines with
middle and lower exchanged::

   LOCKSTEP FAIL 1000 mismatching cycles in 5395
   tests/cases/table_alloc_key_select_stale.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 126713
   tests/cases/table_alloc_port_hold.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 1006
   tests/cases/table_cmd_final_decode.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 1023
   tests/cases/table_cmd_head_enable.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 1012
   tests/cases/table_cmd_head_index.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 1191
   tests/cases/table_key_head_enable.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 1031
   tests/cases/table_key_lower_select.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 1007
   tests/cases/table_key_offset_swapped.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 4463
   tests/cases/table_key_set_merged.sed fails as it must

The allocate unit's own lockstep against 24775b3 (``make alloc-lockstep``)
leaves the candidate outputs open and passed its four seeds (474,398,
452,304, 462,636 and 462,207 writes), and ``make alloc-lockstep-bad`` failed
on both of its cases.

Bench, mutants and coverage
---------------------------

``make bench`` passed all twelve runs on commit 95ac3e2 (flood 1,000
responses and 1,000 completions per 1,000 cycles, latency 11 cycles, 17.82 s
in all). ``signoff run --only lock,design,bench,mutants,coverage`` at ``-j
2`` on the same commit gave SIGNOFF PARTIAL with all five groups passing, in
23 min 48 s, and one new survivor::

   survivor 29 (all): rtl/rce_cmd_table.sv:270: u_cmd_table.set_offset[46] inverted in
   'set_upper[i / 64] && set_offset[i % 64]', in the logic of u_cmd_table.cmd_set

The mutant sits in the set of ``cmd_valid[430]`` (upper line 6 in
``mutated.v``), which is then set by every allocate of the other 63 indices
of its upper line and never by its own. The ``stale`` sweep that misses and
then matches every index allocates the indices in order, so its neighbours
had always set bit 430 before its own command arrived, and no stale
response followed. The sweep is now followed by one that answers every
command again after allocates on the indices one offset bit and one upper
bit away (``index ^ 1``, ``index ^ 64``), each sent after the match, and
the key pairs of the same case get keyed allocates on records ``k ^ 1`` and
``k ^ 64`` between their two responses (``model/gen_cases.py``, regenerated
with ``make bench-cases``, which changes only ``tests/cases/stale``). The
case grows from 4,336 responses in 33,580 cycles to 11,504 in 89,520. With a
fault written into the RTL by hand, the bench's ``stale`` run failed for
each of three, and the old case passed the first::

   cmd_set[430] = set_upper[6] && !set_offset[46]       (survivor 29)
   BENCH FAIL send retire 2418 is 0002e50d, expected 0002966f at 24218000 (cycle 20114, script op 100)
   record_set[700] = !set_upper[10] && set_offset[60]
   BENCH FAIL freed key 3125 is 73267903, expected 7111e43f at 84713000 (cycle 70359, script op 101)
   port_upper[15] = kwr_port_index[9:6] == 4'd15      (the port enable of alloc16's survivor)
   BENCH FAIL freed key 3905 is 437a962f, expected d288a602 at 98487000 (cycle 81799, script op 101)

``make bench`` passed all twelve runs on commit 0d90e01 (27.24 s in all,
``stale`` 5.94 s, on a machine with a load average near 16). A second quick
run there took 22 min 59 s and gave SIGNOFF PARTIAL with all five groups
passing, mutant 29 caught by ``stale``:

.. list-table::
   :header-rows: 1

   * - figure
     - main (6c34e1f)
     - 95ac3e2
     - 0d90e01
   * - mutants caught, all
     - 29 of 30 (96.7%)
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - lines
     - 100% (909)
     - 100% (952 of 952)
     - 100% (952 of 952)
   * - branches
     - 99.74% (385 of 386)
     - 99.75% (397 of 398)
     - 99.75% (397 of 398), ``rce_ring.sv`` line 121 as before

Survivor 91 is argued equivalent in the specification. Survivor 16, the
constant bit of the ``u_regs.nibble_full`` write, was proved equivalent in
an earlier run (record Doorbell queue select in flops), but in both runs here its proof did not finish within
signoff's limit on the loaded machine, so it counts as a survivor.

The bench still misses a head enable dropped from the command table's upper
lines (the ``table_cmd_head_enable`` edit written into the RTL by hand): all
twelve runs passed with it. The table lockstep fails on it, but no bench case
checks an index whose allocate waits at the queue head while held, dropped
or keyless, as alloc16's record found for its form.

Utilization
-----------

``make place-check`` on commit f2732ed (the RTL and netlist of 95ac3e2),
with no earlier layout database in the build folder (floorplan, scan, power
grid and placement at four threads, 22 min 6 s, placement 1,209 s at a peak
of 2.0 GB), met every floorplan and scan target::

   ok   utilization at global placement: 54.46% (target 54% within 1, 16243 of 29826 um2)
        utilization placed: 57.17% (repair buffers included)
   floorplan and scan targets met

.. list-table::
   :header-rows: 1

   * - figure
     - main (run 15)
     - alloc16
     - f2732ed
   * - utilization at global placement
     - 54.39% (16,222 um2)
     - 55.02%
     - 54.46% (16,243 um2)
   * - cells, area at synthesis
     - 78,572, 14,852.6 um2
     - 80,195, 15,042.0 um2
     - 79,561, 14,873.0 um2
   * - placement, worst setup (TNS)
     - -1,186.1 ps (-4,030.2 ns)
     - ``-``
     - -1,500.4 ps (-4,417.0 ns)

The placement's worst path is the exchange from ``u_cq.r7_select`` into
``u_stage.link_next``, before timing repair. A timing session on the placed
database (estimated wires, ideal clocks, the flow's SDC) listed the paths
into the valid bits. 566 endpoints of ``cmd_valid`` and 366 of
``record_valid`` fail, all but 24 from the core reset synchronizer (-171.3
and -105.0 ps), whose clock the tree stage brings early. The other 24 are
the response clear from ``u_rsp_in.in_flight[2]`` into ``cmd_valid``
(-12.7 ps). The allocate paths pass: A0 +134.2 and +105.9 ps, ``queue[0]``
+206.0 and +155.4 ps, the key read word +230.7 and +180.0 ps, ``wr_select``
+293.3 ps and ``kwr_select`` +281.7 ps. Main's placement was not timed in
the same way, so these have no figure before.

Not run
-------

No timing repair, tree or route was run on the new RTL, so the family's
endpoint count and slack on routes are not measured, and neither is whether
the deeper clear compares fail there. The synthesis figures have no wires and
no 5% derate. Signoff's gatesim, equivalence and rtl checks, the constraint
check, the scan and reset simulations and ``signoff run --early`` were not
run on the new netlist, and ``scripts/ci.sh`` was not run with the new
steps. No formal proof compares the predecoded sets with the decode of the A1
write. The lockstep run is random stimulus, compares the data outputs only
from their first load after the first reset, and gives both macro sets the
same contents instead of leaving them unknown. Of the hand-written faults, the three set
faults were run on ``stale`` alone and the dropped head enable on all twelve
runs. Synthesis, timing, the lockstep
runs and the quick sign-off runs shared the machine with a detailed route at
a load average of 13 to 17.
