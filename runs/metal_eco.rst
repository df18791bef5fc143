Metal-only change of release 1.3
================================

Function change
---------------

Release 1.3 adds ``CTRL.TONE_MASK`` (interface chapter, sections Registers and
Where requests meet). A window accepted while bit ``t`` is set gives no
``res_valid[t]`` at its result edge, and the tone's result registers hold. The
mask is taken from the register copy at the accepting edge and travels with the
window's other attributes, so a copy that arrives while the window is in flight
does not touch it. The release 1.2 sources stay in the tree, and the change to
the RTL, the reference model and the testbenches is ``eco/tone_mask.patch``,
which ``make eco-tree`` applies to a copy in ``build/eco/tree``.

The change is laid out for spare cells. Every new flip-flop sits beside
existing registers under the same enable, so it can share their clock gate or
their load condition, and the copy-hold and core copy bits have no reset, as
the other copy registers have none. ``tag_mask`` alone is cleared in the core
reset, for the four-state simulation of the changed netlist (section Change
list below). At ``TONES`` = 4 the change adds 24 flip-flops and no clock
gate.

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 32 20

   * - register
     - module
     - clock
     - load (shared with)
     - reset
   * - ``tone_mask[TONES-1:0]``
     - ``qrx_ahb_regs``
     - hclk
     - ``ctrl_write`` (``irq_enable``)
     - 0 on ``h_rst``
   * - ``mask_hold[TONES-1:0]``
     - ``qrx_core_link``
     - hclk
     - gate ``u_gate_copy_hold``, ``copy_launch`` (``copy_hold``)
     - none
   * - ``cfg_mask[TONES-1:0]``
     - ``qrx_core_link``
     - clk_smp
     - gate ``u_gate_cfg``, ``copy_take`` (``cfg_freq`` and the rest)
     - none
   * - ``window_mask[TONES-1:0]``
     - ``qrx_window_ctrl``
     - clk_smp
     - ``accept`` (``window_swap``)
     - none
   * - ``sample_mask[TONES-1:0]``
     - ``qrx_window_ctrl``
     - clk_smp
     - ``sample_start`` (``sample_swap``)
     - none
   * - ``tag_mask[TONES-1:0]``
     - ``qrx_window_ctrl``
     - clk_smp
     - gate ``u_tag_gate``, ``bin_end`` (``tag_swap``)
     - 0 in the core reset

Existing logic changes in two places. In each tone's integrator
``result_take = result_load && !tag_mask`` replaces ``result_load`` as the
enable of ``u_result_gate`` and as the input of ``res_valid``. The tag of a
window's last bin is loaded 10 cycles before its result edge and the next tag
load comes 16 cycles after it, so ``tag_mask`` still belongs to that window when
the result is loaded. The ``CTRL`` readback gains ``[19:16]``, zero-extended at
``TONES`` = 3 so that bit 19 reads 0. The new ``hclk`` bits ``mask_hold`` join
the register copy's qualified crossing entry in ``signoff/qrx_mask.toml``.

Sign-off configuration
----------------------

``signoff/qrx_mask.toml`` includes the same locked ``signoff/qrx.limits.toml``
and holds the function side of release 1.3. Sign-off reads every path of a
design description from the repository root, so ``make eco-tree`` also writes
``build/eco/design.json``, the patched description with its RTL, model and
testbench paths pointing into ``build/eco/tree``. The macro models are those of
the copy. Sign-off's lock check compares the locked limits file for this
configuration, and it judges no include of a limits file of its own name,
because no ``qrx_mask`` limits file is locked (checked on a scratch copy beside
a copy of the locked files).

Testbench against release 1.1
-----------------------------

The patched testbench and model differ from release 1.1 (37936c4) as below.
No run, check or tolerance is removed. Every changed line extends a check to
the mask: the expected ``res_valid`` becomes the inverse of the window's mask,
the copy-in-flight test also compares the mask, and the result message leaves
out masked tones, whose outputs are checked for holding instead.

