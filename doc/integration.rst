Response and completion engine integration notes
================================================

The engine ``rce`` is a flat ASAP7 block in an L-shaped outline, 205.2 um by
205.2 um with a 102.6 um square notch at its north-east corner, built at
``NUM_QP`` = 48. It runs its core on ``clk`` at 830.08 MHz and its register
ring node on ``ring_clk`` at 125 MHz, and in test mode on four staggered test
clocks. Its functions, ports and registers are given in the Response and
completion engine interface, and its plan in the Response and completion
engine specification. These notes give what the NIC top level must match when
it places and times the block. The block is not signed off, and figures that
are not final are named with the run that gave them.

Outline, notch and keep-outs
----------------------------

Coordinates are in um from the lower-left corner of the bounding box, with the
block placed unrotated (R0).

=========================== ===================================================
Item                        Extent
=========================== ===================================================
outline                     the L with corners (0, 0), (205.2, 0), (205.2,
                            102.6), (102.6, 102.6), (102.6, 205.2), (0, 205.2),
                            31,580 um2 (42,107 um2 bounding box)
notch                       x 102.6 to 205.2, y 102.6 to 205.2, for the receive
                            packet buffer. The block has no cells, grid or wires
                            there
core                        the L shrunk by 2.16 um on every edge. No cell lies
                            in the 2.16 um margin
routing                     signals and clocks on M1 to M7, the power mesh on M8
                            and M9 over the whole L
macro halos                 2.16 um left and right and 1.08 um above and below
                            each of the 14 register file macros, inside the core
=========================== ===================================================

The block uses M1 to M7 over the whole L for signals and M8 and M9 for its
power mesh, so the top level routes nothing across it. The response and
allocate pins face the notch from its two inner edges, so the receive packet
buffer must leave M4 and M5 access to them (see Pins). The abstract leaves the
notch free on every layer (see Hand-off views).

Pins
----

Every signal pin is 0.024 um wide and 0.24 um deep, inside the outline and on
a routing track. Pins on horizontal edges are on M5 and pins on vertical edges
on M4. Neighbouring pins are 0.192 um apart, and the clock and reset pins
0.96 um. Positions are pin centres, set by ``flow/floorplan.tcl``.

=============================================== ===== ===================== ===== ===================== ===========================================
Pins                                            Count Edge                  Layer Centres (um)          Order
=============================================== ===== ===================== ===== ===================== ===========================================
``rsp_valid``, ``rsp_ready``, ``rsp_data``      194   notch south side,     M5    x 104.604 to 141.660  east from the inner corner: valid, ready,
                                                      y = 102.6                                         data 111:96, 95:80, 160:128, 127:112, 79:0,
                                                                                                        191:161
``alc_valid``, ``alc_ready``, ``alc_data``      130   notch west side,      M4    y 104.604 to 129.372  north from the inner corner: valid, ready,
                                                      x = 102.6                                         data 15:0, 39:32, 65:56, 98:66, 31:16,
                                                                                                        55:40, 127:99
``cpl_credit``, ``cpl_valid``, ``cpl_data``     162   south, y = 0          M5    x 35.772 to 66.684    west to east: credit, valid, data 159:0
``db_valid``, ``db_data``                       33    south, y = 0          M5    x 68.844 to 74.988    valid, data 31:0
``test_mode``, ``scan_en``, ``scan_in``,        34    west, x = 0           M4    y 12.012 to 18.348    north: test_mode, scan_en, then scan_in[i]
``scan_out``                                                                                            and scan_out[i] for i from 0 to 15
``rst_n``, ``ring_rst_n``, ``test_clk0`` to     8     west, x = 0           M4    y 78.588 to 85.308    north, in the order listed
``test_clk3``, ``ring_clk``, ``clk``
``sr_valid``, ``sr_ready``, ``sr_data``,        68    west, x = 0           M4    y 94.620 to 107.484   north, in the order listed, data 31:0
``key_valid``, ``key_ready``, ``key_data``
``rng_in_valid``, ``rng_in_data``,              136   west, x = 0           M4    y 118.620 to 144.540  north, in the order listed, data 63:0,
``rng_node_id``, ``rng_out_valid``,                                                                     node 5:0
``rng_out_data``
``VDD``, ``VSS``                                      top                   M8,   every mesh strap      see Bumps and power grid
                                                                            M9
