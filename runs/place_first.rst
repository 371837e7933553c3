First placement
===============

The first placement took the netlist of commit c3489b4 (NUM_QP = 64, 86,589
cells with the scan flops swapped in) through the L outline of 209 um with a
104.5 um notch, timing-driven global placement, scan stitching, repair_design
and detailed placement. Utilization over the L at global placement was 53.81%
(16,679 of 30,996 um2). The run took about an hour, most of it in the two
timing-driven iterations of global placement, and then stopped at its own check
for unconstrained endpoints:

::

   Warning: There are 1536 unconstrained endpoints.
     scan_out[5]
     u_cq.enable[14]_reg/SI
   Error: place.tcl, 69 the design has unconstrained endpoints or unclocked registers

Cause of the stop. Synthesis had inferred clock gates whose enable ABC later
reduced to a tie-high cell (for example ICG _154569_, with ENA on TIEHI
_154874_). OpenSTA passes no clock edge through such a gate, so every flop
behind it was unclocked and its scan input unconstrained. Synthesis now removes
a gate whose enable is constant and clocks its flops from the ungated root.

Timing. The database written before the check was timed with the flow's
constraints and estimated parasitics:

::

   wns max -2326.70
   tns max -9428877.00
   u_stage.first_wait[57]_reg/D   required 1145.85   actual 3472.55   slack -2326.70

The worst path ran from ``u_stage.refill_addr[2]`` through 17 BUFx2 buffers of
fanout 10 (about 2.3 ns) and then about 1.1 ns of logic into the key-barrier
flags of the staging lists. The buffer chains came from ABC's own buffering in
synthesis, which is now turned off so that placement buffers each net by its
placement. The logic that remains is the drain pick loop of rce_stage, which is
being split into a pick stage and a read stage.

============================ ============ ===============
Figure                       This run     Next run
============================ ============ ===============
cells                        86,589       69,146 (synthesis, NUM_QP = 48)
worst setup slack, clk       -2,327 ps    to be measured
unconstrained endpoints      1,536        to be measured
placement run time           about 60 min to be measured
============================ ============ ===============

Not checked in this run: hold, congestion (no global route), and the shift and
capture modes.
