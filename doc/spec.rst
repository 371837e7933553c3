Response and completion engine specification
============================================

The response and completion engine (``rce``) closes NVMe-oF commands on the
initiator side of the NIC. The receive transport hands it parsed response
capsules, and the submission engine hands it one allocate for every command it
sends. For each response the engine finds the outstanding command by its
command identifier, retires the send work request linked to it, frees the
remote key that the capsule invalidates and posts the host completion in slot
and phase order on the command's completion queue. It accepts one response and
one allocate in every core cycle, 830.08 million a second, including
back-to-back responses on one queue pair.

The NIC holds two engines, one per 400GbE port, which differ only in their
ring node number. Each is placed flat in ASAP7 as the single level ``rce``, in
an L-shaped outline whose notch holds the receive packet buffer. Ports, fields,
protocols, registers and reset behaviour as seen from outside are given in the
Response and completion engine interface. The number of queue pairs,
``NUM_QP``, may be set from 48 to 96. It was planned at 64 and is set to 48,
the smallest value allowed, which gives the planned size of about 80,000 cells
(see Budgets). Completion queue q belongs to queue pair q.

Units
-----

Every unit is one module in its own file. SRAMs, clock gates, clock muxes and
synchronizers sit behind the wrappers ``rce_sram_128x64``, ``rce_icg``,
``rce_clk_mux`` and ``rce_sync``. Common sizes and types are in ``rce_pkg``.

=================== ===== ===========================================================
Unit                Group Function
=================== ===== ===========================================================
``rce_rsp_in``      0     response port register, field split, ``rsp_ready``
``rce_cmd_table``   0     eight command banks, command valid bits, match, forwarding
``rce_alloc``       3     allocate port register and FIFO, table writes, A1 hold
``rce_key_table``   0     four key banks, key valid bits, key check, freed-key queue
``rce_cq``          1     per-queue size, enable, tail, phase and head, doorbells,
                          post or stage decision
``rce_stage``       2     staging banks, per-queue lists, free list, drain arbiter
``rce_cpl_out``     3     completion register, credit register and counter
``rce_retire``      3     send-retire queue, outstanding count per queue pair
``rce_regs``        3     register map in the core domain, core side of the crossing
``rce_ring``        3     ring node on the ring root, ring side of the crossing
``rce_clk_ctrl``    3     group and ring clock roots, reset synchronizers
=================== ===== ===========================================================

The group is the scan and test clock group of the unit's flops (see Clocks and
test). The completion path (``rce_cq`` with ``rce_stage``) carries the
ordering protocol and is model-checked before its RTL is written.

Response pipeline
-----------------

A response accepted at edge n moves one stage per cycle and never stalls. Each
stage is named by the edge that registers its result.

====== ======== ==============================================================
Stage  Edge     Work registered at the edge
====== ======== ==============================================================
R0     n        capsule in the port register
R1     n + 1    index decode, read address taken by one command bank
R2     n + 2    read data, bank select, allocate forwarding into the entry
                register, command valid bit read
R3     n + 3    generation and queue-pair compare, command valid bit
                cleared, retire pushed
R4     n + 4    read address taken by one key bank, outstanding count
                decremented
R5     n + 5    key record selected and forwarded into the record register
R6     n + 6    key compare, key valid bit read and cleared, freed key pushed,
                completion entry built
R7     n + 7    entry, queue number and key barrier carried to the queue state
                at the south edge
R8     n + 8    queue state read and written, post or stage, completion
                register loaded for a direct post
====== ======== ==============================================================

Three state loops close in one cycle: the command valid bits at R3, the key
valid bits at R6 and the queue tail and phase at R8. Each loop writes its state
in the cycle that it is read, so the next response sees the previous one's
update. A response that misses at R3 goes no further. The key bank is read at
R4 only for a matched response that carries a key and whose command has one.

The command valid bit is read one stage early. R2 takes it into a flop
together with the clear that the response ahead makes on the same edge and
with an allocate set on that edge, so the R3 match starts from a flop instead
of a 1,024-way select and still sees every update.

The outstanding count is decremented at R4 from a registered copy of the R3
match, which keeps the match out of the count adders. A status read of the
count subtracts a decrement that is still waiting, so ``QP_OUTSTANDING`` reads
as if the count had changed at R3.

Allocate forwarding keeps the R3 compare on the entry whose valid bit it
reads. An allocate write that lands on the command bank's read edge (n + 1), or
on the entry register's edge (n + 2), replaces the read data with the
allocate's entry. The first case also hides the unknown data that the macro
gives when one edge reads and writes the same word. The key record register
forwards in the same way at R5 for a key write landing at edge n + 5.

``rsp_ready`` is a flop. It is loaded high only when each of the staging
buffer, the send-retire queue and the freed-key queue has room for every
response that has not yet reached its push stage (R8, R3 and R6), plus the
response accepted at the coming edge and the one that the new value admits.
The staging buffer needs at most 10 free entries by this rule, the freed-key
queue 8 and the send-retire queue 5, and a slightly larger count is allowed.

Allocate path
-------------

An allocate accepted at edge m is held in the A0 port register. Stage A1 takes
the allocate from A0, or from the head of the four-entry allocate FIFO when
earlier allocates wait there, and writes at edge m + 1 when nothing waits. A1
writes the command word, writes the key record as a masked half word when the
allocate has a key, sets the command valid bit and, with a key, the key valid
bit, and increments the outstanding count, which rises at the edge after the
write (w + 1). An allocate whose queue pair is ``NUM_QP`` or more writes
nothing and is counted.

The allocate FIFO is a queue of four entries in flops, and its entry 0 is
always the head. A pop moves every entry down one place, and a push writes A0
into the first entry that is free after the move. A1 is a 2:1 select between
entry 0 and A0, and it carries the command word, the key record and their
indices to the macros and to the forwarding compares. The select is driven by
``head_select``, a copy of the queue's valid flag, so that placement can put
it beside A0 and entry 0 instead of with the count.

