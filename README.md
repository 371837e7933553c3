# rce

`rce` is the NVMe-oF response and completion engine of a storage initiator NIC. It takes parsed response capsules from the receive transport, matches each to its outstanding command (1,024 entries in eight 128x64 macros), checks and frees the remote key that the capsule invalidates (four key macros), retires the linked send work request, and posts the host completion in slot and phase order on its completion queue, staging up to 128 completions in two macros. It accepts one response and one allocate every cycle of its 830.08 MHz core clock and takes its configuration from a register ring on its own 125 MHz clock. The block is implemented flat in ASAP7 in an L-shaped outline, with full scan in four shift groups, clock gating and a static IR target.

![routed layout, run 12](runs/route.png)

The documents are in `doc/`, in reStructuredText: the Response and completion engine specification (the plan, with floorplan, clocking and the derivation of the main sizes, and its section on model checking), the Response and completion engine interface (ports, fields, protocols, the register-ring map and reset behaviour), the Response and completion engine integration notes (for the NIC top level: pins, grid and bumps, clocks, resets, port budgets, power and views) and the Response and completion engine design review. Run records are in `runs/`, one for each run that decided something, named in the table below by record and run.

## Status

The block is **not signed off**. Run 10 is the first routed layout and the first `signoff` run on one: SIGNOFF FAIL on the shift workload at 864214e, whose structure and crossings entries were then mended, and SIGNOFF OPEN on the flood workload at 392fffb, every failing item on the pending list (`runs/route_run10.rst`). Run 11, the first layout whose registers keep their array index and whose clock trunks carry the spaced rule, was routed to 19 router markers in seven iterations and streamed (`runs/route_run11.rst`); `signoff`'s layout checks on it (`--only slack,clocks,electrical,routing,lvs`, not a whole run) give setup -181.8 ps at SS on 2,731 endpoints, hold -46.0 ps at FF (no hold repair after the tree and no ECO), 6 slew misses, 17 router markers and 5 shorts, and its register check passes on the same netlist. Run 12 (`runs/route_run12.rst`) is the first layout with the 2.7 um M5 grid, a buffer at every switching port and the ECO's hold mend; its global route has no overflow and the grid cost under 3 points of M5, but setup on the global routes is -137.2 ps (run 11 -99.0), and its detailed route, bounded at 21 iterations, stood at 76 markers after iteration 10 and was ended by the session's end, so it has no routed database, ECO, GDS or sign-off run yet. Every failing class has a row in `signoff/pending`, which still gives run 10's and run 11's figures until a whole run on run 12 replaces them. The table gives the specification's targets against what has been measured, with the commit and run that gave each figure.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Responses accepted per 1,000 cycles, flood | 1000 | 1000 | e7ab2ae, `signoff --only lock,design,bench,mutants,coverage` |
| Completions issued per 1,000 cycles, flood | 1000 | 1000 | e7ab2ae, same run |
| Latency, response to completion | at most 11 cycles | 11 without contention over both kinds of completion (`bench_latency_max_cycles`): 8 for a direct post and 11 for a completion that frees a key, three of each after the flood window; 8 at worst over the flood window itself, where every completion is a direct post | 1867e9b, `signoff --only lock,design,bench,mutants,coverage`, bench run `flood` |
| Core clock at SS, 0.63 V, 100 C | 1204.7 ps | -196.3 ps by `signoff` on run 10's detailed route (func, SS, 4,021 of 31,747 endpoints); -115.4 ps at global route before it (estimate), -121.7 ps after the ECO's repair, not routed; run 11: -181.8 ps on 2,731 endpoints (`signoff --only`) | 864214e, run 10; 0b9c6e5, run 11 |
| Hold at FF | no violation | -24.1 ps in func and -20.5 ps in shift and capture by `signoff` on run 10's route (29 and 17 endpoints), -8.1 ps at two ring outputs | 864214e, run 10 |
| SLVT share of cells | at most 32% | 3.12% (2,927 of 93,742) on run 10's final database | 864214e, `make targets` |
| Hold-buffer area, every mode | at most 10% of cell area | 3.46% (4,722 hold cells, 481.9 of 13,934.6 um2, one repair for all modes) on run 10's final database | 864214e, `make targets` |
| Static IR drop per rail at 1.25 x power | at most 3% (2.4% at the measured power) | flood 2.96% (VDD) and 3.16% (VSS) at 73.5 mW, worst at row ends beside macros; shift 0.83% and 0.86% at 63.2 mW with the kit's macro power | 392fffb, run 10, flood run; bab97b1, shift power and IR only |
| Power, flood workload | none set | 73.5 mW: macros 42.0 (3 mW each), clock 12.4, sequential 13.8, combinational 5.2 (Liberty internal 21.1, switching 10.2, leakage 0.2, beside the 42.0 added for the macros) | 392fffb, run 10, flood run |
| DRC and LVS | no class beyond a stock block's | 578 markers in 9 rules that stock blocks do not break (89 of 441 windows), 23 shorts, on run 10's route (517 router markers left) | 864214e, run 10 |
| Utilization over the L | 54% | 54.53% at global placement (205.2 um L, 29,826 um2, run 9's placement, which run 10 routed), 60.53% on the final database with the tree, repair and hold cells | 9ced0fc, run table; 864214e, `make targets` |
| Cells | about 80,000 at NUM_QP = 48 (the statement of work's estimate of 50,000, corrected in the specification's size derivation; bar 100,000) | 78,837 at synthesis (run 11), 93,509 on run 11's final database before fill (taps aside) | 0b9c6e5, run 11 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 (95%) | 6c34e1f, `signoff --only lock,design,bench,mutants,coverage` |
| Coverage | 90% of lines and branches | 100% of lines (909), 99.74% of branches (385 of 386) | 6c34e1f, same run |

### RTL freeze

The RTL is frozen at commit 24775b3; later commits change only a comment in `rtl/rce_cq.sv`. The freeze rests on the reports through run 9's global route, in which the one structural miss (the core reset's fanout) is met in the flow by clocking the synchronizer early. Run 10's sign-off run calls for one change of names, not of function: synthesis flattens unpacked register arrays into one vector each (`u_cq.head[0][0]` to `[767]`), so `signoff`'s register check finds no partner for 1,330 RTL registers and fails (`rce:rtl:registers` in `signoff/pending`). Synthesis now maps each register array to registers before the generic passes (commit 7a4638b), so the registers keep their word index (`u_cq.head[47][15]`), and run 11 is the first layout built from it. On run 11's global-route database the register check matches every register and next state (`signoff --only rtl`, four compare points resting on random simulation, `runs/route_run11.rst`). A later RTL change needs a reason from a report, a review finding or a failing test. On the scan-inserted placement of run 9 the outline is a 205.2 x 205.2 um bounding box (42,107 um2) with a 102.6 x 102.6 um notch, which leaves an L of 31,580 um2 of die and 29,826 um2 of core inside the 2.16 um margin. The cells, taps and macros fill 16,264 um2 of it, 54.53% at global placement (run 9, `build/pnr/place.log`). `signoff` reports the die as the bounding box, 42,107.04 um2 (205.2 x 205.2 um), and the core as 40,352.8 um2 with a utilisation of 44.74% over that square core (run 10, shift workload); the project's figure over the L stands above.

