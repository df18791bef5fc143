Spare coverage
==============

A metal-only change can take its logic only from spare cells near the
registers that it changes, and only where the changed paths have the slack
for the spares and their wire. Releases 2.0 and 2.1 placed spare clusters on
a grid and gave each cluster the clock of most registers around it. Counted
by each register's own clock, many registers of the divided clocks and of
``hclk`` lay far from any cluster of their clock. Release 2.2 plans the
clusters per clock where that clock's registers are, and states a rule that
says which registers can take a change (specification, section Spare cells,
subsections Planning, Domains and clocking, Reach and Rule for a change).
This record gives the counts on the old and new bases, the cluster plans
that were tried, and the trial changes on the new bases.

The first candidate bases were built and signed off in the main checkout's
build from commit 3d54e4d of the flow, on eight threads. The bases of section
New bases are those of the clean-clone record run: ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of 6967c78, eight threads, with the
testbench of 1b30f18 for the 1.2 GHz run of ``qrx`` (README, section Status).

Rule and count
--------------

A register can take a change of the trials' form when it lies within 18 um
of a cluster of its own clock, its D path has at least the floor of its
driver's class (117 ps from an ordinary driver, 215 ps behind a full adder's
sum output or from a class that no trial measured) and the worst path
through its output has at least 56.2 ps, setup at SS at 833 ps. The
specification derives the floors from the two earlier trials.
``make spare-coverage`` counts every register of a layout against its own
1.2 GHz sign-off: D slack from sign-off's endpoint table, output slack from
the router's timer on sign-off's SS parasitics. On every base below that
session matched sign-off within 0.001 ps at every register D pin (10,470 on
``qrx``, 7,939 on ``qrx3``).

The script was seen failing on a cut endpoint table, on a table with every
50th setup row removed (215 D pins then differ from the session), on a
missing SPEF, on an unparsed row and on a 1.1 GHz sign-off folder.

Released bases
--------------

