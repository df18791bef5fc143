Layout of the three-tone block
==============================

``qrx3`` is the block at ``TONES`` = 3 under a top of its own (specification,
section Floorplan of the three-tone block). Its layout is built for the 1.2 GHz
grade by the same flow and hooks as ``qrx``, with the block's own settings in
``flow/qrx3.mk``. This record gives the outline against the first placement,
the runs that settled the floorplan, the clock trees and the hold cells, the
timing by unit, and what failed or went unchecked. The function of ``qrx3`` has
a record of its own (run record Function of the three-tone block), and so has
the trial change from spares (run record Trial change from spares on the
three-tone block).

Every layout below was built in the main checkout with ``make BLOCK=qrx3
flow-finish flow-lef`` on 8 threads. "Tree" counts the hold cells that repair
added after the clock tree, "in all" those of the final layout. The four-tone
final DEF stayed sha256 23416995... through every change to the shared hooks,
in three rebuilds of ``qrx`` from these commits.

Outline and first placement
---------------------------

The first synthesis of ``qrx3`` gave 42,420 cells, 7,944 of them registers,
against 54,174 and 10,476 for ``qrx`` (``FLOW-040`` of each synthesis log), a
ratio of 0.78 against the plan's 0.767. A provisional floorplan of
196.608 x 117.180 um read 53.59% of its core, so the cells and memories take
11,640 um² after the scan swap. By the four-tone block's rule, with the ratio
taken on the die, 16 periods and 423 rows give the outline below, which
``flow/qrx3.mk`` fixes.

.. code-block:: text

   outline: die 196.608 x 118.530 um, core 192.456 x 114.210 um, 423 rows, utilization 52.96%
   M7 reservation: 16 columns of 4.096 um every 12.288 um from x 4.080 um

The first placement (run A) put the tone bands in the west zone, tone 0
southmost, the AHB slave north-west, the solver of tone 0 in the centre band,
that of tone 1 in the centre band and east of it, and that of tone 2 in the
north row's free length, as the plan expected. Its worst setup slack at SS,
ideal clocks, was -10.3 ps, in the tone 2 integrator, well within 5% of the
period.

Runs
----

.. list-table:: Layouts of qrx3, in order
   :header-rows: 1
   :widths: 8 12 44 12 24

   * - run
     - commit
     - change
     - hold cells (tree / in all)
     - result
   * - A
     - 9c8b143
     - first outline and floorplan, the four-tone memory rows with tone 2's
       pair east of the AHB slave, spares on an 8 x 5 grid
     - 769 / 855
     - sign-off at 1.2 GHz failed structure, equivalence and rtl
   * - B
     - 9c24895
     - north row mirrored, ``clk_qtr`` registers that capture from
       ``clk_half`` lifted, scan tie renamed
     - 442 / 631
     - sign-off failed crossings; router M4 spacing fault; 101 cells beyond
       the spares' reach
   * - C
     - 76d743c
     - 74 nm between the south pairs, spares on a 9 x 5 grid
     - 1,308 at the tree
     - dropped at the tree stage
   * - D, E
     - not kept
     - spares on 8 x 6 and 10 x 5 grids
     - 535 and 861 at the tree
     - dropped, 134 and 63 cells beyond reach
   * - F
     - not kept
     - spares on the 8 x 5 grid with the 74 nm gap
     - 337 at the tree
     - dropped, 105 cells beyond reach
   * - G
     - 8c810a7
     - 8 x 5 grid, narrow gaps soft-blocked
     - 395 / 486
     - ``clk_half`` skew 97.7 ps at SS
   * - H
     - ef473b7
     - delay cells in front of memory clock gates more than 25 ps early
     - 383 / 480
     - candidate, every clock figure met

Run A. Sign-off of ``signoff/qrx3_1200.toml`` met setup (+17.3 ps) and hold
(+4.68 ps) but failed three checks on one cause. Synthesis had given the
wrapper's tied-low ``scan_out`` and constants inside the block one tie cell. The
scan stitch moved the ports onto the chains, and the tie's net kept the name of
``scan_out[0]``, so the netlist that sign-off writes from the DEF joined
``wd_in[63]`` of the tone 0 power memory to that port:

.. code-block:: text

   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   fail macros: 1 of 888 macro inputs differ from the synthesised netlist: u_qrx.u_core.g_tone[0].u_tone.u_calib.u_power_mem.u_macro/wd_in[63]

The stitch now renames a tie net that outlives its ports. Of the 769 hold cells
at the tree, 150 padded memory inputs (none in ``qrx``), 82 of them at tone 2's
memories. In R0 a memory's clock pin is at the north end of its pin edge, so the
north row's clock pins stood at the top of the die, where only leaf nets of the
trees pass, and its gates hung on nets that put the memories 8 to 14 ps after
their target. A further 51 padded ``clk_half`` into ``clk_qtr`` paths, where
the solvers' registers came up to 17.6 ps after the statistics registers at FF.

Run B. The north row is mirrored about the x axis (MX and R180, moved 24 nm up
onto the M4 tracks), so its clock pins face the centre band, and the ``clk_qtr``
registers that capture from ``clk_half`` move up their tree like those that
capture from ``clk_smp``. Every memory then met its clock target and the tree
took 442 hold cells. Sign-off failed only crossings, because a scan chain ended
on a register of the register copy and the copy's entry took that path:

.. code-block:: text

   fail qualified/u_qrx.u_core_link.copy_hold: scan_out[4] takes u_qrx.u_core_link.copy_hold with no select, enable or clock gate that follows from a listed synchroniser out of hclk

The entry now names its capture registers (``signoff/qrx3_layout.toml``). The
router reported one M4 spacing fault in the 20 nm between the tone 0 power
memory and the tone 1 sum memory, which the sign-off DRC, on 48 of 240 windows,
did not sample. The second pair had been rounded to the nearest site, and it
now starts a site east of the first pair's placed edge, rounded up (74 nm, as in
``qrx``). The floorplan check found 101 cells farther than 18 um from a spare
cluster of their clock, most in the 8.1 um gap between the tone 1 power memory
and the tone 0 kernel memory.

Runs C to F. The spare grid was made finer to reach those cells. D to F ran
from commit 76d743c with only the grid changed, E and F in a second checkout. The tree
builder answered each placement differently. With 9 x 5 the ``clk_half`` tree
took 222 buffers in 11 levels and 255 ps, against 130 buffers and 175 ps in run
A, and the tree stage 1,308 hold cells. Grids of 8 x 6 and 10 x 5 still left 134
and 63 cells beyond reach, and the 8 x 5 grid 105, all at the gap.

