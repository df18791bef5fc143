Integration notes of the three-tone block
=========================================

``qrx3`` is the receiver at three tones, for a feedline with three qubits. It
is delivered as a hard block of its own beside the four-tone ``qrx``, so an
SoC can hold both. Its netlist, GDS cell and LEF macro are named ``qrx3``,
and it holds one instance ``u_qrx`` of the receiver, so every instance path
inside it starts with ``u_qrx/``. The block is placed unrotated (R0), with
its west edge towards the converter, its east edge towards the feedback
sequencer and its north edge towards the AHB fabric, as ``qrx`` is. The die
is 196.608 x 118.530 um and the core 192.456 x 114.210 um (Specification
chapter, section Floorplan of the three-tone block). The block routes on M1
to M7 and leaves M8 and above to the SoC, and a third of the M7 tracks over
it is left open for the SoC's own wires.

One layout of ``qrx3`` is signed off at both speed grades, 1.2 GHz and
1.1 GHz, so one GDS serves an SoC at either converter rate. The clocks, the
modes, the uncertainties, the resets and the port budgets are those of
``qrx`` at each grade (integration notes, sections Clocks, Resets and Port
budgets), and this chapter gives only what the layout of ``qrx3`` sets.

Release 2.3 takes the three synchronous clocks of ``qrx3`` from one root
through three matched clock gates, as on ``qrx``, on a new base. The figures
come from the recorded clean-clone run of release 2.3. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of 0733da1 rebuilt the layouts of
both blocks on 8 threads, that of ``qrx3`` with the final DEF
(``build/flow/results/asap7/qrx3/eco/6_final.def``) whose sha256 is
``276b88a4...``, the hash that ``tools/base_layout_qrx3.txt`` records. Both
sign-off runs of ``qrx3`` ended in SIGNOFF PASS with 28 checks passed,
``signoff/qrx3_1200.toml`` at 1.2 GHz into ``build/signoff/qrx3_1200`` and
``signoff/qrx3.toml`` at 1.1 GHz into ``build/signoff/qrx3``, as did both
runs of ``qrx``, and the ``make checks`` that followed passed for ``qrx3``
at both grades (``build/qrx3/checks``). ``make BLOCK=qrx3 handoff`` then
wrote and checked the hand-off views of ``qrx3`` in the same clone, which
had by then been brought to e80c640. Between the two commits only the
floorplan check changed among the scripts, and the hand-off run does not
run it. Where a figure comes from one of these folders, the folder is named
with it. The tables of pins, M7 columns, supply straps, scan chains, clock
arrivals and memory clocks and the power split were printed by the scripts
named with them from that run's final database and sign-off outputs, which
they read alone, into scratch folders. The four-tone figures that this
chapter sets beside them are those of the integration notes, printed on
the release 2.3 layout of ``qrx`` in the same run.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, each one rectangle at the die edge, 0.084 um deep and 0.024 um
wide, as on ``qrx``. The table lists the pins of each edge from south to
north or from west to east, with the position of the pin centres along the
edge. Within a bus, bit 0 is the southmost or westmost pin. It was printed by
``scripts/integration_layout.tcl`` from the release 2.3 layout, and it is
the table of release 2.1.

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
     - 44.700 to 56.556
   * - west
     - ``rst_n``
     - M4
     - 1
     - 57.660
   * - west
     - ``clk_smp``
     - M4
     - 1
     - 58.716
   * - west
     - ``scan_clk``
     - M4
     - 1
     - 59.820
   * - west
     - ``scan_mode``
     - M4
     - 1
     - 60.876
   * - west
     - ``sample1[11:0]``
     - M4
     - 12
     - 61.980 to 73.836
   * - east
     - ``res_valid[0]``
     - M4
     - 1
     - 6.588
   * - east
     - ``res_state[0]``
     - M4
     - 1
     - 7.884
   * - east
     - ``res_integral[23:0]``
     - M4
     - 24
     - 9.228 to 39.516
   * - east
     - ``res_valid[1]``
     - M4
     - 1
     - 40.812
   * - east
     - ``res_state[1]``
     - M4
     - 1
     - 42.156
   * - east
     - ``res_integral[47:24]``
     - M4
     - 24
     - 43.452 to 73.740
   * - east
     - ``shot_start``
     - M4
     - 1
     - 75.084
   * - east
     - ``shot_label[1:0]``
     - M4
     - 2
     - 76.380 to 77.724
   * - east
     - ``res_valid[2]``
     - M4
     - 1
     - 79.020
   * - east
     - ``res_state[2]``
     - M4
     - 1
     - 80.316
   * - east
     - ``res_integral[71:48]``
     - M4
     - 24
     - 81.660 to 111.948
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
     - 7.836
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``, alternating
     - M5
     - 32
     - 13.500 to 188.796

The east edge carries the results of each tone in a group of 26 pins
(``res_valid``, ``res_state`` and the 24 bits of ``res_integral``), tone 0
southmost, with shot control between tones 1 and 2. The pins lie within 5% to
95% of the die height. The west pins are centred on mid-height
(59.265 um). The north pins stand at exactly the positions that they have on
``qrx``, so the AHB wiring of the two blocks is the same. The west, east and
south positions differ from ``qrx``, because the die is lower and narrower.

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
     - 58.716
   * - ``scan_clk``
     - west
     - M4
     - 0.042
     - 59.820
   * - ``hclk``
     - north
     - M5
     - 5.292
     - 118.488
   * - ``rst_n``
     - west
     - M4
     - 0.042
     - 57.660
   * - ``hresetn``
     - north
     - M5
     - 5.820
     - 118.488
   * - ``scan_mode``
     - west
     - M4
     - 0.042
     - 60.876
   * - ``scan_en``
     - south
     - M5
     - 7.836
     - 0.042

Ports and registers
-------------------

