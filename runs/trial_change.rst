Trial change from spares at full reach on the release 2.0 candidate
===================================================================

A metal-only change can swap no threshold, so its paths must meet the period
through the spares and the wire that reaches them. The change paths of release
1.3 ran through LVT spares and wires up to 18 um longer than synthesis placed
them, and kept at least +27 ps at 909 ps, which is about -47 ps at 833 ps. The
logic spares of release 2.0 are therefore SLVT. This trial applies a change from
spares at their full reach to a 2.0 candidate with the metal-only stage and times
it at 833 ps in both modes at SS and FF, while the base can still change.

Change list
-----------

``tests/cases/mask_eco/full_reach.tcl`` writes the list from the base DEF and its
parasitics (``make -f tools/flow.mk full-reach-changes``). It takes eight
clusters, five of ``clk_smp`` and one each of ``clk_half``, ``clk_qtr`` and
``hclk``, each time the cluster of the clock farthest from those already taken. A
change takes its spares from the nearest cluster of its logic's clock, so each
cluster is given the farthest register whose nearest cluster of its own clock it
is, between 80% of the 18 um reach and the reach (from the cluster's centre, as
the floorplan check measures it). A register whose D path has 60 to 200 ps of
setup slack at SS is preferred, so that the trial is made on paths whose slack a
change can use up. In the clusters taken for the divided clocks and ``hclk`` no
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
     - 22.9
     - 24.7
     - INVx1, INVx1
   * - 2
     - ``spare_05_01``
     - clk_half
     - tone 1 ``u_calib/u_stats/held_last``
     - 16.7
     - 25.6
     - 24.1
     - BUFx2
   * - 3
     - ``spare_08_04``
     - clk_qtr
     - tone 3 ``u_calib/u_solver/kstat_bits[3]``
     - 17.3
     - 14.2
     - 18.1
     - INVx1, INVx1
   * - 4
     - ``spare_00_00``
     - clk_smp
     - tone 0 ``u_nco/sin1_magnitude[4]``
     - 16.4
     - 24.1
     - 23.2
     - BUFx2
   * - 5
     - ``spare_09_01``
     - clk_smp
     - tone 1 ``u_integrator/part_i0[5]``
     - 16.6
     - 19.3
     - 22.2
     - INVx1, INVx1
   * - 6
     - ``spare_02_01``
     - clk_smp
     - tone 1 ``u_boxcar/bin_i[8]``
     - 15.8
     - 20.4
     - 22.1
     - BUFx2
   * - 7
     - ``spare_07_00``
     - clk_smp
     - tone 0 ``u_integrator/window_sum[27]``
     - 15.4
     - 23.2
     - 21.7
     - INVx1, INVx1
   * - 8
     - ``spare_00_02``
     - clk_smp
     - tone 3 ``u_mix_c0/product[20]``
     - 16.1
     - 25.2
     - 23.5
     - BUFx2

Every path uses the cluster's XOR2x1 and AO22x1 and its output spares, all SLVT,
and its SDFHx1 flip-flop, which is LVT. The distance is the straight line from
the cluster's centre to the register, and the routed nets are 14.2 to 25.6 um
long each way. The XOR output net is 0.2 um and the net into the spare flip-flop
2.7 to 3.1 um.

Stage
-----

The base is the 2.0 candidate built from 7827bb6 on eight threads, 60,256 cells of
which 1,100 are spares, 9,166.2 um² of cell area, with final DEF sha256
``09713b25...``. Its build was copied once into this trial's build folder and
recorded in a scratch record (``make -f tools/flow.mk record-base
BASE_RECORD=build/trial/base_layout.txt``), so ``tools/base_layout.txt`` keeps its
own base. ``make -f tools/flow.mk flow-mask
MASK_CHANGES=build/eco/trial/full_reach.changes
BASE_RECORD=build/trial/base_layout.txt MASK_CORES=4`` took 52 s. The detailed
router left one spacing violation on M2 after its first pass and none after the
second. A second run gave the same final DEF (sha256 ``8479c713...``).

.. code-block:: text

   base layout: build/flow/results/asap7/qrx/eco/6_final.def matches build/trial/base_layout.txt
   change lists: 160 edits, 28 nets created, 60 nets touched
   held nets: 65276, nets to route: 60
   layers changed: M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5

The 60 routed nets gained 510.8 um of wire, mostly on M4 to M6 (M2 -31.9 um, M3
-17.8 um, M4 +188.2 um, M5 +290.8 um, M6 +81.4 um) and 370 vias. The tie nets of
the eight clusters are among the touched nets.

Timing
------

Sign-off's timing ran on the trial layout and on its base, each with a scratch
configuration that holds ``signoff/qrx_1200.toml`` and ``signoff/qrx_layout.toml``
with ``[files]`` on the layout (``build/trial/qrx_1200_trial.toml`` and
``qrx_1200_base.toml``, not committed, run as ``signoff run ... --only
slack,electrical``, out folders ``build/signoff/trial`` and
``build/signoff/trial_base``, moved to ``build/candidate1/`` when the later build
below was copied in). Both passed.