Counted on the final DEFs of release 2.0 (sha256 ``23416995...``) and 2.1
(``d57f4662...``) against their clean-clone sign-offs at 1.2 GHz
(``make spare-coverage`` with ``SPARE_DEF`` and ``SPARE_SIGNOFF`` set to that
clone's build).

.. list-table:: Registers by clock on the released bases
   :header-rows: 1

   * - base
     - clock
     - clusters
     - registers
     - within 18 um
     - farthest (um)
     - under D floor
     - covered by the rule
   * - 2.0 ``qrx``
     - ``clk_smp``
     - 21
     - 5,223
     - 4,558 (87.3%)
     - 45.8
     - 1,108
     - 3,491 (66.8%)
   * - 2.0 ``qrx``
     - ``clk_half``
     - 11
     - 1,420
     - 1,146 (80.7%)
     - 40.6
     - 8
     - 1,137 (80.1%)
   * - 2.0 ``qrx``
     - ``clk_qtr``
     - 16
     - 3,172
     - 3,080 (97.1%)
     - 23.3
     - 4
     - 3,076 (97.0%)
   * - 2.0 ``qrx``
     - ``hclk``
     - 2
     - 661
     - 614 (92.9%)
     - 102.4
     - 0
     - 613 (92.7%)
   * - 2.1 ``qrx3``
     - ``clk_smp``
     - 20
     - 3,979
     - 3,230 (81.2%)
     - 53.7
     - 741
     - 2,442 (61.4%)
   * - 2.1 ``qrx3``
     - ``clk_half``
     - 7
     - 1,065
     - 795 (74.6%)
     - 43.9
     - 3
     - 791 (74.3%)
   * - 2.1 ``qrx3``
     - ``clk_qtr``
     - 11
     - 2,379
     - 2,283 (96.0%)
     - 24.9
     - 0
     - 2,283 (96.0%)
   * - 2.1 ``qrx3``
     - ``hclk``
     - 2
     - 521
     - 470 (90.2%)
     - 74.1
     - 0
     - 469 (90.0%)

Of all registers, 79.4% (``qrx``) and 75.3% (``qrx3``) were covered. By
cause, 1,078 and 1,166 lay beyond reach, 1,061 and 698 were first under
their D floor, 15 and 90 under the output floor, and 5 of each have a D
driven by a tie cell and no timed D path. The plan's figure of 1,332
registers beyond reach came from the release 1.2 layout, whose grid 2.0 keeps
but whose clusters took one clock more for ``clk_smp`` (22, 11, 15, 2); on
the 2.0 layout the project's floorplan check of that release gives the
same within-reach counts as the table.

Cluster plans
-------------

Each plan ran to the tree stage on the same netlist, and two of them to the
end of the flow. Hold cells are counted at the tree, after global route and
after the hold ECO.

.. list-table:: Plans tried, ``qrx``
   :header-rows: 1

   * - plan
     - clusters (cells)
     - hold cells: tree / route / ECO
   * - release 2.0 grid, 10 x 5, clusters fixed before global placement
     - 50 (1,100)
     - 531 / 185 / 33
   * - per clock, planning reach 15 um, clusters placed after global placement
     - 71 (1,562)
     - 1,185 at the tree
   * - as above, with the ``clk_qtr`` registers that capture from ``clk_half`` lifted
     - 71 (1,562)
     - 1,503 at the tree
   * - planning reach 16 um
     - 63 (1,386)
     - 906 at the tree
   * - planning reach 16 um, a gain of 16 registers a cluster
     - 59 (1,298)
     - 916 at the tree
   * - planning reach 17 um
     - 60 (1,320)
     - 2,555 at the tree
   * - planning reach 17 um, divided trees balanced
     - 60 (1,320)
     - 969 / 428 / 25
   * - planning reach 16 um, divided trees balanced (the base)
     - 63 (1,386)
     - 1,001 / 185 / 20
   * - planning reach 16 um, logic placed again around the clusters
     - 63 (1,386)
     - 1,968 at the tree
   * - plan from a first placement, clusters fixed before the final one
     - 87 (1,914)
     - 1,563 at the tree, and a cluster with 1 register of its clock

.. list-table:: Plans tried, ``qrx3``
   :header-rows: 1

   * - plan
     - clusters (cells)
     - hold cells: tree / route / ECO
   * - release 2.1 grid, 8 x 5
     - 40 (880)
     - 383 / 77 / 20
   * - per clock, planning reach 15 um
     - 60 (1,320)
     - 450 / 390 / 118
   * - as above, divided trees balanced (the base)
     - 60 (1,320)
     - 487 / 308 / 71
   * - logic placed again around the clusters
     - 60 (1,320)
     - 685 at the tree
   * - plan from a first placement, clusters fixed before the final one
     - 64 (1,408)
     - 479 at the tree, and a cluster with 5 registers of its clock

The hold cells at the tree were traced to their paths in the router's timer
at FF on the tree databases. On the first ``qrx`` plan, the tree builder gave
the ``clk_qtr`` tree one level more than before (latency 214 to 218 ps
against 196 to 200 ps on release 2.0) and the ``clk_half`` tree one level
less, so the solvers' registers came about 30 ps after the statistics
registers that feed them, and those paths took about 110 hold cells. On the
plan at 17 um they took about 265. The clock hook now puts delay cells
behind the earlier divided clock's mux until ``clk_qtr`` lies between 12 ps
before ``clk_half`` and level with it, which took the 17 um plan from 2,555
to 969 hold cells at the tree. The other large classes are paths between
``clk_smp`` and the divided clocks in shift mode, where ``scan_clk`` reaches
the divided trees without their dividers: from the solvers into the
integrators' threshold registers, and from the integrators into the
statistics registers, each behind clock gates with their own subtrees. No
plan reduced these, and the counts moved by a factor of almost three
between plans that differ by one planning setting, so the base is the plan
with the fewest hold cells through the whole flow, not the result of a
search.

Placing the clusters after global placement changes the placement itself:
on ``qrx3`` the AHB registers came 25 um further south and the core link
24 um, against the layouts of release 2.1, whose clusters stood on the grid
before global placement. Planning from a first placement and fixing the
clusters before the final one kept the released placement style, but the
final placement moved registers away from clusters chosen for them, and the
domain rule then failed on one cluster of each block.

Hold cells and insertion
------------------------

The candidate bases of the plans above missed two targets on both blocks:
hold cells (1,206 against 1,000 on ``qrx``, 866 against 600 on ``qrx3``) and
the ``clk_smp`` insertion at SS (403.3 and 366.3 ps against 350). Each row
below ran the whole flow, tree, route and hold ECO, on eight threads in a
scratch build from the candidate's floorplan, with the plan at 16 um
(``qrx``) and 15 um (``qrx3``). The first two rows used the hooks of
17e1cbe, the others those of 2edfb39 with the settings named. The control
row repeated the candidate's hold cells exactly. The latest ``clk_smp``
sinks are read at SS on the router's extraction of each layout, which read
5.4 ps (register) and 6.4 ps (memory) below sign-off's extraction on the
candidate.

.. list-table:: Attempts, ``qrx``
   :header-rows: 1

   * - run
     - hold cells: tree / route / ECO (total)
     - latest ``clk_smp`` register; memory clock, if later (ps)
   * - control, the candidate's settings
     - 1,001 / 185 / 20 (1,206)
     - 363.2; 396.9
   * - ``clk_smp`` lag 0 ps
     - 1,157 / 404 / 12 (1,573)
     - 347.3; 380.4
   * - scan chains reordered by clock leaf
     - 724 / 120 / 17 (861)
     - 363.4; 396.8
   * - as above, far memory clock reach
     - 732 / 135 / 0 (867)
     - 363.6
   * - as above, divided balance off (the new base)
     - 665 / 184 / 0 (849)
     - 348.1
   * - as above, ``clk_smp`` lag 10 ps
     - 900 / 259 / 0 (1,159)
     - 329.3

.. list-table:: Attempts, ``qrx3``
   :header-rows: 1

   * - run
     - hold cells: tree / route / ECO (total)
     - latest ``clk_smp`` register (ps)
   * - candidate base
     - 487 / 308 / 71 (866)
     - 366.3 at sign-off
   * - scan chains reordered by clock leaf
     - 455 / 272 / 2 (729)
     - 363.4
   * - as above, ``hclk`` 15 ps after ``clk_smp`` in shift mode
     - 624 / 92 / 1 (717)
     - 364.7
   * - as above without the ``hclk`` lag, ``clk_smp`` lag 10 ps
     - 674 / 136 / 37 (847)
     - 345.3
   * - scan order, divided balance off
     - 396 / 370 / 21 (787)
     - 345.3
   * - as above, ``clk_smp`` lag 15 ps (the new base)
     - 603 / 0 / 70 (673)
     - 328.4

The hold cells of the control run's tree stage were traced to the pins they
end at: 463 at data inputs, 445 at scan inputs and the rest at memory and
buffer pins. Along the chains, 4,104 of 10,701 links joined two flip-flops of
one clock leaf and took 11 hold cells; the other 6,597 took 468, because the
timer derates the clock path that the two leaves don't share and a scan
input has no logic in front of it. The clock hook now reorders each chain
after the tree so that the flip-flops of a leaf follow each other, which
made 9,442 links leaf-internal, cut the scan-input hold cells at the tree
from 445 to 144 and left the chain wire at about 40 mm (specification,
section Clock gating and scan).

The ``clk_smp`` insertion follows the delay cells that the tree stage puts
behind its branch to the dividers, about 17.5 ps each at SS, until
``clk_smp`` reaches the divided clocks' mean plus the lag. The balance of
the divided trees put delay cells behind the earlier divided mux and raised
that mean, and on ``qrx`` the tone 2 kernel memory's read clock hung on a
leaf net and came 68 ps after its target at the tree. Without the balance,
and with the far reach, ``qrx`` kept four ``clk_smp`` delay cells instead of
five, and no memory clock came later than the latest register. A lag of
10 ps took one more cell off ``qrx`` and met the insertion by about 15 ps,
but took 310 hold cells more, over the 1,000 of the target, so the ``qrx``
base keeps the lag of 25 ps and its insertion stands a few ps over the limit (see New
bases). On ``qrx3`` a lag of 15 ps leaves two cells, and that run had the
fewest hold cells of all.

In shift mode the ``hclk`` copy registers of the core link feed about 300
``clk_smp`` registers, which took 151 hold cells at the tree on ``qrx3``.
Aiming ``hclk`` 15 ps after ``clk_smp`` in shift mode (flow setting
``QRX_SCAN_CLOCK_LAG``, unset in the bases) cut them to 61, but the tree
stage took 169 more cells at the statistics memories' inputs, and the
setting was left out. The counts moved by up to 250 cells between runs that
differ in one setting, so each base is the run with the fewest hold cells
that met the other targets, not the end of a search.

The clean-clone record run of 6967c78 rebuilt both chosen settings with the
hold ECO's margin raised from 5 to 6 ps (section New bases). ``qrx`` took
665 / 184 / 24 hold cells (873, under the 1,000 of the target) and ``qrx3``
603 / 0 / 96 (699, over its 600). On ``qrx3`` the largest classes are the
shift-mode paths from the ``hclk`` copy registers into ``clk_smp`` (196), the
statistics memory inputs on ``clk_half`` (143), the sample inputs (88) and
``clk_smp`` into ``clk_half`` (83), by ``make hold-classes``. Sign-off's
extraction put the latest ``clk_smp`` register of ``qrx`` at 353.5 ps at SS
(tone 3 ``u_integrator/kernel_word[14]``), 3.5 ps over the limit, with 2,528
``clk_smp`` sinks after 340 ps, in the integrators of tones 1 to 3, window
control and their spare flip-flops: no single late leaf that a local fix
could take up. On ``qrx3`` it is 330.5 ps.

New bases
---------

The new bases come from the clean-clone record run (README, section Status).
Their placement is that of the candidates: the changes after 3d54e4d act at
the clock tree stage and after it (section Hold cells and insertion), and
the hold ECO's margin went from 5 to 6 ps, because at 5 ps the first
clean-clone ``qrx`` layout added no cell at the ECO and kept 3.77 ps of hold
at FF in its sign-off, under the 4 ps asked for.

.. list-table:: Layouts of the new bases (clean clone of 6967c78)
   :header-rows: 1

   * - figure
     - ``qrx``
     - ``qrx3``
   * - final DEF sha256 (``tools/base_layout*.txt``)
     - ``cabdc4f9...``
     - ``0deb70a8...``
   * - clusters (``clk_smp``, ``clk_half``, ``clk_qtr``, ``hclk``)
     - 63 (29, 13, 18, 3)
     - 60 (29, 11, 16, 4)
   * - spare cells
     - 1,386
     - 1,320
   * - placed cells (target)
     - 59,733 (61,500)
     - 47,401 (47,500)
   * - hold cells: tree / route / ECO (target)
     - 665 / 184 / 24 = 873 (1,000)
     - 603 / 0 / 96 = 699 (600), not met
   * - SLVT cells (target)
     - 3.14% (15%)
     - 2.95% (15%)
   * - worst hold at FF, func and shift, sign-off
     - +6.24 ps
     - +6.16 ps

The placed cells are the logic cells that ``make checks`` counts in the final
database (fill, taps and memories left out), and the hold cells come from
``make hold-classes`` on the same build.

.. list-table:: Registers by clock on the new bases (``make spare-coverage``)
   :header-rows: 1

   * - base
     - clock
     - within 18 um
     - farthest (um)
     - under D floor
     - under output floor
     - covered by the rule
   * - ``qrx``
     - ``clk_smp``
     - 5,202 of 5,223 (99.6%)
     - 41.3
     - 1,006
     - 185
     - 4,012 (76.8%)
   * - ``qrx``
     - ``clk_half``
     - 1,412 of 1,420 (99.4%)
     - 29.4
     - 0
     - 0
     - 1,408 (99.2%)
   * - ``qrx``
     - ``clk_qtr``
     - 3,154 of 3,172 (99.4%)
     - 36.3
     - 0
     - 0
     - 3,154 (99.4%)
   * - ``qrx``
     - ``hclk``
     - 660 of 661 (99.8%)
     - 18.1
     - 0
     - 0
     - 659 (99.7%)
   * - ``qrx3``
     - ``clk_smp``
     - 3,970 of 3,979 (99.8%)
     - 38.8
     - 798
     - 91
     - 3,083 (77.5%)
   * - ``qrx3``
     - ``clk_half``
     - 1,058 of 1,065 (99.3%)
     - 26.6
     - 6
     - 0
     - 1,049 (98.5%)
   * - ``qrx3``
     - ``clk_qtr``
     - 2,378 of 2,379 (100.0%)
     - 18.8
     - 0
     - 0
     - 2,378 (100.0%)
   * - ``qrx3``
     - ``hclk``
     - 521 of 521 (100.0%)
     - 14.9
     - 0
     - 0
     - 520 (99.8%)

The farthest registers are tone 0 ``u_integrator/bin_i[13]`` (``clk_smp``),
tone 1 ``u_stats/read_power[7]`` (``clk_half``), tone 2
``u_solver/stat_address[3]`` (``clk_qtr``) and ``u_ahb_regs/dp_error``
(``hclk``) on ``qrx``, and tone 0 ``u_integrator/bin_i[15]``, tone 0
``u_stats/read_sum[56]``, tone 2 ``u_solver/sum_ground[5]`` and
``u_ahb_regs/state[0]`` on ``qrx3``.

On ``qrx`` 88.1% of all 10,476 registers are covered by the rule (48 beyond
reach, 6 with an untimed D, 1,006 under their D floor, 183 more under the
output floor), and on ``qrx3`` 88.5% of 7,944 (17, 5, 804 and 88). The
candidates had 90.5% and 89.8%: the new bases keep less setup at 1.2 GHz
(+19.8 and +26.8 ps against +47.3 and +34.4 ps), and more ``clk_smp``
registers fall under a floor. Nearly all registers that the rule leaves out
are ``clk_smp`` registers under their D floor, in each tone about 105 of the
451 integrator registers, 22 to 45 of each boxcar's 140, 16 to 22 of each
mixer's 72 and 25 to 28 of each oscillator's 197, most behind adders' sum
outputs (406 of the 1,281 sum-driven registers of ``qrx`` are under the sum
floor). The divided clocks and ``hclk`` are 98.5 to 100% covered. The
floorplan check's catchment item stays open on ``qrx`` (306 cells of
combinational logic up to 27.3 um from the nearest cluster) and on ``qrx3``
(1 cell at 19.2 um), in ``tb/pending``; placement did not change.

