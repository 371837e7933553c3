Run 22: the ECO on run 21
=========================

Run 22 is the ECO stage on run 21's detailed route (``runs/run21.rst``), in
run 21's build folder, with the flow of commit fbb4953:
``make gds THREADS=4 DRT_END_ITERATION=8 ECO_DRT_END_ITERATION=8``, which ran
the ECO stage (``flow/eco.tcl``) and then the finish stage on its database.
The route, tree and global routes are run 21's; no earlier stage ran again.

Port budgets
------------

Run 21's whole flood ``signoff run`` read -52.6 ps at SS on 62 endpoints,
38 of them from the ``db_data`` and ``key_ready`` ports, where OpenROAD's
extraction under the flow's constraints read -22.7 ps with no port path
among its ten worst. Read in one session on run 21's final database and
parasitics with the flow's constraints (both corners), the path from
``db_data[21]`` into ``u_cq.db_select[19]_reg`` starts at the clock pin of
``u_alloc.inc_valid_reg``, 378.3 ps at SS; in ``signoff``'s slow-corner
session it starts at ``u_stage.link_seq[24][2]_reg``, 428.0 ps. Both are the
SDC's ``at_mean_arrival`` register: with both corners loaded it takes the
register nearest the mean at both corners at once, and a one-corner session
the one nearest that corner's mean. The data path, the capture clock and
the setup time are the same to 0.1 ps in both reads, so the whole
difference, 49.7 ps, is the reference register.

The ECO and the finish stage now give every ``-max`` input delay against
``clk`` its own reference register and a value grown by the difference of the
late SS arrivals of the slow-corner register and its own
(``flow/port_reference.tcl``); the ECO read +49.8 ps and grew 374 ports'
budgets. Its first timing read, on run 21's route, is then -52.6 ps at SS
(TNS -0.906 ns), equal to ``signoff``'s. A first form that moved the
reference pin to the slow-corner register instead crashed the session
(signal 11) some minutes later; OpenSTA keeps one reference for each port,
clock and edge.

Port-register skew
------------------

``signoff``'s clocks check on run 21 failed one of 635 port registers,
``u_regs.ring_rdata[15]_reg`` (the last flop of scan chain 12, which drives
``scan_out[12]``), 72.8 ps before the mean arrival of 397.7 ps at SS against
60.2 ps. The ECO now puts ``BUFx2`` buffers on the clock pin of each port
register more than 45 ps before the mean at SS, one at a time, before its
repair (``flow/port_skew.tcl``), unless its setup into or from it at SS is
under 100 ps. Run 22's mend (``build/pnr/eco_port_skew.txt``): 635
registers on the paths of 619 ports, 46 of them more than 45 ps early, 47
buffers; ``ring_rdata[15]`` from -72.8 to -27.8 ps with two, 24
``u_retire.sr_data`` registers from -58.9 to -60.3 ps to about -37 ps, 16
``u_cpl_out.cpl_data`` and 5 ``u_retire.queue_rd_ptr`` registers from -45 to
-46 ps to about -23 ps, with one each; no register was left, and none is
later than the mean by 45 ps. A first form with a guard of 30 ps of hold at
FF left ``ring_rdata[15]`` (16.7 ps) alone; the stage's hold repair follows
the mend, so the guard went.

Repair
------

From ``build/pnr/eco.log``. ``repair_design`` found 2 slew nets and put 3
buffers on them. The setup repair, with reconvergence pessimism removal
off, took the slow corner from -70.7 to -40.8 ps and from 155 to 4
violating endpoints (end-point TNS -120.3 ps), worst
``u_cq.ev_db_error_reg/D``: 254 cells resized (21 up, 233 to a faster
threshold), 10 pin swaps, no buffer removed or added, and it reported that
it could not repair every setup miss. Its 36 ``makeBufferedNet`` warnings
name the drivers ``u_cq.db_select[30]_reg``, ``u_cq.enable[14]_reg`` and
``_096230_``. The hold repair found 153 endpoints (worst -11.2 ps on
``u_key_table.key_accept_count[1]_reg/D``) and put in 114 hold buffers, to
+12.0 ps; the hold mend after it found nothing to do. Legalization moved 409
cells (at most 9.2 um) and the repair touched 1,076 nets; the stage then
removed the wires of all 97,625 signal and clock nets and routed the die
again on the global route's guides.