Open, in the order of the next work:

- Setup. The largest family is the exchange between `u_stage` (group 2) and `u_cq` (group 1): the drain pick's decode fans out to the 2,304 slot registers of `u_cq`, which the placer spreads over 130 x 80 um of the south arm (run 11's final database), so its fanout buffers cross the arm, and the two ends sit on separate group trees, which pay the derates on both. Run 12 adds the allocate FIFO's empty flag into the 1,024 command valid bits and the key records (808 endpoints after the tree). The estimate on global routes is kind by about 83 ps (`runs/rc_correlation.rst`); layer values fitted to run 11's extraction take the estimate from -99.0 to -143.8 ps against -181.8 ps extracted and are proposed for the next run. The next attempts are a placement region that keeps `u_cq`'s slot registers near the drain arbiter, and the fitted wire values.
- Routing. Run 11 ended at 19 router markers after seven iterations, 7 of its 11 places on OA222x2 cells packed 275 to a 12 x 24 um window of the south arm, so the tree and global-route stages now pad those cells by a site on each side. Run 12, with the denser M5 grid, began its detailed route at 50,605 violations (run 11 44,803) and stood at 386 after six iterations (run 11 26) and 76 after eleven, with the router on one or two threads for most of each late iteration.
- Sign-off. Record a run with `--record`, and close the classes in `signoff/pending`: setup, hold (run 11 -46.0 ps at FF without an ECO; the ECO now repairs hold on extracted parasitics and puts a delay cell in front of each pin that hold repair leaves, -46.0 to -5.9 ps at FF when tried on run 11's final database), slew, port skew, clock slew at TT, DRC, LVS shorts and the register names for the RTL check. Every switching port now has a buffer (run 11 left 19 without).
- IR. The flood workload dropped 2.96% and 3.16% against 2.4% on run 10, at the first cells of M1 rail segments that start in a macro's halo and are fed from a strap 4.4 um away (`runs/ir_report_run10.rst`, drop maps from `make ir-report`). With the M5 straps at half the pitch, rebuilt on run 10's route, the drop was 1.56% and 1.41% (`runs/ir_grid_trial.rst`). Run 12 is built with that grid; its IR has not been run yet. The shift workload's power with the current macro view has not been measured.
- Clock. The clock report (`make clock-report`, `runs/clock_report_run11.rst`) misses 11 of the clock tree targets on run 11: g2 arrives 43 to 65 ps after the other groups in func, g0 and g3 have over 100 ps of skew at SS, the insertion delay reaches 509.7 ps against 450, and g3 and the ring, which share `test_clk3`, are 158.6 ps apart at SS in test. The macro clock lead is now reported without a bound (all 14 lag their launching registers at FF, by 1.4 to 83.1 ps), since the requirement is sign-off hold at the macro inputs. Evening the groups alone moved the slack into the loop's other direction (`runs/skew_trial.rst`).
- Mutants. Two survivors remain, the size-one full test of `rce_cq` (line 273) and a second-entry sequence load of `rce_stage` (line 498). The specification's Verification section argues both equivalent: the first is backed by a formal proof on `rce_regs` and `rce_cq` together, the second by simulation with a shadow register only (its formal check did not finish). No test can catch them. The draw is sensitive to machine load: with other formal jobs running, signoff's proof of mutant 16 in `rce_regs` timed out once and counted it as a survivor (still 28 of 30).
- Known weaknesses. Keyed completions meet the 11-cycle bound with no cycle to spare. Shift group 3 holds about half the flops of the others (chains of 527 against 988 to 1,136). `signoff`'s own `utilisation_pct` divides by the square core, so the project's check (`make place-check`) counts over the L. The synchronized core reset is one buffered net to every unit, about 1 ns of buffers at SS. Chains 12 and 13 switch between the ring root and the group 3 root several times. The case generator does not model the key barrier's re-entry delay, so a new test that leaves one pending can fail on correct RTL. The abstract's OVERLAP shape is dropped by OpenROAD, whose ASAP7 technology LEF has no OVERLAP layer (`make views-check` reads it with the layer restored), and M8 and M9 between the supply straps are not obstructed. The views' constraints pick their port reference registers at SS, while sign-off picks one at each corner. The clock report reads the shift mode with the scan enable's case analysis lifted, so its shift figures equal capture's. The IR report reads the instance power lists from the scripts that `signoff` writes, and would not notice a change of their form that still parses. The RC correlation stops when its two databases differ in cells or nets, but that stop has no committed failing case.

## Tools

The project needs these installed tools, used where they lie: `signoff` (the sign-off command; only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog (`iverilog`, for the scan and reset simulations), KLayout (through `$PYTHON_EXE`), Python 3, GNU make, and rumur (Debian package `rumur`, only for `make model`). The ASAP7 platform files are read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: the register file's sign-off Liberty (`make macro-lib`) and the ring map check with its failing case, then `signoff run --only lock,design,bench,mutants,coverage` beside synthesis, the constraint check and the flow through placement, then the floorplan and scan check (and its failing case), and `signoff run --early` on the placed database |
| `make bench` | builds the testbench with Verilator and runs its twelve runs (`make bench RUN=flood` for one) |
| `make bench-cases` | regenerates the stimulus and expected results in `tests/cases/` from the reference model |
| `make model` | runs the Murphi models of the completion ordering protocol (outside CI, about 6 minutes) |
| `make synth` | synthesis to `build/synth/rce.v` |
| `make sdc-check` | reads every mode's constraints against the netlist and fails on any warning |
| `make floorplan`, `make pdn`, `make place` | the flow stages, each saving a database in `build/pnr/` |
| `make place-check` | holds the placed design to the floorplan and scan targets |
| `make synth-timing` | times the synthesized netlist at SS with buffer trees and no wires, worst path by unit, for judging RTL changes |
| `make repair` | timing repair after placement, `build/pnr/repair.odb` |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | clock tree with hold repair, global route with repair on its wires, detailed route (`DRT_END_ITERATION`, `DRT_THREADS`), the timing ECO on the routed database (extracted parasitics, `ECO_SETUP_ITERATIONS`, its own route bound `ECO_DRT_END_ITERATION`), with a delay cell in front of each pin that hold repair leaves, and fill with the GDS stream (`build/pnr/final.gds`, from the ECO's database, or from the detailed route with `FINAL_STAGE=route`) |
| `make scan-sim`, `make reset-sim` | the gate-level scan shift simulation of every chain and the four-state reset check in Icarus, on `build/pnr/final.v` (or `SCAN_NETLIST`); `make scan-sim-bad` and `make reset-sim-bad` show each failing on its cases |
| `make ring-map-check` | compares the register-ring map of the interface document with the decode of `rce_regs` and `rce_ring` (addresses, names, access, fields, constant values); `make ring-map-check-bad` shows it failing on two counters whose addresses are exchanged |
| `make clock-report` | the clock report of a database (`CLOCK_DB`, the tree's by default, `CLOCK_SPEF` for extracted wires), one session a mode and corner: sinks, insertion delay, skew, slew, offsets between groups and the tree's levels, judged against `scripts/clock_limits.txt`, the targets of the specification's Clock tree targets section; `make targets` runs it on the final database |
| `make ir-report` | drop maps and worst points of each rail from the flood and shift sign-off folders (`IR_FLOOD`, `IR_SHIFT`), with the figures at 1.25 times the measured power by linear scaling; `make ir-report-bad` shows it failing on its cases |
| `make rc-correlation` | the estimated against the extracted delay of the worst setup paths, stage by stage, for a global-route database and a final database with its SPEF |
| `make ir-early` | the early IR estimate on the placed grid |
| `make targets` | the project's own target checks on `build/pnr/final.odb` (or `TARGETS_DB`): SLVT share, hold-buffer area, utilization over the L, port edges, the flow's clock report and the bump feed points of the sign-off configuration; `make targets-bad` shows each one failing on its case in `tests/cases/` |
| `make signoff` | builds to `build/pnr/final.gds`, runs `signoff` once for each workload, one after the other (flood and shift, reports in `build/signoff/rce-flood` and `build/signoff/rce-shift`), and then the own checks, on `THREADS` threads; it fails unless both runs give `SIGNOFF PASS` and every own check passes |
| `make macro-lib` | writes `build/macro/fakeregfile_128x64.lib`, the kit's register file view without its placeholder power, which the sign-off configuration reads so that each macro counts the specification's 3 mW |
| `make views` | the hand-off views of the final database in `build/views`: timing models at SS, TT and FF (`views-lib`, each in a session of its own and marked as estimates, since the register file has a typical view only), the abstract LEF with the L as its obstruction and overlap and the supply straps on M8 and M9 (`views-abstract`), the SDC of each mode without port drivers (`views-sdc`), the GDS with the register files as named black boxes (`views-gds`), the netlist and the one SPEF that the kit's single extraction rule set gives (`views-netlist`, `views-spef`); `make views-check` reads them back against the final database and `make views-check-bad` shows it failing on its cases. Built and checked on run 11's final database, not yet on the layout of record |

On a clean checkout of commit 47ddbc3 with an empty home folder, `make ci` passed its ten steps in 23 minutes 10 seconds on this machine, with run 12's detailed route running beside it: synthesis 317 s, then placement 813 s beside the constraint check of the four modes (106 s) and the function checks beside both (570 s), then the floorplan checks and `signoff run --early` (239 s). The rehearsal of 4a4a12a, with the constraint check ahead of placement, took 31 minutes 34 seconds. Later commits change the ECO's route bound, records and documents only.

`build/` is a working folder and is never committed. Each stage reruns when the content of its inputs changes (`scripts/stamp.sh`).
