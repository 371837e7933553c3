Macro clock branch trial
========================

The fourteen macros must be clocked at least 45 ps ahead of the earliest
register that launches into their data, address and enable pins, at FF, late
against early and after derates (about 100 ps at SS), because the macro has a
typical view only. On trial C's tree database the clock report measured leads
of -8.6 to -57.6 ps at FF, so every macro missed. This trial replaces the
macro hook of the clock tree stage with a buffered branch for each group root
and measures it on a copy of that database.

Cause
-----

Trial C's hook hung each macro on a BUFx6f placed beside its clock pins and
fed from a net of its group's tree (``clknet_1_1_0_clk_g0``,
``delaynet_30_clk`` or ``clk_g2``). The wire from the tap to the BUFx6f was
40 to 110 um long and unbuffered, and up to six such wires shared a tap net.
The two clock pins of a macro load its buffer with about 50 fF, so the BUFx6f
alone took 31 to 38 ps with 53 ps of slew at FF.

The earliest launching registers do not belong to the macros' own group.
The command and key banks are clocked from g0, but their earliest launching
registers are the allocate FIFO flops of ``u_alloc`` in g3, which sit behind
26 clones of the FIFO's clock gates and arrive at 176.0 to 195.4 ps (FF,
early). For the command banks 339 of the 362 launching registers arrive
before 200 ps. The staging banks are clocked from g2, and their earliest
launching registers are ``u_cq`` flops in g1 at 183.5 ps. The g2 mux output
itself arrives at 117.7 ps (FF, late), because the tree builder placed five
delay buffers (``delaybuf_9_clk`` to ``delaybuf_13_clk``, about 45 ps) on the
``clk`` side of that mux to balance the groups. In the early clock paths of
the hold reports, the g2 mux output switches 47 ps after the g3 one::

   2   18.4   63.7   33.1  102.2 ^ u_clk_ctrl.u_mux_g2.u_cell/Y (AO22x2_ASAP7_75t_R)
   2   19.0   64.3   31.5   55.3 ^ u_clk_ctrl.u_mux_g3.u_cell/Y (AO22x2_ASAP7_75t_R)

Fix
---

The trial's script took the place of the macro hook of ``flow/cts.tcl`` on
a copy of trial C's tree database and gave each group root its own branch. A BUFx12f beside the root mux takes the
root net, BUFx12f repeaters stand every 70 um along a path that runs first
along x and then along y to each row of macros, and rows whose paths overlap
share those repeaters. A BUFx12f at the near end of the row drives one
BUFx16f for each macro, placed in the pin channel beside its ``wclk`` and
``rclk``. On this database the branch adds 9 BUFx12f and 14 BUFx16f and
removes the 14 BUFx6f of the old hook.

Before the branch is built, a chain of the tree builder's delay buffers that
feeds a root mux's ``clk`` input is moved behind the mux, in front of the
group's tree. On this database that moves the five buffers of g2. The
registers of g2 keep the delay in ``func``, and the staging banks' branch
starts at the mux output, now 52.4 ps (FF, late) instead of 117.7 ps. In test
mode the test clock passes the chain too, which the 2.5 ns stagger between
the groups covers.

Variants were compared in one FF session on the same database, before
legalization. A branch root at the tree's root buffer, 75 um from the mux,
shared the mux's long wire and took 54.8 ps in that buffer alone, which made
the worst lead 25 ps worse. Repeater steps of 50, 90 and 120 um gave worst
leads of -19.0, -17.2 and -34.2 ps against -13.9 ps at 70 um, and BUFx16f or
BUFx24 repeaters were slower than BUFx12f.

Results
-------

Every column is from the same database and method. The leads are from the
clock report (``scripts/clock_report.tcl``) at FF and SS. The slacks at the
macro inputs and the design's slacks are from one session with both corners
loaded and parasitics estimated from placement, before any repair except in
the row that says so. The branch trial is the branch with the g2 move.

