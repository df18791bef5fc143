Power recovery
==============

Release 1.0 drew 66.41 mW in sign-off's power check, on the testbench's own
workload (``+test=workload``, 45,353 ns) in functional mode at TT. The
release 1.1 limit is 55.0 mW. This record gives where the power went, the
cause of each part, the fix, and the runs that decided each step. The
release 1.0 figures come from the clean-clone sign-off run of 3a7bb4a (run
record Release 1.0). Group figures are sign-off's own. Figures by unit and
memory come from its ``power/instances.tsv`` (``scripts/power_by_unit.py``),
rates from the workload activity that sign-off simulated on the final netlist
(``scripts/gating_table.py``), and cells by class from the final DEF
(``scripts/cells_by_unit.py``). Memory figures rest on the typical-only
macro views and are estimates.

Where the power went
--------------------

.. list-table:: Release 1.0, before any change
   :header-rows: 1

   * - part
     - power (mW)
   * - memories, of which the specification's stated power per macro
     - 50.17, 22.00
   * - registers
     - 6.89
   * - combinational logic
     - 6.62
   * - clock network
     - 2.73
   * - total, of which leakage
     - 66.41, 1.62

Sign-off adds the specification's 1.5 mW per statistics memory and 2.5 mW
per kernel memory to every instance. The remaining 28.17 mW is what the macro
views state: 3.70 mW per kernel memory and 1.48 mW per statistics memory in
dynamic power, and 0.13 mW of leakage each. Nearly all of the dynamic part is
clock-pin energy (1.345 pJ per edge in the views), which is charged on every
edge whether or not the memory is accessed. Both macro clocks ran free:

.. list-table:: Memory clocks and accesses per cycle of the memory's clock, release 1.0
   :header-rows: 1

   * - port
     - clock
     - clock edges
     - reads
     - writes
   * - statistics memory (sum and power)
     - ``clk_half``
     - 0.999
     - 0.062
     - 0.041
   * - kernel memory, read port
     - ``clk_smp``
     - 0.999
     - 0.062
     - 
   * - kernel memory, write port
     - ``clk_qtr``
     - 0.999
     - 
     - 0.010

By unit, the logic came to 16.6 mW: the mixers 5.52 mW, the oscillators
3.89 mW, the clock tree 2.62 mW, the boxcars 1.75 mW and the live
integrators 0.60 mW, with every other unit under 0.35 mW. 7,734 of the
10,452 registers (74.0%) were behind a clock gate. The rest are the
oscillators (660), the mixers (1,152), the boxcar sums (432), the sample
input (120) and the control registers of the other units. The enable rates
of the gates, the same in both releases:

.. list-table:: Clock gates, four of each per tone slice
   :header-rows: 1

   * - gate
     - registers (all tones)
     - enable rate
   * - solver ``u_gate_compute``, ``u_gate_sequence``
     - 1,756, 216
     - 0.187
   * - integrator ``u_product_gate``
     - 900
     - 0.186
   * - statistics ``u_gate_square``, ``u_gate_read``, ``u_gate_bin``, ``u_gate_write``
     - 312, 448, 168, 448
     - 0.124, 0.067, 0.062, 0.042
   * - integrator ``u_bin_gate``, ``u_sum_gate``, ``u_word_gate``; boxcar ``u_round_gate``
     - 180, 160, 128, 128
     - 0.062
   * - solver ``u_gate_power``, ``u_gate_divisor``, ``u_gate_ground``, ``u_gate_excited``, ``u_gate_result``
     - 192, 256, 256, 256, 240
     - 0.021, 0.011, 0.011, 0.011, 0.001
   * - integrator ``u_close_gate``, ``u_result_gate``, ``u_threshold_gate``; oscillator ``u_freq_gate``
     - 100, 100, 160, 128
     - 0.001 or less
   * - window control, core link and register file gates (11)
     - 1,528
     - 0.001 or less, ``u_tag_gate`` 0.062

Causes and fixes
----------------

Memory clocks. This is an RTL change after the freeze, called for by the
report lines ``u_kernel_mem/u_macro fakeregfile_128x64 3.697 mW`` and
``u_sum_mem/u_macro``, ``u_power_mem/u_macro fakeram_256x64 1.479 mW`` of
``power/instances.tsv``. Each macro clock now has a clock gate of its own
behind ``qrx_clock_gate`` in the memory wrapper, enabled by that port's
access (specification, section Clock gating and scan). The calibration unit
testbench checks at every edge of each macro clock that it rises exactly in
the cycles that access the macro. In scratch copies that check failed, and
the locked top-level testbench failed with it, with a gate closed in the
statistics read cycles, on odd kernel read words and on odd kernel write
words. The first write gate was enabled by the write enable itself, and
``test=swap`` then failed at W = 1 (review finding C14). The kernel model
needed a new rule for a read spoilt by a write (C16), seen reading X in the
unit testbench with the solver's collision hold removed.

