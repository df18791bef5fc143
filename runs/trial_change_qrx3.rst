Trial change from spares on the three-tone block
================================================

``qrx3`` carries spare clusters by the rules of release 2.0, with SLVT logic
spares on an 8 x 5 grid and an 18 um reach. This trial applies the change from
spares at full reach of the four-tone trial (run record Trial change from spares
at full reach on the release 2.0 layout) to the ``qrx3`` candidate with the
metal-only stage, and times it at 833 ps in both modes at SS and FF. The
commands, the generator of the change list and the timing script are those of
the four-tone trial. None of them needed a change for ``qrx3``, so the four-tone
trial is unaffected.

Sign-off's slack and electrical checks passed on the trial layout. The worst
setup slack fell from +35.8 ps to +9.5 ps, at the D input of path 6, which is
below the release's target of +10 ps at 1.2 GHz in functional mode at SS. That
path fails the target by 0.5 ps, and path 5 keeps +17.4 ps. Hold is unchanged at
+4.87 ps. It is a trial of the spares and not a change of the design, so no
design change was made for it. The candidate layout stays as it is.

Base and stage
--------------

The base is the ``qrx3`` candidate built from ef473b7 on eight threads. Its
final DEF (sha256 ``d57f4662...``) is the base record in
``tools/base_layout_qrx3.txt`` since c8297a4. A clean clone of a8e03d8, built in
a second checkout on eight threads, gave the same hash. The record check accepts
this DEF, and it refuses the four-tone DEF (sha256 mismatch) and a thread count
of 4. The
base was signed off for slack and electrical at 1.2 GHz from a8e03d8, which
differs from ef473b7 only in the base record, the pending list and the layout
pictures:

.. code-block:: text

   signoff run signoff/qrx3_1200.toml --only slack,electrical -j 4 --out build/signoff/base_qrx3

   PASS  electrical   13 of 13 items passed, 236 s
   PASS  slack        42 of 42 items passed, 237 s
   figures: period_ns=0.833 setup_slack_ns=0.035782 hold_slack_ns=0.004865

Its worst setup slack, +35.8 ps in functional mode at SS, is at tone 0
``u_mix_s1/part1[15]``. Its worst hold slack, +4.87 ps at FF in both modes, is
the scan input of tone 2 ``u_nco/cos0_magnitude[10]`` from ``spare_01_03_flop3``.
Its cell area is 7,037 um² (standard cells less taps, from the flow's final
report), the same in the trial, which only connects placed spares. The base
figures below come from the endpoint tables of that run.

The trial ran in the main checkout and its build folder. The change list and the
stage ran from c8297a4, and the trial's sign-off and the timing script from
a8e03d8.

.. code-block:: text

   make -f tools/flow.mk BLOCK=qrx3 full-reach-changes MASK_CORES=4
   make -f tools/flow.mk BLOCK=qrx3 flow-mask MASK_CHANGES=build/eco/trial_qrx3/full_reach.changes MASK_CORES=4
   signoff run build/trial_qrx3/qrx3_1200_trial.toml --only slack,electrical -j 4 --out build/signoff/trial_qrx3
   make -f tools/flow.mk BLOCK=qrx3 full-reach-paths MASK_CORES=4

``build/trial_qrx3/qrx3_1200_trial.toml`` is a scratch configuration, not
committed. It holds ``signoff/qrx3_1200.toml`` with ``signoff/qrx3_layout.toml``
copied to ``build/trial_qrx3/qrx3_layout_trial.toml``, whose ``[files]`` ``def``
and ``gds`` name ``build/flow/results/asap7/qrx3/mask/6_final.*``. The trial's
final DEF has sha256 ``026043da...``.

The stage read the base only after its hash matched the record. The detailed
router left one violation after its first pass and none after the second. The
stage's own timing, on the flow's extraction, put path 6 at +0.4 ps.

.. code-block:: text

   base layout: build/flow/results/asap7/qrx3/eco/6_final.def matches tools/base_layout_qrx3.txt
   change lists: 160 edits, 28 nets created, 60 nets touched
   held nets: 50206, nets to route: 60
   layers changed: M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
   after the change: func hold at FF 6.5 ps
   after the change: shift hold at FF 6.1 ps

The 60 routed nets gained 515.6 um of wire and 344 vias, mostly on M4 and M5 (M2
-34.7 um, M3 -14.1 um, M4 +167.6 um, M5 +297.0 um, M6 +99.8 um). The whole
stage took 40 s on four threads.

Change list
-----------

