Trial placements at the slow corner
===================================

Each run is make place: global placement (timing-driven and
routability-driven, density 0.64), the scan stitch, repair_design, detailed
placement, then setup at SS with estimated parasitics, 36 ps of uncertainty,
5% derate and 10% on the macros. No timing repair runs at this stage, so the
figures show the RTL and the floorplan as they are.

======= =============== =========== ========== ========== ============ ========
Run     Netlist cells   Outline um  WNS ps     TNS ns     Utilization  Time s
======= =============== =========== ========== ========== ============ ========
1       85,774 (64 QP)  209         -2,327     -9,429     53.81%       3,413
2       86,709 (64 QP)  209         -1,605     -8,226     53.15%       960
3       69,146 (48 QP)  196.6       -1,484     -5,755     53.90%       647
4       69,976 (48 QP)  196.6       -1,451     -7,134     54.26%       844
======= =============== =========== ========== ========== ============ ========

Run 1. The worst path crossed seventeen BUFx2 of a synthesis buffer tree,
ten loads each, from u_stage.refill_addr to u_stage.first_wait (3,473 ps of
arrival against 1,146 ps required). Global placement spent 45 minutes
rebuffering these trees in its timing-driven passes::

    [INFO GPL-0106] Timing-driven: worst slack -1.5e-08
        final |     +2.2% |    8656 |    14137 |         0

The stage then stopped, as it must, on 1,536 unconstrained scan inputs. They
all lay behind 128 clock gates whose enable synthesis had reduced to a tie-high
cell, through which OpenSTA passes no clock edge. Synthesis now removes those
gates and maps without buffering.

Run 2. Placement now removes any buffer from synthesis before placing
(``[INFO RSZ-0026] Removed 5573 buffers.``) and repair buffers each net by
its placement. The stage took 16 minutes and the worst slack rose by 722 ps.

Runs 3 and 4 are on the 48-queue netlists at their 54% outline (run 4's
synthesis also kept the memory read registers by name). The worst paths lie in
the completion path, and placement cannot close them:

- u_stage.refill_addr to u_stage.first_wait and second_wait (-1,451 ps in
  run 4): the read address fans out to every staged entry's wait flags.
  Repair left it as a serial chain of 18 slew buffers (760 ps) before the
  first gate, which rebuffering by timing repair should shorten, and about
  25 levels of logic follow.
- u_key_table.key_accept_count to u_stage.link_next (-1,484 ps in run 3): the
  key barrier compare of every list head, the drain pick, the pop and the
  next-pointer write in one cycle, about 40 levels of logic.
- u_stage.key_seen to u_cpl_out.credits_avail (-1,369 ps in run 4), and
  u_cq.next_slot, u_cq.tail and u_cq.full (down to -1,297 ps in run 2): the
  slot and credit reservation behind the drain pick.
- u_cmd_table.cmd_valid (-1,148 ps in run 2): the synchronized core reset
  reaches 1,024 valid bits through one buffered net (827 ps to the first
  gate).

In shift and capture, run 4's worst slacks are -182 ps at test_clk1 and -73 ps
at test_clk3 (functional paths between groups timed on the staggered test
clocks), and positive at test_clk0 and test_clk2. ring_clk has 1,516 ps.

A global route of run 4's placement (M1 to M7, 0.25 of each layer held back)
ended with no overflow, 27.3% of the resources used (M3 at 50.2%, M2 at
42.7%, M7 at 2.5%) and 807 mm of wire in 3 minutes::

    Total          4105873       1121050           27.30%             0 /  0 /  0

So the channels at the banks' mouths need no blockage beyond the rows cut
around each bank.

Not checked here: hold, the fast corner and the clock tree. The 20 worst
setup paths are in build/pnr/place_timing.txt.
