Integration notes
=================

``qrx`` is delivered as a hard block, one per readout feedline. It is placed
unrotated (R0), with its west edge towards the converter, its east edge
towards the feedback sequencer and its north edge towards the AHB fabric. The
die is 221.184 x 136.080 um and the core 217.080 x 131.760 um, fixed at RTL
freeze. The block routes on M1 to M7 and leaves M8 and above to the SoC. M7
is vertical, and a third of its tracks over the block is left open for the
SoC's own wires.

Release 2.3 is one layout that is signed off at two speed grades, 1.2 GHz and
1.1 GHz (section Clocks), so one GDS serves an SoC at either converter rate.
It takes ``clk_smp`` and the two clocks derived from it from one root
through three matched clock gates, on a new base whose hand-off LEF is that
of release 1.2 (section Release 2.3). The figures in this chapter come from
the recorded clean-clone run of release 2.3. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of 0733da1 rebuilt the layout on
8 threads, with the final DEF
(``build/flow/results/asap7/qrx/eco/6_final.def``) whose sha256 is
``982fe187...``, the hash that ``tools/base_layout.txt`` records. Both
sign-off runs of ``qrx`` ended in SIGNOFF PASS with 28 checks passed,
``signoff/qrx_1200.toml`` at 1.2 GHz into ``build/signoff/qrx_1200`` and
``signoff/qrx.toml`` at 1.1 GHz into ``build/signoff/qrx``, as did both runs
of ``qrx3`` in the same make run, and ``make checks`` passed after them for
both blocks at both grades. The figures of the four runs stand in
``runs/signoff.csv`` since 5d07387. ``make handoff`` then wrote and checked
the hand-off views in the same clone, which had by then been brought to
e80c640. Between the two commits only the floorplan check changed among the
scripts, and ``make handoff`` does not run it. A figure that depends on the
period is given at both grades.

The tables were printed again on that layout by the scripts named with them
and pasted here. The scripts that ``make checks`` and ``make handoff`` do not
run (the tables of pins, M7 columns, clock arrivals, memory clocks and scan
chains, and the power split) were run in the same clone on its final
database and sign-off outputs, with their output in a scratch folder. The
periods, uncertainties, resets and port budgets come from the constraints
and the Interface chapter and depend on no layout, and the release 1.3
column of section Release 2.0 is taken from the integration notes of release
1.3. The top-level routing trial named with the hand-off LEF was made with
the release 1.1 view. None of these was printed again.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. Each pin is one rectangle at the die edge, 0.084 um deep and
0.024 um wide. The table lists the pins of each edge from south to north or
from west to east, with the position of the pin centres along the edge. Within
a bus, bit 0 is the southmost or westmost pin. The table was printed by
``scripts/integration_layout.tcl`` from the release 2.3 layout. The pins have
not moved since release 1.1, and the script prints the same table from the
layouts of releases 1.1 to 2.3. The hand-off LEF of release 2.3 has every pin
shape of release 1.2 (section Release 2.3).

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
and ``clk_qtr`` (300 or 275 MHz) are derived from ``clk_smp`` inside the
block and do not reach a port, so no port is timed on a divided clock. The
``clk_smp`` port passes one root clock mux, and three clock gates of one
cell (``ICGx8DC_ASAP7_75t_SL``), placed side by side at the core centre,
take that common root to the three trees. The ``clk_smp`` gate is always
open, and the ``clk_half`` and ``clk_qtr`` gates pass every second and every
fourth ``clk_smp`` edge, enabled from a two-bit phase count on the ungated
root, so every rising edge of ``clk_qtr`` is a rising edge of ``clk_half``
and of ``clk_smp``. The divided clocks are high for one ``clk_smp`` high
phase. When ``scan_mode`` is 1 the root mux selects ``scan_clk`` and the
three gates are held open, and the ``hclk`` mux, beside the gates, takes
``scan_clk`` from the common root, so ``scan_clk`` reaches every tree and no
clock is divided.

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
the two phase count flip-flops on the common root left out in functional
mode. The pins include those of the 260 spare flip-flops of the release 2.3
layout. They were printed by ``scripts/clock_arrivals.tcl`` from the release
2.3 layout with the parasitics of its 1.2 GHz sign-off run. The arrivals do
not depend on the period, and the script printed the same figures with the
1.1 GHz constraints and the parasitics of the 1.1 GHz run. The last column
is the mean clock arrival at the registers from the sign-off runs (their
``clock_arrival`` figures), from which the port budgets count. Both runs
give the same figure, and the SoC should balance its own clock tree against
it at either grade. It lies below the mean of the other columns because it
averages the early and the late arrival with the 5% derates. With those
derates, the script gives the clock check's earliest and latest arrivals to
0.1 ps.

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
     - 5,333
     - 256.2
     - 288.5
     - 299.2
     - 278.1
   * - ``clk_smp``
     - FF
     - 5,333
     - 152.9
     - 172.3
     - 177.9
     - 166.9
   * - ``clk_half``
     - SS
     - 1,488
     - 240.0
     - 294.5
     - 306.1
     - 280.9
   * - ``clk_half``
     - FF
     - 1,488
     - 144.2
     - 173.3
     - 181.8
     - 166.1
   * - ``clk_qtr``
     - SS
     - 3,248
     - 242.1
     - 290.0
     - 303.6
     - 277.9
   * - ``clk_qtr``
     - FF
     - 3,248
     - 147.5
     - 172.6
     - 181.7
     - 166.2
   * - ``hclk``
     - SS
     - 681
     - 243.6
     - 254.6
     - 257.8
     - 247.5
   * - ``hclk``
     - FF
     - 681
     - 146.2
     - 154.1
     - 157.1
     - 150.3
   * - ``scan_clk`` (shift)
     - SS
     - 10,752
     - 81.6
     - 288.5
     - 305.1
     - 277.6
   * - ``scan_clk`` (shift)
     - FF
     - 10,752
     - 49.9
     - 171.8
     - 181.2
     - 166.1

