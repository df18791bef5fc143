Spare cells in the base layers
==============================

Release 1.1 had no spare cells, so any functional change after it needed new
base masks. Release 1.2 puts 1,100 spare cells into the base layers, so that
a late change can be made in the metal layers alone on the signed-off base.
The first such change is ``TONE_MASK`` of release 1.3 (run record Metal-only
change of release 1.3), but the mix is the one that a block of this kind
needs for any late change, not one chosen for that change alone.

The figures below come from the release 1.2 candidate, built by the flow
from main at commit c121116, whose base sources are those of e61e04a. Cell counts and areas are taken from the final DEF (``eco/6_final.def``)
and the placed DEF (``base/3_place.def``) of that build, with cell sizes
from the kit's LEF. Reach and registers come from the floorplan check on the
placed DEF. Power comes from that build's sign-off run
(``build/signoff/full2``), whose ``placed_cells`` and ``cell_area_um2`` match
the counts from the final DEF. Memory figures rest on the typical-only macro
views and are estimates.

Mix and pitch
-------------

The clusters stand at the centres of a grid of 10 columns and 5 rows over
the core, a pitch of 21.7 um by 26.4 um, so that no cell of the logic lies
more than 18 um from one (the flow setting ``QRX_SPARE_REACH``). A first
layout with 9 columns (24.1 um) left cells behind the kernel memories
20.4 um from the nearest cluster. Each cluster takes three lines of at most
4.5 um on three rows, close enough that a change can join its cells with
short wires.

.. list-table:: Spare cells on the release 1.2 candidate, 50 clusters
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - in all
     - use in a change
   * - ``flop``
     - SDFHx1, LVT
     - 4
     - 200
     - new register, on the cluster's gate
   * - ``icg``
     - ICGx1, LVT
     - 1
     - 50
     - load enable of the cluster's flip-flops
   * - ``nand``, ``nor``
     - NAND2x1, NOR2x1, LVT
     - 2 each
     - 100 each
     - any small function
   * - ``aoi``, ``oai``
     - AOI22x1, OAI22x1, LVT
     - 1 each
     - 50 each
     - and-or terms in one cell
   * - ``xor``
     - XOR2x1, LVT
     - 1
     - 50
     - compare, parity
   * - ``mux``
     - AO22x1, LVT
     - 2
     - 100
     - two-input select, with an inverter spare
   * - ``inv``
     - INVx1, LVT
     - 2
     - 100
     - polarity, select complement
   * - ``buf``
     - BUFx2, BUFx4, LVT
     - 1 each
     - 50 each
     - repeating a long change net
   * - ``hold``
     - HB2xp67, HB4xp67, RVT
     - 1 each
     - 50 each
     - hold padding on a short hop
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1, LVT
     - 1 each
     - 50 each
     - the cluster's tie levels

The logic spares are LVT because a change path runs through wires up to
about 18 um longer than synthesis placed them. The library has no two-input
multiplexer, so an AO22 with an inverter spare stands in for one. The hold
buffers are delay cells, which the repair tools are not allowed to choose.
A change places one by hand on a short hop, where HB4xp67 adds about 34 ps
at FF against about 13 ps for a BUFx2. The spare flip-flops are clocked and
in the chains from the start (review finding E1), because a metal-only
change can add no clock gate and a flip-flop with a tied clock is unclocked
in the constraint checks and breaks the chains.

Insertion, clocking and ties
----------------------------

The global placement hooks insert and connect the spares in two steps.
Before global placement, ``flow/hooks/spare_cells.tcl`` places each cluster
at the nearest place on the site and row grid to its grid point where all
three lines fit between taps, memories and keep-outs, and fixes every cell
(FIRM). The placer then puts the logic around the clusters. Every input that
a cell does not use for its role is tied to the cluster's own tie cell of the
level given in ``QRX_SPARE_MIX``, and every output of a combinational spare
is left open.

After global placement, ``flow/hooks/spare_clocks.tcl`` chooses each
cluster's domain. The catchment of a cluster is the part of the core nearer
to it than to any other cluster, and the cluster takes the clock of most
registers in it. A domain with fewer than two clusters takes the cluster
whose catchment holds most of its registers, so every domain has at least
eight spare flip-flops. The cluster's clock gate is hooked to the net behind
the domain's clock mux, so the tree builder takes it like every other gate.
Its enable is tied high and its test enable is ``scan_en``. The four
flip-flops hang on the gate with D tied high, and the scan stitch that
follows puts them into the chains of their domain by location. They load 1
at every functional edge and shift in shift mode, so their hops are timed in
both modes and hold repair pads them like any other.

The combinational spares, the ties and the tie nets are kept (dont_touch)
from insertion on. The flip-flops and gates are kept from the repair step
after the clock tree on, because the tree builder stops on a kept register
or gate. Hold repair still pads the nets that a kept flip-flop drives, and
the threshold recovery of the hold ECO leaves kept cells as they are.

