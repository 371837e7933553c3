Valid-bit set decodes after the allocate select
===============================================

After the allocate queue head moved into flops (alloc_head.rst), the
allocate family was still the second largest after the tree of run 15
(Run 15 trial record, section Reading), with 836 endpoints into
``u_cmd_table.cmd_valid`` and 726 into ``u_key_table.record_valid`` after
the tree and 1,024 of each on the global routes (-244.6 and -239.6 ps),
all from ``u_alloc.head_select``. The RTL set each valid bit from the
decode of the A1 write, ``wr_valid && wr_index == i``, and A1 was the
select ``head_select ? queue[0] : a0``.

Cause
-----

``make synth`` and ``make synth-timing`` on main's RTL (commit 4ff0739)
give the worst path into each family from ``head_select``, +381.5 ps into
``cmd_valid`` and +292.6 ps into ``record_valid``. The second runs through
the enable, not the index::

     1    49.1 v u_alloc.head_select_reg/QN (DFFHQNx1_ASAP7_75t_L)
    14   193.6 v gain21892/Y (BUFx6f_ASAP7_75t_R)       head_select tree, 4 levels
     2   238.9 v _083834_/Y (AO21x1_ASAP7_75t_R)        a1 key index select
     1   387.4 v _083843_/Y (OR5x1_ASAP7_75t_R)
     1   452.8 v _083844_/Y (OR4x1_ASAP7_75t_R)         key word compare
     3   488.7 ^ _083849_/Y (NOR2x1_ASAP7_75t_R)        hold
    15   585.9 v gain1510/Y (BUFx6f_ASAP7_75t_R)        write enable
     1   692.0 v _109757_/Y (AND3x1_ASAP7_75t_R)        predecode
    16   803.4 v gain338/Y (BUFx6f_ASAP7_75t_R)         tree to 1,024 decodes
     1   868.0 v _109762_/Y (OA21x2_ASAP7_75t_R)
         868.0 v u_key_table.record_valid[334]_reg/D

The column before the time is the fanout. The RTL compared entry 0 and A0
with the read key word ahead of the select, but abc rebuilt one compare
behind the selected key index, as alloc_head.rst found, so the path holds the select's tree of
four buffers (194 ps), the select, the 9-bit compare, the hold and the
write enable before the decode even starts. The path into ``cmd_valid`` has
the same form and shares it up to the write enable's buffer at 585.9 ps. The
paths into ``record_valid`` from the queue head and from A0 have 96.9 and
86.8 ps more slack, and from the key read word (the ``u_cmd_table.hit_*``
registers) 140.2 ps more.

Change
------

The allocate unit works out the queue-pair check and the hold for entry 0
and for A0 apart and gives each table both candidates, a write enable and
an index (``wr_head_valid``, ``wr_head_index``, ``wr_port_valid``,
``wr_port_index`` and the ``kwr_`` four). Each table decodes both into a
1,024-bit set vector and selects between the vectors after the decode, with
its own kept copy of ``head_valid`` (``wr_select``, ``kwr_select``). The A1
select and the selected write, index and entry remain for the macros, the
forwarding compares, ``last_wr`` and ``inc_queue``, so the R2 and R5
forwarding is untouched. In the netlist the four flags survive
(``u_alloc.head_valid_reg``, ``head_select_reg``, ``wr_select_reg``,
``kwr_select_reg``, 15,121 flops against 15,119). abc folds each table's
select into the gates that feed the final decode, so ``wr_select`` drives 6
gate inputs and ``kwr_select`` 8, four of each an AND3 that fans out to 256
gates of the final decode (AO32 and AO33 cells).

Lockstep
--------

``make table-lockstep`` (tb/rce_table_lockstep_tb.sv) runs the three units
of 4ff0739 beside the new ones at ``NUM_QP`` = 48 and compares, in every
cycle after the first reset, every output, both valid-bit vectors, both set
vectors against the decode of the frozen A1 write, and every macro port.
Each seed ran 1,000,000 cycles on commit 201cf2f and passed:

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