The three synchronous clocks now arrive together. At SS their sign-off
means lie within 3.0 ps of each other, where the divided clocks of release
2.0 came 19 to 30 ps after ``clk_smp``. The earliest ``scan_clk`` pin in
shift mode is a phase count flip-flop at the common root.

The mean arrival at the ports' clocks changes with the new clock unit, and
the SoC must balance its tree again. The ``clk_smp`` tree no longer waits
behind the four delay cells that the divided clocks needed, so its mean
comes earlier. The ``hclk`` mux now stands beside the root gates at the core
centre, where ``scan_clk`` reaches it from the common root, so the ``hclk``
tree starts farther from its port on the north edge and its mean comes
later. The table gives the change of the sign-off mean against the figures
that these notes gave up to release 2.2, which are those of the release 2.0
layout (section Release 2.0). The mean arrivals of the release 2.2 base were
never printed in these notes, and no sign-off report of that base was at
hand for this chapter, so the change against release 2.2 itself is not
given. An SoC that balanced its tree against an earlier figure of its own
must take the change from that figure.

.. list-table::
   :header-rows: 1
   :widths: 20 10 24 22 24

   * - clock
     - corner
     - sign-off mean, release 2.0 layout
     - sign-off mean, release 2.3
     - change
   * - ``clk_smp``
     - SS
     - 305.5
     - 278.1
     - -27.4
   * - ``clk_smp``
     - FF
     - 185.7
     - 166.9
     - -18.8
   * - ``hclk``
     - SS
     - 223.0
     - 247.5
     - +24.5
   * - ``hclk``
     - FF
     - 130.9
     - 150.3
     - +19.4
   * - ``scan_clk`` (shift)
     - SS
     - 347.0
     - 277.6
     - -69.4
   * - ``scan_clk`` (shift)
     - FF
     - 204.3
     - 166.1
     - -38.2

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
its tree, or 60 um for a memory whose nearer nets are all late. It hooks the
gate to the one that puts the memory clock about 20 ps ahead of the earliest
register that drives the memory's inputs, and places the gate at that net's
sink nearest the memory, so the gate drives the wire to the memory. A memory
clock that still stands more than 70 ps ahead of the latest register of its
clock at the end of the tree stage takes delay buffers in front of its gate
(Specification chapter, section Clocks). On the release 2.3 layout the gates
hang on these nets. Buffers are counted from the clock's root gate, and the
delay buffers in front of memory gates are among them.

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
     - a net of its own for each memory, behind one delay buffer
     - 2
     - 10.0 to 22.4
   * - statistics memories, tone 2
     - clk_half
     - the power memory behind one delay buffer on the root gate's net, the
       sum memory behind two
     - 1, and 2 for the sum memory
     - 38.7 and 40.1
   * - statistics memories, tone 3
     - clk_half
     - one net for both
     - 1
     - 32.0 and 32.8
   * - kernel memory read, tones 0 and 1
     - clk_smp
     - a net of its own for each tone
     - 3
     - 25.6 and 10.2
   * - kernel memory read, tones 2 and 3
     - clk_smp
     - a net of its own for each tone
     - 2, and 3 for tone 3
     - 80.3 and 46.1
   * - kernel memory write, tones 0 to 3
     - clk_qtr
     - one net for tones 0 and 3, a net of its own for tones 1 and 2
     - 2, and 3 for tone 2
     - 27.9 to 50.2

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
     - 240.0 to 262.2
     - 264.4 to 306.1
     - 10.2 to 29.4
     - 144.2 to 155.7
     - 153.2 to 181.8
     - 4.0 to 15.5
   * - kernel read (4)
     - clk_smp
     - 256.2 to 262.5
     - 282.0 to 299.2
     - 30.5 to 42.2
     - 152.9 to 160.8
     - 163.1 to 177.9
     - 15.7 to 20.4
   * - kernel write (4)
     - clk_qtr
     - 242.1 to 262.2
     - 258.4 to 303.6
     - 19.6 to 39.9
     - 147.5 to 158.6
     - 153.5 to 181.7
     - 7.5 to 20.4

