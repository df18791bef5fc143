Integration notes
=================

``qrx`` is delivered as a hard block, one per readout feedline. It is placed
unrotated (R0), with its west edge towards the converter, its east edge
towards the feedback sequencer and its north edge towards the AHB fabric. The
die is 221.184 x 136.080 um and the core 217.080 x 131.760 um, fixed at RTL
freeze. The block routes on M1 to M7 and leaves M8 and above to the SoC. M7
is vertical, and a third of its tracks over the block is left open for the
SoC's own wires.

Release 2.0 is one layout that is signed off at two speed grades, 1.2 GHz and
1.1 GHz (section Clocks), so one GDS serves an SoC at either converter rate.
The figures in this chapter come from the recorded clean-clone run of that
layout. ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of e4f81f9
rebuilt the layout on 8 threads, with the final DEF whose sha256 is the one
that ``tools/base_layout.txt`` records (``23416995...``). Both of its sign-off
runs ended in SIGNOFF PASS with 28 checks passed, ``signoff/qrx_1200.toml`` at
1.2 GHz into ``build/signoff/qrx_1200`` and ``signoff/qrx.toml`` at 1.1 GHz
into ``build/signoff/qrx``, and ``make checks`` passed after them at both
grades. The figures of the two runs stand in ``runs/signoff.csv`` since
a2f7682. ``make handoff`` then wrote and checked the hand-off views in the
same clone. A figure that depends on the period is given at both grades.

The tables were printed again on that layout by the scripts named with them
and pasted here. The scripts that ``make checks`` and ``make handoff`` do not
run were run on copies of the clone's layout, parasitics and sign-off
outputs. The periods, uncertainties, resets and port budgets come from the
constraints and the Interface chapter and depend on no layout, and the
release 1.3 column of section Release 2.0 is taken from the integration notes
of release 1.3. The top-level routing trial named with the hand-off LEF was
made with the release 1.1 view. None of these was printed again.

