Run 9: the final RTL through detailed route
===========================================

Run 9 is the first run of the whole flow by ``make`` from an empty build
folder on the final RTL (commit 24775b3, netlist unchanged since). Synthesis,
placement and timing repair ran at commit 9ced0fc, the tree stage at 00c119a,
and global and detailed route at 20db0c8 (the makes were restarted between
stages without rerunning any stage). Every stage after placement read SS and
FF in one session, with the macro's typical view at both, on eight threads.
The detailed route had not ended when the session stopped it, so run 9 has no
GDS and no sign-off run. The picture in ``runs/place.png`` is run 9's
placement (``scripts/layout_image.py``).

Port pins
---------

Run 8's floorplan set all 765 port pins between the routing tracks, since
the pins started at a free offset and stepped 0.192 um. Run 7's detailed
route had moved each pin to its nearest track. The floorplan now starts each
edge on a track of the pin's layer (M4 or M5), and the pitches of 0.192 and
0.96 um are whole multiples of the 0.048 um track pitch, so every pin is on
a track (0 of 765 off). The detailed-route stage checks this and stops
otherwise, and on run 7's global route it stops with 765 pins between tracks.

Port budgets in every mode
--------------------------

On run 7's tree, a one-corner FF session with ``rce_func.sdc`` read a hold
miss of -54.4 ps from ``scan_in[8]`` to ``u_stage.stage_free_count[7]_reg/SI``,
and one with ``rce_capture.sdc`` read -48.6 ps to ``key_data[13]``. The flow's
constraints gave neither path, since they timed the scan ports against the
test clocks only and the other ports against the functional clocks only, so
hold repair never saw them. ``rce_flow.sdc`` now adds the scan ports'
functional budgets and the other ports' test budgets beside its own
(``-add_delay``). With it, the same FF session reads -54.4 ps and -48.6 ps
on those paths.

The flow's two-corner session still read the ``scan_in[8]`` path at -44.1 ps.
The budgets count from a register at the mean arrival, and with both corners
loaded a different register is chosen (``u_retire.outstanding[0][100]_reg``
at 224.9 ps instead of ``u_cq.after_slot[0][202]_reg`` at 214.7 ps), so hold
repair after the tree now keeps a margin of 12 ps instead of 5.