Detailed route
--------------

Nine iterations (``ECO_DRT_END_ITERATION=8``) on 12 threads, 2 h 51 min of
the stage's 12,302 s, at up to 36.0 GB (the stage's peak 36.8 GB). The
marker counts by iteration were 57,977, 14,226, 13,148, 967, 235, 71, 8, 8
and 0: the route ends with no router marker (run 21: 8), and the antenna
check finds no net or pin violation. 906,853 um of wire and 1,368,491
vias.

Finish
------

The stage's own reads (``build/pnr/eco_timing.txt`` and
``final_timing.txt``, OpenROAD's extraction with the flow's constraints and
both corners in one session):

===========  ==========  ==========  ==========  ==========  ======  ==========
read         SS setup    SS hold     FF setup    FF hold     cells   area um2
===========  ==========  ==========  ==========  ==========  ======  ==========
route        -52.6       -0.9        +118.3      +5.5        96,478  14,173.4
ECO          -40.0       +16.4       +133.0      +8.7        96,642  14,189.1
finish       -54.6       +19.6       +143.2      +8.7        96,642  14,189.1
===========  ==========  ==========  ==========  ==========  ======  ==========

(ps; setup TNS -906.0, -350.6 and -890.0 ps.) The finish stage's read is
worse than the ECO's because the reference registers moved with the ECO's
clock buffers: with both corners loaded the SDC picked
``u_cmd_table.cmd_valid[135]_reg``, 14.7 ps later at SS than the slow
corner's ``u_stage.link_next[71][0]_reg``, and the finish stage, which only
grows budgets, left them, so it reads the ports 14.7 ps more harshly than
``signoff`` does. Finish took 550 s; the GDS holds 192 masters and
1,518,955 vias.

Sign-off
--------

``make signoff THREADS=4 DRT_END_ITERATION=8 ECO_DRT_END_ITERATION=8
SIGNOFF_JOBS=11`` started on run 22 at 15:58 UTC. It ran the flood workload
and then the shift workload at ``-j 11``, beside the repair-only trials
below and some timing sessions. The own checks ran alone beside the shift
run (``make signoff-checks``). The make was then stopped, with the shift run
left going on its own, so that commit 695fcce could change the ECO stage
without the make's last step, the own checks again, running the ECO under
it. ``make signoff`` as a whole has no verdict on run 22. A slack and
electrical run (``signoff run --only slack,electrical -j 6``, 1,830 s)
came first.

The flood run ended after 9,877 s with SIGNOFF FAIL: 23 passed; failed:
routing, clocks; open: drc, slack, electrical, record; not applicable:
frozen, antenna, rebuilt, levels, faults. It ran with run 21's pending rows.
routing and clocks failed only because nothing fails under two of them any
more: the route has no marker, and port skew and clock slew pass at every
register. Those two rows were then removed, the slack, slew and DRC rows were
written for run 22, and the shift run started on the new rows.

- slack: setup at SS in func -39.9 ps on 26 of 31,998 endpoints (TNS
  -0.347 ns), every one on a path from ``key_ready``:
  ``u_key_table.key_accept_count[5]``, ``[1]`` and ``[4]`` (-39.9, -39.7,
  -15.9 ps), 21 ``u_stage.head_ready`` registers (-27.3 ps down to -0.1 ps)
  and the clock gate ``_143155_`` with its clone (-7.0 ps). The worst path
  runs through ``hold40562``, an HB4xp67 cell of 174.9 ps at SS that the
  ECO's hold repair added. Setup is met at TT (+93.3 ps) and FF, and in
  shift and capture (+196.1 ps at SS). Hold is met in every mode and
  corner, worst +8.7 ps at FF on ``u_retire.queue_rd_ptr[0]_reg/SI``.
- electrical: one pin, ``output27556/A``, 323.0 ps against 320 ps at SS in
  all three modes.