The valid bits are set without that select. The queue-pair check and the A1
hold are worked out for entry 0 and for A0 apart, each from its own entry,
and each table receives both candidates as a write enable and an index
(``wr_head_valid`` with ``wr_head_index``, ``wr_port_valid`` with
``wr_port_index``, and the ``kwr_`` pairs for the key table, whose enables
also require the key-present flag). The head's enables leave out the valid
flag, since they are used only while the select is high.

Each table predecodes both candidates' indices into one-hot lines in three
groups: 16 upper lines from bits 9:6, which also carry the write enable, 8
middle lines from bits 5:3 and 8 lower lines from bits 2:0. The table's own
copy of the queue's valid flag (``wr_select``, ``kwr_select``) selects the
head's or the port register's 32 lines. The selected middle and lower lines
form 64 offset lines (bits 5:0), and the set of valid bit i is the AND of
upper line i / 64 and offset line i mod 64. The set vector therefore equals
the decode of the A1 write enable and index in every cycle, and the valid bits
change exactly as with one decode behind the A1 select. The select acts on 32
lines instead of 1,024 set bits, and each upper line, which carries the latest
input, drives 64 final gates. All four flags carry a keep attribute, because
synthesis merges equal flops.

=============== ======== ==========================================================
Register        Bits     Function
=============== ======== ==========================================================
``a0``          99       A0, loaded at every edge at which ``alc_ready`` is high
``a0_valid``    1        A0 holds an accepted allocate
``queue``       4 x 99   waiting allocates, ``queue[0]`` the head
``queue_count`` 3        allocates in the queue, 0 to 4
``head_valid``  1        the queue is not empty, for the push, pop and count
``head_select`` 1        copy of ``head_valid`` for the A1 select
``wr_select``   1        copy of ``head_valid`` for the command set lines
``kwr_select``  1        copy of ``head_valid`` for the key record set lines
``alc_ready``   1        ready for the next edge (see below)
=============== ======== ==========================================================

A1 holds its allocate for one cycle when its key write would land on the edge
at which R4 reads the same key bank and word, and checks again in the next
cycle. The macro returns unknown data for the whole word when a read and a
write meet on one edge, so without the hold the other record of the pair would
be read wrongly. The command banks need no hold, because forwarding replaces
the read. ``alc_ready`` is a flop, loaded high only when the FIFO can take the
allocate in A0, the one accepted at the coming edge and the one that the new
value admits.

Memories
--------

All fourteen macros are ``fakeregfile_128x64`` (128 words of 64 bits, one read
and one write port, bit write mask), each instantiated as ``u_macro`` inside an
``rce_sram_128x64`` that ties the read and write clocks together. The kit
provides no usable behavioural model, so ``models/fakeregfile_128x64.sv`` is the
project's own. It registers read data at the read edge when the read enable is
high and holds it otherwise, writes under the mask at the write edge and
returns an unknown word when one edge reads and writes the same address. Memory
contents are not initialized.

=================== ====== ================================= ============ ================
Memory              Macros Contents                          Read at      Written by
=================== ====== ================================= ============ ================
Command table       8      1,024 command entries             R1           A1
Key records         4      1,024 remote keys, two a word     R4           A1, half word
Completion staging  2      128 completion entries, 128 bits  drain read   R8 push
=================== ====== ================================= ============ ================

The instances are ``u_cmd_bank0`` to ``u_cmd_bank7`` in ``rce_cmd_table``,
``u_key_bank0`` to ``u_key_bank3`` in ``rce_key_table`` and ``u_stage_lo`` and
``u_stage_hi`` (bits 63:0 and 127:64) in ``rce_stage``. Command index i lives in
bank i[2:0], word i[9:3]. Key index k lives in bank k[2:1], word k[9:3], and in
bits 31:0 of the word for k[0] = 0 or bits 63:32 for k[0] = 1.

=========== ====================================
Bits        Command entry field
=========== ====================================
15:0        host tag
23:16       queue pair
39:24       send work request index
49:40       key index
55:50       generation
56          key present
63:57       zero
=========== ====================================

The 2,048 valid bits of commands and key records are flops. Invalidation
clears a flop and never writes a macro, so every macro has exactly one writer
and one reader. A staging entry freed by a drain pick returns to the free list
at the edge of its read, so a push can never write it on that edge.

Completion ordering
-------------------

Each completion queue has an enable, a size (2 to 65,535 slots), a tail, a
phase and a head. Enabling a queue sets tail 0, head 0 and phase 1. A queue is
full when (tail + 1) mod size equals head. Posting a completion reserves the
slot at the tail, the current phase and one credit at the moment of the
decision, not when the completion leaves. The tail then advances, and the phase
inverts when the tail wraps to 0. Because the tail already counts every
reservation, "full" is always judged after reservations.

A completion reaches its queue decision in cycle n + 7 and is handled in one of
three ways.

1. When the queue is disabled, the completion is dropped and counted.
2. It is posted directly, and the completion register is loaded at edge
   n + 8, when every condition below holds.

   - The queue's staging list is empty.
   - The queue is not full.
   - No queue was picked by the drain two cycles before, so the output
     cycle is free.
   - The queue was not picked by the drain in the previous cycle.
   - A credit is available, or two while any completion is staged in any
     queue.
   - The response freed no key.

3. Otherwise it is pushed onto its queue's list in the staging buffer at edge
   n + 8. A completion whose response freed a key carries that key's sequence
   number as its key barrier.