Release 2.2 (e33e4bb) is a new base of
``qrx`` whose spare clusters are planned for each clock. In its clean-clone
record run (README, section Status), ``make check-footprint`` found its
hand-off LEF equal to the footprint of release 1.2 in outline, pins and
open M7 columns; the memory places were not compared with the earlier base.
Its spares and the registers that a metal-only change can
use are given in section Spare cells and metal-only changes. ``make
handoff`` wrote and checked its hand-off views in that clone. Every other
figure in this chapter is of the release 2.0 layout and was not printed again
on the 2.2 base.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. Each pin is one rectangle at the die edge, 0.084 um deep and
0.024 um wide. The table lists the pins of each edge from south to north or
from west to east, with the position of the pin centres along the edge. Within
a bus, bit 0 is the southmost or westmost pin. The table was printed by
``scripts/integration_layout.tcl`` from the release 2.0 layout. The pins have
not moved since release 1.1, and the script prints the same table from the
layouts of releases 1.1 to 2.0. The hand-off LEF of release 2.0 has every pin
shape of release 1.2 (section Release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 8 22

   * - edge
     - ports
     - layer
     - pins
     - position (um)
   * - west
     - ``sample0[11:0]``
     - M4
     - 12
     - 53.484 to 65.340
   * - west
     - ``rst_n``
     - M4
     - 1
     - 66.444
   * - west
     - ``clk_smp``
     - M4
     - 1
     - 67.500
   * - west
     - ``scan_clk``
     - M4
     - 1
     - 68.604
   * - west
     - ``scan_mode``
     - M4
     - 1
     - 69.660
   * - west
     - ``sample1[11:0]``
     - M4
     - 12
     - 70.764 to 82.620
   * - east
     - ``res_valid[0]``
     - M4
     - 1
     - 7.356
   * - east
     - ``res_state[0]``
     - M4
     - 1
     - 8.508
   * - east
     - ``res_integral[23:0]``
     - M4
     - 24
     - 9.660 to 36.012
   * - east
     - ``res_valid[1]``
     - M4
     - 1
     - 37.116
   * - east
     - ``res_state[1]``
     - M4
     - 1
     - 38.268
   * - east
     - ``res_integral[47:24]``
     - M4
     - 24
     - 39.420 to 65.772
   * - east
     - ``shot_start``
     - M4
     - 1
     - 66.876
   * - east
     - ``shot_label[1:0]``
     - M4
     - 2
     - 68.028 to 69.180
   * - east
     - ``res_valid[2]``
     - M4
     - 1
     - 70.332
   * - east
     - ``res_state[2]``
     - M4
     - 1
     - 71.484
   * - east
     - ``res_integral[71:48]``
     - M4
     - 24
     - 72.636 to 98.940
   * - east
     - ``res_valid[3]``
     - M4
     - 1
     - 100.092
   * - east
     - ``res_state[3]``
     - M4
     - 1
     - 101.244
   * - east
     - ``res_integral[95:72]``
     - M4
     - 24
     - 102.396 to 128.700
   * - north
     - ``hclk``
     - M5
     - 1
     - 5.292
   * - north
     - ``hresetn``
     - M5
     - 1
     - 5.820
   * - north
     - ``ahb_hsel``
     - M5
     - 1
     - 6.396
   * - north
     - ``ahb_htrans[1:0]``
     - M5
     - 2
     - 6.972 to 7.548
   * - north
     - ``ahb_hwrite``
     - M5
     - 1
     - 8.076
   * - north
     - ``ahb_hsize[2:0]``
     - M5
     - 3
     - 8.652 to 9.756
   * - north
     - ``ahb_haddr[11:0]``
     - M5
     - 12
     - 10.332 to 16.524
   * - north
     - ``ahb_hwdata[31:0]``
     - M5
     - 32
     - 17.100 to 34.476
   * - north
     - ``ahb_hready``
     - M5
     - 1
     - 35.052
   * - north
     - ``ahb_hreadyout``
     - M5
     - 1
     - 35.628
   * - north
     - ``ahb_hresp``
     - M5
     - 1
     - 36.156
   * - north
     - ``ahb_hrdata[31:0]``
     - M5
     - 32
     - 36.732 to 54.156
   * - north
     - ``irq``
     - M5
     - 1
     - 54.732
   * - south
     - ``scan_en``
     - M5
     - 1
     - 8.220
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``, alternating
     - M5
     - 32
     - 14.604 to 212.988

The clock, reset and scan control pins have their centres at these
coordinates (um, from the south-west corner of the die).

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 18 18

   * - port
     - edge
     - layer
     - x
     - y
   * - ``clk_smp``
     - west
     - M4
     - 0.042
     - 67.500
   * - ``scan_clk``
     - west
     - M4
     - 0.042
     - 68.604
   * - ``hclk``
     - north
     - M5
     - 5.292
     - 136.038
   * - ``rst_n``
     - west
     - M4
     - 0.042
     - 66.444
   * - ``hresetn``
     - north
     - M5
     - 5.820
     - 136.038
   * - ``scan_mode``
     - west
     - M4
     - 0.042
     - 69.660
   * - ``scan_en``
     - south
     - M5
     - 8.220
     - 0.042

Clocks
------

The block is signed off at two speed grades, which differ only in the period
of ``clk_smp`` and of the two clocks divided from it. The 1.2 GHz grade
serves a converter at 2.4 GS/s and the 1.1 GHz grade one at 2.2 GS/s. Both
grades use the same layout, so the SoC chooses the grade by its converter
alone and takes the constraints of that grade (section Hand-off views). The
setup uncertainty is 3% of each period of the synchronous clocks, and the
hold uncertainty is 8 ps on every clock at both grades.

.. list-table::
   :header-rows: 1
   :widths: 13 13 13 13 13 35

   * - port
     - period, 1.2 GHz
     - setup uncertainty
     - period, 1.1 GHz
     - setup uncertainty
     - source and use
   * - ``clk_smp``
     - 833 ps
     - 25 ps
     - 909 ps
     - 27.3 ps
     - converter, half its sample rate. ``sample0``, ``sample1``, shot
       control and results are timed on it
   * - ``hclk``
     - 2,500 ps
     - 75 ps
     - 2,500 ps
     - 75 ps
     - fabric, asynchronous to ``clk_smp``. AHB and ``irq`` are timed on it
   * - ``scan_clk``
     - 10 ns
     - 300 ps
     - 10 ns
     - 300 ps
     - test, used only in shift mode

``clk_half`` (600 MHz at the 1.2 GHz grade, 550 MHz at the 1.1 GHz grade)
and ``clk_qtr`` (300 or 275 MHz) are divided from ``clk_smp`` inside the
block and do not reach a port, so no port is timed on a divided clock. A
clock mux behind each functional root selects ``scan_clk`` when
``scan_mode`` is 1, which bypasses the dividers.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk_smp``, ``clk_half``, ``clk_qtr``, ``hclk``
   * - shift
     - 1
     - 1
     - ``scan_clk``

These are the only two signed-off modes. A capture cycle (``scan_mode`` 1,
``scan_en`` 0) is not one of them. Both sets of constraints hold
``scan_mode`` and ``scan_en`` constant, so no path from either port is signed
off, and they should change only while the clocks of the block are stopped.

Clock arrival
~~~~~~~~~~~~~

The table gives the arrival of the rising clock edge at the register and
memory clock pins, in ps after the edge at the clock's own port. ``clk_half``
and ``clk_qtr`` count from the ``clk_smp`` port, and ``scan_clk`` is given in
shift mode. The earliest, mean and latest arrival are taken over every
register and memory clock pin of the clock, without on-chip variation, with
the two divider flip-flops left out in functional mode. The pins include those
of the 200 spare flip-flops of the release 2.0 layout. They were printed by
``scripts/clock_arrivals.tcl`` from the release 2.0 layout with the
parasitics of its 1.2 GHz sign-off run. The arrivals do not depend on the
period, and the script prints the same figures with the 1.1 GHz constraints.
The last column is the mean clock arrival at the registers from the sign-off
runs (their ``clock_arrival`` figures), from which the port budgets count.
Both runs give the same figure, and the SoC should balance its own clock tree
against it at either grade. It lies below the mean of the other columns
because it averages the early and the late arrival with the 5% derates. With
those derates, the script gives the clock check's earliest and latest
arrivals to 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 12 12 18

   * - clock
     - corner
     - clock pins
     - earliest
     - mean
     - latest
     - sign-off mean
   * - ``clk_smp``
     - SS
     - 5,309
     - 271.7
     - 313.7
     - 322.0
     - 305.5
   * - ``clk_smp``
     - FF
     - 5,309
     - 163.8
     - 189.8
     - 197.4
     - 185.7
   * - ``clk_half``
     - SS
     - 1,472
     - 280.1
     - 344.6
     - 351.3
     - 335.7
   * - ``clk_half``
     - FF
     - 1,472
     - 165.7
     - 206.8
     - 212.3
     - 202.1
   * - ``clk_qtr``
     - SS
     - 3,240
     - 297.0
     - 333.8
     - 341.9
     - 324.6
   * - ``clk_qtr``
     - FF
     - 3,240
     - 174.0
     - 198.1
     - 205.3
     - 193.2
   * - ``hclk``
     - SS
     - 669
     - 227.8
     - 230.4
     - 232.7
     - 223.0
   * - ``hclk``
     - FF
     - 669
     - 131.1
     - 134.4
     - 136.5
     - 130.9
   * - ``scan_clk`` (shift)
     - SS
     - 10,692
     - 103.5
     - 354.7
     - 376.0
     - 347.0
   * - ``scan_clk`` (shift)
     - FF
     - 10,692
     - 59.3
     - 208.1
     - 220.6
     - 204.3

Every memory clock pin is driven by a clock gate of its own
(``qrx_clock_gate``), inside ``qrx_stat_mem`` and ``qrx_kernel_mem``. The
gate enables are access enables. A statistics memory is clocked in the
``clk_half`` cycles of a read or a write, a kernel memory's read port in the
``clk_smp`` cycles of an integrator read, and its write port in the
``clk_qtr`` cycles in which the solver has a write pending. The test enable
of every gate is ``scan_en``, so in shift mode the gates are forced on and
the memory clocks run on every ``scan_clk`` edge.

The tree is built without the memory gates. The clock repair step of the
flow (``flow/hooks/clock_repair.tcl``) then takes the tree nets that pass no
more than 30 um farther from the memory's clock pin than the nearest net of
its tree. It hooks the gate to the one that puts the memory clock about
20 ps ahead of the earliest register that drives the memory's inputs, and
places the gate at that net's sink nearest the memory, so the gate drives
the wire to the memory. On the release 2.0 layout the gates hang on these
nets. Buffers are counted from the clock's root mux, and the two delay cells
at the root of the ``clk_smp`` tree are among them.

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 18 18

   * - memory clock pins
     - clock
     - net
     - buffers from the root
     - gate to pin (um)
   * - statistics memories, tones 0 and 1
     - clk_half
     - one net for tone 0, and two nets below it, one for each memory of
       tone 1
     - 2, and 3 for tone 1
     - 10.6 to 33.6
   * - statistics memories, tones 2 and 3
     - clk_half
     - one net for three, the tone 2 sum memory on a net below it
     - 2, and 3 for the tone 2 sum memory
     - 21.6 to 43.7
   * - kernel memory read, tones 0 and 1
     - clk_smp
     - one net for both tones
     - 5
     - 6.7 and 11.2
   * - kernel memory read, tones 2 and 3
     - clk_smp
     - one net for both tones
     - 4
     - 38.3 and 41.2
   * - kernel memory write, tones 0 to 3
     - clk_qtr
     - one net for all four
     - 2
     - 19.8 to 39.6

The memory clocks therefore arrive ahead of the registers of their clock.
The table gives their arrivals against the registers of the clock, and the
lead of each memory clock on the earliest register that drives that memory's
inputs, in ps without on-chip variation. It was printed by
``scripts/clock_arrivals.tcl`` with the table above.

.. list-table::
   :header-rows: 1
   :widths: 16 10 13 13 11 13 13 11

   * - memory clock pins
     - clock
     - memories, SS
     - registers, SS
     - lead, SS
     - memories, FF
     - registers, FF
     - lead, FF
   * - statistics (8)
     - clk_half
     - 280.1 to 311.5
     - 319.0 to 351.3
     - 11.2 to 44.4
     - 165.7 to 185.0
     - 192.6 to 212.3
     - 8.4 to 29.5
   * - kernel read (4)
     - clk_smp
     - 271.7 to 289.6
     - 305.8 to 322.0
     - 28.5 to 45.0
     - 163.8 to 171.3
     - 180.1 to 197.4
     - 19.0 to 27.6
   * - kernel write (4)
     - clk_qtr
     - 297.0 to 300.7
     - 308.9 to 341.9
     - 13.7 to 18.1
     - 174.0 to 176.6
     - 184.3 to 205.3
     - 11.1 to 15.4

Every memory clock leads the earliest register that drives its inputs, by at
least 8.4 ps at both corners. The kernel read clocks and seven of the eight
statistics memory clocks lead by more than the aimed 20 ps at SS. The tone 2
sum memory hangs one level lower in its tree than the other statistics
memories of tones 2 and 3 and leads by 11.2 ps at SS. The kernel write
clocks lead by 13.7 to 18.1 ps at SS. The earliest register that drives a
kernel write port is a solver register on ``clk_qtr`` for tones 0 and 2 and
the integrator's read enable register on ``clk_smp`` for tones 1 and 3,
because the enable of a held write is formed from the integrator's read
(Specification chapter, section Clock gating and scan). In shift mode the
memory clocks arrive at 297.6 to 334.8 ps at SS and 171.8 to 191.9 ps at FF,
within the range of the ``scan_clk`` registers, whose earliest pin is the
``clk_half`` divider flip-flop at the root of the tree.

The project's clock check (``make checks``) holds the latest arrival, with
the 5% late derate, to the specification's insertion delay limits, and the
spread of those arrivals over every register and memory clock pin of a domain
to the skew limit. It also holds the skew between launch and capture at every
register pair that crosses between the three synchronous clocks. It runs at
each grade, with that grade's constraints and the parasitics of its sign-off
run, and both grades give the figures below, in ps. It passes at both
grades and both corners. The figure nearest its limit is the skew of
``clk_half`` at SS, 74.8 ps against 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 14 14 24

   * - clock
     - skew, SS
     - skew, FF
     - insertion, SS
     - insertion, FF
     - limits, skew and insertion
   * - ``clk_smp``
     - 52.7
     - 35.4
     - 338.0
     - 207.3
     - 80, 350
   * - ``clk_half``
     - 74.8
     - 48.9
     - 368.9
     - 223.0
     - 80, 420
   * - ``clk_qtr``
     - 47.1
     - 32.9
     - 359.0
     - 215.6
     - 80, 420
   * - ``hclk``
     - 5.1
     - 5.7
     -
     -
     - 80, none
   * - crossing register pairs, worst
     - 44.9
     - 32.8
     -
     -
     - 80

A memory clock pin is the earliest pin of ``clk_smp``, ``clk_half`` and
``clk_qtr`` at both corners, so the memory clocks set the skew of those
clocks. The ``clk_half`` figure at SS runs from the tone 2 power memory clock
to the latest statistics register of tone 1. Without derates the
``clk_half`` registers alone spread over 32.3 ps. The latest ``clk_smp`` pin
at SS, which sets that clock's insertion delay, is an integrator register of
tone 3. The worst crossing pair runs from ``clk_smp`` to ``clk_half`` at both
corners, from an integrator register of tone 0 to a statistics register of
the same tone.

Resets
------

Both resets are active low and independent, and they can be applied and
released in any order. Each asserts asynchronously. The minimum lengths below
are specified in the Interface chapter, section Resets, and the Specification
chapter, section Resets, gives the reason for each of them.

.. list-table::
   :header-rows: 1
   :widths: 12 24 26 38

   * - port
     - domain
     - release
     - minimum low time
   * - ``rst_n``
     - core (``clk_smp`` and the divided clocks)
     - asynchronous, synchronized inside
     - 16 ``clk_smp`` cycles and 4 ``hclk`` cycles, with both clocks running
   * - ``hresetn``
     - ``hclk``
     - synchronous to ``hclk``, within the AHB input budget
     - 4 ``hclk`` cycles, with ``hclk`` running

Inside the block, the release of ``rst_n`` restarts the divider first. The
``clk_half`` and ``clk_qtr`` domains leave reset at the 9th ``clk_smp`` edge
after release and the ``clk_smp`` domain at the 14th, so it leaves last. The
core is ready once the first register copy has arrived, at the 15th
``clk_smp`` edge after release. Until then shot control is ignored,
``STATUS.READY`` reads 0 and every other core register access ends with
ERROR. Core accesses are accepted from the 10th ``hclk`` edge after the later
of the two releases.

A core reset alone keeps the register file and copies it to the core again.
A fabric reset alone returns the registers to their reset values while the
core keeps integrating, and drops a calibration whose solve has not started.

Port budgets
------------

The specification's budgets count from the mean clock arrival at the block's
registers, so the block's clock insertion delay is not part of the SoC's
share. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output sees a
load of 5 fF in the constraints. All delays are in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 22 22

   * - ports
     - mode
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``sample0``, ``sample1``
     - functional
     - clk_smp
     - 360, 0
     -
   * - ``shot_start``, ``shot_label``
     - functional
     - clk_smp
     - 410, 0
     -
   * - ``res_valid``, ``res_state``, ``res_integral``
     - functional
     - clk_smp
     -
     - 455, 0
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - functional
     - hclk
     - 1,250, 0
     -
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``irq``
     - functional
     - hclk
     -
     - 1,100, 0
   * - ``sample0``, ``sample1``, shot control, AHB inputs, ``scan_in``
     - shift
     - scan_clk
     - 3,000, 0
     -
   * - every output
     - shift
     - scan_clk
     -
     - 3,000, 0

The budgets are the outside delays of the converter, the sequencer and the
fabric, so they keep their values in ps at both grades and leave less of the
``clk_smp`` period inside the block at 1.2 GHz (Specification chapter,
section Speed grades).

``rst_n`` and ``hresetn`` reach only the first stages of the reset
synchronizers, and ``hresetn`` also the AHB slave. In functional mode the
wire of ``rst_n`` inside the block is bounded to one ``clk_smp`` period from
the port (833 ps at 1.2 GHz, 909 ps at 1.1 GHz) and that of ``hresetn`` to
1,250 ps, and in shift mode both are bounded to 3,000 ps. Hold is not
checked on them. In functional mode ``scan_in`` is bounded to one
``clk_smp`` period from the port without a hold check, and ``scan_out`` is a
false path.

The hand-off constraints replace the mean arrival by its value at their
corner. A maximum delay counts from the late arrival at the register nearest
the mean, and a minimum delay from the early one. The resolved delays are
these, in ps after the clock edge at the port. They were written by
``scripts/handoff_sdc.tcl`` in a ``make handoff`` run on the release 2.0
layout with the parasitics of each grade's sign-off run. The clock arrivals
do not depend on the period, so the functional files of the two grades
resolve every port delay to the same value. They differ only in the clock
periods, the setup uncertainties and the bounds that follow the ``clk_smp``
period.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports
     - SS, max
     - SS, min
     - FF, max
     - FF, min
   * - ``sample0``, ``sample1`` (input)
     - 690.107
     - 280.828
     - 559.658
     - 171.834
   * - ``shot_start``, ``shot_label`` (input)
     - 740.107
     - 280.828
     - 609.658
     - 171.834
   * - results (output)
     - 124.893
     - -280.828
     - 255.342
     - -171.834
   * - AHB inputs
     - 1,492.610
     - 203.460
     - 1,391.428
     - 120.312
   * - AHB outputs and ``irq``
     - 857.390
     - -203.460
     - 958.572
     - -120.312
   * - inputs in shift mode
     - 3,372.280
     - 320.713
     - 3,220.013
     - 188.557
   * - outputs in shift mode
     - 2,627.720
     - -320.713
     - 2,779.987
     - -188.557

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 46 12 12

   * - mode
     - clock
     - corner
     - register nearest the mean
     - late
     - early
   * - functional
     - clk_smp
     - SS
     - ``u_core/u_window_ctrl/sample_bin[4]$_DFFE_PP_``
     - 330.107
     - 280.828
   * - functional
     - clk_smp
     - FF
     - ``u_core_link/cfg_freq[126]$_DFF_P_``
     - 199.658
     - 171.834
   * - functional
     - hclk
     - SS
     - ``u_core_link/copy_hold[52]$_DFF_P_``
     - 242.610
     - 203.460
   * - functional
     - hclk
     - FF
     - ``u_ahb_regs/g_tone[2].phase[18]$_SDFF_PP0_``
     - 141.428
     - 120.312
   * - shift
     - scan_clk
     - SS
     - ``u_core/g_tone[3].u_tone/u_integrator/stage[4]$_SDFF_PP0_``
     - 372.280
     - 320.713
   * - shift
     - scan_clk
     - FF
     - ``u_core/g_tone[2].u_tone/u_integrator/part_q1[5]$_DFF_P_``
     - 220.013
     - 188.557

Read alone with the release 2.0 netlist, the parasitics and the libraries of
the sign-off runs, each file gave the slack of its grade's sign-off run at
every endpoint within 0.008 ps, and each shift file did so against both runs
(``scripts/compare_handoff_sdc.tcl``, as ``make check-handoff-sdc`` runs it).
The block meets every budget at both grades. The worst port slack of the
sign-off runs, taken from their endpoint tables, is given below in ps. Only
the setup slack of the ``clk_smp`` ports depends on the grade, and it is
73.7 ps larger at 1.1 GHz, the period less the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - ports
     - setup, SS, 1.2 GHz
     - setup, SS, 1.1 GHz
     - hold, SS
     - setup, FF, 1.2 GHz
     - setup, FF, 1.1 GHz
     - hold, FF
   * - inputs on clk_smp
     - 197.8
     - 271.5
     - 36.4
     - 295.8
     - 369.5
     - 11.4
   * - outputs on clk_smp
     - 164.6
     - 238.3
     - 94.8
     - 257.6
     - 331.3
     - 46.7
   * - inputs on hclk
     - 698.1
     - 698.1
     - 29.3
     - 933.5
     - 933.5
     - 11.1
   * - outputs on hclk
     - 727.1
     - 727.1
     - 157.3
     - 1,026.5
     - 1,026.5
     - 74.4
   * - inputs on scan_clk, shift mode
     - 6,203.9
     - 6,203.9
     - 22.0
     - 6,443.1
     - 6,443.1
     - 8.1
   * - outputs on scan_clk, shift mode
     - 6,107.3
     - 6,107.3
     - 85.9
     - 6,408.9
     - 6,408.9
     - 42.3

Scan
----

The block has full scan in 16 chains. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``, and every chain lies within one functional clock domain. In
shift mode ``scan_mode`` and ``scan_en`` are both 1. ``scan_mode`` selects
``scan_clk`` at the four root clock muxes and bypasses the dividers, so every
register shifts on ``scan_clk``. ``scan_en`` selects the scan data inputs and
opens every clock gate through its test enable. The shift clock is
``scan_clk`` at 10 ns, and the longest chain (732 flip-flops) loads in
7.32 us. The table says which chains return their data inverted at
``scan_out``. The scan flip-flops have only an inverted output, so these are
the chains with an odd number of flip-flops.

The table was printed by ``scripts/scan_chain_table.tcl``, which traces each
chain in the release 2.0 layout and names the functional clock of its
flip-flops. Its lengths and inversions agree with ``scripts/scan_chains.py``
on the release 2.0 netlist. The scan shift simulation of the same netlist
(``make check-scan``, in the ``make checks`` of the recorded run) checked 256
to 344 bits at the ``scan_out`` of every chain with none wrong. It holds
``rst_n`` and ``hresetn`` high and the functional clocks stopped, and no other
condition was simulated.

In the release 2.0 layout every chain also holds the spare flip-flops of the
clusters of its domain, 200 in all, as in releases 1.2 and 1.3. The release
2.2 base holds 252 spare flip-flops, so its chains differ from this table,
which has not yet been printed from that base. The 24 flip-flops of
``TONE_MASK``, which took spare flip-flops in release 1.3, are registers of
the base design in release 2.0, so the 16 chains hold 10,665 flip-flops, 24
more than in release 1.3. The lengths, the inversions and the domains of
chains 3, 4, 13 and 14 differ from release 1.3 (the ``hclk`` chain is now
chain 4), so a test program must take them from this table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 16 20 20

   * - chain
     - domain
     - flops
     - inverting
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - clk_smp
     - 663
     - yes
     - 14.604
     - 20.988
   * - 1
     - clk_smp
     - 663
     - yes
     - 27.420
     - 33.804
   * - 2
     - clk_smp
     - 663
     - yes
     - 40.188
     - 46.620
   * - 3
     - clk_smp
     - 663
     - yes
     - 53.004
     - 59.388
   * - 4
     - hclk
     - 662
     - no
     - 65.772
     - 72.204
   * - 5
     - clk_smp
     - 663
     - yes
     - 78.588
     - 84.972
   * - 6
     - clk_qtr
     - 648
     - no
     - 91.404
     - 97.788
   * - 7
     - clk_half
     - 732
     - no
     - 104.172
     - 110.604
   * - 8
     - clk_qtr
     - 648
     - no
     - 116.988
     - 123.372
   * - 9
     - clk_half
     - 732
     - no
     - 129.804
     - 136.188
   * - 10
     - clk_qtr
     - 648
     - no
     - 142.572
     - 149.004
   * - 11
     - clk_smp
     - 663
     - yes
     - 155.388
     - 161.772
   * - 12
     - clk_qtr
     - 648
     - no
     - 168.204
     - 174.588
   * - 13
     - clk_smp
     - 663
     - yes
     - 180.972
     - 187.404
   * - 14
     - clk_qtr
     - 644
     - no
     - 193.788
     - 200.172
   * - 15
     - clk_smp
     - 662
     - no
     - 206.604
     - 212.988

Eleven registers are outside the chains. They are the first two stages of
the ``clk_smp`` and ``hclk`` reset synchronizers, which have an asynchronous
set or reset, and the first stages of the seven two-flop synchronizers of the
core link (five into ``hclk`` and two into ``clk_smp``). The memories have no
test access.

Power
-----

The block draws 44.62 mW at 1.2 GHz and 42.89 mW at 1.1 GHz on the
testbench's workload run, which calibrates every tone and then runs
back-to-back live shots, so a window is open nearly all the time. The figures
are those of sign-off's ``power`` check in functional mode at TT, with
``clk_smp`` at the period of the grade (0.834 ns in the 1.2 GHz run and
0.91 ns in the 1.1 GHz run, against 0.833 and 0.909 ns in the constraints),
the activity of the final netlist and the extracted parasitics. They are
split by group from the runs' ``power/instances.tsv`` by
``scripts/power_by_unit.py``. The limit is 55 mW at both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - 1.2 GHz (mW)
     - 1.1 GHz (mW)
     - scales with the clock
   * - memories, stated power
     - 22.00
     - 22.00
     - no
   * - memories, from their views
     - 3.73
     - 3.54
     - their dynamic part (2.18 and 2.00 mW)
   * - registers
     - 7.61
     - 6.98
     - yes
   * - combinational logic
     - 7.30
     - 6.69
     - yes
   * - clock network
     - 3.99
     - 3.67
     - yes
   * - total
     - 44.62
     - 42.89
     -
   * - of which leakage
     - 1.59
     - 1.59
     - no

The stated power of the memories is the specification's 1.5 mW for each
statistics memory and 2.5 mW for each kernel memory, 22.0 mW for the twelve
macros, which sign-off adds to every instance whatever its activity and
whatever the clock. With what their typical-only views give, the memories
take 25.73 mW (57.7%) at 1.2 GHz and 25.54 mW (59.6%) at 1.1 GHz. The rest
of the block draws 18.90 mW and 17.35 mW, which is nearly in the ratio of the
clocks. The memories are clocked only in their access cycles, through their
own clock gates (section Clock arrival). In the workload the statistics
memories are clocked in 10.3% of the ``clk_half`` cycles, the kernel read
ports in 6.2% of the ``clk_smp`` cycles and the kernel write ports in 1.0%
of the ``clk_qtr`` cycles (``scripts/gating_table.py`` on the 1.1 GHz run,
whose clock rates the script assumes). All power figures rest on the
memories' typical-only views and their stated power, so they are estimates.

M7 reservation and supply
-------------------------

The SoC's buses that cross the block use the reserved M7 columns. There are 18
columns, each 4.096 um (64 tracks) wide, repeating every 12.288 um (192
tracks) over the whole height of the die. The first starts 64 tracks in from
the west die edge, and the die width is 18 periods, so the columns take
exactly a third of the M7 tracks (1,152 of 3,456). They are routing
obstructions in the release 2.0 database, and the hand-off LEF leaves them
open. The GDS of release 2.0 holds no M7 or V6 shape in them, and no V7 at
all, as a check of the merged layout in KLayout showed. Outside the columns the
LEF obstructs M1 to M7 over the whole block, except for a gap around every
pin (section Hand-off views), so the SoC can route M7 only in the columns and
M8 and above freely.

The supply pins ``VDD`` and ``VSS`` are vertical M7 straps, 0.288 um wide,
from y 2.151 um to 133.929 um. One of each lies in every open stretch between
two columns, centred on the M7 track nearest to a quarter and to three
quarters of the way across. They cross the block's M6 straps, so the SoC's
via stacks from M8 land on them without using a reserved track. Each strap
blocks 7 tracks of the block's own share, the 5 under it and one on each side
within the M7 spacing. The table gives the columns and the strap centres
(x in um). It was printed by ``scripts/integration_layout.tcl`` from the
release 2.0 layout, which gives 1,152 of 3,456 tracks (33.33%) in the
columns, and it is the same as in releases 1.1 to 1.3.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 20 20

   * - column
     - reserved x
     - VDD strap x
     - VSS strap x
     - open stretch
   * - 0
     - 4.080 to 8.176
     - 10.256
     - 14.352
     - 8.176 to 16.368
   * - 1
     - 16.368 to 20.464
     - 22.544
     - 26.640
     - 20.464 to 28.656
   * - 2
     - 28.656 to 32.752
     - 34.832
     - 38.928
     - 32.752 to 40.944
   * - 3
     - 40.944 to 45.040
     - 47.120
     - 51.216
     - 45.040 to 53.232
   * - 4
     - 53.232 to 57.328
     - 59.408
     - 63.504
     - 57.328 to 65.520
   * - 5
     - 65.520 to 69.616
     - 71.696
     - 75.792
     - 69.616 to 77.808
   * - 6
     - 77.808 to 81.904
     - 83.984
     - 88.080
     - 81.904 to 90.096
   * - 7
     - 90.096 to 94.192
     - 96.272
     - 100.368
     - 94.192 to 102.384
   * - 8
     - 102.384 to 106.480
     - 108.560
     - 112.656
     - 106.480 to 114.672
   * - 9
     - 114.672 to 118.768
     - 120.848
     - 124.944
     - 118.768 to 126.960
   * - 10
     - 126.960 to 131.056
     - 133.136
     - 137.232
     - 131.056 to 139.248
   * - 11
     - 139.248 to 143.344
     - 145.424
     - 149.520
     - 143.344 to 151.536
   * - 12
     - 151.536 to 155.632
     - 157.712
     - 161.808
     - 155.632 to 163.824
   * - 13
     - 163.824 to 167.920
     - 170.000
     - 174.096
     - 167.920 to 176.112
   * - 14
     - 176.112 to 180.208
     - 182.288
     - 186.384
     - 180.208 to 188.400
   * - 15
     - 188.400 to 192.496
     - 194.576
     - 198.672
     - 192.496 to 200.688
   * - 16
     - 200.688 to 204.784
     - 206.864
     - 210.960
     - 204.784 to 212.976
   * - 17
     - 212.976 to 217.072
     - 
     - 
     - 217.072 to 221.184

IR drop
~~~~~~~

Each sign-off run analysed static IR drop with ideal supplies at 85 feed
points on each rail, where the SoC's via stacks are taken to land. They lie
on the centre of every VDD and VSS strap in the table above at y 18.888,
43.464, 68.040, 92.616 and 117.192 um, which assumes SoC supply rails on M8
every 24.576 um (twice the column period) centred on mid-height. The SoC
must land a via stack on every strap at least at these heights, or the drop
below does not hold. The analysis took the power of the workload run of its
grade at 0.7 V (section Power), so the drop is larger at 1.2 GHz.

The specification's limit of 3% per rail covers the whole supply path, and
the drops of the SoC grid and of the block add. The block's share is its
larger drop of the two grades, rounded up to a tenth of a percent, because
one layout serves both. The rest is left to the SoC grid from its supply
down to the landing points on the straps.

.. list-table::
   :header-rows: 1
   :widths: 12 24 24 14 26

   * - rail
     - block drop at 1.2 GHz, sign-off ``ir`` (estimate)
     - block drop at 1.1 GHz, sign-off ``ir`` (estimate)
     - block share
     - left to the SoC
   * - ``VDD``
     - 0.99% (6.94 mV)
     - 0.98% (6.89 mV)
     - 1.0%
     - 2.0% (14.0 mV at 0.7 V)
   * - ``VSS``
     - 1.00% (6.99 mV)
     - 0.92% (6.45 mV)
     - 1.0%
     - 2.0% (14.0 mV at 0.7 V)

The worst ``VDD`` point is at the kernel memory of tone 2 (x 181.9 um,
y 116.3 um), in the north-east, at both grades. The worst ``VSS`` point at
1.2 GHz is at a ``clk_smp`` tree buffer near the west edge (x 9.7 um,
y 52.9 um), just east of the first reserved column and west of the first
``VSS`` strap. At 1.1 GHz it is at the kernel memory of tone 3 (x 204.3 um,
y 115.9 um). Note that the block's own sign-off holds its drop to the
whole 3%, so the share above is the figure of this layout and is not
enforced by the block's checks. The drops rest on the estimated power and
are estimates for that reason.

Hand-off views
--------------

``make handoff`` collects the views of the layout in ``build/handoff/``. The
views of release 2.0 and the checks below come from ``make handoff`` in the
clone of the recorded run, with the parasitics and reports of its two sign-off
runs. One set of views serves both grades, except the functional constraints,
which are given for each.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - view
     - files
     - contents and caveats
   * - GDS
     - ``qrx.gds``
     - the block's layout with its standard cells merged. The kit has no
       layout for the SRAM macros, so their cells in it are empty
   * - LEF
     - ``qrx.lef``
     - outline, signal pins as in section Pins, supply pins on the M7 straps,
       and obstructions on M1 to M7 over the whole block except the reserved
       M7 columns and a gap of 0.072 um around every pin shape on M4, M5 and
       M7. A router spaces its wires from an obstruction as from metal of the
       obstruction's width, so the gap is the spacing that the layer's table
       gives next to metal at least 0.025 um wide on M4 and M5 and 0.033 um
       wide on M7. That is 0.072 um on all three layers, and not the 0.024 um
       of two minimum-width M4 or M5 wires. No SoC wire fits in the gap, so a
       top-level router reaches every pin without meeting an obstruction. In
       the GDS of release 2.0, read in KLayout, M4 or M5 metal of another net
       lies exactly 0.072 um from 7 of the 257 signal pins and closer at
       three. At these three, short M5 wires within 0.3 um of the north die
       edge lie 0.024 um from the pin, where the LEF shows the gap open:
       ``ahb_hwdata[6]`` west of the ``ahb_hwdata[25]`` pin, ``ahb_hrdata[4]``
       east of the ``ahb_hrdata[9]`` pin and ``ahb_hrdata[21]`` west of the
       ``ahb_hwdata[28]`` pin. That is the layer's minimum spacing, so a
       top-level wire or via that lands on one of these pins must not reach
       beyond the pin shape on that side. OpenROAD's router reached all 257
       signal pins of a scratch top level with the release 1.1 view and no
       violation, but it did the same with the pins covered, so that run does
       not test the gap (run record M7 supply straps on the track grid). No
       SoC run has been made with this view
   * - netlist
     - ``qrx.v``
     - the final Verilog netlist with the scan chains stitched, which both
       sign-off runs proved equal to the synthesized netlist
   * - SPEF
     - ``qrx_SS.spef``, ``qrx_FF.spef``
     - the extraction of the 1.2 GHz sign-off run. The kit has one set of RC
       rules, so both files hold the same extraction, and the 1.1 GHz run
       extracted the same parasitics
   * - SDC
     - ``qrx_func_1200_SS.sdc``, ``qrx_func_1200_FF.sdc``,
       ``qrx_func_1100_SS.sdc``, ``qrx_func_1100_FF.sdc``,
       ``qrx_shift_SS.sdc``, ``qrx_shift_FF.sdc``
     - the sign-off constraints of each mode with every port budget resolved
       to a delay at that corner (section Port budgets), so that no other
       file is needed. The functional files are given for each speed grade
       (1200 for 1.2 GHz, 1100 for 1.1 GHz), and the shift files serve both
       grades. They hold only for this layout and for the corner in their
       name
   * - Liberty
     - ``qrx_SS.lib``, ``qrx_FF.lib``, ``qrx_shift_SS.lib``,
       ``qrx_shift_FF.lib``
     - timing models of the block in functional and shift mode at the slow
       corner (SS, 0.63 V, 100 C) and the fast corner, each written in a
       session with that corner alone. The functional views are written
       from the 1.2 GHz constraints and serve both grades (below)

The hand-off SDC files are read with the hand-off netlist and SPEF. The
sequential libraries must have no ``when`` condition on the clock arc of the
ICG cells, as in the sign-off run's copies of them. With the kit's own files,
OpenSTA passes no clock through a clock gate whose SE input is held at 1, so
in shift mode about three quarters of the endpoint checks are lost (run record
Stand-alone hand-off constraints).

The Liberty views are written from the hand-off constraints of their mode and
corner, without the driving cell lines. Each setup, hold and clock-to-output
arc already holds the block's on-chip variation (5% on cells and nets, 10% on
the memories) and a guard band of 4 ps, so the top level should set the cell
derate of the ``qrx`` instance to 1. The arcs count from the clock's edge at
the block's clock pin, with the block's insertion delay inside them. The
clock tree arcs give that insertion delay without derates. The views cannot
hold path exceptions. The functional views therefore have clock-to-output
arcs on ``scan_out``, which the functional constraints make false paths, and
setup arcs on ``rst_n``, ``hresetn`` and ``scan_in``, which the constraints
bound by a maximum delay from the port instead. The functional views have no
``scan_clk`` arcs. A top-level analysis of shift mode reads the shift views
with ``scan_mode`` and ``scan_en`` at 1, because hold between the block's
scan ports and the SoC depends on the block's ``scan_clk`` insertion delay and
its earliest clock-to-output, which only those views give.