``make table-lockstep-bad`` fails on each of its six cases on seed 1 (commit
44a2c68), and stops a failing seed after 1,000 mismatching cycles::

   LOCKSTEP FAIL 1000 mismatching cycles in 5395
   tests/cases/table_alloc_key_select_stale.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 126713
   tests/cases/table_alloc_port_hold.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 1023
   tests/cases/table_cmd_head_enable.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 1012
   tests/cases/table_cmd_head_index.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 1191
   tests/cases/table_key_head_enable.sed fails as it must
   LOCKSTEP FAIL 1000 mismatching cycles in 1372
   tests/cases/table_key_set_merged.sed fails as it must

The unit's own lockstep against 24775b3 (``make alloc-lockstep``) still
applies, with the new candidate outputs left open, and passed its four
seeds on commit 201cf2f with the figures of alloc_head.rst. ``make
alloc-lockstep-bad`` failed on both of its cases with the RTL of 3baf8df.

Bench, mutants and coverage
---------------------------

``make bench`` passed all twelve runs on commit 3baf8df (flood 1,000
responses and 1,000 completions per 1,000 cycles, latency 11 cycles, 20.95 s
in all). ``signoff run --only lock,design,bench,mutants,coverage`` on commit
8ac0dfc gave SIGNOFF PARTIAL with all five groups passing, but with a new
survivor among the mutants::

   survivor 1 (all): rtl/rce_key_table.sv:201: u_alloc.kwr_port_valid stuck at 1
   in 'kwr_port_valid && kwr_port_index == 10'(i)', in the logic of u_key_table.port_set

The mutant sits in the term of one record (1022 in ``mutated.v``). With the
port's enable stuck there, that record is set in every cycle in which the
queue is empty and A0 holds an allocate on it, so a record freed by a
response while its allocate is still the last one in A0 stays valid. Only a
second command on the same record can then read it, which the interface
allows (the new entry replaces the old one). The ``stale`` case already
allocated two commands on every record and expected the second response to
fail, but the next pair's allocates were free to follow at once, so A0 had
moved on before the record was freed. Each pair now waits for the last
response of the pair before (``model/gen_cases.py``, regenerated with ``make
bench-cases``, which changes only ``tests/cases/stale/alc.hex``). With the
mutant written into the RTL by hand, ``make bench`` failed on ``stale`` alone::

   FAIL stale  BENCH FAIL freed key 2047 is 2aae3021, expected 2adbefeb at 34445000 (cycle 28608, script op 100)

A first attempt (commit 44a2c68) added one such pair to the ``keys`` case.
It caught the mutant when written for every record, but not the drawn one
on record 1022 (the second quick run below), and commit 201cf2f took it out
again. ``make bench`` passed all twelve runs on commit 201cf2f (23.67 s in
all, ``stale`` 2.89 s).

.. list-table::
   :header-rows: 1

   * - figure
     - last recorded (15bd702)
     - 8ac0dfc
     - 201cf2f
   * - mutants caught, all
     - 30 of 30 (100%)
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - lines
     - 100% (911 of 911)
     - 100% (928 of 928)
     - 100% (928 of 928)
   * - branches
     - 99.74% (383 of 384)
     - 99.74% (389 of 390)
     - 99.74% (389 of 390), ``rce_ring.sv`` line 121 as before

A second run on commit 44a2c68 gave the figures of 8ac0dfc, with mutant 1
still a survivor. On 201cf2f mutant 1 is caught by ``stale``. Every run gave
SIGNOFF PARTIAL with lock, design, bench, mutants and coverage passing.

The draw follows the RTL text, so mutant 1 on the key table's port candidate
is new. Survivors 16 and 91 are those of alloc_head.rst. Mutant 91 is argued
equivalent in the specification. Mutant 16, the constant bit of the
``u_regs.nibble_full`` write, was proved equivalent in the run of 15bd702
(cq_doorbell.rst), but its proof did not finish within signoff's limit in any
of the three runs here, so it counts as a survivor and the draw ends one
mutant earlier than at 15bd702.

