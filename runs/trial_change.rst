Trial change from spares at full reach on the release 2.0 layout
================================================================

A metal-only change can swap no threshold, so its paths must meet the period
through the spares and the wire that reaches them. The change paths of release
1.3 ran through LVT spares and wires up to 18 um longer than synthesis placed
them, and kept at least +27 ps at 909 ps, which is about -47 ps at 833 ps. The
logic spares of release 2.0 are therefore SLVT. This trial applies a change from
spares at their full reach to the release 2.0 layout with the metal-only stage
and times it at 833 ps in both modes at SS and FF.

The trial failed sign-off's setup check at SS on one of its eight paths, by
1.3 ps, and a second path kept only +2.8 ps, below the release's target of
+10 ps. It is a trial of the spares and not a change of the design, so no design
change was made for it. The release layout stays as it is.

Base and stage
--------------

The base is the release 2.0 layout, built from e4f81f9. Its final DEF (sha256
``23416995...``, built on eight threads) is the base record in
``tools/base_layout.txt`` since d00578f. The clean-clone ``make signoff
SIGNOFF_FLAGS=--record`` of e4f81f9 rebuilt the same DEF and gave ``SIGNOFF PASS
qrx_1200``, with 59,531 placed cells, of which 1,100 are spares, and 9,165.1 um²
of cell area. Its worst setup slack is +34.0 ps in functional mode at SS, at tone
3 ``u_mix_s0/part0[14]``, and its worst hold slack +4.7 ps at FF in both modes.
The base figures below are taken from the endpoint tables of that run
(``build/signoff/qrx_1200`` of the clean clone).

The trial ran in the main checkout and its build folder with these commands.

.. code-block:: text

   make -f tools/flow.mk full-reach-changes MASK_CORES=4
   make -f tools/flow.mk flow-mask MASK_CHANGES=build/eco/trial/full_reach.changes MASK_CORES=4
   signoff run build/trial/qrx_1200_trial.toml --only slack,electrical -j 4 --out build/signoff/trial
   make -f tools/flow.mk full-reach-paths MASK_CORES=4

``build/trial/qrx_1200_trial.toml`` is a scratch configuration, not committed. It
holds ``signoff/qrx_1200.toml`` with ``signoff/qrx_layout.toml`` copied to
``build/trial/qrx_layout_trial.toml``, whose ``[files]`` ``def`` and ``gds`` name
``build/flow/results/asap7/qrx/mask/6_final.*``. The trial's final DEF has sha256
``01fec782...``.

The stage read the base only after its hash matched the record. The detailed
router left one violation after its first pass and none after the second. The
stage's own timing, on the flow's extraction, already showed the miss (-10.8 ps
at the D input of path 7).

.. code-block:: text

   change lists: 160 edits, 28 nets created, 60 nets touched
   held nets: 64551, nets to route: 60
   layers changed: M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
   after the change: func hold at FF 7.3 ps
   after the change: shift hold at FF 6.5 ps

The 60 routed nets gained 521.3 um of wire and 373 vias, mostly on M4 and M5 (M2
-26.0 um, M3 -15.6 um, M4 +186.7 um, M5 +307.4 um, M6 +68.8 um). The tie nets of
the eight clusters are among the touched nets.

Change list
-----------

``tests/cases/mask_eco/full_reach.tcl`` writes the list from the base DEF and its
parasitics. It takes eight clusters, five of ``clk_smp`` and one each of
``clk_half``, ``clk_qtr`` and ``hclk``, each time the cluster of the clock farthest
from those already taken. A change takes its spares from the nearest cluster of
its logic's clock, so each cluster is given the farthest register whose nearest
cluster of its own clock it is, between 80% of the 18 um reach and the reach. A
register whose D path has 60 to 200 ps of setup slack at SS is preferred, so that
the trial is made on paths whose slack a change can use up. The five ``clk_smp``
registers lie in that band. In the clusters of the divided clocks and ``hclk`` no
register at that distance has so little slack, so their paths take the farthest
register with more.

Each path keeps the function. The register's D net is moved to input A of the
spare XOR2, whose input B stays on the cluster's low tie, and the XOR drives A1 of
the spare AO22 with A2 on the high tie, so the multiplexer passes it back to D. The
register's output also drives both spare inverters in series (odd paths) or the
BUFx2 (even paths) into D of the cluster's first spare flip-flop, which leaves the
high tie. That flip-flop drives only the next scan input, so no output reads it in
functional mode, and its hop is a short path of the register's own clock for hold
at FF. The list holds 132 connections and disconnections and creates 28 nets.

