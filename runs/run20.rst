Run 20: the macro check derate, from a clean build folder
=========================================================

Run 20 is main's RTL and flow at 652ba45, the first commit whose constraints
derate the register file's check arcs (``-cell_check 1.10``, early and late),
so that every macro input needs 63 ps of hold at FF and the macro's setup
time reads 55 ps. The commits after it up to the landing change checks,
documents and records only, none of the flow's stage inputs. It was built
with make from an empty build folder (the machine was new) at ``THREADS=4``:
``make gds FINAL_STAGE=route THREADS=4 DRT_END_ITERATION=8``, with the
detailed route at its default of 12 threads. Its detailed route was stopped
after two of its nine iterations, so run 20 has no routed database (section
Detailed route). The RTL, the flow and the make
variables are those of run 19 (``runs/run19.rst``); the constraints are the
one difference.

Synthesis and placement
-----------------------

Synthesis gives 80,763 cells (15,217 flops, 151 clock gates, 14 macros) in
278 s, as run 19, and global placement 54.86% over the L (16,362 of
29,826 um2) in 748 s. The repair after placement ends at -32.8 ps (TNS
-5.4 ns) in 834 s with 203 buffers inserted and 3,956 cells resized (2,904 by
threshold voltage), against run 19's -48.6 ps (-5.2 ns).

Tree
----

::

   group     sinks   before    floor    after
   g0         3956    442.8    442.8    442.8
   g1         4541    468.1    435.9    451.3
   g2         4563    473.4    391.4    439.6
   g3         2007    413.0    413.0    413.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 19
   * - hold at SS, FF before repair
     - -170.3 ps, -161.6 ps
     - not recorded
   * - setup at SS after repair (TNS)
     - -68.7 ps (-3.2 ns)
     - -39.7 ps (-1.18 ns)
   * - hold at SS, FF after repair
     - +15.4 ps, +10.9 ps
     - +16.3 ps, +10.9 ps
   * - hold buffers (``make targets`` count)
     - 4,602 (3.29% of cell area)
     - 4,177
   * - cells, area
     - 95,702, 14,080.5 um2
     - 95,232, 14,032.4 um2
   * - stage time
     - 3,524 s
     - 1,709 s

The macro hook hangs the twelve command and key banks on
``delaynet_44_clk``, the net behind the first delay buffer under g0's root
mux (tap 95.5 ps late against a target of 104.5 ps), through one trunk
buffer beside that buffer at (28.0, 73.4) um, and the two staging banks on
``clk_g2``. The hold repair's worst endpoint from its 110th iteration to its
end was ``u_key_table.u_key_bank0.u_macro/wmask_in[61]`` at -125.7 ps, while
its TNS fell from -60.1 ns at iteration 110 to -1.46 ns at iteration 2,720
and -1.43 ns at iteration 4,880; the repair ended at +12.0 ps.

Read on the tree database with estimated wires (a session of its own, both
corners), the cause is the hook's trunk net: one BUFx12f at (28.0, 73.4) um
drives the twelve hook buffers from (42, 194) to (161, 34) um through
79.2 fF of wire. At FF its far end slews 557.3 ps and the wire takes 185.5 ps
to ``clkhook_8``, so ``u_key_bank0``'s clock pin sees its edge at 355.1 ps
against 204.0 ps at its launching register (``u_alloc.queue[0][56]``): the
macro's clock comes 151 ps after its data's, not 45 ps before it. The macro
clock pins read 228.5 to 287.1 ps at FF for the banks on that trunk and
158.1 ps for the staging banks. The hold repair met the macro inputs with
delay cells, some on nets shared with setup paths: the worst setup path
after the stage, ``u_cmd_table.hit_key_index[6]`` into
``u_alloc.queue[0][22]``, starts with a hold buffer of 159.6 ps. The trunk of
e184ebf has stood since run 18; its delay was estimated at 20 ps in the hook's
target and never measured.

Global routes
-------------

The global route took 1,374 s and its repair 1,884 s. Before the repair the
routes read -149.0 ps (TNS -26.6 ns, worst ``u_alloc.queue[0][22]``), against
run 19's -63.0 ps (-4.7 ns). The setup repair to its 25 ps margin ended at
-28.2 ps on 149 endpoints, and the hold repair after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 19
   * - setup at SS after repair (TNS)
     - -17.9 ps (-0.09 ns)
     - -10.1 ps (-0.016 ns)
   * - hold at SS, FF after repair
     - +27.6 ps, +5.3 ps
     - +15.8 ps, +11.5 ps
   * - hold buffers (``make targets`` count)
     - 4,784 (3.39% of 14,220.7 um2)
     - not counted
   * - cells, area
     - 97,015, 14,220.7 um2
     - 96,553, 14,174.5 um2

