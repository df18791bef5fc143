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

The new bases were built and signed off in the main checkout's build from
commit 3d54e4d of the flow, on eight threads. They are candidates: no
clean-clone record run and no release run were made on them (see Not run).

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

New bases
---------

.. list-table:: Layouts of the new bases, from the main checkout's build
   :header-rows: 1

   * - figure
     - ``qrx``
     - ``qrx3``
   * - final DEF sha256 (``tools/base_layout*.txt``)
     - ``4d98906d...``
     - ``d3835e30...``
   * - clusters (``clk_smp``, ``clk_half``, ``clk_qtr``, ``hclk``)
     - 63 (29, 13, 18, 3)
     - 60 (29, 11, 16, 4)
   * - spare cells
     - 1,386
     - 1,320
   * - placed cells (target)
     - 60,233 (61,500)
     - 47,473 (47,500)
   * - hold cells (target)
     - 1,206 (1,000), not met
     - 866 (600), not met
   * - SLVT cells
     - 3.00%
     - 2.93%

The placed cells and hold cells are counted on the final databases after
the hold ECO, fill, taps and memories left out.

.. list-table:: Registers by clock on the new bases
   :header-rows: 1

   * - base
     - clock
     - within 18 um
     - farthest (um)
     - under D floor
     - covered by the rule
   * - ``qrx``
     - ``clk_smp``
     - 5,202 of 5,223 (99.6%)
     - 41.4
     - 931
     - 4,261 (81.6%)
   * - ``qrx``
     - ``clk_half``
     - 1,412 of 1,420 (99.4%)
     - 29.3
     - 1
     - 1,407 (99.1%)
   * - ``qrx``
     - ``clk_qtr``
     - 3,154 of 3,172 (99.4%)
     - 36.3
     - 5
     - 3,149 (99.3%)
   * - ``qrx``
     - ``hclk``
     - 660 of 661 (99.8%)
     - 18.1
     - 0
     - 659 (99.7%)
   * - ``qrx3``
     - ``clk_smp``
     - 3,970 of 3,979 (99.8%)
     - 38.8
     - 713
     - 3,185 (80.0%)
   * - ``qrx3``
     - ``clk_half``
     - 1,058 of 1,065 (99.3%)
     - 26.8
     - 5
     - 1,050 (98.6%)
   * - ``qrx3``
     - ``clk_qtr``
     - 2,378 of 2,379 (100.0%)
     - 18.8
     - 0
     - 2,378 (100.0%)
   * - ``qrx3``
     - ``hclk``
     - 521 of 521 (100.0%)
     - 14.9
     - 0
     - 520 (99.8%)

On ``qrx`` 90.5% of all registers are covered, and on ``qrx3`` 89.8% (718
under their D floor, 71 under the output floor, 17 beyond reach, 5 with a
tied D). Nearly all registers that the
rule leaves out are ``clk_smp`` registers under their D floor: in each tone
about 105 of the 451 integrator registers, 14 to 35 of each boxcar's 140, 14
to 21 of each mixer's 72 and 18 to 31 of each oscillator's 197, mostly
behind adders' sum outputs. The register interface, the core link, window
control and the sample input are 96.5 to 100% covered. The floorplan check's
catchment item stays open on ``qrx`` (306 cells of combinational logic up to
27.3 um from the nearest cluster) and on ``qrx3`` (1 cell at 19.2 um), in
``tb/pending``.

The floorplan check was seen failing on the bad cases of
``tests/cases/spare_floorplan`` on the new placements, among them
``no_clock_clusters``, which removes the ``hclk`` clusters: ``hclk 0 of 661,
under 95%``.

Trials
------

Each trial applied a change list from ``tests/cases/mask_eco/full_reach.tcl``
to its base with the metal-only stage, and sign-off's slack and electrical
checks ran on the result at 1.2 GHz. The full draw takes registers covered by
the rule, the farthest from their cluster first, in every clock. The floor
draw takes registers 0 to 20 ps above their D floor in sign-off's slack.