The floorplan check was seen failing on the bad cases of
``tests/cases/spare_floorplan`` on the candidates' placements, which the new
bases keep, among them ``no_clock_clusters``, which removes the ``hclk``
clusters: ``hclk 0 of 661, under 95%``.

Trials
------

Each trial applied a change list from ``tests/cases/mask_eco/full_reach.tcl``
to its new base with the metal-only stage, and sign-off's slack and
electrical checks ran on the result at 1.2 GHz. The full draw takes
registers covered by the rule, the farthest from their cluster first, in
every clock. The floor draw takes registers 0 to 20 ps above their D floor
in sign-off's slack. The runs were made on the clean clone after its record
run, on 4 threads for the metal-only stage:

.. code-block:: text

   make -f tools/flow.mk BLOCK=qrx record-base
   make BLOCK=qrx spare-coverage
   make -f tools/flow.mk BLOCK=qrx full-reach-changes MASK_CORES=4 MASK_DRAW=full
   make -f tools/flow.mk BLOCK=qrx flow-mask MASK_CHANGES=build/eco/trial/full_reach.changes MASK_CORES=4
   signoff run build/trial/qrx_1200_trial.toml --only slack,electrical -j 4 --out build/signoff/trial
   make -f tools/flow.mk BLOCK=qrx full-reach-paths MASK_CORES=4 MASK_DRAW=full

