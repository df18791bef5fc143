Trial change from spares at full reach on the release 2.0 candidate
===================================================================

A metal-only change can swap no threshold, so its paths must meet the period
through the spares and the wire that reaches them. The change paths of release
1.3 ran through LVT spares and wires up to 18 um longer than synthesis placed
them, and kept at least +27 ps at 909 ps, which is about -47 ps at 833 ps. The
logic spares of release 2.0 are therefore SLVT. This trial applies a change from
spares at their full reach to the final 2.0 candidate with the metal-only stage
and times it at 833 ps in both modes at SS and FF.

The trial failed sign-off's setup check at SS on one of its eight paths, by
77.8 ps. It is a trial of the spares and not a change of the design, so no design
change was made for it. The base layout stays as it is.

Base and stage
--------------

The base is the final 2.0 candidate. Its final DEF (sha256 ``e033eab3...``, built
on eight threads) is the base record in ``tools/base_layout.txt`` since 5775896,
and holds 59,595 placed cells, of which 1,100 are spares, with 9,320 um² of cell
area (fill and tap cells not counted). The full sign-off of this layout at 1.2 GHz
(``build/signoff/qrx_1200``) passed every check but ``record``, which has no row
for ``qrx_1200`` yet. It gives a worst setup slack of +35.2 ps in functional mode
at SS, at tone 3 ``u_mix_s0/part0[14]``, and a worst hold slack of +5.4 ps at FF.
The base figures below are taken from the endpoint tables of that run.

The trial ran in the main checkout and its build folder with these commands.

.. code-block:: text

   make -f tools/flow.mk full-reach-changes MASK_CORES=4
   make -f tools/flow.mk flow-mask MASK_CHANGES=build/eco/trial/full_reach.changes MASK_CORES=4
   signoff run build/trial/qrx_1200_trial.toml --only slack,electrical -j 4 --out build/signoff/trial
   make -f tools/flow.mk full-reach-paths MASK_CORES=4

``build/trial/qrx_1200_trial.toml`` is a scratch configuration, not committed. It
holds ``signoff/qrx_1200.toml`` with ``signoff/qrx_layout.toml`` copied to
``build/trial/qrx_layout_trial.toml``, whose ``[files]`` ``def`` and ``gds`` name
``build/flow/results/asap7/qrx/mask/6_final.*``.

The stage read the base only after its hash matched the record, and took about
one and a half minutes to the final GDS. The detailed router left four spacing
violations on M2 after its first pass and none after the second.

.. code-block:: text

   change lists: 160 edits, 28 nets created, 60 nets touched
   held nets: 64603, nets to route: 60
   layers changed: M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5

The 60 routed nets gained 509.5 um of wire and 389 vias, mostly on M4 and M5 (M2
-39.4 um, M3 -13.6 um, M4 +200.8 um, M5 +297.3 um, M6 +64.4 um). The tie nets of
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
     - D net to the cluster (um)
     - back to D (um)
     - output spares
   * - 1
     - ``spare_01_03``
     - hclk
     - ``u_core_link/copy_hold[62]``
     - 17.8
     - 22.7
     - 25.0
     - INVx1, INVx1
   * - 2
     - ``spare_05_01``
     - clk_half
     - tone 1 ``u_calib/u_stats/held_last``
     - 16.7
     - 25.0
     - 24.3
     - BUFx2
   * - 3
     - ``spare_08_04``
     - clk_qtr
     - tone 3 ``u_calib/u_solver/kstat_bits[3]``
     - 17.3
     - 14.3
     - 18.0
     - INVx1, INVx1
   * - 4
     - ``spare_00_00``
     - clk_smp
     - tone 0 ``u_nco/sin1_magnitude[4]``
     - 16.4
     - 24.5
     - 23.2
     - BUFx2
   * - 5
     - ``spare_09_01``
     - clk_smp
     - tone 1 ``u_integrator/part_i2[19]``
     - 15.9
     - 22.2
     - 22.7
     - INVx1, INVx1
   * - 6
     - ``spare_02_01``
     - clk_smp
     - tone 1 ``u_boxcar/bin_i[8]``
     - 15.8
     - 20.3
     - 22.1
     - BUFx2
   * - 7
     - ``spare_07_00``
     - clk_smp
     - tone 0 ``u_integrator/window_sum[27]``
     - 15.4
     - 22.7
     - 21.6
     - INVx1, INVx1
   * - 8
     - ``spare_00_02``
     - clk_smp
     - tone 3 ``u_mix_c0/product[20]``
     - 16.1
     - 24.8
     - 23.9
     - BUFx2

