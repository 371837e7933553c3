# rce

`rce` is the NVMe-oF response and completion engine of a storage initiator NIC. It takes parsed response capsules from the receive transport, matches each to its outstanding command (1,024 entries in eight 128x64 macros), checks and frees the remote key that the capsule invalidates (four key macros), retires the linked send work request, and posts the host completion in slot and phase order on its completion queue, staging up to 128 completions in two macros. It accepts one response and one allocate every cycle of its 830.08 MHz core clock and takes its configuration from a register ring on its own 125 MHz clock. The block is implemented flat in ASAP7 in an L-shaped outline, with full scan in four shift groups, clock gating and a static IR target.

![routed layout, run 22](runs/route_run22.png)

The documents are in `doc/`, in reStructuredText: the Response and completion engine specification (the plan, with floorplan, clocking and the derivation of the main sizes, and its section on model checking), the Response and completion engine interface (ports, fields, protocols, the register-ring map and reset behaviour), the Response and completion engine integration notes (for the NIC top level: pins, grid and bumps, clocks, resets, port budgets, power and views) and the Response and completion engine design review. Run records are in `runs/`, one for each run that decided something, named in the table below by record and run.

## Status

The block is **not signed off**: no layout has whole `signoff run`s of both workloads that end in `SIGNOFF PASS`.

The constraints put the 10% derate of the register file's typical-only view on its check arcs as well as on its delays, so that every macro input needs 63 ps of hold at FF and the macro's setup time reads 55 ps (`make macro-check`, in CI). The layout of record is run 22 (`runs/run22.rst`): the ECO stage at fbb4953 on run 21's detailed route (`runs/run21.rst`: main's RTL, constraints and flow at 7d915eb, routed for nine iterations with no ECO). The ECO counted the input ports' setup budgets from `signoff`'s slow-corner reference register, put 47 buffers on the clock pins of 46 port registers that were more than 45 ps early, and repaired slew, setup and hold on the extracted route. It then routed the whole die again in nine iterations, to no router marker, and the finish stage filled and streamed it. `make gds THREADS=4 DRT_END_ITERATION=8 ECO_DRT_END_ITERATION=8` at fbb4953 rebuilds it. From an empty build folder this takes about 9 h on this machine: synthesis 5 min, placement and repair 26 min, tree 1 h, global routes and repair 53 min, detailed route 2 h 54 min, ECO 3 h 25 min, finish 9 min. Commit 695fcce changes the ECO and finish stages (below, Open), so at the landing commit the same call repairs and routes run 21's route again with the new stage. That run, run 23, has not been made.

