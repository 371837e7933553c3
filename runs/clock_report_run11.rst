Clock report on run 11
======================

The clock report was extended to give, for every group root in each mode and
at SS and FF, the number of sinks, the insertion delay, the skew, the clock
slew at the sinks, the offsets between group means, the delay that each level
of the tree adds and the skew on the worst setup paths. It was then run on
run 11's databases, read only, with the scripts of commit eb72c01::

   make -j2 clock-report CLOCK_THREADS=2 CLOCK_DB=/var/cache/rce-build-11/pnr/cts.odb \
       CLOCK_DIR=/var/cache/rce-clock-report/cts
   make -j2 clock-report CLOCK_THREADS=2 CLOCK_DB=/var/cache/rce-build-11/pnr/final.odb \
       CLOCK_SPEF=/var/cache/rce-build-11/pnr/final.spef CLOCK_DIR=/var/cache/rce-clock-report/final

Each of the six sessions (three modes, two corners) reads the mode's own
constraints on the built tree. ``cts.odb`` is timed on estimated wires
(placement, clock nets on M5) and ``final.odb`` on its extracted SPEF. A
session took about 1.7 minutes on the tree database and 3 minutes on the
final one, at 2.2 GB. Both reports fail, with 11 misses each against the
targets of the specification's section Clock tree targets as they stood at
this run (the macro lead, one of the 11, has since become a reported figure
without a bound)::

   MISS clock latest of g[0-3] in * at SS: 509.7 ps (g2 func SS; max 450 ps; 4 of 12 over: ...)
   MISS clock skew of g[0-3] in * at SS: 110.3 ps (g0 shift SS; max 60 ps; 9 of 12 over: ...)
   MISS clock offset of g[0-3]-g[0-3] in func at SS: 64.7 ps (g2-g3 func SS; max 20 ps; 4 of 6 over: ...)
   MISS clock offset of g3-ring in shift,capture at FF: 107.8 ps (g3-ring shift FF; max 12 ps; ...)
   MISS clock lead of * in func at FF: -83.1 ps (u_cmd_table.u_cmd_bank3.u_macro func FF; min 45 ps; 14 of 14 over: ...)

Every sink belongs to a group in every mode, and no group is empty.

Figures
-------

Arrivals are late and rising, counted from the group clock's edge, in ps.
Registers of g0 to g3 and the ring, in ``func``:

========= ======= ============================ ============================ ===============
Group     Sinks   SS min / mean / max, skew    FF min / mean / max, skew    Slew SS / FF
========= ======= ============================ ============================ ===============
g0        3,954   383.9 / 441.4 / 494.1, 110.3 211.1 / 264.8 / 309.3, 98.2  78.9 / 66.2
g1        4,461   415.6 / 437.8 / 471.7, 56.2  235.5 / 254.2 / 285.1, 49.6  27.6 / 19.6
g2        4,563   435.7 / 484.4 / 509.7, 74.0  256.6 / 289.2 / 308.9, 52.4  45.8 / 34.0
g3        1,959   362.6 / 419.7 / 466.6, 104.1 211.5 / 254.0 / 310.1, 98.6  66.9 / 38.9
ring      150     196.9 / 201.2 / 206.7, 9.7   108.4 / 110.2 / 113.9, 5.6   26.4 / 19.2
g0 macros 24 pins 348.2 / 385.0 / 422.9, 74.6  194.6 / 229.5 / 267.0, 72.4  87.2 / 45.7
g2 macros 4 pins  361.9 / 363.3 / 364.5, 2.7   205.4 / 206.8 / 208.0, 2.6   86.1 / 43.5
========= ======= ============================ ============================ ===============

The two core reset synchronizer flops hang on the g0 mux output and arrive at
143.2 ps (SS) with 169.6 ps of slew (78.4 ps at FF). Below the muxes the
trees are the same in test mode, so skew and slew repeat there. The roots
differ, and ``shift`` and ``capture`` give the same figures:

========= ======================= ======================= ===========
Group     ``func`` mean SS / FF   test mean SS / FF       test skew SS
========= ======================= ======================= ===========
g0        441.4 / 264.8           396.8 / 237.9           110.3
g1        437.8 / 254.2           377.9 / 218.0           56.2
g2        484.4 / 289.2           340.8 / 201.9           74.0
g3        419.7 / 254.0           399.1 / 241.1           104.1
ring      201.2 / 110.2           240.5 / 133.3           9.7
========= ======================= ======================= ===========