The drain arbiter picks at most one queue a cycle. A queue is eligible when it
is enabled, its list is not empty, its head entry has no barrier or its freed
key has been accepted on the freed-key link, it is not full and a credit is
available. The search is round-robin in increasing queue number, starting after
the queue picked last, so one queue can be picked in consecutive cycles and a
single staged queue drains at one completion a cycle. A pick in cycle t
reserves slot, phase and credit and pops the list head at edge t + 1, where the
popped address is registered. Both staging banks read that address at edge
t + 2, and the entry is loaded into the completion register at edge t + 3 with
the reserved phase in bit 112. The read stage keeps the pointer select of the
pick out of the bank address and the free list. A direct post decided in cycle
t + 2 would load on the same edge, so it is staged instead. A pick and a
direct post in one cycle take two credits, which the two-credit rule provides.

A queue counts as draining from its first pick until its last picked entry is
loaded into the completion register. It takes no direct post meanwhile,
because its list is not empty in the cycle of a pick, its last entry is in the
read stage in the next cycle, and the output cycle is taken in the cycle after
that. A new completion therefore never overtakes a
staged one, and completions of one queue leave in the order of their
responses. When a pop empties a list in the
same cycle as a push to it, the head takes the pushed entry.

The staging buffer holds 128 entries of 128 bits in ``u_stage_lo`` and
``u_stage_hi``. Next pointers (7 bits an entry), per-queue head and tail
pointers and counts, the free list and the key barriers are flops. Disabling a
queue splices its whole list onto the free list two cycles after the
disabling write and counts every entry freed as a drop. The drain picks nothing
in the two cycles after the write, so the read of a pick made in the write's
own cycle frees its entry before the splice. Splicing in the write's own cycle
would lose an entry pushed or free an entry popped in that cycle (finding M1 of
the model checking). Entries already picked still leave.

The post decision and the drain pick each close a loop through the queue state
in one cycle, so the state they read is registered ahead. The list flags (one,
two, three or more entries), the readiness of every list head, the full test of
every queue and the credit flags (one, two or more credits) are flops. Each is
loaded from values formed before the pick or the post of the cycle is known,
and the pick or the post only selects among them. The readiness of a head is
formed for the next cycle twice, with and without a pick of its queue. The full
test is made for both outcomes of the advance, against the next slot and
against the slot after it, which each queue keeps in flops. The doorbell's
queue compare is made ahead of its port register, which holds the new head
and the one-hot queue select (``db_select``). After the register, every queue
compares the new head with its own size, and the full test against the new
head is made once, on the slots of the queue that ``db_select`` names. The
size check stays behind the register, because a 16-bit compare from the
doorbell pins, which would also have to take a ``CQ_CONFIG`` write of the same
edge, does not fit the input window. The entry count of a list
follows each push and pop one cycle late, because only the splice of a disabled
queue reads it, and the drain is held off for two cycles before the splice. The
arbiter searches in groups of eight queues. The first group that holds a
request above the queue picked last wins, or else the first group with any
request, and the lowest such queue in that group is picked.

The post decision and the push that follows from it cross from ``rce_cq`` (group
1) to ``rce_stage`` (group 2), so they must fit the data delay of a register
path between groups (see Clock tree targets). The decision reads the enable and the
blocked flags of its queue through a copy of the one-hot queue select
(``r7_check_select``) that drives nothing else. The other loads of
``r7_select`` (the slot and phase selects, the advance, and the push decode and
last-pointer select of the staging unit) and their buffer tree stay out of the
decision. The push (``push_valid``) is still known late in the cycle. Every
link entry therefore decodes without it whether it is the last entry of the
pushed queue's list and whether it is the tail of the free list.
``push_valid`` gates the first, which loads the entry's next pointer with the
free head and writes its key number and wait flag, and chooses the free-link
condition that goes with the second, which loads the appended head.

Freed keys are numbered in push order modulo 64. A barrier has passed unless
its number lies in the window from the count of accepted keys up to the count
of pushed keys. At most 17 keys (16 in the queue and one in the output stage)
are pushed and not yet accepted, so a key that is still waiting always lies in
the window and no completion leaves before its key. An entry whose key was
accepted 47 or more keys earlier can fall into the window again and then waits
until the keys in the window have been accepted. This delays it but never
blocks it for good.

The window test is made once, at the push. After that, every staging entry
that links to a waiting completion holds that completion's barrier flag. The
flag is cleared when the key with its number is accepted and set again when a
later completion with the same number is pushed and waits, so a list refilled
after a pick reads one flag and no key number. The two head entries of every
list keep their numbers and flags in per-queue flops.

Credits are counted in ``rce_cpl_out`` by an 8-bit counter that is zero after
reset, rises by one for every credit taken into the credit port register and
falls by one for every reservation, up to two in a cycle. The next count and
the two credit flags are chosen from values formed before the reservations of
the cycle are known.

Output links
------------

The send-retire and freed-key links each have a 16-entry FIFO in flops and an
output stage at their west pins. ``sr_ready`` and ``key_ready`` drive the
advance of their output stage directly, with no register between the pin and
the stage's load enable. A registered ready would see each transfer a cycle
late, so the stage would either repeat an item or run at half rate and hold
``rsp_ready`` to one response in two cycles. Every freed-key transfer also
advances the count of accepted keys used by the key barrier.

Register ring
-------------

The ring node in ``rce_ring`` runs on the ring root. It passes foreign frames
with one cycle of delay, consumes write and read frames addressed to its
``rng_node_id`` and answers them in the first idle slot. Accesses to the core
registers cross between the two domains through a four-phase request and
acknowledge handshake. Each handshake signal passes a two-flop ``rce_sync`` in
the receiving domain. The address, write data and write flag are held stable
while the request is high, and the core's status and read data are held while
the acknowledge is high, so the multi-bit fields are qualified by the
handshake and need no synchronizer. The ring raises a new request only while
its synchronized acknowledge is low. The core's reset state reaches the node
through one more ``rce_sync`` on the ring root, and while the node sees the
core in reset it answers every access with an error and never raises the
request.