`make signoff` started on run 22 at fbb4953's stage inputs, running both workloads at `-j 11` one after the other beside two repair-only ECO trials and some timing sessions. Its own checks ran alone beside the shift run. The make itself was then stopped, with the shift run left going on its own, so that the ECO change of 695fcce could land without the make's last step running the ECO again under it. `make signoff` as a whole therefore has no verdict on run 22. The flood run ended after 9,877 s with SIGNOFF FAIL: 23 passed; failed: routing, clocks; open: drc, slack, electrical, record. routing and clocks failed only on run 21's pending rows, under which nothing fails any more: the route has no marker, and the port skew and clock slew of every register pass. Those rows were removed before the shift run. Setup at SS in func misses by 39.9 ps on 26 of 31,998 endpoints (TNS -0.347 ns), every one on a path from the `key_ready` port. Hold is met in every mode and corner: the worst is +8.7 ps at FF on `u_retire.queue_rd_ptr[0]_reg/SI`. One pin misses the slew limit, `output27556/A` at 323.0 ps against 320 ps at SS. DRC finds 221 V1.S.3 markers on 89 of 441 windows, and LVS finds no short. lock, design, bench, coverage, mutants (survivors 6 and 91 only), equiv, rtl, gatesim, crossings, macros, grid, placement, power (74.17 mW), IR, parasitics, corners, structure, size, exceptions, constrained, sdc and goals pass. The shift run (on run 22's pending rows) ended after 9,715 s with SIGNOFF OPEN: 25 passed, nothing failed; open: drc, slack, electrical, record. The same setup, slew and DRC items stay open, and routing and clocks pass. The project's own checks (`make signoff-checks`, run alone beside the shift run, 1,813 s) pass every check and failing case but the clock report, which misses the same 10 targets as on run 21. The passing checks are the macro check (63.0 ps of hold and 55.0 ps of setup at FF, its failing case 58.0 and 50.0 ps), SLVT 4.92%, hold buffers 3.15%, utilization, pins, power sources, `SCAN PASS 16 chains in five passes, 16930 group shift cycles` and `RESET PASS 6 control outputs known after every reset` on run 22's final netlist, and every case of `targets-bad`, `scan-sim-bad`, `reset-sim-bad` and `signoff-checks-bad`. The table gives the specification's targets against what has been measured, with the commit and run that gave each figure.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Responses accepted per 1,000 cycles, flood | 1000 | 1000 | e7ab2ae, `signoff --only lock,design,bench,mutants,coverage` |
| Completions issued per 1,000 cycles, flood | 1000 | 1000 | e7ab2ae, same run |
| Latency, response to completion | at most 11 cycles | 11 without contention over both kinds of completion (`bench_latency_max_cycles`): 8 for a direct post and 11 for a completion that frees a key, three of each after the flood window; 8 at worst over the flood window itself, where every completion is a direct post | 1867e9b, `signoff --only lock,design,bench,mutants,coverage`, bench run `flood` |
| Core clock at SS, 0.63 V, 100 C | 1204.7 ps | -39.9 ps by `signoff` on run 22 (func, SS, 26 of 31,998 endpoints, TNS -0.347 ns, all from `key_ready`, worst into `u_key_table.key_accept_count[5]` through a 174.9 ps delay cell of the ECO's hold repair); met at TT (+93.3 ps) and FF, and in shift and capture | fbb4953, run 22, flood run |
| Hold at FF | no violation | met by `signoff` on run 22 in func, shift and capture at SS, TT and FF: worst +8.7 ps at FF (`u_retire.queue_rd_ptr[0]_reg/SI`); every register-file input holds 63.0 ps at FF in func and capture (`make macro-check`) | fbb4953, run 22, flood run and `make signoff-checks` |
| SLVT share of cells | at most 32% | 4.92% (4,753 of 96,642) on run 22's final database | fbb4953, run 22, `make targets` |
| Hold-buffer area, every mode | at most 10% of cell area | 3.15% (4,376 cells, 446.4 of 14,189.1 um2, one repair for all modes) on run 22's final database, counting every `hold<N>` and `hold_mend_<N>` cell and every HB delay cell | fbb4953, run 22, `make targets` |
| Static IR drop per rail at 1.25 x power | at most 3% (2.4% at the measured power) | flood 1.45% (VDD) and 1.16% (VSS) at 74.17 mW, 1.82% and 1.45% at 1.25 times; shift 0.68% and 0.71% at 54.81 mW, 0.85% and 0.89% at 1.25 times (`make ir-report`, maps in `runs/ir_run22_*.png`) | fbb4953, run 22, flood and shift runs |
| Power, flood and shift workloads | none set | flood 74.17 mW (macros 42.0 at 3 mW each, standard cells 32.16); shift 54.81 mW (macros 42.0, standard cells 12.81) (`make ir-report`, from the power check's instance table) | fbb4953, run 22, flood and shift runs |
| DRC and LVS | no class beyond a stock block's | V1.S.3 (221) on 89 of 441 windows, spread over the die; no short in LVS; no routing marker by `signoff` or the router | fbb4953, run 22, flood run |
| Utilization over the L | 54% | 54.86% at global placement (205.2 um L, 29,826 um2; `make place-check`); 61.39% on run 22's final database with the tree, repair and hold cells | fbb4953, run 22, `make targets` |
| Cells | about 80,000 at NUM_QP = 48 (the statement of work's estimate of 50,000, corrected in the specification's size derivation; bar 100,000) | 80,763 at synthesis, 96,642 on run 22's final database (taps, fill and decap aside) | fbb4953, run 22 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 (95%), survivors 6 and 91 | f0dae11 (merged at a03d92c), `signoff --only lock,design,bench,mutants,coverage` |
| Coverage | 90% of lines and branches | 100% of lines (958), 99.75% of branches (395 of 396) | f0dae11, same run |

### RTL freeze

The RTL was frozen at commit 24775b3. Four later changes each rest on a setup family of a routed run and keep every port's behaviour cycle for cycle in a lockstep run against the RTL before them: the allocate queue head in flops (58b639d, `runs/alloc_head.rst`), the doorbell's queue select registered from the port (15bd702, `runs/cq_doorbell.rst`), the valid-bit set decodes of both allocate candidates, selected on predecoded lines (95ac3e2, `runs/alloc_predecode.rst`, placed but not routed), and the exchange path from the post decision into the link writes (6f61fa8, `runs/exchange_push.rst`, placed without the set decodes, not routed). A fifth change, resting on the status read family of run 17's global routes and checked the same way, registers the status read's queue select in `rce_regs` from the ring address, so that the 48 compares leave the path into `u_cq.stat_cq_*` (2e3b01a, `runs/stat_select.rst`, synthesized but not placed). Its draw left a new survivor, mutant 21, which makes a status read of queue 32 return the head of queue 40. A status sweep in the `ring` run catches it (f0dae11), and `signoff --only lock,design,bench,mutants,coverage` then catches 29 of 30 mutants and 19 of 20 in control, with 100% of lines and 99.75% of branches. Runs 11 to 13 are built from the frozen RTL. The freeze rests on the reports through run 9's global route, in which the one structural miss (the core reset's fanout) is met in the flow by clocking the synchronizer early. Run 10's sign-off run calls for one change of names, not of function: synthesis flattens unpacked register arrays into one vector each (`u_cq.head[0][0]` to `[767]`), so `signoff`'s register check finds no partner for 1,330 RTL registers and fails (`rce:rtl:registers` in `signoff/pending`). Synthesis now maps each register array to registers before the generic passes (commit 7a4638b), so the registers keep their word index (`u_cq.head[47][15]`), and run 11 is the first layout built from it. On run 11's global-route database the register check matches every register and next state (`signoff --only rtl`, four compare points resting on random simulation, `runs/route_run11.rst`). The whole flood run on run 12's layout matches every register and next state as well, so the `rce:rtl:registers` row is removed. A later RTL change needs a reason from a report, a review finding or a failing test. On the scan-inserted placement of run 9 the outline is a 205.2 x 205.2 um bounding box (42,107 um2) with a 102.6 x 102.6 um notch, which leaves an L of 31,580 um2 of die and 29,826 um2 of core inside the 2.16 um margin. The cells, taps and macros fill 16,264 um2 of it, 54.53% at global placement (run 9, `build/pnr/place.log`). `signoff` reports the die as the bounding box, 42,107.04 um2 (205.2 x 205.2 um), and the core as 40,352.8 um2 with a utilisation of 44.74% over that square core (run 10, shift workload); the project's figure over the L stands above.

Open, in the order of the next work:

- Run 23, the ECO again on run 21's route with the stage of 695fcce: `make gds THREADS=4 DRT_END_ITERATION=8 ECO_DRT_END_ITERATION=8` in run 22's build folder runs only the ECO and finish stages (about 3 h 35 min, up to 37 GB). The new stage moves every input delay against `clk` and the four scan clocks to `signoff`'s reference register at each corner. It takes out delay cells on failing setup paths where hold keeps 12 ps without them at both corners, and `repair_design` keeps a 10 ps slew margin. Its repair-only mode (`ECO_REPAIR_ONLY=1`, about 20 min) stops before the route. On run 22's database that mode removed six delay cells and read -2.3 ps. On run 21's route, the landed stage keeps the two `db_data` delay cells, and its hold repair starts from the same -11.2 ps miss into `u_key_table.key_accept_count[1]_reg` as run 22's did. The same view reads run 22's own repair at +2.6 ps where its route reads -40.0 ps, because the nets that the repair changes carry no wire in it (`runs/run22.rst`). So the new stage may still put a delay cell on a `key_ready` path. The ECO's views need parasitics on the changed nets, for example global-route estimates of those nets alone, before its hold repair can guard setup; not done. Then come whole `signoff run`s of both workloads, one after the other, about 1 h 45 min each at `-j 11` on a quiet machine (run 22's flood run took 9,877 s beside trials).
- Setup. On run 22 `signoff` reads -39.9 ps at SS on 26 endpoints (TNS -0.347 ns), all on paths from `key_ready`: 3 into `u_key_table.key_accept_count` (worst, through `hold40562`, a 174.9 ps HB4 cell that the ECO's hold repair added), 21 into `u_stage.head_ready` (-27.3 ps, through five buffers from the port into `u_stage`) and a clock gate enable with its clone (-7.0 ps). The ECO's hold repair put `hold40562` there for a -11.2 ps hold miss into `u_key_table.key_accept_count[1]_reg`. With every port budget of `clk` and the scan clocks moved to `signoff`'s registers (695fcce's stage, repair-only on run 21's route), that miss is still -11.2 ps, so it does not come from the budgets; its path has not been read with parasitics. The repair's guard on setup works in a view in which the new cell's nets have no wire. A fast-corner session under the func constraints reads 107.3 ps of hold slack through the cell on run 22. Run 21's `db_data` paths (-52.6 ps there) and the doorbell's full test pass on run 22. The port budgets now count from the same register as `signoff`'s slow-corner session (+49.8 ps on run 21, `flow/port_reference.tcl`), and the ECO's first read of run 21's route equals `signoff`'s -52.6 ps. On the routes of runs 17 and 18 the doorbell's full test failed by -87.8 and -94.6 ps. Of its 1,198.6 ps of data path on run 18, 775.6 ps is the 48-way select of `next_slot`, the compare with `db_head` and the fanout of the one result back to the 48 queues, on nets in the crowded read-mux cluster (`runs/run18.rst`). The RTL changes after the freeze are listed under RTL freeze with their records.
- Hold. Every macro input needs 63 ps at FF since 652ba45. On run 22 `signoff` meets hold in every mode and corner (worst +8.7 ps at FF), and `make macro-check` finds 63.0 ps at every register-file input in func and capture at FF. There are 4,376 hold buffers, 3.15% of cell area. The tree stage's hold repair stays on one scan input for most of its iterations (-63.7 ps on `u_regs.counter[3][27]_reg/SI` in the hook trial). That is margin work inside its 12 ps target, not a stall (`runs/trial_run14.rst`).
- Routing, DRC and LVS. Run 22's ECO route ended with no router marker after nine iterations (57,977 markers after the first), and `signoff`'s routing check finds none. Its DRC (89 of 441 windows) finds only V1.S.3 (221 markers, spread over the die, not traced), and its LVS no short. Run 21, bounded at nine iterations, ended at 8 markers, which `signoff` finds too: four end-of-line markers on one M2 pair at (64.85, 56.04) um, in the cluster below, and three M3 spacings and one end-of-line keep-out between signal wires and supply M3 at (24.80, 42.64), (78.79, 57.24) and (80.24, 61.29) um; not traced. Its DRC (89 of 441 windows) finds only V1.S.3 (244, spread over the die, not traced) and its LVS no short; the register files' M4.S.2 and M4.W.5 markers of run 13 are gone with the flow's view of 48 nm pins. Before run 21, every route left its markers in the cluster of `u_cq`'s read muxes in the middle of the south arm, where 430 to 467 signal pins and 26 to 38 AO222 and OA222 cells sit in each 25 um2 at a cell density of only 0.43 to 0.53 (`make pin-density`): 50 on run 13, 2,076 on run 16 and 574 on run 17 (`runs/run17.rst`). Over the three runs the markers follow the density of upper-layer vias in the cluster, which the layer assignment by resistance raises (0.43, 1.16 and 0.52 nets with M7 guides a um2). A global route of run 17 without that assignment gave a hold miss of -188.4 ps at FF on the macro hook nets and was not routed, so the cause is not proven. A partial placement blockage only moved the cluster. M4.S.2 and M4.W.5 lie on the register files' pins: the kit draws each as a 24 nm square on M4, 24 nm from a supply strip on 52 of the 210 pins (M4.S.2), and the unwired ones stay bare squares under the 44 nm width (M4.W.5). The flow now reads a copy of the view with 48 nm pins and the strips moved to the obstruction's edge (`make macro-lef`, `runs/macro_pins.rst`), which a small routed case shows clean by the project's own measurement; run 21 is the first full layout routed with it, and `signoff`'s `macros` check passes on it. Run 18, routed for 17 iterations, ended at 95 markers, all but one in (70, 60) to (90, 75) um, with its last three iterations taking 14 to 23 minutes each for 102, 102 and 95. Run 19 (main's RTL with the status select, its global routes repaired to the margin), bounded at nine iterations, ended at 5: four in the cluster, three of them M3 spacing to the M3 pad of a grid via stack, and one M2 spacing to the notch's obstruction (`runs/run19.rst`); why its cluster routes so much more easily has not been traced. The markers that last sit beside the grid's via stacks from M1 to M5, which stand in a column every 1.35 um: 53 of run 18's 95 lie within 0.2 um of a column, where 30% would if they were spread evenly, 38 of them at the one column at x = 78.84 um. The markers of run 17 lie on the read muxes' OA222x2, OA22x2 and OA211x2 cells, on the fanout nets of the one-hot queue selects and on the outputs of `u_cq.tail`; those nets run on M2 to M5 with or without the layer assignment by resistance, so the upper-layer vias above are not their cause, and cell and pin density alone do not set the count (run 13's cluster was denser and left 50). The cause is not yet found (`runs/run18.rst`).
- Clocks. The clock report (`make targets` on run 22's final database and parasitics) misses the same 10 targets as on run 21: the latest sink 480.4 ps at SS (g1 func; 450 ps), 275.0 ps at FF (g0; 255 ps); skew up to 294.2 ps at SS (g0 shift; 60 ps); slew 88.2 ps at SS on g0's macro clock pins (85 ps); group offsets up to 61.9 ps in func (g1 to g3; 20 ps); and g3 against the ring 149.2 ps in shift and capture (20 ps). On run 21 g0's earliest sink read 139.2 ps against a mean of 384.7 ps; not traced. Run 13 missed the same ten (g0's latest 489.0 ps, skew 96.3 ps, 177.6 ps of slew on g0's root net, offsets up to 37.0 ps, g3 against the ring 169.4 ps). The tree stage takes the tree builder's delay buffers out again until the group means meet, after the macro hook. It only removes delay buffers, so an early group stays early. `signoff`'s clocks check on run 22 passes port skew and clock slew at every register. The ECO's port-skew mend put 47 `BUFx2` buffers on the clock pins of the 46 port registers more than 45 ps before the mean, among them `u_regs.ring_rdata[15]`, which missed by 72.8 ps against 60.2 ps on run 21 and is now 27.8 ps early in the ECO's own read.
- Sign-off. `make signoff` runs `signoff` on both workloads and then the own checks (`make signoff-checks`: the macro check, the target checks, the scan shift simulation of every chain and the four-state reset simulation on the final netlist, each with its failing cases). On run 22 its flood run ended with SIGNOFF FAIL. The shift run, which the make started and which then went on alone, ended with SIGNOFF OPEN: nothing failed, and drc, slack, electrical and record are open. The own checks ran alone and pass all but the clock report (Status, above). A recorded run is due once the layout's failing classes are closed.
- IR. Met for both workloads on run 22 (flood 1.45% and 1.16%, shift 0.68% and 0.71%, against 2.4%; `make ir-report` on the two sign-off run folders), as on run 21.
- Mutants. Two survivors remain in the draw of the current RTL. The specification's Verification section argues mutant 91 equivalent and mutant 6 out of reach of any bench run, since it shows only at the 2^32nd ignored doorbell. Under load, signoff's proof of mutant 16 in `rce_regs` times out and counts it as a survivor, which stops the draw before the `rce_cq` survivor (flood run on run 13, a quick run on the allocate change, both quick runs on the predecoded set lines, and the flood run on run 21, where the check passed at 28 of 30 and 19 of 20).
- Known weaknesses. The scan stitch orders chains by location, so which flop ends a chain changes with the placement; `signoff/rce.toml` holds no crossing entry for a chain that ends on a ring flop, since run 21's stitch has none and `signoff` fails an entry that matches nothing, and a later stitch that ends a chain in `u_ring` fails `crossings` until such an entry is restored. The tree and global-route stages count the input ports' budgets from the port reference register that the SDC picks with both corners loaded, which on run 21 is 49.8 ps earlier at SS than the one that `signoff`'s slow-corner session picks. Only the ECO and the finish stage move the budgets to `signoff`'s registers (`flow/port_reference.tcl`), and one value serves both corners, so each check reads the harsher of the two corners' differences. The hold repairs of the tree and global-route stages may therefore add delay cells on port paths that `signoff` does not need, which the ECO's unwinding removes only where a path fails setup in its view. The ECO's port-skew mend only delays a register's clock: a port register later than the mean by more than its target is listed and left. Keyed completions meet the 11-cycle bound with no cycle to spare. Shift group 3 holds about half the flops of the others (chains of 527 against 988 to 1,136). `signoff`'s own `utilisation_pct` divides by the square core, so the project's check (`make place-check`) counts over the L. The synchronized core reset is one buffered net to every unit, about 1 ns of buffers at SS. Chains 12 and 13 switch between the ring root and the group 3 root several times. The case generator does not model the key barrier's re-entry delay, so a new test that leaves one pending can fail on correct RTL. The abstract's OVERLAP shape is dropped by OpenROAD, whose ASAP7 technology LEF has no OVERLAP layer (`make views-check` reads it with the layer restored), and M8 and M9 between the supply straps are not obstructed. The views' constraints pick their port reference registers at SS, while sign-off picks one at each corner. The clock report reads the shift mode with the scan enable's case analysis lifted, so its shift figures equal capture's. The IR report reads the instance power lists from the scripts that `signoff` writes, and would not notice a change of their form that still parses. The RC correlation stops when its two databases differ in cells or nets, but that stop has no committed failing case. The tree stage's threshold swaps still spend SLVT (603 new SLVT cells on run 12's tree), although the comment on `repair_cells` in `flow/stage.tcl` says that repair after the tree keeps to LVT and RVT. Run 12's placement report gives test_clk1 +203.2 ps where a fresh session on the same database reads -161.7 ps; not traced. The ECO's retry on a router stop at pin access has been tried on one logged message only. The allocate lockstep compares the table-write fields and `inc_queue` only from their first load, since neither register is reset. The table lockstep, like the allocate one, compares the data outputs only from their first load after the first reset, and gives both macro sets the same contents instead of leaving them unknown. It alone catches a set decode that ignores the queue head's own write enable, since no bench case checks an index whose allocate waits at the head while held, dropped or keyless (all twelve bench runs pass with the command table's head enable dropped). abc maps for a 1,000 ps target without the buffer trees, so it may deepen any path under that target to save area, and the depth moves from one netlist to the next with changes elsewhere. With the predecoded set lines it mapped the response's generation and queue-pair compare 12 gates deep where main's netlist has 7, which makes the clear into `cmd_valid` the worst path into the valid bits. The `stale` case now takes about 2.7 times the cycles it took (89,520), and the table lockstep and its failing cases add about 440 s to the lockstep steps that run beside synthesis in CI, so that group may outlast synthesis. CI has not been rehearsed with them. `scripts/setup_families.tcl` counts a path as allocate only when it starts in `u_alloc`, so an allocate path that starts at the key read word (`u_cmd_table.hit_key_index`) counts as other. The queue lockstep, like the allocate one, compares the outputs of registers without reset only from their first load, and its stimulus sends about 63% of doorbells to an error and posts directly in about 4% of cycles. The exchange lockstep also compares registers without reset only from their first load, keeps the staging buffer full in about a quarter of its cycles, sends about 28% of completions to a disabled queue and shows no freed key before the push that waits on it. A net with keep does not cut abc's mapping: abc keeps the net but maps its readers from the logic behind it, so the exchange change has no kept nets in `rce_stage`, and abc still merges `push_valid` into the link decodes (about 400 ps from the decision to a next pointer in synthesis timing, as on main). The worst path into `u_stage` in synthesis timing is now the drain pick from `u_cq`'s enable and full flags through `queue_open` into the per-queue list registers (+136.8 ps), which the change does not touch. Those families lose 4 to 40 ps against main's netlist although their logic is unchanged, because abc maps the whole design anew, and the synthesized area moves by tens to hundreds of um2 with a change of a few bits (`runs/exchange_push.rst`). The doorbell's queue decode sits ahead of the port register, against the specification's rule that inputs go straight to a port register; the specification states the exception, and the worst path into `full_if_held` is now the size check behind `db_head`. The register file view's measurement is the project's own geometric reading of a small routed case, not the kit's deck, and the router's end-of-line rule alone would allow a wire 24 nm from a widened pin's strip. Two whole `signoff run`s of this design side by side exceed the machine's memory: each run's own process holds about 15.5 GB, and the kernel ended the shift run on run 13's ECO when a 9.5 GB timing session started beside them. A `make` call on a build folder made with other make variables (`FINAL_STAGE`, `DRT_END_ITERATION`) reruns the stages that they change; one such call restarted run 13's route stage, which was stopped before it wrote a database. The five lockstep testbenches take their clock, run length, reset stimulus, mismatch count and end-of-run report from one include (`tb/rce_lockstep.svh`). Since commit d97442b the three that run the queue unit also share its inputs and queue choice (`tb/rce_lockstep_queue.svh`) and its connections (`tb/rce_lockstep_cq_ports.svh`), the queue and register map ones their random doorbell, `CQ_CONFIG`, completion and drain-pick stimulus (`tb/rce_lockstep_queue_random.svh`), and the exchange and register map ones the compare of their two pairs (`tb/rce_lockstep_compare.svh`), with the seed logs of seeds 1 to 4 unchanged in all three families. The two that run the allocate unit still repeat that unit's declarations, wiring and part of its stimulus. `duplicates` over the tree of commit d97442b finds 17 shared runs between the table and allocate testbenches and 6 between the exchange and queue ones, against 17 and 9 on commit 385f203. Against commit f2ab8b8, `duplicates --change` lists 6 identical runs in 2 pairs of lockstep files where it listed 40 runs in 7 pairs on commit 385f203, and the rest are runs alike in shape. It reads no `.svh` file, so a copy between one of the includes and a testbench would not be listed. The command and key tables repeat the set predecode, which is not shared yet. The setup repair without the reconvergence credit overshoots on paths inside one group, by their credit, and its iteration bound did not bound it.

## Tools

The project needs these installed tools, used where they lie: `signoff` (the sign-off command; only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog (`iverilog`, for the scan and reset simulations), KLayout (through `$PYTHON_EXE`), Python 3, GNU make, and rumur (Debian package `rumur`, only for `make model`). The ASAP7 platform files are read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: the register file's sign-off Liberty and the flow's copy of its LEF (`make macro-lib macro-lef`) and the ring map check with its failing case, then `signoff run --only lock,design,bench,mutants,coverage` and the allocate, table, queue, register map and exchange lockstep runs with their failing cases beside synthesis, the constraint check and the macro check with its failing case and the flow through placement, then the floorplan and scan check (and its failing case), and `signoff run --early` on the placed database |
| `make bench` | builds the testbench with Verilator and runs its twelve runs (`make bench RUN=flood` for one) |
| `make alloc-lockstep` | runs the allocate unit against its RTL at freeze (commit 24775b3, taken with `git show`) on random allocates, key reads and resets, four seeds of 1,000,000 cycles, comparing every output in every cycle; `make alloc-lockstep-bad` shows it failing on its cases |
| `make table-lockstep` | runs the allocate unit with the command and key tables against the three units before the valid-bit set decodes took both allocate candidates (commit 4ff0739, taken with `git show`) on random allocates, responses, freed-key ready and resets, four seeds of 1,000,000 cycles, comparing every output, valid bit, set vector and macro port in every cycle; `make table-lockstep-bad` shows it failing on its cases |
| `make cq-lockstep` | runs the completion queue unit against its RTL before the doorbell decode moved ahead of the port register (commit 120ca4d, taken with `git show`) on random doorbells, `CQ_CONFIG` writes, completions, drain picks and resets, four seeds of 1,000,000 cycles, comparing every output in every cycle; `make cq-lockstep-bad` shows it failing on its cases |
| `make exchange-lockstep` | runs the completion queue and staging units together, each pair with its own completion register for credits, against the pair before the exchange change (commit 4ff0739, taken with `git show`) on random completions, doorbells, `CQ_CONFIG` writes, credits, freed keys and resets under the rules of the links, four seeds of 1,000,000 cycles, comparing every output of both units and the list registers in every cycle; `make exchange-lockstep-bad` shows it failing on its cases, and `make ci` runs both beside synthesis and placement |
| `make regs-lockstep` | runs the register map and completion queue units together against the pair before the status select moved into flops (commit 4ec1390, taken with `git show`) on random ring accesses of every address class, queue traffic and resets, four seeds of 1,000,000 cycles, comparing every output of both units and the status select in every cycle; `make regs-lockstep-bad` shows it failing on its cases |
| `make bench-cases` | regenerates the stimulus and expected results in `tests/cases/` from the reference model |
| `make model` | runs the Murphi models of the completion ordering protocol (outside CI, about 6 minutes) |
| `make synth` | synthesis to `build/synth/rce.v` |
| `make sdc-check` | reads every mode's constraints against the netlist and fails on any warning |
| `make macro-check` | reads, under the `func` and `capture` constraints at FF, the hold requirement at every timed register-file input (at least 63 ps: the view's 50 ps hold with the 10% derate on its check arcs and 8 ps of uncertainty) and the derated setup time (55 ps); `make macro-check-bad` shows it failing on constraints without the check derate (58 ps) |
| `make floorplan`, `make pdn`, `make place` | the flow stages, each saving a database in `build/pnr/` |
| `make place-check` | holds the placed design to the floorplan and scan targets |
| `make synth-timing` | times the synthesized netlist at SS with buffer trees and no wires, worst path by unit, for judging RTL changes |
| `make repair` | timing repair after placement, `build/pnr/repair.odb` |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | clock tree with hold repair, global route with repair on its wires (setup to a margin, `GRT_SETUP_MARGIN` in ps, then hold), detailed route (`DRT_END_ITERATION`, `DRT_THREADS`), the timing ECO on the routed database (extracted parasitics, `ECO_SETUP_ITERATIONS`, its own route bound `ECO_DRT_END_ITERATION`; the input ports' budgets as `signoff`'s session of each corner counts them, buffers on the clock pin of each port register more than 45 ps before the mean arrival, delay cells taken off failing setup paths where hold can spare them, then repair; `ECO_REPAIR_ONLY=1` stops it after legalization and writes `eco_repair.odb` and `eco_repair_timing.txt`), with a delay cell in front of each pin that hold repair leaves, and fill with the GDS stream (`build/pnr/final.gds`, from the ECO's database, or from the detailed route with `FINAL_STAGE=route`) |
| `make scan-sim`, `make reset-sim` | the gate-level scan shift simulation of every chain and the four-state reset check in Icarus, on `build/pnr/final.v` (or `SCAN_NETLIST`); `make scan-sim-bad` and `make reset-sim-bad` show each failing on its cases |
| `make ring-map-check` | compares the register-ring map of the interface document with the decode of `rce_regs` and `rce_ring` (addresses, names, access, fields, constant values); `make ring-map-check-bad` shows it failing on two counters whose addresses are exchanged |
| `make clock-report` | the clock report of a database (`CLOCK_DB`, the tree's by default, `CLOCK_SPEF` for extracted wires), one session a mode and corner: sinks, insertion delay, skew, slew, offsets between groups and the tree's levels, judged against `scripts/clock_limits.txt`, the targets of the specification's Clock tree targets section; `make targets` runs it on the final database |
| `make ir-report` | drop maps and worst points of each rail from the flood and shift sign-off folders (`IR_FLOOD`, `IR_SHIFT`), with the figures at 1.25 times the measured power by linear scaling; `make ir-report-bad` shows it failing on its cases |
| `make rc-correlation` | the estimated against the extracted delay of the worst setup paths, stage by stage, for a global-route database and a final database with its SPEF |
| `make ir-early` | the early IR estimate on the placed grid |
| `make pin-density` | the 15 bins of 5 um with the most signal pins on a database (`DENSITY_DB`, the global placement by default), with their cell density and count of AO222 and OA222 cells |
| `make targets` | the project's own target checks on `build/pnr/final.odb` (or `TARGETS_DB`): SLVT share, hold-buffer area (every cell named by hold repair, `hold<N>`, or by the ECO's hold mend, `hold_mend_<N>`, and every HB delay cell), utilization over the L, port edges, the flow's clock report and the bump feed points of the sign-off configuration; `make targets-bad` shows each one failing on its case in `tests/cases/` |
| `make signoff` | builds to `build/pnr/final.gds`, runs `signoff` once for each workload, one after the other (flood and shift, reports in `build/signoff/rce-flood` and `build/signoff/rce-shift`), on `THREADS` threads, and then the own checks (`make signoff-checks`: the macro check, `make targets`, the scan shift simulation of every chain and the four-state reset simulation on the final netlist, each with its failing cases); it fails unless both runs give `SIGNOFF PASS` and every own check passes. `make signoff-checks-bad` shows the own checks failing on a cut scan chain and on an open reset synchronizer |
| `make macro-lib` | writes `build/macro/fakeregfile_128x64.lib`, the kit's register file view without its placeholder power, which the sign-off configuration reads so that each macro counts the specification's 3 mW |
| `make macro-lef` | writes `build/macro/fakeregfile_128x64.lef`, the kit's register file view with each signal pin widened to 48 nm and the M4 supply strips starting at the obstruction, which the flow, the GDS stream and the sign-off configuration read |
| `make macro-pins-check` | routes and streams a small case of two register files (FN and N) on the flow's view and measures every pin's M4 width and spacing in its GDS against 44 nm and 40 nm; `make macro-pins-check-bad` shows it failing on the kit's view and on a view whose strips reach the pins, and `make macro-pins-layout` measures any streamed layout (`MACRO_PINS_GDS`, the final GDS by default) |
| `make views` | the hand-off views of the final database in `build/views`: timing models at SS, TT and FF (`views-lib`, each in a session of its own and marked as estimates, since the register file has a typical view only), the abstract LEF with the L as its obstruction and overlap and the supply straps on M8 and M9 (`views-abstract`), the SDC of each mode without port drivers (`views-sdc`), the GDS with the register files as named black boxes (`views-gds`), the netlist and the one SPEF that the kit's single extraction rule set gives (`views-netlist`, `views-spef`); `make views-check` reads them back against the final database and `make views-check-bad` shows it failing on its cases. Built and checked on run 12's final database (accffeb), every view passing |

On a clean checkout of commit 38d540b with an empty home folder, `.ci/run` passed its 22 steps in 33 minutes 45 seconds on this machine, beside run 20's placement repair and tree stage: synthesis 298 s, placement 818 s, the function checks 621 s, the allocate, queue, table and register map lockstep steps beside synthesis, the exchange lockstep steps (601 s) and the constraint and macro checks (175 s) beside placement, and `signoff run --early` 306 s. Its placement reads 54.86% over the L at global placement (80,763 cells). The rehearsal of 1336e54 on the machine before this one passed its 20 steps in 22 minutes 7 seconds. A CI run of an earlier landing (7506472) failed with no space left on the disk, which build folders of earlier runs had filled. Placement and the early check set the length, on the path after synthesis.

`build/` is a working folder and is never committed. Each stage reruns when the content of its inputs changes (`scripts/stamp.sh`). Blank lines and comment-only lines of Tcl and SDC files are left out of the hash, so a change of comment alone reruns nothing.