Memory clock tree. The tree is built without the memory gates, and each gate
is then placed at a tree net near its memory and hooked to the net that puts
the memory 25 ps ahead of the earliest register driving its inputs. The
first hookup also took distant nets. A gate hung 138 um from its memory was
estimated 150 ps late at placement, and the project's clock check then found
that memory 121.3 ps ahead of the latest ``clk_smp`` register (C15). Gates
now take only nets within 30 um of their memory beyond the nearest one. The
711 hold cells that release 1.0 had at the statistics memories' write data
are gone: the release 1.1 layout has hold cells at four memory pins, two
kernel read enables and two statistics write enables.

Hold margin. With the flow's 2 ps margin a shift-mode chain hop came out at
+3.4 ps at FF in sign-off, under the 4 ps asked for release 1.1. The hold
ECO now keeps 4 ps.

Clock tree and repair. Moving the M7 straps onto the track grid changed the
placement, and the tree built at a skew bound of 40 ps then took 1,711 hold
cells after the tree. Judged at the tree stage, bounds of 35 and 30 ps gave
1,190 and the bound of 25 ps gave 708, for 448 more clock buffers and
0.07 mW more clock power, so the bound is 25 ps. On that tree the setup
repair after the tree rebuilt logic cones (2,991 cells) although the worst
slack already stood 14 ps above its margin, and made it worse. That step is
left out, which brought the placed cells from 59,514 back to 58,436.

Threshold voltage. Setup repair swaps thresholds wholesale: at global routing
it changed 2,251 cells while 3 endpoints missed its margin, and the SLVT
share reached 8.69% against release 1.0's 7.28%. The hold ECO now swaps every
SLVT cell with 80 ps of setup slack back to LVT, which has the same
footprint and changes no wire (4,528 cells). The flow's worst setup slack
went from 49.5 to 42.9 ps, and the share to 0.94%.

Logic. The oscillators, mixers and boxcars take a sample in every
``clk_smp`` cycle while a window is open, and in the workload a window is
open 98.6% of the time (the time high of ``window_open``), so gating them
outside windows would save under 0.1 mW. The statistics unit's free-running
control registers come to 44 flip-flops and 0.03 mW. The logic itself was
therefore left as it is. Three flow changes were tried and dropped:

* ``BUFx4f`` added to the tree's buffer list: 1,332 hold cells after the
  tree against 949, on the layout before the strap move.
* ``repair_timing -recover_power`` in the ECO with a 40 ps setup margin and
  no down-sizing: its table shows no cell changed.
* Skipping the repair's finishing step (``SKIP_LAST_GASP``): SLVT 7.37%,
  placed cells 58,659 and 955 hold cells, so the threshold swap in the ECO
  was taken instead.

Runs
----

Each run rebuilt the flow from the stage that changed on 8 threads.
"Whole" means the whole sign-off and ``make checks``.

.. list-table::
   :header-rows: 1

   * - change
     - power (mW)
     - hold cells (tree, routing, ECO)
     - placed cells
     - setup, func SS (ns)
     - hold, FF (ns)
     - run
   * - release 1.0
     - 66.41
     - 1,702 (1,385, 317, 0)
     - 58,447
     - +0.045
     - +0.004
     - whole, PASS
   * - memory clock gates, hookup by arrival
     - 41.89
     - 1,392 (949, 436, 7)
     - 
     - +0.032
     - +0.003
     - sign-off ``slack``, ``power``, ``ir``, ``clocks``, ``electrical``
   * - hold ECO at 4 ps
     - 41.89
     - 1,432 (949, 436, 47)
     - 
     - +0.032
     - +0.005
     - whole; ``record`` failed, clock check failed (clk_smp skew 121.3 ps)
   * - straps on the grid, gates near their memory
     - 
     - 1,711 after the tree
     - 
     - 
     - 
     - tree stage only
   * - tree skew bound 25 ps
     - 42.00
     - 929 (708, 206, 15)
     - 59,514
     - +0.058
     - +0.005
     - whole; ``record`` failed
   * - no logic rebuild after the tree
     - 42.04
     - 733 (541, 155, 37)
     - 58,436
     - +0.055
     - +0.005
     - whole; ``record`` failed, SLVT 8.69%
   * - threshold recovery in the ECO (release 1.1)
     - 41.89
     - 716 (541, 155, 20)
     - 58,419
     - +0.053
     - +0.005
     - whole, PASS, recorded

Before and after
----------------

Release 1.1 figures come from the recorded sign-off run of the last row and
``make checks`` on the same layout.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.1
   * - memories: views, stated power
     - 28.17, 22.00
     - 3.54, 22.00
   * - registers
     - 6.89
     - 6.84
   * - combinational logic
     - 6.62
     - 6.47
   * - clock network
     - 2.73
     - 3.03
   * - total (leakage)
     - 66.41 (1.62)
     - 41.89 (1.58)

