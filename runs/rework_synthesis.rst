Synthesis after the calibration rework
======================================

Commit b51f9a3 rebuilt the calibration unit with a 17 x 17 multiplier that the
multiply-accumulate uses one cycle later, a shifter shared in the solver and clock
gates per register group. The RTL at commit e2053de was synthesized and checked as in
the first synthesis, at TONES = 4 and 3, and both netlists were proved equal to the
RTL. All figures are estimates before placement.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (TONES = 4)
     - 3d1b02e
     - e2053de
   * - cells
     - 62,553
     - 53,753
   * - kernel solver
     - 23,876
     - 17,916
   * - statistics unit
     - 6,020
     - 4,672
   * - memory wrappers and calibration glue
     - 2,028
     - 1,740
   * - flip-flops
     - 10,589
     - 10,453
   * - RVT and LVT cells (no SLVT)
     - 57,063 and 5,478
     - 46,461 and 7,280
   * - cell and memory area (um²)
     - 15,264
     - 14,255
   * - worst setup slack (ps)
     - -238
     - -118
   * - total negative slack (ns)
     - -113.4
     - -54.0
   * - layout estimate of the worst miss (ps)
     - 65 on clk_smp, 79 on clk_qtr
     - 7 on clk_smp

At TONES = 3 the same RTL gives 40,925 cells, 7,927 flip-flops, 10,820 um² and a worst
slack of -114 ps. With the plan's 3,800 cells for the clock tree, repair and hold
buffers, TONES = 4 comes to about 57,600 placed cells and TONES = 3 to about 44,700,
so TONES = 4 now lies nearest the planned 52,000. The solver is still 3,900 cells over
its plan of 14,000.

Slowest paths
-------------

Worst path of each distinct destination register, TONES = 4, counted as in the first
synthesis.

.. list-table::
   :header-rows: 1

   * - clock
     - slack (ps)
     - levels
     - unit
     - from, to
   * - clk_smp
     - -98
     - 17
     - mixer s0
     - sin0 (NCO), part2
   * - clk_smp
     - -79
     - 18
     - live integrator
     - kernel_word, part_q0
   * - clk_smp
     - -77
     - 19
     - mixer c0
     - cos0 (NCO), part1
   * - clk_smp
     - -75
     - 15
     - window control
     - use_shots_log2, excited_count
   * - clk_smp
     - -74
     - 17
     - mixer s1
     - sin1 (NCO), part2
   * - clk_smp
     - -72
     - 17
     - window control
     - use_shots_log2, ground_count
   * - clk_smp
     - -66
     - 18
     - mixer c1
     - cos1 (NCO), part2
   * - clk_smp
     - -64
     - 10
     - NCO
     - sin0_address, sin0_magnitude
   * - clk_smp
     - -62
     - 15
     - live integrator
     - bin_q, part_q1
   * - clk_smp
     - -62
     - 18
     - mixer s0
     - sin0 (NCO), part1
   * - clk_half
     - -95
     - 32
     - statistics unit
     - square_operand, square_q
   * - clk_half
     - 4
     - 34
     - statistics unit
     - held_q, sum_write_data
   * - clk_qtr
     - -118
     - 77
     - kernel solver
     - step, variance_sum
   * - clk_qtr
     - -111
     - 70
     - kernel solver
     - divisor, u_divider_i remainder
   * - clk_qtr
     - -94
     - 69
     - kernel solver
     - divisor, u_divider_q remainder
   * - hclk
     - 689
     - 10
     - AHB slave
     - ahb_haddr (port), state

The mixer stages now miss from the NCO outputs rather than from the shared sample
registers, the statistics square and the solver's variance sum and divider step still
miss in one cycle of their clocks, and the shot counters of window control are
unchanged. What the first synthesis left unchecked is unchecked here too.

Constraints on the placed layout
--------------------------------

The early sign-off run on the flow's placed and stitched layout of this netlist
(55,411 cells) failed its constrained check with the line::

  fail crossings/func: clk_smp to hclk: no bound on the paths to u_core_link/copy_hold[186]$_DFF_P_/SI

scan_in carried a delay on clk_smp, and the chain that it feeds starts in the hclk
domain, so its false path left a crossing without a bound. scan_in is now bounded by
set_max_delay like the asynchronous inputs, and the same run then passed lock,
placement, constrained, sdc and exceptions. Slack, clocks and the other checks need
the routed layout and were not run.
