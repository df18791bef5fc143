Integration notes
=================

``qrx`` is delivered as a hard block, one per readout feedline. It is placed
with its west edge towards the converter, its east edge towards the feedback
sequencer and its north edge towards the AHB fabric. The die is
221.184 x 136.080 um and the core 217.080 x 131.760 um, fixed at RTL freeze.
The die width is a whole number of M7 reservation periods. The block routes
on M1 to M7 and leaves M8 and above to the SoC, apart from the supply
landings described below.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - port
     - frequency
     - source
     - notes
   * - ``clk_smp``
     - 1.1 GHz
     - converter, half its sample rate
     - ``sample0``, ``sample1``, shot control and results are timed on it
   * - ``hclk``
     - 400 MHz
     - fabric
     - asynchronous to ``clk_smp``, AHB and ``irq`` are timed on it
   * - ``scan_clk``
     - 100 MHz
     - test
     - used only in shift mode

``clk_half`` (550 MHz) and ``clk_qtr`` (275 MHz) are divided from ``clk_smp``
inside the block and do not reach a port, so no port is timed on a divided
clock. ``scan_mode`` is static. It is 0 in functional mode, and 1 in shift
mode, where ``scan_clk`` replaces all functional clocks and the dividers are
bypassed.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - constraints
   * - functional
     - 0
     - 0
     - ``clk_smp``, ``clk_half``, ``clk_qtr``, ``hclk``
   * - shift
     - 1
     - 1
     - ``scan_clk``

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 24 22 20 22

   * - port
     - domain
     - assertion
     - release
     - minimum low time
   * - ``rst_n``
     - core (``clk_smp`` and the divided clocks)
     - asynchronous
     - asynchronous, synchronized inside
     - 16 ``clk_smp`` cycles and 4 ``hclk`` cycles
   * - ``hresetn``
     - ``hclk``
     - asynchronous
     - synchronous to ``hclk``
     - 4 ``hclk`` cycles

The two resets are independent and can be applied in any order. A core
reset alone keeps the register file and copies it to the core again. A
fabric reset alone returns the registers to their reset values while the
core keeps integrating, and drops a calibration whose solve has not
started. After ``rst_n`` is released, shots are ignored until the core is
ready. Software can poll ``STATUS.READY``, which reads 0 meanwhile, and every
other core register access ends with ERROR. The full behaviour and the
time to ready are given in the Interface chapter, section Resets, and the
reasons for the minimum lengths in the Specification chapter, section
Resets.

Port budgets
------------

The budgets are counted from the mean clock arrival at the block's
registers, so the block's clock insertion delay is not part of the SoC's
share. The minimum input and output delay is 0 for all ports. Each input
is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and each output to see
a load of 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 22 22

   * - ports
     - edge
     - clock
     - input delay (max)
     - output delay (max)
   * - ``sample0``, ``sample1``
     - west
     - clk_smp
     - 360 ps
     - 
   * - ``shot_start``, ``shot_label``
     - east
     - clk_smp
     - 410 ps
     - 
   * - ``res_valid``, ``res_state``, ``res_integral``
     - east
     - clk_smp
     - 
     - 455 ps
   * - AHB inputs
     - north
     - hclk
     - 1.25 ns
     - 
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``irq``
     - north
     - hclk
     - 
     - 1.1 ns
   * - all ports in shift mode
     - 
     - scan_clk
     - 3 ns
     - 3 ns

``rst_n`` and ``hresetn`` reach only the first stages of the reset
synchronizers. Their wires inside the block are bounded to one ``clk_smp``
period, and hold is not checked on them. In functional mode ``scan_in`` and
``scan_out`` carry no data, and ``scan_out`` is driven low before the chains
are stitched.

M7 reservation
--------------

A third of the M7 tracks over the block is left to the SoC's buses that
cross it. The reserved columns are 4.096 um (64 tracks) wide and repeat every
12.288 um (192 tracks) over the whole height, the first starting 64 tracks
in from the west die edge (x 4.08 um). The die width is a whole number of
these periods, so the columns take exactly a third of the tracks (18
columns, 1,152 of 3,456 tracks). The hand-off LEF has no obstruction in these columns, and the block
puts no metal in them. Outside the columns the LEF obstructs M1 to M7 over
the whole block. The SoC can route M7 only in the columns, and M8 and above
freely.

Supply
------