Every path of the crossing, from its launching flop to its first capturing
flop, is bounded at 1.2 ns without clock latency and is excluded from hold
analysis. The receiving domain uses a held field no earlier than two of its own
edges after the request or acknowledge has reached its first synchronizer flop,
so a held field may arrive up to nearly two core periods after the request. The
1.2 ns bound keeps every field within one core period of the handshake signal
that qualifies it.

A status read takes the enable, size, tail, phase and head of the addressed
completion queue from ``rce_cq``, which loads them into ``stat_cq_enable``,
``stat_cq_size``, ``stat_cq_tail``, ``stat_cq_phase`` and ``stat_cq_head`` at
every edge under a one-hot queue select, ``stat_select``. ``rce_regs`` decodes
the select from bits 9:2 of the held ring address and loads it at the edge that
loads ``access_addr``, so the queue compares lie on the crossing path, inside
its bound, and the status registers are loaded from the select's flops through
AND-OR trees alone. The select resets to queue 0, the queue of a reset
``access_addr``. A value of ``NUM_QP`` or more in bits 9:2 selects no queue,
and the status fields are then zero. ``rce_regs`` samples the status registers
two edges after the select is loaded, at the end of the answer cycle, so each
step of the status read is a single-cycle path with no timing exception. The
outstanding count of ``rce_retire`` is still selected by ``stat_index``, which
is bits 9:2 of ``access_addr``.

The five event counters of the register map take each event one edge after
its source registers it. A counter clear is decoded in the cycle before the
answer and registered, so it still acts in the answer cycle. Bits 31:8 of a
counter change only on a carry out of the low byte. Each nibble of them has a
flag that is set while the nibble is all ones, so the next value of bits 31:8
is prepared from flops alone and the carry only selects it, instead of running
a 32-bit carry chain behind the event.

Clocks and test
---------------

============== ========== ================================================================
Clock          Period     Source and use
============== ========== ================================================================
``clk``        1.2047 ns  core clock, 830.08 MHz, the 106.25 Gb/s lane rate over 128 bits
``ring_clk``   8.0 ns     register ring, 125 MHz, asynchronous to ``clk``
``test_clk0``  10.0 ns    shift group 0, rising at 0 ns, falling at 5 ns
``test_clk1``  10.0 ns    shift group 1, rising at 2.5 ns, falling at 7.5 ns
``test_clk2``  10.0 ns    shift group 2, rising at 5 ns, falling at 10 ns
``test_clk3``  10.0 ns    shift group 3 and the ring root, rising at 7.5 ns, falling at 12.5 ns
============== ========== ================================================================

``rce_clk_ctrl`` builds five clock roots with ``rce_clk_mux``. Group root g
(``clk_g0`` to ``clk_g3``) selects ``clk`` when ``test_mode`` is low and
``test_clk<g>`` when it is high. The ring root selects ``ring_clk`` in
``func`` and ``test_clk3`` in test mode, so the ring flops shift with group 3.
The four test clock phases come from the chip's test clock controller at
100 MHz, and their waveforms are the same in ``shift`` and ``capture``, which
differ only in ``scan_en``.

The flops are divided into the four groups by unit (see Units), so that no group
holds much more than a quarter of the flops. At NUM_QP = 64 the groups hold
about 3,900, 4,500, 4,800 and 2,200 flops before scan (Yosys count on the RTL),
since a unit is never split and the ring must stay in group 3. Each group holds four scan chains, sixteen in all,
balanced in length within the group. No chain crosses a group, so no chain
needs a lock-up latch. The four reset synchronizer flops are the only flops
outside the chains. Functional clock gating uses ``rce_icg``, a wrapper around
``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``, and synthesis may
infer further gates of the same cell with the test enable tied to ``scan_en``.

Every path between groups is timed in every mode. With the 2.5 ns stagger, the
shortest setup window between groups is 2.5 ns, more than twice the core
period that the paths are built for. The tightest hold check between groups
keeps 2.5 ns less the difference in tree latency between the two roots, so
the paths between groups need no hold buffers for ``shift`` and ``capture``
at FF. Keeping the stagger in ``capture`` avoids a hold check that would
depend on four separate clock pins switching within the 8 ps hold uncertainty.
In a capture cycle the groups capture in the order 0, 1, 2, 3, and pattern
generation must model that order. The ring root and the group 3 root both
carry ``test_clk3`` in test mode and exchange data on the same edge, so the
tree balances them against each other.

The macro clock pins are taken from their group's tree ahead of the registers
that launch the macro inputs, so that hold repair needs fewer delay cells at
the macro inputs (see Macro hold in Budgets). The lead is reported, and the
hold check at the macro inputs is the requirement.

In the layout each root mux stands beside its clock pins on the west edge,
fixed before the tree is built, and the tree's buffers carry the distance to
the group's registers. A clock gate that synthesis gives more than 24
registers is split into clones of the same cell, one for each group of at most
24 registers by place. Each clone takes the gate's clock, enable and test
enable, so the gated branches stay short and the gate's clock pin arrives
close to the registers that launch its enable.

Clock tree targets
~~~~~~~~~~~~~~~~~~

A register path between two groups in ``func`` shares only the ``clk`` port
and the buffers above the root muxes, about 50 ps at SS. The rest of both
clock paths is not common, so the launch side pays the 5% late derate and the
capture side the 5% early derate, beside the skew between the two sinks. The
tree is given a tenth of the core period at SS, 120 ps, of every register
path. Of these, 40 ps are the derate on the clock paths that are not common,
60 ps the skew within a group and 20 ps the offset between group means. The
derate share bounds the insertion delay L, since 0.05 x 2 x (L - 50 ps) must
stay within 40 ps, so L is at most 450 ps. A register path between groups
therefore keeps 1,204.7 ps - 36 ps - 120 ps = 1,049 ps of late-derated data
delay, about 1,000 ps before derate.