``tests/cases/mask_eco/full_reach.tcl`` wrote the list from the base DEF and its
parasitics, by the rules of the four-tone trial. It took five ``clk_smp``
clusters and one each of ``clk_half``, ``clk_qtr`` and ``hclk``, and gave each the
farthest register of its catchment between 14.4 and 18 um whose D path has 60 to
200 ps of setup slack at SS, or the farthest with more. Six registers lie in that
band. The ``hclk`` cluster and ``spare_00_00`` had none at that distance, so paths
1 and 4 have more slack. Unlike the four-tone trial, the clusters of the divided
clocks found registers in the band. ``spare_05_04``, which the floorplan check
counts differently from the spare clock hook (``tb/pending``), stands on
``clk_qtr`` in the layout and serves path 3 as a ``clk_qtr`` cluster.

Each path keeps the function as in the four-tone trial. The D net goes through
the cluster's XOR2 (B on the low tie) and AO22 (A2 on the high tie) back to D,
and the register's output drives the two spare inverters (odd paths) or the
BUFx2 (even paths) into D of the cluster's first spare flip-flop.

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
     - ``spare_01_04``
     - hclk
     - ``u_core_link/copy_hold[86]``
     - 18.0
     - INVx1
     - 22.8
     - 25.0
     - INVx1, INVx1
   * - 2
     - ``spare_06_01``
     - clk_half
     - tone 1 ``u_calib/u_stats/square_q[30]``
     - 14.5
     - XOR2x2
     - 21.5
     - 21.7
     - BUFx2
   * - 3
     - ``spare_05_04``
     - clk_qtr
     - tone 2 ``u_calib/u_solver/u_divider_q/remainder[60]``
     - 16.1
     - AO332x1
     - 22.0
     - 22.6
     - INVx1, INVx1
   * - 4
     - ``spare_00_00``
     - clk_smp
     - tone 0 ``u_boxcar/sum_q[5]``
     - 16.0
     - FAx1, sum output
     - 24.2
     - 22.7
     - BUFx2
   * - 5
     - ``spare_07_04``
     - clk_smp
     - tone 2 ``u_integrator/window_sum[34]``
     - 17.0
     - FAx1, sum output
     - 21.0
     - 22.6
     - INVx1, INVx1
   * - 6
     - ``spare_00_02``
     - clk_smp
     - tone 1 ``u_nco/sin1_magnitude[4]``
     - 15.2
     - OA332x1
     - 19.6
     - 20.7
     - BUFx2
   * - 7
     - ``spare_07_00``
     - clk_smp
     - tone 1 ``u_integrator/product_q[22]``
     - 14.5
     - FAx1, sum output
     - 19.5
     - 19.6
     - INVx1, INVx1
   * - 8
     - ``spare_01_01``
     - clk_smp
     - tone 1 ``u_boxcar/bin_q[2]``
     - 17.8
     - AO21x1
     - 17.3
     - 24.9
     - BUFx2

Registers stand under ``u_qrx``, and tone units under ``u_qrx/u_core``. Every
path uses the cluster's SLVT XOR2x1, AO22x1 and output spares and its LVT SDFHx1
flip-flop. The drivers of the D nets are RVT. In the base the eight D nets were
0.2 to 8.3 um long. The XOR output nets are 0.2 um and the nets into the spare
flip-flops 2.6 to 3.1 um.

Timing
------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 244 s
   PASS  slack        42 of 42 items passed, 245 s
   figures: period_ns=0.833 setup_slack_ns=0.009499 hold_slack_ns=0.004865

   setup/func/SS: 0.009499 ns (at least 0), u_qrx/u_core/g_tone[1].u_tone/u_nco/sin1_address[1]$_DFF_P_/QN to u_qrx/u_core/g_tone[1].u_tone/u_nco/sin1_magnitude[4]$_DFF_P_/D
   hold/func/FF: 0.004865 ns (at least 0), spare_01_03_flop3/QN to u_qrx/u_core/g_tone[2].u_tone/u_nco/cos0_magnitude[10]$_DFF_P_/SI

The table gives the slack of each changed D input in the endpoint tables of the
base sign-off and of the trial, and the cost of the round trip as their
difference at SS.