``make handoff`` compares every port arc of the four views with flat timing
of the hand-off netlist and fails where an arc is more than 1 ps optimistic
or missing (run record Hand-off views against flat timing). It times the
functional ports with the 1.2 GHz constraints, and it passed on the release
2.0 layout, with every arc between 2.68 ps and 23.28 ps on the pessimistic
side. The same comparison of the functional views with flat timing under the
1.1 GHz hand-off constraints (``scripts/port_timing.tcl`` and
``scripts/compare_views.tcl``, run as ``make check-views`` runs them) gave
every margin to 0.01 ps as at 1.2 GHz and passed. Each port is timed from
its clock's edge at the port, so an arc does not depend on the period, and
an SoC at 1.1 GHz reads the same functional views with the 1.1 GHz
constraints of its top level. The table gives the least and the largest
margin of each kind of arc, in ps. The least margin is on the input hold of
``ahb_haddr[6]`` in functional mode at FF. The largest margins are on AHB
ports. ``ahb_htrans[0]`` reaches no register, so neither flat timing nor the
views time it. The 32 arcs of the functional views on ``scan_out`` have no
flat path, because the functional constraints make them false paths, and the
comparison accepts them as such.

.. list-table::
   :header-rows: 1
   :widths: 12 8 12 17 17 17 17

   * - mode
     - corner
     - arcs, in and out
     - input setup
     - input hold
     - clock to output, max
     - clock to output, min
   * - functional
     - SS
     - 78, 139
     - 3.08 to 21.81
     - 2.76 to 22.36
     - 3.54 to 9.06
     - 3.05 to 18.92
   * - functional
     - FF
     - 78, 139
     - 3.47 to 14.19
     - 2.68 to 12.47
     - 4.09 to 6.59
     - 3.47 to 12.23
   * - shift
     - SS
     - 94, 155
     - 3.03 to 21.14
     - 2.96 to 23.28
     - 3.63 to 10.61
     - 3.00 to 18.63
   * - shift
     - FF
     - 94, 155
     - 2.94 to 13.30
     - 3.83 to 13.62
     - 4.82 to 8.07
     - 2.96 to 11.47

