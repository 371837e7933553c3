Completion ordering model checking
----------------------------------

The completion ordering protocol of the specification (section Completion
ordering) is checked by two Murphi models in ``murphi/``. The message model
``rce_cpl_order.m`` treats every decision of the engine as one atomic step and
lets the host, the DMA writer, the freed-key link and software act in any
order. The pipeline model ``rce_cpl_pipe.m`` steps R7, R8 and the drain (pick,
read and load) one core cycle at a time, with the tables of ``rce_cq`` and
``rce_stage``. Both are checked with rumur 2025.02.02 from the Debian package.
The C that rumur writes is compiled with ``cc -std=c11 -O2 -mcx16``.

``make model`` runs both models and is not part of CI. Each model is run twice,
once with order marks and once with the traffic stop that checks progress,
because the two together would exceed five minutes. These four runs use four
threads. Before them, every rule of the specification that the models rely on
is taken out in turn, and the run must fail with the expected counterexample.
The rule-removed runs use one thread, so that the search order and the
counterexample are the same in every run. A run that passes where it should
fail, fails where it should pass, leaves a cover unreached or takes longer than
300 s fails ``make model``. ``murphi/run_model.py`` sets the model constants for
each run, and the generated files and logs are written to ``build/model/``.

Size
----

Both models use the smallest size at which requests meet: two completion
queues of three slots and three staging entries. The DMA writer buffer holds
two completions in the message model and three in the pipeline model, which
gives two and three credits. With two credits the drain never has a pick, a
read and a load in one cycle, because each of them holds a credit. The cover
of that cycle is not reached at two credits and is reached at three. Queues and
staging entries are scalarsets, so states that differ only by renaming are
explored once.

Message model
~~~~~~~~~~~~~

The message model holds, for each completion queue, the enable, tail, head
and phase, the staging list with its head and tail pointers and count, and a
flag for a doorbell on its way to the engine. The staging entries share one
next-pointer array with the free list, which is a FIFO as in ``rce_stage``.
A pop and a flush append at its tail and a push takes its head. The model
also holds the credit counter, the writer buffer in order, and the numbers of
freed keys pushed and accepted.

A response reaches the queue decision in one step. It frees a key or not, and
a response of a disabled queue is dropped. A completion is posted directly
when its queue is enabled and not full, its list is empty, its response freed
no key and a credit is available, or two while anything is staged. Otherwise
it is pushed. A completion whose response freed a key carries the key's number
as its barrier. The drain may pick any eligible queue, which covers the
round-robin order. The slot, the phase and the credit are reserved at the
decision. Disable frees the whole list at once. Software enables a queue
again only when no completion of the queue is left to write and no doorbell
of it is on its way, which is the rule of the interface (section Register
map).

The host releases one entry per doorbell, because two doorbells in a row
reach every state that one doorbell over two entries reaches. The writer
writes its oldest completion and returns its credit in the same step. The
freed-key link accepts a key at any time or not for as long as it likes.

Pipeline model
~~~~~~~~~~~~~~

Every step of the pipeline model is one core cycle in which every stage acts
on the state at the start of the cycle. The free choices of a cycle are the
queue of a response at R7, whether a new response is accepted, the queue that
the drain picks among the eligible ones and a disable write. The host and the
writer act between cycles, and their doorbells and credits enter through the
doorbell and credit port registers. Within the cycle the model

1. picks a queue when any queue is eligible and no splice is pending,
2. decides post or stage at R7,
3. reserves slot, phase and credit for the pick and the direct post,
4. reads the staging entry at the address that the pick of the previous cycle
   registered,
5. passes the completion register to the writer and loads it from the
   direct post or from the read data of the pick two cycles earlier,
6. takes a staging entry at the free head for a push, appends either the
   entry read in this cycle or a spliced list at the free tail, and updates
   the list pointers,
7. counts the credit and writes the head from the doorbell port register,
8. applies a disable and computes ``rsp_ready`` for the next cycle.

