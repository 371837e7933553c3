Status read select in flops
===========================

On run 17's global routes after repair (estimated parasitics, SS) the ten
worst setup endpoints of the design were all status registers of ``u_cq``.
The repair log of that run lists them::

   max_delay/setup group clk

   Endpoint                               Delay   Delay   Slack
   u_cq.stat_cq_head[8]_reg/D (SDFHx1_ASAP7_75t_L) 1564.95 1625.91  -60.97 (VIOLATED)
   u_cq.stat_cq_size[4]_reg/D (SDFHx1_ASAP7_75t_L) 1567.12 1609.73  -42.61 (VIOLATED)
   u_cq.stat_cq_size[2]_reg/D (SDFHx1_ASAP7_75t_L) 1568.86 1609.58  -40.72 (VIOLATED)
   u_cq.stat_cq_head[15]_reg/D (SDFHx1_ASAP7_75t_L) 1572.01 1610.21  -38.20 (VIOLATED)
   u_cq.stat_cq_tail[8]_reg/D (SDFHx1_ASAP7_75t_L) 1569.11 1607.09  -37.98 (VIOLATED)
   ...
   u_cq.stat_cq_size[3]_reg/D (SDFHx1_ASAP7_75t_L) 1566.95 1591.05  -24.10 (VIOLATED)

The same family missed by 196.3 ps on run 10's detailed route (record "Group
balance trial on run 10's tree"). The path starts at ``u_regs.access_addr``
in group 3, on the west side with the ring node, and runs through the 48
compares of ``stat_select`` in ``rce_cq`` (``stat_index == q``) and the
48-way selects of ``size``, ``tail`` and ``head`` into the status registers of
group 1. ``rce_regs`` samples those registers two edges after it loads
``access_addr`` (settle, then answer), but each of the two steps is a
register-to-register path of one cycle, so no multicycle exception applies.
In main's synthesis timing the path into ``stat_cq_head[1]`` leaves the flop
at 50.8 ps and reaches the end of the compare, an OR4, at 328.6 ps, ahead of
the fanout buffers of the select.

Change
------

``rce_regs`` decodes ``ring_addr[9:2]`` into a one-hot select of ``NUM_QP``
bits and registers it as ``stat_select``, loaded at the same edge and under the
same condition as ``access_addr`` (idle state and synchronized request) and
reset to the select of queue 0, which ``access_addr`` resets to. ``rce_cq``
takes ``stat_select`` as a port in place of ``stat_index`` and loads its
status registers from it. ``stat_index`` stays a port of ``rce_regs``, since
``rce_retire`` still selects the outstanding count with it. The ring access
keeps its cycles, and every port of both units behaves as before in every
cycle (see Lockstep).

The status fields had been written as a loop that loads ``size[q]``,
``tail[q]`` and ``head[q]`` when ``stat_select[q]`` is set. While the select
was decoded from one index in the same unit its bits were exclusive, and
main's netlist selects each field through a few levels of gates. With the
select from flops synthesis must keep the loop's priority, and abc mapped each
field as a chain of 48 AO21 and AO221 cells (arrival 1,052.0 ps at
``stat_cq_head[13]``). Passing ``size`` and ``head`` whole to ``slot_of``
gave balanced trees but dropped the 96 inferred clock gates of those two
arrays (151 gates to 55), so their 1,536 flops took their enables as logic
instead. The kept form ORs the indexed words under the select in a loop of its
own, which abc balances and which keeps every gate. Each form was synthesized
with ``make synth`` in this worktree's build folder, and main's RTL (commit
4ec1390) in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - form
     - cells
     - area with macros (um2)
     - clock gates
     - worst into ``u_cq.stat_cq_*`` (ps)
   * - main's RTL (4ec1390)
     - 80,307
     - 14,935.0
     - 151
     - +536.8
   * - select in flops, priority loop (commit 724ae72)
     - 83,088
     - 15,123.5
     - 151
     - +109.0
   * - select in flops, ``slot_of`` on whole arrays
     - 83,280
     - 15,234.8
     - 55
     - not timed
   * - select in flops, OR of indexed words (commit 2e3b01a)
     - 80,763
     - 14,985.5
     - 151
     - +810.9

The kept form costs 456 cells and 50.5 um2 at synthesis, 48 of the cells
flops. In the netlist ``u_regs.stat_select[0]_reg`` to ``[47]_reg`` stand as
48 flops.

