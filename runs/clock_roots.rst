Clock roots
===========

Release 2.2 met every sign-off check on both blocks, but the clock check of
``make checks`` put the latest ``clk_smp`` register of ``qrx`` at 353.5 ps at
SS against the 350 ps limit. The cause lay in the clock unit. The divided
clocks left it a divider clock-to-output and a second mux after ``clk_smp``,
and the ``clk_smp`` tree waited for them behind four delay cells on ``qrx``
and two on ``qrx3``. Release 2.3 takes the three synchronous clocks from one
root mux through three clock gates of one cell and drops the chain.

.. list-table:: Clock unit before and after
   :header-rows: 1

   * - item
     - release 2.2
     - release 2.3
   * - ``clk_smp`` root
     - root mux, then 4 (``qrx``) or 2 (``qrx3``) delay cells
     - root mux, then ``u_gate_smp``, enable tied high
   * - ``clk_half``, ``clk_qtr`` roots
     - divider flip-flops on the root, then a mux each
     - ``u_gate_half`` and ``u_gate_qtr`` on the root, enabled from a
       two-bit phase count on the ungated root
   * - generated clocks
     - ``-divide_by 2`` and ``-divide_by 4`` on the mux outputs
     - ``-edges {1 2 5}`` and ``-edges {1 2 9}`` on the gate outputs
   * - shift mode
     - ``scan_clk`` into each of the four muxes
     - ``scan_clk`` through the root mux and the three gates, and from the
       root into the ``hclk`` mux
   * - layout
     - ``clk_smp`` aimed 25 ps (``qrx``) or 15 ps (``qrx3``) after the
       divided clocks
     - the tree builder balances the three trees from the root, the divided
       trees aim level with ``clk_smp``

The locked bench passed on the new RTL (decision 13 cycles, window 2,048,
refresh 2,338) and so did the unit bench of the clock unit, which fails on
each of its 11 planted faults (``make check-clock-cases``).

Gate cell
---------

The root gates each drive one root buffer and a short wire. The cell was read
from the SS Liberty at 25 ps of input slew and a load of one BUFx12f input
and 6 fF of wire.

.. list-table:: Root gate candidates at SS
   :header-rows: 1

   * - cell
     - delay (ps)
     - output slew (ps)
     - clock input (fF)
   * - ICGx1_ASAP7_75t_SL
     - 47.2
     - 85.5
     - 2.2
   * - ICGx4_ASAP7_75t_SL
     - 27.4
     - 26.6
     - 2.2
   * - ICGx4DC_ASAP7_75t_SL
     - 21.6
     - 25.1
     - 5.9
   * - ICGx8DC_ASAP7_75t_SL
     - 18.3
     - 15.3
     - 5.9

ICGx8DC was taken. Its larger clock input is driven by the root buffer that
the tree builder puts on the common root.

Tree settings
-------------