Figures
-------

.. list-table:: Spare cells against the layout
   :header-rows: 1

   * - figure
     - value
     - from
   * - spare cells, clusters
     - 1,100, 50 of 22 cells
     - final DEF
   * - spare cell area
     - 166.2 um² (3.32 um² a cluster)
     - final DEF
   * - share of placed cells
     - 1.83% (1,100 of 60,144), and 1.92% of 57,307 at placement
     - final and placed DEF
   * - share of cell area
     - 1.80% of 9,217.9 um², and 1.89% of 8,801.6 um² at placement
     - final and placed DEF
   * - farthest cell from a cluster of its domain
     - 17.3 um (``u_core/g_tone[3].u_tone/u_boxcar/_0941_`` at 65.4, 82.5 um)
     - floorplan check on the placed and the final DEF
   * - cells farther than 18 um from a cluster of their domain
     - 0 of 57,307 (placed), 0 of 60,144 (final)
     - floorplan check
   * - spare power, of sign-off's total
     - 0.256 mW of 42.76 mW (0.60%)
     - sign-off ``power/instances.tsv``

.. list-table:: Clusters by domain, column and row of the grid
   :header-rows: 1
   :widths: 14 86

   * - domain
     - clusters
   * - ``clk_smp``
     - 00_00 to 00_04, 01_00 to 01_02, 02_00 to 02_04, 07_00, 08_00,
       08_02, 08_03, 09_00 to 09_04 (22)
   * - ``clk_half``
     - 03_00, 03_01, 03_03, 03_04, 04_00, 04_04, 05_00, 05_01, 05_04, 06_00,
       06_04 (11)
   * - ``clk_qtr``
     - 03_02, 04_01 to 04_03, 05_02, 05_03, 06_01 to 06_03, 07_01 to 07_04,
       08_01, 08_04 (15)
   * - ``hclk``
     - 01_03, 01_04 (2, of which 01_03 by the rule of two clusters)

The hook's log gives the same domains, and every spare gate of the final
DEF traces back through 5 to 9 tree buffers to its domain's clock mux.
Against the candidate that the specification was first written on, cluster
03_01 moved from ``clk_qtr`` to ``clk_half``, because the placer put more
``clk_half`` registers into its catchment.

A register of a domain that is not the main one around it can lie farther
from a spare flip-flop of its own clock. The floorplan check reports these
figures for the record only:

.. list-table:: Registers within 18 um of a cluster of their own clock, placed DEF
   :header-rows: 1

   * - clock
     - clusters
     - registers within 18 um
     - farthest register (um)
   * - ``clk_smp``
     - 22
     - 4,547 of 5,207 (87.3%)
     - 67.1
   * - ``clk_half``
     - 11
     - 1,118 of 1,420 (78.7%)
     - 66.0
   * - ``clk_qtr``
     - 15
     - 2,855 of 3,172 (90.0%)
     - 27.6
   * - ``hclk``
     - 2
     - 600 of 653 (91.9%)
     - 126.4

On the final DEF the same count gives 2,854 ``clk_qtr`` registers and every
other figure unchanged.

Power
-----

Sign-off's power check runs the testbench's workload (``+test=workload``)
in functional mode at TT and writes the power of every instance to
``power/instances.tsv``. The rows of the 1,100 ``spare_*`` instances add up
to 0.256 mW:

.. list-table:: Power of the spare cells, sign-off run ``build/signoff/full2``
   :header-rows: 1

   * - spares
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - 200 flip-flops
     - 0.176
     - 0
     - 0.0005
     - 0.177
   * - 50 clock gates
     - 0.037
     - 0.042
     - 0.0001
     - 0.079
   * - 850 other cells
     - 0
     - 0
     - 0.0005
     - 0.0005
   * - all 1,100
     - 0.213
     - 0.042
     - 0.001
     - 0.256

Nearly all of it is clock power. Every spare flip-flop sees every edge of
its domain's clock, because the gate is enabled, and its D and Q never
change. The switching part is that of the gates' own clock nets
(``spare_*_clock``), which the tools charge to the gate that drives them.

No clock buffer serves the spares alone. The 50 spare gates hang on 42
nets of the tree, each with 7 to 152 other loads, so no buffer's fanout cone
holds only spare cells and no tree power can be charged to the spares as a
whole buffer. The spare gates' clock pins do add load to those nets, which
sign-off charges to the tree buffers that drive them. From the gate's clock
pin capacitance (2.27 fF in the TT Liberty), 0.7 V and each domain's
frequency, that load takes about 0.039 mW (27.0 µW on ``clk_smp``, 6.7 µW on
``clk_half``, 4.6 µW on ``clk_qtr`` and 0.9 µW on ``hclk``). This is an
estimate: it leaves out the wire that reaches each gate and the slightly
larger tree that the extra sinks may have needed, which cannot be told apart
from the rest of the tree.