At FF the tree's cells take 0.57 of their SS delay (``BUFx12f_ASAP7_75t_L``
at 46 fF and 40 ps of input slew in the kit's Liberty), so the FF targets are
the SS ones scaled by 0.57. There they bound hold repair, because every
picosecond of skew or offset that a short path sees has to be made up by a
delay cell. The clock slew limit of ``signoff`` is 60 ps at the typical
corner. The same buffer's output slew is 1.45 times its typical figure at SS
and 0.77 times at FF, which gives 85 ps and 45 ps.

Below its root mux a group's tree is the same in every mode, so the insertion
delay and skew targets hold in ``shift`` and ``capture`` as well. The test
phases are 2.5 ns apart, so the offset between groups in test mode only needs
to stay small against the stagger, and a tenth of it is allowed. Group 3 and
the ring both run on ``test_clk3`` in test mode and exchange data on one edge,
so their offset there has the functional target. ``ring_clk`` is asynchronous
to ``clk`` in ``func``, so the ring has no offset target in that mode.

Every figure is the late rising arrival at a sink, counted from its group
clock's own edge at the port. Skew is the latest less the earliest arrival in
the group, and the offset is the difference of two groups' mean arrivals.

=========================== ============================ ================ ======== ==========
Figure                      Sinks                        Modes            SS       FF
=========================== ============================ ================ ======== ==========
insertion delay, latest     registers of g0 to g3, ring  all              450 ps   255 ps
skew within a group         registers of g0 to g3, ring  all              60 ps    35 ps
offset of group means       each pair of g0 to g3        ``func``         20 ps    12 ps
offset of group means       each pair of g0 to g3        test             250 ps   250 ps
offset of group means       g3 and ring                  test             20 ps    12 ps
clock slew                  every sink                   all              85 ps    45 ps
macro clock lead            every macro                  ``func``         reported reported
=========================== ============================ ================ ======== ==========

The two flops of the core reset synchronizer are clocked from the g0 root
net ahead of the tree, so they are held to the slew target only. The clock
report (``make clock-report``) measures every figure in each mode at SS and FF
and fails on a figure beyond its target, on a group without sinks and on a
sink that no group clocks. Its limits are those of this table, in
``scripts/clock_limits.txt``.

Resets
------

``rst_n`` is synchronized by two flops on the group 0 root and ``ring_rst_n``
by two flops on the ring root. Both synchronizers belong to ``rce_clk_ctrl``
but sit in no chain, so the group of that unit applies only to any other flop
it may hold. Each synchronized reset is applied
synchronously, and no flop has an asynchronous reset. In test mode the reset
pins replace the synchronized resets, so every other flop stays controllable
from the chains. A core reset clears every valid bit, queue state and size,
credit, staging list, FIFO and counter, and the core side of the crossing.
Data registers and macro contents are not reset.

A two-flop synchronizer takes ``rst_n`` at its first edge high (E0), or one
edge later when the first flop resolves late. Its output then changes one edge
after that, and the logic loads its first state from inputs at the next edge,
which is E0 + 2 or at worst E0 + 3. Every port register therefore takes its
input normally from E0 + 3 on. The interface admits inputs from E0 + 4, which
leaves one edge for a link partner whose own synchronizer sees ``rst_n`` one
edge later or earlier. The same count applies to ``ring_rst_n`` on the ring
root, and entry into reset takes the same two or three edges.

The minimum length of ``rst_n`` comes from the request that the ring node may
hold into the core when the core reset begins. The node must see the core
reset, drop its request, and the low request must pass the core's synchronizer
before the core leaves reset, or the core would perform a stale access.

=================================================================== ==========
Step after ``rst_n`` falls                                          Worst time
=================================================================== ==========
core reset applied and core reset flag set (4 ``clk`` edges)        4.8 ns
flag seen by the node through its synchronizer (3 ring edges)       24 ns
request dropped at the next ring edge                               8 ns
low request through the core synchronizer (3 ``clk`` edges)         3.6 ns
total                                                               40.4 ns
=================================================================== ==========

The core stays in reset for at least two edges after ``rst_n`` rises, so
``rst_n`` must be low for at least 40.4 ns less 2.4 ns, or 32 ``clk`` cycles.
The specification's minimum of 40 cycles (48.2 ns, more than five ring cycles)
leaves eight cycles of margin. The pipeline, FIFOs and lists need one applied
edge, and the link partners clear the credit loop because they share
``rst_n``.

``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles. The node needs
one applied edge and the synchronizer can take one cycle of the low time. The
core sees the request fall and drops its acknowledge within about six
``clk`` cycles (7.2 ns), inside one ring cycle, so three ring cycles would
suffice and the fourth is margin. An access whose request rose before the ring reset was
applied has already been taken by the core, which samples the held fields
within four ``clk`` cycles of the request, and it completes there.

Floorplan
---------

The outline is an L whose notch, at the north-east corner, holds the receive
packet buffer. It is a 205.2 um square less a 102.6 um square notch, which
gives a die of 31,580 um2 in a 42,107 um2 bounding box. The core is the L
shrunk by 2.16 um (eight rows) on every edge, 29,826 um2. The outline was fixed
at RTL freeze.

Utilization counts standard cells, scan flops and tap cells included, and
macros over the core area of the L. It is taken on the scan-inserted netlist
after global placement and before timing repair, because the scan swap, the
taps and the repair buffers would otherwise push a netlist-based figure over
the target. Routed utilization is reported beside it. The side S is solved
from the core area,

   (S - 4.32 um)^2 - (S / 2)^2 = counted area / 0.54,

