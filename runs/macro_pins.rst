Register file pins on M4
========================

Sign-off DRC on run 13's flood run found 364 markers of M4.S.2 (horizontal
spacing of 40 nm) and 42 of M4.W.5 (horizontal width of 44 nm), all on the
register files' pin edges. The deck reports each violation as its two edges,
so these are 182 and 21 violations. The deck ran on 89 of the die's 441
windows of 10 um, so the counts are a sample. The layout and the markers
were read from run 13's final database and GDS and from the run's
``drc/violations.txt``.

Cause
-----

The kit's view ``fakeregfile_128x64.lef`` draws each signal pin as a 24 nm
square on M4 at x 0 to 0.024 um, and each M4 supply strip (``VDD``, ``VSS``,
96 nm tall, 0.768 um apart per rail) from x 0.048 um. The M4 obstruction
starts at x 0.1 um. The register file has no layout, so the GDS keeps the LEF
abstract, and sign-off counts the pin shapes as M4 metal.

- Every M4.S.2 violation is the 24 nm gap between a signal pin's east edge
  (x 0.024) and a supply strip's west edge (x 0.048) on the same track. 52
  of the 210 signal pins of each macro share a track with a strip. The gap is
  in the kit's view itself, whatever the router does, and the router does not
  judge it because both shapes belong to the macro.
- Every M4.W.5 violation is a pin with no wire, whose shape stays a 24 nm
  square: ``rdata_out[57]`` to ``[63]`` of ``u_cmd_bank4``, ``u_cmd_bank6`` and
  ``u_cmd_bank7``, the unused command bits. Run 13 leaves these outputs open
  on all eight command banks, and ``rdata_out[48]`` on ``u_stage_hi``, so the
  whole die has 57 such pins. The other 36 lie outside the windows that the
  deck ran on.
- No marker came from a router wire. A wire merged with a pin passes the
  width rule. The narrowest is 47 nm, where the router lands a V4 at the
  pin's west edge with no wire beyond it (on ``u_cmd_bank0`` and
  ``u_cmd_bank2``).

``make macro-pins-layout`` on run 13's GDS measures every pin of the die:

.. code-block:: text

   width under 0.044 um: 57 pins, by access: pin alone 57
   spacing under 0.04 um: 728 pins, by neighbour: supply strip 728
   access        pins  least width  least spacing
   routed        2883        0.047          0.024
   pin alone       57        0.024          0.024

Change
------

``scripts/macro_lef.py`` writes ``build/macro/fakeregfile_128x64.lef`` from the
kit's file at build time (``make macro-lef``). Each signal pin is widened
eastward to x 0 to 0.048 um on its own track, so its centre line stays on the
M4 track and a pin alone meets the width rule. Each supply strip starts at
x 0.1 um, the obstruction's west edge, so a pin stands 52 nm from any strip
and 52 nm from the obstruction. The obstruction is not changed. The strips
can be shortened because the register file has no layout of its own: the LEF
is its only drawn view, the stubs west of x 0.1 lie outside the obstruction
that stands for the macro's metal, and every grid via lands on the strips
further in. The nearest grid V4 centre on run 13 is 0.231 um from the pin
edge, and in the small case below the grid puts its 704 V4 on each macro at
the same places with either view.

``flow/common.tcl`` reads the copy through ``MACRO_LEF``, which make exports,
and ``scripts/stream_gds.py`` streams it. The copy is hashed into every
stage's stamp, so every stage reruns on it. A database keeps the view with
which it was floorplanned: reading the copy before an older database does
not change that database's macro. The sign-off configuration names the copy
under ``[[macro]] lef``.

Small case
----------

``tests/cases/macro_pins.tcl`` places two register files facing each other
across a 10.8 um channel, the west one flipped (FN) and the east one unflipped
(N), in a die of 31.86 um by 38.88 um with the flow's tracks, taps and macro
grid. Each macro gets 15 buffers that drive its 146 inputs in runs of ten and
14 NAND4 gates that load ``rdata_out[0]`` to ``[55]``, so ``[56]`` to ``[63]``
stay open. M4 blockages in front of every sixth input make the router land on
those 50 pins through a V4. The case is routed on M2 to M7 and must end with no
router marker, and is then streamed. ``make macro-pins-check`` runs it on the
flow's view and ``make macro-pins-check-bad`` on the kit's view and on the
flow's view with its strips put back at x 0.048 um. The figures below are from
both targets at fe0c413. Each case took about 30 s on two threads and 1.2 GB.

.. list-table::
   :header-rows: 1

   * - View
     - Router markers
     - Pins under 44 nm
     - Pins under 40 nm from M4
     - Pins reaching another pin
     - Least width, routed pins (um)
     - Least spacing (um)
   * - kit
     - 0
     - 16 (open outputs)
     - 104 (supply strips)
     - 0
     - 0.051
     - 0.024
   * - flow's copy
     - 0
     - 0
     - 0
     - 0
     - 0.075
     - 0.052
   * - flow's copy, strips at x 0.048
     - 0
     - 0
     - 0
     - 104
     - 0.075
     - ``-``

The third case shows why the strips move with the pins. A 48 nm pin on a
strip's track touches the strip, and its merged metal reaches the supply.

Checks beside the case
----------------------

These ran with the configuration and ``flow/common.tcl`` of 84102fd, which
are unchanged since.

- ``signoff run --only macros`` on run 13's final database with the new
  configuration fails with 212 differences from the LEF that the layout was
  made with, because run 13 was floorplanned on the kit's view. Sign-off on
  run 13's layout therefore needs the kit's view named again. Any layout
  built after this change needs the copy.
- The abstract view was written from run 13's final database through
  ``flow/common.tcl`` with the copy and passed ``scripts/views_check.py``
  (16 s, 0.75 GB). The abstract holds no register file pin, so it does not
  change.

What was not run
----------------

The full design was not rerouted here, so neither sign-off DRC nor the
router was run on a layout built with the copy, and the marker counts after
the change are not known. The small case has 58 cells and no crowding beside
the pins, and its router landed on the blocked pins from M5 at the macro's
edge only, so a via further into the pin was not tried. The
measurement is the project's own geometric reading of the GDS, not the kit's
deck. Timing was not run, and the change leaves the register file's Liberty
and model alone.