Every port of ``qrx3`` has the name, clock and budget that it has on ``qrx``.
The result buses are narrower, and a few registers differ, as the Interface
chapter states in section The three-tone block ``qrx3``. Software that
serves both blocks can tell them apart by ``ID``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - port or register
     - ``qrx``
     - ``qrx3``
   * - ``res_valid``, ``res_state``
     - ``[3:0]``
     - ``[2:0]``
   * - ``res_integral``
     - ``[95:0]``
     - ``[71:0]``, tone ``t`` in bits ``24t+23`` to ``24t``
   * - ``irq``
     - rises when the kernels of tones 0 to 3 are written
     - rises when the kernels of tones 0 to 2 are written
   * - ``ID`` (0x000)
     - 0x5152_0004
     - 0x5152_0003
   * - ``CTRL`` bit 19
     - ``TONE_MASK`` of tone 3
     - reserved: reads 0, a write is ignored and masks no tone
   * - tone 3 block, 0x160 to 0x17C
     - ``FREQ``, ``PHASE``, ``SCALE``, ``THRESH`` and ``KSTAT`` of tone 3
     - unmapped: every read and write ends with the two-cycle ERROR response
       and changes nothing in tones 0 to 2

Every other register, reset value and wait state, the decision latency of
13 ``clk_smp`` cycles, the result interval of ``16W`` cycles and the kernel
refresh of at most 4,096 ``clk_qtr`` cycles are those of ``qrx``.

Clocks
------

``qrx3`` takes the clocks of ``qrx`` at each grade: ``clk_smp`` at 833 ps
(1.2 GHz) or 909 ps (1.1 GHz), ``hclk`` at 2,500 ps and ``scan_clk`` at 10 ns,
with ``clk_half`` and ``clk_qtr`` taken inside the block from the ``clk_smp``
root through the root clock gates of ``qrx`` (integration notes, section
Clocks). The three gates and the ``hclk`` mux stand side by side at the core
centre. Its constraints are the files of ``qrx``
(``constraints/qrx_func_1200.sdc``, ``constraints/qrx_func_1100.sdc`` and
``constraints/qrx_shift.sdc``), which find their objects by queries that hold
under both tops. The SoC chooses the grade by its converter alone and takes
the hand-off constraints of that grade (section Hand-off views).

Every memory clock pin is driven by a clock gate of its own, as on ``qrx``.
The clock repair step hooks each gate to the tree net that puts the memory
clock about 20 ps ahead of the earliest register that drives the memory's
inputs, and a memory that still comes more than 25 ps ahead of that target
gets delay buffers in front of its gate (Specification chapter, section
Floorplan of the three-tone block), as does one that stands more than 70 ps
ahead of the latest register of its clock at the end of the tree stage
(Specification chapter, section Clocks). On the final layout the gates hang
on these nets. Buffers are counted from the clock's root gate, and the delay
buffers in front of memory gates are among them.

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 18 18

   * - memory clock pins
     - clock
     - net
     - buffers from the root
     - gate to pin (um)
   * - statistics memories, tone 0
     - clk_half
     - each memory behind a delay buffer of its own on the root gate's net
     - 1
     - 22.3 and 24.6
   * - statistics memories, tones 1 and 2
     - clk_half
     - one net for each tone
     - 1
     - 8.5 to 35.3
   * - kernel memory read, tones 0 to 2
     - clk_smp
     - one net for tones 0 and 1, one for tone 2
     - 2
     - 4.6 to 9.2
   * - kernel memory write, tones 0 to 2
     - clk_qtr
     - one net for tones 0 and 1, one for tone 2
     - 1
     - 16.1 to 42.4

Clock arrival
~~~~~~~~~~~~~

The table gives the arrival of the rising clock edge at the register and
memory clock pins, in ps after the edge at the clock's own port, counted as
in the integration notes (section Clock arrival): ``clk_half`` and
``clk_qtr`` from the ``clk_smp`` port, ``scan_clk`` in shift mode, without
on-chip variation, and with the two phase count flip-flops on the common
root left out in functional mode. The pins include those of the 236 spare
flip-flops of the release 2.3 layout. They were printed by
``scripts/clock_arrivals.tcl`` with the parasitics of the 1.2 GHz sign-off
run (``build/signoff/qrx3_1200/parasitics``). The 1.1 GHz functional
constraints with the parasitics of the 1.1 GHz run gave the same figures.
The last column is the mean clock arrival at the registers from the
``clock_arrival`` figures of the sign-off runs, which give the same figure
at both grades, from which the port budgets count, and the SoC should
balance its own clock tree against it at either grade.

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
     - 4,092
     - 229.3
     - 262.6
     - 279.7
     - 254.2
   * - ``clk_smp``
     - FF
     - 4,092
     - 136.9
     - 156.2
     - 166.3
     - 151.8
   * - ``clk_half``
     - SS
     - 1,115
     - 228.3
     - 266.4
     - 288.9
     - 255.5
   * - ``clk_half``
     - FF
     - 1,115
     - 132.3
     - 156.2
     - 169.1
     - 150.5
   * - ``clk_qtr``
     - SS
     - 2,442
     - 222.3
     - 267.0
     - 277.1
     - 255.7
   * - ``clk_qtr``
     - FF
     - 2,442
     - 133.5
     - 157.9
     - 164.6
     - 151.9
   * - ``hclk``
     - SS
     - 541
     - 244.4
     - 247.2
     - 248.9
     - 241.1
   * - ``hclk``
     - FF
     - 541
     - 149.2
     - 154.1
     - 156.2
     - 150.6
   * - ``scan_clk`` (shift)
     - SS
     - 8,192
     - 66.1
     - 259.5
     - 284.0
     - 250.5
   * - ``scan_clk`` (shift)
     - FF
     - 8,192
     - 40.2
     - 153.6
     - 165.9
     - 149.0