The hand-off LEF is checked as it is written, and fails on any pin shape
that has an obstruction of its layer on it or within its gap. The LEF of
release 2.0 was written from its layout by ``scripts/handoff_lef.tcl`` in the
recorded run, and ``make handoff`` copies it. Its check passed. All 18
reserved columns are open on M7, and none of the 257 signal and 34 supply
pin shapes has an obstruction on it or within its gap::

   18 of 18 M7 columns open
   257 signal and 34 supply pin shapes, 0 covered by an obstruction on their layer, 0 with an obstruction inside the spacing gap

The check reads the LEF alone, so it does not see the three wires beside
north pins that are described with the LEF above.

Release 2.0
-----------

Release 2.0 is a new base, placed and routed again for the 1.2 GHz grade and
signed off at 1.1 GHz as well. Its RTL holds ``TONE_MASK``
(``CTRL[19:16]``), which release 1.3 added in the metal layers alone on the
release 1.2 base (Interface chapter, sections Registers and Where requests
meet). Every port, register and port-to-port cycle count is that of release
1.3, so the sequencer and the software need no change beyond the clock. The
workload run of both sign-off runs gave a decision latency of 13 ``clk_smp``
cycles and a result every 2,048 cycles at ``W`` = 128, as in release 1.3,
and a kernel refresh of 2,339 ``clk_qtr`` cycles at 1.2 GHz and 2,338 at
1.1 GHz.

