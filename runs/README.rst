Runs
====

Each row is one run that decided something. Its record gives the reports, the
diagnosis and what followed. Slack and area at synthesis are estimates before
placement, and all figures rest on the typical-only memory views.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um²)
   * - `First synthesis <first_synthesis.rst>`_, TONES = 4
     - synthesis
     - -0.238
     - -113.4
     - not timed
     - 
     - 
     - 15,264
   * - `First synthesis <first_synthesis.rst>`_, TONES = 3
     - synthesis
     - -0.157
     - -11.1
     - not timed
     - 
     - 
     - 11,343
   * - `Synthesis after the calibration rework <rework_synthesis.rst>`_, TONES = 4
     - synthesis
     - -0.118
     - -54.0
     - not timed
     - 
     - 
     - 14,255
   * - `Synthesis after the calibration rework <rework_synthesis.rst>`_, TONES = 3
     - synthesis
     - -0.114
     - -23.4
     - not timed
     - 
     - 
     - 10,820
   * - `Trial placement <trial_placement.rst>`_, TONES = 4
     - detailed placement
     - +0.029
     - 0
     - not timed
     - 
     - 
     - 15,480
   * - `First routed layout and sign-off <first_signoff.rst>`_
     - sign-off, routed
     - +0.036
     - 0.0
     - -0.052 (shift), +0.007 (func)
     - 0
     - 0
     - 15,815
   * - `Surviving mutants <mutants.rst>`_
     - RTL bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Port buffers and the hold ECO <hold_eco.rst>`_, second layout
     - sign-off, routed
     - +0.031
     - 0.0
     - -0.029 (shift)
     - 0
     - 0
     - 16,067
   * - `Port buffers and the hold ECO <hold_eco.rst>`_, after the ECO
     - sign-off pass
     - +0.031
     - 0.0
     - +0.016
     - 0
     - 0
     - 16,099
   * - `Port buffers and the hold ECO <hold_eco.rst>`_, clk_smp aimed 25 ps late
     - sign-off pass
     - +0.033
     - 0.0
     - +0.015
     - 0
     - 0
     - 16,000
   * - `Clean rebuild and sign-off <clean_rebuild.rst>`_
     - sign-off, routed, after the hold ECO
     - +0.033
     - 0
     - +0.015
     - 0
     - 0
     - 16,000
   * - `Hold cells at their cause <hold_closure.rst>`_, memories by arrival
     - sign-off pass, own clock check failed (skew)
     - +0.036
     - 0
     - +0.004
     - 0
     - 0
     - 
   * - `Hold cells at their cause <hold_closure.rst>`_, release layout
     - sign-off pass, ``make checks`` pass
     - +0.045
     - 0
     - +0.004
     - 0
     - 0
     - 8,954
   * - `Stand-alone hand-off constraints <handoff_constraints.rst>`_
     - hand-off constraints, on the signed-off layout
     - +0.033
     - 0
     - +0.015
     - 
     - 
     - 
   * - `Hand-off views against flat timing <handoff_views.rst>`_
     - hand-off views, after the hold ECO
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Release 1.0 <release.rst>`_, clean clone of 3a7bb4a
     - sign-off pass with the release bars, ``make checks`` and ``make handoff`` pass
     - +0.045
     - 0
     - +0.004
     - 0
     - 0
     - 8,954
   * - `M7 supply straps on the track grid <m7_straps.rst>`_, rebuilt from the floorplan
     - sign-off ``grid``, ``ir``, ``routing``, ``drc``, ``lvs``, ``macros`` and ``slack`` pass, hand-off LEF
     - +0.040
     - 0
     - +0.006
     - 0
     - 0
     - 
   * - `Power recovery <power_recovery.rst>`_, memory clock gates
     - sign-off ``slack``, ``power``, ``ir``, ``clocks``, ``electrical`` pass, 41.89 mW
     - +0.032
     - 0
     - +0.003
     - 
     - 
     - 
   * - `Power recovery <power_recovery.rst>`_, hold ECO at 4 ps
     - sign-off pass but ``record``, own clock check failed (clk_smp skew 121.3 ps)
     - +0.032
     - 0
     - +0.005
     - 0
     - 0
     - 8,970
   * - `Power recovery <power_recovery.rst>`_, tree skew bound 25 ps
     - sign-off pass but ``record``, 59,514 placed cells
     - +0.058
     - 0
     - +0.005
     - 0
     - 0
     - 9,086
   * - `Power recovery <power_recovery.rst>`_, no logic rebuild after the tree
     - sign-off pass but ``record``, SLVT 8.69%
     - +0.055
     - 0
     - +0.005
     - 0
     - 0
     - 8,996
   * - `Power recovery <power_recovery.rst>`_, threshold recovery in the ECO
     - sign-off pass, recorded, ``make checks`` pass, 41.89 mW
     - +0.053
     - 0
     - +0.005
     - 0
     - 0
     - 8,994
   * - `Release 1.1 <power_recovery.rst>`_, clean clone of 37936c4
     - sign-off pass with the release bars, ``make checks`` and ``make handoff`` pass
     - +0.053
     - 0
     - +0.005
     - 0
     - 0
     - 8,994
   * - `M7 supply straps on the track grid <m7_straps.rst>`_, signal pins of the hand-off LEF
     - hand-off LEF of the release 1.1 layout, 0 of 257 signal pins covered, ``make handoff`` pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Metal-only change of release 1.3 <metal_eco.rst>`_, function on the patched RTL
     - RTL bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Metal-only change of release 1.3 <metal_eco.rst>`_, layout stage on the release 1.1 layout with a change that keeps the function
     - layout sign-off pass (function, power and IR not run), ``make checks`` pass
     - +0.053
     - 0
     - +0.005
     - 0
     - 0
     - 8,994
   * - `Metal-only change of release 1.3 <metal_eco.rst>`_, layout stage on a release 1.2 candidate with three spare buffers
     - layout sign-off pass (function, equivalence, power and IR not run)
     - +0.032
     - 0
     - +0.005
     - 0
     - 0
     - 9,153
   * - `Spare cells in the base layers <spare_cells.rst>`_, release 1.2 candidate
     - sign-off pass but ``record`` (release 1.1's recorded figures), 1,100 spares, 0.256 of 42.76 mW
     - +0.035
     - 0
     - +0.005
     - 
     - 0
     - 9,218
   * - `Metal-only change of release 1.3 <metal_eco.rst>`_, ``TONE_MASK`` on the release 1.2 candidate
     - sign-off pass but ``record`` (no row yet), ``make checks`` pass, 180 nets rerouted
     - +0.035
     - 0
     - +0.004
     - 0
     - 0
     - 9,218
   * - `Metal-only change of release 1.3 <metal_eco.rst>`_, releases 1.2 and 1.3 (9be3557)
     - clean-clone ``make signoff`` recorded, ``signoff run --release`` pass on both configurations, ``make checks``, ``make handoff`` and ``make handoff-mask`` pass
     - +0.035
     - 0
     - +0.004
     - 0
     - 0
     - 9,218
   * - `The 1.2 GHz speed grade <speed_grade.rst>`_, release 1.3 layout (9be3557) timed at 833 ps
     - static timing at SS on the flow's extraction, no change
     - -0.044
     - -2.370
     - not timed
     - 
     - 
     - 
   * - `The 1.2 GHz speed grade <speed_grade.rst>`_, first 1.2 GHz layout (run A, LVT spares)
     - sign-off at 1.2 GHz fails ``crossings`` (rst_n in shift mode unlisted) and ``record``
     - +0.029
     - 0
     - +0.004
     - 0
     - 0
     - 9,146
   * - `The 1.2 GHz speed grade <speed_grade.rst>`_, release 2.0 (e4f81f9), 1.2 GHz
     - clean-clone ``make signoff``, ``SIGNOFF PASS qrx_1200``, 749 hold cells
     - +0.034
     - 0
     - +0.005
     - 0
     - 0
     - 9,165
   * - `The 1.2 GHz speed grade <speed_grade.rst>`_, release 2.0 (e4f81f9), 1.1 GHz
     - clean-clone ``make signoff``, ``SIGNOFF PASS qrx``
     - +0.108
     - 0
     - +0.005
     - 0
     - 0
     - 9,165
   * - `Trial change from spares at full reach <trial_change.rst>`_, first 2.0 candidate (7827bb6, DEF 09713b25...) before the change
     - sign-off slack and electrical pass at 1.2 GHz
     - +0.029
     - 0
     - +0.005
     - 
     - 
     - 9,166
   * - `Trial change from spares at full reach <trial_change.rst>`_, eight paths through spares 15 to 18 um away on that candidate
     - sign-off slack and electrical pass at 1.2 GHz, 60 nets rerouted, no router violation
     - +0.001
     - 0
     - +0.005
     - 0
     - 
     - 9,166
   * - `Trial change from spares at full reach <trial_change.rst>`_, later build of the 2.0 candidate (DEF baa5ce88...) before the change
     - sign-off slack and electrical pass at 1.2 GHz
     - +0.032
     - 0
     - +0.005
     - 
     - 
     - 9,196
   * - `Trial change from spares at full reach <trial_change.rst>`_, the change list written again by the same commands on that build
     - sign-off slack fails (2 endpoints), electrical passes, 60 nets rerouted, no router violation
     - -0.031
     - -0.053
     - +0.005
     - 0
     - 
     - 9,196
   * - `Trial change from spares at full reach <trial_change.rst>`_, 2.0 candidate with a 25 ps memory clock lead (DEF e033eab3...) before the change
     - full sign-off at 1.2 GHz, pass but ``record`` (no row yet for ``qrx_1200``)
     - +0.035
     - 0
     - +0.005
     - 
     - 0
     - 9,172
   * - `Trial change from spares at full reach <trial_change.rst>`_, the change list written again on that candidate
     - sign-off slack fails (1 endpoint, tone 1 ``part_i2[19]``), electrical passes, 60 nets rerouted, no router violation
     - -0.078
     - -0.078
     - +0.005
     - 0
     - 
     - 9,172
   * - `Trial change from spares at full reach <trial_change.rst>`_, release 2.0 layout (e4f81f9, DEF 23416995...) before the change
     - clean-clone sign-off at 1.2 GHz, ``SIGNOFF PASS qrx_1200``, 59,531 placed cells
     - +0.034
     - 0
     - +0.005
     - 
     - 0
     - 9,165
   * - `Trial change from spares at full reach <trial_change.rst>`_, the change list written again on the release layout
     - sign-off slack fails (1 endpoint, path 7, by 1.3 ps), electrical passes, 60 nets rerouted, no router violation
     - -0.001
     - -0.001
     - +0.005
     - 0
     - 
     - 9,165
   * - `Function of the three-tone block <qrx3_function.rst>`_, ``qrx3`` and ``qrx`` at 1.2 GHz
     - RTL bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Trial change from spares on the three-tone block <trial_change_qrx3.rst>`_, ``qrx3`` candidate (ef473b7, DEF d57f4662...) before the change
     - sign-off slack and electrical pass at 1.2 GHz
     - +0.036
     - 0
     - +0.005
     - 
     - 
     - 7,037
   * - `Trial change from spares on the three-tone block <trial_change_qrx3.rst>`_, eight paths through spares 14.5 to 18 um away on that candidate
     - sign-off slack and electrical pass at 1.2 GHz, setup under the +10 ps target on path 6, 60 nets rerouted, no router violation
     - +0.009
     - 0
     - +0.005
     - 0
     - 
     - 7,037
   * - `Layout of the three-tone block <qrx3_layout.rst>`_, run A (9c8b143), first outline and floorplan
     - sign-off at 1.2 GHz, failed structure, equivalence and rtl
     - +0.017
     - 0
     - +0.005
     - 0
     - 
     - 7,089
   * - `Layout of the three-tone block <qrx3_layout.rst>`_, run B (9c24895), north row mirrored
     - sign-off at 1.2 GHz, failed crossings
     - +0.029
     - 0
     - +0.005
     - 0
     - 1 (router, M4 spacing)
     - 7,112
   * - `Layout of the three-tone block <qrx3_layout.rst>`_, runs C to G, spare grids, narrow gap, memory clocks
     - clock tree (C to F), routed with a clock check miss (G)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Layout of the three-tone block <qrx3_layout.rst>`_, run H (ef473b7), clean clone of a8e03d8 at 1.2 GHz
     - SIGNOFF PASS ``qrx3_1200``, 28 passed
     - +0.036
     - 0
     - +0.005
     - 0
     - 0
     - 7,037
   * - `Layout of the three-tone block <qrx3_layout.rst>`_, run H at 1.1 GHz, same run
     - SIGNOFF PASS ``qrx3``, 28 passed
     - +0.109
     - 0
     - +0.005
     - 0
     - 0
     - 7,037
   * - `Spare coverage <spare_coverage.rst>`_, nine cluster plans on ``qrx`` and four on ``qrx3``, to the tree stage
     - clock tree (two plans of each block routed)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Spare coverage <spare_coverage.rst>`_, ``qrx`` base of 3d54e4d (DEF 4d98906d...) at 1.2 GHz, main checkout's build
     - SIGNOFF PASS ``qrx_1200``, 28 passed
     - +0.047
     - 0
     - +0.005
     - 0
     - 0
     - 9,274.5
   * - `Spare coverage <spare_coverage.rst>`_, the same ``qrx`` base at 1.1 GHz
     - SIGNOFF PASS ``qrx``, 28 passed
     - +0.121
     - 0
     - +0.005
     - 0
     - 0
     - 9,274.5
   * - `Spare coverage <spare_coverage.rst>`_, trial changes on the ``qrx`` base, full draw and floor draw
     - slack and electrical of sign-off passed
     - +0.039 / +0.034
     - 0
     - +0.005
     - 
     - 
     - 
   * - `Spare coverage <spare_coverage.rst>`_, ``qrx3`` base of 3d54e4d (DEF d3835e30...) at 1.2 GHz, main checkout's build
     - SIGNOFF PASS ``qrx3_1200``, 28 passed
     - +0.034
     - 0
     - +0.005
     - 0
     - 0
     - 7,199.8
   * - `Spare coverage <spare_coverage.rst>`_, the same ``qrx3`` base at 1.1 GHz
     - SIGNOFF PASS ``qrx3``, 28 passed
     - +0.108
     - 0
     - +0.005
     - 0
     - 0
     - 7,199.8
   * - `Spare coverage <spare_coverage.rst>`_, trial change on the ``qrx3`` base, full draw
     - slack and electrical of sign-off passed
     - +0.034
     - 0
     - +0.006
     - 
     - 
     - 
   * - `Spare coverage <spare_coverage.rst>`_, hold-cell and insertion attempts, six clock settings on each block, whole flow in scratch builds
     - hold ECO of each
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Spare coverage <spare_coverage.rst>`_, release 2.2 ``qrx`` base, clean clone of 6967c78 (DEF cabdc4f9...) at 1.2 GHz, run again at 013fade after the bench build stopped
     - SIGNOFF PASS ``qrx_1200``, 28 passed
     - +0.020
     - 0
     - +0.006
     - 0
     - 0
     - 9,261.4
   * - `Spare coverage <spare_coverage.rst>`_, the same ``qrx`` base at 1.1 GHz
     - SIGNOFF PASS ``qrx``, 28 passed
     - +0.094
     - 0
     - +0.006
     - 0
     - 0
     - 9,261.4
   * - `Spare coverage <spare_coverage.rst>`_, release 2.2 ``qrx3`` base, same clone (DEF 0deb70a8...) at 1.2 GHz
     - SIGNOFF PASS ``qrx3_1200``, 28 passed
     - +0.027
     - 0
     - +0.006
     - 0
     - 0
     - 7,192.7
   * - `Spare coverage <spare_coverage.rst>`_, the same ``qrx3`` base at 1.1 GHz
     - SIGNOFF PASS ``qrx3``, 28 passed
     - +0.100
     - 0
     - +0.006
     - 0
     - 0
     - 7,192.7
   * - `Spare coverage <spare_coverage.rst>`_, trial changes on the release 2.2 ``qrx`` base, full draw and floor draw
     - slack and electrical of sign-off passed
     - +0.012 / +0.020
     - 0
     - +0.006
     - 
     - 
     - 
   * - `Spare coverage <spare_coverage.rst>`_, trial changes on the release 2.2 ``qrx3`` base, full draw and floor draw
     - slack and electrical of sign-off passed; the floor draw keeps +6.5 ps on one changed path
     - +0.027 / +0.007
     - 0
     - +0.006
     - 
     - 
     - 
   * - `Spare coverage <spare_coverage.rst>`_, ``signoff run --release`` on the four configurations of the release 2.2 bases, same clone at e33e4bb
     - SIGNOFF PASS, 29 passed each, record compared
     - +0.020 / +0.094 / +0.027 / +0.100
     - 0
     - +0.006
     - 0
     - 0
     - 
   * - `Clock roots <clock_roots.rst>`_, release 2.3 clock unit, runs A to F and tree-stage trials T1 to T9 on both blocks, main checkout's build
     - clock tree (A to F whole flows)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Clock roots <clock_roots.rst>`_, release 2.3 ``qrx`` base, clean clone of 0733da1 (DEF 982fe187...) at 1.2 GHz
     - SIGNOFF PASS ``qrx_1200``, 28 passed
     - +0.029
     - 0
     - +0.005
     - 0
     - 0
     - 9,224.9
   * - `Clock roots <clock_roots.rst>`_, the same ``qrx`` base at 1.1 GHz
     - SIGNOFF PASS ``qrx``, 28 passed
     - +0.103
     - 0
     - +0.005
     - 0
     - 0
     - 9,224.9
   * - `Clock roots <clock_roots.rst>`_, release 2.3 ``qrx3`` base, same clone (DEF 276b88a4...) at 1.2 GHz
     - SIGNOFF PASS ``qrx3_1200``, 28 passed
     - +0.027
     - 0
     - +0.006
     - 0
     - 0
     - 7,095.6
   * - `Clock roots <clock_roots.rst>`_, the same ``qrx3`` base at 1.1 GHz
     - SIGNOFF PASS ``qrx3``, 28 passed
     - +0.100
     - 0
     - +0.006
     - 0
     - 0
     - 7,095.6
   * - `Clock roots <clock_roots.rst>`_, ``signoff run --release`` on the four configurations of the release 2.3 bases, same clone at e80c640
     - SIGNOFF PASS, 29 passed each, record compared
     - +0.029 / +0.103 / +0.027 / +0.100
     - 0
     - +0.005
     - 0
     - 0
     - 
