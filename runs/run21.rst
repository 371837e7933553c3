Run 21: the clustered macro hook, routed
=========================================

Run 21 is main's RTL, constraints and flow at 7d915eb, whose tree stage
hangs the command and key banks' hook buffers on one trunk buffer for each
cluster of about six hooks, placed at the cluster's centroid. The commits
after it up to 9a00cc5 change checks and records only, none of the flow's
stage inputs. Its synthesis, placement and repair are run 20's
(``runs/run20.rst``, the same stage inputs, in the same build folder). Its
tree is main's tree stage, run by make on that folder at eight threads
(``make cts THREADS=4``); its global routes are those of the hook trial, made
by main's unchanged global-route stage at eight threads on a tree database
equal byte for byte to main's (``runs/run20.rst``, section Hook trial). The
detailed route and the finish ran with
``make gds FINAL_STAGE=route THREADS=4 DRT_END_ITERATION=8``, the detailed
route at its default of 12 threads.

Up to the global routes
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
   * - synthesis
     - 80,763 cells (run 20)
   * - global placement
     - 54.86% over the L (run 20)
   * - repair after placement
     - -32.8 ps (TNS -5.4 ns, run 20)
   * - tree: setup at SS after repair (TNS)
     - -49.8 ps (-1.17 ns)
   * - tree: hold at SS, FF after repair
     - +21.9 ps, +11.6 ps
   * - tree: cells, area
     - 95,138, 14,029.3 um2
   * - global routes: setup at SS after repair (TNS)
     - -19.7 ps (-0.035 ns)
   * - global routes: hold at SS, FF after repair
     - +18.0 ps, +9.4 ps
   * - global routes: hold buffers (``make targets`` count)
     - 4,260 (3.07% of 14,173.4 um2)
   * - global routes: cells, overflow
     - 96,478, 0

Detailed route
--------------

The detailed route started at 22:19 with no other run beside it and ended
after 10,443 s (peak 30.2 GB) at 8 markers after its nine iterations:

::

   iteration    0       1       2      3     4    5    6    7    8
   markers   58,831  14,779  12,425   970   232   48   16    8    8
   minutes     40      50      38     20    6    3    7    1.5  0.5

The eight markers (``build/pnr/route_drc.rpt``) are three M3 spacings from a
signal wire to a supply net's M3 at (24.80, 42.63), (80.24, 61.27) and
(78.79, 57.22) um, one end-of-line keep-out at the first of them, and four
end-of-line markers on one M2 pair (``_010337_`` and ``net33140``) at
(64.84, 56.03) um. Wire length is 906,624 um, with 1,369,126 vias.

Finish
------

The finish stage (675 s) filled, wrote the netlist and the GDS, and timed the
layout on OpenROAD's extraction of it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 route (extracted)
     - Run 21 global routes (estimated)
   * - setup at SS (TNS)
     - -22.7 ps (-0.13 ns)
     - -19.7 ps (-0.035 ns)
   * - hold at SS, FF
     - -0.9 ps, +5.5 ps
     - +18.0 ps, +9.4 ps
   * - cells, area
     - 96,478, 14,173.4 um2
     - 96,478, 14,173.4 um2

The route loses 3.0 ps of setup against its estimate (run 17: 26.8 ps). The
ten worst setup endpoints are the doorbell's full test into
``u_cq.full_if_advanced`` (-22.7, -12.8 and -9.9 ps), ``u_cq.next_slot[413]``
(-16.2 ps), ``u_cq.ev_db_error`` (-11.0 ps) and five of the exchange's link
writes into ``u_stage.link_next`` (-6.3 to -3.6 ps). The worst hold endpoint at
FF is ``u_key_table.queue_key[14][14]_reg/SI`` at +5.5 ps.

Read in a session of its own on the final database and the finish stage's
parasitics (flow constraints, both corners), the register-file inputs meet
hold at FF by +24.2 ps (worst ``u_key_table.u_key_bank0.u_macro/raddr_in[1]``,
against the derated 63 ps) and setup at SS by +97.5 ps (worst
``u_cmd_table.u_cmd_bank3.u_macro/wdata_in[30]``); the paths from the macros'
outputs meet setup by +453.9 ps. The macros' clock pins see their edge at
140.8 to 146.7 ps at FF (early).

Own checks on the final database
--------------------------------

``make targets-vt targets-hold targets-utilization targets-pins``: SLVT 4.71%
of cells (4,544 of 96,478; limit 32%); 4,260 hold buffers, 3.07% of cell area
(434.6 of 14,173.4 um2; 4,256 HB4xp67_R, 2 BUFx2_R, 2 HB1xp67_R; none from an
ECO); utilization over the L 54.86% at global placement and 61.33% on the
final database (fill and decap left out); 0 ports off their edge (324 on
the notch edges, 195 south, 246 west).