- drc: 221 V1.S.3 markers on 89 of 441 windows (run 21: 244).
- IR: the flood part of ``make ir-report`` on the flood run's folder reads
  10.17 mV (1.45%) on VDD and 8.13 mV (1.16%) on VSS at 74.17 mW, 1.82%
  and 1.45% at 1.25 times, against 2.4%; the worst points are clock
  buffers beside the command banks (``clkhook_1``, ``clkbuf_4_12_0_clk_g0_regs``).
- lvs, crossings, macros, grid, gatesim, rtl, equiv, power (74.17 mW), ir,
  parasitics, corners, mutants (2 of 2; survivors 6 and 91), coverage,
  bench, design, structure, size, placement, exceptions, constrained, sdc,
  goals and lock pass.

The shift run, on the new rows, ended after 9,715 s with SIGNOFF OPEN: 25
passed and nothing failed; open: drc, slack, electrical, record; not
applicable: frozen, antenna, rebuilt, levels, faults. Its slack,
electrical and DRC items are the flood run's (the timing sessions read all
three modes), routing and clocks pass (36 of 36), and power and IR pass at
54.81 mW. The shift part of ``make ir-report`` reads 4.76 mV (0.68%) on VDD
and 4.96 mV (0.71%) on VSS, 0.85% and 0.89% at 1.25 times.

The own checks (``make signoff-checks`` alone, beside the shift run, 1,813 s)
pass every check and failing case but the clock report, whose 10 misses
are run 21's: latest sink 480.4 ps at SS (450 ps) and 275.0 ps at FF
(255 ps), skew 294.2 ps (60 ps), slew 88.2 ps on g0's macro clock pins
(85 ps), group offsets 61.9 ps in func (20 ps), and g3 against the ring
149.2 ps (20 ps). The macro check reads 63.0 ps of hold and 55.0 ps of setup
at every register-file input at FF in func and capture (its failing case
58.0 and 50.0 ps). SLVT is 4.92% of cells, and hold buffers take 3.15% of
cell area (4,376 cells, 446.4 um2). Utilization is 61.39% over the L, no port
is off its edge, and the power sources match. The scan shift simulation on
run 22's final netlist gives ``SCAN PASS 16 chains in five passes, 16930
group shift cycles`` and the reset simulation ``RESET PASS 6 control outputs
known after every reset``. Every failing case fails as it must.

Repair-only trials for the next ECO
-----------------------------------

Two trials ran the ECO stage of branch work after commit fbb4953 (landed as 695fcce,
in a later form) with
``ECO_REPAIR_ONLY=1``, which stops the stage after legalization, reports
and writes the repaired database, and routes nothing. The stage's view at
that point holds the extracted parasitics of the nets that the repair left
and none for the nets that it changed. Each ran on four to eight threads
beside the flood sign-off run, in a build folder of its own.

The trial stage differs from run 22's in three ways:

- every input delay against ``clk`` and the four scan clocks moves by
  the difference between its own reference register and the register
  nearest each corner's mean. A ``-max`` delay grows by the largest
  difference of late arrivals (never shrinking), and a ``-min`` delay moves
  by the smallest difference of early arrivals, so that no port path reads
  more kindly than in sign-off's session of either corner. The trials ran
  an earlier form that moved ``clk``'s delays only.
- delay cells (``hold<N>``, ``hold_mend_<N>``, any HB cell) on a path
  that fails setup at SS are removed before the repair, one at a time and
  worst path first, where the worst hold slack through the cell's output,
  less the cell's own delay on that path, leaves 12 ps at both corners
  (``flow/hold_unwind.tcl``).
- ``repair_design`` keeps a 10 ps slew margin. This was added after the
  trials, which ran without it.

