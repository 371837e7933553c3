Response and completion engine design review
============================================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each row below is a case that
they worked through and showed to fail, with the fix that the specification now
contains and the test or run that covers it. Rows DR14 to DR18 come from the
review of the changed plan. Bench runs are named by their test, and a test or
run that does not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - A queue with one free host slot and two staged entries. The drain checked
       space and credit at its pick but moved the tail and the credit count
       only when the completion left, so it picked twice, wrote past the head
       and overwrote an unread host entry. One credit could also be spent by a
       direct post and a pick together. Skipping a queue while it drained
       halved a single-queue stream to 0.5 completions a cycle.
     - high
     - Slot, phase and credit are reserved when the completion is decided, at
       the queue decision for a direct post or at the drain pick. The drain may
       pick one queue in consecutive cycles.
     - ``order``, directed case against a host-slot scoreboard (passes on the RTL at commit aeef6a7).
       ``flood``, a single-queue flood of 10,000 responses with a credit gap,
       held at one completion a cycle (passes on the RTL at commit aeef6a7). Back-to-back picks in the
       completion pipeline model (passes in ``make model``).
   * - DR2
     - ``sr_ready`` and ``key_ready`` were registered at the port like every
       input. The output stage saw each transfer a cycle late and repeated it,
       or ran at half rate and held ``rsp_ready`` to one response in two
       cycles.
     - high
     - Both readies drive the advance of their output stage directly, and the
       stages sit at the west pins (508 ps and 448 ps of budget).
     - ``backpressure``, readies held high and random with a scoreboard that
       sees each item once (passes on the RTL at commit aeef6a7). Throughput in ``flood`` (passes on the RTL at commit aeef6a7).
   * - DR3
     - A pop that emptied a staging list in the same cycle as a push to it left
       the head on a null pointer. The pushed entry never drained, and the
       queue blocked until the buffer filled.
     - medium
     - The head takes the pushed entry.
     - Completion pipeline model with one queue and two entries (passes in ``make model``).
       Directed case in ``order`` (passes on the RTL at commit aeef6a7).
   * - DR4
     - The ring had no ready. A second access to the node arriving while the
       first crossed into the core was lost, and a read answer had no frame to
       ride on.
     - medium
     - One access per node at a time. The master waits for the answer, and the
       node puts it in the first idle slot.
     - ``ring``, back-to-back accesses and a read with every frame occupied
       (passes on the RTL at commit aeef6a7).
   * - DR5
     - Completions for a disabled queue were staged, and then either drained
       into the deleted queue's memory or held for good. About 120 of them
       filled the staging buffer and stopped every queue.
     - high
     - They are dropped and counted at the queue decision, and disabling a
       queue frees its staged list.
     - ``disable``, a queue disabled with 200 commands outstanding during
       full-rate traffic on the others, giving 200 counted drops and no loss
       of throughput (passes on the RTL at commit aeef6a7).
   * - DR6
     - A core reset zeroed the credit count while the DMA writer, which held no
       credit to return, sent none. Every later completion was staged and the
       engine hung. Credits and doorbells have no ready and could arrive
       during the reset synchronizer's cycles.
     - high
     - The link partners share ``rst_n``, and the interface gives edge E0 + 4
       as the first at which credits, doorbells and transfers may be sent.
     - ``core_reset``, a reset of minimum length in mid-traffic with none, one
       and all credits outstanding. Every later completion arrives and the
       writer model never holds more than its buffer (passes on the RTL at commit aeef6a7).
   * - DR7
     - During a core reset the ring node consumed accesses that the core could
       not take. A ring reset could not abort an access whose request had
       risen, since the core performs it within four core cycles.
     - medium
     - The node answers every access with an error while it sees the core in
       reset. An access whose request has risen completes in the core, and the
       master repeats it after a ring reset.
     - ``core_reset`` with a ring access in every ring cycle of the reset, and
       ``ring_reset`` in each ring cycle of a read and of a write, checking
       registers and answers (passes on the RTL at commit aeef6a7).
   * - DR8
     - The ring flops ran on the ungated test clock while the groups shifted
       one cycle in four, so a ring flop in a chain added no stage and the
       chain unloaded short.
     - medium
     - The ring root takes ``test_clk3`` in test mode, so the ring flops belong
       to group 3.
     - ``make scan-sim``, the gate-level shift simulation at 100 MHz with the
       four phases staggered and each phase alone, comparing each chain's
       measured length and polarity with its stitch list (passes on the
       timing-repaired placement of commit 3368a12, all 16 chains). Its run
       on the routed netlist is planned.
   * - DR9
     - At 3 to 4 W/mm2 the kit's best measured grid scales to 3.2 to 4.1% drop
       before the 1.25 factor. A checkerboard gave each rail one bump per
       5,000 um2, and six macros in one block put 18 mW under about two bumps.
     - high
     - Each rail has its own 50 um bump lattice, no bump cell holds more than
       two macros, and the straps are sized from an IR run on the floorplanned
       grid with an estimated power map at 1.25 times, before RTL freeze.
     - Early IR run on the placed grid at 1.25 times an estimated power, 1.70%
       on VDD (``make ir-early``). The sign-off IR check on the flood and
       shift workloads (planned).
   * - DR10
     - An outline sized to 54% from the synthesized netlist reached about 58%
       after the scan swap and tap cells, and 61 to 67% after routing, against
       an outline that is frozen.
     - medium
     - Utilization is counted on the scan-inserted netlist after global
       placement, cells, taps and macros over the L, and the L is sized from
       that trial placement.
     - Trial synthesis, scan swap and global placement, then the CI floorplan
       check ``make place-check`` (passes at 53.94% on the 205.2 um L, commit
       3368a12).
   * - DR11
     - Clocking the macros 60 ps early at SS left about 19 ps at FF after the
       uncommon tree paths and derates, against 58 ps of macro hold and
       uncertainty. Inputs launched from LVT or SLVT flops failed by 6 to
       11 ps.
     - medium
     - Sign-off hold at FF must pass at every macro input pin in ``func``
       and ``capture``, with the view's 50 ps hold, 8 ps of uncertainty and
       the 10% derate of a typical-only view. Clocking the macros ahead of
       their launching registers is one means to it, and hold repair at the
       macro inputs another. The lead of 45 ps was a first estimate.
     - ``signoff`` hold at FF in ``func`` and ``capture`` on the final
       route. ``make macro-check`` (in CI) reads the requirement at each of
       the 1,320 timed macro input pins under the ``func`` and ``capture``
       constraints at FF, 63 ps with the derate on the view's check arcs,
       and ``make macro-check-bad`` shows it failing without that derate
       (58 ps). The clock report (``make clock-report``) gives each macro's
       lead as information.
   * - DR12
     - The groups shifted one test cycle in four, 25 MHz each, instead of at
       the 100 MHz test clock with the groups staggered by 2.5 ns. Shift took
       four times the cycles, and the shift IR workload saw a quarter of the
       switching.
     - medium
     - Four test clock phases ``test_clk0`` to ``test_clk3`` at 100 MHz,
       staggered by 2.5 ns, one per group. DR16 sets their capture waveform.
     - Shift-mode timing at FF with the staggered clocks, the scan shift
       simulation at 100 MHz (``make scan-sim``, passes on the placement of
       commit 3368a12), and ``shift`` for the shift IR workload with every
       chain shifting (planned).
   * - DR13
     - An allocate accepted one cycle after a response to the same index set
       the valid bit before the response's R3 check, while the response still
       held the old entry from its macro read. A stale response of the old
       generation matched and cleared the new command.
     - high
     - Every allocate write that lands between the response's command bank
       read, that edge included, and its R3 check replaces the response's
       entry.
     - ``stale``, an allocate and a stale response on one index at every offset
       from -3 to +3 cycles (passes on the RTL at commit aeef6a7). The completion pipeline model starts at
       R7, so it does not cover this case.
   * - DR14
     - One credit left and an eligible staged entry on one queue, while a
       completion on another queue could be posted directly in the cycle of
       the drain pick. Both reserved the last credit, the 8-bit count wrapped
       to 255 and the engine sent completions that the writer had no room for.
     - high
     - While any completion is staged, a direct post needs at least two
       credits.
     - ``backpressure`` with credit gaps under traffic on several queues,
       ``random`` with seeds 1 and 2 (passes on the RTL at commit aeef6a7), and the completion pipeline
       model (passes in ``make model``).
   * - DR15
     - A response that freed a key was posted directly and left eight cycles
       after acceptance, while its key still waited in the freed-key queue
       behind a low ``key_ready``. The host could see the completion and reuse
       the buffer before address translation had taken the key.
     - high
     - A completion whose response freed a key is always staged with a key
       barrier, and drains only after the key's transfer.
     - ``keys``, with ``key_ready`` held low and random, checking that no
       completion comes before its key (passes on the RTL at commit aeef6a7). The completion ordering
       model (passes in ``make model``).
   * - DR16
     - With the four test clock phases pulsing together in capture, paths
       between groups were same-edge paths between four separately driven
       clock pins, which would have to switch within the 8 ps hold
       uncertainty.
     - medium
     - Capture keeps the 2.5 ns stagger of shift, so no path between groups is
       a same-edge path.
     - Capture-mode hold at FF after the clock tree, read by hand on run 7's
       tree (route record): worst -48.6 ps at the ``key_data`` outputs, so not
       yet met. The sign-off run in ``capture`` is planned.
   * - DR17
     - An allocate writing key record 2j + 1 on the edge at which a response
       read record 2j of the same word. The macro gives no defined data for
       the whole word, so the check of record 2j passed or failed on unknown
       data.
     - medium
     - A1 holds the allocate for a cycle when its key write meets the key read
       of the same bank and word. The project's SRAM model returns an unknown
       word for that read, so a missing hold shows in the bench.
     - ``keys``, an allocate on the other record of the word at every offset
       from -3 to +3 cycles of the key read (passes on the RTL at commit aeef6a7).
   * - DR18
     - Every answer frame was a read response, so the master could not tell a
       write acknowledge or an error from read data.
     - medium
     - Answers carry a status in address bits 55:54 (write done, read data or
       error) and repeat the request address.
     - ``ring``, an answer of each status, including unmapped addresses and
       writes to read-only registers (passes on the RTL at commit aeef6a7).
