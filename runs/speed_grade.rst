The 1.2 GHz speed grade
=======================

Release 2.0 is a new base, laid out again for ``clk_smp`` at 833 ps, with the
``TONE_MASK`` change of release 1.3 in the RTL. Its testbench and model are
those of release 1.3, so every port keeps its cycle counts. One layout is
signed off at both grades (specification, section Speed grades). This record
gives the static timing of release 1.3 at the new period, what closed it, the
threshold share, the clock trees and hold cells, and what failed or went
unchecked. The trial change from spares at full reach has a record of its own
(run record Trial change from spares at full reach).

All layouts below were built by the flow on 8 threads. Figures marked "flow"
come from ``scripts/grade_timing.tcl`` at SS on the flow's own extraction
(``6_final.spef``), which read about 5 ps worse than sign-off on release 1.3.
Sign-off figures come from ``signoff run`` on the named configuration.
Release 1.3 at 1.2 GHz
----------------------

Before any change, the release 1.3 layout was rebuilt from commit 9be3557
(``make flow-finish`` and ``make flow-mask`` with 8 threads, base DEF
sha256 28129f62…, equal to its record) and timed at SS with the 1.2 GHz
functional constraints, by ``scripts/grade_timing.tcl`` on the change's
``mask/6_final.odb`` with the flow's extraction (``6_final.spef``). This is
static timing only. The same session at 1.1 GHz gave +29.7 ps on
``clk_smp``, where sign-off of release 1.3 gave +34.79 ps, so the flow's
extraction reads about 5 ps worse than sign-off's.

.. list-table:: Release 1.3 layout at 833 ps, SS, worst setup slack by clock and unit
   :header-rows: 1

   * - clock
     - unit
     - worst (ps)
     - failing endpoints
   * - ``clk_smp``
     - mixers (``u_mix_c0``, ``u_mix_c1``, ``u_mix_s0``, ``u_mix_s1``)
     - -44.0
     - 92
   * - ``clk_smp``
     - integrator
     - -40.1
     - 52
   * - ``clk_smp``
     - boxcar
     - -6.6
     - 4
   * - ``clk_smp``
     - window control
     - -0.2
     - 2
   * - ``clk_smp``
     - oscillators
     - +4.2
     - 0
   * - ``clk_smp``
     - core link (readback)
     - +21.9
     - 0
   * - ``clk_half``
     - statistics units
     - +95.2
     - 0
   * - ``clk_qtr``
     - solvers (divider remainder)
     - -36.2
     - 20
   * - ``hclk``
     - AHB slave and register file
     - more than +150
     - 0

``clk_smp`` had 150 failing endpoints and -2,212.5 ps in all, ``clk_qtr``
20 and -157.1 ps. The worst path is the first mixer stage of tone 3, from
``u_nco/cos1[5]`` to ``u_mix_c1/part1[14]``: an LVT scan flip-flop driving
15 loads (106 ps clock to output) into the partial product and its
ripple of full adders, 686 ps of logic and wire in all. The integrator's
worst runs from ``kernel_word[1]`` to ``part_i0[20]``, and the solver's from
``u_divider_i/remainder[15]`` to ``remainder[16]``, the divider's
subtract-and-select step of one quotient bit.

What closed it
--------------

The plan's first means were RTL ones: logic moved between the stages of a
unit, and solver steps restructured or given more cycles. None was needed,
and of the later means only the last, SLVT logic from repair, was used.
The release 2.0 RTL is that of release 1.3 with ``TONE_MASK`` rolled in,
synthesized and laid out again against the 1.2 GHz constraints, and the
flow's own repair (sizing, buffering and SLVT cells at 10 ps of setup margin)
met 833 ps on every unit. Placed with ideal clocks and with the scan
flip-flops, clock gates, derates and uncertainty in, the worst ``clk_smp``
path was -21.8 ps (2.6% of the period, in the window control and the
integrator), within the 5% at which routing was to start; after the tree it
was +25.3 ps. No pipeline stage was added anywhere, so every port-to-port
cycle count stays as in release 1.3, and the locked testbench passes at
0.833 and 0.909 ns.

