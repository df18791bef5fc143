Design review
=============

The architecture was reviewed before design work from the requirements and
the architecture description alone. Concrete cases were worked through it in
ordinary operation, at its limits and in its budgets, and only faults that
could be shown with a failing case were kept (R1 to R13). Later changes to
the architecture were reviewed in the same way and gave the cases C1 to C6,
which the Interface chapter settles. The hand-over of the signed-off layout
gave the cases C7 to C10, the hand-off LEF of release 1.0 the cases C11
and C12, and the memory clock gates of release 1.1 the cases C13 to C16.
The plan for spare cells and a metal-only change was reviewed before work on
it and gave the cases E1 to E5, and the hand-off LEF of release 1.1 the case
C17. The plan for the 1.2 GHz speed grade of release 2.0 was reviewed in the
same way before work on it and gave the cases S1 to S4, and the plan for the
three-tone derivative ``qrx3`` of release 2.1 the cases D1 to D4. A plan to
recover area toward 52,000 placed cells after release 2.1 was reviewed in
the same way and withdrawn on the cases A1 to A5, and the plan for spares
that a change can rely on in every clock domain, release 2.2, gave the
cases P1 to P5. The plan of release 2.3, which takes the three synchronous
clocks from one root, gave the cases G1 and G2. Testbench runs are named by
their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A counter divider makes ``clk_qtr`` rise where ``clk_half`` falls.
       The constraints assume aligned edges, so the solver and statistics
       crossing is timed with 1,818 ps where the silicon has 909 ps.
     - serious
     - ``clk_half`` and ``clk_qtr`` leave the common root of ``clk_smp``
       through clock gates that a two-bit phase count opens at every second
       and every fourth edge, so every rising edge of ``clk_qtr`` is one of
       ``clk_half`` and of ``clk_smp``.
     - assertion ``a_enables_aligned`` in all RTL runs, the clock unit's
       bench (``make unit-clock``), the crossing report
   * - R2
     - The core reset stops the divided clocks, so from a random start the
       solver's kernel-ready signal survives the reset and ``irq`` can rise
       with no kernel written. After release ``clk_smp`` reads divided-domain
       outputs that are not yet reset.
     - serious
     - Synchronizers that assert asynchronously in each domain. The divider
       runs until the divided domains have clocked the reset in, those
       domains take three edges in reset after it restarts, ``clk_smp``
       leaves reset last, and a core status bit qualifies the core signals
       in ``hclk``.
     - ``test=reset_core``, ``test=reset_both``, gate-level runs from
       random starts, the four-state run
   * - R3
     - A threshold read waiting for the core when ``rst_n`` falls ends OKAY
       with data from after the reset. A read issued between ``hclk`` seeing
       ``rst_n`` high and ``clk_qtr`` leaving reset is accepted while the
       logic behind it is in reset.
     - serious
     - A waiting core access ends when the core reset asserts. Core accesses
       get ERROR until the core is ready.
     - ``test=reset_core``
   * - R4
     - A change of ``W`` or ``N`` in mid-calibration, by a write or by
       ``hresetn``, adds to statistics words not yet written or divides by the
       wrong shot count. A labelled shot during the solve rewrites bins not
       yet read, and a shot beyond 2^16 overflows ``SI``.
     - serious
     - The first calibration shot latches all settings until the solve
       ends. Labelled shots beyond ``N`` for their state, or from the last
       shot until the solve ends, are refused, counted and flagged.
     - ``test=calibration``, ``test=reset_fabric``
   * - R5
     - With ``N`` = 1 all variances are zero, a bin saturated in all shots
       has zero variance, and variance from shifted means can turn negative
       and flip the weight's sign.
     - serious
     - Variance sums exact in 64 bits unsigned, pooled variance floored at
       one LSB², ``N`` from 2 to 2^16, weights saturated.
     - ``test=variance`` (identical shots, saturated bins, ``N`` = 2),
       ``test=wide`` (``N`` = 2^16, outside the sign-off set because it
       runs for 1.91 ms of simulated time, about 13 s)
   * - R6
     - A strong quiet tone and a weak noisy one need weights 2^15.8 apart,
       more than a 16-bit field holds, so one fixed binary point zeroes one
       kernel or saturates the other.
     - serious
     - A per-tone power-of-two scale from a register, latched with the
       calibration. The solver reports the largest weight exponent and counts
       saturated and zero bins. A second normalizing pass was not taken,
       because one pass is required.
     - ``test=scale``
   * - R7
     - With ``W`` = 1 and back-to-back shots the integrator reads word 0 in
       each bin. A rule that holds back any write to the word being read
       then never writes word 0, and ``irq`` does not rise.
     - serious
     - A write is held only at the edge that carries the integrator's read
       of that word, at most once per word, which costs at most 128 cycles
       of the refresh.
     - ``test=swap`` (``W`` = 1 back-to-back through a solve, ``irq``
       rises). The three clocks rise in one time step (Units chapter,
       section Conventions), so the read and the held write meet in that
       run: the solver of each tone holds one write, and with the hold
       removed a read gets the kernel model's X and the run fails (RTL runs
       of ``test=swap`` at 8364286 with the held writes counted, seeds 1 to
       4, and with the hold removed, seeds 1 to 3). The calibration unit
       bench in ``tests/unit/calib`` checks the hold on its own.
   * - R8
     - In back-to-back windows the last bin of a window is weighted and
       compared after the boundary, so a swap at the boundary gives it the
       new weight and threshold, one wrong state bit per refresh.
     - serious
     - A kernel half and its threshold are bound to a window at its start.
       The first window accepted after the solve ends uses the new kernel.
     - every run, whose checker compares each result around a swap with
       the model, and ``test=swap``
   * - R9
     - A calibration at ``W`` = 64 followed by integration at ``W`` = 128
       reads words 64 to 127 of the live half, which hold X or an older
       kernel.
     - minor
     - The solver writes zero weights to the words from ``W`` to 127.
     - ``test=swap``
   * - R10
     - A ``clk_smp`` stage of about 30 gate levels would need 23 ps a level,
       where an LVT NAND2 takes 33 ps at the slow corner.
     - serious
     - Budget of about 690 ps, 14 RVT or 18 LVT levels. The oscillator
       lookup and the bin rounding get separate stages. The decision
       latency is recounted to 13 of 14 cycles.
     - placed timing at the slow corner with scan, clock gates and
       derates, recorded in runs, and sign-off timing
   * - R11
     - With supply pins on M6 the SoC's via stacks can land only in the
       reserved M7 columns. Two landings per column leave 918 of 3,218
       tracks (28.5%), under a third.
     - serious
     - Narrow M7 VDD and VSS straps in the block's share of M7 carry the
       supply pins, and the IR feed points are placed on them.
     - the floorplan check in CI, sign-off IR drop with those feed points,
       the hand-off LEF
   * - R12
     - About 1,170 macro inputs need 50 ps of hold against 34 to 42 ps of
       clock-to-output at the fast corner, about one buffer each.
     - minor
     - About 1,500 hold cells are included in the cell estimate and the
       utilization.
     - placed cell count after clock tree synthesis and hold repair,
       recorded in runs
   * - R13
     - Counted from the clock port, late result flip-flops would give
       1.05 x (350 + 127) = 501 ps against the 427 ps left of the output
       budget. Counted from the mean clock arrival, a late or distant result
       flip-flop still uses up the margin.
     - minor
     - LVT result flip-flops at the east pins, clocked at or before the
       mean, using about 200 of the 427 ps.
     - sign-off output budget and port skew at the slow and fast corners
   * - C1
     - A new calibration could start before the previous solve had ended
       for all tones, so its first shots overwrite statistics that a solver
       is still reading.
     - serious
     - Labelled shots are refused until the solves of all tones have ended and
       its last kernel word and threshold are written.
     - ``test=calibration``, ``test=swap``
   * - C2
     - After a core reset, a ready bit raised by the first register copy
       blocks the handshake that carries that copy, and a ready bit raised on
       leaving reset admits shots with default settings.
     - serious
     - Two status bits. ``core_up`` is raised on leaving reset and qualifies
       the crossing signals, and ``READY`` is raised after the first register
       copy.
     - ``test=reset_core`` (the first shot after a core reset takes the
       programmed settings), ``test=reset_both``
   * - C3
     - A synchronous reset asserted asynchronously in mid-cycle can clear a
       unit's state while its valid flag still loads, giving a valid result
       from the wrong state.
     - serious
     - A plain retiming flip-flop after each domain's synchronizer makes
       both edges of the reset synchronous.
     - The race itself can't occur in zero-delay simulation. With the fix
       every reset path starts at a flip-flop and is timed by the sign-off
       ``slack`` check, and the divided domains' resets are ``clk_smp``
       registers too. ``test=reset_core``, ``test=reset_both`` and the
       gate-level runs from random starts check the behaviour around it.
   * - C4
     - A reset on one side of a handshake changes the held data while the
       other side is capturing it.
     - serious
     - Holding registers have no reset and are not loaded while their
       domain is in reset, in both directions.
     - ``test=reset_core`` and ``test=reset_fabric``, each with its reset
       in each cycle of a register copy and of a core read
   * - C5
     - A calibration interrupted by an ``hclk`` reset or by software keeps
       its latched settings and cannot be ended short of its remaining
       shots.
     - serious
     - ``CTRL.ABANDON`` ends a calibration whose solve has not started, and
       the first register copy after ``hresetn`` carries an abandon.
     - ``test=calibration``, ``test=reset_fabric``
   * - C6
     - An AHB write whose address phase is in the first cycle after
       ``hresetn`` is lost, because the slave is still in its synchronized
       reset.
     - serious
     - The address phase capture is reset directly by ``hresetn``, and
       ``ahb_hreadyout`` stays low until the register file has left reset.
     - ``test=reset_fabric``
   * - C7
     - The floorplan hook sized the die from the netlist's cell area and
       ``CORE_UTILIZATION``, so any netlist change, such as the ``STATUS``
       fix of C9, moved the outline that was fixed at RTL freeze, and with it
       the M7 columns, the pins and the supply feed points.
     - serious
     - The die and core of the freeze are ``DIE_AREA`` and ``CORE_AREA`` in
       the flow settings. Columns, pins and memories are derived from them,
       and utilization is only reported.
     - floorplan check items ``outline_settings`` and ``outline`` in CI,
       seen failing on a die one M7 period wider and a core 2.16 um shorter
   * - C8
     - The routed layout had 62,883 cells, 5,019 of them hold cells against
       the 1,500 planned. The flow repaired hold under merged constraints
       that read shift-mode hold up to 29 ps better than sign-off, with a
       20 ps margin, the memories were clocked after their write registers,
       and in shift mode the clk_smp tree came out about 30 ps after the
       others.
     - serious
     - Hold repair in each mode with its own constraints and a 2 ps margin
       (9 ps on divided-clock launches), memory clocks hooked up by arrival,
       and scan clock branches balanced to clk_smp in shift mode.
     - run record Hold cells at their cause (``make hold-classes``), sign-off
       ``slack`` at SS, TT and FF
   * - C9
     - ``STATUS.READY`` could only read 1, because ``STATUS`` answered ERROR
       while the core was not ready, so software could not poll readiness
       after a core reset.
     - serious
     - ``STATUS`` ends with OKAY in every core state and reads 0 while the
       core is not ready, with the edge bounds of the Resets section.
     - ``test=reset_core`` (a poll at every ``hclk`` edge through six core
       resets) and the top unit testbench
   * - C10
     - Four mutants survive the sign-off (the power memory enabled in every
       cycle, the variance sum stepped outside its steps, ``sample_half``
       loaded inverted), and no port of the block shows them.
     - minor
     - None in the design. The behaviour that each breaks is stated and
       checked on the unit's own signals.
     - calibration and front unit testbenches (``make units``), each seen
       failing on its mutant
   * - C11
     - Every M7 supply strap sat 0.048 um east of an M7 track. The grid hook
       gave the strap's centre less half its width as the offset, which the
       grid generator takes as the centre line.
     - minor
     - Each strap is snapped to its own track and the offset is its centre.
     - floorplan check item ``m7_straps`` in CI, seen failing on the
       release 1.0 placement, and sign-off IR drop with the feed points on
       the new centres (run record M7 supply straps on the track grid)
   * - C12
     - The M7 obstruction of the hand-off LEF covered the supply pins, so the
       SoC could land its vias only inside an obstruction.
     - serious
     - The obstruction is cut back around every supply pin shape with the
       0.072 um M7 spacing as a gap, and stays everywhere else outside the
       reserved columns.
     - the check in the hand-off LEF script, seen failing on a LEF without
       the cut and on one with half the gap
   * - C13
     - Every macro clock pin toggled in every cycle of its clock. The macro
       views charge their clock energy on every edge, so the memories took
       28.2 mW of the 66.4 mW at the workload, while the workload accesses
       the statistics memories in 10.3% of ``clk_half`` cycles and the kernel
       read port in 6.2% of ``clk_smp`` cycles.
     - serious
     - Each macro clock has a clock gate of its own in the memory wrapper,
       enabled by that port's access.
     - the memory clock check of the calibration unit testbench (seen failing
       with a gate closed in read cycles, on odd read words and on odd write
       words, as the top-level testbench did), sign-off ``power``
   * - C14
     - The kernel write gate enabled by the write enable itself closed on a
       write that the macro pin still saw. The enable compares with the
       ``clk_smp`` read address, which in zero-delay simulation changes at the
       ``clk_qtr`` edge, so the gate and the pin took different values of it
       and a kernel word was lost (``test=swap`` at W = 1).
     - serious
     - The write gate is enabled by the solver's pending write, a ``clk_qtr``
       register, and the write enable stays on the macro pin only.
     - ``test=swap``, the memory clock check of the calibration unit
       testbench
   * - C15
     - A memory clock gate hung on a high tree net 138 um away was estimated
       150 ps later than sign-off found it after routing, so that kernel
       memory was clocked 121 ps ahead of the latest ``clk_smp`` register,
       against the 80 ps skew limit.
     - serious
     - A gate takes only tree nets that pass within 30 um of its memory's
       clock pin beyond the nearest net of the tree, and its arrival is
       measured after each hookup.
     - the project's clock check (``make checks``) at SS and FF
   * - C16
     - The kernel memory model found a read spoilt by a write by sampling the
       write clock at every read edge. With both clocks gated it could no
       longer tell which write edge met which read.
     - minor
     - A write spoils the read whose address the read port is given at the
       write edge, found by time, whichever edge the simulator takes first.
     - the calibration unit testbench, which read X with the solver's
       collision hold removed
   * - C17
     - The hand-off LEF of release 1.1 covered all 135 M4 and 122 M5 signal
       pins with its obstructions, so a router that honours obstructions
       over pins can't reach them.
     - minor
     - The M4, M5 and M7 obstructions are cut back around every pin shape
       with a 0.072 um gap, the wide-metal spacing.
     - the LEF check of ``make flow-lef``, which fails on any pin shape that
       an obstruction of its layer covers or comes within its gap
   * - E1
     - Spare flip-flops with tied clocks are skipped by the scan stitch or
       break it, read as unclocked registers, and leave the new flip-flops
       of a change outside every chain.
     - serious
     - Every cluster has its own clock gate in the domain of the logic
       around it, and its flip-flops are stitched into the chains. A change
       rewires only their data, the gate's enable and their outputs.
     - the floorplan check's spare items (every spare placed, fixed and on a
       chain), the scan shift simulation of the release 1.3 netlist
   * - E2
     - A mask taken at the result edge marks a result valid that was
       accepted with old settings, or drops one accepted unmasked.
     - serious
     - The mask is a setting taken at the accepting edge and carried with
       the window to its result edge, three windows deep at W = 1.
     - ``test=mask_edges`` at W = 1 and W = 128, with copies completing at
       every edge around an acceptance and a result edge
   * - E3
     - The new copy bits run from ``hclk`` to ``clk_smp`` registers, which
       share ``scan_clk`` in shift mode, and a metal-only change can add no
       hold cell.
     - serious
     - Spare flip-flops are clocked and stitched in the base, so the base's
       hold repair pads their hops. Clusters hold hold buffers, and the
       change was tried on the release 1.2 candidate before the base was
       released.
     - the trial of the change (run record Metal-only change), the release
       1.3 sign-off at FF in both modes
   * - E4
     - A frozen table that lists the changed layers fails on the change's
       own wires, and a stage that reroutes neighbours, swaps thresholds or
       refills breaks the base layers.
     - serious
     - The change routes only its own nets on M2 to M6 with every other net
       held, swaps no threshold and touches no fill. The frozen table lists
       every other layer.
     - the release 1.3 sign-off's frozen check, and a threshold swap in a
       scratch copy of the stage that failed it
   * - E5
     - A base rebuilt from a tag fails in a clone without tags, and its DEF
       repeats only at one thread count.
     - serious
     - The base's RTL, constraints and scripts stay in the tree. The change
       is a patch applied to a copy, and the base's DEF hash is recorded
       with its thread count and tool versions and checked before the
       change reads it.
     - the base layout check ahead of the metal-only stage, seen failing on
       another thread count and a wrong hash; ``make signoff`` from a clean
       clone
   * - S1
     - The testbench takes its period from the first clock of the design
       description. A 1.2 GHz sign-off on the 1.1 GHz description runs the
       bench and the power workload with ``clk_smp`` at 909 ps, so the power
       check, which wants the busiest clock at the constraints' period
       within 1%, fails 9.1% off, or would give the power at 1.1 GHz (about
       42.8 against 44.5 mW).
     - serious
     - Each grade's periods are written once, in ``constraints/grades.tcl``,
       which gives the grade's functional constraints and its design
       description (``design.json``, ``design_1200.json``, written by
       ``scripts/grade_design.py``). ``signoff/qrx_1200.toml`` names
       ``design_1200.json``.
     - the bench log of the 1.2 GHz sign-off (``signoff/qrx_1200.toml``),
       which runs ``clk_smp`` at 0.833 ns, and its power check (44.62 mW in
       the recorded run of release 2.0); ``make check-grades``, which checks
       both descriptions against the grades table, and its bad copies in
       ``make check-grades-cases``
   * - S2
     - At 1.2 GHz a path inside ``clk_qtr`` loses 295 ps and one inside
       ``clk_half`` 148 ps. The threshold recovery left paths with 80 ps of
       slack or more in LVT, and the solver's divider and variance steps were
       the worst ``clk_qtr`` paths at synthesis, so a one-cycle step with
       +200 ps at 1.1 GHz ends near -95 ps. Two cycles a quotient bit would
       take about 4,680 cycles against the refresh limit of 4,096.
     - serious
     - The release 1.3 layout is timed with the 1.2 GHz constraints before
       any RTL change, by capturing clock and unit, and its worst paths
       decide the work. A solver step may be restructured (carry-save or
       non-restoring remainder) or take more cycles within the refresh
       limit, and the testbench accepts any solve from 128 to 4,096
       ``clk_qtr`` cycles.
     - the static timing record of the release 1.3 layout at 1.2 GHz in
       the run record The 1.2 GHz speed grade (``scripts/grade_timing.tcl``; -36.2 ps on
       the divider), and the workload's refresh figure in the 1.2 GHz
       sign-off (2,339 cycles)
   * - S3
     - Spare clock gates hung on leaf nets after the tree, so that the tree
       builder no longer balanced them, gave 1,802 hold cells against 1,207
       in release 1.2. The divided clocks arrive 29 and 41 ps after
       ``clk_smp`` on average, and ``clk_smp`` can't be made later (335 ps
       of insertion against 350 ps).
     - serious
     - The spare gates stay balanced in their trees, each cluster in the
       domain of its catchment. The divided clocks' registers that capture
       from ``clk_smp`` move up their tree by one level, onto nets with fewer
       than six registers, and the tree builder's leaves are bounded. Hold
       cells are judged at the clock tree stage against the 716 of release
       1.1.
     - the clock tree stage's insertion by domain at the crossing registers
       and the hold cells by class after routing of the release 2.0 layout
       (``make hold-classes``; 531 at the tree, 749 in all), both in the run
       record The 1.2 GHz speed grade
   * - S4
     - The change paths of release 1.3 ran through LVT spares and wires up
       to 18 um long and kept at least +27 ps at 909 ps, which is about
       -47 ps at 833 ps. A metal-only change can swap no threshold, the
       metal-only stage is bound to the DEF hash of the release 1.2 base, and
       the release 1.3 patch does not apply to RTL that holds ``TONE_MASK``.
     - serious
     - The logic gates, inverters and buffers of every cluster are SLVT with
       the same footprint. A trial change from spares at their full reach is
       judged at 833 ps in both modes at SS and FF on the release 2.0
       candidate before release, and the release 2.0 base has a DEF hash
       record of its own.
     - the run record Trial change from spares at full reach, in which one of
       eight paths fails sign-off's setup at SS by 1.3 ps, so the finding
       stands for paths with less than about 117 ps of base slack
   * - D1
     - With a core of 21,710 um², 15 periods give a die of 184.3 x 124.8 um
       (1.48:1) and 16 periods one of 196.6 x 117.1 um (1.68:1). The plan
       compared a core ratio with a die ratio and could pick either. The west
       zone was taken as three quarters of the four-tone 55 um, in a core
       19 um lower (112.8 against 131.8 um), where three bands need about
       48 um, and at 15 periods the south row (48 + 95 + 31 + 10.6 um) leaves
       under 1 um for the keep-outs.
     - serious
     - The ratio is taken on the die, which gives 16 periods, and the west
       zone is 48 um. The first synthesis set the outline at 196.608 x
       118.530 um (423 rows, 1.66:1, 52.96%), and the specification derives
       the fit of both rows and of the centre band.
     - the derivation in the Specification, section Floorplan of the
       three-tone block; the floorplan and scan check in CI on the ``qrx3``
       placement (``make BLOCK=qrx3 check-floorplan``), whose items
       ``outline``, ``utilization`` and ``die_ratio`` hold the outline
       against the neighbouring period counts, and whose outline, memory and
       keep-out items pass on the first placement
   * - D2
     - ``qrx3`` keeps the spare grid of release 2.0, but the metal-only stage
       is bound to a recorded base hash, thread count and tool versions,
       which ``qrx3`` did not have, and its spares were never tried at
       833 ps, where a change path of release 1.3 would sit near -47 ps. A
       fix made in metal on ``qrx`` could then not be made on ``qrx3``.
     - serious
     - The ``qrx3`` base has its own record of the final DEF hash, thread
       count and tool versions. A trial change from spares at their full
       reach runs on the ``qrx3`` candidate before release, at 833 ps in both
       modes at SS and FF. The clusters follow the rules of release 2.0 on
       an 8 x 5 grid (40 clusters, 880 cells).
     - the trial change on the ``qrx3`` candidate (run record Trial change
       from spares on the three-tone block), which passed sign-off's slack and
       electrical checks with one path at +9.5 ps against the +10 ps target;
       the floorplan check's spare items on the ``qrx3`` placement, of which
       ``spare_reach`` (16 cells up to 19.3 um beyond the 18 um reach) and
       ``spare_domains`` stand open in ``tb/pending``
   * - D3
     - The four-tone release locks the bench of release 1.3. A tone count
       taken from a define in every design description edits both four-tone
       descriptions, and a missing define or a loop bound taken from it
       wrongly would drop the tone 3 checks, while ``qrx`` still passes with
       no RTL change.
     - serious
     - The bench's tone count defaults to 4, and ``QRX3`` is defined only in
       the ``qrx3`` design descriptions. The four-tone descriptions stay as
       they are, and every addition to the bench is behind ``TONES`` < 4 or
       takes the same value at four tones.
     - the four-tone sign-off at both grades after the change, in the
       clean-clone run of a8e03d8, whose figures equal the recorded figures
       of release 2.0; the function check of ``qrx`` at
       1.2 GHz and its 24 runs outside the sign-off (run record Function of
       the three-tone block), which give the release figures, coverage,
       mutant score and transcripts; ``make check-grades``, which holds all
       four descriptions to the grades table
   * - D4
     - A decoder that folds tone index 3 onto tone 0 and answers OKAY, or a
       ``CTRL`` bit 19 left writable, passes every four-tone run.
     - minor
     - At ``TONES`` = 3 the register run reads and writes every tone 3
       address and expects ERROR without wait states, with tones 0 to 2
       unchanged. It writes ``CTRL`` with bit 19 alone set and expects that
       bit to read 0 and two live windows to give a result on every tone.
     - ``test=registers`` of the ``qrx3`` bench (``signoff/qrx3_1200.toml``),
       seen failing on each of four faults in a scratch copy (run record
       Function of the three-tone block), and the ``qrx3`` mutants (28 of 30
       and 16 of 20 caught)
   * - A1
     - One divider a tone for I and then Q needs at least 32 ``clk_qtr``
       cycles a bin, because a divider gives one quotient bit a cycle, 16
       cycles from its load. At ``W`` = 128 the refresh then takes
       128 x 32 + 35 = 4,131 cycles against the limit of 4,096. A radix-4
       step puts two 81-bit subtract-and-select steps into one cycle, where
       one was already the worst ``clk_qtr`` path of the release 1.3 layout
       at 833 ps (-36.2 ps).
     - serious
     - The solver keeps two dividers a tone. The area recovery plan was
       withdrawn on this case and A2 to A5.
     - the workload's refresh figure in every sign-off (2,339 ``clk_qtr``
       cycles at 1.2 GHz in the run record The 1.2 GHz speed grade)
   * - A2
     - At ``k`` = 16 the sums of I and Q need 32 bits, the power sum 48, the
       pooled variance sum 64, the shifted numerator 80 and the threshold
       40, which are the released widths. The ``hclk`` copy of the settings
       (about 290 cells) must stay, because a write reads back at once while
       a copy is in flight, and the boxcar's 140 flip-flops a tone are
       pipeline state at the 13-cycle decision. The other means save about
       2,300 cells, which leaves ``qrx`` near 57,200 against the 55,000
       aimed at.
     - serious
     - No area recovery is made. The planned solver size of 3,500 cells was
       what had been underestimated, and the planned size stays corrected at
       61,500 placed cells for ``qrx`` and 47,500 for ``qrx3``.
     - the placed-cell figure of every sign-off of both blocks against
       those sizes in the release's targets
   * - A3
     - The floorplan check fails a utilization outside 50% to 56%, and its
       die ratio item recomputes the 53% outline from the current netlist.
       At 49% it picks 17 periods for ``qrx`` against the frozen 18 and 15
       for ``qrx3`` against the frozen 16, so CI fails as soon as cells are
       removed.
     - serious
     - A later job that lowers utilization in a frozen outline judges
       utilization and ratio against the floorplan area recorded at freeze,
       with its own bad cases. No job in release 2.2 lowers utilization in a
       frozen outline.
     - the floorplan check's ``utilization`` and ``die_ratio`` items in CI
       on both blocks, unchanged
   * - A4
     - Two SLVT spare gates cost 52.6 to 63.5 ps before any wire, and a
       round trip at full reach 69.6 to 107 ps from an ordinary driver and
       up to 204.8 ps behind a full adder's sum output. The trials drew
       endpoints with 60 to 200 ps, so the miss of release 2.0 (path 7,
       203.5 ps to -1.3 ps), its +2.8 ps on path 8 (94.3 ps) and the
       +9.5 ps of release 2.1 (path 6, 98.7 ps) were endpoints under what a
       change costs, which no grid pitch alone fixes.
     - serious
     - The spare rule becomes a reach by the register's own clock and slack
       floors by driver class, with coverage reported by clock and unit and
       the trial drawn above the floors (rows P1 to P5).
     - rows P1 to P5
   * - A5
     - The solver, window control and core link drew under 0.35 mW each in
       release 1.1 and are clock-gated most of the time (the solver's
       compute gate on 18.7% of ``clk_qtr`` cycles), and 1.55 of the
       1.58 mW of leakage is the memories' views. About 6,000 fewer cells
       would save roughly 0.3 to 0.6 mW, against the 1 mW asked.
     - serious, estimate
     - Withdrawn with the plan.
     - the power figure of every sign-off of both blocks against the
       release's power targets
   * - P1
     - The floorplan check measured every cell against a cluster of its
       catchment's clock. By the register's own clock, 1,332 of the 10,452
       ``qrx`` registers (12.7%) on the release 1.2 grid that release 2.0
       keeps lie beyond 18 um, ``hclk`` registers up to 126.4 um, because
       both ``hclk`` clusters stand in the north-west. A fix in the register
       interface or the core link can't be taken from spares there.
     - serious
     - Clusters are planned per clock after global placement where that
       clock's registers are, and each serves the clock of its name under
       one domain rule in the spare clock hook and the floorplan check. At
       least 95% of each clock's registers must lie within 18 um of a
       cluster of their own clock, and the check fails a clock under that
       target (``spare_reach_clock``) and keeps its catchment item
       (``spare_reach``).
     - the floorplan check's item ``spare_reach_clock`` on both new bases,
       and its bad case ``no_clock_clusters`` in
       ``tests/cases/spare_floorplan`` (``make check-floorplan-cases``), in
       which every ``hclk`` cluster is removed
   * - P2
     - The quoted coverage of 95.7% counted setup endpoints, which include
       scan inputs, macro inputs and outputs with nearly a period of slack.
       Counted over registers, about 10% of each block lies under the floor,
       and with P1 the release 2.0 base covers about 77% to 87%, so keeping
       that base could not meet the rule.
     - serious
     - The 95% target is on the reach by each register's own clock, for
       every clock. Coverage by all three conditions of the rule is reported
       by clock, unit and cause (``make spare-coverage``), and both blocks
       get new bases.
     - the coverage tables of the run record Spare coverage on the release
       2.0, 2.1 and 2.2 bases
   * - P3
     - On ``qrx`` the path behind a full adder's sum output with 203.5 ps
       lost 204.8 ps and failed by 1.3 ps (path 7). A floor of 205 ps taken
       from the 145 to 195 ps of ``qrx3`` would leave such a register near
       +0.2 ps, and a floor test would fail.
     - serious
     - The floor behind a sum output is 215 ps, and the specification
       derives every floor from the cell and wire delays of both trials
       (section Spare cells, Rule for a change).
     - the trial's second draw, from registers just above each floor, in
       the run record Spare coverage
   * - P4
     - The rule tested only the D path, but the change also taps the
       register's output. At full reach the tap cost the worst path through
       it 15.6 to 46.2 ps on ``qrx`` (tone 1 ``product_i[30]`` from 79.1 to
       35.0 ps, fed by a register whose own D had 201.5 ps), and 144.5 ps on
       ``qrx3`` where a register's output loops back to its own changed D.
     - serious
     - The worst path through the output must keep the tap cost plus 10 ps,
       56 ps, and a register whose D path starts at its own output pays the
       tap cost on its D floor too. Both conditions apply in the coverage
       count and in the trial's draw.
     - the trial's tapped-path slacks in the run record Spare coverage
   * - P5
     - The trial's generator ranked registers by the flow's extraction,
       which read up to 13.2 ps (``qrx``) and 20.1 ps (``qrx3``) under
       sign-off, so a draw at the floor plus 0 to 20 ps could land up to
       40 ps above it in sign-off. On ``qrx`` no divided-clock or ``hclk``
       register at 14.4 to 18 um had even 60 to 200 ps.
     - serious
     - Base slack comes from the base sign-off's endpoint tables, and the
       band is in sign-off slack. A clock with no register in the band is
       reported, not drawn from.
     - the trial's draw table with each endpoint's sign-off slack, in the
       run record Spare coverage
   * - G1
     - The gated roots were to save ``qrx3``'s 196 ``hclk`` to ``clk_smp``
       shift hold cells, but release 2.2 already puts the ``hclk`` scan
       branch within 3 ps of ``clk_smp``, so about 0.5 ps is left to save.
     - serious
     - The claim is struck. The ``hclk`` mux takes ``scan_clk`` from the
       output of the root mux, so both shift clock paths share the port, the
       trunk and the mux, and common path pessimism removal takes that part
       out. Failing that, the ``qrx3`` hold cell row stays pending with its
       figure.
     - the tree-stage trials of the ``hclk`` scan source on ``qrx3`` in the
       run record Clock roots, with hold cells by class from
       ``make flow-tree-classes``, and ``make hold-classes`` on the new
       ``qrx3`` base
   * - G2
     - With the wrapper's ICGx1 (37.8 to 42.1 ps at SS) as root gate,
       ``qrx3`` reaches about 336 ps of ``clk_smp`` insertion against the
       330 ps planned, and the planned 45 ps drop in mean arrival holds for
       neither block.
     - serious
     - The root gates are one strong cell chosen from the SS Liberty at its
       load (``QRX_ROOT_GATE_CELL``). The specification derives the
       insertion of each block from its own base (section Clocks), the targets
       are 340 ps for ``clk_smp`` and 410 ps for the divided clocks, and the
       integration notes give each block's own arrival change.
     - the clock check of ``make checks`` at both grades on both new bases,
       and the clock arrival tables of the integration notes