Estimated wires on the tree database gave means within 7 ps of the extracted
ones (g0 to g3 at SS: 445.6, 438.5, 491.4 and 419.0 ps) and the same order of
groups, with the largest skew in g0 (107.4 ps).

Late groups
-----------

In ``func`` g2 is the late group, 43 to 65 ps after the others at SS (g2 less
g3 64.7 ps, g1 less g2 -46.5 ps, 35.2 ps between g2 and g3 at FF). Of the
1,000 worst setup endpoints at SS, 779 launch in g2 and capture in g1, with
the worst slack of the run (-181.8 ps) and 146.9 ps of clock skew on average
as the timer counts it, launch late against capture early (160.3 ps at most).
In test mode the order turns round. g2's balancing buffers sit on the
``clk`` side of its mux, so with the test clock it becomes the earliest group
(340.8 ps). g3 and the ring then share ``test_clk3`` but stand 158.6 ps apart
at SS and 107.8 ps at FF, because the ring's registers sit five cells below their mux and
g3's six to eight.

Where the insertion delay comes from
------------------------------------

Mean delay a sink, at SS in ``func`` on the final database, by level of the
tree (a cell's output wire counts with the cell):

============================ ===== ===== ===== ===== =====
Level                        g0    g1    g2    g3    ring
============================ ===== ===== ===== ===== =====
``clk`` port and top buffers 46.4  46.5  45.6  45.5  1.8
balancing delay buffers      29.3  88.6  100.5 61.4  24.2
root mux                     109.5 103.2 124.2 107.1 70.1
buffers below the mux        211.0 157.3 183.4 154.4 72.7
clock gates                  17.9  14.2  0.0   21.9  8.9
leaf buffer and wire         27.3  28.0  30.7  29.4  23.6
total (mean arrival)         441.4 437.8 484.4 419.7 201.2
============================ ===== ===== ===== ===== =====

The buffers below the mux are the largest share, 154 to 211 ps, with five
to nine cells between a group's mux and its registers. The root mux is the next. Each ``AO22x2_ASAP7_75t_R``
takes 72 to 95 ps from A1 to Y at SS and drives its root buffers with 153 to
194 ps of slew, and the wire to them adds another 10 to 49 ps (a separate
session on the final database with extracted parasitics, not part of the
report). The balancing buffers that the tree builder added cost up to
100.5 ps, and for g2 all six of them stand ahead of its mux. The
gate figures are means over all sinks. A gated register pays about 38 ps for
its ICG (1,864 of g0's 3,954 registers are gated, 1,678 of g1's, 1,147 of
g3's, none of g2's). The leaf buffer and its wire take 27 to 31 ps.

Run 7's tree gave 420 to 576 ps of insertion at SS in ``func`` (Route trial
on placement run 4, section Run 7). Run 11's final database gives 362.6 to
509.7 ps over the registers of g0 to g3. The earlier report had no split by
level, so the two trees are compared by their range only.

Not measured or not met
-----------------------

- Every target of the section Clock tree targets is missed except the
  ring's insertion delay and skew and the offsets between test groups. All
  14 macros lead their launching registers by -1.4 to -83.1 ps at FF (the
  45 ps then in the limits is no longer a target; hold at the macro inputs
  is judged by sign-off).
- The clock slew at the reset synchronizer (169.6 ps at SS) and at the macro
  pins (86 to 87 ps) is over the SS target. The g0 register
  ``u_key_table.ev_key_mismatch_reg`` sees 78.9 ps at SS and 66.2 ps at FF,
  so its slew comes mostly from the wire. The typical corner, where
  ``signoff`` applies its 60 ps limit, was not run.
- In ``shift`` the case analysis on ``scan_en`` is lifted, because OpenSTA
  passes no rising edge through an ICG whose SE is held high (4,729 registers
  then had no clock on the tree database). The gate's arcs are the same
  whatever its enables, so ``shift`` reads the same arrivals as ``capture``.
- The macro lead is measured in ``func`` only, as in the earlier report.
  Figures are late arrivals. Early arrivals and the skew on hold paths are
  not reported. The path table covers the 1,000 worst setup endpoints of
  each session.
- The report was not run through ``make targets-clocks``, which would run the
  same six sessions on the final database. ``make targets-bad`` was run on a
  folder of links to run 11's files and failed every case as it must,
  including the two new clock cases (a missing g3 and figures over their
  limits) and the empty report.