``make scan-sim reset-sim`` on ``build/pnr/final.v``: ``SCAN PASS 16 chains in
five passes, 16930 group shift cycles`` (every chain's measured length equal
to its listed one, 538 to 1,141 flops) and ``RESET PASS 6 control outputs
known after every reset``.

Sign-off
--------

``signoff run signoff/rce.toml -D variant=flood -j 11 --out
build/signoff/rce-flood`` on the finish stage's database, GDS and netlist,
with the configuration and pending rows of 9a00cc5 (those of run 13), from
01:28, beside the macro input read above, the own checks below, the shift
workload's power and IR checks, ``--only crossings,macros,lvs`` and an
``--early`` run on the placed database (CI's step). Its checks:

::

   PASS  lock, grid, placement, size, structure, design, bench, coverage,
         equiv, gatesim (1,339 s), parasitics, corners, power, ir,
         mutants, rtl (2,845 s)
   N/A   rebuilt, frozen, antenna
   FAIL  macros       7 of 8 items passed, 86 s
   FAIL  crossings    9 of 10 items passed, 280 s
   FAIL  lvs          7 of 8 items passed, 830 s
   FAIL  electrical   16 of 19 items passed, 1496 s
   OPEN  slack        53 of 54 items passed, 1521 s
   OPEN  drc          3 of 4 items passed, 2014 s
   OPEN  routing      5 of 9 items passed, 3140 s
   PASS  sdc, constrained, exceptions, goals (6,187 s)
   FAIL  clocks       35 of 37 items passed, 6186 s
   OPEN  record       0 of 1 items passed
   N/A   levels, faults

   SIGNOFF FAIL rce-flood (not signed off): 20 passed; failed: crossings, macros, lvs, clocks, electrical; open: routing, drc, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 6,229 s, its own process 15.2 GB at most.

- macros and lvs failed only on their pending rows of run 13, under which
  nothing failed: run 21 reads the flow's register file view of 48 nm pins,
  and LVS found no short. crossings failed only on the entry for a scan
  chain that ends on a ring flop: no chain of run 21's stitch ends in
  ``u_ring`` (the chain ends are in ``u_key_table``, ``u_cmd_table``,
  ``u_cq``, ``u_stage``, ``u_regs``, ``u_retire`` and ``u_alloc``). With the
  two rows and the entry removed (242002f), ``signoff run --only
  crossings,macros,lvs -j 3 --out build/signoff/r21-fixes`` passes all three
  (7 of 7, 9 of 9, 7 of 7 items).
  ``signoff run --only slack,electrical -j 4 --out build/signoff/r21-rows``
  with main's pending rows gives both OPEN (53 of 54 and 16 of 19 items,
  every failing item under its row).
  ``signoff run --early build/pnr/place.odb`` (CI's early step) with the new
  pending rows gives SIGNOFF PARTIAL with lock, placement, sdc, constrained
  and exceptions passed.
- Setup at SS in func: -52.6 ps, 62 of 31,998 endpoints, TNS -0.906 ns. By
  family (endpoint from startpoint, from the check's ``sta.tsv``; worst, total):

  ::

     u_cq.db_select        <- db_data (port)         4   -52.6 ps  -198.6 ps
     u_stage.head_ready    <- key_ready (port)      34   -40.3 ps  -581.1 ps
     u_cq.full_if_advanced <- u_cq.db_select         3   -22.7 ps   -45.4 ps
     u_cq.next_slot        <- u_regs.cfg_cq_index    1   -16.2 ps
     u_cq.ev_db_error      <- u_cq.db_head           1   -11.0 ps
     u_stage.link_next     <- u_cq.r7_select        18    -6.3 ps   -53.5 ps
     u_cq.tail             <- u_regs.cfg_cq_index    1    -0.3 ps

  The two worst families start at input ports. On the worst path the input
  budget puts ``db_data[21]`` 600 ps after the clock of its reference
  register (``u_stage.link_seq[24][2]``, 428.0 ps), and the path then runs
  through two hold buffers (``hold40304``, 113.9 ps, and ``hold40302``,
  218.4 ps at 137 ps of slew into four loads) to the select's AND4. The
  finish stage's timing on OpenROAD's extraction, under the flow's
  constraints, reads -22.7 ps, worst on the internal doorbell full test, and
  no port path among its ten worst (the tenth at -3.6 ps), so the flow's
  input budgets and ``signoff``'s differ on these ports by at least 49 ps
  (``db_data``) and 37 ps (``key_ready``), which the flow's repair does not
  see. The cause (the reference register or its latency) is
  not traced. Setup is met at TT and FF, and in shift and capture (+201.9 ps
  at SS).
- Clocks: clock slew passes at every pin, so the pending row of run 13's
  slew (the reset synchronizer's two pins, now behind their own buffer) has
  nothing under it, and port skew fails on one register:
  ``u_regs.ring_rdata[15]_reg`` at 324.9 ps against a mean of 397.7 ps at SS
  in func (72.8 ps against 60.2 ps), 1 of 635 port registers, the last flop
  of scan chain 12 (``scan_out[12]``), clocked behind a clock gate; not
  traced. Main's pending list replaces the slew row with a row for it; no
  run of the clocks check has read that row yet.
- Record: ``runs/signoff.csv`` has no row, under its pending row.
- Hold: met in every mode and corner; worst +5.9 ps at FF in func, +6.1 ps in
  shift and capture, +25.7 ps at SS.
- Electrical: one pin over the slew limit in all three modes at SS,
  ``_085946_/A3`` at 326.8 ps against 320 ps.
- Routing: the eight router markers, under the routing row. DRC (89 of 441
  windows): V1.S.3, 244 markers spread over the die (run 13: 287); M4.S.2
  and M4.W.5 on the register files' pins (run 13: 366 and 42) are gone with
  the flow's view.
- Mutants: 28 of 30 caught and 19 of 20 in control; survivors 6 and 91, and
  16, which inverts bit 1 of the constant that the reset and the clear write
  into ``u_regs.nibble_full``. signoff's equivalence proof of mutant 16 ran
  under a CPU limit of 20 s (``mutants/proofs/proof16.log.cmd``) and left an
  empty log, and the log of its second attempt (``spread16``, a CPU limit of
  31 s) stops at 14.6 s with no verdict line, so the mutant counts as a
  survivor, as on run 13's flood run (the
  README, Mutants). Read from the RTL (not proved here): the flag is read
  only through ``lower_full[i][3] = nibble_full[i][1] && nibble_full[i][2]``,
  ``nibble_full[i][1]`` is 0 after a reset or a clear until the first carry
  out of the low byte, and that carry rewrites every flag from the counter,
  so no output can differ.
- Power and IR (flood): 74.11 mW (32.09 mW of standard cells, 42.0 mW for
  the 14 macros at 3 mW each by ``power.macro_mw``); ``make ir-report``:
  VDD 10.17 mV (1.45%) at ``clkhook_1``, VSS 8.10 mV (1.16%), 1.82% and 1.45%
  at 1.25 times, against 3%. Maps: ``ir_run21_flood_vdd.png``,
  ``ir_run21_flood_vss.png``.

The shift workload had no whole run. ``signoff run -D variant=shift --only
power,ir -j 2 --out build/signoff/r21-shift-power``, beside the flood run:
``SIGNOFF PARTIAL``, power and ir passed, 54.80 mW (12.80 mW of standard
cells); VDD 4.76 mV (0.68%), VSS 4.96 mV (0.71%), 0.85% and 0.88% at 1.25
times. Maps: ``ir_run21_shift_vdd.png``, ``ir_run21_shift_vss.png``. The
variant changes only the power and IR checks' workload; every other check
of a shift run reads the same layout and constraints as the flood run's,
but none of them ran under the shift name.

Clock report
------------

``make signoff-checks`` (35 min, beside the flood run) runs the clock report
on the final database and the finish stage's parasitics, one session a mode
and corner. It misses ten targets (``scripts/clock_limits.txt``):

.. list-table::
   :header-rows: 1

   * - Target
     - Run 21
     - Limit
   * - latest sink, SS and FF
     - 480.1 ps (g1 func), 273.8 ps (g0 func)
     - 450 ps, 255 ps
   * - skew of g0 to g3, SS and FF
     - 292.2 ps, 185.8 ps (g0 shift); 9 of 12 over
     - 60 ps, 35 ps
   * - slew, SS and FF
     - 88.2 ps, 46.3 ps on the command and key banks' clock pins
     - 85 ps, 45 ps
   * - group offsets in func, SS and FF
     - 64.0 ps, 33.3 ps (g1 to g3)
     - 20 ps, 12 ps
   * - g3 against the ring in shift and capture, SS and FF
     - 148.3 ps, 86.0 ps
     - 20 ps, 12 ps

The ring meets its latest sink (244.2 ps at SS) and skew (12.1 ps). g0's
earliest sink reads 139.2 ps at SS against its mean of 384.7 ps and latest of
431.4 ps; which sinks are that early was not traced. The other own checks
pass: the macro check and its failing case, SLVT, hold buffers, utilization,
pins, power sources, the scan and reset simulations and every failing case
of ``targets-bad``, ``scan-sim-bad``, ``reset-sim-bad`` and
``signoff-checks-bad``.

Not run
-------

The ECO, which repairs setup, hold and the electrical limits on the
extracted route and routes every wire again (about 2.75 h on run 13), did
not fit before this landing. The shift workload had no whole ``signoff
run``; only its power and IR checks ran. ``make signoff`` as a target did not
run: its two whole runs take about 3.5 h here one after the other. The
router markers, the V1.S.3 markers, the early g0 sinks and the port budget
difference were not traced.
