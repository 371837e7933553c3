Allocate queue head in flops
============================

The allocate unit's table writes start at the A1 select, which took the head
of the allocate FIFO or the A0 port register. At RTL freeze (commit 24775b3)
the select was ``a1 = fifo_empty ? a0 : fifo[fifo_rd_ptr[1:0]]``, so it sat
behind the empty flag and the read pointer, flops that placement puts with
the pointer logic. On run 12's repair database the flag's flop lay at
(156.2, 96.7) um, 54 um east of the select, and the path reached the select
at 476.5 ps against 59.4 ps at the flag (Run 13 trial record, section The
allocate empty flag). The selected command and key indices then go through
the 1,024-way set decodes into ``u_cmd_table.cmd_valid`` and
``u_key_table.record_valid``. This family failed 818 endpoints after run 12's
tree and 1,275 after run 13's, and on run 13's global routes it started
from the read pointer (1,599 endpoints). No flow step reaches it, so the RTL
was changed.

Change
------

The FIFO is now a queue of four entries (``queue[0]`` to ``queue[3]``) whose
entry 0 is always the head. A pop moves every entry down one place, and a
push writes A0 into the first entry that is free after the move. A1 is
``head_select ? queue[0] : a0``, a 2:1 select between flops.
``head_select`` is a copy of the queue's valid flag ``head_valid`` and drives
only the select, so that placement can put it beside A0 and entry 0. The
count (``queue_count``), the push, the pop and ``alc_ready`` keep the rule of
the frozen unit, and every port behaves as before in every cycle (see
Lockstep below).

Synthesis merges equal flops. In a small module taken through the same
passes, Yosys merged two equal flops when only one of them had keep on its
block and kept both when both had it, so the attribute sits on the one
``always_ff`` block that writes both flags, and read_slang passes it to
both cells. In the netlist of ``make synth`` on commit 58b639d both
survive, ``u_alloc.head_select_reg`` with 199 loads and
``u_alloc.head_valid_reg`` with 3.

Lockstep
--------

``make alloc-lockstep`` builds the unit of commit 24775b3 (taken with ``git
show`` and renamed ``rce_alloc_frozen``) beside the new one at ``NUM_QP`` =
48, drives both with the same random allocates, key reads and resets, and
compares every output in every cycle. Stimulus phases of 200 to 3,000
cycles draw the allocate rate, the key read rate, how often key words come
from a set of four (so that A1 holds), the share of keyed allocates, the
share of queue pairs of ``NUM_QP`` or more, and the reset rate. Each seed ran
1,000,000 cycles on commit 05a6d94 and passed:

.. list-table::
   :header-rows: 1

   * - seed
     - resets
     - writes
     - key writes
     - dropped
     - A1 holds
     - ``alc_ready`` low
     - four waiting
   * - 1
     - 1,058
     - 474,398
     - 250,654
     - 24,853
     - 12,785
     - 5,995
     - 793
   * - 2
     - 1,045
     - 452,304
     - 224,005
     - 22,565
     - 12,881
     - 6,406
     - 770
   * - 3
     - 987
     - 462,636
     - 233,972
     - 21,117
     - 13,044
     - 6,684
     - 960
   * - 4
     - 943
     - 462,207
     - 232,317
     - 23,272
     - 13,850
     - 5,833
     - 761

``make alloc-lockstep-bad`` applies each case of ``tests/cases/alloc_*.sed``
to a copy of the new unit, and both fail on seed 1::

   LOCKSTEP MISMATCH cycle 3080
   LOCKSTEP FAIL 546463 mismatching cycles
   tests/cases/alloc_select_stale.sed fails as it must
   LOCKSTEP MISMATCH cycle 42429
   LOCKSTEP FAIL 2191 mismatching cycles
   tests/cases/alloc_shift_short.sed fails as it must

The second case leaves the last entry out of the move, which shows only
with four allocates waiting, so it also shows that the stimulus reaches a
full queue.

Bench, mutants and coverage
---------------------------

``make bench`` passed all twelve runs on commit 58b639d (flood 1,000
responses and 1,000 completions per 1,000 cycles, latency 11 cycles).
``signoff run --only lock,design,bench,mutants,coverage`` on commit c619b55
gave SIGNOFF PARTIAL with all five groups passing:

.. list-table::
   :header-rows: 1

   * - figure
     - last recorded (6c34e1f)
     - c619b55
   * - mutants caught, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - lines
     - 100% (909)
     - 100% (908 of 908)
   * - branches
     - 99.74% (385 of 386)
     - 99.74% (383 of 384), ``rce_ring.sv`` line 121 as before

