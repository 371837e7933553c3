RC correlation on run 11: global-route estimate against extraction
==================================================================

Run 11 read -99.0 ps of worst setup slack at SS after the repair on the
global routes, whose parasitics are estimated from the global-route wires
with the layer values of flow/rc.tcl, and -181.8 ps on the extracted route.
Placement and global-route repair aim at the estimate, so every picosecond
that the estimate is kind is left to the ECO. The estimate was compared with
the extraction on run 11's own databases, path by path and net by net, and
the layer values were fitted again to the extraction.

Method
------

``make rc-correlation`` (scripts/rc_correlation.tcl and
scripts/rc_correlation.py) opens one OpenROAD session for each parasitic
source, at SS only, with the flow's SDC read after ``set ::clock_tree_built
1`` and clocks propagated, as the stage scripts do:

* extracted: run 11's final.odb with final.spef, which the finish stage
  writes with ``extract_parasitics`` on the kit's rcx_patterns.rules at its
  single process corner and reads at both corners;
* estimated: run 11's grt.odb, whose global routes are kept in the database,
  with ``estimate_parasitics -global_routing``.

Both databases hold 93,523 cells (14 macros included, fill, decap and taps
aside) and 94,547 nets, and the estimated session reads the flow's own
figures again (-99.0 ps, TNS -77,072 ps, as grt_timing.txt). The extracted
session reports the worst 300 setup endpoints (all in clock group ``clk``,
-181.8 to -104.7 ps), and for each one lists every stage of the launch clock,
the data path and the capture clock. Both sessions then read each stage's
edge delay for the transition of the report, and scripts/rc_correlation.py adds them up
with the SDC's 5% derates and the clock reconvergence credit. Rebuilt this
way, the extracted slacks are within 4.7 ps of the report (mean 1.8 ps),
because a non-unate arc (XNOR2 on the ``u_cq.db_data_port[30]_reg`` paths)
gives the worst of its arcs. Each net's routed length and vias by layer come
from route.odb's wires, and its global-route length from grt.odb's guides,
taken as a guide's length less one gcell (0.57 um). On three nets the routed
lengths by layer agree with ``report_wire_length -detailed_route`` within
0.3%.

Where the estimate is kind
--------------------------

On the same 300 paths the estimate is kinder by 59.3 ps on average (15.6 to
108.4 ps). It does not rank the paths inside that band: estimated slack
against extracted has a slope of 0.05 and a correlation of 0.05. The mean
difference splits as follows (estimated minus extracted, ps, a positive
figure adds slack in the estimate):

.. list-table::
   :header-rows: 1

   * - part of the slack
     - extracted
     - estimated
     - effect on the estimated slack
   * - launch clock latency
     - 478.6
     - 511.1
     - -32.6
   * - capture clock latency
     - 372.4
     - 392.6
     - +20.1
   * - reconvergence credit, setup time
     - 8.1, 24.9
     - 8.4, 24.5
     - +0.7
   * - data path cells
     - 1,004.6
     - 971.6
     - +33.0
   * - data path wires
     - 162.7
     - 124.7
     - +38.0
   * - slack
     - -121.6
     - -62.2
     - +59.3

The kindness lies in the data path. Counted once each, its 1,040 wire stages
read 0.792 of their extracted delay (4,373 against 5,520 ps), and its 755
cell stages 0.983. The clock tree goes the other way: its wires read 1.175 of
their extracted delay, most on M2 (1.257), and the longer launch latency
costs the estimate 12.5 ps net of the capture side. Clock nets carry 21% more
wire capacitance in the estimate than extracted. How much of that is the
spaced trunk rule, which the estimate does not see, was not separated.

The miss in the data wires follows length and fanout, not detours:

* by main routed layer, M3 0.789 (659 stages, 755 ps of the 1,147 ps missed),
  M4 0.795, M5 0.775, M6 0.754, and M2 0.902;
* by routed length, 0.758 for 50 to 100 um and 0.788 above 100 um, while
  nets under 5 um read 1.235 (31 ps in all);
* by fanout, nets of 9 to 16 loads (the fanout buffers' nets) hold 981 ps of
  the 1,147 ps, at 0.787;
* nets whose routed length is within 10% of their global route carry 4,525
  ps of the 5,520 ps at 0.787. The detailed route is 3.3% longer than the
  global route over all signal nets (4.1% on the path nets), which is too
  little to explain the miss;
* the crowded middle of the south arm, nets centred in (55 to 77, 55 to 77)
  um, reads 0.712 against 0.800 elsewhere, but holds only 47 stages and
  138 ps of the miss.

The detailed route lifts wire from M2 to M4 (routed against global-route
length: M2 0.885, M4 1.230 over all signal nets), which lowers resistance and
so does not make the estimate kind. It uses 1.93 times the vias of the global
route (2.5 times on M2 to M3). Fitted per routed micron, the extracted wire
capacitance is 0.117 fF/um on M2 against the platform's 0.185, 0.151 on M3
(0.154), 0.202 on M4 (0.189) and 0.182 on M7 (0.147), with 0.018 fF per via.
Extracted resistance is below the platform's on every layer (M3 0.032
against 0.036 kohm/um), and a via gives 17.1 ohm, as set. Summed over each
signal net, the estimate's wire capacitance is 4% above the extraction and
its resistance 11% above, yet on the path nets its capacitance is 5% below,
and the resistance from driver to load is 10% below (479 against 531 kohm
over the 1,040 data wires, 12% below on nets of 50 um and more). Such a net
is ``net28524``, from ``fanout28524`` to 15 loads: 127 um routed against
121 um global, 24.9 against 21.2 fF, 6.0 against 5.4 kohm, with 88 M2 to M3
vias against 22 in the guides.