The stalls and bypasses are those that the specification states. The slot,
the phase and the credit are reserved at the pick, and one queue may be picked
in consecutive cycles. The pick pops the list head at its edge, and the
popped entry is on no list until the edge of its read, where it joins the free
list. A direct post is staged when any queue was picked two cycles before,
because that pick owns the output cycle, and when its own queue was picked in
the previous cycle, because that entry is still in the read stage. It needs
two credits while any completion is on a list. A completion whose response
freed a key is always staged. When a pop empties a list in the cycle of a push
to it, the head takes the pushed entry. A disabled queue's list is spliced two
cycles after the write, and the drain picks nothing in the two cycles after
the write. The responses R0 to R6 are represented by one stage between
acceptance and R7, and ``rsp_ready`` is asserted only while the free entries
cover that stage and the one response that the registered ready may still
admit. This is the rule of the specification with its depth scaled down.

The specification leaves four points open, which the model settles as
follows.

- The free list takes one append a cycle, either the entry read in that cycle
  or a spliced list, as in ``rce_stage``. The specification gives the splice
  delay so that the two never meet, and the model asserts that they do not
  (see M6).
- "Staged" in the two-credit rule means on a queue's list, which is what
  ``rce_stage`` counts. An entry in the read stage or in the read data has
  already reserved its credit, and while every list is empty no pick can take
  a second credit in the same cycle.
- A queue counts as draining while one of its picked entries is in the read
  stage or in the read data. In the other cycles in which the specification
  calls it draining, its list is not empty, which rules out a direct post by
  itself, so the flag is not kept as state.
- The key barrier is taken as passed when the completion is pushed, which is
  the case of an empty freed-key queue and ``key_ready`` high. A keyed
  completion therefore stages and drains with the timing that gives its load at
  n + 11. The barrier itself is checked in the message model.

Both queues start enabled with credits returned, and a disabled queue stays
disabled. The writer presents its credit through the port register, one credit
a cycle.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 60 10

   * - Property
     - How it is checked
     - Model
   * - Host slot ownership
     - At each reservation the slot equals the host's next slot, the host owns
       fewer than size - 1 slots and the phase equals the host's pass
     - both
   * - Staging entries and their data
     - Every entry is exactly once on the free list, on the list of its own
       queue or, in the pipeline model, in the read stage. Every list ends at
       its tail pointer, free entries hold no data, and the entry in the read
       stage holds a completion of the queue that was picked
     - both
   * - Order
     - A first and a second marked completion of one queue (any two, chosen by
       the checker) are written in response order, and neither is lost unless
       dropped by a disable
     - both
   * - Completion into its own queue
     - No completion reserved before a disable is written after the queue is
       enabled again
     - message
   * - Credits
     - The counter never goes below zero or above the writer buffer, credits are
       conserved, the writer never receives more than it holds
     - both
   * - Key before completion
     - No completion is handed to the writer while its freed key waits in the
       freed-key queue
     - message
   * - One completion per output cycle
     - The completion register is never loaded twice in one cycle
     - pipeline
   * - No post while draining
     - No direct post goes to a queue whose picked entry is in the read stage
       or in the read data
     - pipeline
   * - One append to the free list
     - The entry read in a cycle and a spliced list are never appended to the
       free list in the same cycle
     - pipeline
   * - Credit spent once
     - Two reservations in one cycle never find one credit
     - pipeline
   * - Flush alone on its list
     - No push or pick touches a list in the cycle that splices it
     - pipeline
   * - Progress
     - After the traffic stop, with no new response and no register write, every
       completion is written or dropped, otherwise rumur reports a deadlock
     - both

Order marks follow the data independence argument for first-in first-out
buffers. If any two completions of a queue can be marked and are always written
in order, then every two are. After the traffic stop every rule of the model
makes progress or repeats the state, so a completion that can never leave ends
in a state from which nothing moves. Rumur reports such a state as a deadlock.

