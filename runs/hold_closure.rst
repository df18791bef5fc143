Hold cells at their cause
=========================

The signed-off layout of commit fcf3a43 had 62,883 placed cells. 5,019 of them
were hold cells: 3,643 from the repair after the tree, 1,104 from the repair at
global routing and 272 from the hold ECO. The plan had 1,500. The flow
repaired hold to a margin of 20 ps (``HOLD_SLACK_MARGIN``), because its
estimate had missed sign-off by up to 31 ps at FF. This record follows the
hold cells to their causes, fixes the causes, and ends with the layout of the
release. The figures of fcf3a43 come from its clean rebuild and sign-off (run
record Clean rebuild and sign-off), those of the release from the sign-off run
recorded in ``runs/signoff.csv`` and ``make checks`` on the same layout. ``make hold-classes`` follows each hold cell of a routed layout to
the endpoint behind it that needed it, and counts the cells by mode, pin,
launch and capture domain and the stage that added them, from sign-off's own
endpoint slacks (``scripts/hold_classes.tcl``).

Why the flow's hold differed from sign-off's
---------------------------------------------

``scripts/hold_correlation.tcl`` timed every endpoint of the fcf3a43 layout at
FF on sign-off's own parasitics, in four kinds of session, and the result was
set against sign-off's hold slack of the same endpoint. Positive figures are
the flow reading hold better than sign-off.

.. list-table::
   :header-rows: 1

   * - constraints
     - corners loaded
     - against sign-off mode
     - worst (ps)
     - 99th percentile (ps)
     - worst endpoint
   * - the flow's merged set
     - SS and FF
     - shift
     - +29.5
     - +5.8
     - ``u_integrator/threshold[3]`` D, from the solver
   * - the flow's merged set
     - SS and FF
     - func
     - +6.2
     - +0.9
     - ``u_integrator/part_i2[11]`` D
   * - func and shift as two modes
     - SS and FF
     - func, shift
     - +6.2
     - +1.0
     - ``u_integrator/part_i2[11]`` D
   * - func alone
     - FF
     - func
     - +1.7
     - +1.0
     - ``u_kernel_mem`` write enable
   * - shift alone
     - FF
     - shift
     - +1.0
     - +0.9
     - ``u_kernel_mem`` write data

The merged set, in which scan_clk reaches the registers beside the functional
clocks and the scan controls are free, is the main cause: it reads shift-mode
hold up to 29.5 ps better than the shift constraints alone. With both corners
in one session, a divided clock also takes the slow corner's latency up to its
divider at FF, which makes the paths that the divided clocks launch read up to
6.2 ps better. A session of one corner and one mode reads within 1.7 ps.

Causes and fixes
----------------

* Hold is now repaired after the tree, at global routing and in the ECO in
  two modes, each with its own constraints (``flow/hooks/modes.tcl``). The
  merged set still drives placement and the tree.
* The margin is 2 ps, the largest miscorrelation of a one-corner session,
  with 7 ps more on the paths that clk_half and clk_qtr launch. It is held in
  the clocks' hold uncertainty of the flow's copy of the constraints, and the
  repair's own margin is set just below 0. At a margin of 0 or more the repair
  also pads every endpoint that meets hold narrowly: in a hold ECO with an
  8 ps margin it added 788 cells though no endpoint was under the margin.
  Sign-off reads the constraints as they are.
* The statistics memories were clocked from leaf nets, 14 ps after their
  write registers, which sit behind clock gates, and at their 50 ps pin hold
  they took 1,086 hold cells. They now hang two levels above the leaves of the
  clk_half tree, the kernel memories one level.
* In shift mode scan_clk reached the divided and hclk trees straight through
  their muxes, while the clk_smp tree keeps its delay cells, so it came out
  about 30 ps after the others (28 to 43 ps at the tree). Paths from hclk into
  clk_smp took 846 cells and from clk_qtr 449. Each other mux now takes
  scan_clk behind delay cells until it no longer leads clk_smp by more than
  3 ps.
* The port budgets sit at the register of mean clock arrival when the
  constraints are read. Read before the parasitics, the ECO put a scan input's
  budget 3.5 ps later than sign-off, and that chain head missed hold by 1.8 ps
  at sign-off. The constraints are now read once the parasitics exist.

A timing-driven hookup of the memory clocks, which aimed each memory 25 ps
ahead of its earliest launching register, cut the memory hold cells to 84.
It was dropped: where the buffer had to reach a net high in the tree, its long
wire slowed the registers below that net by 40 ps, and the skew within
clk_half reached 128.5 ps at SS against the limit of 80 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - layout
     - netlist
     - hold cells (tree, global route, ECO)
     - setup, func SS (ns)
     - worst hold (ns)
     - checks run
   * - fcf3a43, before
     - frozen RTL
     - 5,019 (3,643, 1,104, 272)
     - +0.033
     - +0.015 (shift FF)
     - whole sign-off, PASS
   * - two modes, margins, memories, scan clock branches
     - frozen RTL
     - 720 (441, 258, 21)
     - +0.039
     - +0.004 (shift FF)
     - ``slack``, ``electrical``, ``clocks``
   * - the same flow
     - STATUS fix
     - 1,405 (1,397, 0, 8)
     - +0.063
     - +0.002 (FF)
     - whole sign-off, failed on ``crossings`` and ``record``
   * - memories by arrival
     - STATUS fix
     - 1,205 (968, 237, 0)
     - +0.036
     - +0.004
     - whole sign-off, PASS; own clock check failed (skew)
   * - release
     - STATUS fix
     - 1,702 (1,385, 317, 0)
     - +0.045
     - +0.004 (FF)
     - whole sign-off, PASS, and ``make checks``, PASS