and the same with ``MASK_DRAW=floor``, then both again with ``BLOCK=qrx3``
(``build/eco/trial_qrx3``, ``build/trial/qrx3_1200_trial.toml``,
``build/signoff/trial_qrx3``). Each ``*_trial.toml`` is a scratch copy of
the grade's sign-off configuration whose layout is the metal-only stage's.
The tables give setup at SS in functional mode in ps: D base from the base
sign-off's endpoint table, D trial and the worst path through the register's
output, its tap included, from the timer that sign-off runs on the trial
sign-off's parasitics.

All four draws passed sign-off's slack and electrical checks (SIGNOFF
PARTIAL, 2 of 2 checks run, the others not run by choice). Over the whole
layout:

.. list-table:: Trials on the new bases, sign-off at 1.2 GHz
   :header-rows: 1

   * - draw
     - paths
     - setup SS, whole layout
     - hold FF, whole layout
     - worst changed or tapped path, setup SS
     - worst changed or tapped path, hold FF, func / shift
   * - ``qrx`` full
     - 8
     - +12.15 ps
     - +6.28 ps
     - +12.2 ps (path 7, output)
     - 30.2 / 26.8 ps
   * - ``qrx`` floor
     - 6
     - +19.90 ps
     - +6.24 ps
     - +50.4 ps
     - 29.5 / 29.5 ps
   * - ``qrx3`` full
     - 8
     - +26.77 ps
     - +5.93 ps
     - +44.8 ps
     - 21.8 / 21.1 ps
   * - ``qrx3`` floor
     - 6
     - +6.53 ps
     - +6.22 ps
     - **+6.5 ps (path 3, D), under +10 ps**
     - 36.1 / 31.4 ps

.. list-table:: Full draw on ``qrx``
   :header-rows: 1

   * - path
     - clock
     - register
     - driver class (D floor)
     - distance (um)
     - D base
     - D trial
     - worst through the output, trial

   * - 1
     - ``hclk``
     - ``u_ahb_regs/state[2]``
     - ordinary (117)
     - 18.0
     - 668.0
     - 559.5
     - 692.3
   * - 2
     - ``clk_half``
     - tone 0 ``u_stats/held_q[3]``
     - ordinary (117)
     - 17.9
     - 533.2
     - 454.6
     - 189.0
   * - 3
     - ``clk_qtr``
     - tone 0 ``u_solver/variance_sum[43]``
     - ordinary (117)
     - 16.5
     - 559.8
     - 458.8
     - 2,102.1
   * - 4
     - ``clk_smp``
     - tone 2 ``u_integrator/bin_i[4]``
     - ordinary (117)
     - 18.0
     - 543.7
     - 451.6
     - 68.1
   * - 5
     - ``clk_smp``
     - tone 2 ``u_nco/sin0_magnitude[1]``
     - ordinary (117)
     - 17.2
     - 134.3
     - 55.3
     - 206.1
   * - 6
     - ``clk_smp``
     - tone 3 ``u_integrator/word_load``
     - ordinary (117)
     - 16.7
     - 242.1
     - 173.7
     - 556.3
   * - 7
     - ``clk_smp``
     - tone 2 ``u_integrator/kernel_word[24]``
     - ordinary (117)
     - 16.5
     - 406.0
     - 332.5
     - 12.2
   * - 8
     - ``clk_smp``
     - ``u_core_link/cfg_freq[108]``
     - ordinary (117)
     - 16.5
     - 674.4
     - 564.9
     - 587.3

The round trips through the spares cost 68.4 to 109.5 ps from ordinary
drivers. Paths 1 and 8 cost 108.5 and 109.5 ps, above the 107 ps from which
the specification derives the ordinary floor of 117 ps, so a register just
at that floor with such a change would keep 7.5 ps rather than 10 ps. Both
lie 16.5 to 18.0 um from their clusters, and their own D paths kept over
550 ps. The floor is listed as short by 2.5 ps and not changed in this
release. Path 7's output, which fed ``part_q1[20]`` with 59.6 ps in the base,
kept 12.2 ps once tapped: the tap cost 47.4 ps there, within the output
floor of 56.2 ps, and 2.2 ps above the 10 ps that a changed path must keep.
Path 4 took its spares 63 um of wire away along its D net, because its D
driver stands far from the register; its D path kept 451.6 ps.

Counted from the output slack of the base's coverage table to the pin slack
of the paths report, the taps of this draw cost 12.4 to 62.6 ps, and those
of the other three draws 11.6 to 45.9 ps. Path 2 cost the most. Its
flip-flop is RVT, its output net was 62.9 um long after the tap, and its
worst output path fell from 251.6 to 189.0 ps. That is 16.4 ps over the tap
cost of 46.2 ps behind the output floor of 56.2 ps, so a register just at
that floor would have kept about -6.4 ps on its tapped path. Path 2 still
kept 189.0 ps and is not a failure of this trial.

.. list-table:: Floor draw on ``qrx``
   :header-rows: 1

   * - path
     - clock
     - register
     - driver class (D floor)
     - distance (um)
     - D base
     - D trial
     - worst through the output, trial

   * - 1
     - ``clk_half``
     - tone 0 ``u_stats/sum_write_data[61]``
     - sum (215)
     - 5.4
     - 227.8
     - 135.7
     - 1,334.8
   * - 2
     - ``clk_smp``
     - tone 2 ``u_nco/sin0_magnitude[1]``
     - ordinary (117)
     - 17.2
     - 134.3
     - 54.3
     - 206.5
   * - 3
     - ``clk_smp``
     - tone 2 ``u_nco/sin1_magnitude[2]``
     - ordinary (117)
     - 16.2
     - 126.7
     - 50.4
     - 272.3
   * - 4
     - ``clk_smp``
     - tone 1 ``u_integrator/part_q2[11]``
     - ordinary (117)
     - 15.6
     - 131.6
     - 58.5
     - 108.0
   * - 5
     - ``clk_smp``
     - tone 1 ``u_mix_c1/part2[11]``
     - ordinary (117)
     - 15.0
     - 133.2
     - 51.8
     - 295.1
   * - 6
     - ``clk_smp``
     - tone 1 ``u_mix_c1/part2[12]``
     - ordinary (117)
     - 15.0
     - 126.9
     - 67.2
     - 386.5

The floor draw on ``qrx`` took six registers: one ``clk_half`` register
(the only one of that clock in the band), five ``clk_smp`` registers from
255 in the band, and none from ``hclk`` and ``clk_qtr``, which had no
register in the band and are reported, not drawn from. Every path just above
its floor kept at least +50.4 ps, with round trips of 59.7 to 92.1 ps.