Timing both corners and all three modes in one session (``define_scene`` with
``-mode``) was tried on run 7's tree and not used. The estimate stopped on an
assertion in ``estimate_parasitics`` when the scenes were defined after the
layer resistances, and with the order changed the FF hold in ``func`` read
-269.1 ps, with a data arrival of 66 ps where the one-corner session has
280.7 ps (the launch clock's latency was missing).

Clock tree
----------

Three changes went into the tree stage.

* The tree builder moves the root muxes. On run 8's repaired placement the
  g2 mux went from (2.4, 82.4) um, beside its pins, to (51.3, 133.3) um, and
  the g0 mux to (66.1, 75.6) um. The clk pin then drove the four muxes over
  200 um of wire through chains of seven balancing buffers, and g2's mux
  output slewed 204 ps at SS. The muxes are now set beside their test clock
  pins and fixed there before the tree is built.
* The widest clock gates drove 150 to 219 registers over up to 150 x 95 um,
  and the tree builder balanced each gated branch against the free
  registers by clocking the gate early. Gates with more than 24 registers
  are now cloned, one clone for each group of at most 24 registers by place
  (k-means from an even split along the longer side), 100 clones in all
  (``build/pnr/clock_gates.txt``).
* The builder chooses its own sink clusters, and the macro hook picks its
  tap on the fast corner's arrivals instead of the slow one's.

Trials of the tree alone, before any repair, on run 8's repaired placement
and on run 9's:

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - SS setup (ps)
     - SS TNS (ns)
     - SS hold (ps)
     - FF hold (ps)
   * - run 7's tree
     - run 7
     - -238.1
     - -326
     - -156.6
     - -109.8
   * - clones, muxes left free
     - run 8
     - -167.5
     - -190
     - -101.6
     - -79.7
   * - clones, muxes left free
     - run 9
     - -227.2
     - -327
     - -207.3
     - -144.5
   * - clones, muxes fixed (run 9's stage)
     - run 9
     - -232.9
     - -321
     - -182.7
     - -141.9

The clones and the free clustering gained 70 ps on run 8's placement but
not on run 9's, whose placement differs only in the port pins and the
constraints. Fixing the muxes changed the setup slack by 5.7 ps and the
hold slack by 24 ps. The worst path after run 9's tree starts at the second
stage of the core reset synchronizer, clocked at 537.7 ps on a slow g0 leaf,
and runs 1,046 ps through the reset's fanout buffers to the enable of a g1
clock gate (``_140312_/ENA``, -227.2 ps in the trial).

After the tree, 60 iterations of setup repair and hold repair at a 12 ps
margin gave, from ``build/pnr/cts_timing.txt``::

   cts SS setup wns -131.6 tns -210366.6 ps
   cts SS hold wns 21.1 tns 0.0 ps
   cts FF setup wns 163.3 tns 0.0 ps
   cts FF hold wns 11.5 tns 0.0 ps
   cts cells 93540 area 13895.4 um2

Hold repair reported 2,420 hold buffers (RSZ-0032, +2.5% of area), and the
hold-area script counts 4,276 HB4xp67 cells and 3 BUFx2 in the database,
3.14% of cell area against the limit of 10%. SLVT cells are 2.43% (2,277 of
93,540). The stage took 36 minutes. Insertion delay and skew by root, from ``make clock-report`` (SS,
late, estimated parasitics)::

   corner mode  root  registers      min     mean      max   skew
   SS     func  g0         3956    319.1    421.1    553.4  234.3
   SS     func  g1         4461    382.0    408.1    429.9   47.8
   SS     func  g2         4563    451.1    470.0    486.0   34.8
   SS     func  g3         1959    367.0    400.5    436.1   69.1
   SS     func  ring        150    201.8    204.3    208.0    6.1

The g0 tree has 234 ps of skew. Its latest registers sit behind a wire
repair buffer (BUFx24) and a leaf buffer of 90 ps that drives 19 fF, and its
earliest ones behind clock gates.

Every macro still misses the 45 ps lead of DR11 at FF. The registers that
launch into the macros are the earliest on their trees (176.0 ps at FF,
early), and even a hook on the root's first nets arrives later:

.. list-table::
   :header-rows: 1

   * - macros
     - lead at FF, run 7 (ps)
     - lead at FF, run 9 (ps)
   * - u_cmd_bank0 to 3, u_key_bank0 and 1
     - -2.5 to +20.5
     - -27.9 to -38.3
   * - u_cmd_bank4 to 7, u_key_bank2 and 3
     - -16.4 to +15.7
     - -49.2 to -70.6
   * - u_stage_lo, u_stage_hi
     - -54.6, -57.8
     - -12.2, -12.5

The banks lost about 40 ps against run 7, because run 9's earliest launching
registers arrive 31 ps sooner (176.0 against 207.4 ps), with g0's wider skew.

The scan shift and reset simulations pass on the tree's netlist (``make
build/scan/netlist/cts.v``, then ``make scan-sim`` and ``make reset-sim`` with
``SCAN_NETLIST`` on it), with the clones, the macro hooks and the hold
buffers in place::

   chain  0  group 0  listed   989  measured   989  inverted   pass
   chain  8  group 2  listed  1141  measured  1141  inverted   pass
   chain 12  group 3  listed   527  measured   527  inverted   pass
   SCAN PASS 16 chains in five passes, 16866 group shift cycles
   RESET PASS 6 control outputs known after every reset

Global route
------------

The stage kept the clock on M4 to M7 and held back M2 at 0.65 and M3 at 0.5,
from trials on run 7's tree, where these settings cut M2's demand by 44% and
cost 25 ps against run 7's settings. It reached zero overflow after 20 extra
iterations in 17 minutes, with 1,118 mm of wire::

   M2              338048        205739           60.86%             0 /  0 /  0
   M3              633287        397390           62.75%             0 /  0 /  0
   M4              821321        364020           44.32%             0 /  0 /  0
   M5              825852        340321           41.21%             0 /  0 /  0
   M6              664145        192488           28.98%             0 /  0 /  0
   M7              667088         74008           11.09%             0 /  0 /  0

On run 9's tree the settings cost far more, at 504.2 ps of setup slack.
Trials of the same stage on run 9's tree (global-route parasitics, SS):

.. list-table::
   :header-rows: 1

   * - clock layers
     - adjustment M2, M3, above
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - M4 to M7 (run 9)
     - 0.65, 0.5, 0.15
     - -504.2
     - -49.7
     - -42.2
   * - M2 to M7
     - 0.65, 0.5, 0.15
     - -380.0
     - -47.5
     - -54.1
   * - M2 to M7
     - 0.3, 0.15, 0.15 (run 7)
     - -166.8
     - -45.7
     - -31.6

The worst path at 0.65 and 0.5 runs from ``u_regs.access_addr[5]_reg`` to
``u_cq.stat_cq_size[13]_reg``, through an INVx1 that drives 26.6 fF with a
slew of 419 ps (183 ps of delay), and the g3 mux drives 19.3 fF to its root
buffer with a slew of 160 ps. Nothing repairs slew or timing on the routed
wires before the ECO stage, so the weak drivers that placement sized for
short estimated wires stay as they are. The detailed route went ahead on run
9's global route anyway, to take the design to a GDS and to sign-off. The
ECO stage now runs ``repair_design`` before its setup repair. The next run
returns to M2 to M7 for the clock and needs a repair step after global route.

Tree trial for the next run
---------------------------

A trial of the tree stage on run 9's repaired placement, with sink clusters
of at most 16 registers within 30 um and both stages of the core reset
synchronizer clocked straight from the g0 root net, gave -161.6 ps of setup
slack at SS after the tree alone (TNS -211 ns), against -232.9 ps (-321 ns)
for run 9's stage. After the same 60 setup iterations and hold repair it
reached -128.4 ps (TNS -133 ns), against -131.6 ps (-210 ns), with hold at
+11.6 ps (SS) and +10.0 ps (FF). Setup repair after the tree, bounded at 60
iterations, is what limits the stage now.

Its global route, with the clock on M2 to M7 at adjustments of 0.3 and 0.15,
reached zero overflow in 2.6 minutes (1,073 mm of wire, M2 at 50.9% and M3
at 52.8%) and read -160.2 ps at SS (TNS -279 ns), hold +1.5 ps (SS) and
-10.2 ps (FF). A repair on the routed wires followed, with the router
updated incrementally: ``repair_design`` fixed 84 slew misses, 30 setup
iterations resized 643 cells, and hold repair added 380 buffers. From the
trial's report::

   grt SS setup wns -115.4 tns -110950.3 ps
   grt SS hold wns 12.7 tns 0.0 ps
   grt FF setup wns 163.9 tns 0.0 ps
   grt FF hold wns 11.4 tns 0.0 ps
   grt cells 93742 area 13934.6 um2

The incremental route wrote no congestion report. The step took 42 minutes
on four threads. These settings are now the flow's (commit 73e59f5).
The trial was not routed in detail.

Detailed route
--------------

The detailed route ran on run 9's global route with eight threads, at up to
26 GB. Violations at the end of each iteration, from ``build/pnr/drt.log``:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 34,703
     - 35
   * - 1
     - 5,227
     - 44
   * - 2
     - 4,268
     - 34
   * - 3
     - 863
     - 19
   * - 4
     - 631
     - 7
   * - 5
     - 546
     - 7
   * - 6
     - 484
     - 8
   * - 7 to 11
     - 456, 428, 414, 388, 378
     - 5 to 8 each

The first iteration's violations were mostly on M2 (10,167 end-of-line
keep-out, 1,418 shorts, 1,027 end-of-line spacing), as in run 7, so holding
M2 back in global route did not clear them. After iteration 6 the rest were
on M4 and M5 (198 and 224 of the rect-only rule, 11 and 4 of metal spacing),
the layers of the port pins and the macros' pins. The router writes no
marker report until it ends, so their places are not known. The run was
still converging, by 3 to 7% an iteration from iteration 6 on, and was
stopped in iteration 12 to land the session (3 h 15 min after it started),
so run 9 has no routed database, no GDS and no sign-off run. The ECO and finish stages did not run.