The outline, the pins and their order, the reserved M7 columns and the
supply straps are those of release 1.2, and the twelve memories stand at the
positions and orientations of release 1.2, as a comparison of the final DEFs
showed. ``make check-footprint`` compares the hand-off LEF with the record of
the release 1.2 LEF (size, every pin with its layer and shapes, the open M7
columns and the layers that carry obstructions). Run with ``FOOTPRINT_LEF``
naming a copy of the LEF that the recorded run wrote, it passes::

   PASS: build/layout/qrx.lef has the footprint of tests/cases/footprint/release_1.2.json: 221.184 x 136.080 um, 259 pins with 291 shapes, 18 open M7 columns, 13 obstruction layers

The LEF is the same file as that of releases 1.2 and 1.3, with the sha256
that the record holds (``9d9401a9...``). The SoC therefore places release
2.0 in the slot of release 1.2 or 1.3 without a change to its floorplan. The
GDS, the netlist, the parasitics, the constraints and the Liberty views are
new, and a top-level analysis must read those of release 2.0. The table gives
what changes for the SoC against release 1.3, whose figures are those of its
integration notes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - item
     - release 1.3
     - release 2.0
     - section
   * - ``clk_smp`` period
     - 909 ps
     - 833 ps at 1.2 GHz, 909 ps at 1.1 GHz
     - Clocks
   * - hand-off constraints, functional mode
     - one set
     - one set for each grade
     - Hand-off views
   * - mean clock arrival at SS, ``clk_smp``, ``hclk`` and ``scan_clk``
     - 299.6, 227.0 and 343.5 ps
     - 305.5, 223.0 and 347.0 ps
     - Clock arrival
   * - mean clock arrival at FF, the same clocks
     - 181.4, 133.8 and 201.3 ps
     - 185.7, 130.9 and 204.3 ps
     - Clock arrival
   * - worst setup slack at SS, inputs and outputs on ``clk_smp``
     - 252.6 and 227.4 ps
     - 197.8 and 164.6 ps at 1.2 GHz, 271.5 and 238.3 ps at 1.1 GHz
     - Port budgets
   * - worst setup slack at SS, outputs on ``hclk``
     - 524.7 ps
     - 727.1 ps
     - Port budgets
   * - power at the workload, TT (estimate)
     - 42.73 mW at 1.1 GHz
     - 44.62 mW at 1.2 GHz, 42.89 mW at 1.1 GHz
     - Power
   * - block share of the IR drop, ``VDD`` and ``VSS``
     - 1.0% and 1.0%
     - 1.0% and 1.0%
     - IR drop
   * - flip-flops in the scan chains
     - 10,641
     - 10,665, with other lengths
     - Scan