The same trial, done by hand on the whole bench, shows that dropping a head
enable (``head_set[i] = wr_head_index == 10'(i)`` in either table, which
ignores the head's hold, queue-pair check and, for keys, its key flag) fails
no run of the bench, while dropping the command table's port enable fails
``stale``. Neither head mutant was drawn. The table lockstep fails on both
(``table_cmd_head_enable``, ``table_key_head_enable`` above), but the bench
has no case in which a held, dropped or keyless allocate waits at the queue
head while its index is checked.

Synthesis timing
----------------

``make synth`` and ``make synth-timing``'s script, SS, func, buffer trees,
no wires, ideal clocks. The paths from each group of start registers were
listed with ``find_timing_paths -from -to`` in the same sessions, after the
script's own repair.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - 4ff0739
     - 3baf8df
   * - worst into ``cmd_valid``
     - +381.5 (``head_select``)
     - +512.6 (``u_cmd_table.hit_key_index[6]``)
   * - worst into ``record_valid``
     - +292.6 (``head_select``)
     - +495.4 (``queue[0][58]``)
   * - ``head_select`` into ``cmd_valid``, ``record_valid``
     - +381.5, +292.6
     - no path
   * - ``queue[0]`` into ``cmd_valid``, ``record_valid``
     - +478.4, +389.5
     - +519.3, +495.4
   * - A0 into ``cmd_valid``, ``record_valid``
     - +468.3, +379.4
     - +517.1, +540.9
   * - key read word into ``cmd_valid``, ``record_valid``
     - +521.7, +432.8
     - +512.6, +496.8
   * - worst into ``u_alloc`` (the report's unit line)
     - +315.9 (``head_select`` into ``queue[0][28]``)
     - +399.2 (``hit_key_index[6]`` into ``queue_count[2]``)
   * - worst into ``u_cmd_table``
     - +381.5 (into ``cmd_valid[400]``)
     - +424.3 (into ``r2_entry[56]``)
   * - design worst
     - +123.7 (``u_cq.after_slot``)
     - +125.5 (``u_cq.full_if_advanced`` into ``u_stage.second_seq``)
   * - cells, flops
     - 78,572, 15,119
     - 80,195, 15,121
   * - area with macros
     - 14,852.6 um2
     - 15,042.0 um2
   * - synthesis time, peak memory
     - 378 s, 5.8 GB
     - 495 s, 5.9 GB

The new worst path into ``cmd_valid`` starts at the key read word, goes
through the head's own key compare (300 ps), its hold and enable and the
predecode gate with ``wr_select`` (450.5 ps), and then the three-buffer tree
to the final decode::

   50.8 ^ u_cmd_table.hit_key_index[6]_reg/QN (DFFHQNx1_ASAP7_75t_L)
  299.9 v _083822_/Y (OR4x1_ASAP7_75t_R)
  377.6 ^ _083828_/Y (AND5x1_ASAP7_75t_R)
  450.5 v _111515_/Y (AND3x1_ASAP7_75t_R)
  561.0 v gain705/Y (BUFx6f_ASAP7_75t_R)
  610.0 v _111516_/Y (AO32x1_ASAP7_75t_R)
  647.9 v u_cmd_table.cmd_valid[714]_reg/D (DFFHQNx1_ASAP7_75t_L)

Without wires the change gains 131.1 ps into the command valid bits and
202.8 ps into the key valid bits, and no path from ``head_select`` reaches
either. The synthesis of 3baf8df ran beside the lockstep runs and a timing
session of this work, on a machine whose load average was near 12, so its
time is not comparable.

The cost is 1,623 cells and 189.4 um2 (1.3%). Run 15 placed 16,222 um2 at
54.39% of the L, so the same flow would place about 55.0%, since the outline
is fixed.

Not run
-------

No placement, tree or route was run on the new RTL, so the family's
endpoint count and slack on a layout are not measured, nor the distance
from ``wr_select`` and ``kwr_select`` to their gates or the utilization that
the added area gives. The synthesis figures have no wires and no 5% derate.
Signoff's gatesim, equivalence and rtl checks, the constraint check, the scan
and reset simulations and ``signoff run --early`` were not run on the new
netlist, and ``scripts/ci.sh`` was not run with the new steps. No formal
proof compares the two groups. The lockstep run is random stimulus, compares
the data outputs only from their first load after the first reset, and gives
both macro sets the same contents instead of leaving them unknown.
``scripts/setup_families.tcl`` counts a path as allocate only when it starts
in ``u_alloc``, so the new worst path into ``cmd_valid``, which starts at
``u_cmd_table.hit_key_index``, would be counted as other.
