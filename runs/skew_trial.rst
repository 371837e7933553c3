Group balance trial on run 10's tree
====================================

Run 10's detailed route misses setup by 196.3 ps at SS in func, on 4,021
endpoints. Sorted by endpoint and startpoint register (``signoff``'s
``timing/func/SS/sta.tsv`` of the shift run), most of them lie on the
exchange between the staging buffer (``u_stage``, group 2) and the completion
queue (``u_cq``, group 1):

.. list-table::
   :header-rows: 1

   * - endpoints
     - from
     - failing
     - worst (ps)
   * - ``u_cq.next_slot``
     - ``u_stage.head_ready``
     - 574
     - -156.8
   * - ``u_cq.after_slot``
     - ``u_stage.head_ready``
     - 654
     - -141.5
   * - ``u_cq.tail``
     - ``u_stage.head_ready``
     - 470
     - -152.3
   * - ``u_stage.first_seq``
     - ``u_stage.refill_addr``
     - 133
     - -134.0
   * - ``u_stage.second_seq``, ``second``, ``first``
     - ``u_cq.enable``
     - 134
     - -89.0
   * - ``u_cq.stat_cq_size``
     - ``u_regs.access_addr``
     - 16
     - -196.3
   * - ``u_cq.full_if_held``
     - ``u_cq.db_data_port``
     - 45
     - -173.3

The path to ``u_cq.after_slot[708]_reg`` on the final database (extracted
parasitics, SS) launches at 461.2 ps on a g2 leaf and is captured at
341.9 ps (1,546.6 less the period) on a g1 leaf. Its data takes 1,177 ps
through 24 cells, nine of them fanout buffers of the ``head_ready`` decode, so
with the two leaves equal it would miss by about 27 ps, and the skew between
the groups costs the other 114. The tree builder balanced the group roots
with buffers on the clk side of each mux and put five (about 83 ps) ahead of
g2's, which left g2's registers 40 to 60 ps after the other groups (means at
the tree stage: g0 433.4, g1 410.7, g2 471.9, g3 400.0 ps).

Trial
-----

A step after ``clock_tree_synthesis`` took the balancing buffers ahead of a
group's mux out one at a time while that group's mean arrival stood more than
half a buffer above the mean of the other groups. On run 10's tree database,
without repair after it::

   g2   mean   471.9 others   414.7 buffer delaybuf_13_clk      15.5 ps
   g2   mean   455.2 others   414.7 buffer delaybuf_12_clk      15.6 ps
   g2   mean   438.1 others   414.7 buffer delaybuf_11_clk      15.4 ps
   g2   mean   421.4 others   414.7 buffer delaybuf_10_clk      15.5 ps
   balancing buffers removed: 3

The worst setup slack went from -128.4 ps to -162.5 ps
(``u_stage.head_ready[17]_reg``), since the paths from g0 and g1 into the
staging buffer had been repaired against g2's late clock. The exchange is a
loop across the two groups, so moving one group's clock moves the slack from
one direction to the other, and the step was not taken into the flow. The
loop's own delay has to come down: the head-ready decode and the slot
registers of the completion queue must sit closer, or the decode must be
built with fewer levels, which the next run of the tree and repair stages
has to show before any change to the RTL is argued.