Every path uses the cluster's XOR2x1 and AO22x1 and its output spares, all SLVT,
and its SDFHx1 flip-flop, which is LVT. The distance is the straight line from
the cluster's centre to the register. In the base the eight D nets were 0.2 to
3.8 um long. The XOR output net is 0.2 um and the net into the spare flip-flop
2.6 to 3.0 um.

Timing
------

Sign-off's electrical check passed and its slack check failed on one endpoint.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 713 s
   FAIL  slack        41 of 42 items passed, 714 s
           fail setup/func/SS: -0.07778 ns (at least 0), u_core/g_tone[1].u_tone/u_integrator/bin_i[0]$_DFF_P_/QN to u_core/g_tone[1].u_tone/u_integrator/part_i2[19]$_DFF_P_/D; 1 of 22357 endpoints miss, by 0.07778 ns in all
   figures: period_ns=0.833 setup_slack_ns=-0.07778 hold_slack_ns=0.005428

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
     - hold func FF
     - hold shift FF
   * - 1
     - 2,233.3
     - 2,132.8
     - 100.5
     - 9,407.8
     - 30.9 to 78.6
     - as func
   * - 2
     - 572.9
     - 495.4
     - 77.5
     - 9,394.2
     - 18.4 to 55.5
     - 23.3 to 60.3
   * - 3
     - 420.2
     - 348.7
     - 71.5
     - 9,312.9
     - 61.5 to 94.2
     - 60.5 to 92.7
   * - 4
     - 125.1
     - 42.3
     - 82.8
     - 8,934.3
     - 78.0 to 117.7
     - as func
   * - 5
     - 98.6
     - -77.8
     - 176.3
     - 8,814.2
     - 76.9 to 131.1
     - as func
   * - 6
     - 101.9
     - 24.9
     - 77.0
     - 8,917.0
     - 59.8 to 97.6
     - as func
   * - 7
     - 185.6
     - 107.8
     - 77.8
     - 8,999.8
     - 65.1 to 102.2
     - as func
   * - 8
     - 110.0
     - 11.4
     - 98.6
     - 8,903.4
     - 58.8 to 103.9
     - as func

Path 5 lost 176.3 ps because its D net is driven by the sum output of a full
adder, which now drives the 22 um net to the cluster. In the base that output
drove 0.5 fF, and the adder took 51.8 ps from its input to D in the router's
timer. The lines below are from sign-off's setup report of the trial.

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        1    1.5739    0.0268    0.0168    0.9225 ^ u_core/g_tone[1].u_tone/u_integrator/_3683_/Y (AOI21x1_ASAP7_75t_SL)
        1    5.2976    0.1894    0.1504    1.0729 v u_core/g_tone[1].u_tone/u_integrator/_3684_/SN (FAx1_ASAP7_75t_L)
        1    0.4040    0.0614    0.0478    1.1206 v spare_09_01_xor0/Y (XOR2x1_ASAP7_75t_SL)
        1    3.9576    0.0387    0.0423    1.1629 v spare_09_01_mux0/Y (AO22x1_ASAP7_75t_SL)
                       0.0388    0.0014    1.1643 v u_core/g_tone[1].u_tone/u_integrator/part_i2[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The worst path to each changed D input was also reported in the router's timer
on both layouts, each with the parasitics of its own sign-off run. On the other
seven paths the XOR2 and AO22 took 54 to 62 ps together, the driver of the D net
took 8 to 36 ps more than in the base for the load of the wire, and the slower
edge at D raised the setup time by up to 20 ps. On path 5 the full adder took
98.8 ps more, and its slow edge made the XOR 24 ps slower. That timer gave the D
paths within 7.4 ps of sign-off (path 5, -70.4 against -77.8 ps).

.. list-table:: Register outputs into the spare flip-flops, trial (ps), and the output net
   :header-rows: 1

   * - path
     - spare flip-flop setup func SS
     - spare flip-flop hold func FF
     - spare flip-flop hold shift FF
     - output net (um)
     - worst setup through the output, func SS
   * - 1
     - 2,238.8
     - 38.0
     - 38.0
     - 7.2 to 28.5
     - 674.6 to 643.4
   * - 2
     - 1,452.9
     - 35.2
     - 35.2
     - 1.4 to 25.2
     - 1,391.5 to 1,352.3
   * - 3
     - 3,053.5
     - 35.3
     - 35.3
     - 35.0 to 54.8
     - 395.0 to 363.2
   * - 4
     - 614.8
     - 47.2
     - 47.2
     - 5.5 to 27.9
     - 312.8 to 282.9
   * - 5
     - 622.3
     - 35.7
     - 35.7
     - 19.3 to 28.2
     - 525.1 to 506.2
   * - 6
     - 609.8
     - 49.6
     - 49.6
     - 20.2 to 33.9
     - 394.9 to 380.2
   * - 7
     - 593.6
     - 55.0
     - 55.0
     - 30.9 to 48.5
     - 150.5 to 123.2
   * - 8
     - 621.1
     - 47.0
     - 47.0
     - 14.5 to 26.3
     - 413.3 to 400.9

The spare flip-flops' slacks are sign-off's. Their D inputs are tied in the base,
so they have no base figure. The last two columns are from the router's timer,
base to trial, because sign-off's tables give endpoints and not the worst path
through a register's output. The trial figures come from ``make -f tools/flow.mk
full-reach-paths``, and the base figures from ``full_reach_paths.tcl`` run by
hand on the base DEF with the parasitics of the base sign-off. Outside the eight
changed D inputs, 12 endpoints of sign-off's tables lost more than 10 ps of
setup, at most 43.1 ps (a scan input fed from a tapped output), and each kept at
least 380.3 ps.

Result
------

SLVT spares do not carry every change path at full reach at 833 ps. On this
candidate a round trip to a cluster at full reach, two nets of 14 to 25 um with
an SLVT XOR2 and AO22 between them, cost 71.5 to 100.5 ps of setup at SS, and
176.3 ps on the one path behind a full adder's sum output. Path 5, with 98.6 ps
in the base, failed sign-off by 77.8 ps. Paths 8 and 6, with 110.0 and 101.9 ps in
the base, kept 11.4 and 24.9 ps, just above the release's target of +10 ps.

A change path at full reach therefore needs about 117 ps of setup slack at SS in
the base to keep +10 ps, because the worst round trip from an ordinary driver cost
107 ps over the three builds of the candidate (100.5 ps on this one). Behind a
full adder's sum output it needs about 195 ps (184.5 ps was lost on the later
build below). In this base 745 of the 22,349 setup endpoints of functional mode
at SS have less than 117 ps, and 1,811 less than 195 ps.

