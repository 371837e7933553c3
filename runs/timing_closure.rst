Timing closure at placement
===========================

Placement runs 4 and 5 missed the 1204.7 ps period at SS by about 1.35 ns,
and a trial repair_timing on run 4 stalled at -339 ps. The worst paths were
logic in the RTL (lookups, barrier compares, full flags and counters built in
one cycle), so the RTL was retimed unit by unit, and the flow gained a timing
repair stage after placement. Placement run 7 with its repair meets the bar of
-60 ps.

Judging RTL before placement
----------------------------

make synth-timing (flow/synth_timing.tcl) times the synthesized netlist at
SS in func mode, with gain-based buffer trees and no wires, in about four
minutes. Plain OpenSTA on the netlist read -27.6 ns, since synthesis leaves
the core reset as one net to 13,000 loads; with buffer trees the reset paths
read +190 ps and more, and the report shows the logic alone. Figures before
the retiming are from the netlist of commit 5a83a32 (70,061 cells).

=========================================== ============ ==============
Worst path into the unit (synth-timing)     5a83a32      Run 7 netlist
=========================================== ============ ==============
u_regs, access_addr to counter              -719         above +124
u_cq, full flags and slot state             -493         +184
u_cpl_out, credits_avail                    -466         +338
u_stage, list counts and refill lookup      -420         +124
u_retire, outstanding counts                -138         +249
u_alloc                                     +192         +415
u_cmd_table                                 +199         +298
u_key_table                                 +196         +231
=========================================== ============ ==============

The run 7 column is make synth-timing on the netlist of placement run 7
(commit 3368a12). Its worst path is u_stage.flush_go_queue[4] to
u_stage.link_next[6] at +124 ps, and no register counter is among its 60
worst endpoints.

The changes keep every port's behaviour cycle for cycle. All twelve bench runs
pass unchanged on each step, and each unit's old and new RTL were also run in
lockstep on random stimulus.

- rce_stage: the key barrier is a flag per staging entry, cleared when its
  key link accepts the key, so the refill reads one flag instead of a
  128-entry link lookup followed by a 64-entry key lookup and a compare. The
  drain arbiter searches groups of eight from flag flops, the list counts are
  taken a cycle late, and the drain requests
  and the freed-key transfer are registered.
- rce_cq: the full flag comes from registered outcomes and keeps the slot
  after next in flops.
- rce_cpl_out: credit flags (none, one, two or more) are precomputed.
- rce_regs: the counter clear is decoded a cycle early, and each counter's
  upper bits carry a flag per nibble, so a carry selects a value built from
  flops.
- rce_retire: the outstanding count is decremented at R4 from a registered
  match, and a status read subtracts a decrement still waiting.
- rce_cmd_table and rce_alloc: the command valid bit is read into a flop at
  R2, with the clear of the response ahead and an allocate on that edge
  applied to it, and the allocate FIFO's empty flag is a flop.

The netlist grew from 70,061 to 78,167 cells (15,067 flops), and the L was
resized to 205.2 um (the floorplan record).

Placement runs 6 and 7
----------------------

Run 6 placed the first retimed completion path (commit 3e73344, 74,213
cells). Placement now holds repair_design to a fanout of 16. Without a limit
it had strung the 128-entry lookup address on a serial chain of 18 slew
buffers, and repair_timing on that database made no move in 30 minutes. Run 6
placed at -1,334 ps, and a trial of the new repair stage took it to -53.6 ps
in 3,546 moves (29 minutes) before it was stopped::

       0* | ... |    +0.0% | -1334.316 |  -460788.9 | -6544332.5 |  10204
    3000* | ... |    +0.2% |  -84.704 |   -40240.6 |  -188526.2 |  10204
    3546* | ... |    +0.2% |  -53.576 |   -34417.5 |   -89245.4 |  10204

Run 7 is commit 3368a12, with the second step of the completion path and the
other units retimed, placed at 205.2 um. Before repair its worst path ran
from u_stage.refill_addr[2] to u_stage.request[31] through four levels of
BUFx2 fanout buffers with slews of 150 to 280 ps. make repair (flow/repair.tcl:
repair_timing with 10 ps of margin, SLVT allowed, at most 5,000 moves) then
took it to -43.3 ps in 31 minutes::

       0* |  0 |    0 |   0 | 0 |  0 | +0.0% | -1424.306 | -529467.4 | -4922863.5 | 11317
    2000* | 19 | 1907 |  60 | 0 | 32 | +0.1% |  -160.511 |  -55252.6 |  -610308.3 | 11317
    final | 31 | 4326 | 157 | 0 | 86 | +0.2% |   -42.511 |  -31211.3 |    -4335.3 |   733

==================================== ================ ====================
Run 7, SS, ideal clocks              Placed           After make repair
==================================== ================ ====================
worst setup slack, clk               -1,424.3 ps      -43.3 ps
total negative slack                 -4,923 ns        -4.3 ns
worst setup slack, test_clk1         -300.5 ps        +282.7 ps
cell area (standard cells)           16,089 um2       +0.2%
SLVT share of cells                  0%               2.83%
==================================== ================ ====================

The remaining worst paths after repair, each within 45 ps::

   u_stage.refill_addr[2]      -> u_stage.refill_addr[3]     -43.3
   u_stage.flush_go_queue[3]   -> u_stage.link_next[111][5]  -40.7
   u_cmd_table.r1_capsule[96]  -> u_cmd_table.r2_cmd_valid   -40.7
   u_key_table.key_accept_count[0] -> u_stage.request[31]    -40.6
   u_cq.r7_key_seq[0]          -> u_stage.link_barrier[68]   -39.5

Run 8 repeats the flow on commit 24775b3, the last step of the completion
path (79,239 cells, 15,089 flops), at the same outline. It placed at 54.53%
over the L and -1,346.7 ps, and make repair took it to -49.4 ps in 21.6
minutes (TNS -12.6 ns, 1,047 endpoints, SLVT 2.23% of cells). Its worst
paths after repair::

   u_stage.free_head[5]        -> u_stage.free_head[1]        -49.4
   u_stage.refill_addr[2]      -> u_stage.refill_addr[6]      -48.9
   u_regs.access_addr[6]       -> u_cq.stat_cq_size[6]        -48.5
   u_regs.access_addr[8]       -> u_retire.stat_qp_outstanding[10]  -48.4

Not covered here: the clock tree, hold, the fast corner and extracted
parasitics. The slacks are from estimated placement parasitics with ideal
clocks, and every path through a macro rests on its typical-only view.
