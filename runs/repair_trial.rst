Trial timing repair on placement run 4
======================================

The placement stage runs no timing repair, so its slack shows the RTL as it
is. To see how much of the miss a repair can take, repair_timing was run once by
hand on the database of placement run 4 (RTL of commit aeef6a7, before the
drain read stage of commit 6978178), outside the flow, with the flow's
constraints and estimated parasitics at SS, four threads and every buffer and
gate flavour allowed except the HB delay cells, scan flops and clock gates::

   repair_timing -setup -setup_margin 0 -repair_tns 20 -max_utilization 75

The run was stopped by its 40-minute limit while still improving slowly, so no
repaired database was kept. Lines from its log::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS
       610*  |      11 |     512 |       66 |     10 |    34 |    +0.1% | -714.542
      2800*  |      54 |    2206 |      388 |     55 |   204 |    +0.4% | -355.098
      3950*  |      65 |    2721 |      605 |     73 |   309 |    +0.6% | -339.201

===================== ============ ================================
Figure                Before       After 3,950 iterations (40 min)
===================== ============ ================================
worst setup slack     -1,451 ps    -339 ps
cell area             14,827 um2   +0.6%
===================== ============ ================================

Repair rebuilds the serial slew-buffer chains of repair_design and takes about
three quarters of the miss, but the paths that remain lie in the key-barrier
lookup and list links of rce_stage, the full flags of rce_cq, the credit
counter of rce_cpl_out and the outstanding counts of rce_retire, which need
RTL changes. A timing repair stage of the flow, outside CI, is still to be
written.