The three synchronous clocks arrive together. At SS their sign-off means
lie within 1.5 ps of each other, where the divided clocks of release 2.1
came 19 to 21 ps after ``clk_smp``. The sign-off means at SS are 6 to 27 ps
earlier than on ``qrx``, whose trees span a larger core.

The SoC must balance its tree again for ``qrx3`` as for ``qrx``. The
``clk_smp`` tree of ``qrx3`` waited behind two delay cells for the divided
clocks, and its mean comes a few ps earlier without them. The ``hclk`` mux
now stands beside the root gates at the core centre, and the ``hclk`` mean
comes 62.5 ps later at SS. The table gives the change of the sign-off mean
against the figures that this chapter gave up to release 2.2, which are
those of the release 2.1 layout. The mean arrivals of the release 2.2 base
were never printed in these notes, and no sign-off report of that base was
at hand for this chapter, so the change against release 2.2 itself is not
given. An SoC that balanced its tree against an earlier figure of its own
must take the change from that figure.

.. list-table::
   :header-rows: 1
   :widths: 20 10 24 22 24

   * - clock
     - corner
     - sign-off mean, release 2.1 layout
     - sign-off mean, release 2.3
     - change
   * - ``clk_smp``
     - SS
     - 259.1
     - 254.2
     - -4.9
   * - ``clk_smp``
     - FF
     - 154.9
     - 151.8
     - -3.1
   * - ``hclk``
     - SS
     - 178.6
     - 241.1
     - +62.5
   * - ``hclk``
     - FF
     - 102.1
     - 150.6
     - +48.5
   * - ``scan_clk`` (shift)
     - SS
     - 297.0
     - 250.5
     - -46.5
   * - ``scan_clk`` (shift)
     - FF
     - 177.4
     - 149.0
     - -28.4

The memory clocks arrive ahead of the registers of their clock. The table
gives their arrivals against the registers of the clock, and the lead of
each memory clock on the earliest register that drives that memory's
inputs, in ps without on-chip variation, from the same runs of the script.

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
   * - statistics (6)
     - clk_half
     - 228.3 to 235.4
     - 237.6 to 288.9
     - 24.8 to 31.1
     - 132.3 to 140.3
     - 138.9 to 169.1
     - 11.9 to 17.1
   * - kernel read (3)
     - clk_smp
     - 229.3 to 238.7
     - 253.0 to 279.7
     - 25.7 to 37.8
     - 136.9 to 143.2
     - 149.6 to 166.3
     - 14.4 to 21.1
   * - kernel write (3)
     - clk_qtr
     - 222.3 to 227.8
     - 229.4 to 277.1
     - 17.3 to 41.3
     - 133.5 to 140.5
     - 133.5 to 164.6
     - 7.9 to 19.9

Every memory clock leads the earliest register that drives its inputs, by at
least 7.9 ps at both corners. The statistics and kernel read clocks lead by
more than the aimed 20 ps at SS. The earliest register that drives a kernel
write port is a solver register on ``clk_qtr`` for tones 0 and 2 at both
corners and for tone 1 at FF, and the integrator's read address register on
``clk_smp`` for tone 1 at SS, because the enable of a held write is formed
from the integrator's read. The tone 0 kernel write clock leaves the least
lead, 7.9 ps at FF. In shift mode the memory clocks arrive at 217.4 to
233.8 ps at SS and 129.0 to 139.9 ps at FF, within the range of the
``scan_clk`` registers, whose earliest pin is a phase count flip-flop at the
common root.

The project's clock check (``make checks``) holds the latest arrival, with
the 5% late derate, to the specification's insertion delay limits, the
spread of those arrivals over every register and memory clock pin of a
domain to the skew limit, and the skew between launch and capture at every
register pair that crosses between the three synchronous clocks. In the
clean clone it ran at each grade with that grade's constraints and the
parasitics of its sign-off run (``build/qrx3/checks/1200`` and
``build/qrx3/checks/1100``). It passed at both grades and both corners, and
both grades gave the figures below, in ps. The derated earliest and latest
arrivals of the clock check agree with ``scripts/clock_arrivals.tcl`` to
0.1 ps.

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
     - 52.9
     - 30.9
     - 293.7
     - 174.6
     - 80, 350
   * - ``clk_half``
     - 63.6
     - 38.7
     - 303.4
     - 177.6
     - 80, 420
   * - ``clk_qtr``
     - 57.5
     - 32.7
     - 290.9
     - 172.8
     - 80, 420
   * - ``hclk``
     - 4.7
     - 7.4
     -
     -
     - 80, none
   * - crossing register pairs, worst
     - 53.2
     - 28.7
     -
     -
     - 80

The figure nearest its limit is the skew of ``clk_half`` at SS, 63.6 ps
against 80 ps, from the clock of the tone 2 power memory to the latest
statistics register of tone 1. The ``clk_smp`` insertion is 293.7 ps at SS,
against 295.2 ps on the release 2.1 layout and 330.5 ps on the release 2.2
base (run record Spare coverage). A memory clock pin is the earliest pin of
``clk_smp``, ``clk_half`` and ``clk_qtr`` at both corners, except that a
solver register of tone 0 comes level with the tone 0 kernel write clock in
``clk_qtr`` at FF. The latest ``clk_smp`` pin, which sets that clock's
insertion delay, is an integrator register of tone 1 at both corners. The
worst crossing pair runs from ``clk_half`` to ``clk_qtr`` at both corners,
from a statistics register of tone 0 to a solver register of the same tone.

Port timing
-----------