Every memory clock leads the earliest register that drives its inputs, by at
least 4.0 ps at both corners. At SS the kernel read clocks lead by more than
30 ps and the kernel write clocks by 19.6 ps or more. The statistics memory
clocks of tones 0 and 1 and the tone 2 sum memory lead by 10.2 to 16.8 ps at
SS and the other three by 27.7 to 29.4 ps, and the tone 2 sum memory leaves
the least lead at FF, 4.0 ps. The earliest register that drives a kernel write
port is a solver register on ``clk_qtr`` for every tone at both corners. In
shift mode the memory clocks arrive at 239.0 to 261.6 ps at SS and 143.6 to
160.2 ps at FF, within the range of the ``scan_clk`` registers.

The project's clock check (``make checks``) holds the latest arrival, with
the 5% late derate, to the specification's insertion delay limits, and the
spread of those arrivals over every register and memory clock pin of a domain
to the skew limit. It also holds the skew between launch and capture at every
register pair that crosses between the three synchronous clocks. It ran at
each grade, with that grade's constraints and the parasitics of its sign-off
run (``build/checks/1200`` and ``build/checks/1100``), and both grades gave
the figures below, in ps. It passed at both grades and both corners. The
figure nearest its limit is the skew of ``clk_half`` at SS, 69.4 ps against
80 ps. The ``clk_smp`` insertion is 314.1 ps at SS, against 338.0 ps on the
release 2.0 layout and 353.5 ps on the release 2.2 base (run record Spare
coverage).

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
     - 45.1
     - 26.3
     - 314.1
     - 186.8
     - 80, 350
   * - ``clk_half``
     - 69.4
     - 39.5
     - 321.4
     - 190.9
     - 80, 420
   * - ``clk_qtr``
     - 64.6
     - 35.9
     - 318.8
     - 190.8
     - 80, 420
   * - ``hclk``
     - 14.8
     - 11.5
     -
     -
     - 80, none
   * - crossing register pairs, worst
     - 53.2
     - 28.5
     -
     -
     - 80

A memory clock pin is the earliest pin of ``clk_smp``, ``clk_half`` and
``clk_qtr`` at both corners, so the memory clocks set the skew of those
clocks. The ``clk_half`` figure at SS runs from the tone 2 power memory clock
to the latest statistics register of tone 3. Without derates the
``clk_half`` registers alone spread over 41.7 ps. The latest ``clk_smp`` pin
at SS, which sets that clock's insertion delay, is a spare flip-flop
(``spare_00_25_flop3``), and at FF an integrator register of tone 0. The
worst crossing pair runs from ``clk_smp`` to ``clk_qtr`` at both corners,
from the integrator's read address register to the kernel memory's write
clock of the same tone (tone 1 at SS, tone 0 at FF), because the enable of a
held write is formed from the integrator's read (Specification chapter,
section Clock gating and scan).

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