Ring crossing
-------------

``ring_addr`` is held data of the qualified scheme in the sign-off
configuration, whose rule asks that the select, enable or clock gate of the
capturing flops follow from a listed synchronizer of the same domain. The
select flops load under the enable of ``access_addr``, which comes from
``u_regs.u_req_sync``, the synchronizer of ``u_ring.ring_req_reg``. The
decode is combinational logic between the held flops and that capture. The
command does not judge data stability or reconvergence, so the decode rests
on the argument of the specification, section Register ring: the ring loads
the address at least one ring cycle before it raises the request and holds it
until the acknowledge, and the core captures it two core edges after the
request reaches the first synchronizer flop. That argument needs the 1.2 ns
bound on every path of the crossing, and the constraints' ``set_max_delay
1204.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks
clk]`` and its hold false path cover the decode with no change to the
constraints. At synthesis the worst path from ``u_ring.ring_addr`` into the
select arrives at 312.1 ps (slack +876.6 ps against the bound), and the worst
into ``access_addr`` has +994.9 ps on this netlist.

``signoff run --early build/synth/rce.v -j 2`` ran on this netlist and on
main's, each with its own out folder, and both gave SIGNOFF PARTIAL with
lock, sdc (34 of 34), constrained (26 of 26) and exceptions (3 of 3) passing.
The exception audit at func SS lists 89 endpoints under the ring-to-core
``set_max_delay`` and under its hold false path on this netlist, against 41 on
main's, so the 48 select flops are bounded and excluded from hold like the
address flops. The crossings check itself could not run before layout::

   ERROR crossings    0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/pnr/final.odb

Lockstep
--------

``make regs-lockstep`` builds ``rce_regs`` and ``rce_cq`` of commit 4ec1390
(taken with ``git show`` and renamed) beside the current pair at ``NUM_QP``
= 48. Each pair is wired as in the top, the frozen one through ``stat_index``
and the current one through ``stat_select``, with ``cfg_cq_*`` and
``ev_db_error`` between the units. Both pairs take the same stimulus, drawn
for phases of 200 to 3,000 cycles:

- A ring master raises a request only while the acknowledge is low, holds
  the fields while the request is high and drops it 0 to 6 cycles after the
  acknowledge. While the request is low the fields change at random. In a
  fifth of the phases the address also changes while the request is high,
  against the ring's rule, which both pairs must still sample alike.
- Addresses cover ``ID``, ``PARAM``, the counters, ``CREDITS`` and
  ``STAGED``, unmapped addresses below 001000h and from 002000h up, every
  field of every queue, and queues from 48 to 1,023, some of them equal to a
  real queue in bits 9:2. Writes mostly go to ``CQ_CONFIG`` with sizes from 0
  up to 65,535, so that enables are refused for sizes under 2.
- The queue traffic on the other inputs of ``rce_cq`` is that of the queue
  lockstep (doorbells, completions, drain picks, staged flags and credits),
  and events and status inputs of ``rce_regs`` are random.
- Core resets of one to four cycles, or 40 cycles for a fifth of them, fall
  at random, and the ring master runs on through them, so a request can be
  seen in the first cycle after a reset.

Every output of both units is compared in every cycle from the first reset,
and the current ``stat_select`` against the compare inside the frozen
``rce_cq``. The answer and configuration fields are not reset and are
compared from the first answer after the first reset, the status registers
from the second edge after it, and the other data outputs of ``rce_cq`` as in
the queue lockstep. A seed fails unless it reads every field of every queue,
reads and writes every address class, reads a queue past the limit that
aliases a real one, refuses an enable for its size, enables every queue,
and starts an access in the first cycle after a reset. Each seed ran
1,000,000 cycles on commit 2e3b01a and passed:

.. list-table::
   :header-rows: 1

   * - seed
     - resets
     - ring accesses
     - errors
     - configuration writes
     - refused enables
     - aliased reads past the limit
     - accesses after a reset
     - queues full
   * - 1
     - 990
     - 79,869
     - 15,844
     - 11,777
     - 1,327
     - 1,379
     - 623
     - 48
   * - 2
     - 1,051
     - 78,404
     - 15,768
     - 11,232
     - 1,217
     - 1,356
     - 698
     - 48
   * - 3
     - 980
     - 80,124
     - 14,541
     - 12,122
     - 1,100
     - 1,197
     - 643
     - 48
   * - 4
     - 932
     - 79,686
     - 15,460
     - 12,399
     - 1,289
     - 1,268
     - 584
     - 48

