Clean rebuild and sign-off
==========================

``make signoff`` ran on a fresh clone of commit fcf3a43 with an empty build
folder. It synthesized the RTL of commit 45d6180, ran every stage of the
flow to GDS, the hold ECO and the hand-off LEF, then the whole sign-off and
the project's own scripts. It took 15.5 minutes of wall time on 8 threads.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 170 s
   PASS  drc          3 of 3 items passed, 511 s
   PASS  ir           2 of 2 items passed, 667 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: 0 clock figures missed at SS
   PASS: 0 clock figures missed at FF
   PASS: SLVT share of 6_final.odb
   PASS: 16 scan chains shift 256 bits each
   PASS: no control output unknown after both resets

Every figure equals that of the recorded run on the working layout (setup
+0.033 ns at SS, hold +0.015 ns in shift at FF, 62,883 placed cells, IR drop
2.17%, clk_smp insertion 332.0 ps at SS), so the flow repeats exactly at a
fixed thread count. Not applicable: antenna (ASAP7 has no antenna rules),
frozen (no ECO against a frozen start is configured), rebuilt, levels and
faults (none configured).