.. list-table:: Paths, wire from the routed trial layout
   :header-rows: 1

   * - path
     - cluster
     - clock
     - register
     - distance (um)
     - driver of the D net
     - D net to the cluster (um)
     - back to D (um)
     - output spares
   * - 1
     - ``spare_01_03``
     - hclk
     - ``u_core_link/copy_hold[62]``
     - 17.8
     - INVx1
     - 22.7
     - 25.3
     - INVx1, INVx1
   * - 2
     - ``spare_05_01``
     - clk_half
     - tone 1 ``u_calib/u_stats/held_last``
     - 16.7
     - BUFx4 (hold buffer)
     - 25.0
     - 24.5
     - BUFx2
   * - 3
     - ``spare_08_04``
     - clk_qtr
     - tone 3 ``u_calib/u_solver/kstat_bits[3]``
     - 17.3
     - OA21x2
     - 14.6
     - 18.1
     - INVx1, INVx1
   * - 4
     - ``spare_00_00``
     - clk_smp
     - tone 0 ``u_nco/sin1_magnitude[4]``
     - 16.4
     - INVx1
     - 23.3
     - 23.0
     - BUFx2
   * - 5
     - ``spare_09_01``
     - clk_smp
     - tone 1 ``u_integrator/part_i0[5]``
     - 16.4
     - INVx1
     - 20.0
     - 22.3
     - INVx1, INVx1
   * - 6
     - ``spare_02_01``
     - clk_smp
     - tone 1 ``u_mix_s0/part2[12]``
     - 15.3
     - XOR2x2
     - 19.7
     - 21.0
     - BUFx2
   * - 7
     - ``spare_07_00``
     - clk_smp
     - tone 0 ``u_integrator/window_sum[15]``
     - 15.6
     - FAx1, sum output
     - 21.1
     - 21.0
     - INVx1, INVx1
   * - 8
     - ``spare_00_02``
     - clk_smp
     - tone 3 ``u_mix_c0/product[20]``
     - 16.1
     - AO32x1
     - 26.1
     - 23.6
     - BUFx2

Every path uses the cluster's XOR2x1 and AO22x1 and its output spares, all SLVT,
and its SDFHx1 flip-flop, which is LVT. The drivers of the D nets are RVT but for
path 8 (LVT). The distance is the straight line from the cluster's centre to the
register. In the base the eight D nets were 0.2 to 3.8 um long. The XOR output net
is 0.2 um and the net into the spare flip-flop 2.7 to 3.1 um.

Timing
------

Sign-off's electrical check passed and its slack check failed on one endpoint.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 328 s
   FAIL  slack        41 of 42 items passed, 329 s
           fail setup/func/SS: -0.001304 ns (at least 0), u_core/g_tone[0].u_tone/u_integrator/product_sum[0]$_DFF_P_/QN to u_core/g_tone[0].u_tone/u_integrator/window_sum[15]$_DFF_P_/D; 1 of 22357 endpoints miss, by 0.001304 ns in all
   figures: period_ns=0.833 setup_slack_ns=-0.001304 hold_slack_ns=0.004753

The table gives the slack of each changed D input in the endpoint tables of the
base sign-off and of the trial, and the cost of the round trip to the cluster as
their difference at the same endpoint.

.. list-table:: D paths through the XOR and AO22, base and trial, from sign-off (ps)
   :header-rows: 1

   * - path
     - setup func SS, base
     - setup func SS, trial
     - cost of the round trip
     - setup shift SS, trial
     - hold func FF, base to trial
     - hold shift FF, base to trial
   * - 1
     - 2,235.2
     - 2,138.1
     - 97.1
     - 9,413.1
     - 30.1 to 76.4
     - as func
   * - 2
     - 570.4
     - 487.5
     - 83.0
     - 9,386.1
     - 21.8 to 60.7
     - 26.7 to 65.6
   * - 3
     - 416.2
     - 344.3
     - 71.9
     - 9,308.3
     - 60.8 to 93.8
     - as func
   * - 4
     - 152.8
     - 70.0
     - 82.8
     - 8,962.0
     - 83.3 to 123.2
     - as func
   * - 5
     - 201.5
     - 110.8
     - 90.7
     - 9,002.8
     - 94.7 to 136.7
     - as func
   * - 6
     - 119.4
     - 49.7
     - 69.6
     - 8,941.7
     - 103.5 to 138.2
     - as func
   * - 7
     - 203.5
     - -1.3
     - 204.8
     - 8,890.7
     - 51.7 to 104.9
     - as func
   * - 8
     - 94.3
     - 2.8
     - 91.5
     - 8,894.8
     - 59.0 to 101.9
     - as func