The port budgets, drives and loads are those of ``qrx`` (integration notes,
section Port budgets) and count from the mean clock arrival at the block's
registers. The hand-off constraints replace the mean arrival by its value at
their corner, with a maximum delay counted from the late arrival at the
register nearest the mean and a minimum delay from the early one. The
resolved delays are these, in ps after the clock edge at the port, as
``scripts/handoff_sdc.tcl`` wrote them into ``build/qrx3/handoff`` from the
parasitics of each grade's sign-off run. The
functional files of the two grades resolve every port delay to the same
value, and differ only in the clock periods, the setup uncertainties and the
bounds that follow the ``clk_smp`` period.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports
     - SS, max
     - SS, min
     - FF, max
     - FF, min
   * - ``sample0``, ``sample1`` (input)
     - 635.668
     - 232.720
     - 523.668
     - 139.842
   * - ``shot_start``, ``shot_label`` (input)
     - 685.668
     - 232.720
     - 573.668
     - 139.842
   * - results (output)
     - 179.332
     - -232.720
     - 291.332
     - -139.842
   * - AHB inputs
     - 1,510.691
     - 221.478
     - 1,412.065
     - 139.210
   * - AHB outputs and ``irq``
     - 839.309
     - -221.478
     - 937.935
     - -139.210
   * - inputs in shift mode
     - 3,271.758
     - 229.229
     - 3,160.429
     - 137.508
   * - outputs in shift mode
     - 2,728.242
     - -229.229
     - 2,839.571
     - -137.508

The block meets every budget at both grades. The table gives the worst port
slack of the sign-off runs by interface, in ps, as the hand-off check
(``scripts/compare_handoff_sdc.tcl``) takes it from their endpoint tables
(``build/qrx3/handoff_check``).
Only the setup slack of the ``clk_smp`` ports depends on the grade, and it
is 73.7 ps larger at 1.1 GHz, the period less the setup uncertainty.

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
     - 204.7
     - 278.4
     - 40.9
     - 301.0
     - 374.7
     - 10.8
   * - outputs on clk_smp
     - 141.6
     - 215.3
     - 113.1
     - 252.9
     - 326.6
     - 49.9
   * - inputs on hclk
     - 652.7
     - 652.7
     - 37.9
     - 919.1
     - 919.1
     - 12.3
   * - outputs on hclk
     - 710.1
     - 710.1
     - 134.3
     - 1,002.9
     - 1,002.9
     - 58.5
   * - inputs on scan_clk, shift mode
     - 6,176.0
     - 6,176.0
     - 33.5
     - 6,447.9
     - 6,447.9
     - 8.1
   * - outputs on scan_clk, shift mode
     - 6,084.0
     - 6,084.0
     - 88.6
     - 6,373.8
     - 6,373.8
     - 38.1

No port path sets the worst slack of the block. In functional mode at SS
that is +26.7 ps at 1.2 GHz and +100.4 ps at 1.1 GHz, inside the integrator
of tone 1 (``kernel_word[22]`` to ``part_q1[20]``), and the worst hold slack
is +6.2 ps at FF, on the scan input of a statistics register of tone 2
behind a spare flip-flop. The registers of the worst ``clk_smp`` port paths
were not looked up on this layout.

Scan
----

The block has full scan in 16 chains, with the same ports and modes as
``qrx`` (integration notes, section Scan). Every chain lies within one
functional clock domain, and an odd chain length returns the data inverted
at ``scan_out``. The shift clock is ``scan_clk`` at 10 ns, and the longest
chain (555 flip-flops) loads in 5.55 us. In the release 2.3 layout the
chains hold 8,169 flip-flops, the 236 spare flip-flops of its 59 spare
clusters among them. Their lengths, domains and inversions differ from
release 2.1 and from ``qrx``, so a test program must take them from this
table.

The table was printed by ``scripts/scan_chain_table.tcl``, which traces each
chain and names the functional clock of its flip-flops, with the 1.2 GHz
functional constraints. The 1.1 GHz constraints give the same table. Its
lengths and inversions agree with ``scripts/scan_chains.py`` on the final
netlist. The scan shift simulation of that netlist (``make check-scan``, in
the ``make checks`` of the recorded run, ``build/qrx3/checks/scan``) checked
256 to 324 bits at the ``scan_out`` of every chain with none wrong. It holds
``rst_n`` and ``hresetn`` high and the functional clocks stopped, and no other
condition was simulated.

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
     - 511
     - yes
     - 13.500
     - 19.116
   * - 1
     - clk_smp
     - 511
     - yes
     - 24.780
     - 30.444
   * - 2
     - clk_smp
     - 511
     - yes
     - 36.108
     - 41.772
   * - 3
     - hclk
     - 534
     - no
     - 47.388
     - 53.052
   * - 4
     - clk_smp
     - 511
     - yes
     - 58.716
     - 64.380
   * - 5
     - clk_smp
     - 511
     - yes
     - 70.044
     - 75.708
   * - 6
     - clk_qtr
     - 488
     - no
     - 81.324
     - 86.988
   * - 7
     - clk_half
     - 555
     - yes
     - 92.652
     - 98.316
   * - 8
     - clk_qtr
     - 488
     - no
     - 103.980
     - 109.596
   * - 9
     - clk_smp
     - 511
     - yes
     - 115.260
     - 120.924
   * - 10
     - clk_half
     - 554
     - no
     - 126.588
     - 132.252
   * - 11
     - clk_qtr
     - 488
     - no
     - 137.868
     - 143.532
   * - 12
     - clk_qtr
     - 488
     - no
     - 149.196
     - 154.860
   * - 13
     - clk_smp
     - 511
     - yes
     - 160.524
     - 166.140
   * - 14
     - clk_smp
     - 510
     - no
     - 171.804
     - 177.468
   * - 15
     - clk_qtr
     - 487
     - yes
     - 183.132
     - 188.796

The eleven registers outside the chains are those of ``qrx``: the first two
stages of the ``clk_smp`` and ``hclk`` reset synchronizers and the first
stages of the seven two-flop synchronizers of the core link. The memories
have no test access.

Power
-----