Inside the block, the root gates hold ``clk_half`` and ``clk_qtr`` low while
the core reset is asserted, and the three synchronous clocks restart together
at the 4th ``clk_smp`` edge after the release of ``rst_n``. The
``clk_half`` and ``clk_qtr`` domains leave reset at the 9th ``clk_smp`` edge
after release and the ``clk_smp`` domain at the 14th, so it leaves last. The
core is ready at the 15th ``clk_smp`` edge after release, or when the first
register copy after the reset arrives if that is later. Until then shot
control is ignored, ``STATUS.READY`` reads 0 and every other core register
access ends with ERROR. After a core reset, core accesses are accepted from
the 10th ``hclk`` edge after the later of the two releases. After a fabric
reset alone the core stays ready, and core accesses are answered from the
first cycle after release, with the wait states that the Interface chapter,
section Resets, gives.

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
``scripts/handoff_sdc.tcl`` in the ``make handoff`` run on the release 2.3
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
     - 662.502
     - 253.790
     - 540.707
     - 153.165
   * - ``shot_start``, ``shot_label`` (input)
     - 712.502
     - 253.790
     - 590.707
     - 153.165
   * - results (output)
     - 152.498
     - -253.790
     - 274.293
     - -153.165
   * - AHB inputs
     - 1,518.087
     - 226.816
     - 1,412.237
     - 138.378
   * - AHB outputs and ``irq``
     - 831.913
     - -226.816
     - 937.763
     - -138.378
   * - inputs in shift mode
     - 3,301.459
     - 253.769
     - 3,179.087
     - 153.121
   * - outputs in shift mode
     - 2,698.541
     - -253.769
     - 2,820.913
     - -153.121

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
     - ``u_core/g_tone[1].u_tone/u_nco/negative[2]$_DFF_P_``
     - 302.502
     - 253.790
   * - functional
     - clk_smp
     - FF
     - ``u_core_link/cfg_shots_log2[2]$_DFF_P_``
     - 180.707
     - 153.165
   * - functional
     - hclk
     - SS
     - ``u_core_link/copy_hold[157]$_DFF_P_``
     - 268.087
     - 226.816
   * - functional
     - hclk
     - FF
     - ``u_ahb_regs/g_tone[2].freq[17]$_SDFF_PP0_``
     - 162.237
     - 138.378
   * - shift
     - scan_clk
     - SS
     - ``u_core/g_tone[3].u_tone/u_nco/phase0[30]$_DFF_P_``
     - 301.459
     - 253.769
   * - shift
     - scan_clk
     - FF
     - ``u_core/g_tone[3].u_tone/u_integrator/bin_state$_DFF_P_``
     - 179.087
     - 153.121

Read alone with the release 2.3 netlist, the parasitics and the libraries of
the sign-off runs, each file gave the slack of its grade's sign-off run at
every one of 44,757 functional and 45,136 shift endpoints within 0.001 ps,
and each shift file did so against both runs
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
     - 189.4
     - 263.1
     - 35.0
     - 291.0
     - 364.7
     - 11.9
   * - outputs on clk_smp
     - 194.0
     - 267.7
     - 81.6
     - 274.0
     - 347.7
     - 37.3
   * - inputs on hclk
     - 642.9
     - 642.9
     - 28.1
     - 906.2
     - 906.2
     - 11.2
   * - outputs on hclk
     - 671.6
     - 671.6
     - 150.2
     - 994.4
     - 994.4
     - 69.7
   * - inputs on scan_clk, shift mode
     - 6,155.4
     - 6,155.4
     - 24.4
     - 6,425.8
     - 6,425.8
     - 9.6
   * - outputs on scan_clk, shift mode
     - 6,049.2
     - 6,049.2
     - 81.5
     - 6,369.8
     - 6,369.8
     - 37.3

Scan
----

The block has full scan in 16 chains. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``, and every chain lies within one functional clock domain. In
shift mode ``scan_mode`` and ``scan_en`` are both 1. ``scan_mode`` selects
``scan_clk`` at the root clock mux and holds the three root clock gates
open, and the ``hclk`` mux takes ``scan_clk`` from the common root, so every
register shifts on ``scan_clk``. ``scan_en`` selects the scan data inputs and
opens every other clock gate through its test enable. The shift clock is
``scan_clk`` at 10 ns, and the longest chain (740 flip-flops) loads in
7.40 us. The table says which chains return their data inverted at
``scan_out``. The scan flip-flops have only an inverted output, so these are
the chains with an odd number of flip-flops.

The table was printed by ``scripts/scan_chain_table.tcl``, which traces each
chain in the release 2.3 layout and names the functional clock of its
flip-flops, with the 1.2 GHz functional constraints. The 1.1 GHz constraints
give the same table. Its lengths and inversions agree with
``scripts/scan_chains.py`` on the release 2.3 netlist. The scan shift
simulation of the same netlist (``make check-scan``, in the ``make checks``
of the recorded run, ``build/checks/scan``) checked 256 to 348 bits at the
``scan_out`` of every chain with none wrong. It holds ``rst_n`` and
``hresetn`` high and the functional clocks stopped, and no other condition
was simulated.