.. list-table:: Full draw on ``qrx3``
   :header-rows: 1

   * - path
     - clock
     - register
     - driver class (D floor)
     - distance (um)
     - D base
     - D trial
     - worst through the output, trial

   * - 1
     - ``hclk``
     - ``u_ahb_regs/state[0]``
     - ordinary (117)
     - 14.9
     - 626.2
     - 542.5
     - 685.7
   * - 2
     - ``clk_half``
     - tone 0 ``u_stats/mem_write``
     - ordinary (117)
     - 16.1
     - 479.7
     - 404.5
     - 1,304.1
   * - 3
     - ``clk_qtr``
     - tone 2 ``u_solver/sum_excited[38]``
     - ordinary (117)
     - 17.4
     - 1,242.2
     - 1,168.1
     - 520.0
   * - 4
     - ``clk_smp``
     - tone 2 ``u_integrator/kernel_word[6]``
     - ordinary (117)
     - 17.4
     - 457.7
     - 376.7
     - 44.8
   * - 5
     - ``clk_smp``
     - tone 1 ``u_integrator/bin_q[10]``
     - ordinary (117)
     - 17.3
     - 572.7
     - 467.8
     - 52.1
   * - 6
     - ``clk_smp``
     - ``u_core_link/readback[6]``
     - ordinary (117)
     - 16.4
     - 177.6
     - 118.4
     - 628.7
   * - 7
     - ``clk_smp``
     - tone 1 ``u_integrator/bin_q[7]``
     - ordinary (117)
     - 16.3
     - 640.4
     - 568.6
     - 58.7
   * - 8
     - ``clk_smp``
     - tone 1 ``u_integrator/window_sum[20]``
     - sum (215)
     - 16.0
     - 234.8
     - 48.2
     - 195.4

.. list-table:: Floor draw on ``qrx3``
   :header-rows: 1

   * - path
     - clock
     - register
     - driver class (D floor)
     - distance (um)
     - D base
     - D trial
     - worst through the output, trial

   * - 1
     - ``clk_half``
     - tone 2 ``u_stats/square_q[27]``
     - sum (215)
     - 10.9
     - 226.2
     - 77.6
     - 493.1
   * - 2
     - ``clk_smp``
     - tone 1 ``u_integrator/window_sum[20]``
     - sum (215)
     - 16.0
     - 234.8
     - 46.2
     - 190.9
   * - 3
     - ``clk_smp``
     - tone 1 ``u_integrator/window_sum[22]``
     - sum (215)
     - 15.7
     - 223.9
     - 6.5
     - 208.7
   * - 4
     - ``clk_smp``
     - tone 2 ``u_boxcar/pair_q[21]``
     - sum (215)
     - 15.2
     - 216.7
     - 42.7
     - 296.1
   * - 5
     - ``clk_smp``
     - tone 1 ``u_integrator/part_i0[8]``
     - ordinary (117)
     - 14.1
     - 134.1
     - 33.5
     - 113.2
   * - 6
     - ``clk_smp``
     - tone 0 ``u_integrator/part_q1[9]``
     - ordinary (117)
     - 14.0
     - 130.6
     - 56.6
     - 45.8

On the full draw of ``qrx3`` the round trips cost 59.2 to 104.9 ps from
ordinary drivers and 186.6 ps behind the sum output of path 8. Tapping the
outputs of paths 4, 5 and 7 took their worst output paths from 65.5, 86.5
and 79.0 ps to 44.8, 52.1 and 58.7 ps.

The floor draw on ``qrx3`` took one ``clk_half`` register (of 2 in the band)
and five ``clk_smp`` registers (of 167); ``hclk`` and ``clk_qtr`` had none in
the band. Path 3 kept +6.5 ps on its D path, under the +10 ps that a changed
path must keep. Paths 2 and 3 are two registers of one accumulator,
``window_sum[20]`` and ``window_sum[22]``: the tapped output of path 2 starts
the D path of path 3, so that path carries both changes, 217.4 ps in all,
where one change behind a sum output cost 186.6 to 188.6 ps (path 8 of the
full draw and path 2 here). The rule promises one change per path, and the
draw does not keep apart registers whose paths meet. This is a weakness of
the draw and of the rule's wording, listed and not changed in this release.

Release runs
------------

``signoff run signoff/CONFIG.toml --release`` ran on each configuration in
the clean clone brought to e33e4bb, one after the other, each into its own
folder (``build/signoff/release_CONFIG``), after ``make handoff`` had begun
beside the first. All four ended in SIGNOFF PASS with 29 checks passed, the
record check comparing the figures with ``runs/signoff.csv``. The last lines
of each run, in the order ``qrx_1200``, ``qrx``, ``qrx3_1200``, ``qrx3``:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_window_cycles=2048 bench_decision_cycles=13 bench_refresh_cycles=2339 synth_cells=54162 die_area_um2=30099 core_area_um2=28602 cell_area_um2=9261.4 wire_length_um=3.5329e+05 power_mw=44.624 period_ns=0.833 setup_slack_ns=0.019822 hold_slack_ns=0.006241 timed_endpoints=45104 exceptions=16 excepted_endpoints=848 max_delays_ns=5.083
   SIGNOFF PASS qrx_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_window_cycles=2048 bench_decision_cycles=13 bench_refresh_cycles=2338 synth_cells=54162 die_area_um2=30099 core_area_um2=28602 cell_area_um2=9261.4 wire_length_um=3.5329e+05 power_mw=42.89 period_ns=0.909 setup_slack_ns=0.093522 hold_slack_ns=0.006241 timed_endpoints=45104 exceptions=16 excepted_endpoints=848 max_delays_ns=5.159
   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_window_cycles=2048 bench_decision_cycles=13 bench_refresh_cycles=2339 synth_cells=42411 die_area_um2=23304 core_area_um2=21980 cell_area_um2=7192.7 wire_length_um=2.7365e+05 power_mw=33.666 period_ns=0.833 setup_slack_ns=0.026793 hold_slack_ns=0.006163 timed_endpoints=34298 exceptions=16 excepted_endpoints=708 max_delays_ns=5.083
   SIGNOFF PASS qrx3_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_window_cycles=2048 bench_decision_cycles=13 bench_refresh_cycles=2339 synth_cells=42411 die_area_um2=23304 core_area_um2=21980 cell_area_um2=7192.7 wire_length_um=2.7365e+05 power_mw=32.352 period_ns=0.909 setup_slack_ns=0.10049 hold_slack_ns=0.006163 timed_endpoints=34298 exceptions=16 excepted_endpoints=708 max_delays_ns=5.159
   SIGNOFF PASS qrx3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.3 bases
-----------------

Release 2.3 builds both blocks again, with the three synchronous clocks
leaving one root through three clock gates. The counts and trials below ran
in a clean clone at e80c640. Its record run (``make signoff
SIGNOFF_FLAGS=--record`` at 0733da1, eight threads) built and signed off both
bases and ended with exit 0, and the clone was then brought to e80c640, which
changes no flow setting or hook. ``record-base`` wrote the same records as
36992e0 (final DEF sha256 ``982fe187...`` for ``qrx`` and ``276b88a4...`` for
``qrx3``, eight threads). The coverage and path sessions, the draws and the
metal-only stage ran on four threads, and the trial sign-offs with ``-j 4``,
one at a time.