.. list-table:: Lead and macro input slack (ps), trial C as built and the branch trial
   :header-rows: 1

   * - Macro
     - FF lead, before
     - FF lead, after
     - SS lead, before
     - SS lead, after
     - Input setup at SS, before
     - Input setup at SS, after
     - Input hold at FF, before
     - Input hold at FF, after
   * - ``u_cmd_table.u_cmd_bank0.u_macro``
     - -8.6
     - -2.4
     - -7.1
     - 3.0
     - 88.6
     - 79.5
     - 15.1
     - 21.4
   * - ``u_cmd_table.u_cmd_bank1.u_macro``
     - -13.2
     - -8.0
     - -11.9
     - -2.2
     - 87.8
     - 78.5
     - 37.4
     - 42.7
   * - ``u_cmd_table.u_cmd_bank2.u_macro``
     - -16.7
     - -6.9
     - -15.1
     - -1.7
     - 1.8
     - -10.2
     - 48.0
     - 57.8
   * - ``u_cmd_table.u_cmd_bank3.u_macro``
     - -22.7
     - -12.9
     - -21.4
     - -7.7
     - -34.2
     - -46.5
     - 43.7
     - 53.6
   * - ``u_cmd_table.u_cmd_bank4.u_macro``
     - -34.5
     - -2.5
     - -38.0
     - 4.2
     - -10.0
     - -48.6
     - 13.0
     - 45.0
   * - ``u_cmd_table.u_cmd_bank5.u_macro``
     - -39.9
     - -0.1
     - -44.1
     - 6.6
     - -9.5
     - -55.3
     - 19.1
     - 58.8
   * - ``u_cmd_table.u_cmd_bank6.u_macro``
     - -57.6
     - -11.2
     - -63.5
     - -5.0
     - 5.8
     - -47.1
     - 12.6
     - 58.9
   * - ``u_cmd_table.u_cmd_bank7.u_macro``
     - -56.4
     - -9.0
     - -62.2
     - -2.7
     - -5.5
     - -59.1
     - 17.9
     - 65.2
   * - ``u_key_table.u_key_bank0.u_macro``
     - -14.5
     - -10.3
     - -13.1
     - -4.6
     - -35.3
     - -43.6
     - 18.1
     - 22.3
   * - ``u_key_table.u_key_bank1.u_macro``
     - -24.2
     - -15.2
     - -23.1
     - -10.0
     - -74.3
     - -86.2
     - 59.3
     - 68.3
   * - ``u_key_table.u_key_bank2.u_macro``
     - -41.5
     - 5.9
     - -46.0
     - 12.5
     - -87.7
     - -139.9
     - 18.9
     - 66.4
   * - ``u_key_table.u_key_bank3.u_macro``
     - -57.5
     - -2.9
     - -63.5
     - 3.3
     - -103.6
     - -163.2
     - 40.7
     - 95.3
   * - ``u_stage.u_stage_hi.u_macro``
     - -12.6
     - 56.6
     - -37.8
     - 98.4
     - 216.3
     - 95.2
     - 16.5
     - 85.7
   * - ``u_stage.u_stage_lo.u_macro``
     - -12.5
     - 57.2
     - -43.2
     - 99.0
     - 217.9
     - 94.3
     - 21.9
     - 91.6

.. list-table:: Design timing (ps), before repair unless stated
   :header-rows: 1

   * - Figure
     - Trial C as built
     - Branch without the g2 move
     - Branch trial
   * - Setup WNS at SS
     - -128.4
     - -164.7
     - -187.2
   * - Setup TNS at SS
     - -136,235.5
     - -99,076.2
     - -114,121.8
   * - Hold WNS at SS
     - 11.6
     - 0.2
     - -6.6
   * - Hold WNS at FF
     - 9.1
     - -2.1
     - -14.7
   * - Hold WNS at SS and FF after hold repair
     - not run
     - 12.6 and 12.0
     - 12.4 and 12.0
   * - Hold buffers added by that repair
     - not run
     - 49
     - 112
   * - Cells
     - 93,200
     - 93,209
     - 93,209
   * - Cell area (um2)
     - 13,873.5
     - 13,878.3
     - 13,878.3

The branch moves every command and key bank 5 to 48 ps earlier against its
launching registers at FF. The worst lead of those twelve banks goes from
-57.6 to -15.2 ps, and none of them reaches 45 ps. The staging banks lead by
56.6 and 57.2 ps at FF and by 98.4 and 99.0 ps at SS, and their input hold at
FF rises to 85.7 ps. Their input setup at SS falls from 216 to 95 ps.

The g2 registers now arrive 31 ps earlier at FF (mean 262.5 to 231.1 ps) and
86 ps earlier at SS (471.9 to 386.1 ps). About half of that is the old hook's
long wires coming off ``clk_g2`` and half is the weak mux no longer driving the
wire to the tree's root buffer. Capture in g2 is therefore earlier, and the
worst setup path at SS becomes ``u_key_table.key_accept_count[2]_reg`` to
``u_stage.head_ready[17]_reg`` at -187.2 ps. Without the move, the worst path
was key bank 3's write address at -164.7 ps, since an earlier macro clock
takes from the write and address paths about as much as it adds to the lead.
The stage's hold repair (``repair_slack 0``, 12 ps margin) closes hold at
both corners on both trials and leaves setup as it was.
Hold at the macro inputs stays under 50 ps at FF on four command and key
banks (21.4 ps at worst, on command bank 0) and is at least 91.3 ps at SS.

Open
----

DR11 is met by the two staging banks only. The branch costs about 0.45 to 0.5 ps a micron at FF, and the
farthest macros lie 150 to 200 um from the g0 mux, so a branch from the root
cannot bring the command and key banks the remaining 40 to 60 ps. That would
have to come from delaying the u_alloc FIFO's clock gate clones by 40 to 60 ps
at FF, about 70 to 100 ps at SS. The write and address paths into the key
banks already miss setup at SS by up to 103.6 ps before the change, so they
cannot pay for either. The staging banks meet the lead, but the setup cost
of the earlier g2 tree at SS is left to the stage's setup repair, which was
not run on this trial.

Not run on this trial: the setup repair of the stage, the whole clock
tree stage, global and detailed route, and therefore any slack from extracted
parasitics. Capture mode, the slew on the new nets at SS and the hold report
at every macro input in ``func`` and ``capture`` were not checked.

The branch was not taken into the flow. It meets the lead on two of the
fourteen macros, costs 36 to 59 ps of setup slack at SS before repair, and
takes up to 60 ps more from the key banks' write and address paths, which
already miss setup. Run 10 keeps the hook of trial C, and DR11 stays open
(``signoff/pending``).
