Exchange path from the post decision into the list writes
==========================================================

On run 16's global routes after repair (estimated parasitics, SS) the family
from ``u_cq.r7_select`` into ``u_stage.link_next`` failed 290 endpoints, the
worst at -56.2 ps (record "Run 15's global-route loss, and run 16", section
Run 16). A register
path between the two groups keeps 1,049 ps of data delay (the Response and
completion engine specification, section Clock tree targets), and this one
took 1,191.7 ps from the clock plus 19.1 ps of setup, so no clock tree can
close it. The report's path, in part::

    1   0.90  25.8  60.6  508.8 v u_cq.r7_select[16]_reg/QN (SDFHx1)
   10  29.02 120.0  68.6  577.5 v fanout33628/Y (BUFx2)
   16  30.31 127.4  86.1  667.5 v fanout33626/Y (BUFx2)
    1   0.75  21.4  54.2  726.3 v _083567_/Y (OA222x2)
   ...
    3   7.58  39.5  23.5 1160.9 v _083783_/Y (INVx2)        push_valid
    8  15.27  65.8  50.0 1212.7 v fanout28838/Y (BUFx2)
    1   0.72  15.7  27.7 1243.6 v _111088_/Y (AND3x1)
   ...
    9   9.22 183.4  95.3 1569.8 ^ _120227_/Y (AOI211x1)
    1   0.73  18.0  32.1 1639.9 v _127466_/Y (AO21x1)
               1639.9 v u_stage.link_next[26][4]_reg/D

Two parts stand out. Every bit of ``r7_select`` drives about 35 loads in
both units (the slot, enable, phase and blocked reductions, the advance, the
push decode and ``pointer_of(last)`` in ``u_stage``), so the post decision
starts behind two weak fanout buffers (about 155 ps). After the decision,
``push_valid`` (1,160.9 ps) passes through about 480 ps of logic into each
next pointer, because abc merged it early into the per-entry decode of the
write.

Change
------

``rce_cq`` registers a second copy of the queue select, ``r7_check_select``,
from the same decode. It drives only ``r7_enable`` and ``r7_blocked``, which
decide ``direct_post`` and ``push_valid``. Both copies are written by one
``always_ff`` block that carries keep, as for the allocate head flags (record
"Allocate queue head in flops"). In the netlist of ``make synth`` on commit 6f61fa8 both
survive, 48 flops each, ``u_cq.r7_select`` with 30 to 44 loads a bit and
``u_cq.r7_check_select`` with 2 to 4.

``rce_stage`` decodes for every link entry whether it is the last entry of
the pushed queue's list (``link_hit``) and whether it is the free list's tail
(``link_tail``), without ``push_valid``. ``push_valid`` gates the first into
``link_take``, which loads the free head into the next pointer and writes the
entry's key number and wait flag, and selects between the two free-link
conditions (``free_link``), which with ``link_tail`` loads the appended head.
The key barrier, the free-list head and count, the list count and
``stage_any`` keep their form. Every port and register behaves as before in
every cycle (see Lockstep).

The first form kept every per-entry condition and both outcomes of every
register that ``push_valid`` gates as nets with keep. Yosys and abc keep such
a net in the netlist, but abc maps its readers from the logic behind it, so
the kept nets did not act as cuts. In that netlist the enable of
``u_stage.link_seq[69][4]`` is an OR3 of terms that abc rebuilt from
``push_valid``, beside the kept ``u_stage.link_take[69]``, and the logic was
built twice. Each form was synthesized with ``flow/synth.tcl`` in a build
folder of its own, on main's RTL for everything else:

.. list-table::
   :header-rows: 1

   * - form
     - cells
     - area with macros (um2)
     - against main
   * - main's RTL (4ff0739)
     - 78,572
     - 14,852.6
     -
   * - kept copy in ``rce_cq`` alone
     - 78,538
     - 14,858.7
     - +6.0
   * - every condition and outcome kept (first form)
     - 81,759
     - 15,229.7
     - +377.0
   * - link conditions, take, load and barrier kept, free list, count and ``stage_any`` kept
     - 80,949
     - 15,081.5
     - +228.9
   * - the same without keep
     - 80,068
     - 15,013.3
     - +160.6
   * - free list, count and ``stage_any`` alone, kept
     - 79,891
     - 14,999.5
     - +146.8
   * - link writes and list count and ``stage_any``, no keep
     - 79,451
     - 14,952.2
     - +99.5
   * - link writes, no keep (commit 6f61fa8)
     - 79,192
     - 14,894.7
     - +42.1