Corrected layer values
----------------------

The layer values of M2 to M7 were fitted by least squares to the extraction:
each net's extracted wire capacitance and resistance against its
global-route length by layer, over the 52,047 nets with more than 1 um of
routed wire. The estimate's own fit on the same lengths includes its pin
stubs, so each platform value was scaled by the ratio of the two fits:

.. list-table::
   :header-rows: 1

   * - layer
     - resistance (kohm/um), flow/rc.tcl
     - fitted
     - capacitance (fF/um), flow/rc.tcl
     - fitted
   * - M2
     - 0.046231
     - 0.047856
     - 0.18454
     - 0.15771
   * - M3
     - 0.036325
     - 0.039847
     - 0.15396
     - 0.16855
   * - M4
     - 0.020308
     - 0.023352
     - 0.18943
     - 0.21325
   * - M5
     - 0.019301
     - 0.019466
     - 0.17159
     - 0.17511
   * - M6
     - 0.011862
     - 0.012449
     - 0.17615
     - 0.18551
   * - M7
     - 0.012531
     - 0.013339
     - 0.14703
     - 0.17972

Vias, M1, M8, M9 and the set_wire_rc lines stay as they are. The fitted
values were given to the estimated session after flow/rc.tcl and run 11's
grt.odb was estimated and compared again:

.. list-table::
   :header-rows: 1

   * - figure (SS setup, run 11)
     - extracted
     - estimate, flow/rc.tcl
     - estimate, fitted layers
   * - worst slack, whole design
     - -181.8 ps
     - -99.0 ps
     - -143.8 ps
   * - total negative slack
     - -139.3 ns
     - -77.1 ns
     - -103.0 ns
   * - worst of the 300 paths (rebuilt)
     - -180.2 ps
     - -94.5 ps
     - -118.1 ps
   * - estimated minus extracted slack, mean (least, most)
     - ``-``
     - 59.3 ps (15.6, 108.4)
     - 46.8 ps (2.4, 96.5)
   * - estimated against extracted slack: slope, offset, correlation
     - ``-``
     - 0.053, -55.8 ps, 0.046
     - 0.231, -46.7 ps, 0.224
   * - data wires, estimated over extracted delay
     - ``-``
     - 0.792
     - 0.850
   * - data cells, estimated over extracted delay
     - ``-``
     - 0.983
     - 0.987
   * - driver to load resistance of the data wires
     - 531 kohm
     - 479 kohm (0.902)
     - 506 kohm (0.954)
   * - clock wires, estimated over extracted delay
     - ``-``
     - 1.175
     - 1.217
   * - wire capacitance, all signal nets
     - 147,292 fF
     - 153,253 fF (1.040)
     - 154,298 fF (1.048)

The fitted layers take 45 ps of the 83 ps between the flow's estimate and the
extraction on the whole design, and 12.5 ps of the 59.3 ps on the same
paths. The rest sits in the long fanout-buffer nets on M3 to M6, whose
routed trees reach each load through more resistance and more vias than the
guides (driver to load still 0.935 of extracted above 50 um), and in the
cell delays that their higher capacitance brings. Per-layer values cannot
single out those nets. Raising the layer values further would also make the
clock, already 1.2 times its extracted wire delay, slower still, and with
``-global_routing`` the clock nets take the same layer values as the signals.

Commands
--------

The net table and the extracted session were first run by hand with the
environment that the make rule sets, and both estimates then through the
rule, which skips the first two steps while their outputs are in place. The
estimate on flow/rc.tcl gave the same figures by hand and through the
rule::

   openroad -python -no_init scripts/rc_correlation.py wires --route /var/cache/rce-build-11/pnr/route.odb \
       --grt /var/cache/rce-build-11/pnr/grt.odb --out build/rc_correlation/nets.csv
   SDC=constraints/rce_flow.sdc RC_SOURCE=extracted RC_PATHS=300 RC_DB=.../final.odb RC_SPEF=.../final.spef \
       RC_OUT=build/rc_correlation/extracted RC_STAGES=build/rc_correlation/stages.tcl openroad -no_init -exit scripts/rc_correlation.tcl
   make rc-correlation RC_RUN=/var/cache/rce-build-11/pnr
   make rc-correlation RC_RUN=/var/cache/rce-build-11/pnr RC_SETTING=<rc.tcl with the fitted layers> RC_LABEL=proposed

A session took 4 to 6 minutes and up to 3.1 GB on four threads, the
extracted one most, reading final.spef. The net table took 41 s.

Not checked
-----------

The layer values were fitted and checked on the same run, so the figures
after the change show how far per-layer values can follow this extraction,
not how a new placement and repair would end. The flow was not rerun with
them. Only SS setup in the flow's SDC was compared: hold, FF and the
sign-off modes were not. Path slacks are rebuilt from edge delays, within
4.7 ps of the timer's report. Global-route lengths are read from the guides,
not from the router's own segments, and the estimate's pin stubs are not
counted in them. The crowded region is judged by each net's bounding-box
centre. The comparison stops when the two databases differ in cells or nets
or when the two sessions timed other stages. It was seen to stop on a
summary with one cell less and on a stage list with one pin renamed, both
edited by hand, but no case in tests/cases and no make target show it yet. The comment in flow/rc.tcl that the clock tree is routed on M5
does not hold for run 11, whose clock wire is 85% on M2 and M3; set_wire_rc
-clock was not studied, because the global-route estimate uses the layer
values.
