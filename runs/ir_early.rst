Early static IR drop and the strap plan
=======================================

The grid of flow/pdn.tcl was analysed on the placed trial database (48
queues, 196.6 um outline) with make ir-early, before routing and before the
clock tree. The result decides the strap widths and pitches.

Power map
---------

flow/ir_power.tcl takes each cell's power from OpenSTA at the typical corner
with 0.2 toggles a cycle on every signal net. In a flood of minimum-size
responses a new 192-bit capsule moves through the response pipeline each
cycle with half its data bits toggling, while the valid bits, queue state and
counters, about three quarters of the flops, rarely change, so 0.2 covers the
pipeline with margin. This gives 33.3 mW. Without a tree, each group root and
clock gate would carry its whole clock load on one rail, so their 3.4 mW is
spread evenly over the flops, where the leaf buffers will sit.

Because the tree is missing, the logic is taken at the plan's upper estimate of
50 mW for logic and clock rather than the 33.3 mW found. Every figure is then
multiplied by 1.25, and each of the 14 banks adds 3 mW times 1.25, for 115 mW
in all. The solve (flow/ir_early.tcl) reads no Liberty, since the solver
otherwise takes the timer's power for every cell whatever it is given. Sheet
resistances are those that sign-off uses (the platform's per-length figures
times each layer's minimum width, M8 and M9 as M7).

Sources are the bumps of build/pnr/bumps.txt: VDD at the centres and VSS at
the corners of a 50 um lattice from the block's origin, each feeding every M9
strap of its rail under a 20 um pad, one point each 5.4 um along the strap
(184 VDD and 146 VSS points).

Result
------

====== ================= ================== ======================
Net    Worst drop (mV)   Share of 0.7 V     Where
====== ================= ================== ======================
VDD    9.17              1.31%              pin channel of u_key_bank1
VSS    10.05             1.44%              completion channel between the
                                            staging banks
====== ================= ================== ======================

The limit is 3% at 1.25 times the power (2.4% at the measured power), so the
grid has about half its budget left. The worst points sit where the banks'
3 mW meets the densest logic, beside bump cells that the outline's edge cuts
in half.

Strap plan
----------

====== ======== ========== ===================================================
Layer  Width    Pitch      Use
====== ======== ========== ===================================================
M1     0.018    row        followpins
M5     0.12     5.4        VDD and VSS 2.7 um apart, 4.4% of the M5 tracks
M5     0.12     2.16       over each bank, onto its M4 rails
M8     1.6      5.4        mesh, VDD and VSS 2.7 um apart
M9     1.6      5.4        mesh, three to four straps of each rail under a pad
====== ======== ========== ===================================================

M5 and M7 both run north to south in this kit, so M7 straps could reach M5
only through M6 straps. M5 climbs to M8 on stacked vias, two cuts high, and M6
and M7 stay for signals. The plan's M7 straps were left out for that reason,
and the drop above shows that they are not needed. The straps are kept at
these sizes: halving the mesh would save no signal track, since M8 and M9
carry power only, and the drop grows with the current, so the margin covers logic and
clock power of up to about 150 mW before the 1.25 factor.

The estimate was repeated on placement run 8 (commit 24775b3, 79,239 cells,
205.2 um L) with the same scripts and grid, run by hand on build/run8::

   logic power at activity 0.20: 35.7 mW (STA, typical corner), of which 3.6 mW from clock roots and gates spread over the flops
   analysed power: 115.0 mW (1.25 times logic of at least 50 mW, plus 14 macros at 3.0 mW)
   VDD worst drop 9.49 mV, 1.36% of 0.70 V (limit 3% at 1.25 times)
   VSS worst drop 8.69 mV, 1.24% of 0.70 V (limit 3% at 1.25 times)

Not done: the shift workload (random data through every chain at 100 MHz,
well below the flood's switching), current density, and the drop of the real
workloads with the built tree, which sign-off's ir check measures on the final
layout.