The rule is that of release 2.2 with the floors of release 2.3 (flow
settings ``QRX_SPARE_FLOOR_*`` and ``QRX_SPARE_TAP_COST``): 119.5 ps from an
ordinary driver, 215 ps behind a sum output or from a class that no trial
measured, 72.6 ps through the output, and the tap cost of 62.6 ps added to
the D floor of a register whose output loops back to its own D. The draw now
also passes over a register that lies one register stage before or after a
register drawn before it. Per block, the commands were:

.. code-block:: text

   make -f tools/flow.mk BLOCK=qrx record-base
   make BLOCK=qrx spare-coverage
   make -f tools/flow.mk BLOCK=qrx full-reach-changes MASK_CORES=4 MASK_DRAW=full
   make -f tools/flow.mk BLOCK=qrx flow-mask MASK_CHANGES=build/eco/trial/full_reach.changes MASK_CORES=4
   signoff run build/trial/qrx_1200_trial.toml --only slack,electrical -j 4 --out build/signoff/trial
   make -f tools/flow.mk BLOCK=qrx full-reach-paths MASK_CORES=4 MASK_DRAW=full

then the same with ``MASK_DRAW=floor``, and both again with ``BLOCK=qrx3``.
The draws took their registers from the corrected coverage table below
(``MASK_REGISTERS`` set to it).

Two scripts of e80c640 misread the new clock unit, so the figures below come
from copies of them with the fault mended. Neither copy is in the tree.

* ``scripts/spare_coverage.tcl`` followed every clock pin through all clock
  gates to the root mux, which carries only ``clk_smp`` in functional mode.
  It gave every ``clk_half`` and ``clk_qtr`` register and cluster to
  ``clk_smp`` (on ``qrx``: 65 clusters as 60 ``clk_smp`` and 5 ``hclk``,
  10,474 of 10,476 registers within reach, 9,200 covered), and the full draw
  stopped on the first divided-clock register it met::

     full reach: u_core/g_tone[3].u_tone/u_calib/u_solver/u_divider_q/remainder[42]$_DFF_P_ is on clk_qtr in the layout, on clk_smp in build/checks/spares/registers.tsv

  The copy stops at a clock gate whose output carries a generated clock. On
  the same inputs, the script of 43b080c, which stops at the three root gates,
  writes a register table and summary identical to the copy's on both bases.
  A floor draw on ``qrx`` from the faulty table (five ``clk_smp``
  registers, which are paths 3 to 7 of the floor draw below) passed the
  slack and electrical checks and was set aside.
* ``full-reach-paths`` times functional mode in the router's timer with the
  platform's libraries. Their clock gate arcs carry a when condition, and
  the ``clk_smp`` root gate now has its enable tied high, as the spare gates
  have. Every ``clk_smp`` register and every spare flip-flop was therefore
  unclocked in that session. In the make target's report of the ``qrx``
  full draw, the five ``clk_smp`` paths and every spare flip-flop had no
  functional slack (``-``). The copy reads sign-off's own copies of the
  libraries from the trial's sign-off folder, as
  ``scripts/spare_coverage.tcl`` does. At every changed D pin its setup slack
  lies within 0.05 ps of the trial sign-off's endpoint table. Shift mode is
  timed by the make target as it stands.

Coverage
~~~~~~~~

.. list-table:: Registers by clock on the release 2.3 bases (``scripts/spare_coverage.tcl`` with the root gate fix)
   :header-rows: 1

   * - base
     - clock
     - clusters
     - within 18 um
     - farthest (um)
     - under D floor
     - under output floor
     - covered by the rule
   * - ``qrx``
     - ``clk_smp``
     - 27
     - 5,198 of 5,223 (99.5%)
     - 43.2
     - 1,194
     - 75
     - 3,935 (75.3%)
   * - ``qrx``
     - ``clk_half``
     - 15
     - 1,416 of 1,420 (99.7%)
     - 21.2
     - 4
     - 0
     - 1,408 (99.2%)
   * - ``qrx``
     - ``clk_qtr``
     - 18
     - 3,172 of 3,172 (100.0%)
     - 17.6
     - 0
     - 0
     - 3,172 (100.0%)
   * - ``qrx``
     - ``hclk``
     - 5
     - 661 of 661 (100.0%)
     - 16.1
     - 0
     - 0
     - 660 (99.8%)
   * - ``qrx3``
     - ``clk_smp``
     - 28
     - 3,972 of 3,979 (99.8%)
     - 23.1
     - 918
     - 462
     - 2,642 (66.4%)
   * - ``qrx3``
     - ``clk_half``
     - 11
     - 1,063 of 1,065 (99.8%)
     - 26.1
     - 0
     - 0
     - 1,060 (99.5%)
   * - ``qrx3``
     - ``clk_qtr``
     - 15
     - 2,379 of 2,379 (100.0%)
     - 16.6
     - 0
     - 0
     - 2,379 (100.0%)
   * - ``qrx3``
     - ``hclk``
     - 5
     - 517 of 521 (99.2%)
     - 30.4
     - 0
     - 0
     - 516 (99.0%)

Every clock of both blocks has at least 95% of its registers within reach
of a cluster of its own clock. The farthest registers are tone 0
``u_integrator/bin_i[4]`` (``clk_smp``), tone 1 ``u_stats/read_power[5]``
(``clk_half``), tone 0 ``u_solver/magnitude_or[7]`` (``clk_qtr``) and
``u_core_link/read_hold[1]`` (``hclk``) on ``qrx``, and tone 2
``u_integrator/bin_i[12]``, tone 0 ``u_stats/read_sum[17]``, tone 2
``u_solver/shadow_threshold[38]`` and ``u_core_link/read_data[15]`` on
``qrx3``.

The rule covers 87.6% of the 10,476 registers of ``qrx`` (29 beyond reach, 6
with an untimed D, 1,198 under their D floor, 68 more under the output floor)
and 83.0% of the 7,944 of ``qrx3`` (13, 5, 918 and 411), against 88.1% and
88.5% on the release 2.2 bases. As before, nearly all registers left out are
``clk_smp`` registers of the integrators, boxcars, mixers and oscillators
under their D floor. The output floor rose from 56.2 to 72.6 ps, and on
``qrx3`` it now takes 411 registers first (88 on the 2.2 base), 265 of its 462
in the integrators.

Trials
~~~~~~

