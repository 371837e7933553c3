# rce

`rce` is the NVMe-oF response and completion engine of a storage initiator NIC. It takes parsed response capsules from the receive transport, matches each to its outstanding command (1,024 entries in eight 128x64 macros), checks and frees the remote key that the capsule invalidates (four key macros), retires the linked send work request, and posts the host completion in slot and phase order on its completion queue, staging up to 128 completions in two macros. It accepts one response and one allocate every cycle of its 830.08 MHz core clock and takes its configuration from a register ring on its own 125 MHz clock. The block is implemented flat in ASAP7 in an L-shaped outline, with full scan in four shift groups, clock gating and a static IR target.

![routed layout, run 12](runs/route.png)

The documents are in `doc/`, in reStructuredText: the Response and completion engine specification (the plan, with floorplan, clocking and the derivation of the main sizes, and its section on model checking), the Response and completion engine interface (ports, fields, protocols, the register-ring map and reset behaviour), the Response and completion engine integration notes (for the NIC top level: pins, grid and bumps, clocks, resets, port budgets, power and views) and the Response and completion engine design review. Run records are in `runs/`, one for each run that decided something, named in the table below by record and run.

## Status

The block is **not signed off**. Run 12 is the layout of record (`runs/route_run12.rst`): the first with the 2.7 um M5 grid and a buffer at every switching port, routed in nine iterations to 116 router markers and streamed from the detailed route, since the ECO's own detailed route failed on the kept wires. A whole `signoff run` of the flood workload on it (checkout of accffeb, run 12's build folder) gives SIGNOFF FAIL, every failing class in `signoff/pending` apart from two rows that it found with nothing left under them: the flood IR row (1.66% on VDD and 1.21% on VSS against 2.4%, at 73.7 mW) and the register-name row (every register and next state matched). Setup stands at -196.9 ps at SS on 4,093 endpoints and hold at -50.8 ps at FF, since the ECO's repair (-144.7 ps and 907 hold cells on the extracted wires) is not in the layout. The shift workload's whole run was ended for memory beside the flood run; its power and IR checks alone give 0.68% and 0.70% at 54.0 mW with the current macro view. Main's flow has since taken run 13's trial changes (`runs/trial_run13.rst`: wire estimate fitted to the extraction, outlying clock sinks on buffers of their own, root muxes kept from placement repair), judged through global route and not yet routed, so `make` on main builds run 13, not run 12. The table gives the specification's targets against what has been measured, with the commit and run that gave each figure.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Responses accepted per 1,000 cycles, flood | 1000 | 1000 | e7ab2ae, `signoff --only lock,design,bench,mutants,coverage` |
| Completions issued per 1,000 cycles, flood | 1000 | 1000 | e7ab2ae, same run |
| Latency, response to completion | at most 11 cycles | 11 without contention over both kinds of completion (`bench_latency_max_cycles`): 8 for a direct post and 11 for a completion that frees a key, three of each after the flood window; 8 at worst over the flood window itself, where every completion is a direct post | 1867e9b, `signoff --only lock,design,bench,mutants,coverage`, bench run `flood` |
| Core clock at SS, 0.63 V, 100 C | 1204.7 ps | -196.9 ps by `signoff` on run 12's detailed route (func, SS, 4,093 of 31,747 endpoints, no ECO); -137.2 ps on its global routes (estimate); the ECO reached -144.7 ps on the extracted wires, not routed | accffeb, run 12, flood run |
| Hold at FF | no violation | -50.8 ps in func (478 endpoints) and in shift and capture (248) by `signoff` on run 12's route, -1.0 ps at one ring output; the ECO's 907 hold cells are not in the layout | accffeb, run 12, flood run |
| SLVT share of cells | at most 32% | 3.57% (3,350 of 93,927) on run 12's final database | accffeb, run 12, `make targets` |
| Hold-buffer area, every mode | at most 10% of cell area | 3.01% (4,117 hold cells, 420.1 of 13,957.0 um2, one repair for all modes) on run 12's final database | accffeb, run 12, `make targets` |
| Static IR drop per rail at 1.25 x power | at most 3% (2.4% at the measured power) | flood 1.66% (VDD) and 1.21% (VSS) at 73.7 mW; shift 0.68% and 0.70% at 54.0 mW with the current macro view | accffeb, run 12, flood run; shift power and IR only |
| Power, flood workload | none set | 73.7 mW: macros 42.0 (3 mW each), registers 13.9, clock cells 11.9, other logic 5.9 (the power check's instance table) | accffeb, run 12, flood run |
| DRC and LVS | no class beyond a stock block's | M4.S.2 (364), V1.S.3 (277) and M4.W.5 (42) markers on 89 of 441 windows, 22 LVS shorts, on run 12's route (116 router markers left) | accffeb, run 12, flood run |
| Utilization over the L | 54% | 54.47% at global placement (205.2 um L, 29,826 um2, run 12), 60.61% on the final database with the tree, repair and hold cells | accffeb, run 12, `make targets` |
| Cells | about 80,000 at NUM_QP = 48 (the statement of work's estimate of 50,000, corrected in the specification's size derivation; bar 100,000) | 78,837 at synthesis (run 11, reused by run 12), 93,927 on run 12's final database before fill (taps aside) | accffeb, run 12 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 (95%) | 6c34e1f, `signoff --only lock,design,bench,mutants,coverage` |
| Coverage | 90% of lines and branches | 100% of lines (909), 99.74% of branches (385 of 386) | 6c34e1f, same run |

### RTL freeze

The RTL is frozen at commit 24775b3; later commits change only a comment in `rtl/rce_cq.sv`. The freeze rests on the reports through run 9's global route, in which the one structural miss (the core reset's fanout) is met in the flow by clocking the synchronizer early. Run 10's sign-off run calls for one change of names, not of function: synthesis flattens unpacked register arrays into one vector each (`u_cq.head[0][0]` to `[767]`), so `signoff`'s register check finds no partner for 1,330 RTL registers and fails (`rce:rtl:registers` in `signoff/pending`). Synthesis now maps each register array to registers before the generic passes (commit 7a4638b), so the registers keep their word index (`u_cq.head[47][15]`), and run 11 is the first layout built from it. On run 11's global-route database the register check matches every register and next state (`signoff --only rtl`, four compare points resting on random simulation, `runs/route_run11.rst`). The whole flood run on run 12's layout matches every register and next state as well, so the `rce:rtl:registers` row is removed. A later RTL change needs a reason from a report, a review finding or a failing test. On the scan-inserted placement of run 9 the outline is a 205.2 x 205.2 um bounding box (42,107 um2) with a 102.6 x 102.6 um notch, which leaves an L of 31,580 um2 of die and 29,826 um2 of core inside the 2.16 um margin. The cells, taps and macros fill 16,264 um2 of it, 54.53% at global placement (run 9, `build/pnr/place.log`). `signoff` reports the die as the bounding box, 42,107.04 um2 (205.2 x 205.2 um), and the core as 40,352.8 um2 with a utilisation of 44.74% over that square core (run 10, shift workload); the project's figure over the L stands above.