.. list-table:: D paths through the XOR and AO22, base to trial, from sign-off (ps)
   :header-rows: 1

   * - path
     - setup func SS
     - setup shift SS
     - hold func FF
     - hold shift FF
     - cost of the round trip
   * - 1
     - 2,239.1 to 2,132.2
     - 9,514.1 to 9,407.2
     - 38.0 to 89.1
     - 38.0 to 89.1
     - 106.9
   * - 2
     - 182.9 to 107.0
     - 8,266.9 to 8,191.0
     - 96.0 to 134.2
     - 96.0 to 134.2
     - 75.9
   * - 3
     - 192.1 to 91.1
     - 6,660.1 to 6,559.1
     - 59.3 to 106.1
     - 59.3 to 106.1
     - 101.0
   * - 4
     - 270.9 to 75.9
     - 9,162.9 to 8,967.9
     - 48.3 to 102.7
     - 48.3 to 102.7
     - 195.0
   * - 5
     - 168.1 to 17.4
     - 9,060.1 to 8,909.4
     - 63.4 to 113.2
     - 63.4 to 113.2
     - 150.7
   * - 6
     - 98.7 to 9.5
     - 8,990.7 to 8,901.5
     - 83.9 to 126.5
     - 83.9 to 126.5
     - 89.2
   * - 7
     - 191.1 to 46.5
     - 9,083.1 to 8,938.5
     - 69.9 to 110.8
     - 69.9 to 110.8
     - 144.6
   * - 8
     - 127.7 to 53.8
     - 9,019.7 to 8,945.8
     - 64.5 to 101.1
     - 64.5 to 101.1
     - 73.9