Every form except the first two carries the kept copy in ``rce_cq``. The
synthesized area does not add up from the parts (the free list alone costs
more than the link writes with it), since abc maps the whole flattened design
at once and a change of a few bits moves the mapping of thousands of cells.
The change costs 42.1 um2 and 620 cells at synthesis, 48 of them flops.

Lockstep
--------

``make exchange-lockstep`` builds ``rce_cq`` and ``rce_stage`` of commit
4ff0739 (taken with ``git show`` and renamed) beside the current pair at
``NUM_QP`` = 48. Each pair has its own ``rce_cpl_out``, whose credit flags
feed the pair's post decision and drain arbiter, and its own staging banks on
the project's register file model. Both pairs take the same stimulus, drawn
for phases of 200 to 3,000 cycles under the rules of the links:

- A completion is sent only while the staging buffer has an entry for it and
  for every completion ahead of its push, which is the rule behind
  ``rsp_ready``.
- Freed keys are numbered in push order, at most 17 are pushed and not
  accepted, the output stage shows a key from the edge after its push, and
  ``key_ready`` is random.
- A ``CQ_CONFIG`` write comes from one ring access, at least 8 cycles after
  the last one, and enables a disabled queue only with a size of 2 or more.
- The DMA writer holds 1 to 4, 32 or 255 credits, returns them all after a
  reset, and returns one for every completion after a random delay.
- Inputs stay idle during a reset (1 to 4 or 40 cycles) and for two cycles
  after it.

A third of the phases have every partner ready. Every output of both units
and of the completion register is compared in every cycle after the first
reset, as are the free-list head and tail, the list count and flags, the head
readiness, the refill selects, the wait flags, every next pointer and the
count of every queue. The data outputs and the bank read data are compared
from their first load, the key number, wait flag and barrier of a link once a
push has written them, and the first and last pointers of a queue while its
list is not empty. ``r7_check_select`` must equal ``r7_select`` in every
cycle. A seed fails unless it reaches a reset, direct posts, picks of one
queue in consecutive cycles, a pop to empty with a push, a direct post
against a drain load, a queue blocked by the last pick, a flush of staged
entries, a full buffer, a push of the last free entry beside an append,
waiting pushes, barrier re-arms and refills. Each seed ran 1,000,000 cycles
on commit 6f61fa8 and passed:

.. list-table::
   :header-rows: 1

   * - seed
     - resets
     - completions
     - pushes
     - direct posts
     - picks
     - flushed entries
     - cycles with a full buffer
     - last free entry with an append
     - barrier re-arms
   * - 1
     - 49
     - 287,601
     - 146,349
     - 53,108
     - 131,849
     - 10,563
     - 231,089
     - 2,950
     - 49,299
   * - 2
     - 40
     - 274,390
     - 157,304
     - 43,841
     - 142,082
     - 11,642
     - 282,753
     - 2,984
     - 54,689
   * - 3
     - 59
     - 292,135
     - 162,375
     - 42,240
     - 142,904
     - 15,299
     - 276,104
     - 3,318
     - 47,424
   * - 4
     - 47
     - 281,216
     - 162,630
     - 48,300
     - 147,918
     - 11,365
     - 274,371
     - 3,467
     - 50,625

``make exchange-lockstep-bad`` applies each case of
``tests/cases/exchange_cq_*.sed`` to a copy of ``rce_cq`` and each of
``tests/cases/exchange_stage_*.sed`` to a copy of ``rce_stage``, and each
fails on seed 1::

   LOCKSTEP MISMATCH cycle 3055 push_valid
   LOCKSTEP FAIL 100 mismatching cycles
   tests/cases/exchange_cq_blocked_pick.sed fails as it must
   LOCKSTEP MISMATCH cycle 2222 push_valid
   LOCKSTEP FAIL 100 mismatching cycles
   tests/cases/exchange_cq_enable_open.sed fails as it must
   LOCKSTEP MISMATCH cycle 3341 link_next[127]
   LOCKSTEP FAIL 100 mismatching cycles
   tests/cases/exchange_stage_free_link.sed fails as it must
   LOCKSTEP MISMATCH cycle 2276 link_next[1]
   LOCKSTEP FAIL 100 mismatching cycles
   tests/cases/exchange_stage_load_untaken.sed fails as it must
   LOCKSTEP MISMATCH cycle 3289 link_next[126]
   LOCKSTEP FAIL 100 mismatching cycles
   tests/cases/exchange_stage_take_idle.sed fails as it must