Hold cells by class
-------------------

FF is the corner of every class. Launch and capture name the functional
domains, in shift mode too, where every register runs on scan_clk.

.. list-table::
   :header-rows: 1

   * - mode
     - pin
     - launch
     - capture
     - fcf3a43
     - release
   * - func
     - memory pin
     - clk_half
     - clk_half
     - 1,086
     - 711
   * - func
     - scan input
     - clk_smp
     - clk_smp
     - 1,037
     - 166
   * - shift
     - data input
     - hclk
     - clk_smp
     - 846
     - 191
   * - func
     - scan input
     - clk_qtr
     - clk_qtr
     - 696
     - 65
   * - shift
     - data input
     - clk_qtr
     - clk_smp
     - 449
     - 77
   * - func
     - scan input
     - clk_half
     - clk_half
     - 229
     - 51
   * - func
     - data input
     - clk_half
     - clk_qtr
     - 84
     - 127
   * - shift
     - data input
     - input port
     - clk_smp
     - 154
     - 0
   * - func
     - data input
     - clk_smp
     - clk_smp
     - 118
     - 12
   * - func
     - memory pin
     - clk_smp
     - clk_smp
     - 57
     - 44
   * - func
     - data input
     - input port
     - clk_smp
     - 0
     - 79
   * - shift
     - scan input
     - input port
     - clk_smp
     - 48
     - 19
   * - func
     - data input
     - clk_smp
     - clk_half
     - 37
     - 21
   * - func
     - memory pin
     - clk_qtr
     - clk_qtr
     - 19
     - 30
   * - shift
     - data input
     - clk_smp
     - hclk
     - 11
     - 38
   * - func
     - scan input
     - hclk
     - hclk
     - 43
     - 0
   * - shift
     - memory pin
     - clk_half
     - clk_half
     - 17
     - 12
   * - shift
     - scan input
     - input port
     - clk_qtr
     - 11
     - 13
   * - shift
     - data input
     - input port
     - hclk
     - 14
     - 9
   * - both
     - other classes
     -  
     -  
     - 25
     - 10
   * -  
     - in front of a logic gate
     -  
     -  
     - 38
     - 27
   * -  
     - total
     -  
     -  
     - 5,019
     - 1,702

Five classes remain large. The statistics memories keep 711 cells at their
write data: on the release netlist the tree builder made the clk_half tree
uneven, and the level two above the deepest leaf is a leaf net in its shallow
branches, so four memories still hang after their gated write registers. The
functional-mode scan inputs (282) are chain hops from a register's output
straight to the next register's scan input, which miss the 2 ps margin at FF
even with no skew. In shift mode hclk still reaches its registers before
clk_smp at some of the register copy's 288 bits (191). The solver's clk_half to
clk_qtr paths (127) and the sample and shot inputs (79) meet their budgets
with minimum delays of 0 at the mean arrival, so registers clocked before the
mean need hold cells in front of them. 27 cells sit in front of a logic gate,
and the script does not follow logic to their endpoints.

Placed cells and figures
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - fcf3a43
     - release
   * - placed cells
     - 62,883
     - 58,447
   * - hold cells
     - 5,019
     - 1,702
   * - cells from setup repair, port and slew buffers
     - 4,589
     - 2,923
   * - setup slack, func SS (ns)
     - +0.033
     - +0.045
   * - hold slack, worst of both modes at SS, TT and FF (ns)
     - +0.015
     - +0.004
   * - cell area (um²)
     - 9,258
     - 8,954
   * - utilization, routed
     - 56.5%
     - 55.4%
   * - wire length (um)
     - 348,959
     - 345,029
   * - workload power (mW, estimate)
     - 66.7
     - 66.4
   * - static IR drop (estimate)
     - 2.17%
     - 2.17%
   * - DRC markers in stock-block rules
     - 22,856
     - 22,446

Cells that repair added
-----------------------

.. list-table::
   :header-rows: 1

   * - cells
     - fcf3a43
     - release
   * - setup repair in u_calib/u_solver
     - 1,050
     - 962
   * - setup repair outside the units
     - 1,446
     - 49
   * - setup repair in u_integrator
     - 720
     - 588
   * - setup repair in u_calib/u_stats
     - 413
     - 404
   * - port buffers
     - 252
     - 251
   * - setup repair in u_nco
     - 186
     - 78
   * - setup repair in u_calib/u_kernel_mem
     - 102
     - 140
   * - setup repair in u_boxcar
     - 94
     - 76
   * - setup repair in u_mix_c0
     - 52
     - 74
   * - setup repair in u_core_link
     - 51
     - 74
   * - setup repair in u_mix_c1
     - 51
     - 58
   * - setup repair in u_core
     - 61
     - 46
   * - other units
     - 111
     - 123
   * - total
     - 4,589
     - 2,923

Not checked
-----------

The global-routing estimate was not set against the extraction endpoint by
endpoint. The flow read the routed layout within its margin before the ECO, so
the ECO added few cells. The shift-mode balance of the scan clock branches is
aimed on the placement estimate at the tree only. TT hold is repaired with
the same margins and checked only by sign-off.
