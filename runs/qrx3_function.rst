Function of the three-tone block
================================

The testbench runs the three-tone top ``qrx3`` when ``QRX3`` is defined, which
only the ``qrx3`` design descriptions do, and ``qrx`` at four tones otherwise.
The function check (bench, coverage and mutants on the RTL) was run on both
blocks at 1.2 GHz from commit 76afd13:

.. code-block:: text

   signoff run signoff/qrx3_1200.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_qrx3
   signoff run signoff/qrx_1200.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_qrx_check

Both ended SIGNOFF PARTIAL with every check that ran passing. The ``qrx3``
bench log shows ``qrx3 must stand once, as dut; found: qrx_tb.dut``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``qrx`` release 2.0
     - ``qrx`` at 76afd13
     - ``qrx3`` at 76afd13
   * - window, decision, refresh (cycles)
     - 2,048, 13, 2,339
     - 2,048, 13, 2,339
     - 2,048, 13, 2,339
   * - lines, branches
     - 100%, 99.5%
     - 100%, 99.5%
     - 100%, 99.5%
   * - mutants, all draw
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants, control draw
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 16 of 20 (80%)

The release 2.0 column is the recorded sign-off run at 1.2 GHz in
``build/signoff/qrx_1200``. The four-tone run draws the same 50 mutants with
the same verdicts. Every one of the 24 four-tone runs (12 at each grade),
built outside the sign-off with the same simulator options, prints the same
transcript as the release runs, because every addition to the bench is
behind ``TONES`` < 4 or takes the same value at four tones. The branches
left out in both blocks are the same three ``else`` arms of the solver.

Checks of the absent tone
-------------------------

At three tones the register run reads and writes every word of tone 3
(0x160 to 0x17C), expects ERROR without wait states, and reads back every
register of tones 0 to 2 against the model. Each write carries the
complement of tone 0's word at the same offset. The run then writes ``CTRL``
with bit 19 alone set, expects that bit to read 0, and expects two live
windows to give a result on every tone. Each check was seen to fail on a
scratch copy of the project outside the repository with one fault in
``rtl/qrx_ahb_regs.sv``, judged by
``signoff run signoff/qrx3_1200.toml --only design,bench -j 4``:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - fault
     - change
     - first lines of the failing run (``test=registers``)
   * - decoder folds tone 3 onto tone 0
     - tone 3's block mapped, tone index 3 taken as 0, OKAY
     - ``write of 160 in absent tone 3 ended OKAY after 0 wait states,
       expected ERROR at once``
   * - ERROR, but tone 0 written
     - tone 3's ``FREQ`` write answers ERROR and also loads tone 0's
     - ``read of 100 returned 594e023a, model a6b1fdc5``, in the read-back
       after the tone 3 writes
   * - bit 19 writable
     - a fourth mask flip-flop, read back in ``CTRL``
     - ``CTRL read 00080001 (OKAY) after writing 00080001, the absent
       tones' mask bits must read 0``
   * - bit 19 masks tone 0
     - the same flip-flop ORed into the mask of tone 0, not read back
     - ``no result at edge 4916 for the window accepted at edge 2848
       (res_valid 110, mask 000)`` and ``0 of 2 live windows gave a result
       on every tone after CTRL 00080001``

With the writable bit, the CTRL check of the register run's first section
and ``test=mask_resets`` fail as well, and with the masking bit
``test=mask_resets`` does. The folded decoder also fails the bench's general
rule for unmapped addresses (``transfer at 160 size 2 ended OKAY, expected
ERROR``). Every other run passed on each fault.

Survivors
---------

The first ``qrx3`` run caught 27 of 30 and 15 of 20 mutants. Two survivors
could be seen at the ports and now have tests, which run at three tones
only so that the four-tone runs stay as released. A third addition makes
the scale run's weak tone the last tone present (tone 2 in ``qrx3``),
because tone 3 does not exist there.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - effect
     - answer
   * - 4
     - ``STATUS`` excited count no longer saturates at 255
     - the register run streams 300 excited shots at ``N`` = 512 and reads
       ``STATUS``; caught
   * - 97
     - bit 6 of tone 2's zero-bin count in ``KSTAT`` stuck at 0
     - the scale run ends with a calibration at ``W`` = 100 with no signal
       on tone 2 and its scale at 0 (90 zero bins at seed 1); in a scratch
       copy with the fault ``KSTAT`` read 0x001a0002 against 0x005a0002

The six survivors that remain, and the mutant set aside, change no port in
any cycle that the bench can reach. Mutants 14, 100, 102, 108 and 109 were
also written by hand into scratch copies, on every tone where they sit in a
tone slice. The copies of 14, 102 and 108 passed ``test=calibration``,
``variance``, ``scale``, ``swap``, ``reset_core`` and ``reset_both``, and
those of 100 and 109 passed ``test=calibration``, ``swap`` and
``workload``. Four of them break a behaviour of their unit that a unit bench
now checks, and each of those checks fails on its scratch copy. The
sign-off still counts them as survivors, because its runs hold the
testbench at the ports.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - mutant
     - effect, and why no port shows it
     - answer
   * - 14
     - the clock gate of tone 2's power operand in the solver always open,
       so the operand also loads outside steps 1 and 2 of a bin, where its
       value is not used
     - ``tests/unit/calib``: the operand changes only at an edge that ends
       step 1 or 2 (21 failures on the copy)
   * - 100
     - tone 2's bound kernel half and validity also load outside the bind;
       the tags hold one window's values from its first bin end, two cycles
       before the bind, so every value that a kernel read uses is the same
     - ``tests/unit/front``: the bound half and validity change only at a
       bind (16 failures on the copy, four on each tone)
   * - 102
     - ``clk_half``'s reset rises one ``clk_smp`` cycle after the core reset
       instead of with it; the release count holds it from then on, and the
       release is unchanged
     - ``tests/unit/top``: the three core domains enter reset at the same
       edge (108 failures of ``top3`` on the copy)
   * - 108
     - tone 0's solver takes ``W`` in every cycle of a solve instead of at
       its start; its clock runs only during a solve, and the calibration
       keeps ``W`` steady through it
     - none; equal to the RTL under the calibration's rule
   * - 9
     - the ``scan_clk`` input of the ``clk_half`` root mux stuck at 1; it is
       selected only with ``scan_mode`` at 1, which the bench holds at 0
     - none in the function check; the scan shift simulation of the
       netlist clocks the chains through that input
   * - 109
     - ``sample_final`` inverted at its readers and on its own hold path, so
       the register toggles at every edge after a window's first pair and
       its only reader, ``tag_last``, which loads after an odd number of
       edges, still sees the right value (as survivor 26 of the four-tone
       draw, run record Surviving mutants)
     - ``tests/unit/front``: the flag is held from one first pair to the
       next (21 failures on a copy that passes ``test=calibration``,
       ``swap`` and ``workload``)
   * - 28
     - set aside by the sign-off's rule: the round gate of tone 0's boxcar
       always open
     - none

The control draw of ``qrx3`` stands at 80% against its bar of 70%.

Other runs
----------

``signoff run signoff/qrx3.toml --only lock,design,bench -j 4 --out
build/signoff/bench_qrx3_1100`` passed all 12 runs at 1.1 GHz (``period_ns is
0.909; the runs applied 0.91 ns``) with window 2,048, decision 13 and refresh
2,339 cycles. ``make units`` passed its four unit benches (``calib``,
``front``, ``top`` and ``top3``, the last of which is the register file and
core link at ``TONES`` = 3) at 44372f5, with the checks above. Coverage
and mutants of ``qrx3`` at 1.1 GHz and the gate-level runs were not run.