.. list-table::
   :header-rows: 1

   * - file
     - lines added
     - lines changed
   * - ``tb/qrx_tb.sv``
     - 310
     - 8
   * - ``tb/qrx_tb_pkg.sv``
     - 21
     - 0
   * - ``model/qrx_ref_pkg.sv``
     - 13
     - 1
   * - ``design.json`` (bench runs)
     - 3
     - 1
   * - ``tests/unit/top/top_tb.sv``
     - 26
     - 7
   * - ``tests/unit/top/top3_tb.sv`` (new)
     - 7
     - 0
   * - ``tests/unit/front/qrx_front_tb.sv``
     - 1
     - 0

Three runs are new. ``test=mask_edges`` calibrates at ``W`` = 1 and at ``W`` =
128 and then runs back-to-back windows of random samples. Groups of writes
(``FREQ`` and ``PHASE`` of one tone, then ``CTRL`` setting or clearing its
mask bit) are started one ``clk_smp`` cycle later for every second group, from
6 cycles before to 40 cycles after an acceptance at ``W`` = 1 (94 groups) and
to 27 cycles after at ``W`` = 128 (68 groups), so that the copies complete at
every edge around the acceptances and the result edges. A window accepted while
a copy may be in flight must match exactly one of the register states that can
have reached the core by then, mask and settings together, and no window may
take an older state than the one before it. ``test=mask_calibration`` runs a
calibration with a masked tone, moves the mask while the calibration's latched
settings stay, masks every tone and clears the mask again, and then runs a
whole calibration with every tone masked. The statistics, the solve,
``THRESH``, ``KSTAT`` and ``irq`` are checked against the model throughout, and
results resume on the new kernel. ``test=mask_resets`` checks the readback with
reserved bits, ``hresetn`` returning the mask to 0, a core reset that keeps it,
``hresetn`` in masked traffic and both resets together. The unit bench of the
register file and core link checks ``cfg_mask`` and the readback after every
copy, including through ``hresetn``, and runs again at ``TONES`` = 3
(``top3_tb``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - run
     - result
     - figures
   * - ``make eco-function`` at c70cf4f
     - design, bench, coverage and mutants pass
     - 12 runs pass, 3.4 s of simulation together; lines 100% (968 of 968),
       branches 99.5% (556 of 559); mutants 28 of 30 and 19 of 20
   * - ``make eco-units`` at c70cf4f
     - 4 of 4 pass
     - calib, front, top, top3
   * - ``make eco-function`` and ``make eco-units`` with ``tag_mask`` cleared in
       reset (5c72a75)
     - pass
     - 12 runs pass; lines 100% (968 of 968), branches 99.5% (558 of 561);
       mutants 28 of 30 and 19 of 20; 4 of 4 unit benches pass
   * - ``make units`` and ``make bench`` on the release 1.2 sources
     - pass
     - 9 runs, figures unchanged (window 2,048, decision 13, refresh 2,338)
   * - ``make ci`` at accf889, from an empty build folder
     - pass
     - 9 min 44 s on 8 threads; the release 1.3 function check takes 6 min 23 s
       of it
   * - patched testbench on the release 1.2 RTL (scratch)
     - fails, as it must
     - mask_edges, mask_calibration, mask_resets and registers fail; workload
       passes

The bench figures of the patched copy equal those of release 1.1. The three
branches not reached and the three mutant survivors are those of release 1.1
(run record Surviving mutants): ``else`` arms at ``qrx_solver.sv`` lines 205,
214 and 231, ``sample_half`` inverted, and the solver's ``variance_sum`` step
range stuck at 1 in two draws. No drawn mutant fell on a new line, so each new
line was mutated by hand below.

In the copy sweep at ``W`` = 1, 1,647 windows were accepted with a copy in
flight and 1,563 of them took the newer state; at ``W`` = 128 the figures are
29 and 10. The bound on a copy's arrival is the testbench's 250 ns margin,
which is far longer than a copy takes, so many windows admit both states.

Checks seen failing
-------------------

Each mutant was built in a scratch copy of the patched tree. Every one fails at
least one run, and every new check fails under some mutant.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - mutant
     - runs that fail
     - first message
   * - ``tone_mask`` resets to all ones
     - mask_resets, registers; unit top, top3
     - ``read of 004 returned 000f0000, model 00000000``
   * - ``tone_mask`` takes ``hwdata[18:15]``
     - mask_edges, mask_calibration, mask_resets
     - ``res_valid 1101 matches none of its 4 register copies``
   * - readback without the mask
     - mask_resets, registers; unit top, top3
     - ``read of 004 returned 00000001, model 000f0001``
   * - ``mask_hold`` or ``cfg_mask`` stuck at 0
     - mask_edges, mask_calibration, mask_resets; unit top, top3
     - ``no result at edge 1585 ... (res_valid 1111, mask 0001)``
   * - ``window_mask`` never loaded
     - mask_edges, mask_calibration, mask_resets
     - as above
   * - mask bound at the result edge (``cfg_mask`` into the integrator)
     - mask_edges, mask_calibration, mask_resets
     - ``no result at edge 1297 for the window accepted at edge 1261``
   * - mask bound at the last bin (``tag_mask`` from ``cfg_mask``)
     - mask_edges, mask_calibration, mask_resets
     - as above
   * - mask bound at the first sample (``sample_mask`` from ``cfg_mask``)
     - mask_edges
     - ``res_valid 1111 matches none of its 4 register copies``
   * - mask ignored
     - mask_edges, mask_calibration, mask_resets
     - ``no result ... (res_valid 1111, mask 0001)``
   * - ``res_valid`` not masked
     - mask_edges, mask_calibration, mask_resets
     - ``res_valid 1111 matches none of its 4 register copies``
   * - result registers loaded while masked
     - mask_edges, mask_calibration, mask_resets
     - ``tone 0 masked in the window at edge 2489 ... held 0 000000``
   * - four mask bits at ``TONES`` = 3
     - unit top3
     - ``read 004: 000f0001, expected 00070001``
   * - copy sweep without writes (testbench)
     - mask_edges
     - ``stimulus: the copy sweep did not reach both sides of a copy``

Not checked
-----------

The top-level testbench runs at ``TONES`` = 4 only, because sign-off's bench
does not override parameters. At ``TONES`` = 3 only the register file and the
core link are simulated, by their unit bench, and the mask in the window
control and the integrators is not simulated at that size.

The ports do not show the edge at which a copy completes, so the sweep bounds
it from the end of the write's data phase to 250 ns later. A window accepted
inside that span may take either state, and the check then rests on the
consistency of mask and settings and on the order of states.

A ``THRESH`` read in the cycles between the first acceptance after a solve and
that window's first bin fails the testbench, because the model binds the new
threshold at the acceptance and the RTL at the window's first bin. The
interface leaves the order free there. ``test=mask_calibration`` waits 200
cycles after the solve before it reads, as the older runs do, and the release
1.2 testbench is left as it is.

Gate-level simulation, equivalence and the layout of the change are not part of
this section.

Layout stage
------------

The change is applied to the routed base by ``make -f tools/flow.mk flow-mask``,
which writes the flow variant ``mask``. Before it reads the base, make compares
the sha256 of the base's final DEF (``results/asap7/qrx/eco/6_final.def``), the
thread count of the base flow and the tool versions with ``tools/base_layout.txt``.
The stage then runs three sessions, each from DEF:

#. The change list is applied with odb connect and disconnect, and each edit is
   checked against the pin's net in the base. No cell is added, removed, moved,
   resized or given another threshold, and fill is not touched. A net left with
   no pin is removed. The touched nets lose their wire, and a touched net that
   already has wire above the change's top layer stops the stage.
#. In a scratch session every other net becomes a special net, with its wire held
   as special shapes, so that the router cannot move it. The global and the
   detailed router are both confined to the change's layers (M2 to M6), and a
   violation left by the detailed router stops the stage.
#. The routed entries of the touched nets are spliced into the edited DEF. The
   session compares every layer with the base, stops if a layer outside the
   change's layers changed, extracts the parasitics and times every touched net
   in both modes.

The flow's own final report and GDS steps then write the final DEF, netlist,
parasitics and GDS. Timing repair, if needed, is a second change list of spare
buffers and wire, given after the first in ``MASK_CHANGES``.

Pins are on M1 and routing starts on M2, as in the base. The change runs from
the AHB registers in the north-west to the result registers at the east pins.
A touched net is routed anew, and on the release 1.2 base 133 of the 147 nets
that the first change list touched already ran on M6, so the change routes on
M2 to M6. M7 holds the supply straps and the SoC's reserved columns. The
changed layers are therefore M1 to M6 with the cuts V1 to V5, and ``[frozen]``
in ``signoff/qrx_mask.toml`` lists every layer from V6 up. The columns are
routing obstructions of the database, which the final DEF no longer holds, so
the stage refuses a top layer above M6.

Trial on the release 1.1 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage was developed on the release 1.1 layout, which has no spare cells,
with ``tests/cases/mask_eco/synthetic.changes``. That list keeps the function: it
swaps the like inputs of six two-input gates, moves a load ahead of each of three
buffers, moves the load of two tie nets to other tie nets and renames one tie net
through ``create_net``. It holds 39 edits and touches 24 nets, of which one is
left with no pin and removed. The stage took 37 s on four threads, and two runs
gave the same final DEF. Split into two lists, as a second round of repair would
be given, the edits gave that DEF again, because every run starts from the base
and applies the lists in order. The detailed router had 8 spacing violations on M2
after its first pass and none after the second.

.. code-block:: text

   change lists: 39 edits, 1 nets created, 24 nets touched
   nets left without pins and removed: net3202
   held nets: 64422, nets to route: 23
   layers changed: M1, M2, M3, M4, M5, V1, V2, V3, V4

.. list-table:: Wire of the 23 routed nets, after less before
   :header-rows: 1

   * - layer
     - change
   * - M2, M3
     - -61.0 um, -83.5 um
   * - M4, M5
     - +63.6 um, +93.3 um
   * - V1, V2, V3, V4
     - -1, -41, +70, +135 vias

The global router gave the new wire mostly to M4 and M5, so the change adds
12.5 um of wire and 163 vias. The worst slack of a path through a touched net
was 118.2 ps for setup in func at SS (``net1031``) and 12.0 ps for hold in func
at FF (``u_core/_0572_``), 27.9 ps for that net in shift at FF.

A layout sign-off of the trial (``signoff run`` with ``--only equiv,structure,
frozen,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,
clocks,electrical``, the synthesized release 1.1 netlist as reference) passed
every check it ran. Setup slack was +53.3 ps in func at SS and hold slack
+5.0 ps at FF, as at release 1.1. ``make checks`` on the trial layout passed.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  slack        42 of 42 items passed, 573 s
   PASS  routing      5 of 5 items passed, 616 s
   PASS  drc          3 of 3 items passed, 1183 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Each check of the stage, and the frozen table, was seen failing on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - what failed
   * - ``FLOW_CORES=4``
     - ``base layout: FLOW_CORES is 4, recorded 8``
   * - a record with one hex digit of the sha256 changed
     - ``base layout: sha256 of build/flow/results/asap7/qrx/eco/6_final.def is 56eba17f...``
   * - a copy of the base logs in which routing reports 4 threads
     - ``base layout: the logs report 4 8 threads, recorded 8``
   * - a load moved onto ``net3154``, which has wire on M6
     - the stage: ``nets with wire above M5: net3154 (M6), net3154 (V5)``
   * - a top layer of M7
     - the stage: ``the change may route on M6 at most, not on M7``
   * - a scratch copy of the stage that gives ``_1215_`` the RVT cell in place of
       the LVT one
     - ``fail base_layers: 2 changes: _1215_ (OR2x2_ASAP7_75t_L gone from 36.126
       123.12 MY), _1215_ (OR2x2_ASAP7_75t_R new ...)``, ``cells_resized=1``
   * - M1, V4 and M5 added to the frozen layers
     - ``fail layer/M5: 17 changes``, ``fail layer/V4: 17 changes``,
       ``fail layer/M1: 19 changes``

With the top layer at M6, the list with ``net3154`` routed without violation and
changed M6 and V5 as well.

Trial on a release 1.2 candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage also ran on a release 1.2 candidate with spare cells (final DEF sha256
``21235426...``, built at eight threads), with a record of its own in place of
``tools/base_layout.txt``. The change list came from
``tests/cases/mask_eco/spare_buffers.tcl``, which puts the smaller spare buffer
of clusters ``spare_00_00``, ``spare_03_00`` and ``spare_06_00`` in front of one
load within 8 um, so each buffer's input leaves its tie net
(``spare_*_low``) and a new net ``eco_1`` to ``eco_3`` joins its output to the
load. The 18 edits touched 9 nets, which routed without violation in 36 s. The
change added 16.4 um of wire on M2 to M5 and 71 vias.

.. list-table:: Touched nets driven by a cell, worst slack in the stage's session (ps)
   :header-rows: 1

   * - net
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - ``eco_1``
     - 188.0
     - 120.5
     - 9006.3
     - 120.5
   * - ``eco_2``
     - 455.2
     - 87.2
     - 8391.7
     - 33.2
   * - ``eco_3``
     - 1127.2
     - 87.5
     - 9063.7
     - 44.5
   * - ``u_core/g_tone[0].u_tone/u_mix_c1/_0230_``
     - 60.9
     - 120.5
     - 8879.2
     - 120.5

A layout sign-off of that trial (``--only frozen,placement,routing,drc,lvs,
corners,parasitics,slack,clocks,electrical``) passed every check it ran, with
``nets_rerouted=9`` and no cell added, removed, resized or moved. Setup slack was
+32.5 ps in func at SS and hold slack +4.8 ps at FF in both modes. The
candidate's own sign-off figures were not at hand, so how much of the setup
figure belongs to the base was not separated. The worst touched net has 60.9 ps
in the stage's own timing.


The change on the release 1.2 base
----------------------------------

Change list
~~~~~~~~~~~

``make -f tools/flow.mk eco-changes`` derives the change list from the
resynthesised patched RTL (``build/eco/synth/qrx.v``, the base's synthesis
script unchanged) and the base's final netlist and DEF. It pairs the
registers of both netlists by name, finds the new registers and the base
inputs whose function changed by random values, proves each match with a
solver, cuts the new logic at base signals, synthesizes it onto the masters of
the spare mix, and assigns every gate and flip-flop to a named spare. New
flip-flops of one load enable share a cluster of their domain, whose clock
gate takes that enable. On the release 1.2 base it reported::

   base: 1100 spare cells in 50 clusters clk_half 11, clk_qtr 15, clk_smp 22, hclk 2
   changed inputs of base cells and ports: 12; new flip-flops: 24 in 6 enable groups; registers gone: 0
   base cells left unread by the change: 0
   spares used: AO22 4, BUF 16, ICG 6, INV 30, NAND2 16, NOR2 13, OAI22 3, SDFH 24
   farthest pin of a used spare: 66.5 um
   solver checks: 343, undecided: 0

The list holds 82 new nets, 256 connections and 174 disconnections, and
uses 112 spares in 26 of the 50 clusters. The distance in the table is that
from the spare to the farthest pin of the nets that it joins.

.. list-table:: Spares used, by cluster
   :header-rows: 1
   :widths: 16 10 44 30 10

   * - cluster
     - domain
     - spares
     - takes
     - farthest pin (um)
   * - ``spare_01_03``
     - hclk
     - SDFH 4, ICG, BUF, INV 2, NAND2 2, NOR2 2, OAI22
     - ``tone_mask[3:0]`` on ``ctrl_write``
     - 47.9
   * - ``spare_01_04``
     - hclk
     - SDFH 4, ICG, INV 2, NAND2 2, NOR2 2, OAI22
     - ``mask_hold[3:0]`` on the copy launch
     - 45.9
   * - ``spare_02_03``
     - clk_smp
     - SDFH 4, ICG, INV 2, NAND2 2, NOR2
     - ``cfg_mask[3:0]`` on the copy take
     - 45.9
   * - ``spare_02_02``
     - clk_smp
     - SDFH 4, ICG, INV 2
     - ``window_mask[3:0]`` on ``accept``
     - 66.5
   * - ``spare_08_03``
     - clk_smp
     - SDFH 4, ICG, BUF, NAND2
     - ``sample_mask[3:0]`` on ``sample_start``
     - 59.7
   * - ``spare_08_02``
     - clk_smp
     - SDFH 4, ICG, BUF, INV 2, NAND2 2, NOR2 2, AO22 2
     - ``tag_mask[3:0]`` on the tag gate, result enables of two tones
     - 55.5
   * - ``spare_07_02``
     - clk_qtr
     - BUF, INV 2, NOR2 2, AO22 2
     - result enables of two tones
     - 58.4
   * - 19 others
     - clk_smp, clk_half, clk_qtr
     - BUF 12, INV 18, NAND2 7, NOR2 4, OAI22
     - readback, result valid and buffers on long nets
     - 21.4 to 66.5

``make -f tools/flow.mk eco-netlist`` applies the list to the base's final
netlist (99 instances rewired in the first list).

Two derivations were thrown away. In the first, a new flip-flop whose data
was another new flip-flop's output held the complement, to save an inverter
at each stage of a chain. Sign-off's ``equiv`` and ``rtl`` checks paired none
of those 12 flip-flops with the reference and failed 104 and 98 registers
(``res_integral``, ``res_state`` and ``res_valid`` among them). Every new
flip-flop now holds its register's own value (``--same-polarity``, the
default of the make target), and both checks pass. In the second, the
result gate's enable became an AO22 multiplexer of the old enable and the
core reset, selected by ``tag_mask``. That is the function of the RTL, but
in the four-state simulation of the netlist an unknown ``tag_mask`` made the
enable unknown while the reset held it high in the RTL, and ``make checks``
failed with ``xprop_res_state 2134 unknown of 2154 samples``. The patch now
clears ``tag_mask`` in reset (the tag gate is open in reset, so this costs one
gate per bit), and the check passes.

