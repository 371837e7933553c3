Run 10: the first routed GDS and sign-off run
=============================================

Run 10 takes run 9's repaired placement (commit 9ced0fc, RTL 24775b3)
through the tree and global route of trial C in the run 9 record, then the
detailed route, the ECO, fill, the GDS stream and ``signoff`` for both
workloads. The tree and the global route are trial C's databases. They were
made by copies of ``flow/cts.tcl`` and ``flow/grt.tcl`` at the settings of
commit 73e59f5 on four threads instead of eight, and differ from the
committed scripts only in comments and in the repair lines that commit
b1657d9 later moved into procs. They were copied into ``build/pnr`` with
fresh stamps, so ``make`` took them as its own and ran the stages from the
detailed route on (commit 763833e and later). A ``make`` from an empty build
folder would rebuild them on eight threads, which need not repeat trial C's
figures exactly.

Tree and global route
---------------------

From trial C's reports (``cts_timing.txt``, ``grt_routed_timing.txt`` before
the repair on the routed wires, ``grt_timing.txt`` after it)::

   cts SS setup wns -128.4 tns -132501.7 ps
   cts SS hold wns 11.6 tns 0.0 ps
   cts FF hold wns 10.0 tns 0.0 ps
   grt_routed SS setup wns -160.2 tns -279431.2 ps
   grt_routed FF hold wns -10.2 tns -43.2 ps
   grt SS setup wns -115.4 tns -110950.3 ps
   grt SS hold wns 12.7 tns 0.0 ps
   grt FF hold wns 11.4 tns 0.0 ps
   grt cells 93742 area 13934.6 um2

Global route used 50.9% of M2, 52.8% of M3, 29.8% of M4, 22.3% of M5,
22.7% of M6 and 3.0% of M7, with no overflow.

Detailed route
--------------

The first attempt, bounded at 24 iterations on twelve threads, began with
47,838 violations after iteration 0 (run 9: 34,703), since the lower
adjustments leave more wire on M2 and M3. At run 9's pace it would have
needed about five hours, so it was stopped in iteration 1 and run again
bounded at ``DRT_END_ITERATION=6`` (iterations 0 to 6), which repeats
iteration 0 exactly at the same thread count. The bound is set on make's
command line for this run; the flow's default stays 64. The stage took
7,790 s on twelve threads, at up to 29 GB. Violations after each iteration,
from ``build/pnr/drt.log``:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 47,838
     - 10,820
     - 9,597
     - 1,995
     - 989
     - 635
     - 517
   * - minutes
     - 29
     - 36
     - 25
     - 15
     - 8
     - 5
     - 5

The marker report that the stage now writes every fourth iteration
(``route_drc.rpt-4.rpt``) placed the rest. Of the 989 markers after
iteration 4, 509 were of the rect-only rule, and every one of them lay on a
clock net, most on the 43 trunks that global route gives double width and
spacing (``clknet_1_1_0_clk_g0``, ``delaynet_30_clk``, ``delaynet_33_clk``
and ``clk_g2`` among them). A double-width wire that meets a via or a
single-width branch makes a shape that is not a rectangle, which M2 to M5
forbid (``LEF58_RECTONLY``). The final report (``route_drc.rpt``) has 517
markers::

   210 Rect Only M5          14 Short M2
   162 Rect Only M2          12 Short M3
    33 EolKeepOut M2         10 EolKeepOut M3
    24 Rect Only M4           9 SpacingEndOfLine M2
    15 Metal Spacing M2       6 Metal Spacing M3

399 of them are rect-only markers, and 416 lie on clock nets. Run 9's
residue of rect-only markers on M4 and M5 (with the clock on M4 to M7) has
the same cause. The ECO stage gave run 10's trunks double spacing at the
default width (rule ``clock_spaced``) to route them again (commit 864214e).
The global-route stage now gives them that rule from the start (commit
7cf47b9, not yet run through a global route), and the ECO's conversion,
which no database built by ``make`` can use any more, was taken out.

ECO
---

The ECO stage read the routed database with its extracted parasitics
(``eco_before.txt``)::

   route SS setup wns -196.3 tns -198896.2 ps
   route SS hold wns 5.8 tns 0.0 ps
   route FF hold wns -24.1 tns -221.1 ps

Its first attempt stopped in ``check_placement`` after the repair, with five
overlaps (DPL-0033). Every placed cell had been locked before the repair,
and a cell that the repair resized grew in place over a locked neighbour
(``scan_out_buffer14`` over ``_115168_`` among them). Resized cells are now
unlocked for legalization with the new ones (commit 74a5395). On the second
attempt ``repair_design`` fixed 90 slew and one capacitance miss with 122
buffers, ten setup iterations resized 567 cells (562 of them to a faster
threshold) and took the estimate from -196.3 to -121.7 ps, and hold repair
added 467 buffers (+10.1 ps). Legalization passed, the 43 trunks took the
spaced rule, and 2,704 nets were to be routed again. Note that the repair
timed the new buffers' nets without parasitics (EST-0027), so its figures
are estimates. The stage's detailed route was held while the sign-off runs
needed the memory, and then stopped, so run 10 has no ECO database; the GDS
and the sign-off runs below are from the detailed route
(``FINAL_STAGE=route``).