.. code-block:: text

   make -f tools/flow.mk full-reach-changes MASK_CORES=4
   make -f tools/flow.mk flow-mask MASK_CHANGES=build/eco/trial/full_reach.changes MASK_CORES=4
   signoff run build/trial/qrx_1200_trial.toml --only slack,electrical -j 4 --out build/signoff/trial
   make -f tools/flow.mk full-reach-paths MASK_CORES=4

``build/trial/qrx_1200_trial.toml`` is a scratch copy of
``signoff/qrx_1200.toml`` whose layout is the metal-only stage's.

On ``qrx``, the full draw passed sign-off's slack and electrical checks, with
setup at +38.8 ps and hold at +5.24 ps over the whole layout. Its eight
paths, from sign-off's endpoint tables:

.. list-table:: Full draw on ``qrx``, setup at SS in functional mode (ps)
   :header-rows: 1

   * - path
     - clock
     - register
     - distance (um)
     - D base
     - D trial
     - worst through the output, trial
   * - 1
     - ``hclk``
     - ``u_ahb_regs/state[2]``
     - 17.9
     - 679.1
     - 588.2
     - 677.4
   * - 2
     - ``clk_half``
     - tone 0 ``u_stats/held_q[3]``
     - 17.9
     - 543.9
     - 458.6
     - 214.6
   * - 3
     - ``clk_qtr``
     - tone 0 ``u_solver/variance_sum[43]``
     - 16.5
     - 477.9
     - 384.6
     - 2,119.9
   * - 4
     - ``clk_smp``
     - tone 2 ``u_integrator/bin_i[4]``
     - 17.9
     - 546.9
     - 448.0
     - 85.3
   * - 5
     - ``clk_smp``
     - tone 2 ``u_nco/sin0_magnitude[5]``
     - 17.4
     - 123.2
     - 38.8
     - 381.4
   * - 6
     - ``clk_smp``
     - tone 3 ``u_integrator/word_load``
     - 16.7
     - 359.7
     - 286.4
     - 550.8
   * - 7
     - ``clk_smp``
     - tone 2 ``u_integrator/kernel_word[24]``
     - 16.5
     - 411.4
     - 339.0
     - 73.4
   * - 8
     - ``clk_smp``
     - ``u_core_link/cfg_freq[108]``
     - 16.5
     - 656.0
     - 580.5
     - 599.7

The round trips cost 72.4 to 98.9 ps, within the 107 ps that the ordinary
floor allows. The output column is the router's timer on the trial's sign-off
parasitics. Hold of the changed D paths at FF is 31.3 ps or more in
functional mode. 31 endpoints outside the changed D inputs lost more than
10 ps, none below +38.8 ps.

The floor draw on ``qrx`` took seven registers. ``hclk`` had no register in
the band (0 to 20 ps above its floor), so it was reported and not drawn from;
``clk_half`` had 3, ``clk_qtr`` 11 and ``clk_smp`` 231. It passed sign-off's
slack and electrical checks, setup +33.7 ps and hold +5.39 ps over the whole
layout.

.. list-table:: Floor draw on ``qrx``, D setup at SS in functional mode (ps)
   :header-rows: 1

   * - path
     - clock
     - register
     - driver class (floor)
     - distance (um)
     - base
     - trial
   * - 1
     - ``clk_half``
     - tone 0 ``u_stats/power_word[21]``
     - sum (215)
     - 13.3
     - 220.6
     - 48.6
   * - 2
     - ``clk_qtr``
     - tone 2 ``u_solver/write_address[3]``
     - ordinary (117)
     - 15.6
     - 131.9
     - 45.5
   * - 3
     - ``clk_smp``
     - tone 2 ``u_nco/sin0_magnitude[5]``
     - ordinary (117)
     - 17.4
     - 123.2
     - 33.7
   * - 4
     - ``clk_smp``
     - tone 1 ``u_nco/cos0_magnitude[0]``
     - ordinary (117)
     - 15.8
     - 119.9
     - 41.9
   * - 5
     - ``clk_smp``
     - tone 0 ``u_boxcar/sum_q[6]``
     - sum (215)
     - 15.3
     - 233.3
     - 79.3
   * - 6
     - ``clk_smp``
     - tone 1 ``u_integrator/part_q2[14]``
     - ordinary (117)
     - 14.9
     - 118.6
     - 41.7
   * - 7
     - ``clk_smp``
     - tone 0 ``u_nco/phase0[27]``
     - ordinary (117)
     - 14.8
     - 123.2
     - 38.8