Equivalence before layout
~~~~~~~~~~~~~~~~~~~~~~~~~

``make -f tools/flow.mk eco-eqcheck`` runs the equivalence checker on the
edited netlist against the patched RTL, with the resynthesis stages as hints
and the resynthesised netlist with its new registers renamed to their spares
as the last stage. It has not proved the change. With the complement
flip-flops the proof ended undecided after 2,746 s (``Verdict: INCONCLUSIVE
(exit 2)``, ``274 registers have no partner``). On the final change list it
ended undecided after 2,620 s, and again after 2,530 s with the registers
that the reset leaves unset taken as chosen after reset, which its first
diagnosis proposed. Both runs name over 200 registers of the reference
without partner, most of them with generated names (``_4536_[0]`` to
``[3]`` and the like), and every spare clock gate. Until it passes, the
equivalence of the changed
layout rests on sign-off's ``equiv`` check against the resynthesised netlist,
which proves every register, and its ``rtl`` check against the patched RTL,
of which 1,265 of 32,919 compare points rest on random runs.

Layout and timing
~~~~~~~~~~~~~~~~~

``make -f tools/flow.mk flow-mask`` checked the base's hash and applied the
list in 1 min 10 s on four threads. It rerouted 180 nets, and the routers left
no violation. The wire moved from M2 and M3 to the upper layers:

.. list-table:: Wire of the 180 routed nets, after less before
   :header-rows: 1

   * - layer
     - change
   * - M2, M3
     - -138.2 um, -129.2 um
   * - M4, M5, M6
     - +1,374.2 um, +1,584.0 um, +1,227.7 um
   * - V1, V2, V3, V4, V5
     - +58, +226, +454, +782, +262 vias

In the stage's own timing of the touched nets, the worst setup slack in func
at SS is 50.6 ps (``eco_63``, a readback net), and the worst hold slack at FF
is 16.1 ps in both modes (``scan_chain3_12``, a base net that gained a spare
load). Shift-mode setup has at least 5.8 ns.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

``make signoff-mask`` on the release 1.2 candidate (main at 5c72a75 and the
same base since) passed every check but ``record``, which had no row for
``qrx_mask`` yet, and ``make checks`` on the changed layout passed, with the
shift simulation through all 16 chains and the four-state simulation.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 240 s
   PASS  crossings    11 of 11 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 785 s
   PASS  rtl          7 of 7 items passed, 1474 s
   PASS  slack        42 of 42 items passed, 219 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=180
   PASS: 16 scan chains shift 256 bits each
   PASS: no control output unknown after both resets

.. list-table:: Release 1.2 candidate and the change on it
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack, func SS
     - +34.97 ps
     - +34.79 ps
   * - hold slack at FF, func and shift
     - +4.53, +4.53 ps
     - +4.40, +4.28 ps
   * - power at the workload
     - 42.76 mW
     - 42.73 mW
   * - IR drop, VDD and VSS
     - 0.99%, 0.96%
     - 0.99%, 0.96%
   * - skew, clk_smp, clk_half, clk_qtr, hclk at SS
     - 58.4, 55.0, 44.9, 5.6 ps
     - 58.5, 55.0, 46.3, 5.8 ps
   * - insertion, clk_smp, clk_half, clk_qtr at SS
     - 330.3, 353.7, 367.3 ps
     - 335.0, 358.4, 373.2 ps
   * - SLVT share
     - 1.45%
     - 1.45%