=============================================== ===== ===================== ===== ===================== ===========================================

``rng_node_id`` is a strap. It must be tied at the top level and never change
while ``ring_clk`` runs. The NIC's two engines differ only in this value.

Bumps and power grid
--------------------

The grid and its IR analysis assume one bump lattice per rail over the whole
outline, on a 50 um pitch, counted from the block's origin. Each bump feeds
every M9 strap of its rail under a 20 um pad, one feed point for each 5.4 um
along the strap. ``signoff/rce_bumps.toml`` lists the feed points, written
from the grid of ``flow/pdn.tcl``.

======== ============================== ===================================== ==============
Rail     Bump centres (um)              Over the L                            Feed points
======== ============================== ===================================== ==============
``VDD``  (25 + 50i, 25 + 50j)           12 bumps. The 4 lattice points in     184
                                        the notch feed nothing
``VSS``  (50i, 50j)                     21 bumps, those on the outline's      200
                                        edges with pads that overhang it
======== ============================== ===================================== ==============

======== =========== =========== =================================================
Layer    Width (um)  Pitch (um)  Use
======== =========== =========== =================================================
M9       1.6         5.4         vertical straps, fed by the bumps, VDD and VSS
                                 2.7 um apart
M8       1.6         5.4         horizontal straps
M5       0.12        2.7         straps down to the M1 cell rails (5.4 um on runs
                                 10 and 11), and at 2.16 um over each macro for
                                 its M4 supply pins
M1       0.018       row pitch   cell rails
======== =========== =========== =================================================

The top level must place the block unrotated with its origin on the chip's
VSS bump lattice, so that every bump of the table lands on the straps it
feeds. Any other placement or orientation, a different pad size, or any
resistance between the bump and the block's M9 straps (package or
redistribution layer) changes the feed points, and the IR analysis must then
be repeated. The block takes the whole static drop limit of 3% per rail at
1.25 times each workload's power itself, with no share left for another level
(see the specification, section Power grid).

Clocks
------

============== ========= ======================================================
Clock pin      Period    Use
============== ========= ======================================================
``clk``        1.2047 ns core clock, 830.08 MHz, in ``func``
``ring_clk``   8.0 ns    ring node, 125 MHz, asynchronous to ``clk``, in
                         ``func``
``test_clk0``  10.0 ns   shift group 0, rising at 0 ns, falling at 5 ns
``test_clk1``  10.0 ns   shift group 1, rising at 2.5 ns, falling at 7.5 ns
``test_clk2``  10.0 ns   shift group 2, rising at 5.0 ns, falling at 10 ns
``test_clk3``  10.0 ns   shift group 3 and the ring node, rising at 7.5 ns,
                         falling at 12.5 ns
============== ========= ======================================================

The four test clocks come from the chip's test clock controller at 100 MHz,
staggered by 2.5 ns, with the same waveforms in ``shift`` and ``capture``. The
controller stops all four while ``scan_en`` changes between the last shift
cycle and the capture cycle. In a capture cycle the groups capture in the
order 0, 1, 2, 3, so each group captures after the groups before it have
captured, and pattern generation must model that order. The ring node is
clocked by ``test_clk3`` in test mode and captures with group 3. Scan chain c
of group g runs from ``scan_in[4g + c]`` to ``scan_out[4g + c]`` on
``test_clk<g>``. Run 11's chains hold 526 to 1,141 flops (run record Run 11,
section Synthesis and placement).

``clk`` and ``ring_clk`` exchange data only through synchronized handshakes.
The constraints bound each crossing path at 1.2047 ns without clock latency
and exclude it from hold. The top level keeps these exceptions and needs no
phase relation between the two clocks.

The tree latencies on run 10's final database, extracted, at SS in ``func``,
are 437.1 ps (group 0), 409.2 ps (group 1), 464.5 ps (group 2), 409.7 ps
(group 3) and 201.7 ps (ring), as means over each tree's registers (run record
Run 10, section Sign-off). The timing models carry the latencies of the final
database that they are written from.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized in its own domain by two flops.