.. code-block:: text

   base:  PASS  electrical   13 of 13 items passed, 170 s
   base:  PASS  slack        42 of 42 items passed, 171 s
   base:  figures: period_ns=0.833 setup_slack_ns=0.029418 hold_slack_ns=0.005413
   trial: PASS  electrical   13 of 13 items passed, 170 s
   trial: PASS  slack        42 of 42 items passed, 171 s
   trial: figures: period_ns=0.833 setup_slack_ns=0.001219 hold_slack_ns=0.005412
   trial: setup/func/SS 0.001219 ns (at least 0), u_core/g_tone[3].u_tone/u_mix_c0/part1[0]$_DFF_P_/QN to u_core/g_tone[3].u_tone/u_mix_c0/product[20]$_DFF_P_/D

The slacks below are those of sign-off at each endpoint, from the endpoint tables
that both runs wrote under ``timing/``. Hold in shift mode equals that in
functional mode except where given.

.. list-table:: D paths through the XOR and AO22, base and trial (ps)
   :header-rows: 1

   * - path
     - setup func SS
     - setup shift SS, trial
     - hold func FF
     - hold shift FF
   * - 1
     - 2,229.5 to 2,123.4
     - 9,398.4
     - 35.4 to 87.8
     - as func
   * - 2
     - 559.7 to 477.5
     - 9,390.8
     - 21.4 to 59.8
     - 18.5 to 56.9
   * - 3
     - 449.7 to 377.2
     - 9,309.9
     - 46.0 to 78.7
     - 63.1 to 95.8
   * - 4
     - 110.9 to 27.8
     - 8,919.8
     - 78.6 to 118.6
     - as func
   * - 5
     - 201.8 to 119.7
     - 9,011.7
     - 84.2 to 124.0
     - as func
   * - 6
     - 128.7 to 55.5
     - 8,947.5
     - 46.9 to 84.4
     - as func
   * - 7
     - 181.7 to 101.3
     - 8,993.3
     - 61.7 to 101.4
     - as func
   * - 8
     - 93.1 to 1.2
     - 8,893.2
     - 58.0 to 105.1
     - as func

.. list-table:: Register outputs into the spare flip-flops (ps), and the wire of the output net
   :header-rows: 1

   * - path
     - setup func SS, trial
     - hold func FF, trial
     - hold shift FF, trial
     - output net (um)
     - worst setup through the output, func SS
   * - 1
     - 2,236.3
     - 39.2
     - 39.2
     - 7.2 to 28.5
     - 675.8 to 642.5
   * - 2
     - 1,431.2
     - 42.7
     - 42.7
     - 1.4 to 25.6
     - 1,370.3 to 1,327.5
   * - 3
     - 3,038.4
     - 47.3
     - 47.3
     - 35.0 to 54.7
     - 380.3 to 336.3
   * - 4
     - 624.0
     - 50.6
     - 50.6
     - 5.4 to 27.6
     - 303.6 to 273.6
   * - 5
     - 620.7
     - 43.2
     - 43.2
     - 4.5 to 22.0
     - 48.5 to 19.7
   * - 6
     - 594.9
     - 45.3
     - 45.3
     - 19.9 to 33.7
     - 388.4 to 366.0
   * - 7
     - 595.5
     - 58.6
     - 58.6
     - 31.1 to 47.1
     - 170.5 to 151.0
   * - 8
     - 608.1
     - 41.6
     - 41.6
     - 14.5 to 26.0
     - 413.8 to 403.3

The last column is the worst setup of every path through the register's output,
from ``make -f tools/flow.mk full-reach-paths`` in the router's timer on
sign-off's parasitics. That timer gave the spare flip-flops' slacks within 0.1 ps
of sign-off and the D paths' within 5.6 ps.

Later build
-----------

The same commands ran again on a later build in the candidate's folder, from the
same commit with clock tree settings that were still being varied there (final
DEF sha256 ``baa5ce88...``, 60,115 cells, 9,196.3 um²). The generator took the
same clusters and six of the same eight registers. The stage routed the 60 nets with
no violation, and sign-off's timing failed on two of the changed paths.

.. code-block:: text

   base:  figures: period_ns=0.833 setup_slack_ns=0.03248 hold_slack_ns=0.004654
   trial: FAIL  slack        41 of 42 items passed, 154 s
   trial:   fail setup/func/SS: -0.031301 ns (at least 0), u_core/g_tone[1].u_tone/u_integrator/kernel_word[11]$_SDFF_PP0_/QN to u_core/g_tone[1].u_tone/u_integrator/part_i2[20]$_DFF_P_/D; 2 of 22357 endpoints miss, by 0.05325 ns in all
   trial: figures: period_ns=0.833 setup_slack_ns=-0.031301 hold_slack_ns=0.004656