A later metal-only change through one of those endpoints must take its spares
from a cluster nearer than the full reach, or place its logic at a stage of the
path that has that slack. A nearer cluster saves only the wire's part of the cost
(8 to 36 ps from an ordinary driver, over 100 ps behind a full adder's sum output),
because the two spare gates alone took 54 to 62 ps. A path with less than about
70 ps of base slack can therefore take no two added levels of spare logic,
however near the cluster.

Hold is not at risk on these paths. The short hops into the spare flip-flops keep
35.2 to 55.0 ps at FF in both modes, and the D paths gain 32.2 to 54.2 ps of hold.
The worst hold of the layout is a base path (``u_window_ctrl/use_freq[21]``, scan
input), which the change leaves at +5.4 ps.

Tapping a register's output at full reach adds 9 to 24 um to its net. This cost
the other paths from that register 12.4 to 39.2 ps of setup at SS in the router's
timer. A change that reads a base signal far from its cluster also slows the base
paths of that signal, and its timing must include them.

Earlier candidates
------------------

The same trial ran on two earlier builds of the candidate. On the first, from
7827bb6 (final DEF sha256 ``09713b25...``), every path kept positive slack. Path
8 (tone 3 ``u_mix_c0/product[20]``) kept +1.2 ps of its 93.1 ps and became the
worst path of the layout, whose base had +29.4 ps. On a later build with clock
tree settings that were still being varied (``baa5ce88...``), sign-off's setup
failed on two changed paths (-31.3 ps from 68.1 ps and -21.9 ps from 84.6 ps),
and a D net behind a full adder's sum output lost 184.5 ps. The round trips from
ordinary drivers cost 72 to 107 ps on those builds, and the generator took the
same clusters and six or seven of the same registers as here.

Not checked
-----------

* Only the slack and electrical checks of sign-off ran on the trial. The frozen,
  routing, antenna, DRC, LVS, equivalence, power and IR checks did not run. The
  detailed router reported no violation.
* The trial changes the next state of eight spare flip-flops from 1 to a base
  register's value. No output reads them in functional mode, but no equivalence
  check confirmed this.
* The generator ranks registers by the slack of the base flow's own extraction
  in the router's timer, which differs from sign-off by up to 13.0 ps (path 4,
  112.1 against 125.1 ps).
* A change from a cluster nearer than the full reach was not tried.
* Paths between clocks, paths through a memory, and a change that needs a
  cluster's clock gate were not tried.