The supply pins ``VDD`` and ``VSS`` are vertical M7 straps 0.288 um wide,
one of each in every open stretch between two reserved columns, a quarter
and three quarters of the way across. They cross the block's M6 straps, so
the SoC's via stacks from M8 land on them without using a reserved track. The SoC should land its vias on each strap.

The block's static IR drop is at most 3% per rail, counted from feed points
on the M7 straps at the SoC's via positions. The drop in the SoC grid
down to those points adds to it and must be covered by the SoC's share of
its IR budget. The analysis assumes 1.5 mW for each statistics memory and
2.5 mW for each kernel memory, with the cell power from the workload run of
the testbench.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the block's layout with its standard cells merged. The kit has no
       layout for the SRAM macros, so they remain references to their
       abstract views
   * - LEF
     - outline, signal pins on M4 (west and east) and M5 (north and south),
       supply pins on the M7 straps, obstructions on M1 to M7 except the
       reserved M7 columns
   * - Liberty
     - timing models of the block in functional mode (``qrx_SS.lib``,
       ``qrx_FF.lib``) and in shift mode (``qrx_shift_SS.lib``,
       ``qrx_shift_FF.lib``) at the slow corner (SS, 0.63 V, 100 C) and the
       fast corner, each written in a session with that corner alone
   * - netlist
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics of each corner as extracted for sign-off. The kit has one
       set of RC rules, so ``qrx_SS.spef`` and ``qrx_FF.spef`` hold the same
       extraction
   * - SDC
     - one file for each mode and corner (``qrx_func_SS.sdc``,
       ``qrx_func_FF.sdc``, ``qrx_shift_SS.sdc``, ``qrx_shift_FF.sdc``),
       written from the sign-off constraints with every port budget
       resolved to a delay, so that no other file is needed

The Liberty views are written from the constraints of their mode without the
driving cell lines, because a driving cell from the slow library would be
counted into each arc of the model. Each setup, hold and clock-to-output arc
already holds the block's on-chip variation (5% on cells and nets, 10% on the
memories) and a guard band of 4 ps, so the top level should set the cell
derate of the ``qrx`` instance to 1. The arcs count from the clock's edge at
the block's clock pin, with the block's insertion delay inside them. The clock
tree arcs give that insertion delay without derates. Every port arc lies
between 1.6 ps and 17 ps on the pessimistic side of flat timing of the
hand-off netlist, and those above 6 ps are on AHB ports. The comparison is in
the run record Hand-off views against flat timing.

The views cannot hold path exceptions. The functional views therefore have
clock-to-output arcs on ``scan_out``, which the functional constraints make
false paths, and setup arcs on ``rst_n``, ``hresetn`` and ``scan_in``, which
the constraints bound by a maximum delay from the port instead (section Port
budgets).

A top-level analysis of shift mode reads the shift views with ``scan_mode``
and ``scan_en`` at 1. ``scan_clk`` runs at 100 MHz, so shift setup has margin
to spare, but hold between the block's ``scan_out`` and whatever the SoC
connects to it, and between the SoC's drivers and ``scan_in``, does not depend
on the period. It depends on the block's ``scan_clk`` insertion delay and its
earliest clock-to-output, which only the shift views give. The functional
views have no ``scan_clk`` arcs.

The sign-off constraints count the port budgets from the clock arrival at
the register nearest the mean arrival of each clock. The hand-off SDC files
replace that arrival by its value at their corner, the late one for maximum
delays and the early one for minimum delays, and say in a comment which
register it was. They therefore hold only for this layout and for the corner
in their name. Read alone with the final netlist, they give sign-off's setup
and hold slack of their mode and corner within 1 ps for every clock, port
group and endpoint, with two conditions. The parasitics must be sign-off's
own extraction, which differs from the hand-off SPEF by up to 11 ps of slack
in a path group. The sequential libraries must have no ``when`` condition
on the clock arc of the ICG cells, as in sign-off's copies of them. With
the kit's own files, OpenSTA passes no clock through a clock gate whose SE
input is held at 1, so in shift mode about three quarters of the endpoint
checks are lost. The run record Stand-alone hand-off constraints gives the
figures.

Estimates
---------

The SRAM macros have typical-corner Liberty views only, which are used at
all corners with a 10% derate. The following figures rest on them and are
estimates: the slack of paths into and out of the macros, the hold buffers at
the macro inputs, the power and IR drop of the macros, and the minimum-period
arcs of ``clk_smp`` in the functional views and of ``scan_clk`` in the shift
views, which cover the memory paths and carry a comment saying so. No port arc
of the Liberty views passes through a macro.
