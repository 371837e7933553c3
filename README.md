# rce

`rce` is the NVMe-oF response and completion engine of a storage initiator NIC. It takes parsed response capsules from the receive transport, matches each to its outstanding command (1,024 entries in eight 128x64 macros), checks and frees the remote key that the capsule invalidates (four key macros), retires the linked send work request, and posts the host completion in slot and phase order on its completion queue, staging up to 128 completions in two macros. It accepts one response and one allocate every cycle of its 830.08 MHz core clock and takes its configuration from a register ring on its own 125 MHz clock. The block is implemented flat in ASAP7 in an L-shaped outline, with full scan in four shift groups, clock gating and a static IR target.

![placement](runs/place.png)

The documents are in `doc/`, in reStructuredText: the Response and completion engine specification (the plan, with floorplan, clocking and the derivation of the main sizes, and its section on model checking), the Response and completion engine interface (ports, fields, protocols, the register-ring map and reset behaviour) and the Response and completion engine design review. Run records are in `runs/`, one for each run that decided something, named in the table below by record and run.

## Status

The block is **not signed off**. The RTL, the testbench, the protocol models, the constraints and the flow through placement and timing repair meet their targets at placement. The clock tree and global route have run on the placement of run 7; detailed routing, GDS and the full sign-off run have not completed. The table gives the specification's targets against what has been measured, with the commit and run that gave each figure.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Responses accepted per 1,000 cycles, flood | 1000 | 1000 | e7ab2ae, `signoff --only lock,design,bench,mutants,coverage` |
| Completions issued per 1,000 cycles, flood | 1000 | 1000 | e7ab2ae, same run |
| Latency, response to completion | at most 11 cycles | 8 for a direct post; a completion that freed a key loads at edge n + 11 | e7ab2ae, same run, bench runs `flood` and `keys` |
| Core clock at SS, 0.63 V, 100 C | 1204.7 ps (placed bar -60 ps) | -49.4 ps after placement and timing repair (run 8), -43.3 ps (run 7); -266.7 ps on run 7 after the clock tree and global route, with no setup repair after the tree | 24775b3 and 3368a12, run table |
| Hold at FF | no violation | -3.7 ps after the tree's hold repair and -24.0 ps at global route with the flow's constraints (run 7); -54.4 ps in `func` and -48.6 ps in `capture` with the sign-off modes' constraints on the same tree | 7a2f997 scripts, run table, route record |
| SLVT share of cells | at most 32% | 2.23% after timing repair (run 8) | 24775b3, `scripts/targets.py vt` |
| Hold-buffer area, every mode | at most 10% of cell area | 2.55% after the tree (run 7, 3,379 hold buffers, one repair for all modes) | 7a2f997 scripts, `scripts/targets.py hold` |
| Static IR drop per rail at 1.25 x power | at most 3% | 1.36% (VDD), 1.24% (VSS), early estimate at 115 mW on the placed grid of run 8 | 24775b3, early IR record |
| Utilization over the L | 54% | 54.53% at global placement (205.2 um L, 29,826 um2, run 8) | 24775b3, run table |
| Cells | about 50,000 (bar 100,000) | 79,239 at synthesis with NUM_QP = 48 (85,252 at 64 in the trial synthesis) | 24775b3, run 8 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 16 of 20 (80%) | e7ab2ae, same run |
| Coverage | 90% of lines and branches | 100% of lines (909), 99.48% of branches (384 of 386) | e7ab2ae, same run |

Open, in the order of the next work:

- Routing and sign-off. Detailed routing of run 7 (`make route`) ended its first iteration with 41,681 violations, most on M2, and was stopped with the session in its second, so no routed GDS and no full `signoff run` exist yet. After the tree, the clock gates' enable paths lose about 280 ps to the tree's insertion delay (574 ps to the deepest flops against 291 ps at the gates), which makes the setup miss of -243 ps; the tree, and setup repair after it, are the next work, with hold repair against each sign-off mode's constraints. The macro clock pins miss the 45 ps lead of DR11 at FF on all 14 macros (`signoff/pending`).
- Mutants. Three survivors of 30 (in the outstanding count of `rce_retire`, a barrier re-arm bit of `rce_stage` and the size-one full test of `rce_cq`) and four of 20 in control logic need better tests, although both scores meet their bars.
- Known weaknesses. Keyed completions meet the 11-cycle bound with no cycle to spare. Shift group 3 holds about half the flops of the others (chains of 527 against 988 to 1,136). The power estimate rests on an assumed activity of 0.2, not on the flood workload. `signoff`'s own `utilisation_pct` divides by the square core, so the project's check (`make place-check`) counts over the L. The bench never reads an outstanding count across its 11-bit wrap, and a register counter's upper bits never roll over in it. Some random case seeds outside the committed set expect a wrong `STAGED` register value from the case generator (the RTL before and after retiming agrees on them). Chains 12 and 13 switch between the ring root and the group 3 root several times.
- Not built: the scan and reset simulations on the routed netlist (both pass on the placed netlist of run 7), the IR run of each workload, and RTL freeze.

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