In the release 2.3 layout every chain also holds the spare flip-flops of the
clusters of its domain, 260 in all, against 200 in release 2.0. The two
phase count flip-flops of the clock unit take the place of the two divider
flip-flops. The 16 chains hold 10,725 flip-flops. Every chain keeps the
domain that it had in release 2.0, but the length of every chain and the
inversion of 12 chains differ from release 2.0, so a test program must take
them from this table.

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
     - 666
     - no
     - 14.604
     - 20.988
   * - 1
     - clk_smp
     - 666
     - no
     - 27.420
     - 33.804
   * - 2
     - clk_smp
     - 666
     - no
     - 40.188
     - 46.620
   * - 3
     - clk_smp
     - 666
     - no
     - 53.004
     - 59.388
   * - 4
     - hclk
     - 674
     - no
     - 65.772
     - 72.204
   * - 5
     - clk_smp
     - 666
     - no
     - 78.588
     - 84.972
   * - 6
     - clk_qtr
     - 649
     - yes
     - 91.404
     - 97.788
   * - 7
     - clk_half
     - 740
     - no
     - 104.172
     - 110.604
   * - 8
     - clk_qtr
     - 649
     - yes
     - 116.988
     - 123.372
   * - 9
     - clk_half
     - 740
     - no
     - 129.804
     - 136.188
   * - 10
     - clk_qtr
     - 649
     - yes
     - 142.572
     - 149.004
   * - 11
     - clk_smp
     - 666
     - no
     - 155.388
     - 161.772
   * - 12
     - clk_qtr
     - 649
     - yes
     - 168.204
     - 174.588
   * - 13
     - clk_smp
     - 666
     - no
     - 180.972
     - 187.404
   * - 14
     - clk_qtr
     - 648
     - no
     - 193.788
     - 200.172
   * - 15
     - clk_smp
     - 665
     - yes
     - 206.604
     - 212.988

Eleven registers are outside the chains. They are the first two stages of
the ``clk_smp`` and ``hclk`` reset synchronizers, which have an asynchronous
set or reset, and the first stages of the seven two-flop synchronizers of the
core link (five into ``hclk`` and two into ``clk_smp``). The memories have no
test access.

Power
-----

The block draws 44.82 mW at 1.2 GHz and 43.07 mW at 1.1 GHz on the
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
     - 7.75
     - 7.11
     - yes
   * - combinational logic
     - 7.45
     - 6.84
     - yes
   * - clock network
     - 3.89
     - 3.57
     - yes
   * - total
     - 44.82
     - 43.07
     -
   * - of which leakage
     - 1.59
     - 1.59
     - no

The stated power of the memories is the specification's 1.5 mW for each
statistics memory and 2.5 mW for each kernel memory, 22.0 mW for the twelve
macros, which sign-off adds to every instance whatever its activity and
whatever the clock. With what their typical-only views give, the memories
take 25.73 mW (57.4%) at 1.2 GHz and 25.54 mW (59.3%) at 1.1 GHz. The rest
of the block draws 19.09 mW and 17.53 mW, which is nearly in the ratio of the
clocks. The memories are clocked only in their access cycles, through their
own clock gates (section Clock arrival). In the workload the statistics
memories are clocked in 10.3% of the ``clk_half`` cycles, the kernel read
ports in 6.2% of the ``clk_smp`` cycles and the kernel write ports in 1.0%
of the ``clk_qtr`` cycles (``scripts/gating_table.py`` on each run, at the
clock rates of its grade). All power figures rest on the
memories' typical-only views and their stated power, so they are estimates.

M7 reservation and supply
-------------------------

The SoC's buses that cross the block use the reserved M7 columns. There are 18
columns, each 4.096 um (64 tracks) wide, repeating every 12.288 um (192
tracks) over the whole height of the die. The first starts 64 tracks in from
the west die edge, and the die width is 18 periods, so the columns take
exactly a third of the M7 tracks (1,152 of 3,456). They are routing
obstructions in the release 2.3 database, and the hand-off LEF leaves them
open. The GDS of release 2.3 holds no M7 or V6 shape in them, and no V7 at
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
release 2.3 layout, which gives 1,152 of 3,456 tracks (33.33%) in the
columns, and it is the same as in releases 1.1 to 2.0.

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
     - 1.05% (7.35 mV)
     - 0.96% (6.75 mV)
     - 1.1%
     - 1.9% (13.3 mV at 0.7 V)

The worst ``VDD`` point is at the kernel memory of tone 2 (x 181.9 um,
y 116.3 um), in the north-east, at both grades. The worst ``VSS`` point is
at a ``clk_smp`` tree buffer near the west edge (x 5.3 um, y 82.1 um), under
the first reserved column and west of the first ``VSS`` strap, at both
grades. The ``VSS`` share of the block rises from 1.0% on the release 2.0
layout to 1.1%, so the SoC grid keeps 0.1% less on that rail. Note that the
block's own sign-off holds its drop to the whole 3%, so the share above is
the figure of this layout and is not enforced by the block's checks. The
drops rest on the estimated power and are estimates for that reason.

Hand-off views
--------------