``make regs-lockstep-bad`` applies each case of
``tests/cases/stat_regs_*.sed`` to a copy of ``rce_regs`` and each of
``tests/cases/stat_cq_*.sed`` to a copy of ``rce_cq``, and each fails on
seed 1::

   LOCKSTEP MISMATCH cycle 2435 stat_select
   tests/cases/stat_regs_select_low_bits.sed fails as it must
   LOCKSTEP MISMATCH cycle 1 stat_select
   tests/cases/stat_regs_select_not_reset.sed fails as it must
   LOCKSTEP MISMATCH cycle 5 stat_select
   tests/cases/stat_regs_select_off_by_one.sed fails as it must
   LOCKSTEP MISMATCH cycle 10 stat_select
   tests/cases/stat_regs_select_unqualified.sed fails as it must
   LOCKSTEP MISMATCH cycle 278 stat_cq_enable
   tests/cases/stat_cq_enable_open.sed fails as it must
   LOCKSTEP MISMATCH cycle 2191 stat_cq_head
   tests/cases/stat_cq_head_early.sed fails as it must

The cases decode the select from bits 7:2 (so a queue past the limit selects
a real one), drop its reset, decode queue q + 1, load it in every cycle
instead of with the request, take the status enable from ``queue_open``, and
read the head one cycle early. With the ``stat_select`` compare taken out of a
copy of the testbench, every case still fails on the unit outputs alone (the
reset case first at cycle 6,839, on ``stat_cq_phase`` after a reset in mid
traffic). The four seeds took 65 s with their build, the six cases 90 s.

``make cq-lockstep`` (against commit 120ca4d) and ``make exchange-lockstep``
(``rce_cq`` and ``rce_stage`` against commit 4ff0739) compare frozen copies
whose status input is still ``stat_index``. Their harnesses now decode the
testbench's ``stat_index`` into ``stat_select`` for the current ``rce_cq``,
the same decode that ``rce_regs`` makes, and the frozen units keep
``stat_index``. Both passed their four seeds on commit 2e3b01a, and their
-bad targets failed on every case as before (4 and 5 cases, at the same
cycles as in their records).

Synthesis timing
----------------