Each trial applied the draw's change list to its base with the metal-only
stage, and sign-off's slack and electrical checks ran on the result at
1.2 GHz. All four passed them (SIGNOFF PARTIAL, 2 of 2 checks run, the
others not run by choice). The tables give setup at SS in functional mode in
ps: D base from the base sign-off's endpoint table, D trial and the worst
path through the register's output, its tap included, from the router's
timer on the trial sign-off's parasitics. The worst changed or tapped path
is the lowest of the changed D paths, the paths into the spare flip-flops
and the paths through the tapped outputs. Hold is taken at FF on the same pins.

.. list-table:: Trials on the release 2.3 bases, sign-off at 1.2 GHz
   :header-rows: 1

   * - draw
     - paths
     - setup SS, whole layout
     - hold FF, whole layout
     - worst changed or tapped path, setup SS
     - worst changed or tapped path, hold FF, func / shift
   * - ``qrx`` full
     - 8
     - +29.31 ps
     - +5.26 ps
     - +41.8 ps (path 8, output)
     - 26.4 / 26.7 ps
   * - ``qrx`` floor
     - 7
     - +29.31 ps
     - +5.31 ps
     - +30.9 ps (path 3, D)
     - 33.5 / 33.5 ps
   * - ``qrx3`` full
     - 8
     - +26.71 ps
     - +6.19 ps
     - +74.1 ps (path 6, output)
     - 28.0 / 24.2 ps
   * - ``qrx3`` floor
     - 5
     - +26.72 ps
     - +6.19 ps
     - +30.6 ps (path 2, D)
     - 29.0 / 29.0 ps

Every changed and tapped path kept more than +10 ps of setup at SS and
833 ps and more than +4 ps of hold at FF in both modes. The whole-layout
setup is that of the bases (+29.31 and +26.71 ps). The lowest hold of the
``qrx`` full draw, +5.26 ps against +5.31 ps on the base, is the scan hop from
``spare_02_11_flop2`` to tone 2 ``u_solver/kstat_saturated[3]``, which the
change does not touch.

.. list-table:: Full draw on ``qrx``
   :header-rows: 1

   * - path
     - clock
     - register
     - driver class (D floor)
     - distance (um)
     - D base
     - D trial
     - worst through the output, trial
   * - 1
     - ``hclk``
     - ``u_core_link/read_hold[1]``
     - ordinary (119.5)
     - 16.1
     - 1,735.5
     - 1,632.9
     - 173.3
   * - 2
     - ``clk_half``
     - tone 2 ``u_stats/held_q[15]``
     - ordinary (119.5)
     - 16.5
     - 472.3
     - 401.4
     - 544.4
   * - 3
     - ``clk_qtr``
     - tone 0 ``u_solver/magnitude_or[7]``
     - ordinary (119.5)
     - 17.6
     - 1,128.0
     - 1,024.6
     - 2,778.4
   * - 4
     - ``clk_smp``
     - tone 0 ``u_integrator/kernel_word[21]``
     - ordinary (119.5)
     - 17.6
     - 450.3
     - 367.9
     - 61.9
   * - 5
     - ``clk_smp``
     - tone 0 ``u_integrator/kernel_word[16]``
     - ordinary (119.5)
     - 17.5
     - 369.4
     - 276.0
     - 70.0
   * - 6
     - ``clk_smp``
     - tone 3 ``u_integrator/kr_addr[1]``
     - ordinary (119.5)
     - 16.9
     - 530.1
     - 460.3
     - 121.4
   * - 7
     - ``clk_smp``
     - tone 3 ``u_integrator/bin_index[4]``
     - ordinary (119.5)
     - 16.8
     - 552.4
     - 465.3
     - 459.4
   * - 8
     - ``clk_smp``
     - tone 0 ``u_integrator/bin_q[10]``
     - ordinary (119.5)
     - 16.3
     - 644.7
     - 559.3
     - 41.8

The round trips through the spares cost 69.8 to 103.4 ps (paths 6 and 3).
Counted from the output slack of the coverage table, the taps cost the worst
path through each output 9.7 to 48.2 ps (paths 5 and 1). Path 8, whose
output had 73.6 ps in the base, 1 ps above the output floor, kept +41.8 ps.
Paths 2 and 6 took their spares far along their D nets (101.1 and 117.0 um
of D net after the change), as path 4 of the release 2.2 draw did, and kept
over 400 ps. Five registers were passed over because a net of theirs is
driven by a port, macro or tie or uses a layer above M6 (tone 1
``u_stats/read_power[27]`` and ``[19]``, ``u_integrator/kr_addr[6]`` of
tones 2 and 3, and ``u_window_ctrl/use_scale[18]``).

.. list-table:: Floor draw on ``qrx``
   :header-rows: 1

   * - path
     - clock
     - register
     - driver class (D floor)
     - distance (um)
     - D base
     - D trial
     - worst through the output, trial
   * - 1
     - ``clk_half``
     - tone 1 ``u_stats/square_q[27]``
     - sum (215)
     - 12.2
     - 217.0
     - 42.1
     - 665.7
   * - 2
     - ``clk_qtr``
     - tone 0 ``u_solver/zero_address[4]``
     - ordinary (119.5)
     - 7.7
     - 135.5
     - 66.4
     - 2,854.4
   * - 3
     - ``clk_smp``
     - tone 2 ``u_mix_s1/product[18]``
     - ordinary (119.5)
     - 15.8
     - 125.5
     - 30.9
     - 216.6
   * - 4
     - ``clk_smp``
     - tone 0 ``u_mix_c1/part1[13]``
     - ordinary (119.5)
     - 15.7
     - 120.0
     - 40.8
     - 219.9
   * - 5
     - ``clk_smp``
     - tone 3 ``u_boxcar/sum_q[15]``
     - ordinary (119.5)
     - 15.7
     - 139.3
     - 50.6
     - 136.7
   * - 6
     - ``clk_smp``
     - tone 3 ``u_boxcar/pair_q[24]``
     - carry (215)
     - 15.5
     - 223.4
     - 125.4
     - 351.6
   * - 7
     - ``clk_smp``
     - tone 0 ``u_boxcar/bin_i[12]``
     - ordinary (119.5)
     - 15.1
     - 119.7
     - 44.7
     - 565.5

The floor draw on ``qrx`` took one register of each divided clock (of 5
``clk_half`` and 11 ``clk_qtr`` registers in the band) and five ``clk_smp``
registers of 225 in the band. ``hclk`` had no register in the band and is
reported, not drawn from. Every changed path kept at least +30.9 ps. The
round trips cost 69.1 to 94.6 ps from ordinary drivers, 98.0 ps behind the
carry output of path 6, the first trial of that class, and 174.9 ps behind
the sum output of path 1. The output of path 2 loops back to its own D, whose
worst path through the output now ends there with 2,854.4 ps.