The cases drop the last pick from the blocked test, take the enable from
``queue_open``, take the idle free-link condition for a push (which shows only
when the last free entry is pushed beside an append), leave the take out of
the link load, and take an entry without a push.

A failing run stops after 100 mismatching cycles. The four seeds took
565 s with their build on one job, and the five cases 563 s with two build
jobs. ``make cq-lockstep``, which runs ``rce_cq`` alone against its RTL of
commit 120ca4d, passed its four seeds on the new unit as well.

Synthesis timing
----------------

``make synth`` ran on main's RTL (556 s, 5.8 GB) and on commit 6f61fa8 (486 s,
4.8 GB) in this worktree's build folder. Each netlist was timed by
``flow/synth_timing.tcl`` (the script of ``make synth-timing``) on two cores,
followed by ``find_timing_paths`` from the ``r7_select`` registers, through
the ``push_valid`` net and into each register group of ``u_stage``. SS, func,
buffer trees, no wires, ideal clocks:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - main
     - 6f61fa8
   * - worst from ``r7_select`` into ``u_stage``
     - +132.0 (into ``listed[7]``)
     - +390.3 (into ``link_next[27][6]``)
   * - worst from ``r7_check_select`` into ``u_stage``
     - none
     - +175.3 (into ``listed[7]``)
   * - worst through the ``push_valid`` net into ``u_stage``
     - +163.7 (into ``link_next[69][4]``)
     - +304.8 (into ``stage_free_count[7]``)
   * - into ``link_next``
     - +163.7
     - +266.5
   * - into ``link_barrier``, ``link_wait``, ``link_seq``
     - +231.8, +231.2, +227.5
     - +313.4, +317.9, +317.8
   * - into ``free_head``, ``stage_free_count``
     - +314.9, +170.8
     - +390.3, +235.1
   * - into ``listed``, ``stage_any``
     - +130.0, +234.5
     - +148.5, +234.8
   * - into the per-queue list registers (``first``, ``second``, ``second_seq``, ``multi``, ``queue_staged``)
     - +189.6, +176.9, +176.9, +187.6, +218.5
     - +154.8, +136.8, +136.8, +173.9, +186.7
   * - worst into ``u_stage`` (the report's unit line)
     - +130.0 (into ``listed[7]``)
     - +136.8 (into ``second_seq[26][5]``)
   * - worst into ``u_cq`` (the report's unit line)
     - +123.7 (into ``after_slot[295]``)
     - +120.9 (into ``drain_slot[12]``)
   * - design WNS, TNS
     - 0, 0
     - 0, 0

On main the worst path into ``link_next`` reaches ``push_valid`` (the INVx2
``_083783_`` of run 16's path) at 612.9 ps and the D pin at 996.9 ps. On
6f61fa8 the worst path runs through a copy of the decision that abc built
beside the ``push_valid`` net, starts at the reduction of ``r7_check_select``
and ``enable``, leaves the decision at 446.0 ps and reaches the D pin at
884.6 ps::

    49.13   49.13 v u_cq.enable[41]_reg/QN (DFFHQNx1_ASAP7_75t_L)
    46.92  168.76 v _081566_/Y (OA222x2_ASAP7_75t_R)
    39.27  325.25 ^ _081588_/Y (AOI21x1_ASAP7_75t_R)
    53.16  446.01 ^ _081842_/Y (AND4x1_ASAP7_75t_R)
    34.96  480.97 ^ gain2837/Y (BUFx6f_ASAP7_75t_R)
    39.86  587.40 v _110550_/Y (AO21x1_ASAP7_75t_R)
    55.72  723.04 v _131355_/Y (OR3x1_ASAP7_75t_R)
    12.91  884.55 ^ _133209_/Y (OAI21x1_ASAP7_75t_R)
   266.51   slack (MET)

so the gain of the family comes before the decision. After it, abc spends
438.6 ps against 384.0 ps on main, since it maps from its own delay model,
which has no fanout, and merges the decision with the link decodes again.
The worst path into ``u_stage`` is now the drain pick, from ``u_cq.enable``
and ``u_cq.advanced`` through ``queue_open``, the head readiness and the
round-robin mask into the per-queue list registers, which this change does
not touch. It is 6.8 ps better than main's worst (``listed``), but the
per-queue families lose 4 to 40 ps against main, although their logic is
unchanged, because abc maps the whole design anew.

Bench, mutants and coverage
---------------------------

``make bench`` passed all twelve runs on commit 6f61fa8 (flood 1,000
responses and 1,000 completions per 1,000 cycles, latency 11 cycles, 16.1 s
of runs). ``signoff run --only lock,design,bench,mutants,coverage`` with two
jobs gave SIGNOFF PARTIAL with all five groups passing (1,318 s, the mutants
1,313 s of it):

.. list-table::
   :header-rows: 1

   * - figure
     - main (last recorded)
     - 6f61fa8
   * - mutants caught, all
     - 29 of 30
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 19 of 20
     - 19 of 20 (95%)
   * - lines
     - 100%
     - 100% (912 of 912)
   * - branches
     - 99.74%
     - 99.74% (383 of 384), ``rce_ring.sv`` line 121 as before

The survivors are mutant 91, the second-entry key number of ``rce_stage``
(now line 503), argued equivalent in the specification, and mutant 16, the
constant bit of the ``u_regs.nibble_full`` write. Its proof ended without a
verdict under the proof's 20 s CPU limit (an empty proof log), so it counts
as a survivor here, as in the Allocate queue head record. Two mutants of the
new lines joined the draw and were caught: ``link_hit[2]`` stuck at 0 in
``link_take`` (mutant 24, by ``random`` with seed 1) and ``link_take[3]``
stuck at 1 as the write condition of the link's key number and wait flag
(mutant 101, by ``keys``). No mutant fell in ``r7_check_select``.

Utilization
-----------

``make place-check`` ran on commit 6f61fa8's netlist in this worktree's build
folder (floorplan, scan, power grid and placement, 1,325 s and 2.0 GB for the
placement on two to four cores), and every floorplan and scan target was
met::

   ok   utilization at global placement: 54.54% (target 54% within 1, 16268 of 29826 um2)
        utilization placed: 57.23% (repair buffers included)
   floorplan and scan targets met

Main's RTL before the set decodes stood at 54.39% (not rerun here), so the
change alone spends 0.15 points. Main then took the valid-bit set decodes
(54.46% in their record). After main was merged into this branch (commit
04073a7), ``make synth`` gave 80,307 cells and 14,935.0 um2 (546.8 s, 4.8
GB), 62.0 um2 over the 14,873.0 um2 of the set decodes alone, and the
placement of ``make place-check`` printed::

   utilization at global placement 54.68% (16308 of 29826 um2)

which leaves 0.32 points under 55.0%. The check passed on that placement
(``floorplan and scan targets met``, 57.31% placed with the repair buffers). The placement's own timing report read -1,151.65 ps before
repair (ideal clocks), which was not compared with main's.

Not run
-------

No tree or route was run on the new RTL, so the family's slack on a layout
and its endpoint count are not measured, and the synthesis figures above have
no wires and no 5% derate. ``make synth-timing`` itself was not run, because
its rule starts OpenROAD on four threads; its script ran on two cores in a
session that added the path queries. ``make ci`` was not run as a whole, nor
``make alloc-lockstep`` and ``make table-lockstep``, whose units are
unchanged. Signoff's gatesim, equivalence and rtl checks, the
constraint check, the scan and reset simulations and ``signoff run --early``
were not run on the new netlist. The lockstep run is random stimulus, not a
proof, and it compares the registers that are not reset only from their first
load. Its stimulus keeps the staging buffer full in about a quarter of the cycles and
sends about 28% of completions to a disabled queue. Every keyed push waits
on its key, because the stimulus shows a key only from the edge after its
push. The per-queue list registers (first, second and last pointers, their
key numbers and flags, the list flags) still take the push through a decode
that abc merges with ``push_valid``, and the path from the queue enables
through ``queue_open`` into the drain arbiter was not changed.