where the notch takes half the side. The retimed netlist counted 16,076 um2,
which gives S = 205.0 um. The side is rounded up to 205.2 um, whose half,
102.6 um, is a whole number of 0.27 um rows. Run 9's global placement counted
16,264 um2, 54.53% of the core, of which the fourteen macros take
14 x 8.36 um x 33.6 um = 3,933 um2.

The plan's trial outline was a 176 um square less an 88 um notch (23,232 um2).
The 64-queue netlist after the scan swap would have filled 77% of it, so it
was never placed, and the side was solved again for each netlist (run record
Trial floorplan and the outline size).

================================= ====================== ========= =====
Pins                              Edge                   Signals   Layer
================================= ====================== ========= =====
response                          notch south side       194       M5
allocate                          notch west side        130       M4
completion and doorbell           south                  195       M5
ring, send retire, freed key,     west                   246       M4
clocks, resets, test
================================= ====================== ========= =====

The notch south side is the top edge of the south arm under the notch, and the
notch west side is the east edge of the west arm beside it. Both pin groups are
packed from the inner corner outward. Pins on horizontal edges are on M5 and
pins on vertical edges on M4. Neighbouring pins are 0.192 um apart, on every
fourth track of their layer, and the clock and reset pins 0.96 um apart.

- The response and allocate port registers, the command valid bits and the
  match logic lie at the inner corner.
- Command banks 0 to 3 and key banks 0 and 1 lie in the south arm, and command
  banks 4 to 7 and key banks 2 and 3 in the west arm, so both arms see the
  response bus at about the same distance from the inner corner.
- The queue state, the staging banks and the completion register lie along the
  south edge, near the completion and doorbell pins.
- The ring node, the send-retire queue and the freed-key queue, with their
  output stages, lie along the west edge.
- Macros are placed unrotated (R0 or MY), with their pin edge facing the logic
  and a channel of at least 10 um on that side. The pin edge carries 210
  signals, which 10 um of M5 alone (208 tracks) almost takes, and M7 adds the
  rest.
- No 50 um bump cell holds more than two macros, counting each macro in the
  cell that contains its centre. Bump cells are the 50 um squares centred on the
  VDD bumps.

Power grid
----------

The supply is 0.7 V at the typical corner. The bumps of each rail lie on a
50 um pitch over the whole outline, VDD at (25 + 50i, 25 + 50j) um from the
lower left corner and VSS offset from it by 25 um in x and y. Each bump feeds
the M9 straps under a 20 um pad. M9 and M8 carry only the power mesh. The NIC
top level must place the block so that its bumps fall on the same lattice, or
the IR analysis is repeated.

====== =========== =========== ===================================================
Layer  Width (um)  Pitch (um)  Use
====== =========== =========== ===================================================
M9     1.6         5.4         vertical mesh, fed by the bumps, VDD and VSS 2.7 um
                               apart
M8     1.6         5.4         horizontal mesh
M5     0.12        2.7         straps from the M1 rails straight up to M8 on
                               stacked vias, VDD and VSS 1.35 um apart
M5     0.12        2.16        over each macro, onto its M4 supply pins
M1     0.018       row         cell rails
====== =========== =========== ===================================================

Each pitch is that of one rail. The plan's M7 straps are left out: M5 and M7
run in the same direction in this kit, so M7 would only double M5, and M7 is
then free for signals.

The static drop limit is 3% per rail at 1.25 times the power of each
workload. Drop is linear in current, so the grid is built for 3% / 1.25 = 2.4%
(16.8 mV) at the measured power. The block is placed flat directly under its
bumps, so no other level of this design shares the limit. The two workloads are
a flood of minimum-size responses in ``func`` and random data shifting through
every chain in ``shift``. Each macro counts 3 mW in both, because in ``shift``
the macro enables come from flops that are shifting. Six macros in one place
would put 18 mW under about two bumps, which is why no bump cell holds more
than two.

Run 10 measured 73.5 mW in the flood workload (42.0 mW of macros), 2.3 W/mm2
over the L, or 105 mA a rail. Its grid, with the M5 straps at a pitch of
5.4 um, dropped 2.96% on VDD and 3.16% on VSS, at the left ends of row
segments beside the banks. The same grid with the M5 pitch halved to 2.7 um,
rebuilt on run 10's route, dropped 1.56% and 1.41% (run record IR grid trial),
and the grid is now built so. Runs 10 and 11 have the 5.4 um pitch, and no
routed layout has been built with 2.7 um yet.

The strap widths and pitches were first sized before RTL freeze, because the
plan's first estimate on the 176 um trial outline, 72 to 92 mW or 3.1 to
4.0 W/mm2, lay beyond the kit's measured grids. The early IR run on the
placed 196.6 um trial, at 1.25 times an estimated power map, dropped 1.31% on
VDD and 1.44% on VSS with the M5 straps at 5.4 um (run record Early static IR
drop and the strap plan).

Budgets
-------

The core period is 128 bits at the 106.25 Gb/s lane rate, 1,204.7 ps or
830.08 MHz. Timing is signed off at SS, 0.63 V, 100 C for setup and at SS and FF for hold,
with 36 ps of setup and 8 ps of hold uncertainty and derates of 5% on cells and
nets. The macros have only a typical view, so their instances carry a 10%
derate and every figure through a macro is an estimate. A register-to-register
path inside one group has 1,204.7 ps - 36 ps - 60 ps = 1,108 ps, where 60 ps
is 5% of the period held back for the derates on the clock and data paths. A
path between two groups keeps 1,049 ps, since the clock tree targets give the
tree 120 ps of it (see Clock tree targets).