.. list-table:: Full draw on ``qrx3``
   :header-rows: 1

   * - path
     - clock
     - register
     - driver class (D floor)
     - distance (um)
     - D base
     - D trial
     - worst through the output, trial
   * - 1
     - ``hclk``
     - ``u_core_link/read_data[12]``
     - ordinary (119.5)
     - 15.9
     - 666.9
     - 589.6
     - 934.8
   * - 2
     - ``clk_half``
     - tone 1 ``u_stats/sum_write_data[18]``
     - ordinary (119.5)
     - 16.9
     - 644.1
     - 557.1
     - 1,281.8
   * - 3
     - ``clk_qtr``
     - tone 2 ``u_solver/shadow_threshold[38]``
     - ordinary (119.5)
     - 16.6
     - 3,040.7
     - 2,937.6
     - 581.3
   * - 4
     - ``clk_smp``
     - ``u_core_link/readback[27]``
     - ordinary (119.5)
     - 17.9
     - 168.5
     - 88.3
     - 611.2
   * - 5
     - ``clk_smp``
     - ``u_core_link/readback[6]``
     - ordinary (119.5)
     - 17.2
     - 162.8
     - 88.7
     - 618.5
   * - 6
     - ``clk_smp``
     - tone 2 ``u_integrator/kernel_word[19]``
     - ordinary (119.5)
     - 16.9
     - 372.0
     - 290.7
     - 74.1
   * - 7
     - ``clk_smp``
     - tone 0 ``u_integrator/window_integral[3]``
     - ordinary (119.5)
     - 16.5
     - 605.0
     - 536.7
     - 521.4
   * - 8
     - ``clk_smp``
     - ``u_window_ctrl/tag_half``
     - ordinary (119.5)
     - 15.4
     - 601.8
     - 516.1
     - 363.9

On the full draw of ``qrx3`` the round trips cost 68.3 to 103.1 ps (paths 7
and 3), and the taps 5.2 to 43.2 ps on the paths that the outputs already
had. On paths 4 and 5 (``u_core_link/readback[27]`` and ``[6]``) the worst
path through the output after the tap is the new one into the spare
flip-flop, with 611.2 and 618.5 ps. Two registers were passed over for their
nets (``u_core_link/read_data[21]`` and tone 1 ``u_integrator/res_valid``).

.. list-table:: Floor draw on ``qrx3``
   :header-rows: 1

   * - path
     - clock
     - register
     - driver class (D floor)
     - distance (um)
     - D base
     - D trial
     - worst through the output, trial
   * - 1
     - ``clk_smp``
     - ``u_window_ctrl/st_refused_count[8]``
     - ordinary (119.5)
     - 14.0
     - 120.1
     - 39.4
     - 197.2
   * - 2
     - ``clk_smp``
     - tone 1 ``u_nco/sin1_magnitude[5]``
     - ordinary (119.5)
     - 13.9
     - 120.5
     - 30.6
     - 340.3
   * - 3
     - ``clk_smp``
     - tone 1 ``u_integrator/window_sum[7]``
     - ordinary (119.5)
     - 13.5
     - 131.4
     - 69.7
     - 69.9
   * - 4
     - ``clk_smp``
     - tone 0 ``u_nco/sin0_magnitude[3]``
     - ordinary (119.5)
     - 13.5
     - 125.9
     - 43.0
     - 297.3
   * - 5
     - ``clk_smp``
     - tone 1 ``u_integrator/product_sum[13]``
     - sum (215)
     - 13.3
     - 233.6
     - 43.4
     - 95.3

The floor draw on ``qrx3`` took five ``clk_smp`` registers of 184 in the
band. ``hclk``, ``clk_half`` and ``clk_qtr`` had no register in the band.
The round trips cost 61.7 to 89.9 ps from ordinary drivers and 190.2 ps
behind the sum output of path 5. The output of path 1 loops back to its own D,
and its worst path through the output now ends there with 197.2 ps (263.1 ps
in the base).

The two weaknesses of the release 2.2 trials did not recur:

* No round trip exceeded the cost from which its floor is derived. The
  dearest from an ordinary driver cost 103.4 ps (``qrx``) and 103.1 ps
  (``qrx3``) against 109.5 ps, and the two behind a sum output 174.9 and
  190.2 ps against 205 ps. The dearest tap on a path that the output
  already had cost 48.2 ps, against 62.6 ps.
* No path carried two changes. The exclusion passed over no register in any
  of the four draws, after searching 220, 271, 88 and 204 registers one
  stage away from the 8, 7, 8 and 5 drawn. No changed D path starts at
  another drawn register, and no worst path through a tapped output ends at
  one. Two pairs of tapped outputs have their worst paths into one register:
  paths 5 and 8 of the ``qrx`` full draw (tone 0
  ``u_integrator/kernel_word[16]`` and ``bin_q[10]``) into tone 0
  ``u_integrator/part_q0[20]``, with +70.0 and +41.8 ps, and paths 5 and 6
  of the ``qrx`` floor draw (tone 3 ``u_boxcar/sum_q[15]`` and
  ``pair_q[24]``) into tone 3 ``u_boxcar/sum_q[27]``, with +136.7 and
  +351.6 ps. Each of those paths carries one tap, and the exclusion does not
  look at loads that two drawn registers share. ``make check-spare-draw-cases`` passed its
  four cases, among them the release 2.2 pair ``window_sum[20]`` and
  ``window_sum[22]``.

Failed or not run
-----------------

* The trials ran sign-off's slack and electrical checks at 1.2 GHz only, not
  the whole sign-off and not at 1.1 GHz.
* The floorplan check and its bad cases were not run again on the clean
  clone: the placement of the new bases is the candidates', on which they
  ran.
* ``make checks`` fails on ``qrx`` at both grades, in its clock check alone
  (``clk_smp`` insertion 353.5 ps against 350 ps); its crossing report, SLVT
  share, scan shift and four-state checks pass. It ran after the first
  ``qrx_1200`` run and again after that run was made again, with the same
  figures and an unchanged crossing report.
* The hold-cell and insertion attempts ran once each; the counts moved by up
  to 250 cells between settings, and no setting was repeated with other
  seeds or thread counts.
* On the release 2.3 bases the trials ran sign-off's slack and electrical
  checks at 1.2 GHz only. The coverage and the functional path timing came
  from copies of ``scripts/spare_coverage.tcl`` and
  ``tests/cases/mask_eco/full_reach_paths.tcl`` (section Release 2.3 bases).
  ``make spare-coverage`` was not run again from a clone of 43b080c, and
  ``full-reach-paths`` still leaves ``clk_smp`` and the spare flip-flops
  untimed in functional mode.
* The floor draws on the release 2.3 bases drew nothing from ``hclk``
  (``qrx``) or from ``hclk``, ``clk_half`` and ``clk_qtr`` (``qrx3``), which
  had no register in the floor band.
