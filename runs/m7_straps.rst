M7 supply straps on the track grid
==================================

Release 1.0 handed over a LEF with two faults at the supply pins. Every M7
VDD and VSS strap sat 0.048 um east of an M7 track, and the M7 obstruction
covered the straps, so the SoC could not land a via on a supply pin without
landing it inside an obstruction.

Cause and fix
-------------

The power grid hook chose the track nearest to each quarter point of an open
stretch and then gave the grid generator an offset of that centre less half
the strap width, taking the offset for the strap's west edge. The generator
places the centre line of a strap at the offset from the core edge, so every
VDD strap came out 0.144 um (2.25 tracks) west of its track, which is
0.048 um east of the track below. The VSS straps are placed from the VDD
centre with a spacing, and carried the same shift. Column 0 shows it, with
tracks at x = 0.016 + n x 0.064 um:

.. list-table::
   :header-rows: 1

   * - strap
     - chosen track
     - offset given
     - centre placed
   * - VDD, column 0
     - 160, x 10.256 um
     - 8.060 um (10.256 - 0.144 - 2.052)
     - 10.112 um
   * - VSS, column 0
     - 224, x 14.352 um
     - VDD centre + 4.096 um
     - 14.208 um

The hook now snaps the VDD and the VSS centre each to its own track and
gives the centre itself as the offset. The layout was rebuilt from the
floorplan on 4 threads (``make flow-finish flow-eco flow-lef``), with the
synthesized netlist of the release.

The floorplan check has a new item, ``m7_straps``. Each strap must have its
centre on an M7 track and block exactly as many tracks as a strap of its
width centred on a track does, none of them reserved. A track is blocked when
a minimum-width wire on it would come closer to the strap than the M7 spacing
for the strap's width (0.072 um at 0.288 um). On the release placement, in a
scratch copy of its DEF files, the item failed:

.. code-block:: text

   INFO m7_strap VDD x 10.112 um, tracks 155 to 161 blocked (7), 5 under the metal, 0.048 um east of a track
   INFO m7_strap VSS x 14.208 um, tracks 219 to 225 blocked (7), 5 under the metal, 0.048 um east of a track
   FAIL m7_straps              0 of 34 straps of 0.288 um centred on M7 tracks, blocking 7 tracks each within the 0.072 um spacing, 238 in all, 0 reserved: VDD at 206.720 um is 0.048 um east of a track, ...
   FAIL: 1 of the floorplan and scan checks missed

Note that a shift of 0.048 um leaves the count at 7, so the item catches it
by the centre and not by the count. A shift of half a track would block 8.
On the rebuilt placement (``make check-floorplan``) every item passed,
``m7_columns`` and ``m7_share`` with the same figures as before:

.. code-block:: text

   PASS m7_columns             18 columns of 64 tracks every 192 over the full height, the first at 4.08 um
   PASS m7_share               1152 of 3456 M7 tracks reserved (33.33%), a third needed
   PASS m7_columns_empty       0 block shapes on M7 inside the reserved columns
   INFO m7_strap VDD x 10.256 um, tracks 157 to 163 blocked (7), 5 under the metal, 0.000 um east of a track
   INFO m7_strap VSS x 14.352 um, tracks 221 to 227 blocked (7), 5 under the metal, 0.000 um east of a track
   PASS m7_straps              34 of 34 straps of 0.288 um centred on M7 tracks, blocking 7 tracks each within the 0.072 um spacing, 238 in all, 0 reserved
   PASS: 0 of the floorplan and scan checks missed

Hand-off LEF
------------

``scripts/handoff_lef.tcl`` now cuts each supply pin shape out of the M7
obstruction with a gap of the M7 spacing for the pin's width (0.072 um). The
obstruction stays everywhere else outside the reserved columns, also below
and above the ends of each strap, where the block routes M7. The block's own
M7 wires keep at least this spacing from the straps, so the gap opens no
place that holds block metal, and no SoC wire fits into it. A top-level
router then sees each pin with the clearance that it checks its via landings
and patches against, rather than an obstruction that touches the pin. Each
open stretch became three rectangles over the full height and a strip below
and above each strap, which with the two edge margins gives 121 rectangles.

The script reads the written LEF back and fails where a supply pin shape is
covered by an obstruction on its layer, has one inside its gap, a column is
obstructed, or the M7 obstruction is not exactly the die less the columns and
the gaps. The file takes the name ``qrx.lef`` only after the check passes.
On the rebuilt layout (``make flow-lef``):

.. code-block:: text

   18 of 18 M7 columns open
   34 supply pin shapes, 0 covered by an obstruction on their layer, 0 with an obstruction inside the spacing gap
   M7 obstruction 18128.142 um2 in 121 rectangles, 18128.142 um2 outside the columns and pin gaps, 0 overlaps
   PASS: hand-off LEF check, written to .../build/flow/handoff/qrx.lef