================================ ========= ========== ==============
Port path                        Outside   Window     After derate
================================ ========= ========== ==============
response and allocate inputs     480 ps    688 ps     628 ps
``rsp_ready``, ``alc_ready``     480 ps    688 ps     628 ps
doorbell input, send-retire data 600 ps    568 ps     508 ps
``sr_ready`` to stage advance    600 ps    568 ps     508 ps
completion and freed-key outputs 660 ps    508 ps     448 ps
``cpl_credit`` input             660 ps    508 ps     448 ps
``key_ready`` to stage advance   660 ps    508 ps     448 ps
================================ ========= ========== ==============

The window is the period less the outside delay and the setup uncertainty.
Inputs therefore go straight to a port register, and outputs leave a flop
through at most one buffer. The doorbell input is the exception. Its queue
number is decoded into a one-hot select ahead of its port register, within
the 508 ps, to take the decode off the path from the register to the full
flags. ``sr_ready`` and ``key_ready`` each fan out to
their output stage's load enable and FIFO read pointer, and the output stages
sit at the west pins to keep that path short.

============================== ==================================================================
Figure                         Derivation
============================== ==================================================================
Latency                        direct post 8 cycles, so 3 of the specification's 11 remain.
                               A completion that freed a key waits for the key transfer at
                               n + 8 and leaves at n + 11, so none remains
In-flight responses            8 stages before the staging push plus the response at the
                               coming edge and the one the new ready admits, 10 in all
