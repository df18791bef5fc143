First synthesis
===============

The whole RTL at commit 3d1b02e was synthesized by the make target ``synth``
(``tools/synth/synth.mk``) at the slow corner (SS, 0.63 V, 100 C) with RVT and LVT
cells and the functional constraints, once at the default TONES = 4 and once with
``TONES=3`` on the make command line. The equivalence check of the same make include
proved each netlist equal to the RTL, with scan_en and scan_mode held at 0 and
scan_out left out of both designs. Wires are estimated before placement and the
memories have typical views only, so every timing and area figure here is an
estimate. The log lines of both runs are kept in ``tools/synth/first_synthesis.log``.

Results
-------

Slack is timed with ideal clocks, wires by fan-out, 5% late derate and each clock's
setup uncertainty. The layout estimate adds the clock tree, wires by a rough
placement and the port buffers, and gives the worst miss of each clock.

.. list-table::
   :header-rows: 1

   * - figure
     - TONES = 4
     - TONES = 3
   * - cells
     - 62,553
     - 45,388
   * - flip-flops
     - 10,589
     - 8,029
   * - cell and memory area (um²)
     - 15,264
     - 11,343
   * - RVT, LVT and SLVT cells
     - 57,063, 5,478 and 0
     - not counted
   * - worst setup slack (ps)
     - -238
     - -157
   * - total negative slack (ns)
     - -113.4
     - -11.1
   * - layout estimate of the worst miss (ps)
     - 65 on clk_smp, 79 on clk_qtr
     - 2 on clk_smp
   * - equivalence to the RTL
     - proved
     - proved

Cells by unit
-------------

Each cell is counted in the unit whose instance path begins its flat name, with the
tones summed. The memory wrappers hold the tie cells and inverters at the macro pins.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - synthesized
     - flip-flops
   * - sample input
     - 100
     - 144
     - 120
   * - window control
     - 400
     - 1,268
     - 439
   * - NCO
     - 7,600
     - 6,296
     - 788
   * - mixers
     - 7,200
     - 7,992
     - 1,152
   * - boxcar
     - 1,600
     - 2,552
     - 560
   * - live integrator
     - 9,200
     - 9,640
     - 1,804
   * - statistics unit
     - 7,200
     - 6,020
     - 1,356
   * - kernel solver
     - 14,000
     - 23,876
     - 3,372
   * - memory wrappers
     - 
     - 148
     - 0
   * - tone slice and calibration unit
     - 
     - 1,880
     - 0
   * - AHB slave and registers
     - 1,500
     - 464
     - 303
   * - core link
     - 800
     - 1,470
     - 679
   * - clock and reset
     - 100
     - 36
     - 16
   * - core and top level
     - 
     - 767
     - 0
   * - total
     - 49,700
     - 62,553
     - 10,589

The kernel solver is 9,900 cells over the plan, 2,470 a tone, and its own datapath
holds most of that (4,821 cells a tone beside the two dividers of about 575 each). With the
plan's 3,800 cells for the clock tree, repair and hold buffers, TONES = 4 comes to
about 66,400 placed cells and TONES = 3 to about 49,200, so TONES = 3 lies nearest
the planned 52,000 at this state of the RTL. The netlist already holds buffer trees
on nets of more than 24 loads, which is part of what the plan books as repair.

Slowest paths
-------------

The table gives the worst path of each distinct destination register among the 400
worst endpoints of each clock at TONES = 4. Levels count the cells between the
launching and the capturing flip-flop, against a budget of 14 RVT or 18 LVT levels a
clk_smp stage.

.. list-table::
   :header-rows: 1

   * - clock
     - slack (ps)
     - levels
     - unit
     - from, to
   * - clk_smp
     - -150
     - 17
     - live integrator
     - window_first, window_sum[39]
   * - clk_smp
     - -146
     - 17
     - mixer c1
     - sample1_out (sample input), part2
   * - clk_smp
     - -135
     - 16
     - window control
     - use_shots_log2, ground_count
   * - clk_smp
     - -128
     - 16
     - mixer c1
     - sample1_out (sample input), part0
   * - clk_smp
     - -123
     - 16
     - window control
     - use_shots_log2, excited_count
   * - clk_smp
     - -122
     - 19
     - mixer c1
     - sample1_out (sample input), part1
   * - clk_smp
     - -99
     - 18
     - live integrator
     - kernel_word, part_q2
   * - clk_smp
     - -95
     - 17
     - mixer s1
     - sample1_out (sample input), part0
   * - clk_smp
     - -91
     - 16
     - live integrator
     - kernel_word, part_q0
   * - clk_smp
     - -87
     - 19
     - mixer s1
     - sin1 (NCO), part1
   * - clk_half
     - -67
     - 27
     - statistics unit
     - held_i, square_i and square_q
   * - clk_half
     - 11
     - 35
     - statistics unit
     - held_first, power_word
   * - clk_half
     - 47
     - 35
     - statistics unit
     - held_first, sum_write_data
   * - clk_qtr
     - -238
     - 68
     - kernel solver
     - divisor, u_divider_i remainder
   * - clk_qtr
     - -123
     - 81
     - kernel solver
     - state, variance_sum
   * - clk_qtr
     - -119
     - 66
     - kernel solver
     - divisor, u_divider_q remainder
   * - hclk
     - 691
     - 10
     - AHB slave
     - ahb_haddr (port), state

Only four distinct clk_half and three clk_qtr registers fall within the 400 worst
endpoints, because each repeats over the tones and the bits of its word. The worst
paths of clk_qtr and clk_smp read in the report::

  Endpoint u_core/g_tone[0].u_tone/u_calib/u_solver/u_divider_i/remainder[27]$_DFFE_PP_/D, slack -237.7625
  Startpoint u_core/g_tone[0].u_tone/u_calib/u_solver/divisor[0]$_DFFE_PP_/CLK, rising edge of clk_qtr
  Endpoint u_core/g_tone[0].u_tone/u_integrator/window_sum[39]$_DFF_P_/D, slack -149.6161
  Startpoint u_core/g_tone[0].u_tone/u_integrator/window_first$_DFF_P_/CLK, rising edge of clk_smp

The clk_smp misses are the mixer product stages fed from the shared sample registers,
the integrator's product and window sum, and the shot counters of window control. The
clk_qtr misses are one divider step and the 64-bit variance sum of the solver, each
in one clk_qtr cycle. These go back to the RTL owners before placement.

Not checked
-----------

Hold is not timed in synthesis. The netlist has no scan flip-flops yet, so the
equivalence covers the functional mode only, and it does not look for glitches on
clocks and resets or at crossings. An early sign-off run on this netlist fails its
exceptions check, because the two scan false paths of the functional mode match no
path until the chains are stitched. On a copy with one chain stitched by hand, the
lock, constrained, exceptions and sdc checks passed.