.. list-table:: Worst setup slack at SS and 833 ps by unit, ps (flow)
   :header-rows: 1

   * - clock and unit
     - release 1.3 layout
     - release 2.0, placed
     - release 2.0, tree
     - release 2.0, routed
   * - ``clk_smp`` mixers
     - -44.0
     - +4.0
     - +25.3
     - +30.1
   * - ``clk_smp`` integrator
     - -40.1
     - -8.0
     - +25.9
     - +36.6
   * - ``clk_smp`` boxcar
     - -6.6
     - +27.4
     - +37.8
     - +65.8
   * - ``clk_smp`` window control
     - -0.2
     - -21.8
     - +72.9
     - +69.5
   * - ``clk_smp`` oscillators
     - +4.2
     - +29.9
     - +60.6
     - +73.6
   * - ``clk_half`` statistics units
     - +95.2
     - +110.5
     - +140.5
     - +101.4
   * - ``clk_qtr`` solvers
     - -36.2
     - +139.2
     - +121.1
     - +89.8

The solver's divider step, the worst ``clk_qtr`` path of release 1.3, has
more than 150 ps after routing, and the worst ``clk_qtr`` path is now a
crossing from the integrator's kernel read address into the solver. The
mixers' first stage stays the worst ``clk_smp`` path (``u_nco/sin0[1]`` to
``u_mix_s0/part0[14]`` of tone 3). At 909 ps the same layout has +103.8 ps
(flow), and sign-off gave +33.96 ps at 833 ps and +107.66 ps at 909 ps.

Threshold share
---------------

Synthesis maps to RVT and LVT cells, and SLVT cells come from repair and the
spares. The hold ECO returns each SLVT cell with 80 ps of setup slack to LVT,
as in release 1.1. The plan had about 10% SLVT from repair, and the release
target is at most 15%.

.. list-table:: SLVT cells of the release 2.0 layout (59,531 placed cells)
   :header-rows: 1

   * - source
     - cells
     - share of placed cells
   * - repair, after the threshold recovery
     - 1,075
     - 1.81%
   * - spare logic gates, inverters and buffers
     - 650
     - 1.09%
   * - in all
     - 1,725
     - 2.90%

The threshold check of the recorded run gives the same 2.90%. The first
1.2 GHz layout, with LVT spares, had 1,269 SLVT cells (2.1%). No launch
flip-flop was given a threshold by hand. Of the 10,665 scan flip-flops,
repair left 9,588 RVT, 1,037 LVT and 40 SLVT, and 78 of the 160 clock gates
are SLVT.

Clock trees and hold
--------------------

In release 1.2 the divided clocks arrived 29 ps (``clk_half``) and 41 ps
(``clk_qtr``) after ``clk_smp`` on average, and the hold cells rose from 716
in release 1.1 to 1,207. ``clk_smp`` can't be made later, so release 2.0
moves the registers of the divided clocks that capture from ``clk_smp`` up
their tree, one level, onto a tree net that holds fewer than six registers,
and bounds the tree builder's leaf clusters to 16 sinks within 30 um. The
spare clock gates stay balanced in their trees, each cluster in the domain of
its catchment. Hold cells are judged at the tree stage against release 1.1's
716.

The trials below were built from the same synthesis and, from B on, the same
placement. The flow repeats exactly at 8 threads (two builds of run I gave
the same final DEF), so the spread comes from the trees, not from the runs.