A scratch copy of the script without the cut failed, exit code 1, and left
no ``qrx.lef``:

.. code-block:: text

   34 supply pin shapes, 34 covered by an obstruction on their layer, 0 with an obstruction inside the spacing gap
   M7 obstruction 20065.812 um2 in 19 rectangles, 18128.142 um2 outside the columns and pin gaps, 0 overlaps
   hand-off LEF check failed: 34 supply pin shapes covered by an obstruction, the first: VDD on M7 at 206.576 2.151, the M7 obstruction does not cover exactly the die outside the columns and pin gaps

A second copy that cut only half the gap failed with 34 pins that have an
obstruction inside their gap.

Sign-off
--------

The IR feed points in the sign-off configuration moved 0.144 um east onto the
new strap centres, at the same heights.
``signoff run signoff/qrx.toml --only grid,ir,routing,drc,lvs,macros -j 4``
passed every item:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 38 s
   PASS  macros       11 of 11 items passed, 49 s
   PASS  lvs          7 of 7 items passed, 144 s
   PASS  routing      5 of 5 items passed, 342 s
   PASS  ir           2 of 2 items passed, 753 s
   PASS  drc          3 of 3 items passed, 909 s
           note: 22512 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL qrx (not signed off): 6 passed; not run: ...

``signoff run signoff/qrx.toml --only parasitics,slack -j 4`` then passed
42 of 42 slack items, with setup slack +0.040 ns (func, SS) and hold slack
+0.006 ns (func and shift, FF).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - VDD and VSS strap centres, column 0 (um)
     - 10.112, 14.208
     - 10.256, 14.352
   * - strap centre from the track below (um)
     - 0.048
     - 0
   * - tracks blocked by each strap, all straps
     - 7, 238
     - 7, 238
   * - supply pin shapes under the M7 obstruction of the LEF
     - 34 of 34
     - 0 of 34
   * - M7 obstruction of the LEF
     - 19 rectangles, 20,065.812 um²
     - 121 rectangles, 18,128.142 um²
   * - IR drop, VDD (estimate)
     - 2.1734% (15.2 mV)
     - 2.1880% (15.3 mV)
   * - IR drop, VSS (estimate)
     - 2.0471% (14.3 mV)
     - 2.0447% (14.3 mV)
   * - routed signal nets
     - 64,441
     - 65,495
   * - wire length, all and M7 (um)
     - 345,029, 7,337
     - 346,793, 7,895
   * - DRC violations, stock markers
     - 0, 22,446
     - 0, 22,512
   * - setup slack SS, hold slack FF (ns)
     - +0.045, +0.004
     - +0.040, +0.006

The worst drop of each rail stays at the kernel memories of tones 2 and 3.

Not run or not checked
----------------------

The whole sign-off, ``make checks`` and ``make handoff`` were not run on this
layout, so the clock, port budget, power, crossing and view figures of the
integration notes are those of release 1.0. The rebuilt layout is not the
release layout with only the straps moved. It was placed and routed again on
4 threads, where the release ran on 8, and it has 1,054 more signal nets.
``runs/signoff.csv`` still holds the figures of release 1.0, so the
``record`` check of a whole sign-off would fail on this layout until it is
rewritten. No top-level router has read the new LEF.

Signal pins
-----------

The release 1.1 LEF still covered every signal pin. Its M4 and M5
obstructions were the abstract's whole-die rectangles, which hold the 135 M4
pins of the west and east edges and the 122 M5 pins of the north and south
edges. The check looked at supply pins alone, so it passed.

``scripts/handoff_lef.tcl`` now treats every pin layer alike. Each pin shape,
signal or supply, is bloated by the gap of its layer and clipped to the die.
The layer's obstruction (the die, or on M7 the stretches between the
columns) less these holes is cut into bands, once horizontally and once
vertically, and the cut with fewer rectangles is written.

A router spaces its wires from an obstruction as from metal of the
obstruction's own width. The spacing table of M4 and M5 asks 0.024 um next
to a wire up to 0.024 um wide and 0.072 um next to one of 0.025 um or more.
The narrowest obstruction piece next to a pin is 0.156 um wide, so the gap
is 0.072 um. A gap of 0.024 um, the spacing of two minimum-width wires, would
leave a top-level wire on the pin closer to the obstruction than the table
allows. On M7 the same rule gives the 0.072 um used for the straps. In the
GDS of the release 1.1 layout, read in KLayout, the nearest M4 or M5 metal of
another net lies exactly 0.072 um from the pin at 11 of the 257 signal pins
and farther at all others. The gaps therefore open no place that holds block
metal of another net. Inside the gap only the pin's own wire runs on
inwards.

The check now reads every pin shape of the written LEF, on every layer. It
fails where a pin shape is covered by an obstruction of its layer or has one
inside its gap, where the obstruction of a pin layer is not exactly the die
less the gaps (and on M7 the columns), where two obstruction rectangles
overlap, or where an M7 column is obstructed. It ran on a copy of the
release 1.1 build (``make flow-lef FLOW_CORES=2``, with the ECO's GDS passed
to make with ``-o``, because the fresh checkout is newer than the copied
results):

