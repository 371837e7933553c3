Trial floorplan and the outline size
====================================

The L is drawn as one polygon die (initialize_floorplan with six vertices), so
OpenROAD cuts the rows at the notch, the pin placer follows the notch's inner
edges, and pdngen clips the straps to the L. The notch holds no row, strap or
pin. The core is inset 2.16 um from every edge of the die, eight rows, so
that bank origins on a 2.16 um grid put the banks' M4 pins on the M4 tracks.

The trial outline was the 176 um square with an 88 um notch. Utilization is
counted as the plan says: standard cells, scan flops, taps and macros over the
L's core polygon, after global placement and before repair. Global placement
keeps none of its timing-driven resizing (-keep_resize_below_overflow 0), so
this figure is the scan-inserted netlist's area plus taps and macros.

=========== ============== =========== ============== ==================
Netlist     Outline (um)   Core (um2)  Counted (um2)  Utilization
=========== ============== =========== ============== ==================
NUM_QP 64   176, notch 88  21,730      16,708         77% (not placed)
NUM_QP 64   209, notch 104 30,996      16,679         53.81%
NUM_QP 64   209, notch 104 30,996      16,474         53.15% (buffers removed)
NUM_QP 48   196.6, notch   27,324      14,827         54.26%
            98.3
retimed     196.6, notch   27,324      15,344         56.16%
            98.3
retimed     205.2, notch   29,826      16,089         53.94%
            102.6
=========== ============== =========== ============== ==================

At 176 um the scan-swapped netlist of 85,774 cells would have filled 77% of
the L, so it was not placed. The side was solved from the core area,
(S - 4.32)^2 - (S / 2)^2 = counted area / 0.54, for 209 um, and again for the
48-queue netlist (69,976 cells, 13,754 flops), which gives 196.6 um with the
notch at half the side. The scan swap adds 0.073 um2 a flop (DFFHQNx1 to
SDFHx1), about 1,000 um2, and the 4,400 taps and end caps add about 130 um2.

The retiming of the completion path and the register counters (placement runs
6 and 7 in the table of runs) took the netlist to 74,213 cells and then to
78,167 cells with 15,067 flops, which filled 56.16% of the 196.6 um L. Solving
again for the scan-inserted area of 16,076 um2 gave 205.0 um, rounded up to
205.2 um with the notch at half the side, and run 7 placed at 53.94%.

The trial floorplan check (make place-check) at 196.6 um met every target:
utilization 54.26% within one point of 54%, no cell in the notch or a bank's
keep-out, every bank R0 or MY on the placement grid with its pins toward its
logic and a free channel of 10 um on that side, the arms as planned, at most
two bank centres in a 50 um bump cell, 324 ports on the notch, 195 on the
south edge and 246 on the west edge, signals up to M7, and 16 chains.

One miss was found and fixed on the way. At 209 um the west arm's low row was
aimed at the corner's height and snapped down below it (103.68 um against a
corner at 104.5 um), so three banks reached into the corner square. The row
now aims one grid step above the corner.

Routed utilization is not known yet. The placed figure, with repair buffers,
is 58.47%.