Path 7 lost 204.8 ps because its D net is driven by the sum output of a full
adder, which now drives the 21 um net to the cluster. The lines below are from
sign-off's setup report of the trial.

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        1    1.9192    0.0937    0.0516    0.8046 ^ u_core/g_tone[0].u_tone/u_integrator/_2759_/CON (FAx1_ASAP7_75t_R)
        1    4.8104    0.1602    0.2102    1.0148 v u_core/g_tone[0].u_tone/u_integrator/_2762_/SN (FAx1_ASAP7_75t_R)
        1    0.4160    0.0705    0.0445    1.0593 v spare_07_00_xor0/Y (XOR2x1_ASAP7_75t_SL)
        1    3.1362    0.0327    0.0408    1.1001 v spare_07_00_mux0/Y (AO22x1_ASAP7_75t_SL)
                       0.0328    0.0010    1.1011 v u_core/g_tone[0].u_tone/u_integrator/window_sum[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

Sign-off's reports hold only the worst paths of the layout, so the path to
each changed D input was also reported in the router's timer on both
layouts, each with the parasitics of its own sign-off run. In the base the
adder of path 7 drove 0.5 fF and took 73.4 ps from its input to its sum
output. In the trial it drove 4.8 fF and took 211.1 ps, and its slow edge
made the XOR take 51.7 ps against 21.9 to 25.2 ps on the other paths. The
faster edge at D lowered the setup time by 19 ps, which leaves a cost of
204.3 ps in that timer. On the other seven paths the XOR2 and AO22 took 52.6
to 60.9 ps together, the driver of the D net took 10.8 to 31.6 ps more than
in the base for the load of the wire, and the slower edge at D raised the
setup time by 2 to 9 ps (17.9 ps on path 8, whose worst path now ends on a
rising edge). That timer gave the D paths of the trial within 4.0 ps of
sign-off and those of the base within 5.1 ps (path 4 in both).

.. list-table:: Register outputs into the spare flip-flops, trial (ps), and the output net
   :header-rows: 1

   * - path
     - spare flip-flop setup func SS
     - spare flip-flop hold func FF
     - spare flip-flop hold shift FF
     - output net, base to trial (um)
     - worst setup through the output, func SS, base to trial
   * - 1
     - 2,237.4
     - 38.7
     - 38.7
     - 7.2 to 28.5
     - 674.6 to 642.6
   * - 2
     - 1,445.2
     - 38.6
     - 38.6
     - 1.4 to 25.9
     - 1,389.0 to 1,343.5
   * - 3
     - 3,050.2
     - 36.8
     - 36.8
     - 35.1 to 54.6
     - 407.9 to 370.7
   * - 4
     - 617.2
     - 46.1
     - 46.1
     - 5.4 to 27.7
     - 300.2 to 272.1
   * - 5
     - 603.2
     - 42.1
     - 42.1
     - 3.2 to 21.8
     - 80.8 to 34.6
   * - 6
     - 617.6
     - 39.8
     - 39.8
     - 4.4 to 26.7
     - 463.8 to 433.6
   * - 7
     - 629.9
     - 40.9
     - 40.9
     - 6.2 to 25.3
     - 263.1 to 235.5
   * - 8
     - 620.5
     - 47.6
     - 47.6
     - 14.5 to 26.6
     - 439.9 to 424.3

The spare flip-flops' slacks are sign-off's. Their D inputs are tied in the base,
so they have no base figure. The last two columns are from the router's timer,
because sign-off's tables give endpoints and not the worst path through a
register's output. The trial figures come from ``make -f tools/flow.mk
full-reach-paths``, and the base figures from ``full_reach_paths.tcl`` run by
hand on the base DEF with the parasitics of the base sign-off.

Outside the eight changed D inputs, 36 endpoints of sign-off's tables lost more
than 10 ps of setup at SS, at most 50.4 ps (a scan input). Most of them are the
product registers of tone 1 ``u_integrator``, fed by the register of path 5. The
worst, ``product_i[30]``, fell from 79.1 to 35.0 ps, next to the base's own worst
path (+34.0 ps).

Result
------

SLVT spares do not carry every change path at full reach at 833 ps. On the
release layout a round trip to a cluster at full reach, two nets of 15 to 26 um
with an SLVT XOR2 and AO22 between them, cost 69.6 to 97.1 ps of setup at SS from
an ordinary driver and 204.8 ps behind a full adder's sum output. Path 7, with
203.5 ps in the base, failed sign-off by 1.3 ps. Path 8, with 94.3 ps in the base,
kept 2.8 ps, and path 6 kept 49.7 ps of 119.4 ps.

A change path at full reach therefore needs about 117 ps of setup slack at SS in
the base to keep +10 ps, because the worst round trip from an ordinary driver cost
107 ps over the four builds of the candidate (97.1 ps on this one). Where the net
that it reads is driven by a full adder's sum output it needs about 215 ps, from
the 204.8 ps of path 7, the most lost behind such an output on any build. In the
base sign-off 769 of the 22,349 setup endpoints of functional mode at SS have less
than 117 ps. Of the 1,273 register D inputs that a sum output drives directly, 424
have less than 215 ps, 84 of which are among the 769. So 1,109 endpoints (5.0%)
can take no change at full reach.

A later metal-only change through one of those endpoints must take its spares
from a cluster nearer than the full reach, or place its logic at a stage of the
path that has that slack. From an ordinary driver a nearer cluster saves only the
wire's part of the cost (the 10.8 to 31.6 ps of the driver and a few picoseconds of
setup time), because the two spare gates alone took 52.6 to 60.9 ps. A path with
less than about 70 ps of base slack (83 endpoints) can therefore take no two added
levels of spare logic, however near the cluster. Behind a sum output the wire is
most of the cost (137.7 ps of the adder's delay on path 7), so such a change needs
a cluster close to the adder.

Tapping a register's output at full reach added 12.1 to 24.5 um to its net. This
cost the worst path through that output 15.6 to 46.2 ps of setup at SS in the
router's timer, and 44.1 ps at ``product_i[30]`` in sign-off. A change that reads a
base signal far from its cluster also slows the base paths of that signal, and
its timing must include them.

Hold is not at risk on these paths. The short hops into the spare flip-flops keep
36.8 to 47.6 ps at FF in both modes, and the D paths gain 33.0 to 53.2 ps of hold.
The worst hold of the layout is a base path (``u_window_ctrl/use_freq[21]``, scan
input), +4.73 ps in the base and +4.75 ps with the change.

Earlier candidates
------------------

The same trial ran on three earlier builds of the candidate, always on the same
eight clusters. On the first, from 7827bb6 (final DEF sha256 ``09713b25...``),
every path kept positive slack, and path 8 (tone 3 ``u_mix_c0/product[20]``) kept
+1.2 ps of its 93.1 ps. On a build with clock tree settings that were still being
varied (``baa5ce88...``), sign-off's setup failed on two changed paths (-31.3 ps
from 68.1 ps and -21.9 ps from 84.6 ps). On the candidate before the release
layout (``e033eab3...``), whose clock settings differed only in the memory clock
lead (25 ps against 20), it failed on tone 1 ``u_integrator/part_i2[19]`` by
77.8 ps from 98.6 ps. Round trips from ordinary drivers cost 71.5 to 107 ps on
those builds, and behind a full adder's sum output 184.5 ps (``baa5ce88...``) and
176.3 ps (``e033eab3...``).

Not checked
-----------

* Only the slack and electrical checks of sign-off ran on the trial, and only at
  1.2 GHz. The frozen, routing, antenna, DRC, LVS, equivalence, power and IR
  checks did not run, and the trial was not timed with the 1.1 GHz constraints.
  The detailed router reported no violation at its end.
* The trial changes the next state of eight spare flip-flops from 1 to a base
  register's value. No output reads them in functional mode, but no equivalence
  check confirmed this.
* The generator ranks registers by the slack of the flow's own extraction in the
  router's timer, which differs from sign-off by up to 13.2 ps (path 4, 139.6
  against 152.8 ps).
* The gate and driver delays above and the output columns are the router's
  timer's, not sign-off's. The 1,273 D inputs driven by a sum output were listed
  from the base DEF by hand, with no committed script.
* A change from a cluster nearer than the full reach was not tried.
* Paths between clocks, paths through a memory, and a change that needs a
  cluster's clock gate were not tried.