The worst setup path of both is a base path in the mixer (``cos1[5]`` to
``part1[14]`` of tone 3), so no change path is under +27 ps. Hold at FF moved
by at most 0.25 ps on base paths near rerouted wire. The change loads the
tree with no new cell, but the new wires beside clock nets lengthen the
insertion by up to 5.9 ps. The copy's crossing entry names the spare
flip-flops of ``spare_01_04``, which hold ``mask_hold``, because the layout
keeps the spares' names.

The crossing entry first named ``u_core_link.mask_hold``, as on the patched
RTL, and sign-off failed ``crossings`` with four unlisted crossings from
``spare_01_04_flop*`` and an entry that matched nothing.

Release
-------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of 945b0db, with
an empty build folder and 8 threads, in 50 minutes. It synthesized the RTL,
built the base, found its final DEF equal to ``tools/base_layout.txt``,
derived the change list, applied it and ran both sign-off configurations and
``make checks`` on both layouts. The DEFs equal those of the candidate above
(sha256 ``28129f62...`` for the base, ``63e79c48...`` for the change), and so
do the figures.

.. code-block:: text

   base layout: build/flow/results/asap7/qrx/eco/6_final.def matches tools/base_layout.txt
   SIGNOFF PASS qrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrx_mask: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` at 9be3557, which differs from
945b0db only in documents, ``tb/pending`` and those figures. In that clone, brought to 9be3557, ``signoff run --release``
passed on both configurations, each in about 20 minutes, with the record check
comparing every figure with the file:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 203 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qrx_mask: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` and ``make handoff-mask`` ran on the candidate's build, whose
layouts are the same files, and passed (``PASS: no view arc is optimistic by
more than 1.0 ps, and every timed path has its arc`` for both). The release
1.3 LEF is the release 1.2 file.

Sign-off refuses ``--record`` together with ``--release`` (``CI and
releases compare figures with the record; write it in a run of your own``),
so the first clean-clone run, started with both, stopped at once and was run
again with ``--record``. The second stopped at the change's resynthesis,
because a clean clone had no rule for the patched copy's own design
description, which 945b0db added.

Not checked
-----------

The proof of the changed netlist against the patched RTL before layout has
not passed (above). The hold cell and placed cell targets of release 1.2 are
not met, which is recorded with the spare cells (run record Spare cells in the
base layers). The change's wire was judged by the routers and sign-off's
routing and DRC checks. The kit has no antenna rules, so antennas of the new
wires are not judged. In the scratch session the global router reports no
capacity taken by the held wires, so only the detailed router sees them.