On run 22's ECO database (a second ECO, 1,026 s at 7.1 GB): the slow
corner's reference register for ``clk`` is
``u_stage.link_next[71][0]_reg`` and the fast one's
``u_stage.count[4][5]_reg``, the same registers that sign-off's sessions
name. ``clk``'s ``-max`` delays stay, since their reference
``u_cmd_table.cmd_valid[135]_reg`` is later at SS than the slow corner's
register, and its ``-min`` delays move by -10.6 ps. Six delay cells sat on
failing setup paths, and all six were removed: ``hold40562``, ``hold40558``
and ``hold40559`` on the ``key_ready`` paths into
``u_key_table.key_accept_count`` (setup -54.6 ps in the flow's view;
hold left without each 69.3 / 41.6, 142.5 / 70.0 and 231.1 / 109.7 ps at
SS / FF), ``hold40338`` (-21.7 ps) and ``hold40304`` and ``hold40302``
(-5.0 ps). The repair then took the slow corner from -54.6 ps to -2.3 ps
(one endpoint, ``u_stage.head_ready[35]_reg``), with 85 cells resized, 1
cloned, 9 pin swaps and 22 hold buffers; hold +19.6 / +12.0 ps at SS / FF.

On run 21's route (what ``make gds`` would repair next, 1,239 s at 7.0 GB):
the ``clk`` reference moves are +49.8 ps (``-max``) and +23.9 ps (``-min``)
from ``u_alloc.inc_valid_reg``. Two delay cells sat on failing paths,
``hold40304`` and ``hold40302`` on ``db_data`` into
``u_cq.db_select[19]_reg`` (-52.6 ps), and both stayed, with 6.1 / -2.9
and 30.8 / 4.6 ps of hold left without them at SS / FF. The repair was
run 22's to the figure (254 resized, 10 pin swaps, setup -40.8 ps on 4
endpoints in its own account, 114 hold buffers from -11.2 ps on
``u_key_table.key_accept_count[1]_reg/D``). The stage's read after it is
+2.6 ps at SS, where run 22's routed and extracted read of the same repair
is -40.0 ps. So the repair-only view is about 43 ps kinder than the route
on this design, because the nets that the repair changed carry no wire,
and a trial in it ranks changes but does not predict the route's slack.
The hold repair's setup guard works in that same view, which is how
run 22's hold repair could put a 174.9 ps cell on a path that then fails
setup by 39.9 ps in sign-off.

That -11.2 ps hold miss is on the path from ``key_ready`` timed against
``test_clk0``, the scan clock that the flow's merged constraints carry
beside ``clk``. On run 21's route without parasitics it reads +10.6 ps at
FF against ``test_clk0`` and +14.7 ps against ``clk``. The first trial
form moved ``clk``'s delays only, so it left that miss alone. The present
form moves the scan clocks' delays as well. A session on run 21's route
without parasitics reads the two fast-corner hold slacks as +10.5 and
+13.5 ps after the move.

A third trial ran the landed stage (695fcce, with the scan clocks and the
slew margin) repair-only on run 21's route (1,505 s at 7.0 GB). It moved
1,593 input delays: ``clk`` +49.8 / +23.9 ps (``-max`` / ``-min``),
``test_clk0`` +14.0 / +12.0 ps, ``test_clk1`` ``-min`` -10.8 ps,
``test_clk2`` ``-min`` -5.8 ps and ``test_clk3`` +1.1 / -3.0 ps. It kept
the same two ``db_data`` delay cells. ``repair_design`` with the margin
found 25 slew nets and put 30 buffers on 23 of them (run 22: 2 nets, 3
buffers). The setup repair ended as run 22's (-40.8 ps on 4 endpoints, 268
resized). The hold repair again started from -11.248 ps on
``u_key_table.key_accept_count[1]_reg/D`` and put in 116 hold buffers.
The stage's read is +2.6 ps at SS and +16.4 / +12.0 ps of hold. So that hold
miss does not come from the port budgets, and the cause was not read: its
path with parasitics was not reported. ``make gds`` at 695fcce would
therefore likely put a delay cell on the ``key_ready`` path again, unless the
cell falls elsewhere.

Not run
-------

The ECO stage of 695fcce has run only repair-only, once on run 21's route
(the third trial above); it has not routed. No trial reported the hold path
into ``u_key_table.key_accept_count[1]_reg`` with extracted parasitics.
``make signoff`` has no verdict of its own on run 22, since the make was
stopped during the shift run.
