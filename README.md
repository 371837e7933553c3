# rce

`rce` is the NVMe-oF response and completion engine of a storage initiator NIC. It takes parsed response capsules from the receive transport, matches each to its outstanding command (1,024 entries in eight 128x64 macros), checks and frees the remote key that the capsule invalidates (four key macros), retires the linked send work request, and posts the host completion in slot and phase order on its completion queue, staging up to 128 completions in two macros. It accepts one response and one allocate every cycle of its 830.08 MHz core clock and takes its configuration from a register ring on its own 125 MHz clock. The block is implemented flat in ASAP7 in an L-shaped outline, with full scan in four shift groups, clock gating and a static IR target.

![placement](runs/place.png)

The documents are in `doc/`, in reStructuredText: the Response and completion engine specification (the plan, with floorplan, clocking and the derivation of the main sizes, and its section on model checking), the Response and completion engine interface (ports, fields, protocols, the register-ring map and reset behaviour) and the Response and completion engine design review. Run records are in `runs/`, one for each run that decided something, named in the table below by record and run.

## Status

The block is **not signed off**. The RTL, the testbench, the protocol models, the constraints and the flow through placement exist; the clock tree, routing, GDS and the full sign-off run do not yet. The table gives the specification's targets against what has been measured, with the commit and run that gave each figure.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Responses accepted per 1,000 cycles, flood | 1000 | 1000 | b855a67, `signoff --only bench` |
| Completions issued per 1,000 cycles, flood | 1000 | 1000 | b855a67, `signoff --only bench` |
| Latency, response to completion | at most 11 cycles | 8 for a direct post; a completion that freed a key loads at edge n + 11 | b855a67, bench runs `flood` and `keys` |
| Core clock at SS, 0.63 V, 100 C | 1204.7 ps | not met: placed WNS -1,347 ps with no timing repair (run 5); on run 4 (-1,451 ps) a 40-minute trial repair_timing reached -339 ps | 5db9810, run table, placement run 5; trial timing repair |
| Hold at FF | no violation | not measured (no clock tree yet) | |
| SLVT share of cells | at most 32% | 0% at synthesis (SLVT is left to timing repair) | `make synth` |
| Hold-buffer area, every mode | at most 10% of cell area | not measured | |
| Static IR drop per rail at 1.25 x power | at most 3% | 1.31% (VDD), 1.44% (VSS), early estimate on the placed grid | early IR record |
| Utilization over the L | 54% | 54.26% at global placement (196.6 um L, 27,324 um2) | trial placements, run 4 |
| Cells | about 50,000 (bar 100,000) | 69,976 at synthesis with NUM_QP = 48 (85,252 at 64 in the trial synthesis) | trial synthesis; trial placements, run 4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 25 of 30 (83%), 17 of 20 (85%): pending | b855a67, `signoff --only mutants` |

Open, in the order of the next work:

- Timing closure. The worst paths lie in the completion path (the key-barrier refill and list links of `rce_stage`, the full flags of `rce_cq`, the credit counter of `rce_cpl_out`) and in the outstanding counts of `rce_retire`, and the synchronized core reset reaches the 1,024 command valid bits through one buffered net. The flow has no timing repair stage yet.
- Mutants. Five survivors in the key barrier of `rce_stage` (`signoff/pending`), which the added `keys` stimulus catches when built by hand on every queue but not as `signoff` draws them.
- Known weaknesses. Keyed completions meet the 11-cycle bound with no cycle to spare. Shift group 3 holds about half the flops of the others (chains of 515 against 899 to 1,035). The power estimate rests on an assumed activity of 0.2, not on the flood workload. `signoff`'s own `utilisation_pct` divides by the square core, so the project's check (`make place-check`) counts over the L.
- Not built: the clock tree, routing, GDS, every post-layout check of `signoff`, coverage, the gate-level scan shift simulation and the four-state reset check, and the power sources of the sign-off configuration (the bump list is written by `flow/pdn.tcl`).

## Tools

The project needs these installed tools, used where they lie: `signoff` (the sign-off command; only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout (through `$PYTHON_EXE`), Python 3, GNU make, and rumur (Debian package `rumur`, only for `make model`). The ASAP7 platform files are read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the constraint check, the flow through placement with its checks, the floorplan and scan check (and its failing case), and `signoff run --early` on the placed database |
| `make bench` | builds the testbench with Verilator and runs its twelve runs (`make bench RUN=flood` for one) |
| `make bench-cases` | regenerates the stimulus and expected results in `tests/cases/` from the reference model |
| `make model` | runs the Murphi models of the completion ordering protocol (outside CI, about 6 minutes) |
| `make synth` | synthesis to `build/synth/rce.v` |
| `make sdc-check` | reads every mode's constraints against the netlist and fails on any warning |
| `make floorplan`, `make pdn`, `make place` | the flow stages, each saving a database in `build/pnr/` |
| `make place-check` | holds the placed design to the floorplan and scan targets |
| `make ir-early` | the early IR estimate on the placed grid |
| `make targets` | the project's own target checks on `build/pnr/final.odb` (or `TARGETS_DB`): SLVT share, hold-buffer area, utilization over the L, port edges, the flow's clock report and the bump feed points of the sign-off configuration; `make targets-bad` shows each one failing on its case in `tests/cases/` |
| `make signoff` | builds to `build/pnr/final.gds`, runs `signoff` once for each workload (flood and shift, reports in `build/signoff/rce-flood` and `build/signoff/rce-shift`) and then the own checks, on `THREADS` threads; it fails unless both runs give `SIGNOFF PASS` and every own check passes |

`build/` is a working folder and is never committed. Each stage reruns when the content of its inputs changes (`scripts/stamp.sh`).