Covers show that the collisions are reached. The message model reaches a
direct post while another queue has staged entries, a completion staged for
want of a second credit, a pick that takes the last free slot with more
entries staged, a keyed completion drained after its key, a disable that frees
a staged list and a doorbell that reaches a disabled queue. The pipeline model
reaches one queue picked in consecutive cycles, a pick, a read and a load in
one cycle, a direct post and a pick in one cycle, a pop that empties a list in
the cycle of a push to it, a disable that meets a push or a pick on its queue,
a direct post staged because a pick owns the output cycle, a direct post staged
because its queue's entry is in the read stage, a keyed completion staged on a
queue with nothing staged or in flight, and a read in the cycle after a disable
write while the disabled list is not empty.

Results
~~~~~~~

The figures below are from one ``make model`` run on four threads, with the
machine shared with other jobs.

================== ======== ==================================== =========== ========
Run                Model    Checks                               States      Time
================== ======== ==================================== =========== ========
``order_marks``    message  safety and order                     6,191,698   94 s
``order_progress`` message  safety and progress                  1,135,460   12 s
``pipe_marks``     pipeline safety and order                     1,465,729   81 s
``pipe_progress``  pipeline safety and progress                  332,122     13 s
================== ======== ==================================== =========== ========

Every run passes and every cover is reached. The state counts repeat exactly
from run to run, and the times vary with the load of the machine. ``make
model`` took 360 s in all, with the twelve rule-removed runs and the
compilation of sixteen verifiers.

Before the read stage, the pipeline model had two credits and kept the
draining flag as state. It explored 1,157,795 states in ``pipe_marks`` (105 s)
and 285,858 in ``pipe_progress`` (15 s), on two threads.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - ID
     - Case
     - Fix
   * - M1
     - A disable written in the cycle in which R7 pushes onto the queue's list
       or the drain pops it. A splice from the pointers at the start of that
       cycle loses the pushed entry (it is in no list and never freed) or frees
       the popped entry a second time
     - The list is spliced after the write. The write clears the enable at its
       edge, so from then on R7 drops the queue's completions and the drain
       cannot pick it. Since the read stage the splice waits two cycles (M6)
   * - M2
     - A completion posted or picked before a disable was still in the writer
       when software enabled the queue again. The writer put it into slot 0 of
       the new queue with phase 1, which the host reads as new
     - Software enables the queue again only after every such completion has
       been written (interface, section Register map). The engine has no check
       of its own. One would need the writer's buffer size to know when the
       writer is empty
   * - M3
     - A doorbell rung before a disable reached the engine after the queue was
       enabled again. With the new tail at 0, a stale head of 1 made the queue
       full, so its first completion was staged for good
     - Every doorbell rung before the disable reaches the engine before the
       enable, and the host rings none in between (interface, section Register
       map)
   * - M4
     - A key barrier judged by the difference between the accepted count and the
       key number alone. A staged completion that waits while half the number
       range of other keys is accepted reads as pending again, and with no more
       key traffic it never leaves
     - The barrier is judged by whether its number lies between the accepted and
       the pushed count (specification, section Completion ordering).
       ``rce_stage`` compares at the push and then keeps a barrier flag per
       staging entry, cleared when its key is accepted, which is equivalent
   * - M5
     - With the read stage, a completion of a queue picked in the previous
       cycle would be loaded one edge ahead of the picked entry if it were
       posted directly, although the queue's list is empty by then
     - The direct post also requires that its queue was not picked in the
       previous cycle. With that rule and the output cycle rule, no direct
       post reaches a draining queue, so no draining flag is needed.
       ``rce_cq`` checks the pick of the previous cycle per queue
   * - M6
     - A disable written in the cycle of a pick of any queue, with the splice
       in the cycle after the write. The pick's read frees its entry in that
       cycle, and the free list takes only one append a cycle
     - The splice waits until two cycles after the write, and the drain picks
       nothing in the two cycles after the write. Both are needed only because
       of the single append. A trial of the model that appends the read entry
       and the spliced list in one cycle, with the splice one cycle after the
       write, found no error in either run (1,342,418 and 307,058 states). Its
       cover of a read in the cycle after the write cannot be reached there
   * - M7
     - The pick hold in the second cycle after the write, the cycle of the
       splice, is a further stall. A pick in that cycle reads in the next one,
       after the splice
     - None needed. A trial with the hold in the first cycle only found no
       error in either run (1,467,303 and 332,502 states). ``rce_stage`` holds
       both cycles, as the specification states

