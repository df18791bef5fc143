Hand-off views against flat timing
==================================

The block's Liberty views were compared, port by port, with flat timing of the
layout after the hold ECO. ``make check-views`` times every port of the
hand-off netlist with sign-off's parasitics of the corner and the mode's
constraints, less their port delays and clock uncertainty, from its clock's
edge at the pin. The view is timed the same way, alone in a bench netlist with
the same clocks, driving cell (BUFx4_ASAP7_75t_R), 5 fF loads and global
derates. Each figure is the arc that gives the flat slack in a one-cycle
check:

.. list-table::
   :header-rows: 1

   * - arc kind
     - figure
     - optimistic when the view is
   * - input setup
     - period less the setup slack
     - lower
   * - input hold
     - the hold slack, negated
     - lower
   * - clock to output, max
     - period less the setup slack
     - lower
   * - clock to output, min
     - the hold slack
     - higher

The check fails where an arc is more than 1 ps optimistic, where a port has a
flat path but no arc, where a kind has no arc to compare and where a table is
missing or cannot be read. It was run with ``ECO_RESULTS`` and ``SIGNOFF_OUT``
set to the layout after the hold ECO and its full sign-off run, and took 5
minutes on 4 threads::

   make handoff check-views ECO_RESULTS=... SIGNOFF_OUT=... -o .../6_final.gds

Functional views as they were
-----------------------------

The functional views failed at both corners::

   FAIL: func SS input hold: 56 arcs optimistic by more than 1.0 ps, worst 6.40 ps at shot_label[0] (view 118.22 ps, flat 124.62 ps)
   FAIL: func SS clock to output, max: 139 arcs optimistic by more than 1.0 ps, worst 32.41 ps at ahb_hrdata[1] (view 747.12 ps, flat 779.53 ps)
   FAIL: func SS clock to output, min: 139 arcs optimistic by more than 1.0 ps, worst 24.50 ps at ahb_hrdata[22] (view 391.48 ps, flat 366.98 ps)

The view writer derates its setup and hold checks but not its clock-to-output
delays. A view written with the derates raised to 0.80 and 1.20 had new setup
and hold tables and the same clock-to-output tables to the last digit. Every
clock-to-output arc was therefore 5% short of flat timing on the late side
and 5% long on the early side (778.85 ps against 817.80 ps at
``ahb_hrdata[28]``, SS).

The views were written from the flow's own extraction, while sign-off extracts
the layout again with its own via resistances. On sign-off's parasitics the
hold requirement of ``shot_label[0]`` is 5.2 ps higher (124.62 ps against
119.47 ps). Against flat timing on the flow's extraction the same views were at
most 1.7 ps optimistic on hold.

That remainder comes from the timers. The sign-off timer counts the slew of
the constant select input of the root clock mux (``u_clock_reset/u_mux_smp``,
127 ps on A2) into the mux output slew, 24.6 ps against the writer's 19.9 ps,
which makes the clk_smp tree 1.2 ps later at SS. The writer is slower on some
complex gates instead, such as 52.8 ps against 49.3 ps for an AO32x1 on the
``ahb_haddr[2]`` input path, which makes the AHB arcs pessimistic.

The driving cell and the corner were already right. The setup arcs of the
sample inputs were within 0.6 ps of flat timing on the same parasitics, so no
driver delay is counted into them, and each FF clock-to-output arc differed from flat
timing by the derate alone (402.05 ps against 421.81 ps at ``ahb_hrdata[28]``).
The writer leaves out exceptions with ``-to``, which in the functional
constraints only touches the false path to ``scan_out``. Those 16 ports keep
their arcs in the view, which is pessimistic.

Fix
---

