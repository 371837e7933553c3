# rce

`rce` is the NVMe-oF response and completion engine of a storage initiator NIC. It takes parsed response capsules from the receive transport, matches each to its outstanding command (1,024 entries in eight 128x64 macros), checks and frees the remote key that the capsule invalidates (four key macros), retires the linked send work request, and posts the host completion in slot and phase order on its completion queue, staging up to 128 completions in two macros. It accepts one response and one allocate every cycle of its 830.08 MHz core clock and takes its configuration from a register ring on its own 125 MHz clock. The block is implemented flat in ASAP7 in an L-shaped outline, with full scan in four shift groups, clock gating and a static IR target.

![placement](runs/place.png)

The documents are in `doc/`, in reStructuredText: the Response and completion engine specification (the plan, with floorplan, clocking and the derivation of the main sizes, and its section on model checking), the Response and completion engine interface (ports, fields, protocols, the register-ring map and reset behaviour) and the Response and completion engine design review. Run records are in `runs/`, one for each run that decided something, named in the table below by record and run.

## Status

The block is **not signed off**. The RTL, the testbench, the protocol models and the constraints meet their targets, and the RTL is frozen (below). Run 9, the first whole `make` from an empty build folder on the final RTL, went through placement, timing repair, the clock tree and global route, and its detailed route was still converging (378 violations after its twelfth iteration, 34,703 after its first) when it was stopped to land the session. No routed GDS exists yet, so `signoff run` has not run on a layout. The table gives the specification's targets against what has been measured, with the commit and run that gave each figure.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Responses accepted per 1,000 cycles, flood | 1000 | 1000 | e7ab2ae, `signoff --only lock,design,bench,mutants,coverage` |
| Completions issued per 1,000 cycles, flood | 1000 | 1000 | e7ab2ae, same run |
| Latency, response to completion | at most 11 cycles | 8 for a direct post; a completion that freed a key loads at edge n + 11 | e7ab2ae, same run, bench runs `flood` and `keys` |
| Core clock at SS, 0.63 V, 100 C | 1204.7 ps | -43.5 ps after placement and timing repair, -131.6 ps after the clock tree, -504.2 ps at global route (run 9); -115.4 ps at global route after repair on the routed wires (trial on run 9's placement, see the route record) | 9ced0fc and 00c119a, run 9 |
| Hold at FF | no violation | +11.5 ps after the tree's hold repair, -42.2 ps at global route, with every mode's port budgets in the flow's constraints (run 9) | 00c119a, run 9 |
| SLVT share of cells | at most 32% | 2.43% after the tree (run 9) | 00c119a, `scripts/targets.py vt` |
| Hold-buffer area, every mode | at most 10% of cell area | 3.14% after the tree (run 9, 4,279 hold cells, one repair for all modes) | 00c119a, `scripts/targets.py hold` |
| Static IR drop per rail at 1.25 x power | at most 3% | 1.36% (VDD), 1.24% (VSS), early estimate at 115 mW on the placed grid of run 8 | 24775b3, early IR record |
| Utilization over the L | 54% | 54.53% at global placement (205.2 um L, 29,826 um2, run 9) | 9ced0fc, run table |
| Cells | about 50,000 (bar 100,000) | 79,239 at synthesis with NUM_QP = 48, 93,540 with taps after the tree (run 9) | 9ced0fc, run 9 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 (95%) | 6c34e1f, `signoff --only lock,design,bench,mutants,coverage` |
| Coverage | 90% of lines and branches | 100% of lines (909), 99.74% of branches (385 of 386) | 6c34e1f, same run |

### RTL freeze

The RTL is frozen at commit 24775b3; later commits change only a comment in `rtl/rce_cq.sv`. The freeze rests on the reports through run 9's global route, in which the one structural miss (the core reset's fanout) is met in the flow by clocking the synchronizer early; a layout sign-off run may still call for a change. A later RTL change needs a reason from a report, a review finding or a failing test. On the scan-inserted placement of run 9 the outline is a 205.2 x 205.2 um bounding box (42,107 um2) with a 102.6 x 102.6 um notch, which leaves an L of 31,580 um2 of die and 29,826 um2 of core inside the 2.16 um margin. The cells, taps and macros fill 16,264 um2 of it, 54.53% at global placement (run 9, `build/pnr/place.log`). The die area as `signoff` reports it is not known yet, since no sign-off run has read a layout.

Open, in the order of the next work:

- Routing and sign-off. Run 9's global route held M2 and M3 back hard and kept the clock on M4 to M7, which cost 337 ps against the earlier settings on the same tree, and its detailed route still began with 34,703 violations. The next run takes the tree trial of the route record (clusters of 16 within 30 um, the core reset synchronizer on the g0 root net), the clock back on M2 to M7 at adjustments of 0.3 and 0.15, and a repair step on the routed wires, then the detailed route, the ECO, the GDS, `make signoff` for both workloads, the scan and reset simulations on the final netlist (both pass on run 9's tree netlist: 16 chains, and 6 control outputs known after every reset) and the IR of each workload.
- Clock. The g0 tree has 234 ps of skew at SS (run 9). The macro clock pins miss the 45 ps lead of DR11 at FF on all 14 macros, by -12.2 to -70.6 ps (`signoff/pending`), because the registers that launch into them are the earliest on their trees.
- Mutants. Two survivors remain, the size-one full test of `rce_cq` (line 273) and a second-entry sequence load of `rce_stage` (line 498), both argued equivalent in the merge of the bench work (no port-visible change); no test catches them.
- Known weaknesses. Keyed completions meet the 11-cycle bound with no cycle to spare. Shift group 3 holds about half the flops of the others (chains of 527 against 988 to 1,136). The power estimate rests on an assumed activity of 0.2, not on the flood workload. `signoff`'s own `utilisation_pct` divides by the square core, so the project's check (`make place-check`) counts over the L. The synchronized core reset is one buffered net to every unit, about 1 ns of buffers at SS. Chains 12 and 13 switch between the ring root and the group 3 root several times. The case generator does not model the key barrier's re-entry delay, so a new test that leaves one pending can fail on correct RTL.

## Tools

The project needs these installed tools, used where they lie: `signoff` (the sign-off command; only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog (`iverilog`, for the scan and reset simulations), KLayout (through `$PYTHON_EXE`), Python 3, GNU make, and rumur (Debian package `rumur`, only for `make model`). The ASAP7 platform files are read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` beside synthesis, the constraint check and the flow through placement, then the floorplan and scan check (and its failing case), and `signoff run --early` on the placed database |
| `make bench` | builds the testbench with Verilator and runs its twelve runs (`make bench RUN=flood` for one) |
| `make bench-cases` | regenerates the stimulus and expected results in `tests/cases/` from the reference model |
| `make model` | runs the Murphi models of the completion ordering protocol (outside CI, about 6 minutes) |
| `make synth` | synthesis to `build/synth/rce.v` |
| `make sdc-check` | reads every mode's constraints against the netlist and fails on any warning |
| `make floorplan`, `make pdn`, `make place` | the flow stages, each saving a database in `build/pnr/` |
| `make place-check` | holds the placed design to the floorplan and scan targets |
| `make synth-timing` | times the synthesized netlist at SS with buffer trees and no wires, worst path by unit, for judging RTL changes |
| `make repair` | timing repair after placement, `build/pnr/repair.odb` |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | clock tree with hold repair, global route, detailed route, the timing ECO on the routed database (extracted parasitics), and fill with the GDS stream (`build/pnr/final.gds`, from the ECO's database) |
| `make scan-sim`, `make reset-sim` | the gate-level scan shift simulation of every chain and the four-state reset check in Icarus, on `build/pnr/final.v` (or `SCAN_NETLIST`); `make scan-sim-bad` and `make reset-sim-bad` show each failing on its cases |
| `make ir-early` | the early IR estimate on the placed grid |
| `make targets` | the project's own target checks on `build/pnr/final.odb` (or `TARGETS_DB`): SLVT share, hold-buffer area, utilization over the L, port edges, the flow's clock report and the bump feed points of the sign-off configuration; `make targets-bad` shows each one failing on its case in `tests/cases/` |
| `make signoff` | builds to `build/pnr/final.gds`, runs `signoff` once for each workload (flood and shift, reports in `build/signoff/rce-flood` and `build/signoff/rce-shift`) and then the own checks, on `THREADS` threads; it fails unless both runs give `SIGNOFF PASS` and every own check passes |

On a clean checkout of commit 20db0c8, `make ci` passed its six steps in 30 minutes on this machine (function checks 792 s beside synthesis with the constraint check in 574 s and placement in 858 s, then the checks and `signoff run --early` in 351 s), over the 20-minute aim. A run of the stages after placement was going on beside it.

`build/` is a working folder and is never committed. Each stage reruns when the content of its inputs changes (`scripts/stamp.sh`).