Open, in the order of the next work:

- Setup. The largest family is the exchange between `u_stage` (group 2) and `u_cq` (group 1): the drain pick's decode fans out to the 2,304 slot registers of `u_cq`, which the placer spreads over the south arm, and the two ends sit on separate group trees, which pay the derates on both. The allocate FIFO's empty flag drives the queue-head select and the 1,024-way decode into the command valid bits and key records (808 endpoints after run 12's tree); its cause lies in the RTL (the flag's register sits 54 um from the select, and the select alone takes about 417 ps), and a queue-head register with its own copy of the flag is proposed in `runs/trial_run13.rst`, not made. The wire estimate fitted to run 11's extraction is now in the flow and reaches global route only, since placement and the tree estimate signal wires from one per-micron figure.
- ECO. On run 12 the ECO's repair took setup from -196.9 to -144.7 ps and added 907 hold cells on the extracted wires, but its detailed route rerouted every net from its guides on top of the kept wires (4,782,481 violations in iteration 0) and failed its connectivity check on 13,486 nets, so the layout has no ECO. The cause is not found.
- Routing. Run 12 ended at 116 router markers after nine iterations (run 11: 19 after seven), 105 of `signoff`'s 110 in (55 to 75, 50 to 60) um, where 180 OA222x2 read muxes of `u_cq` pack beside group 1's root buffer. The site of padding that the tree and global-route stages give those cells comes after global placement has packed them.
- Sign-off. Record a run with `--record`, and close the classes in `signoff/pending`: setup, hold, output hold, slew (2 pins), port skew, clock slew at TT, routing, DRC, LVS shorts, and hold at the macro inputs (2 of 1,320 pins at FF, -1.4 ps). The shift workload has no whole run on run 12.
- IR. Closed for the flood workload on run 12 by `signoff` (1.66% and 1.21% against 2.4%); the shift workload drops 0.68% and 0.70% at 54.0 mW.
- Clock. The clock report (`make targets` on run 12's final database) misses 10 of the clock tree targets: g0's latest sink 573.3 ps and skew 206.6 ps at SS (behind the two BUFx24 of the tree builder's long-wire repair), group offsets in func up to 61.0 ps at SS (g1 to g2), and g3 and the ring 171.3 ps apart at SS in test. Run 13's trial gives the outlying registers buffers of their own, which took g0 to 487.3 ps and 95.7 ps on its tree database.
- Mutants. Two survivors remain, the size-one full test of `rce_cq` (line 273) and a second-entry sequence load of `rce_stage` (line 498). The specification's Verification section argues both equivalent: the first is backed by a formal proof on `rce_regs` and `rce_cq` together, the second by simulation with a shadow register only (its formal check did not finish). No test can catch them. The draw is sensitive to machine load: with other formal jobs running, signoff's proof of mutant 16 in `rce_regs` timed out once and counted it as a survivor (still 28 of 30).
- Known weaknesses. Keyed completions meet the 11-cycle bound with no cycle to spare. Shift group 3 holds about half the flops of the others (chains of 527 against 988 to 1,136). `signoff`'s own `utilisation_pct` divides by the square core, so the project's check (`make place-check`) counts over the L. The synchronized core reset is one buffered net to every unit, about 1 ns of buffers at SS. Chains 12 and 13 switch between the ring root and the group 3 root several times. The case generator does not model the key barrier's re-entry delay, so a new test that leaves one pending can fail on correct RTL. The abstract's OVERLAP shape is dropped by OpenROAD, whose ASAP7 technology LEF has no OVERLAP layer (`make views-check` reads it with the layer restored), and M8 and M9 between the supply straps are not obstructed. The views' constraints pick their port reference registers at SS, while sign-off picks one at each corner. The clock report reads the shift mode with the scan enable's case analysis lifted, so its shift figures equal capture's. The IR report reads the instance power lists from the scripts that `signoff` writes, and would not notice a change of their form that still parses. The RC correlation stops when its two databases differ in cells or nets, but that stop has no committed failing case. The tree stage's threshold swaps still spend SLVT (603 new SLVT cells on run 12's tree), although the comment on `repair_cells` in `flow/stage.tcl` says that repair after the tree keeps to LVT and RVT. Run 12's placement report gives test_clk1 +203.2 ps where a fresh session on the same database reads -161.7 ps; not traced. The ECO's retry on a router stop at pin access has been tried on sample message lines only.

## Tools

The project needs these installed tools, used where they lie: `signoff` (the sign-off command; only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog (`iverilog`, for the scan and reset simulations), KLayout (through `$PYTHON_EXE`), Python 3, GNU make, and rumur (Debian package `rumur`, only for `make model`). The ASAP7 platform files are read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: the register file's sign-off Liberty (`make macro-lib`) and the ring map check with its failing case, then `signoff run --only lock,design,bench,mutants,coverage` beside synthesis, the constraint check and the flow through placement, then the floorplan and scan check (and its failing case), and `signoff run --early` on the placed database |
| `make bench` | builds the testbench with Verilator and runs its twelve runs (`make bench RUN=flood` for one) |
| `make alloc-lockstep` | runs the allocate unit against its RTL at freeze (commit 24775b3, taken with `git show`) on random allocates, key reads and resets, four seeds of 1,000,000 cycles, comparing every output in every cycle; `make alloc-lockstep-bad` shows it failing on its cases |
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
| `make pin-density` | the 15 bins of 5 um with the most signal pins on a database (`DENSITY_DB`, the global placement by default), with their cell density and count of AO222 and OA222 cells |
| `make targets` | the project's own target checks on `build/pnr/final.odb` (or `TARGETS_DB`): SLVT share, hold-buffer area, utilization over the L, port edges, the flow's clock report and the bump feed points of the sign-off configuration; `make targets-bad` shows each one failing on its case in `tests/cases/` |
| `make signoff` | builds to `build/pnr/final.gds`, runs `signoff` once for each workload, one after the other (flood and shift, reports in `build/signoff/rce-flood` and `build/signoff/rce-shift`), and then the own checks, on `THREADS` threads; it fails unless both runs give `SIGNOFF PASS` and every own check passes |
| `make macro-lib` | writes `build/macro/fakeregfile_128x64.lib`, the kit's register file view without its placeholder power, which the sign-off configuration reads so that each macro counts the specification's 3 mW |
| `make views` | the hand-off views of the final database in `build/views`: timing models at SS, TT and FF (`views-lib`, each in a session of its own and marked as estimates, since the register file has a typical view only), the abstract LEF with the L as its obstruction and overlap and the supply straps on M8 and M9 (`views-abstract`), the SDC of each mode without port drivers (`views-sdc`), the GDS with the register files as named black boxes (`views-gds`), the netlist and the one SPEF that the kit's single extraction rule set gives (`views-netlist`, `views-spef`); `make views-check` reads them back against the final database and `make views-check-bad` shows it failing on its cases. Built and checked on run 12's final database (accffeb), every view passing |

On a clean checkout of commit 4e03086 with an empty home folder, `make ci` passed its ten steps in 27 minutes 24 seconds on this machine, beside two `signoff` runs on run 12: synthesis 361 s, then placement 969 s beside the constraint check of the four modes (121 s) and the function checks (610 s), then the floorplan checks and `signoff run --early` (290 s). Later commits change records, documents and the pending list only.

`build/` is a working folder and is never committed. Each stage reruns when the content of its inputs changes (`scripts/stamp.sh`). Blank lines and comment-only lines of Tcl and SDC files are left out of the hash, so a change of comment alone reruns nothing.