The budgets at the ports are those of release 1.3 in ps at both grades, so
at 1.2 GHz the SoC's own paths to and from the block keep the times they
had, and the block keeps less of the period. The block meets every budget
at both grades with the slack given in section Port budgets. The mean
arrivals, against which the SoC balances its clock tree, moved by at most
5.9 ps.

``TONE_MASK`` is part of the base design. Its 24 flip-flops are registers in
the scan chains like the others, and the readback of ``CTRL[19:16]`` runs
through the read multiplexer that synthesis built, with no spare cell in the
fan-in of any ``ahb_hrdata`` bit (a trace of the release 2.0 netlist). In
release 1.3 the change had taken these four bits through spare cells, up to
209.5 ps later at SS than in release 1.2. In release 2.0 the latest
clock-to-output of ``ahb_hrdata[19:16]`` at SS lies between 771.2 and
821.3 ps after the ``hclk`` edge at the port, within the 771.2 to 840.5 ps
of all 32 read data bits (flat timing of the ``make handoff`` view
comparison). Software sees the field as in release 1.3. It resets to 0, an
``hresetn`` clears it, and a tone whose bit is 0 gives results.

Spare cells and metal-only changes
----------------------------------

The base layers of release 2.2 hold 63 clusters of spare cells, planned
after global placement where the registers of each clock are: 29 clusters on
``clk_smp``, 13 on ``clk_half``, 18 on ``clk_qtr`` and 3 on ``hclk``. Each
cluster serves one clock and holds 22 cells, which are four scan flip-flops
on the cluster's own clock gate, SLVT logic gates (two NAND2, two NOR2, an
AOI22, an OAI22, an XOR2, two AO22 for multiplexers, two inverters and two
buffers), two hold buffers and the cluster's tie cells. The 1,386 spare
cells are 2.3% of the 59,733 placed cells, and the scan input of every one
of the 252 spare flip-flops is driven from its chain in the final DEF. The
Specification chapter, section Spare cells, gives the mix, the cluster names
and how a change uses the spares.

