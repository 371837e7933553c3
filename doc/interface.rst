Response and completion engine interface
========================================

The engine ``rce`` is one module with one parameter, ``NUM_QP``, the number of
queue pairs and completion queues. Its default of 48 is the value at which the
block is built, and values from 48 to 96 are allowed. Completion queue q
belongs to queue pair q. The internal design is described in the Response and
completion engine specification.

Edges are rising edges of ``clk`` unless a ring edge is named. A transfer on a
valid/ready link takes place at an edge at which valid and ready are both high.
Before its transfer, an input valid may fall and its data may change.
In the rules below, edge n accepts a response and edge m accepts an allocate,
and cycle k is the clock cycle that begins at edge k.

Ports
-----

Budgets are the external input or output delays, with a minimum of 0 ps. They
apply in ``func``, except for the test ports, whose budgets apply in ``shift``
and ``capture``. The edges are those of the L-shaped outline described in the
specification, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 22 24

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
   * - ``clk``
     - in
     - 1
     - 1.2047 ns
     -
     - west
   * - ``ring_clk``
     - in
     - 1
     - 8.0 ns
     -
     - west
   * - ``test_clk0`` to ``test_clk3``
     - in
     - 1 each
     - 10.0 ns
     -
     - west
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - asynchronous
     - none in ``func``, see Test ports
     - west
   * - ``rsp_valid``, ``rsp_data``
     - in
     - 1, 192
     - ``clk``
     - 480 ps
     - notch south side
   * - ``rsp_ready``
     - out
     - 1
     - ``clk``
     - 480 ps
     - notch south side
   * - ``alc_valid``, ``alc_data``
     - in
     - 1, 128
     - ``clk``
     - 480 ps
     - notch west side
   * - ``alc_ready``
     - out
     - 1
     - ``clk``
     - 480 ps
     - notch west side
   * - ``db_valid``, ``db_data``
     - in
     - 1, 32
     - ``clk``
     - 600 ps
     - south
   * - ``cpl_valid``, ``cpl_data``
     - out
     - 1, 160
     - ``clk``
     - 660 ps
     - south
   * - ``cpl_credit``
     - in
     - 1
     - ``clk``
     - 660 ps
     - south
   * - ``sr_valid``, ``sr_data``
     - out
     - 1, 32
     - ``clk``
     - 600 ps
     - west
   * - ``sr_ready``
     - in
     - 1
     - ``clk``
     - 600 ps
     - west
   * - ``key_valid``, ``key_data``
     - out
     - 1, 32
     - ``clk``
     - 660 ps
     - west
   * - ``key_ready``
     - in
     - 1
     - ``clk``
     - 660 ps
     - west
   * - ``rng_in_valid``, ``rng_in_data``
     - in
     - 1, 64
     - ``ring_clk``
     - 6.0 ns
     - west
   * - ``rng_out_valid``, ``rng_out_data``
     - out
     - 1, 64
     - ``ring_clk``
     - 6.0 ns
     - west
   * - ``rng_node_id``
     - in
     - 6
     - static
     - none, the path is bounded by one ``ring_clk`` period (8.0 ns)
     - west
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static in each mode
     - see Test ports
     - west
   * - ``scan_in``
     - in
     - 16
     - ``test_clk0`` to ``test_clk3``
     - 7.5 ns against its group's clock
     - west
   * - ``scan_out``
     - out
     - 16
     - ``test_clk0`` to ``test_clk3``
     - 7.5 ns against its group's clock
     - west

Every output is driven by a flop through at most one buffer. Every data and
valid input on ``clk`` is captured in a port register as its first cell. The
exceptions are ``sr_ready`` and ``key_ready``, which drive the advance of their output
stage directly. ``rsp_ready`` and ``alc_ready`` are flops, and ``cpl_credit``
is registered like the other inputs. The module header lists the ports in the
order clocks, resets, response, allocate, doorbell, completion, send retire,
freed key, ring and test.

Data outputs (``cpl_data``, ``sr_data``, ``key_data``, ``rng_out_data``) are
not defined while their valid is low and may be unknown in a four-state
simulation. Every valid and ready output is known from the first edge at which
its domain's reset is applied.

Field layouts
-------------

Response capsule (``rsp_data``)
   The command identifier (cid) holds the command index in bits 9:0 and the
   generation in bits 15:10.

   ======= ===================================================
   Bits    Field
   ======= ===================================================
   63:0    command specific, passed through
   79:64   submission queue head, passed through
   95:80   queue pair (submission queue identifier)
   111:96  cid
   112     phase as received
   127:113 status
   159:128 invalidate key
   160     key present
   191:161 reserved, ignored
   ======= ===================================================