.. code-block:: text

   18 of 18 M7 columns open
   M4: 135 signal and 0 supply pin shapes, 0 covered by an obstruction, 0 with an obstruction inside the 0.072 um gap
   M4: obstruction 30095.181 um2 in 138 rectangles, 30095.181 um2 outside the pin gaps, 0 overlaps
   M5: 122 signal and 0 supply pin shapes, 0 covered by an obstruction, 0 with an obstruction inside the 0.072 um gap
   M5: obstruction 30095.521 um2 in 125 rectangles, 30095.521 um2 outside the pin gaps, 0 overlaps
   M7: 0 signal and 34 supply pin shapes, 0 covered by an obstruction, 0 with an obstruction inside the 0.072 um gap
   M7: obstruction 18128.142 um2 in 87 rectangles, 18128.142 um2 outside the pin gaps and columns, 0 overlaps
   257 signal and 34 supply pin shapes, 0 covered by an obstruction on their layer, 0 with an obstruction inside the spacing gap
   PASS: hand-off LEF check, written to .../build/flow/handoff/qrx.lef

Three scratch copies of the script failed with exit code 1 and left no
``qrx.lef``. The first checked the release 1.1 LEF itself, the second cut
only around the supply pins, as before, and the third took the gap from the
pin's own width (0.024 um on M4 and M5). The first two printed the same M4,
M5 and failure lines, shown here with the M7 line of the release 1.1 LEF.
The copy without the cut gave 87 M7 rectangles of the same area instead.

.. code-block:: text

   M4: 135 signal and 0 supply pin shapes, 135 covered by an obstruction, 0 with an obstruction inside the 0.072 um gap
   M4: obstruction 30098.719 um2 in 1 rectangles, 30095.181 um2 outside the pin gaps, 0 overlaps
   M5: 122 signal and 0 supply pin shapes, 122 covered by an obstruction, 0 with an obstruction inside the 0.072 um gap
   M5: obstruction 30098.719 um2 in 1 rectangles, 30095.521 um2 outside the pin gaps, 0 overlaps
   M7: obstruction 18128.142 um2 in 121 rectangles, 18128.142 um2 outside the pin gaps and columns, 0 overlaps
   hand-off LEF check failed: the M4 obstruction does not cover exactly the die outside its pin gaps, the M5 obstruction does not cover exactly the die outside its pin gaps, 257 pin shapes covered by an obstruction, the first: ahb_haddr[0] on M5 at 10.320 135.996

.. code-block:: text

   M4: 135 signal and 0 supply pin shapes, 0 covered by an obstruction, 135 with an obstruction inside the 0.072 um gap
   M4: obstruction 30097.669 um2 in 138 rectangles, 30095.181 um2 outside the pin gaps, 0 overlaps
   M5: 122 signal and 0 supply pin shapes, 0 covered by an obstruction, 122 with an obstruction inside the 0.072 um gap
   hand-off LEF check failed: the M4 obstruction does not cover exactly the die outside its pin gaps, the M5 obstruction does not cover exactly the die outside its pin gaps, 257 pin shapes with an obstruction inside their gap, the first: ahb_haddr[0] on M5 at 10.320 135.996

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 LEF
     - this run
   * - M4 signal pins covered by an obstruction
     - 135 of 135
     - 0 of 135
   * - M5 signal pins covered by an obstruction
     - 122 of 122
     - 0 of 122
   * - M7 supply pin shapes covered by an obstruction
     - 0 of 34
     - 0 of 34
   * - M4 obstruction
     - 1 rectangle, 30,098.719 um²
     - 138 rectangles, 30,095.181 um²
   * - M5 obstruction
     - 1 rectangle, 30,098.719 um²
     - 125 rectangles, 30,095.521 um²
   * - M7 obstruction
     - 121 rectangles, 18,128.142 um²
     - 87 rectangles, 18,128.142 um²

The pins and the other layers of the LEF are unchanged, and OpenROAD reads
it without a warning. The M7 obstruction covers the same area in fewer
rectangles, because the horizontal cut joins the strips below and above the
two straps of a stretch. ``make handoff`` then passed on the same layout
with the new LEF, in about 11 minutes on two cores, and the view comparison
gave the same margins as the release run (1.61 ps to 21.08 ps).

A scratch top level, not kept in the repository, placed the block 20 um
inside a larger die and routed a net from a top-level pin to each of the
257 signal pins with OpenROAD's router on M2 to M9. Both the release 1.1 LEF
and the new one routed with no violation, so that router accepts a pin inside
an obstruction and cannot tell the two apart. The cut matters to a router or
a DRC deck that spaces wires from an obstruction as from metal of its width.
No other router has read either LEF, and no sign-off check was run, since
the layout did not change.