Rules taken out
~~~~~~~~~~~~~~~

Each rule below is set false in one run of ``make model``, which must then fail
as listed. The traces are in ``build/model/<run>.log``.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Run
     - Rule taken out
     - Failure
   * - ``order_early_enable``
     - enable only after the writes
     - completion written into a later queue of the same number (M2)
   * - ``order_counter_compare``
     - windowed key barrier, counters mod 4
     - deadlock (M4)
   * - ``order_late_doorbell``
     - doorbells quiet across a re-enable
     - deadlock (M3)
   * - ``pipe_reserve_at_load``
     - reservation at the pick (DR1)
     - the credit that a pick found is spent by direct posts before its load
   * - ``pipe_head_from_pointer``
     - head takes the pushed entry (DR3)
     - the popped entry stays at the head of its list while it is read
   * - ``pipe_one_credit``
     - two credits while staged (DR14)
     - a pick and a direct post share one credit
   * - ``pipe_double_load``
     - pick owns the output cycle two cycles later
     - two completions in one output cycle
   * - ``pipe_post_behind_read``
     - no direct post on a queue picked in the previous cycle
     - direct post while the queue's entry is in the read stage (M5)
   * - ``pipe_free_at_pick``
     - entry freed at its read
     - entry on the free list while the banks read it, so a push in that cycle
       could write it on the read edge
   * - ``pipe_same_cycle_flush``
     - splice after the write (delay 0)
     - pushed entry lost (M1)
   * - ``pipe_flush_after_one``
     - splice two cycles after the write (delay 1)
     - read and splice append to the free list in one cycle (M6)
   * - ``pipe_pick_before_flush``
     - no pick in the two cycles after the write
     - a pick in the cycle after the write reads in the splice cycle (M6)

Limits of the models
~~~~~~~~~~~~~~~~~~~~

The models leave the following out.

- Resets. Both models start from the state after a core reset, with the
  credits returned. The pipeline model starts with both queues enabled.
- Queue sizes other than 3, the size written with a disable, and doorbells
  that are ignored because their head is too large or their queue number too
  high.
- The width of the counters. Key numbers run modulo 2 with a freed-key queue of
  one place, and modulo 4 in ``order_counter_compare``. The credit counter
  holds two credits in the message model and three in the pipeline model, not
  255.
- More than two queues, so the round-robin order and the bound of ``NUM_QP``
  picks before an eligible queue is served. Both models let the drain pick any
  eligible queue.
- The sustained drain rate. With three slots, at most two picks of one queue
  follow each other before the host frees a slot, and three picks in a row
  alternate between the queues. The rate of one completion a cycle at full
  size rests on the ``flood`` bench test.
- In the pipeline model, the key barrier, the enabling of a queue and every
  register write other than a disable. A disable may come in any cycle, also
  in the cycle after another, which is more often than the ring crossing
  allows.
- The response pipeline ahead of R7, which is one stage in the pipeline model
  and none in the message model, so the latencies of n + 8 and n + 11 are
  not checked. The send-retire link is left out too.
- The data of a completion. Only its queue and its order mark are kept, and
  the phase and slot are checked when they are reserved. That is equivalent
  because the writer writes in order and a reserved slot stays free until it
  is written. The macro's unknown word for a read and a write of one address
  is not modelled. The model shows instead that an entry in the read stage is
  on no list, so no push can write it.

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample gives one directed case. Responses are accepted at edge n,
so they reach the queue decision in cycle n + 7. Every case checks the
host-slot scoreboard, the order of completions per queue, ``STAGED`` back at 0
when the engine is idle, and ``DISABLED_DROP`` plus the completions seen equal
to the matched responses.

1. Reservation at the pick (DR1). Queue 0 has size 3. The writer returns one
   credit after reset. Response A on queue 0 is posted to slot 0. Responses B
   and C on queue 0 follow in the next two cycles and are staged for want of a
   credit. The writer then returns two credits on consecutive edges. B must go
   to slot 1. C must stay staged, because slot 2 would fill the queue, until
   the host rings head 1. C then goes to slot 2. No completion may be loaded
   without a credit.