=============== ================================= =============================================
Reset           Minimum low time                  Rule for the top level
=============== ================================= =============================================
``rst_n``       40 ``clk`` cycles (48.2 ns)       shared by the link partners on ``clk``. Core
                                                  clock inputs are low from the first low edge
                                                  F0 up to E0 + 3, where E0 is the first edge
                                                  with ``rst_n`` high, and may rise from E0 + 4
``ring_rst_n``  4 ``ring_clk`` cycles (32 ns)     the master's first frame is sampled at ring
                                                  edge G0 + 4 or later, where G0 is the first
                                                  ring edge with ``ring_rst_n`` high
=============== ================================= =============================================

Each reset may be applied alone, in any order and overlap with the other. In
``shift`` both pins are held high. In ``capture`` they act directly on the
flops, without the synchronizers, with a 1.0 ns budget against
``test_clk0`` (``rst_n``) and ``test_clk3`` (``ring_rst_n``). The effects of
each reset, and what it does to each register, are given in the interface,
sections Resets and Register map.

Port budgets
------------

The budgets below are external delays that the top level must meet, from
``constraints/rce_common.sdc``, ``rce_func.sdc`` and ``rce_test.sdc``. Every
minimum is 0 ps. A budget counts from the mean clock arrival at the block's
registers of the group named, so the block's own clock latency is not part of
it. In ``shift`` and ``capture`` the same budgets apply against the group's
test clock. For the asynchronous and static pins the figure is a path bound
without clock latency. Every input is driven through ``BUFx4_ASAP7_75t_R`` and
every output loads 4 fF in the block's own analysis. The written constraints
of the hand-off views leave the drivers to the top level.

================================================ ====== ====================== ============== ==================
Ports                                            Dir    Reference (``func``)   Maximum        Test modes
================================================ ====== ====================== ============== ==================
``rsp_valid``, ``rsp_data``                      in     ``clk``, group 0       480 ps         ``test_clk0``
``rsp_ready``                                    out    ``clk``, group 0       480 ps         ``test_clk0``
``alc_valid``, ``alc_data``                      in     ``clk``, group 3       480 ps         ``test_clk3``
``alc_ready``                                    out    ``clk``, group 3       480 ps         ``test_clk3``
``db_valid``, ``db_data``                        in     ``clk``, group 1       600 ps         ``test_clk1``
``sr_ready``                                     in     ``clk``, group 3       600 ps         ``test_clk3``
``sr_valid``, ``sr_data``                        out    ``clk``, group 3       600 ps         ``test_clk3``
``cpl_credit``                                   in     ``clk``, group 3       660 ps         ``test_clk3``
``cpl_valid``, ``cpl_data``                      out    ``clk``, group 3       660 ps         ``test_clk3``
``key_ready``                                    in     ``clk``, group 0       660 ps         ``test_clk0``
``key_valid``, ``key_data``                      out    ``clk``, group 0       660 ps         ``test_clk0``
``rng_in_valid``, ``rng_in_data``                in     ``ring_clk``           6.0 ns         ``test_clk3``
``rng_out_valid``, ``rng_out_data``              out    ``ring_clk``           6.0 ns         ``test_clk3``
``scan_in[4g]`` to ``scan_in[4g + 3]``           in     ``clk`` (no path)      600 ps         ``test_clk<g>``,
                                                                                              7.5 ns
``scan_out[4g]`` to ``scan_out[4g + 3]``         out    ``clk`` (no path)      600 ps         ``test_clk<g>``,
                                                                                              7.5 ns
``rst_n``                                        in     asynchronous           1.2047 ns, no  ``test_clk0``,
                                                                               hold           1.0 ns
``ring_rst_n``                                   in     asynchronous           8.0 ns, no     ``test_clk3``,
                                                                               hold           1.0 ns
``rng_node_id``                                  in     static                 8.0 ns, no     10.0 ns, no hold
                                                                               hold
``test_mode``, ``scan_en``                       in     constant in each mode  none           constant
================================================ ====== ====================== ============== ==================

``sr_ready`` and ``key_ready`` drive the advance of their output stage
directly, without a port register (see the specification, sections Output
links and Budgets).

Power
-----

Each figure is from the run record named. Every macro counts the
specification's 3 mW, through the register file view that ``make macro-lib``
writes without the kit's placeholder power. An analysis that reads the kit's
own view counts 4.6 mW more for each macro (run record Run 10, section
Sign-off of the flood workload).

