Trial placement
===============

The netlist of the calibration rework (53,753 cells, TONES = 4) was placed on
the designed floorplan with ``make place`` from a clean checkout at commit
3908cda. Timing is at SS with ideal clocks, the scan flip-flops swapped in,
the clock gates, the 5% derate and the setup uncertainties.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 221.184 x 136.080 um (1.63:1)
   * - core
     - 217.080 x 131.760 um
   * - utilization at the floorplan, after the scan swap
     - 52.97%
   * - utilization after detailed placement
     - 54.2%
   * - placed standard cells (taps and macros aside)
     - 55,411, of which 4,515 SLVT and 8,042 LVT
   * - scan flip-flops
     - 10,438 in 16 chains of 633 to 711
   * - global placement overflow
     - 0.0999 at the end
   * - run time, floorplan to detailed placement
     - about 40 s on 8 threads

The die is wider than the planned 206 um because the cell area came out
above the estimate and because the width is rounded to whole M7 periods of
12.288 um, so the 18 reserved columns cover exactly a third of the tracks.

Timing
------

From the placement timing report::

  clock          wns_ps       tns_ps  failing
  clk_half        325.0          0.0        0
  clk_qtr         213.3          0.0        0
  clk_smp          28.9          0.0        0
  hclk            726.6          0.0        0
  scan_clk       5562.7          0.0        0

Nine of the ten worst clk_smp paths are the first product stage of the live
integrators (``bin_q`` to ``part_q2``), and one is the running sum of a
boxcar. Every clock is within 5% of its period with ideal clocks, so no RTL
change followed. Hold, clock skew and insertion delay are not judged before
the clock trees exist.

Checks
------

The floorplan check passed all 21 of its items, and the early sign-off run
on the placed DEF passed lock, placement, constrained, exceptions and sdc.
The placed netlist was proved equal to the RTL in 26 s with the synthesis
stages as hints; without them the proof found no register pairing in
15 minutes and ended undecided.