2. Head takes the pushed entry (DR3). Queue 0 has one staged completion and no
   credit. A credit arrives so that the drain picks queue 0 in cycle t, and a
   response on queue 0 reaches the decision in cycle t. It is pushed. Both must
   leave, in response order, and a third response after them must be posted
   normally.
3. Two credits while staged (DR14). Queue 0 has one staged completion and the
   engine has no credit. One credit arrives, so that the drain picks queue 0
   in cycle t, while a response on the idle queue 1 reaches the decision in
   cycle t. The queue 1 completion must be staged and must leave only after
   the next credit. ``CREDITS`` must never read more than the writer's buffer.
4. Pick owns the output cycle. The drain picks queue 0 in cycle t, and a
   response on idle queue 1, with two credits available, reaches the decision
   in cycle t + 2. It must be staged, and ``cpl_valid`` must carry the queue 0
   completion first and the queue 1 completion in a later cycle.
5. Disable in the cycle of a push or a pick (M1). With the writer holding back
   credits, queue 0 receives one response every cycle for 20 cycles around the
   core edge of a ``CQ_CONFIG(0)`` write that disables it. The write is
   repeated with the response train shifted by one cycle each time over 12
   positions. In a second series a credit is returned so that the drain picks
   queue 0 in the cycle of the write. Afterwards ``STAGED`` must read 0, and a
   fill of queue 1 with queue 1 full must reach the same ``STAGED`` value as
   the same fill after reset, which shows that no entry was lost.
6. Enable after the writes (M2). The writer holds two completions of queue 0,
   and queue 0 is disabled. The bench's software model must wait until the
   writer has written both before it enables queue 0 again. The scoreboard
   fails any completion that reaches a queue enabled after its reservation.
   The first completion after the enable goes to slot 0 with phase 1.
7. Doorbells before an enable (M3). The host rings queue 0's doorbell in the
   last cycle before the disable write, and the enable follows once that
   doorbell has reached the engine. ``CQ_HEAD(0)`` must read 0 after the
   enable, and the next completion goes to slot 0. A doorbell to queue 0 while
   it is disabled is counted in ``DB_ERROR`` and leaves the head at 0 after the
   enable.
8. Key barrier after a long wait (M4). Queue 0 of size 3 is full and the host
   does not ring. A response on queue 0 frees a key. Its completion is staged
   and its key is accepted. Then 100 responses on queue 1 free keys, and every
   key is accepted, while queue 0 stays full. All traffic stops and the host
   rings queue 0. The staged completion must leave within a few cycles with no
   further key transfer.
9. No post behind a read. Queue 0 has one staged completion, whose response
   freed a key that is accepted at once, and the engine has two credits. The
   drain picks queue 0 in cycle t, which empties its list, and a response on
   queue 0 without a key reaches the decision in cycle t + 1. It must be
   staged and must leave after the picked completion, in the next slot.
10. Read in the cycle after a disable (M6). Queue 1 has two staged
    completions and queue 0 one. A credit is returned so that the drain picks
    queue 0 in the cycle of a ``CQ_CONFIG(1)`` write that disables queue 1.
    The queue 0 completion must leave, ``DISABLED_DROP`` must count both
    queue 1 completions, and ``STAGED`` must read 0 afterwards. The case is
    repeated with the credit returned one and two cycles later, so that queue
    0 is eligible in the cycles in which the drain picks nothing. Its
    completion must still leave, and a fill of queue 0 must then reach the
    same ``STAGED`` value as after reset.
11. Entry freed at its read. The writer holds back credits until ``rsp_ready``
    falls and the responses in flight have been staged. Credits then return
    one a cycle while responses are accepted again, so that the drain picks
    with few free entries and responses are pushed in the cycles of the
    reads. Every completion must leave with its own entry. The project's SRAM
    model returns an unknown word when one edge reads and writes one address,
    so a push onto an entry on its read edge shows as unknown data.
