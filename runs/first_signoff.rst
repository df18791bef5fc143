First routed layout and sign-off
================================

The synthesized netlist (TONES = 4) was taken from placement to GDS by
``make -f tools/flow.mk flow-finish`` at commit 28e499e, and the whole sign-off
ran on the result with ``signoff run signoff/qrx.toml --out build/signoff/full``.
The functional mode met setup and hold at every corner, and all layout checks
passed. Five checks failed, on scan inputs, on configuration that did not yet
exist, and on the missing run record. Figures that involve the memories rest on
their typical-only views and are estimates.

Flow
----

Runtimes are wall time on eight threads. Cells exclude taps, fill and the 12
memories. Utilization counts cells, taps and memories over the core.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - runtime (s)
     - result
   * - detailed placement
     - 55,416
     - 54.1%
     - 27
     - clk_smp +18 ps with ideal clocks
   * - clock trees, before repair
     - 56,172
     - 54.8%
     - 28
     - 2,158 hold cells added in the repair after the tree
   * - global route and repair
     - 59,820
     - 55.8%
     - 10
     - no overflow, 1,278 more hold cells
   * - detailed route
     - 59,820
     - 55.8%
     - 12
     - 0 violations
   * - fill, final report, GDS
     - 59,820
     - 55.8%
     - 25
     - 77,599 fill cells, setup +30 ps by the flow's own extraction

The first detailed route left two M4 spacing markers where the two statistics
pairs of each row abut. A memory is 309.6 sites wide, so rounding to the site grid
left 20 nm between them. The second pair now starts one site further east (74 nm),
and the route came out clean.

Clock trees
-----------

The project's clock check (``make -f mk/checks.mk check-clocks``, on sign-off's
extracted parasitics) passed at SS and FF.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - value (ps)
     - limit (ps)
   * - insertion, clk_smp
     - 282
     - 350
   * - insertion, clk_half and clk_qtr
     - 335 and 332
     - 420
   * - skew, clk_smp, clk_half, clk_qtr, hclk
     - 38, 61, 38, 11
     - 80
   * - worst crossing skew (clk_smp to clk_qtr)
     - 69
     - 80

The mean arrival at the registers was 240 ps on clk_smp against 281 and 298 ps
on the divided clocks. The tree script aimed clk_smp at the divided clocks' mean
by the placement estimate, and the divided clocks came out about 45 ps later
after routing than that estimate gave them.

Sign-off
--------

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 40 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  crossings    1 of 2 items passed, 129 s
           fail unlisted/func: 543 crossings with no [[crossing]] entry
   FAIL  electrical   12 of 13 items passed, 218 s
           fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[10], ...
   FAIL  slack        39 of 42 items passed, 225 s
           fail hold/shift/SS: -0.052198 ns (at least 0), scan_in[12] to u_core/g_tone[1].u_tone/u_calib/u_solver/slot[7]$_SDFFE_PP0P_/SI; 7 of 22081 endpoints miss
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL qrx (not signed off): 24 passed; failed: structure, crossings, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - SS
     - 0.036
     - 0.021
   * - func
     - TT
     - 0.287
     - 0.014
   * - func
     - FF
     - 0.333
     - 0.007
   * - shift
     - SS
     - 2.737
     - -0.052
   * - shift
     - TT
     - 2.825
     - -0.039
   * - shift
     - FF
     - 2.873
     - -0.035

No setup endpoint failed, so TNS is zero in both modes. Static IR drop was 2.17%
(15.2 mV) from 85 feed points a rail on the M7 straps, with a workload power of
66.5 mW, of which 50.2 mW is the memories' stated power. DRC found no marker
outside the rules that stock blocks break, and LVS, routing, equivalence, gate
simulation and mutants passed.

Misses and fixes
----------------

The scan stitch joins 15 of the 16 scan inputs straight to the first flip-flop of
their chain. Those ports have no buffer, which fails the electrical check, and hold
repair cannot pad a net that a port drives, so seven chain heads missed hold in
shift mode by up to 52 ps. The repair after the tree now puts a buffer on every
input port that lacks one before it repairs hold.

``ahb_htrans[0]`` is unread because the slave treats NONSEQ and SEQ alike, and it is
now listed under ``[[allow]]``. The crossings between ``hclk`` and the core had no
entries, and are now listed by scheme, with their reasons, from the drafts that the
run wrote. The run record needs a run with ``--record``.

Each miss stands in ``signoff/pending`` until a run clears it.