Path 6 ends a 13-level sine table, whose last OA332x1 now drives the 19.6 um net
to the cluster. The lines below are from sign-off's setup report of the trial.

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        1    0.5902    0.0227    0.0468    0.9027 ^ u_qrx/u_core/g_tone[1].u_tone/u_nco/u_sin1_table/_466_/Y (OA331x1_ASAP7_75t_R)
        1    4.3396    0.0756    0.0771    0.9798 ^ u_qrx/u_core/g_tone[1].u_tone/u_nco/u_sin1_table/_467_/Y (OA332x1_ASAP7_75t_R)
        1    0.3998    0.0298    0.0246    1.0044 ^ spare_00_02_xor0/Y (XOR2x1_ASAP7_75t_SL)
        1    2.8590    0.0355    0.0336    1.0380 ^ spare_00_02_mux0/Y (AO22x1_ASAP7_75t_SL)
                       0.0356    0.0009    1.0389 ^ u_qrx/u_core/g_tone[1].u_tone/u_nco/sin1_magnitude[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The path to each changed D input was also reported in the router's timer on
both layouts, each with the SS parasitics of its own sign-off run. That timer
gave the D paths within 7.2 ps of sign-off in the base and within 6.3 ps in the
trial (path 2 in both).

* From an ordinary driver (paths 1, 2, 3, 6 and 8) the XOR2 and AO22 took 55.7
  to 63.5 ps together, the driver took 11.4 to 39.0 ps more than in the base for
  the load of the wire (39.0 ps on the ``hclk`` INVx1 of path 1, which drove
  5.4 fF), and the slower edge at D raised the setup time by 0.9 to 3.5 ps. On
  path 6 the OA332x1 went from 0.5 fF and 48.0 ps to 4.3 fF and 77.1 ps.
* Behind a full adder's sum output (paths 4, 5 and 7) the adder drove 3.3 to
  4.8 fF and took 114.5 to 156.8 ps more than in the base (path 4, 32.2 to
  189.0 ps). Its slow edge made the XOR take 43.7 to 51.7 ps, against 22.7 to
  27.9 ps on the other paths, and the faster edge at D lowered the setup time by
  1.3 to 17.6 ps.

.. list-table:: Register outputs into the spare flip-flops, trial (ps), and the output net
   :header-rows: 1

   * - path
     - spare flip-flop setup func SS
     - spare flip-flop hold func FF
     - spare flip-flop hold shift FF
     - output net, base to trial (um)
     - worst setup through the output, func SS, base to trial
   * - 1
     - 2,242.7
     - 40.7
     - 40.7
     - 6.8 to 29.5
     - 674.9 to 640.3
   * - 2
     - 1,385.0
     - 68.4
     - 68.4
     - 30.4 to 40.9
     - 824.3 to 790.3
   * - 3
     - 3,037.9
     - 34.8
     - 34.8
     - 3.1 to 28.4
     - 2,053.7 to 1,909.2
   * - 4
     - 630.6
     - 42.2
     - 42.2
     - 1.9 to 24.9
     - 243.9 to 209.9
   * - 5
     - 630.9
     - 38.0
     - 38.0
     - 4.3 to 26.5
     - 355.5 to 329.7
   * - 6
     - 622.4
     - 46.5
     - 46.5
     - 15.3 to 26.7
     - 329.8 to 313.2
   * - 7
     - 611.2
     - 47.2
     - 47.2
     - 8.7 to 25.3
     - 212.2 to 190.0
   * - 8
     - 599.5
     - 49.7
     - 49.7
     - 10.3 to 35.6
     - 440.1 to 405.9

The spare flip-flops' slacks are sign-off's. Their D inputs are tied in the base,
so they have no base figure. The last two columns are from the router's timer.
The trial figures come from ``make -f tools/flow.mk BLOCK=qrx3
full-reach-paths`` (``build/eco/trial_qrx3/full_reach_paths.txt``), and the base
figures from the same target with ``FULL_REACH_DEF`` set to the base DEF and
``FULL_REACH_SPEF_DIR`` to ``build/signoff/base_qrx3/parasitics``
(``build/eco/trial_qrx3/full_reach_paths_base.txt``).

Outside the eight changed D inputs, 12 endpoints of sign-off's tables lost more
than 10 ps of setup at SS, at most 47.9 ps (a scan input of tone 2
``u_divider_i``). Each of them is a load of one of the eight tapped register
outputs, such as ``u_core_link/cfg_phase[59]`` (34.5 ps) and tone 1
``u_integrator/bin_q[2]`` (34.2 ps), and the lowest of them kept 406.0 ps. At FF no endpoint lost more
than 1.2 ps of hold in functional mode. In shift mode the scan inputs of the
eight spare flip-flops lost 3.1 to 4.4 ps and kept at least 13.1 ps, and no
other endpoint lost more than 1.2 ps.

Result
------

On the ``qrx3`` candidate a round trip to a cluster at full reach cost 73.9 to
106.9 ps of setup at SS from an ordinary driver and 144.6 to 195.0 ps behind a
full adder's sum output. No path failed sign-off, but path 6, with 98.7 ps in
the base, kept 9.5 ps, below the +10 ps target, and path 5 kept 17.4 ps of
168.1 ps.

These costs fall within the four-tone trial's bounds. A change path at full
reach needs about 117 ps of setup slack at SS in the base to keep +10 ps, from
the worst round trip from an ordinary driver (107 ps over the four-tone builds,
106.9 ps on path 1 here), and about 215 ps behind a sum output (195.0 ps here).
Path 6, with less than 117 ps, is the path that missed. In the ``qrx3`` base
sign-off 534 of the 16,944 setup endpoints of functional mode at SS have less
than 117 ps. Of the 877 register D inputs
that a sum output drives directly, 253 have less than 215 ps, 52 of which are
among the 534. So 735 endpoints (4.3%) can take no change at full reach,
against 5.0% in ``qrx``. 130 endpoints have less than 70 ps, which the two spare
gates alone would use up.

The same follows for a metal-only change of ``qrx3`` as for ``qrx``. Through one
of those endpoints it must take its spares from a nearer cluster or place its
logic where the path has the slack, and behind a sum output it needs a cluster
close to the adder. Tapping a register output at full reach added 10.5 to 25.3
um to its net and cost the worst path through that output 16.6 to 34.6 ps in the
router's timer. Path 3 lost 144.5 ps through its output, with 1.9 ns left,
because the divider register's worst path through its output now ends at its own
changed D input. That path pays for both the tapped output (QN from 93.4 to
126.9 ps at 6.2 fF, and 14.0 ps more in the inverter after it) and the round trip.

Hold is not at risk on these paths. The D paths gained 36.6 to 54.4 ps of hold at
FF, and the spare flip-flop hops keep 34.8 to 68.4 ps in both modes. The worst
hold of the layout is a base path, +4.87 ps before and after the change.

Not checked
-----------

* Only the slack and electrical checks of sign-off ran, on the base and on the
  trial, and only at 1.2 GHz. The frozen, routing, antenna, DRC, LVS,
  equivalence, power and IR checks did not run, and the trial was not timed with
  the 1.1 GHz constraints. The detailed router reported no violation at its end.
* The trial changes the next state of eight spare flip-flops from 1 to a base
  register's value. No output reads them in functional mode, but no equivalence
  check confirmed this.
* The generator ranks registers by the slack of the flow's extraction, which
  differs from sign-off by up to 20.1 ps (path 2, 162.8 against 182.9 ps).
* The gate and driver delays above and the output columns are the router's
  timer's, not sign-off's. The 877 D inputs driven by a sum output and the
  endpoint counts were taken from the base DEF and the endpoint tables by hand,
  with no committed script.
* A change from a cluster nearer than the full reach, paths between clocks,
  paths through a memory and a change that needs a cluster's clock gate were
  not tried.