The block draws 33.46 mW at 1.2 GHz and 32.17 mW at 1.1 GHz on the
testbench's workload run, which calibrates every tone and then runs
back-to-back live shots. The figures are those of sign-off's ``power`` check
in functional mode at TT (``build/signoff/qrx3_1200/power`` and
``build/signoff/qrx3/power``), with ``clk_smp`` at the period of the grade
(0.834 ns and 0.91 ns in the workload, against 0.833 and 0.909 ns in the
constraints), the activity of the final netlist and the extracted
parasitics. They are split by group from the runs' ``power/instances.tsv``
by ``scripts/power_by_unit.py``. The limits are 38 mW at 1.2 GHz and 36 mW
at 1.1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - 1.2 GHz (mW)
     - 1.1 GHz (mW)
     - scales with the clock
   * - memories, stated power
     - 16.50
     - 16.50
     - no
   * - memories, from their views
     - 2.80
     - 2.66
     - their dynamic part (1.64 and 1.50 mW)
   * - registers
     - 5.81
     - 5.33
     - yes
   * - combinational logic
     - 5.53
     - 5.07
     - yes
   * - clock network
     - 2.83
     - 2.60
     - yes
   * - total
     - 33.46
     - 32.17
     -
   * - of which leakage
     - 1.20
     - 1.20
     - no

The stated power of the memories is the specification's 1.5 mW for each of
the six statistics memories and 2.5 mW for each of the three kernel
memories, which sign-off adds to every instance whatever its activity and
whatever the clock. With what their typical-only views give, the memories
take 19.30 mW (57.7%) at 1.2 GHz and 19.16 mW (59.6%) at 1.1 GHz. The rest
of the block draws 14.16 mW and 13.01 mW, nearly in the ratio of the clocks.
The memories are clocked in the same share of cycles as on ``qrx``: the
statistics memories in 10.3% of the ``clk_half`` cycles, the kernel read
ports in 6.2% of the ``clk_smp`` cycles and the kernel write ports in 1.0% of
the ``clk_qtr`` cycles (``scripts/gating_table.py`` on each run, at the
clock rates of its grade). All power figures rest on the memories'
typical-only views and their stated power, so they are estimates.

M7 reservation and supply
-------------------------

The SoC's buses that cross the block use the reserved M7 columns. There are
16 columns, each 4.096 um (64 tracks) wide, repeating every 12.288 um
(192 tracks) over the whole height of the die. The first starts 64 tracks in
from the west die edge, and the die width is 16 periods, so the columns take
exactly a third of the M7 tracks (1,024 of 3,072). They are routing
obstructions in the database, and the hand-off LEF leaves them open. The GDS
of release 2.3 holds no M7 or V6 shape in them, and no V7 at all, as a check
of the merged layout in KLayout showed. Outside
the columns the LEF obstructs M1 to M7 over the whole block, except for a gap
of 0.072 um around every pin shape, as on ``qrx`` (integration notes,
section Hand-off views).

The supply pins ``VDD`` and ``VSS`` are vertical M7 straps, 0.288 um wide,
from y 2.151 um to 116.379 um. One of each lies in every open stretch between
two columns, 15 of each in all, at the offsets from the column that they have
on ``qrx``. The east stretch, beyond the last column, is 4.112 um wide and
holds no strap. The table gives the columns and the strap centres (x in um).
It was printed by ``scripts/integration_layout.tcl`` from the release 2.3
layout, which gives 1,024 of 3,072 tracks (33.33%) in the columns, and it is
the table of release 2.1.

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
     -
     -
     - 192.496 to 196.608

The columns and straps of ``qrx3`` stand at the x of the first 16 columns
and 15 strap pairs of ``qrx``. An SoC that places the two blocks one above
the other, with their west edges a whole number of 12.288 um apart, finds the
columns of both on one grid.

IR drop
~~~~~~~

Each sign-off run analysed static IR drop with ideal supplies at 75 feed
points on each rail, where the SoC's via stacks are taken to land. They lie
on the centre of every ``VDD`` and ``VSS`` strap in the table above at
y 10.113, 34.689, 59.265, 83.841 and 108.417 um, which assumes SoC supply
rails on M8 every 24.576 um (twice the column period) centred on mid-height.
The SoC must land a via stack on every strap at least at these heights, or
the drop below does not hold. The nine memories are counted at the
specification's 1.5 mW for each statistics memory and 2.5 mW for each kernel
memory, 16.5 mW in all, and the rest of the block at the power of the
workload run of its grade at 0.7 V (section Power).

The specification's limit of 3% per rail covers the whole supply path, and
the drops of the SoC grid and of the block add. The block's share is its
larger drop of the two grades, rounded up to a tenth of a percent, because
one layout serves both. The rest is left to the SoC grid from its supply
down to the landing points on the straps. The figures are those of the
``ir`` check of each sign-off run (``build/signoff/qrx3_1200/ir`` and
``build/signoff/qrx3/ir``).

.. list-table::
   :header-rows: 1
   :widths: 12 24 24 14 26

   * - rail
     - block drop at 1.2 GHz (estimate)
     - block drop at 1.1 GHz (estimate)
     - block share
     - left to the SoC
   * - ``VDD``
     - 0.97% (6.80 mV)
     - 0.97% (6.76 mV)
     - 1.0%
     - 2.0% (14.0 mV at 0.7 V)
   * - ``VSS``
     - 1.05% (7.38 mV)
     - 1.01% (7.06 mV)
     - 1.1%
     - 1.9% (13.3 mV at 0.7 V)

The worst ``VDD`` point is at the kernel memory of tone 1 (x 179.7 um, y
19.1 um), in the south-east, at both grades. The worst ``VSS`` point at
1.2 GHz is at a ``clk_smp`` tree buffer under the first reserved column (x
4.2 um, y 52.4 um), west of the first ``VSS`` strap, and at 1.1 GHz it is at
the kernel memory of tone 1. Note that the block's own sign-off holds its drop
to the whole 3%, so the share above is the figure of this layout and is not
enforced by the block's checks. The drops rest on the estimated power and are
estimates for that reason.

