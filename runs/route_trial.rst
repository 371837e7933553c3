Route trial on placement run 4
==============================

The stages after placement were run once, through ``make cts``, ``make grt``,
``make route`` and ``make gds``, on the placed database of placement run 4
(RTL of commit aeef6a7, before the drain read stage). Its worst setup slack
at placement is -1,451 ps, so this run proves the flow to a routed GDS and
does not judge timing. The placed database was taken as it stood in the
build folder, with ``make -o build/pnr/place.odb``, because the synthesis
stamp no longer matched the checkout and make would have synthesized and
placed again. Every stage ran with eight threads and read both corners, SS
and FF, with the macro's typical view at both.

Clock tree
----------

``clock_tree_synthesis`` builds one tree for each group root behind its
``rce_clk_mux`` (clk_g0 to clk_g3 and clk_ring), with a BUFx12f root buffer,
BUFx12f branches and the clock gates' branches balanced against the free
ones. The 28 macro clock pins are taken off before the tree and hooked back
after it, each macro through a BUFx6f of its own on the buffer of its
group's tree that arrives about 120 ps (SS, late) ahead of the earliest
register launching into it. From build/pnr/macro_hook.txt::

   u_cmd_table.u_cmd_bank0.u_macro tap clknet_0_clk_g0_regs arrival 275.3 launch 429.5
   u_stage.u_stage_hi.u_macro tap clk_g2 arrival 268.0 launch 440.8

The tree builder also inserted 75 delay buffers to balance the groups'
latencies (``[INFO CTS-0037] Total number of delay buffers: 75``).

Setup repair after the tree ran at about 45 s an iteration on this design
with both corners loaded (ten iterations took the worst slack from -1,473 ps
to -1,408 ps in eight minutes), so the run was stopped and the stage now
bounds setup repair by ``SETUP_ITERATIONS``. This run used 0, leaving setup
to the repair stage before the tree. Hold repair with a 5 ps margin and the
HB cells freed inserted 3,027 buffers (1.9% of cell area) in about
15 minutes and converged::

       final |       2 |    3027 |            0 |    +1.9% |   5.004 |   0.000 | u_stage.last[1][34]_reg/SI

After legalization the estimate shows -31 ps of hold at FF on scan inputs
of u_key_table.record_valid, which were left to global route.

Global route
------------

The first global route gave the double width and spacing rule to every
clock net that drives no register (646 nets). Its extra congestion
iterations took 40 to 80 s each and had not cleared the overflow after 15 of
them, so the run was stopped. A short route of the same database with three
iterations showed 35 gcells over by one track around the notch's inner
corner, where the rule's trunks cross the response bus::

   M6              528592         87416           16.54%             2 /  0 / 25
   Total          3870331       1179822           30.48%             5 /  0 / 35
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 11%

The rule now goes only to trunks that span 50 um or more (43 nets), and the
adjustments are 0.3 on M2 and 0.15 on M3 to M7. The route then reached zero
overflow in four extra iterations::

   Total          4318902       1158386           26.82%             0 /  0 /  0

Signals and clock are routed on M2 to M7, since M1 holds the cells' pins and
rails. The kit's LEF has no antenna rules, so check_antennas finds nothing
(``[INFO ANT-0002] Found 0 net violations.``) and no repair runs.

Detailed route and GDS
----------------------

The first detailed route stopped after its first iteration, 47 minutes in,
with 26,029 violations and 77 allocate inputs left open::

   [WARNING DRT-0421] Term alc_data[0] has no pins on routing grid
   Error: alc_data[0] 1 pin not visited #guides = 21
   [ERROR DRT-0206] checkConnectivity error.

The floorplan places the port pins at a 0.192 um pitch from the notch's
corner, which puts 527 of them between the M4 and M5 tracks. The router
reached all but these, whose first cell is a hold buffer beside the pin. The
route stage now moves each port pin onto the nearest track of its layer
(16 nm for alc_data[0]) before routing. Because the deadline left no room
for a full route, the second run stopped after the first iteration
(``DRT_END_ITERATION=1``), so the routed database keeps the violations of
that iteration.