Sign-off's total is 42.76 mW, of which 22.00 mW is the specification's stated
power of the memories. The spares take 0.60% of it, and 0.69% with the
estimated clock pin load. Their shift-mode power was not measured.

Floorplan check
---------------

The floorplan check (``scripts/check_floorplan.tcl``, run by ``make
check-floorplan`` in CI) has six spare items:

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - ``spare_clusters``
     - there are 50 clusters, each with exactly the masters and counts of
       ``QRX_SPARE_MIX``, and every spare's kind in its name matches its master
   * - ``spare_fixed``
     - every spare is FIRM on the site grid of a row, in the row's orientation
   * - ``spare_wiring``
     - every unused input is on its own cluster's tie of the mix's level, each
       flip-flop on its cluster's gate, each gate on a clock root, and SE on
       ``scan_en``
   * - ``spare_chained``
     - every spare flip-flop is on a scan chain
   * - ``spare_domains``
     - each cluster is clocked in the domain of its catchment, except those
       taken so that each domain has two
   * - ``spare_reach``
     - no standard cell lies farther than 18 um from a cluster of its domain

On the placed DEF of the candidate every item passes::

   PASS spare_clusters         50 clusters of the 15 masters of the mix, 50 planned
   PASS spare_fixed            1100 spare cells fixed on the site grid of a row in its orientation
   PASS spare_wiring           spare inputs tied in their cluster, flops on the cluster's gate, gates on a clock root, scan enables on scan_en
   PASS spare_chained          every spare flop on a scan chain
   PASS spare_domains          each cluster in the domain of its catchment, 1 taken over so that each domain has two
   PASS spare_reach            0 of 57307 cells farther than 18 um from a cluster of their domain, the farthest 17.3 um (...)
   PASS: 0 of the floorplan and scan checks missed

Each item was seen failing on a bad copy of that DEF. The copies are written
by the scripts in ``tests/cases/spare_floorplan``, and ``make
check-floorplan-cases`` (``run.sh`` there) fails unless the placed DEF passes
and each copy fails its own item. It passed on the candidate in about 10
minutes on one thread, and it failed as it should in a scratch copy whose
``unfixed`` edit had been emptied (``unfixed: spare_fixed did not fail``).

.. list-table::
   :header-rows: 1

   * - bad input
     - item seen failing
     - other items failing
   * - ``spare_00_00_nand0`` left PLACED
     - ``spare_fixed``
     -
   * - ``spare_04_02_xor0`` removed
     - ``spare_clusters``
     -
   * - input A of ``spare_02_02_nand0`` on the low tie of ``spare_03_02``
     - ``spare_wiring``
     -
   * - ``spare_06_02_flop1`` taken off its chain, which closes over it, with SI
       on its cluster's low tie
     - ``spare_chained``
     - ``chain_coverage``
   * - gate of ``spare_00_00`` (among ``clk_smp`` logic) on ``clk_qtr``
     - ``spare_domains``
     - ``chains`` (a chain crosses two roots)
   * - cluster ``spare_02_02`` removed, its chain closed over its flip-flops
     - ``spare_reach``
     - ``spare_clusters``, ``spare_domains``

The failing lines, in the order of the table::

   FAIL spare_fixed            1100 spare cells fixed on the site grid of a row in its orientation: spare_00_00_nand0 PLACED
   FAIL spare_clusters         50 clusters of the 15 masters of the mix, 50 planned: spare_04_02 holds 21 cells, not the mix
   FAIL spare_wiring           spare inputs tied in their cluster, ...: spare_02_02_nand0/A
   FAIL spare_chained          every spare flop on a scan chain: spare_06_02_flop1
   FAIL spare_domains          each cluster in the domain of its catchment, 2 taken over so that each domain has two: u_clock_reset\/u_mux_qtr\/u_cell raised in 1 clusters beyond two, spare_00_00 on u_clock_reset\/u_mux_qtr\/u_cell in a catchment of u_clock_reset\/u_mux_smp\/u_cell
   FAIL spare_reach            581 of 57285 cells farther than 18 um from a cluster of their domain, the farthest 22.2 um (u_core\/g_tone\[3\].u_tone\/u_mix_c1\/part0\[1\]$_DFF_P_ at 56.3 72.0 um)

With ``spare_02_02`` gone, cluster 03_01 also lies in a catchment where
``clk_qtr`` registers are the most, which the ``spare_domains`` item reports.

Equivalence
-----------