Detailed route
--------------

The detailed route started at 18:41 beside the hook trial below (four
threads). Its first iteration ended at 58,250 violations after 42 min 10 s
and its second at 14,623 after 53 min 17 s, at 29.7 GB. At that rate the
nine iterations and the finish stage would have ended after the time left
for this session's landing, and the route of a tree that main no longer
builds (the hook below) has no further use, so it was stopped at the start
of the third iteration (6,220 s in all). Run 20 has no routed database, no
extracted timing and no ``signoff`` run.

Hook trial
----------

The tree stage of 7d915eb (branch hook21, where it ran at four threads as
the stage's only change) on run 20's repaired placement. The hook chose the
same taps and put three trunk buffers: one for the staging banks on
``clk_g2`` at (50.8, 33.9) um, and two on ``delaynet_44_clk`` at the
centroids of the south arm's six banks (136.9, 65.2) um and the north arm's
six (65.1, 164.5) um. Read in a session of its own with estimated wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Run 20
   * - command and key banks' clock pins at FF (early)
     - 166.4 to 174.9 ps
     - 214.5 to 302.2 ps
   * - staging banks' clock pins at FF (early)
     - 156.2, 156.4 ps
     - 157.7, 158.1 ps
   * - group means after the balance (g0 to g3)
     - 461.2, 468.1, 455.7, 413.0 ps
     - 442.8, 451.3, 439.6, 413.0 ps
   * - hold at SS, FF before repair (TNS)
     - -170.3 ps (-30.4 ns), -113.4 ps (-28.7 ns)
     - -170.3 ps (-40.5 ns), -161.6 ps (-81.2 ns)
   * - setup at SS after repair (TNS)
     - -49.8 ps (-1.17 ns)
     - -68.7 ps (-3.2 ns)
   * - hold at SS, FF after repair
     - +21.9 ps, +11.6 ps
     - +15.4 ps, +10.9 ps
   * - hold buffers (``make targets`` count)
     - 4,043 (2.94% of cell area)
     - 4,602 (3.29%)
   * - worst macro input hold, setup (session read)
     - +12.2 ps, +124.0 ps
     - +11.0 ps, -24.8 ps
   * - cells, area
     - 95,138, 14,029.3 um2
     - 95,702, 14,080.5 um2
   * - stage time
     - 5,801 s at four threads, beside run 20's route
     - 3,524 s at eight threads

The hold repair's log (one line every ten iterations) names no macro input
as its worst endpoint at any line; it stayed at -63.7 ps on
``u_regs.counter[3][27]_reg/SI`` for most of its 4,590 iterations, as run
19's did on a scan input. The two trunks on
g0's tap add two long wires to that net, and g0's mean came out 18.4 ps
later than run 20's, which the balance does not take back, since it only
removes delay buffers. The session reads differ from the stage's own report
(hold at SS, FF -9.0 and -11.4 ps on the trial's tree, +12.6 and +9.3 ps on
run 20's); the difference is not traced. 
The trial's global routes ran with main's global-route stage and its
repair at eight threads (1,180 s and 2,002 s), beside main's tree stage on
run 20's build folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Run 20
   * - setup at SS before repair (TNS, endpoints)
     - -87.3 ps (-20.8 ns, 2,516)
     - -149.0 ps (-26.6 ns, 2,887)
   * - setup at SS after repair (TNS)
     - -19.7 ps (-0.035 ns; four endpoints, all ``u_stage.head_ready``)
     - -17.9 ps (-0.09 ns; ten listed, ``u_stage.head_ready`` and ``refill_addr[0]``)
   * - hold at SS, FF after repair
     - +18.0 ps, +9.4 ps
     - +27.6 ps, +5.3 ps
   * - hold buffers (``make targets`` count)
     - 4,260 (3.07% of 14,173.4 um2)
     - 4,784 (3.39% of 14,220.7 um2)
   * - cells, overflow, wire length
     - 96,478, 0, 1,082,158 um
     - 97,015, 0, 1,090,915 um

At the global routes the trial's worst slack is within 2 ps of run 20's,
with less negative slack in all, 537 fewer cells and 524 fewer hold buffers.
It has no detailed route.

Main's tree stage at 7d915eb, run afterwards by make on run 20's build
folder at its eight threads (``make cts THREADS=4``), wrote a database equal
byte for byte to the trial's (MD5 bc461a08...), so the trial's global routes,
made by main's unchanged global-route stage at eight threads, are main's.