Each setting was judged at the tree stage by its hold cells by class
(``make flow-tree-classes``, in the flow's own estimates), its divided aims
and the memory clocks, and the later ones also by the spread of each clock.
Runs A to F were whole flows in the main checkout's build on 8 threads.
Trials T1 to T9 ran the tree stage alone on 4 threads from a copy of the
placement of the run before them, and the record run R is the clean-clone
run of 0733da1.

.. list-table:: Tree-stage runs, hold cells at the tree
   :header-rows: 1

   * - run
     - change
     - ``qrx``
     - ``qrx3``
     - finding
   * - A
     - first trees, ``hclk`` mux at the north edge, its scan input straight on
       the root net
     - 1,294
     - 856
     - ``hclk`` 137 ps after ``clk_smp`` in shift mode on ``qrx``
   * - B
     - a BUFx12f at the root drives that scan input
     - 1,194
     - 632
     - ``hclk`` still 101 ps late on ``qrx``; 511 shift-mode cells into
       ``hclk`` registers
   * - C
     - ``hclk`` mux beside the root gates at the core centre
     - 576
     - 837
     - shift classes into ``hclk`` gone; ``qrx3`` statistics memories up to
       36 ps late, write data 425 cells
   * - T1, T2
     - memory clock gates ICGx8DC instead of ICGx4
     - 482
     - 586
     - write data 212 cells on ``qrx3``
   * - T3
     - as T1, ``hclk`` scan input from the ``scan_clk`` side of the root mux
       (release 2.2's source)
     - 
     - 650
     - shift-mode classes into and out of ``hclk`` 164 cells against 89
   * - D
     - enable of the ``clk_smp`` gate tied high, slew margin 20%
     - 320
     - 712
     - memory clocks in sign-off up to 110 ps ahead of the latest register
   * - E
     - tree and global route estimates from the extraction rules
     - 667
     - 677
     - ``clk_half`` skew 104.4 ps (``qrx``) and 87.0 ps (``qrx3``) at SS
   * - T5
     - ``hclk`` scan branch in BUFx2 cells
     - 
     - 669
     - step as large as BUFx4f's; dropped
   * - T6
     - memory lead 25 ps
     - 
     - 483
     - ``clk_half`` spread 89.1 ps at the tree; dropped
   * - T7
     - ``hclk`` scan branch stops within half a cell, 5.9 ps ahead
     - 
     - 379
     - no copy-path cells into ``clk_smp``, AHB inputs 42 against 94
   * - F
     - ``hclk`` scan branch stops within half a cell; memories aimed no more
       than 70 ps ahead of their clock's latest register in the search
     - 235
     - 379
     - hold cells in all 295 and 403, but the aim read the latest register
       before later steps moved it, and ``clk_half`` spread 96.8 and 87.9 ps
       at the tree
   * - T8, T9
     - a memory still more than 70 ps ahead at the end of the tree stage takes
       delay cells in front of its gate
     - 421
     - 303
     - ``clk_half`` spread 66.2 and 63.2 ps at the tree
   * - R
     - the settings of T8 and T9, clean clone of 0733da1
     - 421
     - 303
     - as T8 and T9; 474 and 412 hold cells in all

The divided trees came out within 3 ps of their aim in every run, and none
took a delay cell behind its gate. The tree builder put one buffer in front of
each divided gate itself.

New bases
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 0733da1 with an
empty build folder rebuilt both blocks on 8 threads (final DEF sha256
``982fe187...`` for ``qrx``, recorded in ``tools/base_layout*.txt`` with that
of ``qrx3``) and signed off all four configurations with SIGNOFF PASS, 28
checks passed each, and ``make checks`` passed for both blocks at both
grades. At the tree stage the divided trees lay 2.8 and 2.1 ps (``qrx``),
2.3 and 1.3 ps (``qrx3``) after their aim, the ``hclk`` scan branch took no
cell (6.0 and 5.9 ps ahead), and the statistics memories took one or two
delay cells in front of their gates, six memories on ``qrx`` and two on
``qrx3``.

.. list-table:: Release 2.3 bases against release 2.2, clock check at SS and ``make hold-classes``
   :header-rows: 1

   * - figure
     - ``qrx`` 2.2
     - ``qrx`` 2.3
     - ``qrx3`` 2.2
     - ``qrx3`` 2.3
   * - ``clk_smp`` insertion
     - 353.5 ps
     - 314.1 ps
     - 330.5 ps
     - 293.7 ps
   * - ``clk_half``, ``clk_qtr`` insertion
     - 372.1, 385.6 ps
     - 321.4, 318.8 ps
     - 373.0, 346.1 ps
     - 303.4, 290.9 ps
   * - skew within a domain, worst
     - 75.1 ps
     - 69.4 ps (``clk_half``)
     - 53.3 ps
     - 63.6 ps (``clk_half``)
   * - skew at crossing registers, worst
     - 47.1 ps
     - 53.2 ps (``clk_smp`` to ``clk_qtr``)
     - 63.4 ps
     - 53.2 ps (``clk_half`` to ``clk_qtr``)
   * - hold cells, tree / global route / ECO
     - 873 (665 / 184 / 24)
     - 474 (421 / 0 / 53)
     - 699 (603 / 0 / 96)
     - 412 (303 / 92 / 17)

In that clone brought to e80c640, which adds the base records, the record
rows, the crossing reports, the pictures and ``tb/pending``, ``signoff run
--release`` ran on each of the four configurations one after the other, and
all four ended in SIGNOFF PASS with 29 checks passed, the record check
comparing the figures:

.. code-block:: text

   SIGNOFF PASS qrx_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qrx3_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qrx3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The largest classes left are memory input pins launched from ``clk_half``
(226 cells on ``qrx``, 165 on ``qrx3``), which ask 50 ps of hold at every
pin, and the sample inputs into ``clk_smp`` (84 and 71), whose hold the port
budget at the mean arrival sets.

Estimates
---------

Run D met every sign-off check on ``qrx`` except the clock check, whose
``clk_half`` and ``clk_qtr`` skews came to 93.2 and 110.1 ps at SS. The memory
clock hook had put the memories on target by the flow's estimates, which read
their clocks 15 to 50 ps later than sign-off's parasitics of the same wires.
With the platform's extraction rules read by the layout tool, the estimates on
the same routed layout came within 8 ps of sign-off:

.. list-table:: Memory clock arrival on the routed ``qrx`` of run D, SS (ps)
   :header-rows: 1

   * - pin
     - stock estimate
     - with extraction rules
     - sign-off parasitics
   * - tone 1 ``u_kernel_mem`` ``wclk``
     - 234.0
     - 214.0
     - 214.4
   * - tone 2 ``u_sum_mem`` ``clk``
     - 258.9
     - 221.6
     - 224.0
   * - tone 2 ``u_kernel_mem`` ``rclk``
     - 271.0
     - 230.6
     - 238.6
   * - tone 2 ``u_stats/square_q[20]``
     - 328.9
     - 313.0
     - 317.3

The clock tree and global route stages now estimate with them. The tree-stage
spread then foretold sign-off's: 87.9 ps for ``clk_half`` of ``qrx3`` in run
E, against 87.0 ps in the clock check.

Shift-mode hold
---------------

Trial T3 against T1 on the same ``qrx3`` placement shows what the shared shift
clock path is worth. With ``scan_clk`` taken into the ``hclk`` mux beside the
root mux, as in release 2.2, the shift-mode paths into ``hclk`` registers took
164 hold cells; from the root, 89. Trial T7 then let ``hclk`` end 5.9 ps ahead
of ``clk_smp`` in shift mode, and the copy paths from ``hclk`` into ``clk_smp``,
196 cells on the release 2.2 base of ``qrx3``, took none.

Failed or not run
-----------------

* Runs A to F were signed off at 1.2 GHz only, and runs A, B, C and F not at
  all; their figures are from the tree stage and the clock check.
* The tree-stage classes count each hold cell once, for the worst path through
  it, and do not split a cell that serves both modes.
* The trials on 4 threads do not repeat the layouts on 8 threads exactly.
