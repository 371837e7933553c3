ECO route trial: what the router lays on a routed database
==========================================================

Run 12's ECO repaired the extracted route (-196.9 to -144.7 ps, 907 hold
cells, 4,043 nets given new wires), but its detailed route worked over the
whole die. Track assignment placed as many wires as the first detailed route
(486,921 vertical against 482,147), iteration 0 ended after 45.6 minutes
with 4,782,481 violations at up to 42 GB, and the connectivity check then
broke on 13,486 nets. These trials find out why, on run 12's route database
with the wires of 46 nets removed (every 2,000th signal net, none touched by
a repair). Each was run on four threads beside run 13's detailed route,
from a short trial script that is not committed: it reads the database,
removes the 46 wires and calls ``detailed_route``, or in the third trial the
procedures of ``flow/eco_route.tcl`` (ed1314e).

Cause
-----

Global route stores guides for every net in the database, and the detailed
route keeps them. The detailed router lays every net that has guides, and
does not keep the wire that such a net already has. With every guide kept,
the 46 nets gave the same track assignment as a route from scratch:

::

   [INFO DRT-0157] Number of guides:     1036178
   [INFO DRT-0184] Done with 482147 vertical wires in 8 frboxes and 350930 horizontal wires in 8 frboxes.

With the guides cleared from each net that keeps its wire, only the 46 nets
were assigned:

::

   [INFO DRT-0157] Number of guides:     419
   [INFO DRT-0184] Done with 200 vertical wires in 8 frboxes and 139 horizontal wires in 8 frboxes.

Iteration 0 still visits every region of the die in both cases. It reached
10% after about 6 minutes at 15 GB on four threads, with no violation, so an
ECO route costs about one full iteration even when few nets change.

Pin-access stop
---------------

In all three trials iteration 0 reported, at its start,

::

   [ERROR DRT-1231] Pin u_stage.second\[17\]\[6\]_reg/SE does not have access point

on net34273 (17 pins), whose wire was kept. The router's own pin access on
the same database alone (``pin_access``, then every standard-cell pin's
preferred access points read from the database) found no standard-cell pin
without one, so the stop cannot be foreseen that way. No trial ran to the end
of iteration 0, so it is not known when the error ends the command.

Fix
---

``flow/eco_route.tcl`` (commit ed1314e) clears the guides of every net that
keeps its wire before each detailed route, writes the ECO's guides to a file
first, and on a pin-access stop removes the named nets' wires, reads the
guides back from the file and routes again, at most three times. The
stop's pins are read in the router's own wording, which names net34273 on
the trial's log. The stage fails if any signal net of two or more pins is
left without a wire; run 12's route has none.

Placement blockage over the crowded middle
------------------------------------------

Run 12's 116 router markers and run 13's 50 lie in (50, 50) to (70, 70) um.
The 86 signal nets named by run 12's markers reach 351 OA222x2 inputs, 74
OA33x2 and 67 OA22x2 inputs, most of them the select lines of u_cq's read
muxes. ``make pin-density`` on run 12's global placement puts the densest
bins of 5 um there (467 pins in (55, 60) um, 37 OA222x2) at a cell density
of only 0.46, under the placement target of 0.64, so the placer's density
and routability terms do not act there (the routability pass inflated cells
by 6.5 um2 in all). A partial blockage at 30% over (50, 45) to (75, 70) um
(``create_blockage -max_density``), with the placement stage's global
placement settings on run 13's grid database in an uncommitted trial script, moved the cluster east to (75, 50) to
(85, 70) um at the same density (472 pins in one bin), so a blockage alone
does not spread it.

Run 13's ECO
------------

Run 13's ECO (commit d8d714f) ran the fix on its extracted route. The repair
took setup at SS from -180.0 to -141.9 ps in 10 iterations (683 cells
resized, 677 of them to a lower threshold) and inserted 791 hold buffers for
885 endpoints, and 3,658 nets lost their wires. With the guides cleared from
the other 92,199 nets, track assignment placed only the repair's wires:

::

   [INFO DRT-0157] Number of guides:     55043
   [INFO DRT-0184] Done with 25332 vertical wires in 8 frboxes and 18356 horizontal wires in 8 frboxes.
       Completing 30% with 1835875 violations.
       elapsed time = 00:11:21, memory = 39381.67 (MB).

Iteration 0 nevertheless counted 1,835,875 violations at its first count
(30%), against 1,835,255 at the same point on run 12's ECO, where every guide
was kept and 4,043 nets were rerouted, and against 11,432 on run 13's first
detailed route. The two figures agree to 0.03% on two different routes of
the same global placement with different sets of rerouted nets, so the
violations come from what every ECO session reads back from the routed
database, not from the rerouted nets or the guides. That source is not yet
found. The stage was stopped at that point at 39.4 GB, with the machine's
free memory at 6 GB, and run 13's GDS is taken from its detailed route.

Not done
--------

The trials were ended before iteration 0 finished, the first at 17 GB to
keep memory for run 13's route (29.9 GB), and the other two by a memory
watchdog when the machine's free memory fell to 6 and 2 GB. The ECO route has not been seen to
complete on any database. Its violations were not read, since the route
writes its marker report only at the end. The read muxes were not changed.