.. list-table:: Clock tree trials, hold cells at the tree stage and after the hold ECO
   :header-rows: 1

   * - run
     - spares, leaf clusters
     - crossing registers
     - memory lead (ps)
     - at the tree
     - in all
     - what decided it
   * - A
     - LVT, the builder's
     - stay
     - 25
     - 524
     - 823
     - first 1.2 GHz layout; sign-off +29.1 ps setup, +4.08 ps hold
   * - B
     - SLVT, the builder's
     - stay
     - 25
     - 1,697
     -
     - the ``clk_qtr`` leaves took 23 sinks each against 9 in A, the tree came
       15 ps later, ``clk_smp`` took four delay cells, and 373 hold cells went
       to the statistics memories
   * - C
     - SLVT, the builder's
     - 1 level (``clk_half``), 2 (``clk_qtr``)
     - 25
     - 1,284
     -
     -
   * - D
     - SLVT, 16 within 30 um
     - stay
     - 25
     - 812
     - 1,138
     -
   * - E
     - SLVT, 16 within 30 um
     - 1 level
     - 25
     - 563
     - 771
     - up to 54 registers on one tree net, 8 clock pins at 61.1 ps against
       the 60 ps slew limit at TT (sign-off ``clocks``)
   * - F
     - SLVT, 16 within 30 um
     - 2 levels (``clk_half``), 1 (``clk_qtr``)
     - 25
     - 668
     -
     -
   * - G
     - SLVT, 24 within 40 um
     - 1 level
     - 25
     - 1,240
     -
     -
   * - H
     - SLVT, 16 within 30 um
     - 1 level, 12 a net
     - 25
     - 791
     - 1,110
     -
   * - I
     - SLVT, 16 within 30 um
     - 1 level, 6 a net
     - 25
     - 576
     - 803
     - sign-off passed but for the record; ``clk_half`` skew 80.4 ps, the
       statistics memories 70 ps ahead of the domain's mean (``make checks``)
   * - J
     - SLVT, 16 within 30 um
     - 1 level, 6 a net, memory writers stay
     - 25
     - 794
     - 1,094
     - skew 49.2 ps, hold cells over 1,000
   * - K
     - SLVT, 16 within 30 um
     - ``clk_qtr`` only, 6 a net, memory writers stay
     - 25
     - 796
     -
     -
   * - M
     - SLVT, 16 within 30 um
     - 1 level, 6 a net
     - 20
     - 531
     - 749
     - release 2.0; every clock figure met

Run B differs from A only in the threshold of the spare logic, yet its
placement and trees came out otherwise, which is why the leaf clusters are now
bounded. The bound made the tree later (the ``clk_smp`` mean at SS rose from
296 to 328 ps in the routed layout), which costs insertion, but it made the
trees repeat from one placement to the next. Lifting whole leaves (E) saved
hold cells and broke the clock slew limit, so the lift takes six registers a
net at most. With the memory clocks 25 ps ahead of their writers (I), the
lifted writers of the statistics memories drew the memory clocks 70 ps ahead
of the ``clk_half`` mean; keeping the writers down (J, K) cost about 250 hold
cells, and a lead of 20 ps (M) met the skew with the fewest hold cells.

