Doorbell queue select in flops
==============================

The worst setup path of run 13's route (sign-off, SS, extracted parasitics)
ran from ``u_cq.db_data_port[28]_reg`` to ``u_cq.full_if_held[34]_reg`` at
-180.0 ps, and the same family was the worst of run 12 (-196.9 ps) and of
run 10's group balance trial (-173.3 ps, 45 endpoints). At commit 120ca4d the
doorbell port register held the whole of ``db_data``, and the path after it
was the queue compare ``db_select[q] = db_queue == q`` (16 bits for each of
the 48 queues, so every queue bit fans out to 48 compares), the 48-way AND-OR
select of the rung queue's next slot and slot after it, the 16-bit equality
with the new head, and the ``db_write`` mux into ``full_if_held`` and
``full_if_advanced``. The completion side already registers its decoded
select (``r7_select``). The doorbell input has 600 ps of input delay, which
leaves 508 ps of the period after uncertainty and derate, so the decode can
move ahead of the register.

Change
------

``rce_cq`` now decodes ``db_data[31:16]`` into the one-hot ``db_select``
ahead of the port register and registers it beside ``db_head``, which takes
``db_data[15:0]``. ``db_queue`` had no other reader and is gone, and
``db_data_port`` is replaced by the two registers. The size check
(``db_head < size[q]``), ``db_write``, the full test and every other line are
unchanged, so every output behaves as before in every cycle (see Lockstep).

Moving the size check ahead of the register was tried first. Because a
``CQ_CONFIG`` write can change ``size`` and ``enable`` at the same edge, the
check was made against the values that the edge writes, and ``db_write`` was
registered (commit fb65bdb, a 16-bit size mux ahead of each queue's compare,
81,356 cells). Commit 09ac3d6 replaced the 48 muxes by one compare with
``cfg_cq_size`` that a queue being written takes instead of its own. Both
passed the lockstep run, and 09ac3d6 passed the bench, mutants and coverage
below. Its synthesis timing showed the input path failing, because abc
mapped the compare from the pins as a ripple chain of MAJ cells::

   600.00  600.00 v input external delay
    14.84  614.84 v db_data[1] (in)
    46.47  661.32 v _090902_/Y (OA22x2_ASAP7_75t_R)
    ...
    44.46 1002.14 v _090914_/Y (MAJx2_ASAP7_75t_R)
    ...
    48.97 1280.42 ^ _091507_/Y (AND4x1_ASAP7_75t_R)
          1280.42 ^ u_cq.db_write[31]_reg/D (DFFHQNx1_ASAP7_75t_L)
  -128.71   slack (VIOLATED)

so commit 15bd702 left the size check after the register. The Response and
completion engine specification describes the split in its sections
Completion ordering and Budgets.

Synthesis merges equal flops and could rebuild the select from other bits,
so the netlist was read. ``make synth`` on commit 15bd702 (443 s, 5.8 GB)
gives 48 flops ``u_cq.db_select[0]_reg`` to ``[47]_reg``, 16 flops
``u_cq.db_head[0]_reg`` to ``[15]_reg`` and ``u_cq.db_valid_port_reg``, and no
``db_data_port``.

Lockstep
--------

``make cq-lockstep`` builds ``rce_cq`` of commit 120ca4d (taken with ``git
show`` and renamed ``rce_cq_frozen``) beside the new unit at ``NUM_QP`` = 48
and drives both with the same random doorbells, ``CQ_CONFIG`` writes,
completions, drain picks, staged flags, credits, status reads and resets
(one to four cycles). Phases of 200 to 3,000 cycles draw the rates, three
queues that most traffic goes to, queue sizes (0 to 4, 1 to 40, or
0xffff, 0x8000 and random), doorbell heads (up to one past the size, the
next slot or the slot after it, the tail, the size less one, random), and a
share of queue numbers outside the table, some of them equal to a real queue
in their low byte. Every output is compared in every cycle after the first
reset. The data outputs come from flops that are not reset and are compared
from the third edge after the first reset and the first completion load.
A seed fails unless every queue accepts a doorbell and is full at least once,
a ``CQ_CONFIG`` write meets a doorbell of its queue in the same cycle and in
the cycle before, a write meets an advance of its queue, and a reset falls
after the first. Each seed ran 1,000,000 cycles on commit 15bd702 and passed:

.. list-table::
   :header-rows: 1

   * - seed
     - resets
     - doorbells
     - accepted
     - configuration writes
     - with a doorbell, same cycle
     - with a doorbell, cycle before
     - with an advance
     - cycles with a full queue
   * - 1
     - 1,060
     - 503,106
     - 182,308
     - 156,467
     - 11,553
     - 11,595
     - 12,265
     - 731,755
   * - 2
     - 1,017
     - 522,490
     - 200,485
     - 146,844
     - 11,907
     - 11,877
     - 12,894
     - 723,715
   * - 3
     - 939
     - 487,178
     - 183,498
     - 147,158
     - 11,424
     - 11,428
     - 12,951
     - 734,243
   * - 4
     - 1,090
     - 490,862
     - 179,325
     - 147,690
     - 9,917
     - 9,979
     - 11,231
     - 710,607

``make cq-lockstep-bad`` applies each case of ``tests/cases/cq_*.sed`` to a
copy of the new unit, and each fails on seed 1::

   LOCKSTEP MISMATCH cycle 16
   LOCKSTEP FAIL 137841 mismatching cycles
   tests/cases/cq_enable_dropped.sed fails as it must
   LOCKSTEP MISMATCH cycle 8
   LOCKSTEP FAIL 206319 mismatching cycles
   tests/cases/cq_fits_inclusive.sed fails as it must
   LOCKSTEP MISMATCH cycle 63
   LOCKSTEP FAIL 69782 mismatching cycles
   tests/cases/cq_queue_low_byte.sed fails as it must
   LOCKSTEP MISMATCH cycle 2167
   LOCKSTEP FAIL 464580 mismatching cycles
   tests/cases/cq_valid_early.sed fails as it must

The third case compares only the low byte of the queue number, which shows
only for doorbells to queue numbers of 256 or more. The cases of the size
check ahead of the register (a stale size, a stale enable, the enabled queue's
size taken as written, ``db_write`` not reset) each failed on seed 1 of
fb65bdb or 09ac3d6, and were removed with the code that they edited. On
09ac3d6, ``make cq-lockstep`` took 77 s with its build and ``make
cq-lockstep-bad`` 204 s for its five cases, with three build jobs while a
detailed route of twelve threads ran on the machine.

Synthesis timing
----------------