============= =========== ================================================ =============== =======================================
Workload      Power       Parts (mW)                                       Static drop     Run
============= =========== ================================================ =============== =======================================
flood         73.5 mW     macros 42.0, clock 12.4, sequential 13.8,        VDD 2.96%,      run 10 flood sign-off run, commit
                          combinational 5.2                                VSS 3.16%       392fffb (``runs/route_run10.rst``)
flood         73.5 mW     as above                                         VDD 1.56%,      grid trial with M5 at 2.7 um on run
                                                                           VSS 1.41%       10's route (``runs/ir_grid_trial.rst``)
shift         63.2 mW     macros 51.3 with the kit's view, clock 2.0,      VDD 0.83%,      run 10, ``--only power,ir``, commit
                          sequential 5.1, combinational 4.8                VSS 0.86%       bab97b1 (``runs/route_run10.rst``)
============= =========== ================================================ =============== =======================================

The drop limit at the measured power is 2.4% per rail. Run 10's grid misses
it in the flood workload at row ends beside macros. The grid now builds the
M5 straps at 2.7 um, which met it in the trial, but no layout has been built
from that grid yet. The shift workload has not been run with the view that
removes the placeholder power, so its 63.2 mW includes it. Power and IR were
not run on run 11.

Hand-off views
--------------

``make views`` writes every hand-off view into ``build/views``, from the final
database ``build/pnr/final.odb``, its extracted parasitics
``build/pnr/final.spef`` and the committed scripts and constraints alone. Each
view also has a target of its own.

============= ==================== ================================= ============================================================
View          Target               Files                             Contents
============= ==================== ================================= ============================================================
timing models ``views-lib``        ``rce_SS.lib``, ``rce_TT.lib``,   ``write_timing_model`` of ``func`` at SS (0.63 V, 100 C), TT
                                   ``rce_FF.lib``                    and FF, with the extracted parasitics and propagated clocks
abstract      ``views-abstract``   ``rce.lef``                       LEF 5.8 macro ``rce`` of 205.2 um by 205.2 um, described
                                                                     below
constraints   ``views-sdc``        ``rce_func.sdc``,                 ``write_sdc`` of each mode, read from
                                   ``rce_shift.sdc``,                ``constraints/rce_MODE.sdc`` at SS
                                   ``rce_capture.sdc``
layout        ``views-gds``        ``rce_macros_blackbox.gds``       copy of ``build/pnr/final.gds``, with the register files as
                                                                     black boxes
netlist       ``views-netlist``    ``rce.v``                         copy of ``build/pnr/final.v``, scan chains stitched
parasitics    ``views-spef``       ``rce.spef``                      copy of ``build/pnr/final.spef``, for every corner
============= ==================== ================================= ============================================================

Each timing model and each mode's constraints are written in an OpenROAD
session of its own with one corner loaded, because with several corners
loaded the fast model takes the slow corner's clock-to-output delays. The
constraints are read without ``set_driving_cell``, since
``write_timing_model`` counts a port's driver into every arc from it and a top
level would then read hold from the block about one driver better than flat
timing does. The drivers are the top level's to give. The written constraints
keep the port budgets against the mean clock arrival. Each group's budgets
name the register clock pin nearest that mean at SS as ``-reference_pin``.
Sign-off picks that register at each corner, so at FF it can be another one.

Every model is an estimate, and says so in a comment line of its library
header. The register file has a typical view only, which every model reads at
its own corner with the constraints' 10% derate on the macro, so at SS and FF
the macro's timing is the typical view derated.

The abstract is derived from ``write_abstract_lef -bloat_occupied_layers``,
which gives one obstruction over the whole bounding box on every layer, notch
included, and the supplies on M9 alone. ``scripts/abstract_lef.py`` rewrites
it, and stops on any statement that it cannot parse.

- The 765 signal pins keep the edges, layers and shapes of the layout (see
  Pins). Each lies inside the outline, under the obstruction of its layer.
- ``VDD`` and ``VSS`` have one pin shape on each M8 and M9 strap of the mesh,
  taken from the database's special wires (37 and 38 on each layer).
- Each of M1 to M7 is obstructed over the L, by the two rectangles (0, 0) to
  (205.2, 102.6) and (0, 102.6) to (102.6, 205.2). No layer is obstructed in
  the notch, and M8 and M9 carry no obstruction besides the supply pins. The
  top level must keep its signals off M8 and M9 over the L, which the
  abstract does not enforce.