Staging buffer                 128 entries (the specification's 2 macros). At most 10 are kept
                               free for responses in flight, so 118 completions can wait
                               before ``rsp_ready`` falls
Send-retire and freed-key FIFO 16 each. At most 8 entries are kept for responses in flight,
                               so each absorbs 8 cycles of a low ready before ``rsp_ready``
                               falls
Allocate FIFO                  4 entries. The allocate in A0, the one at the coming edge and
                               the one the new ready admits need 3, so one A1 hold passes
                               without ``alc_ready`` falling
Credit counter                 8 bits, up to 255 credits. The engine's share of the credit
                               loop is about 4 cycles (decision to ``cpl_valid``, then the
                               credit register and the counter), so a writer buffer of 255
                               sustains one completion a cycle with a writer turnaround of up
                               to about 250 cycles
Outstanding count              11 bits for up to 1,024 commands on one queue pair
Key sequence number            6 bits, against at most 17 keys pushed and not accepted
Macro read (estimate)          218 ps typical, 240 ps with the 10% derate
Macro hold                     the view's hold of 50 ps, with the 10% derate of a typical-only
                               view and 8 ps of uncertainty, needs each macro input to change
                               at least 63 ps after the macro's clock edge at FF. What the
                               launching register's clock-to-output, its wire and any lead of
                               the macro's clock over that register do not give, hold repair
                               adds as delay cells at the input pin, counted in the hold-buffer
                               area. A lead of 45 ps was the first estimate and is not a target.
                               On run 10's tree the macro clocks came 13.3 to 67.4 ps after
                               their earliest launching registers at FF, which asks up to about
                               130 ps of the data path at FF (estimate)
Hold buffers                   at most 10% of cell area in every mode
Threshold voltage mix          SLVT at most 32% of cells, aimed under 20%
Size                           about 80,000 cells at ``NUM_QP`` = 48 after synthesis. The first
                               synthesis gave 85,252 cells at the planned ``NUM_QP`` of 64 and
                               72,556 at 48. Only about 2,000 flops scale with ``NUM_QP``,
                               because the command and key valid bits, the staging lists and
                               the key barriers do not depend on it, so no allowed value reaches
                               the statement of work's estimate of about 50,000 cells, which
                               this derivation corrects. ``NUM_QP`` is set to 48, the smallest
                               value. The RTL at freeze synthesizes to 79,239 cells (run 9) and
                               78,837 with its register arrays mapped first (run 11). The scan
                               swap, taps, clock tree and repair bring run 11's routed layout to
                               93,509 cells, under the sign-off bar of 100,000. Sources: run
                               records Trial synthesis and the choice of NUM_QP, and Run 11,
                               section Synthesis and placement
============================== ==================================================================

Verification
------------

The self-checking bench (``tb/rce_tb.sv``, twelve runs on the cases in
``tests/cases``) is judged by ``signoff`` through its mutants: one bit of one
operator, condition, constant or register of the RTL is inverted or stuck, and
some run must fail. Two mutants of the default draw survive. Mutant 91 is
equivalent: no input sequence after reset makes any port differ, so no test can
catch it. Mutant 6 changes a port only after more events than any run of the
bench can give. Each argument rests on the RTL alone. It holds in test mode
too, because the RTL has no scan path (the chains are stitched after synthesis
and ``scan_out`` is tied low), so the test clocks reach no state that the
functional inputs cannot reach through the same logic.

Mutant 6, the saturation of ``DB_ERROR`` (``rtl/rce_regs.sv``, line 250).
When a carry leaves the low byte of a counter while its bits 31:8 are all ones,
``saturate`` forces every bit of the next value to 1. The mutant drops that
term from bit 31 of ``DB_ERROR`` alone, so the count passes from FFFFFFFFh to
7FFFFFFFh instead of holding. The first difference is therefore at the
4,294,967,296th ignored doorbell since the last reset or clear. A reset loads
the counter with 0 and a clear with the event of its cycle, and
``ev_db_error`` is one bit, so the counter gains at most one a cycle. The
mutant shows only after at least 2^32 core cycles, 5.17 s at 830.08 MHz.
The runs of ``make bench`` simulate 25 to 56 us a second, so such a run
would take more than a day, against the 40 s that ``signoff`` allows all runs
together. The survivor is left to this argument.

The size-one full test of ``rce_cq`` (``rtl/rce_cq.sv``, line 286) is not in
the current draw, but it survived earlier draws and is equivalent. When a
configuration write enables a disabled queue, ``full_if_held`` is loaded with
``cfg_cq_size == 1``; the mutant compares with 0 instead. The
two differ only for a size of 0 or 1. The write reaches ``rce_cq`` only
through ``cfg_cq_we``, which ``rce_regs`` raises only when ``size_error`` is
clear, and ``size_error`` refuses an enable with a size under 2 for a queue
whose ``stat_cq_enable`` is clear. That flag is the enable of the same queue
(``stat_select`` and ``cfg_cq_index`` both come from the address's queue field),
sampled at the edge that ends the settle cycle. The strobe rises at the next
edge and the queue state takes it at the one after, so only a change of the
enable at one of the two edges in between could be missed, and only a
configuration write or a core reset changes an enable. An earlier write lands
one edge after the answer cycle of its own access, while the next access
starts only once the synchronized request has been seen low and then high
again, so the write has landed before the next settle cycle. A core reset
clears ``cfg_cq_we`` and the access state with the enables. A queue is
therefore enabled only with a size of 2 or more, where both versions load 0,
and no flop ever differs. The ``ring`` run writes size 1 with an enable, which
is answered with an error and written nowhere, and with a disable, which
leaves the queue disabled, so it reaches the size-one arm of ``open_slot``
but not a difference of this mutant.

Mutant 91, the second-entry key number of ``rce_stage``
(``rtl/rce_stage.sv``, line 503). On a drain pick of queue 22, ``second_seq``
of that queue keeps its value unless the list holds exactly two entries, when
it takes ``push_key_seq``; the mutant inverts the constant that keeps it, so
every pick of the queue loads ``push_key_seq``. The two differ only on a pick
of a list of one entry or of three or more. The value of ``second_seq`` is used
only while the list holds two entries or more and no refill is pending
(``multi`` set, ``refill_select`` clear): ``first_seq`` and
``second_now_current`` take the refill's number while ``refill_select`` is
set, a pick needs a staged list, and a pick or a ready flag of a list of one
entry reads the push's number and barrier, not the second entry's. The same
holds for ``second_key_match`` and ``second_wait``, which are loaded from it.
After a pick of a one-entry list the list holds at most the entry pushed in
that cycle, and it reaches two entries again only by a push while it holds
one, or by a pick of a two-entry list with a push, each of which loads
``second_seq``, ``second_key_match`` and ``second_wait`` from the push. After a
pick of a longer list ``refill_select`` is set for the next cycle, whose
refill loads all three from the link array; if the queue is picked again in
that cycle, that pick reads the refill's values and either loads the second
entry from the push or sets ``refill_select`` once more. No flush meets the
refill, since the arbiter picks nothing in the cycle before a flush, and a
reset empties the list. Every value that the mutant writes is therefore
overwritten before it is read, and no output differs.

The allocate queue of the Allocate path section replaced, after RTL freeze, a
FIFO with read and write pointers. The lockstep testbench
(``tb/rce_alloc_lockstep_tb.sv``, ``make alloc-lockstep``) runs the unit of
commit 24775b3 beside the current one on random allocates, key reads and
resets, four seeds of 1,000,000 cycles, and compares every output in every
cycle after the first reset. The write fields are compared from the first
load of A0 and ``inc_queue`` from its first load, because neither register is
reset and each unit starts from random values. Key words are drawn from four
values often enough that A1 holds and four allocates wait in every seed.
That testbench leaves the unit's candidate outputs for the set decodes open,
so it judges the A1 path alone.

The set decodes of both candidates in the Allocate path section replaced a
decode of the A1 write after commit 4ff0739. The lockstep testbench
(``tb/rce_table_lockstep_tb.sv``, ``make table-lockstep``) runs ``rce_alloc``,
``rce_cmd_table`` and ``rce_key_table`` of that commit, wired as in its top,
beside the current three with their macro models, on random allocates,
responses, freed-key ready and resets, four seeds of 1,000,000 cycles. In
every cycle after the first reset it compares every output of the three
units, the 2,048 valid bits, both set vectors against the decode of the
frozen A1 write, and the enables of every macro port, with the address, data
and mask under their enables. The set vectors are compared bit for bit, so a
wrong predecoded line shows even where it sets a bit that is already set.
Each data output is compared from the first load of its register after the
first reset, and both macro sets are given the same random contents while
that reset is held. Command indices and key indices are drawn in phases from
two, four, 32 or 1,024 values, and responses partly from the last accepted
allocates with their generation, queue pair and key, so that allocates and
responses meet on one index and one key word. A seed fails unless A1 holds,
four allocates wait, the queue head writes, an allocate set meets a response
clear on one edge, both forwarding paths are taken, a key is freed and a
reset falls after the first.

The doorbell queue decode of the Completion ordering section moved ahead of
the doorbell port register after commit 120ca4d. The lockstep testbench
(``tb/rce_cq_lockstep_tb.sv``, ``make cq-lockstep``) runs ``rce_cq`` of that
commit beside the current one on random doorbells, ``CQ_CONFIG`` writes,
completions, drain picks and resets, four seeds of 1,000,000 cycles, and
compares every output in every cycle after the first reset. The data outputs
(entries, key sequence, load queue, slot and phase, status read and
``flush_queue``) are compared from the third edge after the first reset and the
first completion load, because their registers are not reset. Doorbell heads
are drawn around each queue's size, next slot and tail, queue sizes from 0 up
to 65,535, and queue numbers partly from three queues of the phase, so that
configuration writes meet doorbells and advances of the same queue. A seed
fails unless every queue accepts a doorbell and is full at least once, a
configuration write meets a doorbell of its queue both in the same cycle and in
the cycle before, and a reset falls after the first.

.. include:: model_checking.rst