The views are now written from sign-off's parasitics of their corner, and the
hand-off SPEF files are sign-off's as well. The late clock-to-output tables are
scaled by the late derate (1.05) and the early ones by the early derate (0.95).
Every setup, hold and clock-to-output arc then gets a guard band of 4 ps, which
covers the 2.4 ps by which the writer was optimistic against the sign-off timer
on the same parasitics, with room for a rebuilt layout. Shift-mode views were
added, written and checked in the same way.

.. list-table:: view minus flat, most optimistic and most pessimistic arc, in ps
   :header-rows: 1

   * - view
     - arc kind
     - before
     - after, most optimistic
     - after, most pessimistic
   * - func SS
     - input setup
     - -3.29 (``ahb_hwdata[8]``)
     - +3.40 (``sample0[6]``)
     - +13.19 (``ahb_haddr[3]``)
   * - func SS
     - input hold
     - -6.40 (``shot_label[0]``)
     - +2.14 (``shot_start``)
     - +12.49 (``ahb_hsize[1]``)
   * - func SS
     - clock to output, max
     - -32.41 (``ahb_hrdata[1]``)
     - +3.30 (``res_integral[3]``)
     - +10.82 (``ahb_hrdata[5]``)
   * - func SS
     - clock to output, min
     - +24.50 (``ahb_hrdata[22]``)
     - -3.42 (``res_integral[57]``)
     - -16.49 (``ahb_hrdata[15]``)
   * - func FF
     - input setup
     - -1.38 (``ahb_hwdata[8]``)
     - +3.69 (``sample0[10]``)
     - +9.13 (``ahb_haddr[3]``)
   * - func FF
     - input hold
     - -3.47 (``shot_label[0]``)
     - +2.42 (``ahb_hwdata[12]``)
     - +8.94 (``ahb_hsize[1]``)
   * - func FF
     - clock to output, max
     - -16.54 (``ahb_hrdata[28]``)
     - +3.87 (``res_integral[92]``)
     - +4.39 (``ahb_hrdata[6]``)
   * - func FF
     - clock to output, min
     - +12.25 (``ahb_hrdata[16]``)
     - -3.68 (``res_integral[44]``)
     - -8.75 (``ahb_hrdata[4]``)
   * - shift SS
     - input setup
     - no view
     - +3.80 (``scan_in[5]``)
     - +13.28 (``ahb_haddr[3]``)
   * - shift SS
     - input hold
     - no view
     - +1.65 (``shot_start``)
     - +12.40 (``ahb_hsize[1]``)
   * - shift SS
     - clock to output, max
     - no view
     - +2.75 (``res_valid[1]``)
     - +10.70 (``ahb_hrdata[5]``)
   * - shift SS
     - clock to output, min
     - no view
     - -3.79 (``scan_out[10]``)
     - -17.01 (``ahb_hrdata[15]``)
   * - shift FF
     - input setup
     - no view
     - +3.91 (``scan_in[14]``)
     - +9.13 (``ahb_haddr[3]``)
   * - shift FF
     - input hold
     - no view
     - +2.42 (``ahb_hwdata[12]``)
     - +8.92 (``ahb_hsize[1]``)
   * - shift FF
     - clock to output, max
     - no view
     - +3.57 (``scan_out[7]``)
     - +4.39 (``ahb_hrdata[6]``)
   * - shift FF
     - clock to output, min
     - no view
     - -3.88 (``irq``)
     - -8.94 (``ahb_hrdata[4]``)

The run ended in::

   PASS: no view arc is optimistic by more than 1.0 ps, and every timed path has its arc

The same run with the stand-alone hand-off constraints of each mode and
corner, whose port delays are resolved to numbers, in place of the mode files
(``VIEW_SDC`` set to them for the views and for flat timing) gave the same
figures to the last digit.

Where the views stay pessimistic
--------------------------------

