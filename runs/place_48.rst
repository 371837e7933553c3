Placement at 48 queues
======================

This run placed the netlist of the RTL at commit aeef6a7 (NUM_QP = 48,
69,976 cells at synthesis, with ABC's buffering off and the tie-high clock
gates removed) in the L outline of 196.6 um with a 98.3 um notch, using the flow
of commit 7090b2c: synthesis buffers removed, timing-driven global placement,
scan stitching, repair_design, detailed placement, and the slow-corner report
with estimated parasitics and ideal clocks. It passed the unconstrained-endpoint
and power-grid checks and took 844 s (1.8 GB).

::

   utilization at global placement 54.26% (14827 of 27324 um2)
   wns max -1451.25
   tns max -7134297.00
   worst slack clk -1451.3
   worst slack test_clk1 -182.1
   worst slack test_clk3 -73.3

The worst path starts at ``u_stage.refill_addr[2]``, fans out through a chain
of 18 BUFx6f buffers with 10 to 13 loads each (about 780 ps) and then through
about 600 ps of lookup logic into ``u_stage.second_wait``. The chains come from
repair_design, which repairs slew by splitting a net's loads in series rather
than building a tree, and nothing in the placement stage repairs timing yet.
The endpoints of the 20 worst paths are the key-barrier flags of the staging
lists (``first_wait``, ``second_wait``) and the credit counter of rce_cpl_out.

Two fixes follow. The RTL of commit 6978178 gives the drain a read stage and
shortens the pick logic (its author measured the completion path alone after
repair_design at -627 ps before and -371 ps after), and a timing repair step
after placement must rebuild the high-fanout nets as trees. The refill lookup
(a 128-way select of the key number, then a 64-way select of the pending key
table) remains the deepest logic and needs a per-entry waiting flag.

================================ ============ =============
Figure                           First run    This run
================================ ============ =============
cells at synthesis               86,589       69,976
utilization over the L           53.81%       54.26%
worst setup slack, clk           -2,327 ps    -1,451 ps
total negative slack             -9,429 ns    -7,134 ns
placement run time               about 60 min 14 min
================================ ============ =============

Not checked: hold, global routing and congestion, and the shift and capture
modes at the fast corner.
