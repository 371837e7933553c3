IR grid trial: M5 straps at half the pitch
==========================================

Run 10's flood workload dropped 2.96% on VDD and 3.16% on VSS at 73.5 mW,
against 2.4% (``runs/route_run10.rst``). The drop is local. Over most of the
L it is 3 to 5 mV, and the worst points sit at the left ends of the row
segments right of a bank, where the M1 rails are fed from one M5 strap of
their net up to 5.4 um away, the strap before it falling in the bank's halo.
Each of those points is a clock buffer (``clkbuf_4_9__f_clk_g0_regs`` at
125.7, 24.6 um beside ``u_cmd_bank2``, ``clkbuf_2_3_0_clk_g3_regs`` at
150.1, 72.9 um beside ``u_cmd_bank1``). The early IR run spread the clock
power evenly over the flops, so it could not show this.

Trial
-----

The grid of run 10's final database was ripped up and built again by the
commands of ``flow/pdn.tcl`` with the M5 pitch at 2.7 um instead of 5.4 um
(M8 and M9 unchanged, so the feed points stay those of
``signoff/rce_bumps.toml``). The signal wires were left as routed, so the
trial database is for the drop alone, and its shorts were not looked at.
``signoff``'s power and IR checks then ran on it at commit 392fffb::

   signoff run signoff/rce.toml -D variant=flood --only power,ir --out build/signoff/ir-m5-2p7
   drop/VDD  1.5593 % (at most 2.4), 10.9 mV at clkhook_1 (136.404, 96.93)
   drop/VSS  1.4121 % (at most 2.4), 9.88 mV at clkbuf_2_3_0_clk_g3_regs (150.066, 72.9)

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - power (mW)
     - VDD drop
     - VSS drop
   * - 5.4 um (run 10)
     - 73.5
     - 2.96%
     - 3.16%
   * - 2.7 um (trial)
     - 73.5
     - 1.56%
     - 1.41%

Change
------

``flow/pdn.tcl`` now builds the M5 straps at a pitch of 2.7 um, VDD and
VSS 1.35 um apart. They take twice the 4.4% of the M5 tracks that the early IR record gives, and each
M5 strap steps down to the M1 rails on stacked vias, so M2 to M4 lose twice
as many via pads as before. Run 10's global route used 22.3% of M5 and about
51% of M2 and M3. The cost to routing is not yet measured: the next run from
the grid stage judges it at global route.