``make synth`` ran on commits 09ac3d6 and 15bd702 in this worktree's build
folder, and on a copy of commit 120ca4d (``git archive``) in a build folder of
its own (443 s, 5.9 GB). Each netlist was timed by ``flow/synth_timing.tcl``
(the script of ``make synth-timing``, run with one thread) followed by
``find_timing_paths -to`` the D pins of each register group. SS, func, buffer
trees, no wires, ideal clocks:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - 120ca4d
     - 09ac3d6
     - 15bd702
   * - worst into ``u_cq.full_if_held``
     - +196.2 (from ``db_data_port[21]``)
     - +325.7 (from ``db_select[47]``)
     - +319.5 (from ``db_head[0]``)
   * - worst into ``u_cq.full_if_advanced``
     - +236.4 (from ``db_data_port[21]``)
     - +303.3 (from ``after_slot[749]``)
     - +342.6 (from ``db_head[0]``)
   * - worst from the doorbell pins
     - +551.5 (into ``db_data_port``)
     - -128.7 (``db_data[1]`` into ``db_write[31]``)
     - +261.0 (``db_data[27]`` into ``db_select[47]``)
   * - worst into ``u_cq`` (the report's unit line)
     - +67.5 (into ``drain_slot[14]``)
     - -128.7
     - +123.7 (into ``after_slot[295]``)
   * - design WNS, TNS
     - 0, 0
     - -128.7 ps, -5.14 ns
     - 0, 0
   * - cells, flops, area with macros
     - 79,176, 15,087, 14,874.7 um2
     - 79,364, 15,167, 14,868.6 um2
     - 78,572, 15,119, 14,852.6 um2

On 120ca4d the worst path into ``full_if_held`` spent 288.3 ps in the
queue compare and its buffer tree (49.1 to 337.4 ps, after the output of
``db_data_port[21]``) before it reached the slot select. On 15bd702 the
family gained 123.3 ps, and the worst path into ``full_if_held`` is
now the size check, which runs from ``db_head`` through its buffer tree and a
ripple compare with ``size[q]`` into ``db_write``::

    50.84   50.84 ^ u_cq.db_head[0]_reg/QN (DFFHQNx1_ASAP7_75t_L)
    39.18  172.49 v gain9959/Y (BUFx6f_ASAP7_75t_R)
    43.07  386.19 v _090922_/Y (MAJx2_ASAP7_75t_R)
    42.60  747.49 v gain46/Y (BUFx5_ASAP7_75t_R)
    55.12  842.31 v u_cq.full_if_held[30]_reg/D (DFFHQNx1_ASAP7_75t_L)
   319.51   slack (MET)

The decode from the pins reaches ``db_select`` at 889.9 ps, 261.0 ps ahead of
its required time without wires and without the 5% derate. The doorbell pins
sit on the south edge beside the queue state, so the wire to the decode is
short, but its 48 loads were not placed.

Bench, mutants and coverage
---------------------------

``make bench`` passed all twelve runs on commit 15bd702 (flood 1,000
responses and 1,000 completions per 1,000 cycles, latency 11 cycles), as it
did on 09ac3d6. ``signoff run --only lock,design,bench,mutants,coverage``
with two jobs gave SIGNOFF PARTIAL with all five groups passing on both:

.. list-table::
   :header-rows: 1

   * - figure
     - last recorded (c619b55)
     - 09ac3d6
     - 15bd702
   * - mutants caught, all
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
     - 30 of 30 (100%)
   * - mutants caught, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - lines
     - 100% (908 of 908)
     - 100%
     - 100% (911 of 911)
   * - branches
     - 99.74% (383 of 384)
     - 99.74%
     - 99.74% (383 of 384), ``rce_ring.sv`` line 121 as before

Mutant 16, the constant bit of the ``u_regs.nibble_full`` write that ran out
of the proof's CPU limit in the last record, was proved equivalent in this
run and replaced, so the draw reached one more mutant, which was caught. The
control survivor is mutant 91 (``rce_stage.sv`` line 498), argued equivalent
in the specification. Four of the 30 mutants of the whole-design draw and
three of the control draw lie in ``rce_cq.sv``, none in the doorbell
decode, and all were caught. The mutants took 1,022 s.

Not run
-------

No placement, tree or route was run on the new RTL, so the family's slack on
a layout, the wire from the doorbell pins to the 48 select flops and the
endpoint count are not measured. The figures above have no wires and no 5%
derate. Signoff's gatesim, equivalence and rtl checks, the constraint check,
the scan and reset simulations and ``signoff run --early`` were not run on
the new netlist, and the netlist was read only for the names of the doorbell
registers. The timing of fb65bdb, the first form with the size check ahead
of the register, was not measured. No formal proof compares the two units;
the lockstep run covers ``rce_cq`` alone, on random stimulus, and compares
the data outputs only from their first load after the first reset. The
lockstep's stimulus gives doorbell errors to about 63% of doorbells and
direct posts to about 4% of cycles. The README's setup line still names the
family by ``db_data_port``, which the new netlist does not contain.