.. list-table:: Mean clock arrival at SS on the release 2.0 layout, ps (sign-off's parasitics of the 1.2 GHz run)
   :header-rows: 1

   * - registers
     - ``clk_smp``
     - ``clk_half``
     - ``clk_qtr``
   * - all of the domain
     - 329.2
     - 361.8
     - 350.5
   * - capturing from ``clk_smp`` (292 and 324)
     -
     - 351.8
     - 343.0
   * - ``clk_smp`` registers launching into them (177 and 34)
     -
     - 328.1
     - 331.2
   * - gap at the crossing registers
     -
     - +23.7
     - +11.8
   * - release 1.2, gap of the domain means (integration notes of 9be3557)
     -
     - +29
     - +41

At FF the gaps at the crossing registers are +14.4 ps (``clk_half``) and
+5.7 ps (``clk_qtr``). ``clk_qtr`` came 20 ps nearer ``clk_smp`` than in
release 1.2. ``clk_half`` gained less, because the six-a-net bound leaves 148
of its 276 crossing registers on their leaves, and the ``clk_half`` domain as
a whole still arrives 32.6 ps after ``clk_smp``.

Hold cells of the release layout by class, from ``make hold-classes`` on the
recorded clean-clone build (the class of each cell comes from the worst hold
path through it in sign-off's timing of the 1.2 GHz run, and its stage from
the databases after the tree and after global routing):

.. list-table:: Hold cells of release 2.0 by class
   :header-rows: 1

   * - mode
     - class
     - tree
     - global route
     - hold ECO
     - in all
   * - func
     - scan input hops within ``clk_smp``, ``clk_qtr``, ``clk_half``
     - 155
     - 87
     - 27
     - 269
   * - func
     - ``clk_smp`` into ``clk_half`` (data)
     - 60
     - 14
     - 6
     - 80
   * - func
     - input ports into ``clk_smp``
     - 78
     - 0
     - 0
     - 78
   * - func
     - memory pins and ``clk_qtr`` into ``clk_half``
     - 2
     - 3
     - 0
     - 5
   * - shift
     - ``hclk`` and ``clk_smp`` trees into each other, ports into ``hclk``
     - 110
     - 31
     - 0
     - 141
   * - shift
     - output ports
     - 98
     - 0
     - 0
     - 98
   * - shift
     - scan inputs from ports
     - 28
     - 15
     - 0
     - 43
   * - none
     - no timed sink
     - 0
     - 35
     - 0
     - 35
   * - 
     - in all
     - 531
     - 185
     - 33
     - 749

No cell now pads a ``clk_smp`` launch into ``clk_qtr``, and 80 pad those into
``clk_half``. Against release 1.1 (716) and release 1.2 (1,207) the count is
749, with 531 at the tree stage, and 59,531 cells are placed against the
target of 61,500.

Results at both grades
----------------------

From the recorded run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of e4f81f9, with ``make checks`` of the same run:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - 1.2 GHz (``qrx_1200``)
     - 1.1 GHz (``qrx``)
   * - verdict
     - SIGNOFF PASS
     - PASS, 28 passed
     - PASS, 28 passed
   * - setup, func at SS
     - +10 ps at 1.2 GHz, +27 ps at 1.1 GHz
     - +33.96 ps
     - +107.66 ps
   * - setup, shift at SS
     - 0
     - +2,609.4 ps
     - +2,609.4 ps
   * - hold at FF, func and shift
     - +4 ps
     - +4.73, +4.73 ps
     - +4.73, +4.73 ps
   * - power on the workload, TT
     - 48 and 45 mW
     - 44.62 mW, memories 25.73 (22.0 stated)
     - 42.89 mW, memories 25.54 (22.0 stated)
   * - refresh on the workload
     - 4,096 ``clk_qtr`` cycles
     - 2,339
     - 2,338
   * - IR drop
     - 3% a rail
     - 1.00%
     - 0.98%

The clock figures do not depend on the period: skew at most 74.8 ps within a
domain (``clk_half``) and 44.9 ps at crossing registers (``clk_smp`` to
``clk_half``), insertion 338.0 ps on ``clk_smp``, 368.9 and 359.0 ps on
``clk_half`` and ``clk_qtr``, all at SS. SLVT is 2.90% of cells.

Release runs
------------

``signoff run --release`` on both configurations in the clean clone, brought
to a2f7682, first the 1.2 GHz one and then the 1.1 GHz one (excerpt)::

   PASS  slack        42 of 42 items passed, 245 s
   PASS  clocks       13 of 13 items passed, 614 s
   PASS  drc          3 of 3 items passed, 655 s
   PASS  power        4 of 4 items passed, 749 s
   PASS  ir           2 of 2 items passed, 916 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qrx_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        42 of 42 items passed, 168 s
   PASS  clocks       13 of 13 items passed, 458 s
   PASS  drc          3 of 3 items passed, 534 s
   PASS  power        4 of 4 items passed, 620 s
   PASS  ir           2 of 2 items passed, 770 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What failed or went unchecked
-----------------------------

* The trial change from spares at full reach fails sign-off's setup check on
  one of eight paths (run record Trial change from spares at full reach).
* The first 1.2 GHz layout failed sign-off's crossing check on ``rst_n`` into
  the core reset synchronizer in shift mode, which no entry listed; the entry
  was added with its reason.
* Run I passed sign-off but failed the project's clock check on the
  ``clk_half`` skew (80.4 ps), and run E failed sign-off's clock slew at TT;
  both are listed above with what followed.
* Two sign-off runs side by side ran out of memory in the routing check, so
  ``make signoff`` runs them in turn.
* The tree trials were judged by hold cells at the tree stage and by the
  flow's timing; only A, E, I and the release layout were signed off in full.
* No RTL means of the plan (moved logic, restructured solver steps, launch
  flip-flop thresholds) was tried, because none was needed.