The figures of this section come from ``make spare-coverage`` on the release
2.2 base, against its 1.2 GHz sign-off, in the clean-clone record run of
release 2.2 (README, section Status): the flow of 6967c78 on 8 threads, with
the final DEF whose sha256 ``tools/base_layout.txt`` records
(``cabdc4f9...``). Its sign-off with ``signoff/qrx_1200.toml`` into
``build/signoff/qrx_1200`` ended in SIGNOFF PASS with 28 checks passed, and
the placed cell count is that run's. The clusters and spare cells were
counted in the same final DEF. The release 2.0 column gives the same
script's figures on the release 2.0 layout against its recorded 1.2 GHz
sign-off.

A metal-only change of the form that the trials used, two logic spares in a
register's D path and the register's output tapped into a spare flip-flop,
can be promised to a register that lies within 18 um of a cluster of its own
clock, whose D path has at least the floor of its driver's class (117 ps
from an ordinary driver, 215 ps behind a full adder's sum output or from a
class that no trial measured), and whose worst path through its output has
at least 56.2 ps. Every floor is setup slack at SS in functional mode at 1.2
GHz, on the parasitics of the base's sign-off, and is the worst cost that
the trials measured for its class plus the 10 ps that a changed path must
keep. A change through a register that the rule does not cover must take its
spares from a nearer cluster or put its logic where the path has the slack,
and its timing is then checked on its own (Specification chapter, section
Spare cells, Rule for a change).