Fill and GDS
------------

A trial of the finish stage on trial C's global route stopped in
``filler_placement`` with DPL-0050 (no fillers for RVTN), since the stage
offered only LVT decap and filler cells and the placer keeps each gap to its
neighbours' implant. It now offers the decap and filler cells of all three
flavours, and the same trial placed 109,264 of them.

The finish stage, on the detailed route (``make gds FINAL_STAGE=route``),
placed 109,264 filler and decap cells, extracted the route and wrote the
netlist, and the GDS stream found every cell's layout and 1,332,538 vias
(``build/pnr/final.gds``, 155 MB). Its extracted timing (``final_timing.txt``)
equals the ECO's starting figures above. The picture in ``runs/route.png``
is this GDS, M2 to M7, a colour a layer. M6 and M7 (red and purple) crowd
over the bottom middle of the L, from about 60 to 95 um in x and 20 to 90
um in y, where most of the sign-off router markers lie.

The scan shift and reset simulations pass on the final netlist::

   SCAN PASS 16 chains in five passes, 16866 group shift cycles
   RESET PASS 6 control outputs known after every reset

Sign-off
--------

``make signoff FINAL_STAGE=route THREADS=12`` started both workloads side
by side on six threads each, beside the ECO. About seven minutes in, the
machine ran out of memory and the kernel ended the flood run (the shift
run's own process grew to 15 GB, each timing session to about 2.8 GB). The
shift run went on to its verdict in about 87 minutes::

   SIGNOFF FAIL rce-shift (not signed off): 19 passed; failed: rtl,
   structure, crossings, routing, drc, lvs, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - result on run 10 (shift workload)
   * - structure
     - 16 constant outputs and 60 unread inputs not listed; all are reserved
       or zero-extended bits of the interface, now under ``[[allow]]``
       (commit 0a29832), and the check passes 7 of 7 on the same database
   * - crossings
     - the scan chain end at ``scan_out[12]`` was taken by the ring's
       qualified data entry; with the chain end entry first (0a29832) the
       check passes 10 of 10
   * - slack
     - setup -196.3 ps at SS in func (4,021 of 31,747 endpoints), +101.4 ps
       at TT; shift and capture +113.8 ps at SS; hold -24.1 ps at FF in func,
       -20.5 ps in shift and capture, -1.5 ps at TT, -0.2 ps at SS; output
       hold -8.1 ps at FF at two ring outputs
   * - electrical
     - 557 pins over the 0.32 ns slew limit at SS (worst 0.402 ns), one
       output over its capacitance limit (24.41 fF against 23.04)
   * - clocks
     - port skew 63.7 ps at SS in func against 60.2, clock slew 172.3 ps at
       TT on six pins (``u_key_table.key_accept_count[0]_reg/CLK``) against
       60
   * - routing
     - 509 markers by the command's own checker, most on M2 and M3 around
       (67 to 75, 46 to 62) um, beside the second macro of the bottom row
   * - drc
     - 578 markers in 9 rules that stock blocks do not break, on 89 of the
       441 windows: width and bend rules of M4 to M7 (W.3, AUX.3, W.5) at
       the double-width trunks, M4.S.2 (316), V1.S.3 (107)
   * - lvs
     - 23 shorts (traced metal, no LVS deck in the kit)
   * - rtl
     - 2,304 of 13,582 next states differ and 1,330 RTL registers have no
       partner, because synthesis flattens unpacked register arrays into
       one vector each (``u_cq.head[0][0]`` to ``[767]`` for
       ``head[47:0][15:0]``)
   * - record
     - no recorded run in ``runs/signoff.csv``

Passed: lock, size, placement, grid, design, macros, bench, equiv,
coverage (100% of lines, 99.74% of branches), parasitics, corners,
gatesim, power, ir, mutants (96.7%, control 95%), exceptions,
constrained, sdc, goals. ``signoff`` reports the die as the bounding box,
42,107.04 um2, the core as 40,352.8 um2 and utilisation as 44.74% of that
square core, with 893.6 mm of signal wire and 1,252,909 vias.

The flood workload's power and IR were then run alone (``--only power,ir``,
commit 0a29832). Power by group, from the two runs:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - flood
     - shift
   * - macros
     - 106.4
     - 51.3
   * - clock
     - 12.4
     - 2.0
   * - sequential
     - 13.8
     - 5.1
   * - combinational
     - 5.2
     - 4.8
   * - total (internal, switching, leakage)
     - 137.9 (83.7, 10.2, 2.0)
     - 63.2 (14.2, 5.1, 1.9)
   * - IR drop VDD, VSS (146 VSS feed points)
     - 3.00%, 3.38%
     - 0.83%, 1.27%