Run G. The gap holds 4.1 um of rows inside the halos between two memory backs
and no cluster fits there, so gaps under 9 um are now soft placement blockages
(hard ones covered the rows' fixed end caps). With the 8 x 5 grid 16 cells stay
beyond reach, up to 19.3 um. The clock check then failed ``clk_half`` at SS:

.. code-block:: text

   FAIL skew_clk_half_SS              97.7 ps  limit  80 ps  1099 sinks, 224.1 to 321.8 ps, earliest u_qrx/u_core/g_tone[2].u_tone/u_calib/u_power_mem/u_macro/clk

Both statistics memories of tone 2 had taken the ``clk_half`` mux output, 41 and
33 ps ahead of their targets, because the tree's first net put them 3 and 21 ps
after. Kept off the mux output (a trial from the same placement), they took 773
hold cells at the tree.

Run H. A memory that still comes more than 25 ps ahead of its target gets delay
cells in front of its gate (``QRX_MEMORY_CLOCK_WINDOW``). Both tone 2 memories
took one. Every clock figure was then met on the flow's extraction, and the
layout has 480 hold cells.

.. code-block:: text

   clock tree: u_qrx\/u_core\/g_tone\[1\].u_tone\/u_calib\/u_sum_mem\/u_macro/clk behind 1 delay cells, at 290.0 ps
   clock tree: u_qrx\/u_core\/g_tone\[2\].u_tone\/u_calib\/u_power_mem\/u_macro/clk behind 1 delay cells, at 251.1 ps
   PASS skew_clk_half_SS              71.0 ps  limit  80 ps
   PASS insertion_clk_smp_SS         291.8 ps  limit 350 ps

Sign-off of the candidate
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of a8e03d8 (8
threads) rebuilt the candidate with the same final DEF (sha256 d57f4662...)
and signed off both blocks at both grades, then ran ``make checks`` for each
block, which passed.

.. code-block:: text

   SIGNOFF PASS qrx_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrx3_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrx3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: qrx3 in that run
   :header-rows: 1

   * - figure
     - 1.2 GHz
     - 1.1 GHz
   * - setup slack, func at SS
     - +35.78 ps
     - +109.48 ps
   * - hold slack at FF, func and shift
     - +4.87 ps
     - +4.87 ps
   * - power on the workload, TT
     - 33.24 mW
     - 31.96 mW
   * - IR drop, VDD and VSS
     - 0.98% and 1.08%
     - 0.97% and 1.02%
   * - skew within a domain at SS, worst
     - 69.9 ps (``clk_half``)
     - the same layout
   * - skew at crossing registers at SS, worst
     - 36.4 ps (``clk_half`` to ``clk_qtr``)
     - the same layout
   * - insertion at SS, ``clk_smp``, ``clk_half``, ``clk_qtr``
     - 295.2, 309.5 and 311.4 ps
     - the same layout
   * - SLVT share
     - 2.76% (1,281 of 46,439 cells)
     - the same layout

Hold cells of the candidate by class, from ``make BLOCK=qrx3 hold-classes`` on
that build (the class of each cell comes from the worst hold path through it
in the 1.2 GHz sign-off's timing, its stage from the databases after the tree
and after global routing):

.. list-table::
   :header-rows: 1

   * - mode
     - class
     - tree
     - global route
     - hold ECO
     - in all
   * - func
     - scan input hops within a domain
     - 102
     - 42
     - 13
     - 157
   * - func
     - data between the clocks (3 inside ``clk_qtr``)
     - 7
     - 5
     - 2
     - 14
   * - func
     - memory pins
     - 13
     - 0
     - 0
     - 13
   * - shift
     - input ports
     - 109
     - 9
     - 2
     - 120
   * - shift
     - ``hclk`` and ``clk_smp`` trees into each other, ``clk_qtr`` into ``clk_smp``
     - 82
     - 18
     - 3
     - 103
   * - shift
     - scan inputs and outputs at ports
     - 43
     - 3
     - 0
     - 46
   * - none
     - no timed sink
     - 27
     - 0
     - 0
     - 27
   * -
     - in all
     - 383
     - 77
     - 20
     - 480

Timing by unit
--------------

Worst setup slack at SS at 833 ps by capturing unit, from
``scripts/grade_timing.tcl`` on run H: at placement with ideal clocks and
placement parasitics, and after routing on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - clock
     - unit
     - placed (ps)
     - routed (ps)
   * - ``clk_smp``
     - integrators
     - -1.0
     - +30.3
   * - ``clk_smp``
     - mixers
     - +22.1
     - +32.4
   * - ``clk_smp``
     - oscillators
     - +30.4
     - +36.3
   * - ``clk_smp``
     - boxcars
     - +48.4
     - +78.5
   * - ``clk_smp``
     - window control
     - +67.5
     - +100.6
   * - ``clk_smp``
     - core link
     - +86.5
     - +143.5
   * - ``clk_half``
     - statistics units
     - +143.4
     - +116.7
   * - ``clk_qtr``
     - solvers
     - +123.5
     - +131.2

Unmet and unchecked
-------------------

* 16 cells lie beyond the spares' 18 um reach, up to 19.3 um, and one cluster
  stands on ``clk_qtr`` where the floorplan check gives its catchment to
  ``clk_smp``. Both stand in ``tb/pending``. The second is a difference between
  the spare clock hook and the check that was not resolved.
* The trees swing with placement: four spare grids gave 337 to 1,308 hold cells
  at the tree stage from the same netlist. The chosen layout is the first whose
  clock figures and reach were met or listed, not the best of a search.
* The integrators do not sit at their kernel memories' pin edges. The tone 0
  integrator spreads into the tone 1 statistics channel.
