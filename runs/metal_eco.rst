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
the other copy registers have none. At ``TONES`` = 4 the change adds 24
flip-flops and no clock gate.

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
     - none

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
this record.