- An ``OVERLAP`` shape gives the L by the same two rectangles. The kit's
  technology LEF has its ``OVERLAP`` layer commented out, so OpenROAD reads
  the abstract with warning ODB-0176 and drops that shape. It is the last
  shape of the obstructions, because the reader also drops every obstruction
  that follows the undefined layer. A tool that places by the overlap needs a
  technology LEF that defines the layer with ``TYPE OVERLAP``.

The layout is streamed from the final DEF with every register file taken from
its LEF. The 14 instances of ``fakeregfile_128x64`` (``u_cmd_bank0`` to
``u_cmd_bank7``, ``u_key_bank0`` to ``u_key_bank3``, ``u_stage_lo`` and
``u_stage_hi``) are therefore black boxes. The one cell ``fakeregfile_128x64``
holds only its outline (layer 235/0) and its M4 pin shapes and labels
(40/251 and 40/2), with no devices or drawn metal. The kit ships no layout
for the register file, so a top level that has one merges it into that cell.
The register file's abstract is the flow's own copy of the kit's view (``make
macro-lef``), in which each signal pin is 0.048 um wide on M4 and the M4
supply strips start at x 0.1 um, so that the pins meet the kit's M4 width and
spacing rules (run record Register file pins on M4). A layout of the register
file merged at the top level must draw its pins and strips as those shapes.
Layouts floorplanned before that change, run 13's included, carry the kit's
24 nm pins. The standard cells are complete.

The netlist leaves out the fill, decap and tap cells, which have no logic.
ASAP7 has one extraction rule set, so sign-off extracts the slow, typical and
fast corners with the same rules, and the one SPEF serves every corner. No
corner-specific extraction exists for this kit.

The files were built and checked on run 11's final database (run record
Run 11), copied into the build folder. The layout of record will change, and
the views must then be written again from its final database. On run 11,
``make views`` took about 15 minutes with one session at a time.

``make views-check`` reads the views back. The abstract is read in a fresh
OpenROAD session on the kit's technology LEF and compared with the final
database: the obstruction covers exactly the L on each of M1 to M7, no
obstruction or pin lies outside the L, every pin has the database's layer and
shape, and the supply pins are the database's M8 and M9 straps. A second read, on a
copy of the technology LEF with its ``OVERLAP`` layer restored, checks that
the overlap is the L. Each timing model is read back, with its corner's name
and its estimate line, and no written constraint file may hold
``set_driving_cell``. ``make views-check-bad`` shows the check failing on an
abstract whose obstruction covers the notch, one with a pin in the notch, one
without the M8 supply pins and one without the overlap, on constraints with a
driving cell and on a model without its estimate line, and the abstract
script failing on a damaged LEF.

What was not run, and estimates
-------------------------------

- ``make views``, ``make views-check`` and ``make views-check-bad`` were run
  on run 11's final database. No top-level session has read the views: the
  abstract has not been placed or routed against, and access to its pins
  under the obstruction is untried. The written constraints were not read
  back on the netlist, and the timing models were not compared with flat
  timing of the block.
- The register file has a typical view only, and the flow reads it at every
  corner with a 10% derate. Every figure through a macro is an estimate. The
  three timing models are estimates too, because the block timing that they
  assume rests on the typical macro at every corner, and the macros' clock
  pins load the trees with their typical capacitance.
  The macros' clock pins also miss their 45 ps lead at FF by 13.3 to 67.4 ps
  on run 10 (``signoff/pending``).
- The block is not signed off. ``signoff`` gave SIGNOFF OPEN on run 10's flood
  workload, and no run has been recorded. Run 10, the layout whose figures
  the pending list keeps, misses setup by 196.3 ps at SS and hold by 24.1 ps
  at FF, port skew at the port registers by 3.5 ps (63.7 ps against 60.2 ps),
  and has 23 LVS shorts and 517 router markers (``runs/route_run10.rst``).
  Run 11 misses setup by 181.8 ps and hold by 46.0 ps, with 5 shorts and 19
  router markers, and had no ECO (``runs/route_run11.rst``). The final
  figures of the layout of record are therefore not settled.
- The kit has no LVS deck, so shorts are traced from the metal.
