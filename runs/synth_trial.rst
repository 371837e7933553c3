Trial synthesis and the choice of NUM_QP
========================================

The first synthesis of the whole RTL (the tree of commit 1944acf,
flow/synth.tcl with LVT and RVT mapping, flat, fakeregfile_128x64 as a black
box) was run at the planned NUM_QP of 64. The synthesis was then repeated at
NUM_QP = 48, the smallest size that the specification allows, with the same
script and the parameter set on the command line (read_slang -G).

========= ======== ======= =========== ======== ======= =============
NUM_QP    Cells    Flops   Clock gates Buffers  Ties    Cell area um2
========= ======== ======= =========== ======== ======= =============
64        85,252   15,384  437         5,985    856     15,341
48        72,556   13,561  342         4,835    824     13,700
========= ======== ======= =========== ======== ======= =============

Cell area includes the 14 macros (3,850 um2). Both counts lie above the planned
50,000 and below the specification's bar of 100,000. Only about 2,000 flops
scale with NUM_QP, because the command and key valid bits, the staging lists
and the per-entry key barriers do not depend on the number of queues, so no
legal NUM_QP reaches 50,000. NUM_QP is set to 48, the value nearest to 50,000.

The tie cells are mostly the constant write masks of the macros (one tie cell
for each mask bit), which a singleton tie mapping would remove.