Allocate (``alc_data``)

   ======= ===================================================
   Bits    Field
   ======= ===================================================
   9:0     command index
   15:10   generation
   31:16   host tag
   39:32   queue pair
   55:40   send work request index
   65:56   key index
   97:66   remote key
   98      key present
   127:99  reserved, ignored
   ======= ===================================================

Completion (``cpl_data``)
   Bits 127:0 are the received completion entry with three fields replaced.
   The status is replaced only when the key check failed and the received
   status is zero. The value 15'h4701 sets Do Not Retry with status code type
   7h and status code 01h.

   ======= ===================================================
   Bits    Field
   ======= ===================================================
   95:0    as received
   111:96  host tag of the command
   112     phase of the completion queue slot
   127:113 status as received, or 15'h4701
   143:128 slot index
   159:144 completion queue number (the command's queue pair)
   ======= ===================================================

Send retire (``sr_data``)
   Bits 31:16 hold the queue pair, zero-extended, and bits 15:0 the send work
   request index.

Freed key (``key_data``)
   The freed remote key.

Doorbell (``db_data``)
   Bits 31:16 hold the completion queue number and bits 15:0 the new head.

Response processing
-------------------

A response matches when the command valid bit of its command index is set, the
command's generation equals cid bits 15:10 and the command's queue pair,
zero-extended to 16 bits, equals the response's queue pair. A response that
does not match is dropped and counted in ``CMD_MISS``, and nothing else is
seen of it.

A matched response clears the command valid bit, sends one send retire,
decrements ``QP_OUTSTANDING`` of its queue pair and produces one completion on
the command's completion queue. When the response carries a key, the key check
passes if the command has a key, the valid bit of its key record is set and the
record equals the response's key. A passed check clears the record's valid bit
and sends the key on the freed-key link. A failed check frees nothing, counts
in ``KEY_MISMATCH`` and replaces a zero status. A response without a key frees
nothing and changes no key record.

================================= ======= ========= ============================ ==================
Case                              Retire  Freed key Completion                   Counter
================================= ======= ========= ============================ ==================
No match                          none    none      none                         ``CMD_MISS``
Match, no key in the response     one     none      one
Match, key check passes           one     one       one, after the freed key
Match, key check fails            one     none      one, zero status replaced    ``KEY_MISMATCH``
Match, completion queue disabled  one     as above  none                         ``DISABLED_DROP``
================================= ======= ========= ============================ ==================

The engine accepts one response and one allocate at every edge, including
back-to-back responses on one queue pair. ``rsp_ready`` is low during reset.
Outside reset it falls only when the staging buffer, the send-retire queue or
the freed-key queue could not take every response still in flight (see the
specification, section Response pipeline). While ``sr_ready`` and
``key_ready`` are high and completions can leave, it stays high.

Allocate link
-------------

An allocate writes the command entry at its command index, sets the command
valid bit and increments ``QP_OUTSTANDING`` of its queue pair. When the key
present flag is set, it also writes the remote key into the key record at its
key index and sets the record's valid bit. An allocate without a key leaves the
key record and its valid bit unchanged. An allocate whose queue pair is
``NUM_QP`` or more writes nothing and counts in ``ALC_ERROR``.

The write of an allocate accepted at edge m lands at edge w = m + 1, or later
while earlier allocates wait in the allocate FIFO or the allocate is held (see
Requests that meet). ``alc_ready`` is low during reset and falls only while
the allocate FIFO is nearly full.

The submission engine must not allocate a command index whose command is still
outstanding, nor a key index that an outstanding command uses. If it does, the
new entry replaces the old one and the counts are not corrected.

Completion link
---------------

The DMA writer takes ``cpl_data`` at every edge at which ``cpl_valid`` is high.
There is no ready. Each completion uses one credit, and every edge at which
``cpl_credit`` is high returns one credit. The engine counts up to 255
credits, so the writer's buffer must hold at most 255 completions. A credit
sampled at edge e can be used by a completion decided in cycle e + 1 or later.
After a core reset the engine holds no credit, and the writer returns its
credits from the first edge given in Resets.

Completions of one completion queue leave in the order in which their
responses were accepted, in the slots tail, tail + 1, and so on. The slot index
wraps from size - 1 to 0 and the phase inverts at each wrap. The first pass
after an enable uses phase 1. The queue is full when (tail + 1) mod size
equals head, so the engine never has more than size - 1 slots filled that the
host has not released through the doorbell. Completions of different queues
leave in an order that is not defined. A queue whose staged completion can
leave is served within ``NUM_QP`` drain picks.

A completion whose response freed a key is loaded into the completion register
no earlier than two edges after that key's transfer on the freed-key link, so
``cpl_valid`` for it is high at the earliest in the cycle that follows. The host
therefore never sees a completion before address translation has taken its
freed key.

Without contention, the completion of a response accepted at edge n is loaded
into the completion register at edge n + 8 and ``cpl_valid`` is high in cycle
n + 8. A completion whose response freed a key is loaded at edge n + 11 when
``key_ready`` is high and the freed-key queue is empty. Both stay within the
specification's bound of 11 cycles. Contention here means any of these: other
completions of the queue are staged or draining, a drain pick two cycles
before, fewer than two credits while any completion is staged, no credit, or a
full host queue.

Doorbell
--------

Every edge at which ``db_valid`` is high delivers one doorbell. A doorbell
sampled at edge e writes the head of its queue, and decisions from cycle e + 1
on use the new head. A doorbell is ignored and counted in ``DB_ERROR`` when its
queue number is ``NUM_QP`` or more, when the queue is disabled, or when the
new head is equal to or greater than the queue size. Any other head value is
accepted as written.

Send-retire and freed-key links
-------------------------------

Both are valid/ready links from an output stage at the west pins. Retires
leave in the order of the responses that matched, and freed keys in the order
of the responses that freed them. A matched response accepted at edge n
presents its retire on ``sr_valid`` from edge n + 4 at the earliest, and a
freed key on ``key_valid`` from edge n + 7 at the earliest. Each queue holds
16 entries behind its output stage. ``sr_valid`` and ``key_valid`` stay high
until their transfer.

Register ring
-------------

The ring carries one 64-bit frame per ``ring_clk`` cycle. ``rng_in_valid``
qualifies the frame, and a frame with ``rng_in_valid`` low counts as idle. The
block holds one ring node, whose number is the strap ``rng_node_id``. The node
has no register of its own that the master can address. Every register of the
map below is in the core domain and is reached through the node.

======= ==========================================================
Bits    Field
======= ==========================================================
63:62   opcode: 0 idle, 1 write, 2 read, 3 answer
61:56   node
55:32   register address of a request (word address)
31:0    write data, or read data of an answer
======= ==========================================================

The node decodes address bits 21:0 (frame bits 53:32). Address bits 23 and 22
(frame bits 55:54) must be zero.

A write or read frame whose node equals ``rng_node_id`` is consumed, and its
slot leaves as idle. Every other frame, answers included, is passed unchanged
with one ``ring_clk`` cycle of delay. A frame sampled at ring edge r is driven
on ``rng_out_valid`` and ``rng_out_data`` from ring edge r and reaches the next
node at ring edge r + 1. An idle frame may leave with ``rng_out_valid`` low.

Answer frames carry opcode 3, the node's own ``rng_node_id`` and a status.

======= ==========================================================
Bits    Answer field
======= ==========================================================
55:54   status: 01 write done, 10 read data, 11 error
53:32   request address bits 21:0
31:0    read data, or zero for a write or an error
======= ==========================================================

====== ============ ===========================================================
Status Meaning      Sent when
====== ============ ===========================================================
01     write done   a write was performed
10     read data    a read was performed, and bits 31:0 hold the register
11     error        address bit 23 or 22 is set, the address is unmapped, the
                    access writes a read-only register, it enables a disabled
                    queue with a size below 2, or the node sees the core in
                    reset (see Resets)
00     none         never sent
====== ============ ===========================================================

An access answered with an error leaves no effect. The node places its answer
in the first idle slot that reaches it, and an answer never displaces a frame.
The answer to a request sampled at ring edge r takes an idle slot sampled no
later than ring edge r + 8, or the first idle slot after it. A write takes
effect in the core before its answer is ready, so an access sent after the
answer sees it.

The ring master sends one access to a node at a time and waits for its answer
before it sends the next access to the same node. A request that reaches the
node while its previous access has not yet been answered is consumed and
dropped without an answer.

Register map
------------

Addresses are word addresses, and every register is read and written as one
32-bit word. Width is the number of bits that a register holds. Bits outside
its fields read as zero and are ignored on a write. A read has no side effect.
``CQ_CONFIG(q)``, ``CQ_TAIL(q)``, ``CQ_HEAD(q)`` and ``QP_OUTSTANDING(q)``
exist for q below ``NUM_QP``. Every address that the table does not list is
unmapped, including 000002h to 00000Fh, 000015h to 000017h, 00001Ah to
000FFFh, the queue addresses of q at or above ``NUM_QP`` and every address from
002000h up.

=================== ======================= ===== ======= ============ ==================================
Address             Name                    Width Access  Reset        Fields
=================== ======================= ===== ======= ============ ==================================
000000h             ``ID``                  32    RO      52434501h    [31:0] ID
000001h             ``PARAM``               24    RO      00008030h    [23:8] STAGE_ENTRIES, [7:0] NUM_QP
000010h             ``CMD_MISS``            32    counter 0            [31:0] COUNT
000011h             ``KEY_MISMATCH``        32    counter 0            [31:0] COUNT
000012h             ``DISABLED_DROP``       32    counter 0            [31:0] COUNT
000013h             ``DB_ERROR``            32    counter 0            [31:0] COUNT
000014h             ``ALC_ERROR``           32    counter 0            [31:0] COUNT
000018h             ``CREDITS``             8     RO      0            [7:0] CREDITS
000019h             ``STAGED``              8     RO      0            [7:0] STAGED
001000h + 4q        ``CQ_CONFIG(q)``        17    RW      0            [31] ENABLE, [15:0] SIZE
001001h + 4q        ``CQ_TAIL(q)``          17    RO      00010000h    [16] PHASE, [15:0] TAIL
001002h + 4q        ``CQ_HEAD(q)``          16    RO      0            [15:0] HEAD
001003h + 4q        ``QP_OUTSTANDING(q)``   11    RO      0            [10:0] OUTSTANDING
=================== ======================= ===== ======= ============ ==================================

RO registers answer a write with an error. A counter reads like an RO register,
and a write of any value to it clears it. The fields are as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Register
     - Field
     - Contents
   * - ``ID``
     - ID
     - engine identifier, "RCE" in ASCII and version 01h
   * - ``PARAM``
     - NUM_QP, STAGE_ENTRIES
     - the number of queue pairs and of staging entries (128). Both are
       constants, so ``PARAM`` reads 00008030h at the block's ``NUM_QP`` of
       48
   * - ``CMD_MISS``
     - COUNT
     - responses that matched no command
   * - ``KEY_MISMATCH``
     - COUNT
     - failed key checks
   * - ``DISABLED_DROP``
     - COUNT
     - completions dropped for a disabled queue. A disable that frees
       several staged completions counts them all in one cycle
   * - ``DB_ERROR``
     - COUNT
     - doorbells ignored
   * - ``ALC_ERROR``
     - COUNT
     - allocates dropped for a queue pair of ``NUM_QP`` or more
   * - ``CREDITS``
     - CREDITS
     - completion credits held, 0 to 255
   * - ``STAGED``
     - STAGED
     - staging entries in use, 0 to 128
   * - ``CQ_CONFIG(q)``
     - ENABLE, SIZE
     - enable and size of completion queue q. A write acts as listed below
   * - ``CQ_TAIL(q)``
     - TAIL, PHASE
     - slot and phase of the next reservation. ``CQ_TAIL`` shows the tail
       after every reservation, including those whose completion has not yet
       left. A disable leaves tail and phase as they were
   * - ``CQ_HEAD(q)``
     - HEAD
     - the head last written by an accepted doorbell, or 0 after an enable.
       A disable leaves it as it was
   * - ``QP_OUTSTANDING(q)``
     - OUTSTANDING
     - allocated commands of queue pair q that no response has matched yet,
       counted modulo 2,048

Counters are 32 bits wide and saturate at FFFFFFFFh. An event in the cycle of
a clear is counted after the clear.

A write to ``CQ_CONFIG(q)`` acts as follows.

- Enable 1 to a disabled queue enables it with the written size and sets tail
  0, head 0 and phase 1. A size below 2 makes the write an error, and the queue
  stays disabled with its old size.
- Enable 1 to an enabled queue changes nothing. The size field is ignored, and
  the write is not an error.
- Enable 0 to an enabled queue disables it and writes the size. Every
  completion of the queue still staged is freed and counted in
  ``DISABLED_DROP``. Completions already picked or posted still leave.
- Enable 0 to a disabled queue writes the size.

After a disable, every matched response of the queue gives either a completion
or one count in ``DISABLED_DROP``, never both and never neither.

A completion picked or posted before a disable is still written by the DMA
writer into the queue's old memory. Software must not re-enable the queue, or
give its memory to another queue, until every such completion has been
written, which takes no longer than the writer's turnaround after the disable.
The host rings no doorbell for the queue from the disable until the re-enable,
and every doorbell rung before the disable must have reached the engine before
the re-enable, because the engine applies it to the new queue.

Every register is in the core domain and is cleared only by ``rst_n``. The
table gives each register after a reset of one domain alone. The answers that
the node gives during each reset are described in Resets.

======================= ====================================== ========================
Register                Core reset alone (``rst_n``)           Ring reset alone
======================= ====================================== ========================
``ID``, ``PARAM``       unchanged (constants)                  unchanged
counters                0                                      unchanged
``CREDITS``             0, until the writer returns credits    unchanged
``STAGED``              0                                      unchanged
``CQ_CONFIG(q)``        0, every queue disabled with size 0    unchanged
``CQ_TAIL(q)``          00010000h (tail 0, phase 1)            unchanged
``CQ_HEAD(q)``          0                                      unchanged
``QP_OUTSTANDING(q)``   0                                      unchanged
======================= ====================================== ========================

A ring reset changes no register, but an access in progress at a ring reset
may or may not have been performed. A write that was performed changes its
register as it would without the reset.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
by two flops in its own domain and applied synchronously. The link partners on
the core clock (receive transport, submission engine, DMA writer, send queue
engine, address translation) share ``rst_n``.

Let F0 be the first edge of ``clk`` at which ``rst_n`` is low. The core logic
loads its reset state at edge F0 + 2, or F0 + 3 when the synchronizer resolves
late, and ``rsp_ready``, ``alc_ready``, ``cpl_valid``, ``sr_valid`` and
``key_valid`` are low from then on. Transfers accepted up to that edge are
discarded with the rest of the state, as the partners discard theirs.

Let E0 be the first edge of ``clk`` at which ``rst_n`` is high again. The core
logic leaves reset at edge E0 + 2, or E0 + 3 in the worst case, and
``rsp_ready`` and ``alc_ready`` rise after it and are high at edge E0 + 4.
``cpl_credit``, ``db_valid``, ``rsp_valid`` and ``alc_valid`` may be high
first at edge E0 + 4. They must be low at every edge from F0 up to E0 + 3. The DMA writer returns its credits
from edge E0 + 4.

The ring reset behaves alike on ``ring_clk``. Let G0 be the first ring edge at
which ``ring_rst_n`` is high again. Frames that reach the node before ring
edge G0 + 4 may be lost, and the master sends its first frame for sampling at
G0 + 4 or later.

================== ========================== ===================================================
Reset              Minimum low time           Clears
================== ========================== ===================================================
``rst_n``          40 ``clk`` cycles          command and key valid bits, queue state and sizes,
                                              credits, staging lists, every FIFO, counters,
                                              the crossing handshake on the core side
``ring_rst_n``     4 ``ring_clk`` cycles      ring node state, pending answer, the crossing
                                              handshake on the ring side
================== ========================== ===================================================

Data registers and the macro contents are not reset. In ``shift`` and
``capture`` the reset pins act directly, without the synchronizers.

Core reset alone
   The ring node keeps passing frames. It answers every access to this node
   with an error while it sees the core in reset, and never forwards such an
   access to the core. An access sampled from the 5th ring edge after ``rst_n``
   falls up to the first ring edge at which ``rst_n`` is high gets an error. An
   access sampled at or after the 4th ring edge after clk edge E0 + 4 is
   performed. An access in progress when ``rst_n`` falls, or sampled between
   these windows, is answered with either an error or its normal answer. An
   access answered with an error leaves no effect, because it was either never
   forwarded or performed before the reset, which then cleared it.

Ring reset alone
   The core keeps running and traffic is not disturbed. The node loads its
   reset state at ring edge F + 2, or F + 3, where F is the first ring edge
   with ``ring_rst_n`` low. A frame sampled before that edge is handled as
   without the reset, and an access taken so is in progress at the ring reset.
   Frames that reach the node after it, during the ring reset, are discarded
   and ``rng_out_valid`` is low. An access whose request to the core has risen
   before the ring reset is applied completes in the core and keeps its effect,
   but its answer is lost. An access that the node has taken but not yet passed
   to the core is discarded without effect. Seen from outside, an access in
   progress at a ring reset gets no answer and may or may not have taken
   effect, so the master repeats it after the ring reset. Every write is safe
   to repeat, except that a repeated counter clear also clears the events
   counted between the two writes.

Both resets
   Each acts as it does alone. The minimum lengths hold for any order and
   overlap.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one address or
resource. A response is accepted at edge n, and an allocate writes at edge w.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Allocate and response on one command index
     - The response is checked against the allocate's entry and valid bit when
       w is n + 2 or earlier, and against the previous entry and its valid bit
       when w is n + 3 or later. With the FIFO empty and no hold (w = m + 1),
       this means an allocate accepted up to one cycle after the response
       (m at most n + 1) is seen, and one accepted two or more cycles after it
       is not. For m - n from -3 to +1 the allocate's entry is seen, and for
       +2 and +3 the previous entry. A stale response of the previous
       generation therefore never matches the new command when m is at most
       n + 1.
   * - Allocate setting and response clearing one command valid bit at one edge
     - The set wins, and the allocate's command stays valid.
   * - Allocate key write and response key read on one key word
     - The key bank reads the word of a matched response that carries a key,
       and whose command has one, at edge n + 4. An allocate whose key write
       would land on that edge in the same bank and word (either record of the
       pair) is held one cycle, and this repeats while the condition holds.
       Both records are then read and written correctly. A held allocate also
       delays every allocate behind it.
   * - Allocate and response on one key record
     - The key check uses the allocate's key and valid bit when the key write
       lands at edge n + 5 or earlier, and the previous record when it lands
       at n + 6 or later. At n + 6 the allocate's set of the valid bit wins
       over the response's clear.
   * - Allocate and response on one queue pair's outstanding count
     - Both apply at their edges. A read sees an increment from edge w + 1
       and a decrement from edge n + 3. An increment and a decrement at one
       edge leave the count unchanged.
   * - Doorbell and completion decision on one queue in one cycle
     - The decision uses the head before the doorbell. Both take effect.
   * - Doorbell and ``CQ_CONFIG`` write on one queue at one edge
     - The doorbell is checked against the configuration before the write, and
       the write then applies. An enable sets head 0 over the doorbell's head.
   * - Drain pick and direct post for one output cycle
     - A drain pick owns the output cycle three edges after it, and a
       completion that would be posted directly two cycles after the pick is
       staged instead. A completion of the picked queue that would be posted
       directly in the cycle after the pick is staged too.
   * - Drain pick and direct post on the last credit
     - While any completion is staged, a direct post needs at least two
       credits, so a pick and a post in one cycle never take the same credit.
   * - Credit return and credit use at one edge
     - Both apply.
   * - Pop and push on one staging list in one cycle
     - When the pop takes the last entry, the pushed entry becomes the head,
       and the queue keeps draining in order.
   * - Disable and completions of the queue in flight
     - Completions picked or posted before the disable takes effect leave.
       Every other completion of the queue, staged or still in the pipeline,
       is dropped and counted.
   * - Counter clear and counter event in one cycle
     - The counter reads the events of that cycle after the clear.
   * - Ring access during a core reset
     - See Core reset alone.
   * - Ring access during a ring reset
     - See Ring reset alone.
   * - Second access to the node before the first is answered
     - Consumed and dropped without an answer.

Test ports
----------

``test_mode`` and ``scan_en`` are static within a mode.

=========== ============= =========== ==========================================
Mode        ``test_mode`` ``scan_en`` Clocks
=========== ============= =========== ==========================================
``func``    0             0           ``clk`` and ``ring_clk``, test clocks low
``shift``   1             1           ``test_clk0`` to ``test_clk3``
``capture`` 1             0           ``test_clk0`` to ``test_clk3``
=========== ============= =========== ==========================================

Scan chain c of group g runs from ``scan_in[4g + c]`` to ``scan_out[4g + c]``,
with c from 0 to 3, and is clocked by ``test_clk<g>``. The test clock
controller stops the four test clocks while ``scan_en`` changes between the
last shift cycle and the capture cycle. In ``shift``, ``rst_n`` and
``ring_rst_n`` are held high. In ``capture`` they are inputs with a 1.0 ns
budget, ``rst_n`` against ``test_clk0`` and ``ring_rst_n`` against
``test_clk3``. Before scan insertion, the RTL ties
``scan_out`` low and leaves ``scan_in`` unread.