Every path just above its floor kept at least +33.7 ps, so on these paths the
floors hold with 24 to 69 ps to spare. The band does not put every register at
the full reach: the floor draws lie 13.3 to 17.4 um from their clusters. The
sum-output paths cost 154.0 and 172.0 ps, under the 204.8 ps of the earlier
trial.

On ``qrx3`` the full draw ran the same way (``BLOCK=qrx3``, with
``build/trial_qrx3/qrx3_1200_trial.toml``). It passed sign-off's slack and
electrical checks, with setup at +34.4 ps (a base path) and hold at +5.81 ps
over the whole layout.

.. list-table:: Full draw on ``qrx3``, setup at SS in functional mode (ps)
   :header-rows: 1

   * - path
     - clock
     - register
     - distance (um)
     - D base
     - D trial
     - worst through the output, trial
   * - 1
     - ``hclk``
     - ``u_ahb_regs/state[0]``
     - 14.9
     - 631.6
     - 553.1
     - 675.9
   * - 2
     - ``clk_half``
     - tone 0 ``u_stats/mem_write``
     - 16.1
     - 444.4
     - 372.0
     - 1,310.6
   * - 3
     - ``clk_qtr``
     - tone 2 ``u_solver/sum_ground[35]``
     - 17.5
     - 1,269.0
     - 1,200.2
     - 477.3
   * - 4
     - ``clk_smp``
     - tone 2 ``u_integrator/kernel_word[6]``
     - 17.4
     - 455.2
     - 376.4
     - 53.2
   * - 5
     - ``clk_smp``
     - tone 1 ``u_integrator/bin_q[10]``
     - 17.3
     - 584.5
     - 489.7
     - 62.2
   * - 6
     - ``clk_smp``
     - ``u_core_link/readback[6]``
     - 16.4
     - 150.8
     - 69.8
     - 615.3
   * - 7
     - ``clk_smp``
     - tone 1 ``u_integrator/bin_q[7]``
     - 16.3
     - 640.7
     - 566.5
     - 57.8
   * - 8
     - ``clk_smp``
     - tone 1 ``u_integrator/window_sum[20]``, sum output
     - 16.0
     - 231.9
     - 47.5
     - 197.6

The round trips cost 68.9 to 94.7 ps from ordinary drivers and 184.5 ps
behind the sum output of path 8. Tapping the outputs of paths 4, 5 and 7
took their worst output paths from 79.2, 84.8 and 79.0 ps (base, table) to
53.2, 62.2 and 57.8 ps, tap costs of 21 to 26 ps. The floor draw did not run
on ``qrx3`` for want of time.

Not run
-------

* No clean-clone ``make signoff SIGNOFF_FLAGS=--record`` and no
  ``signoff run --release`` ran on the new bases, and ``make handoff`` did
  not run, so the hand-off views are still those of releases 2.0 and 2.1.
  The sign-off figures in the README are from ``make signoff
  SIGNOFF_FLAGS=--record`` in the main checkout's build.
* The hold cell targets are missed on both blocks (1,206 against 1,000 and
  866 against 600), after the attempts above.
* The trials ran sign-off's slack and electrical checks at 1.2 GHz only, and
  the floor draw ran on ``qrx`` only.
* ``make checks`` did not run in full: the clock check ran at 1.2 GHz on both
  blocks and the crossing report of ``qrx`` at 1.2 GHz.