The flood workload's drop is over the 2.4% limit on both rails, with the
worst points at clock buffers near (125.7, 24.6) um (VDD) and (150.1,
72.9) um (VSS). The macros carry three quarters of the power, their
Liberty power beside the 3 mW each that the limits add. The early
estimate at 115 mW and an activity of 0.2 read 1.36% and 1.24%.

The project's own checks (``make targets``) on the final database: SLVT
3.12% of cells (limit 32%), hold cells 3.46% of cell area (4,722 cells,
limit 10%), utilization over the L 54.53% at global placement and 60.53% on
the final database, no port off its edge.

The clock report of the final database (``make targets``, extracted
parasitics, late arrivals at SS)::

   corner mode  root  registers      min     mean      max   skew
   SS     func  g0         3956    125.1    437.1    491.7  366.6
   SS     func  g1         4461    384.9    409.2    431.2   46.3
   SS     func  g2         4563    442.1    464.5    495.0   53.0
   SS     func  g3         1959    351.8    409.7    447.9   96.1
   SS     func  ring        150    198.7    201.7    206.0    7.3

The earliest g0 registers are the two stages of the core reset
synchronizer, which the tree stage clocks from the g0 root net on purpose,
so g0's skew figure counts them. Every macro still misses the 45 ps lead of
DR11 at FF, by -13.3 ps (``u_stage_lo``) to -67.4 ps (``u_key_bank3``),
against -12.2 to -70.6 ps on run 9's tree. The six clock pins over the
slew limit at TT sit on ``clknet_4_5__leaf_clk_g0_regs``, a net one level
above the leaves that the tree builder gave five clock gates and one
register (``u_key_table.key_accept_count[0]_reg``).

The same check of the power sources found that ``signoff/rce_bumps.toml``
no longer matched the grid. It had been written for the 196.6 um outline
and held 146 VSS feed points, against 200 on the 205.2 um L, so the IR
figures above read VSS with the bumps of the top row missing. The file is
now written again from run 9's grid (commit bab97b1), and the power and IR
checks of both workloads were run again with it (``--only power,ir``)::

   flood   137.9 mW   VDD 3.00%   VSS 3.31% (was 3.38%)
   shift    63.2 mW   VDD 0.83%   VSS 0.86% (was 1.27%)

The flood workload's drop stays over the limit on both rails, at the same
clock buffers.

Sign-off of the flood workload
------------------------------

The flood workload's whole run was then made alone on the same database,
at commit 392fffb, whose configuration gives the register file a Liberty
view without the kit's placeholder power (``make macro-lib``). The kit's view
states 4.47 mW of clock-pin power and 0.13 mW of leakage a macro at 830 MHz,
and ``power.macro_mw`` adds the specification's 3 mW to that, so the first
power runs counted each macro at 7.6 mW::

   signoff run signoff/rce.toml -D variant=flood -j 8 --out build/signoff/rce-flood
   SIGNOFF OPEN rce-flood (not signed off): 20 passed; open: rtl, routing,
   ir, drc, lvs, slack, clocks, electrical, record

Every failing item has its row in ``signoff/pending``, so the verdict is
OPEN. The timing, layout and deck figures equal the shift run's. Power by
group:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - flood, kit's macro view (0a29832)
     - flood, macro view without power (392fffb)
   * - macros
     - 106.4
     - 42.0
   * - clock
     - 12.4
     - 12.4
   * - sequential
     - 13.8
     - 13.8
   * - combinational
     - 5.2
     - 5.2
   * - total
     - 137.9
     - 73.5
   * - IR drop VDD, VSS
     - 3.00%, 3.31%
     - 2.96%, 3.16%

The drop hardly moved with 64 mW less power, since it is local. Binned
over 10 um squares, the worst drop is 3 to 5 mV over most of the L and 11 to
22 mV in single bins. The worst bins lie at the left ends of the row
segments right of a macro: the VDD worst point (``clkbuf_4_9__f_clk_g0_regs``
at 125.7, 24.6 um) sits 2.8 um right of ``u_cmd_bank2`` and the VSS one
(150.1, 72.9 um) beside ``u_cmd_bank1``. The voltage falls 7 mV along the
M1 rail over the last 2.5 um to the row end (0.6863 V at 128.0 um, 0.6793 V
at 125.7 um). The nearest core M5 strap of the rail is at 130.1 um, and the
one before it falls in the macro's halo, so these rows are fed from one side
only, across up to 5.4 um of M1. The fix belongs in the grid (a denser M5
pitch, straps at the row ends beside each macro, or M2 rails beside M1),
and needs a rerun from the grid stage.

Not run on run 10: a recorded run (``--record``), the ECO's detailed route
and everything after it, and the hand-off views (``make views``, tried on a
filled unrouted database only).