Hand-off views
--------------

``make BLOCK=qrx3 handoff`` collects the views of ``qrx3`` in
``build/qrx3/handoff/``, and ``make handoff`` does so for both blocks. One
set of views serves both grades, except the functional constraints, which
are given for each. The views are read as those of ``qrx`` are, with the
same caveats on the clock gate libraries, the derates and the path
exceptions (integration notes, section Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - view
     - files
     - contents
   * - GDS
     - ``qrx3.gds``
     - the layout with its standard cells merged. The kit has no layout for
       the SRAM macros, so their cells in it are empty
   * - LEF
     - ``qrx3.lef``
     - macro ``qrx3``, 196.608 x 118.530 um, with the signal pins of section
       Pins, the supply pins on the M7 straps, and obstructions on M1 to M7
       over the whole block except the 16 reserved M7 columns and a gap of
       0.072 um around every pin shape on M4, M5 and M7. In the GDS of
       release 2.3, read in KLayout, metal that does not touch a pin's own
       wire lies 0.024 um from two pins, where the LEF shows the gap open:
       a short M4 wire within 0.2 um of the east die edge north of the
       ``res_integral[63]`` pin, and a short M5 wire within 0.2 um of the
       north die edge east of the ``ahb_hwdata[1]`` pin. A top-level wire or
       via that lands on one of these pins must not reach beyond the pin
       shape on that side. Other metal lies exactly 0.072 um from 6 more
       pins
   * - netlist
     - ``qrx3.v``
     - the final Verilog netlist of top ``qrx3`` with the scan chains
       stitched, which both sign-off runs proved equal to the synthesized
       netlist
   * - SPEF
     - ``qrx3_SS.spef``, ``qrx3_FF.spef``
     - the extraction of the 1.2 GHz sign-off run. The kit has one set of RC
       rules, so both files hold the same extraction
   * - SDC
     - ``qrx3_func_1200_SS.sdc``, ``qrx3_func_1200_FF.sdc``,
       ``qrx3_func_1100_SS.sdc``, ``qrx3_func_1100_FF.sdc``,
       ``qrx3_shift_SS.sdc``, ``qrx3_shift_FF.sdc``
     - the sign-off constraints of each mode with every port budget resolved
       to a delay at that corner (section Port timing). The functional files
       are given for each speed grade, and the shift files serve both. They
       hold only for this layout and for the corner in their name
   * - Liberty
     - ``qrx3_SS.lib``, ``qrx3_FF.lib``, ``qrx3_shift_SS.lib``,
       ``qrx3_shift_FF.lib``
     - timing models of cell ``qrx3`` in functional and shift mode at the
       slow corner (SS, 0.63 V, 100 C) and the fast corner, each written in
       a session with that corner alone from the hand-off constraints of the
       1.2 GHz grade. Each port is timed from its clock's edge at the port,
       so an arc does not depend on the period, and the functional views
       serve both grades

The hand-off LEF is checked as it is written, and fails on any pin shape
that has an obstruction of its layer on it or within its gap. The LEF of
``qrx3`` was written by ``scripts/handoff_lef.tcl`` in the ``make signoff``
of the clean clone (``build/qrx3/lef/qrx3.lef``), and the hand-off run
copied it. Its check, in the log of the make run, passed::

   16 of 16 M7 columns open
   231 signal and 30 supply pin shapes, 0 covered by an obstruction on their layer, 0 with an obstruction inside the spacing gap

The check reads the LEF alone, so it does not see the two wires described
with the LEF above. No SoC run has been made with this view. ``make
BLOCK=qrx3 check-footprint`` compares the LEF with the record of the
release 2.1 LEF and passed::

   PASS: build/qrx3/lef/qrx3.lef has the footprint of tests/cases/footprint/release_2.1_qrx3.json: 196.608 x 118.530 um, 233 pins with 261 shapes, 16 open M7 columns, 13 obstruction layers

The LEF is the file of release 2.1 byte for byte, with the sha256 that the
record holds (``7cc1104b...``), so the SoC places release 2.3 of ``qrx3``
in the slot of release 2.1 without a change to its floorplan. The memory
places were not compared with the earlier bases.

The checks below are those of ``make BLOCK=qrx3 handoff`` in the clean clone,
with the tables in ``build/qrx3/handoff_check`` and
``build/qrx3/checks/1200/views``. Each hand-off constraint file, read alone in
a fresh session with the netlist, the parasitics and the libraries of the
sign-off runs, gave the slack of its grade's sign-off run at every one of
33,997 functional and 34,306 shift endpoints within 0.009 ps, and each shift
file did so against both runs (``scripts/compare_handoff_sdc.tcl``, as
``make check-handoff-sdc`` runs it).

Every port arc of the four Liberty views was compared with flat timing of the
final netlist under the 1.2 GHz hand-off constraints (``scripts/port_timing.tcl``
and ``scripts/compare_views.tcl``, as ``make check-views`` runs them). Every
arc lies on the pessimistic side, and none is missing. A scratch run of the
same comparison of the functional views under the 1.1 GHz hand-off
constraints gave every margin to 0.01 ps as at 1.2 GHz.
The table gives the least and the largest margin of each kind of arc on the
pessimistic side, in ps. The least margin is on the input hold of
``ahb_hwdata[1]`` in shift mode at SS, and the largest on the input hold of
``ahb_haddr[3]`` in functional mode at SS. ``ahb_htrans[0]`` reaches no
register, so neither flat timing nor the views time it, and the 32 arcs of the
functional views on ``scan_out`` have no flat path, because the functional
constraints make them false paths.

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
     - 78, 113
     - 3.34 to 10.76
     - 2.68 to 19.83
     - 3.49 to 15.70
     - 3.25 to 9.02
   * - functional
     - FF
     - 78, 113
     - 3.50 to 6.94
     - 3.47 to 12.57
     - 4.00 to 11.40
     - 3.43 to 8.64
   * - shift
     - SS
     - 94, 129
     - 3.80 to 11.27
     - 1.73 to 18.88
     - 2.81 to 14.53
     - 3.80 to 9.58
   * - shift
     - FF
     - 94, 129
     - 3.90 to 7.34
     - 2.91 to 12.01
     - 3.69 to 10.77
     - 3.82 to 9.05

Read back together (``scripts/check_views.tcl``, the last step of the
hand-off run, whose output was kept), the four views have the same 244 pins,
and in each of the 516 clock-to-output tables of each mode the FF delay lies
below the SS one.

Differences from ``qrx``
------------------------

``qrx3`` is a block of its own, with its own outline, LEF and views, so an
SoC that moves a feedline from ``qrx`` to ``qrx3`` changes its floorplan
there. Software tells the blocks apart by ``ID`` (section Ports and
registers). The table gives what differs for the SoC between the release 2.3
layouts of the two blocks, with the four-tone figures of its integration
notes.

.. list-table::
   :header-rows: 1
   :widths: 34 26 26 14

   * - item
     - ``qrx``
     - ``qrx3``
     - section
   * - die
     - 221.184 x 136.080 um
     - 196.608 x 118.530 um
     - Pins
   * - signal pins, west, east, north and south
     - 28, 107, 89 and 33
     - 28, 81, 89 and 33
     - Pins
   * - memories
     - 8 statistics and 4 kernel
     - 6 statistics and 3 kernel
     - Power
   * - reserved M7 columns, supply strap pairs, feed points on each rail
     - 18, 17 and 85
     - 16, 15 and 75
     - M7 reservation and supply
   * - mean clock arrival at SS, ``clk_smp``, ``hclk`` and ``scan_clk``
     - 278.1, 247.5 and 277.6 ps
     - 254.2, 241.1 and 250.5 ps
     - Clock arrival
   * - mean clock arrival at FF, the same clocks
     - 166.9, 150.3 and 166.1 ps
     - 151.8, 150.6 and 149.0 ps
     - Clock arrival
   * - worst setup slack at SS, inputs and outputs on ``clk_smp``, 1.2 GHz
     - 189.4 and 194.0 ps
     - 204.7 and 141.6 ps
     - Port timing
   * - power at the workload, TT (estimate)
     - 44.82 mW at 1.2 GHz, 43.07 mW at 1.1 GHz
     - 33.46 mW at 1.2 GHz, 32.17 mW at 1.1 GHz
     - Power
   * - block share of the IR drop, ``VDD`` and ``VSS``
     - 1.0% and 1.1%
     - 1.0% and 1.1%
     - IR drop
   * - flip-flops in the scan chains, longest chain
     - 10,725, 740
     - 8,169, 555
     - Scan
   * - hand-off folder
     - ``build/handoff/``
     - ``build/qrx3/handoff/``
     - Hand-off views

The workload run of both sign-off runs of ``qrx3`` gave a decision latency of
13 ``clk_smp`` cycles, a result every 2,048 cycles at ``W`` = 128 and a
kernel refresh of 2,339 ``clk_qtr`` cycles, against 2,339 and 2,338 cycles
for ``qrx`` at 1.2 and 1.1 GHz. The port budgets, the resets, the modes and
the scan ports are the same, so the SoC's sequencer, its AHB wiring and its
test program change only in the result widths and in the chain table.

Spare cells and metal-only changes
----------------------------------

The base layers of release 2.3 hold 59 clusters of spare cells, planned
after global placement where the registers of each clock are: 28 clusters on
``clk_smp``, 11 on ``clk_half``, 15 on ``clk_qtr`` and 5 on ``hclk``, by the
clock in their names. Each cluster serves one clock and holds the 22 cells
of a ``qrx`` cluster, which are four scan flip-flops on the cluster's own
clock gate, SLVT logic gates (two NAND2, two NOR2, an AOI22, an OAI22, an
XOR2, two AO22 for multiplexers, two inverters and two buffers), two hold
buffers and the cluster's tie cells. The 1,298 spare cells are 2.8% of the
45,764 placed cells of the 1.2 GHz sign-off run, and the 236 spare
flip-flops are in the scan chains (section Scan). The clusters and spare
cells were counted in the final DEF of the recorded run. The Specification
chapter, section Spare cells, gives the mix, the cluster names and how a
change uses the spares.

The figures of the tables were printed on the release 2.3 base of the
clean-clone record run of 0733da1, against its 1.2 GHz sign-off in
``build/signoff/qrx3_1200``, by ``scripts/spare_coverage.tcl`` as of
43b080c, which stops the trace of a clock pin at the root gate of its
synchronous clock (integration notes, section Spare cells and metal-only
changes). The command is the one that ``make spare-coverage BLOCK=qrx3``
runs, with the clone's final DEF and sign-off folder and a scratch folder
for the output (``<clone>`` is the clone of 0733da1)::

   QRX_BLOCK=qrx3 SPARE_DEF=<clone>/build/flow/results/asap7/qrx3/eco/6_final.def \
     SPARE_SIGNOFF=<clone>/build/signoff/qrx3_1200 SPARE_DIR=/tmp/sc_qrx3 \
     openroad -threads 4 -exit scripts/spare_coverage.tcl

It read the DEF whose sha256 is ``276b88a4...``, counted the 59 clusters
under the clocks in their names and ended in PASS. Its timing session agreed
with the endpoint table of the sign-off run to 0.001 ps on the 7,939
register D pins that it compared. The release 2.1 column gives the script's
figures of that time on the release 2.1 layout, against its recorded 1.2 GHz
sign-off and with the earlier floors of 117 ps and 56.2 ps.

A metal-only change of the form that the trials used, two logic spares in a
register's D path and the register's output tapped into a spare flip-flop, can
be promised, as on ``qrx``, to a register that lies within 18 um of a cluster
of its own clock, whose D path has at least the floor of its driver's class
(119.5 ps from an ordinary driver, 215 ps behind a full adder's sum output or
from a class that no trial measured), and whose worst path through its output
has at least 72.6 ps. Every floor is setup slack at SS in functional mode at
1.2 GHz, on the parasitics of the base's sign-off, and is the worst cost that
the trials on both blocks measured for its class plus the 10 ps that a changed
path must keep. A change through a register that the rule does not cover must
take its spares from a nearer cluster or put its logic where the path has the
slack, and its timing is then checked on its own (Specification chapter,
section Spare cells, Rule for a change).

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
     - covered, release 2.1 base, earlier floors
   * - ``clk_smp``
     - 28
     - 3,979
     - 3,972 (99.8%)
     - 2,642 (66.4%)
     - 2,442 (61.4%)
   * - ``clk_half``
     - 11
     - 1,065
     - 1,063 (99.8%)
     - 1,060 (99.5%)
     - 791 (74.3%)
   * - ``clk_qtr``
     - 15
     - 2,379
     - 2,379 (100.0%)
     - 2,379 (100.0%)
     - 2,283 (96.0%)
   * - ``hclk``
     - 5
     - 521
     - 517 (99.2%)
     - 516 (99.0%)
     - 469 (90.0%)
   * - all
     - 59
     - 7,944
     - 7,931 (99.8%)
     - 6,597 (83.0%)
     - 5,985 (75.3%)

Of the 7,944 registers, 1,347 can't take a change of that form. Most of them
are ``clk_smp`` registers of the tone slices whose D path has less setup
slack at 833 ps than its floor. Of the 918 registers under their D floor,
316 are behind a full adder's sum output and 20 behind a carry output. The
output floor stops more registers than on ``qrx``. The worst path through
the output has less than 72.6 ps on 462 registers, 411 of them with no other
cause, against 75 on ``qrx``. The five registers with an untimed D have their D input tied,
so sign-off's endpoint table has no row for it. The table gives the
registers that the rule does not cover by unit, summed over the tones, with
the first cause of each register in the order of the columns. The other
units are summed in one row: the sample input (43), window control (16), the
core link (6), the statistics units (5) and the reset synchronizers (2).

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
   * - live integrator, 3
     - ``clk_smp``
     - 1,353
     - 542
     - 5
     - 0
     - 323
     - 214
   * - mixer, 12
     - ``clk_smp``
     - 864
     - 376
     - 0
     - 0
     - 311
     - 65
   * - boxcar, 3
     - ``clk_smp``
     - 420
     - 135
     - 0
     - 0
     - 134
     - 1
   * - NCO, 3
     - ``clk_smp``
     - 591
     - 222
     - 0
     - 0
     - 135
     - 87
   * - kernel solver with its dividers, 3
     - ``clk_qtr``
     - 2,379
     - 0
     - 0
     - 0
     - 0
     - 0
   * - other units
     - several
     - 2,337
     - 72
     - 8
     - 5
     - 15
     - 44
   * - all
     - 
     - 7,944
     - 1,347
     - 13
     - 5
     - 918
     - 411

A fix in the register interface or the core link, the likeliest place for a
functional change, can be taken from spares. The rule covers all 237
registers of the AHB slave and 541 of the 547 of the core link and its
synchronizers. The six others are ``read_data`` and ``readback`` registers
of the core link, 18.7 to 30.4 um from the nearest cluster of their clock. In the oscillators,
mixers, boxcars and integrators the rule covers 1,953 of 3,228 registers
(60.5%). ``make spare-coverage BLOCK=qrx3`` writes a row for every register
to ``build/qrx3/checks/spares/registers.tsv``, with its nearest cluster of
its clock, its slacks, its driver class, its floors and its causes, and a
change is planned from those rows.

Releases
--------

``qrx3`` was first released in release 2.1, beside the ``qrx`` layout of
release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - release
     - commit
     - for the SoC
   * - 2.1
     - c737243
     - first release of ``qrx3``, signed off at 1.2 and 1.1 GHz, with 40
       spare clusters on the grid rules of release 2.0
   * - 2.2
     - e33e4bb
     - spare clusters planned for each clock, on a new base with the
       footprint of the earlier releases, signed off at 1.2 and 1.1 GHz; the
       other integration figures have not been printed again on it
   * - 2.3
     - not yet released
     - the three synchronous clocks from one root through three clock gates
       of one cell, on a new base with the LEF of release 2.1, signed off at
       1.2 and 1.1 GHz, with new mean clock arrivals (section Clock arrival)

Not run
-------

No SoC-level placement, routing or timing run has been made with the views of
``qrx3``, so the LEF's pin gaps and the Liberty views have been checked only
against the block's own layout and flat timing. The IR drop is static, with
ideal supplies at the feed points, and no dynamic drop was analysed. The
capture cycle of scan (``scan_mode`` 1, ``scan_en`` 0) is not a signed-off
mode, as on ``qrx``. On the release 2.2 base only the spare coverage was
taken for this chapter, and it has been replaced by that of the release 2.3
base. The mean clock arrivals of the release 2.2 base were never taken, so
the change of the mean arrival is given against release 2.1. The worst
``clk_smp`` port paths of the release 2.3 layout were not looked up by
register.

Estimates
---------

The SRAM macros have typical-corner Liberty views only, which are used at
all corners with a 10% derate. The slack of paths into and out of the
macros, the hold buffers at the macro inputs, the power and IR drop of the
macros, and the minimum-period arcs of the memory paths in the Liberty views
rest on them and are estimates. No port arc of the Liberty views passes
through a macro.