The table gives the registers of each clock, those within 18 um of a cluster
of their own clock and those that the rule covers. Clock gates, spares and
macros are not counted as registers.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 20 22 22

   * - clock
     - clusters
     - registers
     - within reach
     - covered by the rule
     - covered, release 2.0 base
   * - ``clk_smp``
     - 29
     - 5,223
     - 5,202 (99.6%)
     - 4,012 (76.8%)
     - 3,491 (66.8%)
   * - ``clk_half``
     - 13
     - 1,420
     - 1,412 (99.4%)
     - 1,408 (99.2%)
     - 1,137 (80.1%)
   * - ``clk_qtr``
     - 18
     - 3,172
     - 3,154 (99.4%)
     - 3,154 (99.4%)
     - 3,076 (97.0%)
   * - ``hclk``
     - 3
     - 661
     - 660 (99.8%)
     - 659 (99.7%)
     - 613 (92.7%)
   * - all
     - 63
     - 10,476
     - 10,428 (99.5%)
     - 9,233 (88.1%)
     - 8,317 (79.4%)

Of the 10,476 registers, 1,243 can't take a change of that form. Most of
them are ``clk_smp`` registers of the tone slices whose D path has less
setup slack at 833 ps than its floor. Of the 1,006 registers under their D
floor, 406 are behind a full adder's sum output and 24 behind a carry
output. The six registers with an untimed D have their D input tied, so
sign-off's endpoint table has no row for it. The table gives the registers
that the rule does not cover by unit, summed over the tones, with the first
cause of each register in the order of the columns. The other units are
summed in one row: window control (19), the sample
input (15), the statistics units (12), the core link (3), the reset
synchronizers (2) and the AHB slave and registers (1).

.. list-table::
   :header-rows: 1
   :widths: 26 10 11 11 10 10 11 11

   * - unit
     - clock
     - registers
     - not covered
     - beyond reach
     - untimed D
     - D under floor
     - output under floor
   * - live integrator, 4
     - ``clk_smp``
     - 1,804
     - 527
     - 16
     - 0
     - 418
     - 93
   * - mixer, 16
     - ``clk_smp``
     - 1,152
     - 336
     - 0
     - 0
     - 326
     - 10
   * - boxcar, 4
     - ``clk_smp``
     - 560
     - 139
     - 0
     - 0
     - 139
     - 0
   * - NCO, 4
     - ``clk_smp``
     - 788
     - 171
     - 0
     - 0
     - 106
     - 65
   * - kernel solver with its dividers, 4
     - ``clk_qtr``
     - 3,172
     - 18
     - 18
     - 0
     - 0
     - 0
   * - other units
     - several
     - 3,000
     - 52
     - 14
     - 6
     - 17
     - 15
   * - all
     - 
     - 10,476
     - 1,243
     - 48
     - 6
     - 1,006
     - 183

A fix in the register interface or the core link, the likeliest place for a
functional change, can be taken from spares. The rule covers 306 of the 307
registers of the AHB slave and 684 of the 687 of the core link and its
synchronizers. In the oscillators, mixers, boxcars and integrators it covers
3,131 of 4,304 registers (72.7%). ``make spare-coverage`` writes a row for
every register to ``build/checks/spares/registers.tsv``, with its nearest
cluster of its clock, its slacks, its driver class, its floors and its
causes, and a change is planned from those rows.

Releases
--------

Releases 1.0 to 1.3 have the 1.1 GHz grade alone. The pins of every release
from 1.1 on are those of release 1.1. Release 1.2 put spare cells into the
base layers and cut the hand-off LEF's M4 and M5 obstructions back around
the signal pins, and its LEF is the one that releases 1.3 and 2.0 hand off.
Release 1.3 added ``TONE_MASK`` in the metal layers alone on the release 1.2
base. Release 2.1 hands off the ``qrx`` layout of release 2.0. The
integration notes of releases 1.2 and 1.3 stand in their commit.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - release
     - commit
     - for the SoC
   * - 1.0
     - 3a7bb4a
     - first signed-off layout
   * - 1.1
     - 37936c4
     - memory clock gates, with the pins of every later release
   * - 1.2
     - 9be3557
     - 1,100 spare cells in 50 clusters, 200 of them flip-flops in the scan
       chains, and a LEF with openings around the signal pins
   * - 1.3
     - 9be3557
     - ``TONE_MASK`` in metal alone on the release 1.2 base, with the LEF of
       release 1.2
   * - 2.0
     - a2f7682
     - 1.2 GHz speed grade on a new base with ``TONE_MASK`` in the RTL,
       signed off at 1.2 and 1.1 GHz, with the spare grid of release 1.2
   * - 2.1
     - c737243
     - the ``qrx`` layout of release 2.0, beside the new three-tone block
       ``qrx3``
   * - 2.2
     - e33e4bb
     - spare clusters planned for each clock, on a new base with the
       footprint of the earlier releases, signed off at 1.2 and 1.1 GHz; the
       other integration figures have not been printed again on it

Estimates
---------

The SRAM macros have typical-corner Liberty views only, which are used at
all corners with a 10% derate. The following figures rest on them and are
estimates: the slack of paths into and out of the macros, the hold buffers at
the macro inputs, the power and IR drop of the macros, and the minimum-period
arcs of ``clk_smp`` in the functional views and of ``scan_clk`` in the shift
views, which cover the memory paths and carry a comment saying so. No port arc
of the Liberty views passes through a macro.