The median arc is 3.0 to 4.4 ps pessimistic in every view, which is the guard
band less the timer differences. Beyond 6 ps lie only AHB ports (14 inputs and
10 outputs in the functional SS view), where the writer's slower complex gates add up to 9 ps to the
band (13.3 ps on the setup of ``ahb_haddr[3]``, 17.0 ps on the earliest
clock to output of ``ahb_hrdata[15]``). At FF no arc is more than 9.2 ps
pessimistic. In the functional views the 16 ``scan_out`` ports keep
clock-to-output arcs that flat timing does not have, because the constraints
make them false paths and a Liberty view cannot.

A view seen to fail
-------------------

A scratch copy of the functional SS view had the hold tables of ``sample0[0]``
lowered by 10 ps and the arcs of ``res_valid[0]`` deleted. Timed against the
same flat table, it failed::

   input hold                78  -6.96 (sample0[0])               +12.49 (ahb_hsize[1])
   FAIL: func SS input hold: 1 arcs optimistic by more than 1.0 ps, worst 6.96 ps at sample0[0] (view 121.26 ps, flat 128.22 ps)
   FAIL: func SS clock to output, max at res_valid[0]: no arc in the view, flat 470.92 ps
   FAIL: func SS clock to output, min at res_valid[0]: no arc in the view, flat 395.61 ps
   FAIL: 3 findings: view arcs optimistic by more than 1.0 ps, missing or unread

A table cut to a bad line and a missing table also failed the check.

Estimates
---------

No port arc of the four views passes through a memory. The view writer
searches the fan-out of every input and the fan-in of every output for a
memory pin, and found none. The minimum-period arcs of ``clk_smp`` (876.1 ps
at SS, 494.5 ps at FF) and of ``scan_clk`` in shift mode are bounded by all
internal paths of their clocks, the memory paths among them, so they rest on
the typical-only memory views. The views mark them with a comment, and the
library comment says so.

Not checked
-----------

* Ports that a mode does not time on a clock are not compared: the clock
  ports, ``scan_mode``, ``scan_en``, the resets, which the constraints bound by
  a maximum delay that ignores clock latency, and in functional mode
  ``scan_in``. Their view arcs (setup of ``rst_n`` against clk_smp, of
  ``hresetn`` against hclk and of ``scan_in`` against clk_smp) are unchecked.
* ``ahb_htrans[0]`` is not read by the design, so neither side has a path.
* The tables were compared at the constraints' driver and load only, not over
  their whole slew and load range. The minimum period, pulse width and clock
  tree arcs were not compared. The clock tree arcs hold the insertion delay
  without derates.
* The flat runs read the kit's sequential libraries without the ``when``
  condition of the clock gates' clock arcs, because the timer then passes no
  clock through a gate whose SE is held at 1. Before that, flat timing in shift
  mode found no path at 11 scan inputs, 20 AHB data inputs, 12 scan outputs and
  the 100 integral and state outputs, and the check reported them as view arcs
  without a flat path.
* The figures above are those of the layout of fcf3a43.

Release layout
--------------

``make handoff`` ran again on the release layout, with the views written from
its stand-alone constraints and sign-off's parasitics. No arc is optimistic by
more than 1 ps and every timed path has its arc. View minus flat, in ps, most
optimistic and most pessimistic arc:

.. list-table::
   :header-rows: 1

   * - view
     - input setup
     - input hold
     - clock to output, max
     - clock to output, min
   * - func SS
     - +3.34 / +10.78
     - +1.52 / +23.77
     - +3.37 / +12.05
     - -3.32 / -14.69
   * - func FF
     - +3.70 / +8.31
     - +1.77 / +13.08
     - +3.81 / +8.38
     - -3.58 / -5.85
   * - shift SS
     - +3.70 / +10.85
     - +1.43 / +23.68
     - +2.84 / +11.93
     - -3.76 / -14.80
   * - shift FF
     - +3.91 / +8.34
     - +1.75 / +13.04
     - +3.61 / +8.35
     - -3.80 / -5.87

The most pessimistic arcs are again on AHB ports (``ahb_hsize[1]`` hold,
``ahb_hrdata`` clock to output).