Sign-off's ``structure`` check finds nothing to list for the spares. Their
open outputs and tied inputs are not reported as constant outputs or unread
inputs, so the sign-off configuration has no ``[[allow]]`` entry for them. A
trial with ``[[allow]]`` entries for ``spare_*`` under ``constant_output``
and ``unread_input``, run on 2026-12-23, failed its ``listed`` item with
``2 [[allow]] names that match no finding: constant_output spare_*,
unread_input spare_*``.

Sign-off's ``equiv`` check compares the final netlist with the synthesized
one, with ``scan_en`` and ``scan_mode`` at 0. On the previous candidate, whose
spare flip-flops had D tied low (sign-off run ``build/signoff/full1``), its
``registers`` item could not decide the next state of 42 spare flip-flops,
all on the divided clocks::

   registers  42 of 10552 registers' next states are undecided: spare_03_00_flop3, spare_03_01_flop3, spare_03_02_flop0, spare_03_02_flop2, spare_03_02_flop3 and 37 more

With D tied high (commit e61e04a) the check proves every register of the
release 1.2 candidate (run ``build/signoff/full2``)::

   registers  10551 of 10551 registers' next states proved equal to the synthesised netlist
   clocks     10491 of 10491 registers' clocks and edges proved equal to the synthesised netlist

Why a constant 1 is decided where a constant 0 was not was not looked into.
Tying D high costs nothing, because a change rewires D in either case.

The ``rtl`` check, which compares the final netlist with the RTL, passes on
the same run. As on release 1.1, it is not a full proof. Its note reads
``401 of 32856 compare points rest on 20000 random cycles``, the named ones
being the solver's ``product`` registers, and its ``random`` item found ``0
differences from the RTL in 64 random runs of 20000 cycles``. The report
names only the first three of the 401, so it does not show whether spare
flip-flops are among them.

The placed-netlist proof of CI (``make equivalence-placed``) compares the
placed netlist with the RTL with registers free, not paired one to one, and
``scan_en`` and ``scan_mode`` at 0. It ran on the candidate's placed database,
in a build folder of its own, on 4 threads in 22 s, and ended with
``Verdict: EQUIVALENT (exit 0)``. Its 1,669 compare points include the 139
outputs and the 1,184 macro input pins. The placed netlist holds 250 more
storage elements than the reference (10,812 against 10,562), which are the
200 spare flip-flops and the 50 spare clock gates. While ``scan_en`` is 0 they
reach no compare point, because a spare flip-flop drives only the scan input
of the next one on its chain, so the proof passes without naming them and
says nothing about them.

Hold cells and placed cells
---------------------------

Two targets of release 1.2 are missed. The layout has 1,207 hold cells
against the 1,000 aimed at (release 1.1: 716), and 60,144 placed cells
against 59,819, which is release 1.1's 58,419 with the 1,100 spares and 300
more. Of the 625 cells beyond release 1.1 and the spares, 491 are hold cells.
``make hold-classes`` on the candidate puts 952 of them after the tree (541 in
release 1.1), 238 at global routing and 17 in the ECO. The largest classes
are data paths from ``clk_half`` into ``clk_qtr`` (188) and from ``clk_smp``
into ``clk_half`` (113), the write data of the statistics memories of tone 1
(105, at ``u_power_mem`` and ``u_sum_mem``), and shift-mode paths from
``hclk`` into ``clk_smp`` (151). Spare flip-flops are now the latest sinks of
``clk_smp`` (``spare_09_00_flop3``, 330.3 ps) and were the latest of
``clk_qtr``, whose insertion rose from 356.5 to 367.3 ps, so the divided trees
stretch to reach clusters far from their domain's registers.

Hanging the spare clock gates on the nearest leaf net of their tree after the
tree was built, so that the tree builder no longer balanced them, was tried in
a scratch build of the same sources. It gave 1,802 hold cells and 60,721
placed cells, and was dropped. The memory gate of tone 1's statistics
memories stands 27.7 um from its memory at 334.4 ps against a target of
338.8 ps, so the lead of 25 ps held at the tree stage. Why its write data
still needed hold cells after routing was not found. Both figures stay open
in ``tb/pending``.

Not checked
-----------

* The whole sign-off of the candidate (``build/signoff/full2``) failed on
  ``record`` alone, whose figures were still release 1.1's. The recorded run
  of ``make signoff`` on a clean clone of 945b0db gave the same figures and
  passed (run record Metal-only change of release 1.3, section Release).
* The clock tree power that the spare gates cause is an estimate from pin
  capacitance. The wire to each gate is left out.
* The floorplan check is meant for the placed DEF. On the final DEF its
  spare items give the figures above, but its chain and M7 items fail there.
  That was not looked into further. The chains of the final netlist are
  checked by the scan shift simulation of ``make checks``.
* Whether the mix carries the ``TONE_MASK`` change is the subject of the
  run record Metal-only change of release 1.3, and is not judged here.