.. list-table:: Power of each memory from its views (mW, dynamic and leakage)
   :header-rows: 1

   * - memory
     - release 1.0
     - release 1.1
   * - kernel memory, each of 4
     - 3.697, 0.129
     - 0.192, 0.129
   * - sum or power memory, each of 8
     - 1.480, 0.129
     - 0.154, 0.129

.. list-table:: Memory clock edges per cycle of the memory's clock
   :header-rows: 1

   * - port
     - release 1.0
     - release 1.1
     - accesses
   * - statistics memory
     - 0.999
     - 0.103
     - 0.062 reads, 0.041 writes
   * - kernel read port
     - 0.999
     - 0.062
     - 0.062 reads
   * - kernel write port
     - 0.999
     - 0.010
     - 0.010 writes

.. list-table:: Placed cells by class
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
   * - units (synthesis, mapped)
     - 53,051
     - 53,856
   * - hold cells
     - 1,702
     - 716
   * - clock tree
     - 771
     - 1,190
   * - setup repair
     - 2,642
     - 2,376
   * - port and slew buffers
     - 281
     - 281
   * - total
     - 58,447
     - 58,419

The units grew by the 16 memory clock gates and by synthesis, which gave
54,537 cells against 53,807. The clock tree class of release 1.0 held the 12
memory clock buffers, which the gates replace.

.. list-table:: Timing and supply
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func SS; shift SS
     - +0.045; +2.700 ns
     - +0.053; +2.712 ns
   * - hold, FF (func and shift); SS
     - +0.004; +0.007 ns
     - +0.005; +0.014 ns
   * - skew within a domain, SS
     - 32.2 ps
     - 70.0 ps (clk_qtr)
   * - skew at crossing registers, SS and FF
     - 36.0 and 21.0 ps
     - 47.6 and 29.3 ps
   * - insertion clk_smp, clk_half, clk_qtr, SS
     - 322.3, 319.5, 334.9 ps
     - 330.4, 351.8, 356.5 ps
   * - SLVT share
     - 7.28%
     - 0.94%
   * - IR drop VDD, VSS (estimates)
     - 2.17%, 2.05%
     - 0.98%, 0.99%

The skew within ``clk_qtr`` is now set by the kernel write clocks, which lead
the solver registers that write them (integration notes, section Clock
arrival). The IR drop follows the power.

Sign-off of release 1.1
-----------------------

Lines from the recorded run of the last row::

   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=41.89 period_ns=0.909 setup_slack_ns=0.053262 hold_slack_ns=0.004993 ...
   SIGNOFF PASS qrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals item reads ``41.89 (at most 55)``. Mutants: 28 of 30 and 19 of 20
caught, with three survivors, all of them among release 1.0's. Coverage 100%
of lines and 99.46% of branches. The DRC deck ran on 65 of the die's 322
windows, and its 21,999 markers lie in the 12 rules that stock blocks also
break.

Release 1.1
-----------

Release 1.1 is commit 37936c4 (tag ``v1.1``). A clean clone of it was
rebuilt and signed off with ``make signoff`` in 20.4 minutes on 8 threads.
The run gave the recorded figures exactly, so its ``record`` check passed,
and ``make checks`` passed on the same layout::

   figures: ... cell_area_um2=8994.5 wire_length_um=3.3862e+05 power_mw=41.89 period_ns=0.909 setup_slack_ns=0.053262 hold_slack_ns=0.004993 ...
   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: 0 clock figures missed at SS
   PASS: 0 clock figures missed at FF
   PASS: SLVT share of 6_final.odb
   PASS: 16 scan chains shift 256 bits each
   PASS: no control output unknown after both resets
   PASS: 0 crossing directions and corners with negative slack, written to crossing_report.rst

``signoff run signoff/qrx.toml --release`` on the same clone (13.1 minutes)
ended with ``release`` true in its report::

   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` on the same clone (12.6 minutes)::

   PASS: hand-off LEF check, written to .../build/flow/handoff/qrx.lef
   PASS: qrx_func_SS.sdc gives sign-off's func SS slack within 1.0 ps in every group
   PASS: qrx_func_FF.sdc gives sign-off's func FF slack within 1.0 ps in every group
   PASS: qrx_shift_SS.sdc gives sign-off's shift SS slack within 1.0 ps in every group
   PASS: qrx_shift_FF.sdc gives sign-off's shift FF slack within 1.0 ps in every group
   PASS: no view arc is optimistic by more than 1.0 ps, and every timed path has its arc
   timing views: FF clock-to-output below SS in every table of both modes

Not checked or still open
-------------------------

* The power figures rest on the macro views, whose clock energy is a single
  typical figure, and on the specification's stated power per macro, which
  sign-off adds whatever the activity. The 22.0 mW of stated power is now
  more than half of the total.
* The clock tree has 419 more buffers than release 1.0, and the skew within
  ``clk_qtr`` uses 70.0 of its 80 ps.
* The kernel memories lead the registers that drive them by less than the
  25 ps aimed at (0.9 to 27.7 ps at SS), because the trees pass few nets near
  them. Hold at their pins meets sign-off with hold cells at four pins.