.. list-table:: D paths on the later build, base and trial (ps)
   :header-rows: 1

   * - path
     - register
     - setup func SS
     - hold func FF
     - spare flip-flop hold FF
   * - 4
     - tone 0 ``u_nco/sin1_magnitude[4]``
     - 118.8 to 36.0
     - 74.2 to 113.3
     - 45.6
   * - 5
     - tone 1 ``u_integrator/part_i2[20]``
     - 68.1 to -31.3
     - 70.4 to 114.9
     - 39.1
   * - 6
     - tone 1 ``u_boxcar/bin_i[8]``
     - 103.0 to 24.3
     - 60.8 to 99.3
     - 51.7
   * - 7
     - tone 0 ``u_integrator/window_sum[15]``
     - 202.6 to 18.1
     - 51.6 to 100.1
     - 33.7
   * - 8
     - tone 3 ``u_mix_c0/product[20]``
     - 84.6 to -21.9
     - 61.9 to 111.7
     - 54.2

Paths 1 to 3 lost 73 to 102 ps of setup and kept over 350 ps, and their spare
flip-flops kept 26.3 to 52.3 ps of hold at FF. Path 7 lost 184.5 ps, because its
D net is driven by the sum output of a full adder, which now drives 21 um:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    4.1  199.6  191.8  958.5 v u_core/g_tone[0].u_tone/u_integrator/_2762_/SN (FAx1_ASAP7_75t_R)
        1    0.4   20.7   48.2 1006.6 v spare_07_00_xor0/Y (XOR2x1_ASAP7_75t_SL)
        1    2.9   27.5   31.3 1038.0 v spare_07_00_mux0/Y (AO22x1_ASAP7_75t_SL)

That excerpt is from the router's timer, which gives 24.8 ps for the path where
sign-off gives 18.1 ps.

Result
------

SLVT spares do not carry every change path at full reach at 833 ps. A round trip
to a cluster at full reach, two nets of 14 to 27 um with an SLVT XOR2 and AO22
between them, cost 72 to 107 ps of setup at SS on both builds, except for 184.5 ps
on one path behind a full adder's sum output. On the
first candidate every path kept positive slack, and path 8, with 93.1 ps in the
base, kept 1.2 ps and became the worst path of the layout (from 29.4 ps). That
passes sign-off's bar of zero but not the release's target of +10 ps. On the
later build paths 5 and 8, with 68.1 and 84.6 ps in the base, failed by 31.3 and
21.9 ps. A change path at full reach therefore needs about 117 ps of setup slack
at SS in the base to keep +10 ps, and more where a weak cell drives the wire to
the cluster. In the later base 770 of the 22,349 setup endpoints of functional
mode at SS have less than 117 ps, and 1,658 less than 185 ps. A change through
such a path must take spares nearer than the full reach, or leave the path's
logic where it is and change another stage.

Hold is not at risk on these paths. The short hops into the spare flip-flops keep
26.3 to 58.6 ps at FF in both modes on both builds, and the D paths gain 33 to
52 ps of hold. The worst hold of each layout is a base path and is unchanged by
the change (5.4 and 4.7 ps).

Tapping a register's output at full reach adds 12 to 24 um to its net. On the
first candidate this cost the other paths from that register 10 to 44 ps of setup
at SS (router's timer), and 28.8 ps on path 5, whose register then kept 19.7 ps.
A change that reads a base signal far from its cluster also slows the base paths
of that signal, and its timing must include them.

Not checked
-----------

* Only the slack and electrical checks of sign-off ran. The frozen, routing,
  antenna, DRC, LVS, equivalence, power and IR checks did not run on the trial.
  The detailed router reported no violation.
* The trial changes the next state of eight spare flip-flops from 1 to a base
  register's value. No output reads them in functional mode, but no equivalence
  check confirmed this.
* The generator ranks registers by the slack of the base flow's own extraction
  in the router's timer, which differs from sign-off by up to 12.6 ps (path 4,
  98.3 against 110.9 ps).
* Paths between clocks, paths through a memory, and a change that needs a
  cluster's clock gate were not tried.
* The next candidate had started to rewrite the candidate's build at its clock
  tree stage when it was copied. The copy's routed and final databases, its hold
  ECO results and its hand-off LEF are the finished candidate's, but its clock
  tree database and log come from the next build, and the clock tree settings of
  the finished candidate could not be confirmed. The later build's settings were
  not committed either.
* make found the candidate's files by the same relative paths as in a build of
  its own, and ran no stage again, because the copied results are newer than the
  hook scripts of this worktree. A copy older than ``flow/hooks/eco.tcl`` or
  ``flow/hooks/modes.tcl`` would make ``record-base`` and ``flow-mask`` rerun the
  hold ECO on it. The copied netlist is older than the worktree's RTL, so a target
  that depends on it would run synthesis again. No rule was missing.