``make handoff`` collects the views of the layout in ``build/handoff/``. The
views of release 2.3 and the checks below come from ``make handoff`` in the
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
       the GDS of release 2.3, read in KLayout, M4 or M5 metal that does not
       touch a pin's own wire lies exactly 0.072 um from 6 of the 257 signal
       pins, 0.071 um corner to corner south-west of the ``res_integral[13]``
       pin, and 0.024 um from one pin, where the LEF shows the gap open: a
       short M5 wire within 0.2 um of the north die edge lies 0.024 um east of
       the ``ahb_hwdata[29]`` pin. That is the layer's minimum spacing, so a
       top-level wire or via that lands on that pin must not reach beyond the
       pin shape on its east side. The three north pins with such a wire in
       release 2.0 (``ahb_hwdata[25]``, ``ahb_hrdata[9]`` and
       ``ahb_hwdata[28]``) have none in release 2.3. OpenROAD's router reached
       all 257 signal pins of a scratch top level with the release 1.1 view
       and no violation, but it did the same with the pins covered, so that
       run does not test the gap (run record M7 supply straps on the track
       grid). No SoC run has been made with this view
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
sequential libraries must be copies of the kit's with the ``when`` attribute
removed from the clock arc of the ICG cells, as in the sign-off run's copies
of them. With the kit's own files, OpenSTA passes no clock through a clock
gate whose ENA or SE input is held at 1, and prints no message. In
functional mode the root gate of ``clk_smp``, whose ENA is tied high, then
passes no clock, and every ``clk_smp`` register is left untimed: the front
end, the integrators, the window control and the 13-cycle decision path (run
record Spare coverage, section Release 2.3 bases). In shift mode, where SE
is held at 1, about three quarters of the endpoint checks are lost as well
(run record Stand-alone hand-off constraints).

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

``make handoff`` compares every port arc of the four views with flat timing of
the hand-off netlist and fails where an arc is more than 1 ps optimistic or
missing (run record Hand-off views against flat timing). It times the
functional ports with the 1.2 GHz constraints, and it passed on the release
2.3 layout, with every arc between 0.40 ps and 26.32 ps on the pessimistic
side. The same comparison of the functional views with flat timing under the
1.1 GHz hand-off constraints (``scripts/port_timing.tcl`` and
``scripts/compare_views.tcl``, run as ``make check-views`` runs them) gave
every margin to 0.01 ps as at 1.2 GHz and passed. Each port is timed from its
clock's edge at the port, so an arc does not depend on the period, and an SoC
at 1.1 GHz reads the same functional views with the 1.1 GHz constraints of its
top level. The table gives the least and the largest margin of each kind of
arc, in ps. The least margin is on the input hold of ``ahb_haddr[3]`` in shift
mode at SS, 0.40 ps, and every input hold arc lies within 4.31 ps of flat
timing. The largest margins are on AHB ports, the largest of all on the least
clock-to-output of ``ahb_hrdata[0]``. ``ahb_htrans[0]`` reaches no register,
so neither flat timing nor the views time it. The 32 arcs of the functional
views on ``scan_out`` have no flat path, because the functional constraints
make them false paths, and the comparison accepts them as such.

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
     - 3.49 to 10.79
     - 1.01 to 4.01
     - 3.82 to 13.51
     - 3.34 to 25.89
   * - functional
     - FF
     - 78, 139
     - 3.47 to 8.10
     - 1.63 to 4.31
     - 4.24 to 9.43
     - 3.52 to 16.30
   * - shift
     - SS
     - 94, 155
     - 3.76 to 11.18
     - 0.40 to 4.04
     - 2.68 to 12.51
     - 3.75 to 26.32
   * - shift
     - FF
     - 94, 155
     - 3.82 to 8.48
     - 1.17 to 4.11
     - 3.53 to 8.82
     - 3.78 to 16.69

The hand-off LEF is checked as it is written, and fails on any pin shape
that has an obstruction of its layer on it or within its gap. The LEF of
release 2.3 was written from its layout by ``scripts/handoff_lef.tcl`` in the
recorded run, and ``make handoff`` copies it. Its check passed. All 18
reserved columns are open on M7, and none of the 257 signal and 34 supply
pin shapes has an obstruction on it or within its gap::

   18 of 18 M7 columns open
   257 signal and 34 supply pin shapes, 0 covered by an obstruction on their layer, 0 with an obstruction inside the spacing gap

The check reads the LEF alone, so it does not see the wire beside the
``ahb_hwdata[29]`` pin that is described with the LEF above.

Release 2.3
-----------