The second run, with the pins on their tracks, gave no DRT-0421 warning and
ended its first iteration in 39 minutes of routing (about 50 minutes with pin
access) at 20.6 GB peak, with 35,263 violations, most of them end-of-line
keep-outs and spacing on M2::

   [INFO DRT-0199]   Number of violations = 35263.
   eolKeepOut           0  11092      0   1992      0    679      0     77      0      7      0      0
   Short                0   3000    214    990     26    255      7     39      0     27      0      0

``DRT_END_ITERATION=1`` runs iterations 0 and 1, not iteration 0 alone, so
the run went on into its second iteration. Its second iteration was 20%
done after 10 minutes, and it had not ended when this record was written,
so there is no routed database, DRC count after the last iteration, GDS or
routed picture from this run yet. ``make gds`` and ``make clock-report``
are queued to run on its database when it ends.

Results
-------

Slacks are in ps, SS with 5% derates and 36 ps of setup uncertainty, FF with
8 ps of hold uncertainty. Placement and tree figures use placement
parasitics, global route its own, and the final ones extracted parasitics.
Cell area counts standard cells without taps, fill and macros.

=============== ============ ============ ============ ============ ============ ========= ======== ========= ======== ==========
Stage           SS WNS       SS TNS (ns)  SS hold      FF WNS       FF hold      Overflow  DRC      Cells     Area um2 Time, peak
=============== ============ ============ ============ ============ ============ ========= ======== ========= ======== ==========
placement run 4 -1,451       -7,134       ``-``        ``-``        ``-``        ``-``     ``-``    ``-``     ``-``    844 s
tree, no repair -1,473       -7,782       -132         -246         -101         ``-``     ``-``    78,490    12,333   ``-``
cts             -1,481       -7,808       -15          -256         -31          ``-``     ``-``    81,517    12,642   1,769 s, 3.6 GB
grt             -1,637       -8,593       -1           -393         -19          0         ``-``    81,517    12,642   440 s, 4.1 GB
route, iter. 0  ``-``        ``-``        ``-``        ``-``        ``-``        ``-``     35,263   81,517    12,642   about 50 min, 20.6 GB
=============== ============ ============ ============ ============ ============ ========= ======== ========= ======== ==========

Not done or not checked
-----------------------

- The route had not finished, so finish, the GDS stream, the routed picture,
  extracted timing and the ECO stage were not run. The GDS stream was tried
  on the placed DEF only (83 masters, the macro kept as its LEF outline and
  M4 pins), and it fails, as it must, on a DEF stripped of its vias.
- Setup is 1.6 ns short at SS after global route. No setup repair ran after
  the tree (``SETUP_ITERATIONS=0``), and detailed routing started with setup
  far from met, which the plan does not allow for a real run.
