Port buffers and the hold ECO
=============================

This record follows the first routed layout and sign-off. Three more whole sign-off
runs were made. The second and third were on the layout after a hold ECO, and both
gave ``SIGNOFF PASS``. The netlist was resynthesized in between from the RTL of commit
45d6180, in which the divided-domain resets come from clk_smp registers.

Second layout
-------------

The repair after the tree now buffers every input port that lacks a buffer and
gives each output that shares a net with logic a kept buffer of its own. Setup
repair no longer removes buffers, and hold is repaired to 20 ps instead of 10 ps.
The clk_smp tree is aimed 40 ps after the divided clocks at the placement estimate,
because they came out about 45 ps later after routing than that estimate. The
crossing skew fell from 69 ps to 34 ps.

.. code-block:: text

   OPEN  slack        39 of 42 items passed, 183 s
           fail hold/shift/SS: -0.028967 ns (at least 0), scan_in[14] to u_core/g_tone[1].u_tone/u_calib/u_solver/u_divider_i/quotient[8]$_DFF_P_/SI; 3 of 22085 endpoints miss
           fail hold/shift/FF: -0.024287 ns (at least 0), scan_in[14] to ...; 34 of 22085 endpoints miss

The port buffer, structure and crossing items passed, and the run record was
written. The remaining misses are shift-mode hold from the scan inputs, and at FF
also from the sample and shot inputs and from the solver thresholds into the
integrators, by 7 ps at most.

Cause
-----

The flow times both modes in one set of constraints, in which scan_clk reaches the
registers beside the functional clocks. There every scan input met hold with the
20 ps margin. Timed with the shift constraints alone on the routed parasitics, the
router gave the same misses as sign-off (-25.7 ps at SS and -28.4 ps at FF on
``scan_in[14]``), because those constraints put the mean scan_clk arrival, from which
the port budgets count, later.

Fix
---

The hold ECO (``make -f tools/flow.mk flow-eco``, ``flow/hooks/eco.tcl``) loads the
routed database under the shift constraints, reads the extracted parasitics at both
corners and repairs hold to 5 ps. The standing cells are locked, so only the 380 new
hold cells are legalized, and only the 628 nets whose pins changed or moved are
routed again. Detailed routing ended with no violation. The functional input paths
kept over 240 ps of setup slack for the added cells.

.. list-table::
   :header-rows: 1

   * - figure
     - second layout
     - after the ECO
   * - worst setup slack, func SS (ns)
     - +0.031
     - +0.031
   * - hold slack, shift SS (ns)
     - -0.029
     - +0.043
   * - hold slack, shift FF (ns)
     - -0.024
     - +0.016
   * - worst hold slack, all modes (ns)
     - -0.029
     - +0.016 (func and shift FF)
   * - cell area (um²)
     - 9,325
     - 9,357
   * - wire length (um)
     - 349,710
     - 350,050
   * - router violations
     - 0
     - 0

After the ECO there were 63,612 placed cells at 56.8% utilization, with a static IR
drop of 2.17% (15.2 mV) and 66.6 mW of workload power.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 159 s
   PASS  clocks       13 of 13 items passed, 479 s
   PASS  drc          3 of 3 items passed, 534 s
   PASS  ir           2 of 2 items passed, 721 s
   SIGNOFF PASS qrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clock aim
---------

On the first ECO layout the project's clock check (``make -f mk/checks.mk
check-clocks``) passed, but the clk_smp insertion at SS was 349.8 ps against
350 ps, and clk_smp arrived on average 5 to 13 ps after the divided clocks. The
clk_smp tree is now aimed 25 ps after them at the placement estimate instead of
40 ps, which takes one delay cell out. The flow was run again from the clock tree
with the ECO after it (272 hold cells, 502 nets routed again, no router violation),
and the whole sign-off passed.

.. list-table::
   :header-rows: 1

   * - figure
     - aim 40 ps
     - aim 25 ps
     - limit
   * - insertion at SS, clk_smp (ps)
     - 349.8
     - 332.0
     - 350
   * - insertion at SS, clk_half and clk_qtr (ps)
     - 328.6, 328.1
     - 327.8, 329.2
     - 420
   * - skew at SS within clk_smp, clk_half, clk_qtr (ps)
     - 29.1, 42.0, 35.6
     - 28.4, 41.5, 35.4
     - 80
   * - worst crossing skew at SS (ps)
     - 41.6
     - 22.9
     - 80
   * - worst setup slack, func SS (ns)
     - +0.031
     - +0.033
     - 0
   * - worst hold slack (ns)
     - +0.016
     - +0.015
     - 0
   * - placed cells
     - 63,612
     - 62,883
     -
   * - utilization
     - 56.8%
     - 56.5%
     -

The last run's slack by mode and corner was as follows. Static IR drop was 2.17%
(15.2 mV) at 66.7 mW, and the router's checker found no violation.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - SS
     - +0.033
     - +0.030
   * - func
     - TT
     - +0.271
     - +0.025
   * - func
     - FF
     - +0.321
     - +0.015
   * - shift
     - SS
     - +2.711
     - +0.044
   * - shift
     - TT
     - +2.805
     - +0.028
   * - shift
     - FF
     - +2.853
     - +0.015

What stays unchecked
--------------------

The clock check fails the direction from clk_half to clk_smp in every run since
commit 45d6180, because the RTL has no register pair left in that direction, so that
figure is not measured. DRC ran on 65 of the die's 322 windows. Power and IR drop
rest on the typical-only memory views and the stated memory powers, and are
estimates. No Liberty view of the block was written.