``make synth-timing`` ran on main's netlist and on commit 2e3b01a's, each
followed by a session of the same script on four cores that added
``find_timing_paths`` into each group of status registers. SS, func, buffer
trees, no wires, ideal clocks. ``make synth`` took 219 s and 4.8 GB on main's
RTL and 235 s and 4.8 GB on commit 2e3b01a, and each timing session under
three minutes and 0.8 GB.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - main (4ec1390)
     - 2e3b01a
   * - into ``stat_cq_head``, ``stat_cq_size``, ``stat_cq_tail``
     - +548.0, +556.3, +536.8
     - +811.7, +811.6, +810.9
   * - into ``stat_cq_enable``, ``stat_cq_phase``
     - +589.8, +555.7
     - +818.6, +816.7
   * - worst into ``u_cq.stat_cq_*``
     - +536.8 (``stat_cq_tail[14]``, from ``access_addr[7]``)
     - +810.9 (``stat_cq_tail[5]``, from ``stat_select[6]``)
   * - ring address into ``u_regs`` (1,204.7 ps bound)
     - +1,053.0 (``access_addr[0]``)
     - +876.6 (``stat_select[23]``)
   * - into ``u_retire.stat_qp_outstanding``
     - +311.7
     - +327.6
   * - worst into ``u_cq`` (the report's unit line)
     - +138.4 (into ``after_slot[356]``)
     - +115.8 (into ``after_slot[17]``)
   * - worst into ``u_stage`` (the report's unit line)
     - +153.9 (into ``refill_addr[4]``)
     - +80.3 (into ``refill_addr[3]``)
   * - design WNS, TNS
     - 0, 0
     - 0, 0

The new path into ``stat_cq_tail[5]`` leaves the select flop through three
fanout buffers (164.8 ps) and reaches the D pin at 350.4 ps through four
gates, against 604.1 ps for main's worst into ``stat_cq_head[1]``. The worst
paths into ``u_cq`` and ``u_stage`` run through the drain pick, the full
flags and the round-robin mask, which this change does not touch, and lose
22.6 and 73.6 ps against main because abc maps the whole flattened design
anew.

Bench, mutants and coverage
---------------------------

``make bench`` passed all twelve runs on commit 2e3b01a (flood 1,000
responses and 1,000 completions per 1,000 cycles, latency 11 cycles, 15.7 s
of runs). ``signoff run --only lock,design,bench,mutants,coverage -j 4``
gave SIGNOFF PARTIAL with all five groups passing (476 s, the mutants 474 s
of it). The draw moved with the new lines. Mutant 16 (a constant bit of the
``u_regs.nibble_full`` write) is now proved equivalent and replaced. Three
mutants survived:

- mutant 91 of ``rce_stage``, argued equivalent in the specification,
- mutant 6, ``u_regs.saturate[3]`` stuck at 0 in bit 31 of the ``DB_ERROR``
  counter, which shows only at the 2^32th ignored doorbell, far beyond any
  run of the bench (argued in the specification, section Verification),
- mutant 21 in the new status read, which inverts bit 3 of the word index of
  ``head`` for queue 32, so that a status read of queue 32 returns the head
  of queue 40.

No run of the bench read ``CQ_HEAD(32)`` while the two heads differed. The
regs lockstep reads every queue's head under random doorbells, but it is not
one of the benches that the mutants are judged by. The ``ring`` run now ends
its counter checks with a status sweep (commit f0dae11). Queue 3 is resized
from 64, the size of queue 7, to 113, and each enabled queue takes
completions until its head, and with it its tail, differs from that of every
queue whose number differs in one bit. Only queue 41, which shared head 2
with queue 43, needed one. The generator asserts that size, tail and head
differ for every such pair, and the run then reads all four fields of all 48
queues. Enable and phase differ only around queue 1, which is disabled, and
queue 41, whose tail has wrapped once. Under mutant 21 the run now fails::

   BENCH FAIL ring: read of 001082 returned 00000014, expected 0000000c under ffffffff at 44541000

The same sign-off command, run on commit f0dae11 with its own out folder, gave
SIGNOFF PARTIAL with all five groups passing (451 s, the mutants 448 s of it).
The draw is unchanged, and mutant 21 is caught by the ``ring`` run:

.. list-table::
   :header-rows: 1

   * - figure
     - main (last recorded)
     - 2e3b01a
     - f0dae11 (status sweep)
   * - mutants caught, all
     - 29 of 30
     - 28 of 30 (93.3%), one more proved equivalent
     - 29 of 30 (96.7%), one more proved equivalent
   * - mutants caught, control
     - 19 of 20
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - survivors
     - the size-one full test, 91
     - 6, 21, 91
     - 6, 91
   * - lines
     - 100%
     - 100% (958 of 958)
     - 100% (958 of 958)
   * - branches
     - 99.75%
     - 99.75% (395 of 396), ``rce_ring.sv`` line 121 as before
     - 99.75% (395 of 396), ``rce_ring.sv`` line 121 as before

The sweep adds 194 ring accesses (600 to 794) and one completion, and the
``ring`` run's simulated time grows from 41 us to 53 us. On the same build
``make bench`` took 1.25 to 1.33 s for the ``ring`` run and 13.0 to 13.5 s for
all twelve before the change, and 1.64 to 1.71 s and 13.4 to 13.9 s after it,
over two runs each. In the sign-off runs the ``ring`` run took 1.63 s and
1.99 s, and the simulation of all runs 16.0 s and 16.1 s.

Not run
-------

No placement, tree or route was run on the new RTL, so the family's slack on
a layout and the utilization are not measured. Over main's 16,308 um2 at
global placement, 50.5 um2 more would give about 54.85% over the L, against
54.68%, an estimate from synthesis area alone. The synthesis figures above
have no wires and no 5% derate. The crossings check, gatesim, equivalence,
rtl and structure checks, the constraint check, the scan and reset
simulations and ``make ci`` as a whole were not run, nor ``make
alloc-lockstep`` and ``make table-lockstep``, whose units are unchanged. The
lockstep run is random stimulus, not a proof. The path from ``access_addr``
into ``u_retire.stat_qp_outstanding`` still runs through 48 compares and a
subtraction, and was not changed.