- The clock report (scripts/clock_report.tcl: skew and insertion by group
  and mode, and each macro's lead over its launching registers, DR11) was
  written but not run, so the FF lead of the macro clock pins is unchecked.
- cts.odb was built by commit 8bceaa2, which still gave the double rule to
  646 trunks. The global route stage of commit 5ed2f2e resets it to 43, so
  its result equals a run of the committed scripts only if the tree builder
  is unaffected by the rule, which holds because the tree is built with
  ``-apply_ndr none``.
- The port pins are put on tracks at routing, not in the floorplan, so the
  placed and routed databases differ in pin position by up to 24 nm.
- No IR analysis, decap sizing, signoff run or congestion picture.

Run 7: clock tree and global route on the retimed design
---------------------------------------------------------

The same stages ran on the timing-repaired placement of run 7 (commit
3368a12, -43.3 ps at SS with ideal clocks), by hand with the scripts of
commit 7a2f997 and ``SETUP_ITERATIONS=0``. The first tree's hold repair
stalled at -71 ps on the D pin of the core reset synchronizer's first stage,
which samples ``rst_n`` asynchronously, and had added 2,700 buffers
elsewhere when it was stopped. Commit 7a2f997 takes that pin out of the hold
checks, and the second run converged with 3,379 hold buffers (2.55% of cell
area, 1,488 s for the stage). Global route then reached zero overflow::

   Total          4754761       1428313           30.04%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1010561 um

=============== ============ ============ ============ ============ ============ =========
Stage           SS WNS       SS TNS (ns)  SS hold      FF WNS       FF hold      Overflow
=============== ============ ============ ============ ============ ============ =========
repair, ideal   -43.3        -4.3         ``-``        ``-``        ``-``        ``-``
tree, no repair -238.1       -326         -156.6       +155.8       -109.8       ``-``
cts             -243.1       -387         -2.2         +68.0        -3.7         ``-``
grt             -266.7       -532         -32.6        +115.3       -24.0        0
=============== ============ ============ ============ ============ ============ =========

The tree costs about 200 ps of setup. Its insertion delay is 420 to 576 ps
at SS in func mode, while each clock gate's own clock pin sits higher in the
tree, so the gates' enable paths start late and end early::

   _138166_/ENA (ICGx1_ASAP7_75t_R)     1422.56 1665.61 -243.05 (VIOLATED)
    573.78 source latency u_stage.stage_any_reg/CLK ^
   -291.17 target latency _138207_/CLK ^

The clock report (scripts/clock_report.tcl, as fixed in commit 76c7cd4, run by hand on cts.odb at
each corner) gives, in func mode:

====== ========== ============= ============= =========
Root   Registers  SS min-max    FF min-max    SS skew
====== ========== ============= ============= =========
g0     3,956      420.9-551.3   243.5-357.0   130.4
g1     4,461      427.0-512.0   245.7-297.7   85.0
g2     4,541      542.9-575.8   305.1-326.5   32.9
g3     1,959      428.1-500.7   242.2-301.0   72.6
ring   150        198.9-210.2   110.1-117.0   11.2
====== ========== ============= ============= =========

The macro clock pins miss DR11. Against the earliest register launching into
each macro, early and derated, the leads at FF lie between +20.5 ps
(u_cmd_bank0) and -57.8 ps (u_stage_hi), against 45 ps, and the report
prints a MISS line for all 14 macros. The hook chose its tap against the
launching registers' late arrival at SS, not their early arrival at FF, and
the two staging macros hang on group 2's tree, the latest of the five. Hold
at the macro inputs is met after repair by buffers instead. The next tree
must hook the macros against the early FF arrival and keep the gates low in
the tree or cloned beside their registers, with setup repair after it.

Hold in the sign-off modes was read once on run 7's tree, at FF with
placement parasitics and each mode's own constraints (a hand session, not a
flow stage). The flow's hold repair works on its own constraints, in which
scan_en and test_mode are free, and left these:

=========== ============ =========================================== ================
Mode        Worst hold   Endpoint                                    Worst macro input
=========== ============ =========================================== ================
func        -54.4 ps     u_stage.stage_free_count[7]_reg/SI          +6.0 ps
capture     -48.6 ps     key_data[13] (output, port budget)          +43.2 ps
=========== ============ =========================================== ================

So the flow must also repair hold against each sign-off mode's constraints,
or the scan inputs and the ports, whose budgets follow the built tree, stay
short.

The detailed route of this database was started by hand with the same
scripts (flow/drt.tcl, ``DRT_END_ITERATION=64``, eight threads) at 03:17.
Its first iteration ended after about 55 minutes, with the machine shared,
with 41,681 violations, most of them on M2 (the columns alternate layers and
cut layers from M1)::

   [INFO DRT-0199]   Number of violations = 41681.
   Metal Spacing      501      0   1528      0   2222      0    473      0     31      0    131
   Short                0      1   3896    278   1281     16    413      7     41      0     32
   eolKeepOut           0      0  13035      0   2598      0    997      0     81      0      8

Its second iteration was running at 24 GB when the session stopped, which
ends the run, so there is no routed database, DRC count, GDS, extracted
timing or sign-off run from it. M2 carries 190 mm of the 837 mm of wire and
most of the violations, so the next route should hold more of M2 back at
global route.