The draw follows the RTL text, so it changed with the unit. The three
mutants of the frozen unit (the empty flag's last-entry test twice and the
pop's empty term) left it. Two of the new unit joined the whole-design draw,
a lost reset of the head flags (caught by ``shift``) and bit 0 of the write
slot stuck at 1 (caught by ``random`` with seed 2), and two of other units
(``rce_stage.sv`` line 609, ``rce_cq.sv`` line 238) joined the control draw,
all caught. The survivors are mutant 91 (``rce_stage.sv`` line 498, argued
equivalent in the specification) and mutant 16, a constant bit of the
``u_regs.nibble_full`` write, which run 12's sign-off run proved equivalent
(``Property proved`` after 14.2 s of ``pdr``). Here its proof ran out of
signoff's CPU limit in both runs (the quick run and a second ``--only
mutants`` run on commit 05a6d94, with the same draw and figures), with the
machine's load average near 16, so it counts as a survivor and the draw
ends before ``rce_stage.sv`` line 274 and mutant 30 (``rce_cq.sv`` line 273),
the other survivor of the last record. Whether the load or the changed
netlist slowed the proof was not found.

Synthesis timing
----------------

``make synth`` (390 s, 5.8 GB) and ``make synth-timing`` ran on commit
58b639d. The frozen figures come from the same report on run 13's synthesis
netlist, which was built by main's synthesis script from the RTL of 24775b3
(only a comment in ``rce_cq.sv`` differs), copied to a separate build
folder. The paths from ``u_alloc`` were listed in the same sessions with
``find_timing_paths -from`` the unit's registers ``-to`` each group of
endpoints. SS, func, buffer trees, no wires, ideal clocks:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - frozen
     - 58b639d
   * - worst from ``u_alloc`` into ``record_valid``
     - +307.5 (``fifo_rd_ptr[1]``)
     - +345.7 (``head_select``)
   * - worst from ``u_alloc`` into ``cmd_valid``
     - +389.0 (``fifo_rd_ptr[1]``)
     - +394.8 (``head_select``)
   * - empty flag or ``head_select`` into ``record_valid``
     - +433.1
     - +345.7
   * - head entry into ``record_valid``
     - +324.1 (``fifo[0]``)
     - +422.9 (``queue[0]``)
   * - A0 into ``record_valid``
     - +448.1
     - +412.7
   * - worst from ``u_alloc``, any endpoint
     - +307.5 (into ``record_valid[271]``)
     - +339.0 (into ``queue[0][27]``)
   * - worst into ``u_alloc`` (the report's unit line)
     - +427.7
     - +339.0
   * - cells, flops, area with macros
     - 78,837, 15,089, 14,878.3 um2
     - 79,176, 15,087, 14,874.7 um2

On the frozen netlist the worst path from ``u_alloc`` ran from the read
pointer through the entry decode and the key compare of each entry
(356.2 ps), the empty-flag select and the key-present gate (464.0 ps) into
the key write enable and the set decode. On the new netlist it runs from
``head_select`` through three buffers of its tree and the select::

   155.0 v gain21712/Y (BUFx6f_ASAP7_75t_R)
   173.7 ^ _084406_/Y (NOR2x1_ASAP7_75t_R)
   201.6 ^ _084407_/Y (AO21x1_ASAP7_75t_R)       kwr_index[6]
   460.2 v _084418_/Y (OR5x1_ASAP7_75t_R)
   537.9 v _084422_/Y (NOR2x1_ASAP7_75t_R)       u_alloc.wr_valid
   815.6 v u_key_table.record_valid[169]_reg/D (DFFHQNx1_ASAP7_75t_L)

The cells from 201.6 to 460.2 ps compare the selected key index
(``kwr_index``) with the read word (``hit_key_index[9:1]``, which is
``key_rd_word``). The RTL compares
entry 0 and A0 with the read word ahead of the select, but abc rebuilt the
compare behind it, so the key-meet path still follows the select. Without
wires the gain is 38.2 ps into the key valid bits and 5.8 ps into the command
valid bits. The cause was the 54 um between the flag and the select, which a
netlist without wires does not show. The design's worst endpoint moved from
+88.5 ps (``u_stage.refill_addr``) to +67.5 ps (``u_cq.drain_slot``), in
units that the change does not touch, because abc maps the flat design at
once.

Not run
-------

No placement, tree or route was run on the new RTL, so the distance from
``head_select`` to the select, the family's endpoint count and its slack
after the tree are not measured. The new worst path from ``u_alloc`` runs
from ``head_select`` through the hold and the pop into the D inputs of
``queue[0]``, and ``head_select`` drives 199 loads through its own buffer
tree. Neither was judged on a layout. Signoff's gatesim and equivalence
checks, the constraint check, and the scan and reset simulations were not
run on the new netlist. The lockstep run covers the unit alone, and it
compares the write fields only from the first load of A0 after the first
reset and ``inc_queue`` from its first load, because those registers are not
reset. ``scripts/setup_families.tcl`` still names the family by
``u_alloc.fifo_empty``, which the new netlist does not contain.