Release 2.3 changes the clock unit (section Clocks) and gives the block a
new base, placed and routed for the 1.2 GHz grade and signed off at 1.1 GHz
as well. The function, the ports, the registers and the cycle counts are
those of release 2.2, so the sequencer and the software need no change. The
workload run of both sign-off runs gave a decision latency of 13 ``clk_smp``
cycles, a result every 2,048 cycles at ``W`` = 128 and a kernel refresh of
2,339 ``clk_qtr`` cycles at 1.2 GHz and 2,338 at 1.1 GHz.

``make check-footprint`` passed on the hand-off LEF of the recorded run::

   PASS: build/flow/handoff/qrx.lef has the footprint of tests/cases/footprint/release_1.2.json: 221.184 x 136.080 um, 259 pins with 291 shapes, 18 open M7 columns, 13 obstruction layers

The LEF is the file of releases 1.2 to 2.0 byte for byte, with the sha256
that the record holds (``9d9401a9...``), so the SoC places release 2.3 in
the same slot without a change to its floorplan. The memory places were not
compared with the earlier bases. The GDS, the netlist, the parasitics, the
constraints and the Liberty views are new, and a top-level analysis must
read those of release 2.3. The table gives what changes for the SoC against
the figures that these notes gave up to release 2.2, which are those of the
release 2.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - item
     - release 2.0 layout
     - release 2.3
     - section
   * - divided clocks
     - two divider flip-flops and a clock mux for each
     - root clock gates on the common root
     - Clocks
   * - mean clock arrival at SS, ``clk_smp``, ``hclk`` and ``scan_clk``
     - 305.5, 223.0 and 347.0 ps
     - 278.1, 247.5 and 277.6 ps
     - Clock arrival
   * - mean clock arrival at FF, the same clocks
     - 185.7, 130.9 and 204.3 ps
     - 166.9, 150.3 and 166.1 ps
     - Clock arrival
   * - ``clk_smp`` insertion at SS, clock check
     - 338.0 ps
     - 314.1 ps
     - Clock arrival
   * - worst setup slack at SS, inputs and outputs on ``clk_smp``
     - 197.8 and 164.6 ps at 1.2 GHz, 271.5 and 238.3 ps at 1.1 GHz
     - 189.4 and 194.0 ps at 1.2 GHz, 263.1 and 267.7 ps at 1.1 GHz
     - Port budgets
   * - worst setup slack at SS, inputs and outputs on ``hclk``
     - 698.1 and 727.1 ps
     - 642.9 and 671.6 ps
     - Port budgets
   * - power at the workload, TT (estimate)
     - 44.62 mW at 1.2 GHz, 42.89 mW at 1.1 GHz
     - 44.82 mW at 1.2 GHz, 43.07 mW at 1.1 GHz
     - Power
   * - block share of the IR drop, ``VDD`` and ``VSS``
     - 1.0% and 1.0%
     - 1.0% and 1.1%
     - IR drop
   * - flip-flops in the scan chains, longest chain
     - 10,665, 732
     - 10,725, 740
     - Scan

The port budgets are unchanged, and the block meets every one of them at
both grades. The mean arrivals against which the SoC balances its clock
tree move by up to 69.4 ps (section Clock arrival), so the SoC must balance
its tree again and read the new hand-off constraints and views.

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

The base layers of release 2.3 hold 65 clusters of spare cells, planned
after global placement where the registers of each clock are: 27 clusters on
``clk_smp``, 15 on ``clk_half``, 18 on ``clk_qtr`` and 5 on ``hclk``, by
the clock in their names. Each cluster serves one clock and holds 22 cells,
which are four scan flip-flops on the cluster's own clock gate, SLVT logic
gates (two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, two AO22 for
multiplexers, two inverters and two buffers), two hold buffers and the
cluster's tie cells. The 1,430 spare cells are 2.4% of the 60,246 placed
cells of the 1.2 GHz sign-off run, and the 260 spare flip-flops are in the
scan chains (section Scan). The clusters and spare cells were counted in the
final DEF of the recorded run. The Specification chapter, section Spare
cells, gives the mix, the cluster names and how a change uses the spares.

The figures of the tables were printed on the release 2.3 base of the
clean-clone record run of 0733da1, against its 1.2 GHz sign-off in
``build/signoff/qrx_1200``, by ``scripts/spare_coverage.tcl`` as of
43b080c. That version stops the trace of a clock pin at the root gate of its
synchronous clock. The earlier one traced through the root gates to the root
mux and counted every ``clk_half`` and ``clk_qtr`` register and cluster under
``clk_smp``. The command is the one that ``make spare-coverage`` runs, with
the clone's final DEF and sign-off folder and a scratch folder for the
output (``<clone>`` is the clone of 0733da1)::

   QRX_BLOCK=qrx SPARE_DEF=<clone>/build/flow/results/asap7/qrx/eco/6_final.def \
     SPARE_SIGNOFF=<clone>/build/signoff/qrx_1200 SPARE_DIR=/tmp/sc_qrx \
     openroad -threads 4 -exit scripts/spare_coverage.tcl

