Release 1.0
===========

Release 1.0 is commit 3a7bb4a. A clean clone of it, with an empty build
folder, ran ``make signoff``, then ``signoff run signoff/qrx.toml --release``
and ``make handoff`` on the layout that the first one built, on 8 threads.
All three passed. The rebuilt layout gave the same figures as the sign-off run
recorded in ``runs/signoff.csv``, so the ``record`` check passed, and
``make checks`` left ``doc/crossing_report.rst`` unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make signoff`` (synthesis, flow to GDS with the hold ECO, sign-off, ``make checks``)
     - SIGNOFF PASS, own checks PASS
     - 18.6 min
   * - ``signoff run signoff/qrx.toml --release``
     - SIGNOFF PASS, ``release`` true in its report
     - 15.1 min
   * - ``make handoff`` (views, constraints and their comparisons)
     - PASS
     - 14.4 min

The last lines of the ``make signoff`` run:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_window_cycles=2048 bench_decision_cycles=13 bench_refresh_cycles=2338 synth_cells=53807 die_area_um2=30099 core_area_um2=28602 cell_area_um2=8954.1 wire_length_um=3.4503e+05 power_mw=66.407 period_ns=0.909 setup_slack_ns=0.045448 hold_slack_ns=0.004488 timed_endpoints=44472 exceptions=16 excepted_endpoints=840 max_delays_ns=5.159
   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: 0 clock figures missed at SS
   PASS: 0 clock figures missed at FF
   PASS: SLVT share of 6_final.odb
   PASS: 16 scan chains shift 256 bits each
   PASS: no control output unknown after both resets
   PASS: 0 crossing directions and corners with negative slack, written to crossing_report.rst

The release run applies the release bars, under which nothing may be open:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 204 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` wrote the GDS, LEF, netlist, the SPEF of each corner, the
constraints of each mode and corner and the Liberty views of each mode and
corner, and passed both comparisons:

.. code-block:: text

   PASS: qrx_func_SS.sdc gives sign-off's func SS slack within 1.0 ps in every group
   PASS: qrx_func_FF.sdc gives sign-off's func FF slack within 1.0 ps in every group
   PASS: qrx_shift_SS.sdc gives sign-off's shift SS slack within 1.0 ps in every group
   PASS: qrx_shift_FF.sdc gives sign-off's shift FF slack within 1.0 ps in every group
   PASS: no view arc is optimistic by more than 1.0 ps, and every timed path has its arc

The frozen, antenna, rebuilt, levels and faults checks had nothing to judge.
The configuration freezes nothing because the block has no ECO, the kit has
no antenna rules, no rebuilt view is listed, no macro is a hardened block, and
no fault is planted. The figures
that rest on the memories' typical-only views (memory paths, power, IR drop)
are estimates.