It read the DEF whose sha256 is ``982fe187...``, counted the 65 clusters
under the clocks in their names and ended in PASS. Its timing session agreed
with the endpoint table of the sign-off run to 0.001 ps on the 10,470
register D pins that it compared. The release 2.0 column gives the script's
figures of that time on the release 2.0 layout, against its recorded 1.2 GHz
sign-off and with the earlier floors of 117 ps and 56.2 ps.

A metal-only change of the form that the trials used, two logic spares in a
register's D path and the register's output tapped into a spare flip-flop,
can be promised to a register that lies within 18 um of a cluster of its own
clock, whose D path has at least the floor of its driver's class (119.5 ps
from an ordinary driver, 215 ps behind a full adder's sum output or from a
class that no trial measured), and whose worst path through its output has
at least 72.6 ps. Every floor is setup slack at SS in functional mode at 1.2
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
     - covered, release 2.0 base, earlier floors
   * - ``clk_smp``
     - 27
     - 5,223
     - 5,198 (99.5%)
     - 3,935 (75.3%)
     - 3,491 (66.8%)
   * - ``clk_half``
     - 15
     - 1,420
     - 1,416 (99.7%)
     - 1,408 (99.2%)
     - 1,137 (80.1%)
   * - ``clk_qtr``
     - 18
     - 3,172
     - 3,172 (100.0%)
     - 3,172 (100.0%)
     - 3,076 (97.0%)
   * - ``hclk``
     - 5
     - 661
     - 661 (100.0%)
     - 660 (99.8%)
     - 613 (92.7%)
   * - all
     - 65
     - 10,476
     - 10,447 (99.7%)
     - 9,175 (87.6%)
     - 8,317 (79.4%)

Of the 10,476 registers, 1,301 can't take a change of that form. Most of
them are ``clk_smp`` registers of the tone slices whose D path has less
setup slack at 833 ps than its floor. Of the 1,198 registers under their D
floor, 390 are behind a full adder's sum output and 26 behind a carry
output. The six registers with an untimed D have their D input tied, so
sign-off's endpoint table has no row for it. The table gives the registers
that the rule does not cover by unit, summed over the tones, with the first
cause of each register in the order of the columns. The other units are
summed in one row: the statistics units (12), window control (6), the clock
and reset unit (4, its two phase count flip-flops beyond reach and the two
reset synchronizers) and the core link (2).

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
     - 533
     - 21
     - 0
     - 464
     - 48
   * - mixer, 16
     - ``clk_smp``
     - 1,152
     - 368
     - 0
     - 0
     - 362
     - 6
   * - boxcar, 4
     - ``clk_smp``
     - 560
     - 247
     - 0
     - 0
     - 243
     - 4
   * - NCO, 4
     - ``clk_smp``
     - 788
     - 129
     - 0
     - 0
     - 119
     - 10
   * - kernel solver with its dividers, 4
     - ``clk_qtr``
     - 3,172
     - 0
     - 0
     - 0
     - 0
     - 0
   * - other units
     - several
     - 3,000
     - 24
     - 8
     - 6
     - 10
     - 0
   * - all
     - 
     - 10,476
     - 1,301
     - 29
     - 6
     - 1,198
     - 68

A fix in the register interface or the core link, the likeliest place for a
functional change, can be taken from spares. The rule covers all 307
registers of the AHB slave and 685 of the 687 of the core link and its
synchronizers. In the oscillators, mixers, boxcars and integrators it covers
3,027 of 4,304 registers (70.3%). ``make spare-coverage`` writes a row for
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
base. Release 2.1 hands off the ``qrx`` layout of release 2.0. Releases 2.2
and 2.3 are new bases, and the LEF of release 2.3 is still that of release
1.2. The integration notes of releases 1.2 and 1.3 stand in their commit.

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
   * - 2.3
     - not yet released
     - the three synchronous clocks from one root through three clock gates
       of one cell, on a new base with the footprint of the earlier
       releases, signed off at 1.2 and 1.1 GHz, with new mean clock
       arrivals (section Clock arrival)

Estimates
---------

The SRAM macros have typical-corner Liberty views only, which are used at
all corners with a 10% derate. The following figures rest on them and are
estimates: the slack of paths into and out of the macros, the hold buffers at
the macro inputs, the power and IR drop of the macros, and the minimum-period
arcs of ``clk_smp`` in the functional views and of ``scan_clk`` in the shift
views, which cover the memory paths and carry a comment saying so. No port arc
of the Liberty views passes through a macro.
