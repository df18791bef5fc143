Surviving mutants
=================

The function check (bench, coverage and mutants on the RTL) at commit 8501df4 passed
with five survivors among the 50 drawn mutants. Each survivor was followed from its
place in the RTL to the ports of ``qrx``, in every cycle and whether or not a result is
valid. One of them can be seen at the ports and is now caught by a new section of
``test=swap``. The other four change no port in any cycle, so no test of the ports can
catch them. Each of the four breaks a behaviour of its own unit that can be stated, and
the unit testbenches now check those behaviours and fail on each mutant (section Unit
checks). The sign-off still counts the four as survivors within the bars.

.. code-block:: text

   survivor 1 (all): rtl/qrx_solver.sv:359: 'step >= 5'd4 && step <= 5'd15' stuck at 1, in the logic of u_core.g_tone[3].u_tone.u_calib.u_solver.variance_sum
   survivor 12 (all): rtl/qrx_stat_mem.sv:10: u_core.g_tone[0].u_tone.u_calib.u_stats.mem_enable stuck at 1 at pin ce_in of u_core.g_tone[0].u_tone.u_calib.u_power_mem.u_macro
   survivor 26 (all): rtl/qrx_window_ctrl.sv:265: the value after 'if (sample_start) begin' inverted, in the logic of u_core.u_window_ctrl.sample_half
   survivor 95 (control): rtl/qrx_window_ctrl.sv:265: u_core.u_window_ctrl.sample_start stuck at 1 as the condition of 'if (sample_start) begin', in the logic of u_core.u_window_ctrl.sample_valid
   survivor 107 (control): rtl/qrx_solver.sv:359: 'step >= 5'd4' stuck at 1, in the logic of u_core.g_tone[0].u_tone.u_calib.u_solver.variance_sum

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - mutant
     - effect in the RTL
     - seen at a port
     - answer
   * - 95
     - ``sample_valid`` follows ``kernel_loaded`` in every cycle instead of
       being loaded at the window's first sample pair
     - yes, at ``W`` = 1 across the first swap after a core reset
     - new last section of ``test=swap``, caught
   * - 26
     - ``sample_half`` is loaded with the inverse of its next value in every
       cycle
     - no
     - front unit bench, caught there; survivor in the sign-off
   * - 1, 107
     - the solver's variance sum is also decremented in steps 16, 17, 0 and 1
       (107: in steps 0 and 1)
     - no
     - calibration unit bench, caught there; survivors in the sign-off
   * - 12
     - the power memory of tone 0 reads in every cycle without a write
     - no
     - calibration unit bench, caught there; survivor in the sign-off

Mutant 95
---------

The integrator binds a window to its kernel half and validity from the tags of the
window's first bin, which the window control loads at the end of that bin from
``sample_half`` and ``sample_valid``. With the mutant, ``sample_valid`` is no longer
taken at the window's first sample pair but follows ``kernel_loaded`` up to the end of
bin 0, 16 edges later. ``kernel_loaded`` rises once after each core reset, when the first
window after the first solve is accepted. A window accepted up to 24 edges before that
one, which only happens at ``W`` = 1, is then bound as valid to the half that was live at
its start. Before the first swap after a core reset that half still holds a kernel from
before the reset, whereas the Interface chapter (section Signal processing) requires zero
weights and a zero threshold until a solved kernel is bound.

No run reached that case, because none accepted a window within 24 edges before the
first swap after a core reset while the live half held an older kernel. ``test=swap`` now ends
with a core reset at its minimum length, followed by ``W`` = 1 back-to-back shots through
a calibration with ``N`` = 2, after earlier solves have filled both halves. With the
mutant written into a copy of the RTL, the window before the swap fails:

.. code-block:: text

   77000.105 ns ERROR tone 0 window at edge 84579 (W 1, label 0): state 1 integral 000015, model 0 000000 or 0 fffffd
   77000.105 ns ERROR tone 3 window at edge 84579 (W 1, label 0): state 0 integral ffffd6, model 0 000000 or 0 ffff2d

and the function check lists it as ``95,control,caught,test=swap``.

Mutant 26
---------

The mutant inverts the input of ``sample_half``, so the register takes ``!live_half`` at
the first sample pair of a window and toggles at every edge after it. The tags of a bin
are loaded at its last edge, which falls 16 x (b + 1) edges after the window's first pair,
so ``tag_half`` is loaded after an odd number of toggles and always carries the correct
``live_half``. A new window cannot start before bin 0 of the open one has ended, because a
shot period is at least 16 edges, and a core reset clears ``sample_active``, so nothing
can move the end of bin 0 away from the 16th edge. The integrator reads ``tag_half`` only
when it binds the first bin. The tags are also loaded in reset, where ``tag_half`` can
differ, but every bind follows a load at the end of a bin. The mutant therefore changes
``sample_half`` between the tag loads alone, which no port shows.

Mutants 1 and 107
-----------------

The variance sum of a bin is loaded in step 2, takes the second power sum in step 3 and
the twelve partial squares in steps 4 to 15. Its only reader is the divisor register,
whose clock gate opens in step 16 alone, and which takes the sum as it stands after step
15. The mutants add further subtractions in steps 16, 17, 0 and 1 (107 in steps 0 and 1).
All of them come after the divisor has taken its value and before the load in step 2 of
the next bin. The compute clock stops only as a whole (the held write in step 14, and the
states IDLE, ZEROS and DONE). At the start of a solve the step counter holds 0 or 2, so
the first bin also loads its sum in step 2 before the divisor takes it. No order of events
lets the divisor see a decremented sum. In later checks the same mutant as 107 carries the
number 109.

Mutant 12
---------

With its chip enable stuck at 1, the power memory of tone 0 reads the addressed word at
every edge without a write. Writes are unchanged, because they depend on the write
enable as well. The read data is taken into ``read_power`` only by the read clock gate,
at stage 2 of a bin and during a solver read and the two cycles after it. Each of these
edges follows an edge at which the unmutated memory also reads the same address with its
chip enable high, so both capture the same word. The read clock gate also opens in reset,
where the two can capture different words, but ``read_power`` is loaded again before any
use, by the bin's own read or by the solver's. The reads that the mutant adds are never
used. The sign-off sets such mutants aside ("reads that no output uses"), but its
analysis does not finish on this design.

Unit checks
-----------

The sign-off's mutant runs simulate the design as Yosys flattens it, in which only the
macro instances keep their names, with the top-level testbench alone, and its rules keep
that testbench at the ports. A check on a unit's own signals can therefore not count
there. The unit testbenches instantiate the units as written and can state what each
survivor breaks:

.. list-table::
   :header-rows: 1
   :widths: 10 42 18 30

   * - mutant
     - behaviour checked
     - bench
     - signals
   * - 26
     - the window control takes the kernel half of a window at its first sample
       pair and holds it until the next window's first pair
     - ``tests/unit/front``
     - ``sample_half``, ``sample_start``, ``live_half``
   * - 1, 107
     - the variance sum of a bin changes only at ``clk_qtr`` edges in steps 2 to
       15, so it is held from step 16 until the next bin loads it
     - ``tests/unit/calib``
     - ``variance_sum``, ``step``
   * - 12
     - each calibration bin is read once and written once at its word
       ``{state, bin}`` in both statistics memories, the solver only reads words
       of calibrated bins, and in every other cycle the chip enables are low
     - ``tests/unit/calib``
     - ``ce_in``, ``we_in`` and ``addr_in`` of both macros

``make units`` runs the three unit benches in the four-state simulator, and CI runs it.
Each mutant was written into a copy of the RTL outside the repository (mutant 12 as the
power memory's enable tied to 1 in ``qrx_calib``, which covers every tone). The unit
benches before these checks pass on all four copies. With the checks, each copy fails its
bench, and the RTL passes all three benches. The first lines of each failing run:

.. code-block:: text

   26   ERROR at edge 90: window took kernel half 1 at its first pair, live half 0
   1    ERROR at 7532429: variance sum changed from 0000000000aa7113 to ffffffff00aa7113 in step 16
   107  ERROR at 7539701: variance sum changed from 0000000000aa7113 to xxxxxxxxxxxxxxxx in step 0
        ERROR at 7605149: variance sum changed from 000000000022b33f to 00eef8300022b33f in step 0
   12   ERROR at 14999: power memory enabled at word 80 (write 0) with no access due

On the RTL the calibration bench checks 592,824 statistics accesses of bins, 7,840
solver reads and 10,277 ``clk_qtr`` cycles of the held variance sum, and the front bench
checks the kernel half at 25,046 edges.

What was tried
--------------

Each of the five mutants was written into a copy of the RTL and run through the nine
sign-off runs in the bench simulator. Mutant 12 was applied to every statistics memory of
every tone, which is a wider change than the survivor.

.. list-table::
   :header-rows: 1

   * - mutant
     - nine runs, bench before
     - nine runs, bench after
   * - 95
     - all pass
     - ``test=swap`` fails
   * - 26
     - all pass
     - all pass
   * - 1
     - all pass
     - all pass
   * - 107
     - all pass
     - all pass
   * - 12, every statistics memory
     - all pass
     - all pass

An inverted ``live_half`` at the window's first pair alone, which sends every window to
the wrong half, fails all nine runs, so the sign-off's mutant 26 must be the inverted
register input that the table lists. The changed bench also passes the nine runs and
``test=wide`` in the four-state simulator. The sign-off's own proofs of the four remaining
survivors ended without a verdict, at the frame limit of the bounded check for 26 and 107
(``Reached limit on the number of timeframes (8)``) and with no output under the 20 s CPU
limit for 1 and 12. Their verdict rests on the reasoning above and on simulation, not on a
finished proof.

Kernel-collision hold
---------------------

The solver drops a kernel write for one ``clk_qtr`` cycle when the integrator reads the
same word at that edge (review finding R7). The top-level bench cannot cover this hold. In
zero-delay simulation ``clk_half`` and ``clk_qtr`` come from divider flip-flops and rise
one delta after ``clk_smp``, so the solver compares the write address with the values of
``kr_en`` and ``kr_addr`` after the edge, and the kernel memory model sees the write after
the read. A real collision never occurs, and a missing hold shows nothing. No input
changes this, because the divided clocks come from ``clk_smp`` alone. The only other way
to put the three roots on one clock is ``scan_mode`` = 1, which runs every domain at the
``scan_clk`` rate, and the Interface chapter specifies no function in that mode to check
against.

The hold is covered by the calibration unit bench in ``tests/unit/calib``, which raises
the three clocks in one step and reads the kernel constantly (held, swept and random
reads). A copy of the solver with the collision term tied to 0 fails that bench already in
its short form:

.. code-block:: text

   ERROR at 20442956: live half 0 word 67 read 0065aa88, expected 00000000
   ERROR at 27569516: live half 1 word 30 read 46cac278, expected 00000000
   ERROR at 154313204: live half 1 word 5 read 46cac278, expected ff6a0020

``test=swap`` covers what the hold is for. With ``W`` = 1 and back-to-back shots every
solve ends and ``irq`` rises.

Widest sums
-----------

``N`` = 2^16 is not among the sign-off runs. At ``W`` = 1 it takes 2,098,769 ``clk_smp``
cycles (1.91 ms of simulated time) and about 13 s in the bench simulator, more than four
times the nine runs together, and the netlist runs and every mutant would repeat it. The sign-off
runs stop at ``N`` = 2^10 with full-scale samples (``test=variance``), which leaves the top
five bits of ``SI`` and ``PW`` unexercised. Those bits are covered by the calibration unit
bench, whose last calibration runs ``k`` = 16 with full-scale bins (the whole unit bench
takes 1.5 s), and by the
top-level ``test=wide``, which is started by hand. It drives tone 0 near full scale with
opposite phases for the two states, so the model's sums of the single bin reach ``SI``
of +1,958,175,505 and -1,984,450,156 (31 bits) and ``PW`` of 6.0 x 10^13 (46 bits), and it
passed.

Before and after
----------------

The unit checks leave the sign-off's figures as they were, because it runs only the
top-level testbench. Figures from ``signoff run signoff/qrx.toml --only
lock,design,bench,coverage,mutants -j 4`` on the RTL of commit 45d6180, before the unit
checks (commit e935b7d) and with them (commit f63d8fb):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all
     - 27 of 30
     - 27 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
   * - survivors that a unit bench catches
     - 0 of 4
     - 4 of 4
   * - line coverage
     - 959 of 959 (100%)
     - 959 of 959 (100%)
   * - branch coverage
     - 555 of 558 (99.46%)
     - 555 of 558 (99.46%)

The same check at commit a98dc7c, on the RTL with the change of the AHB slave that
answers ``STATUS`` while the core is not ready, catches the same mutants with the same four
survivors, and the survivor 26 is drawn there as number 27. Coverage is 961 of 961 lines
and 556 of 559 branches, the three solver branches named below.

The first round of this record, which added the last section of ``test=swap``, gave the
figures below, from the same command with ``-j 8``. The mutant figures before are those
of the check at commit 8501df4. The coverage
and run time before were measured on the RTL of commit 45d6180 with the bench of that
commit, which is also the RTL of the figures after.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all
     - 27 of 30
     - 27 of 30
   * - mutants caught, control
     - 18 of 20
     - 19 of 20
   * - survivors
     - 5
     - 4
   * - line coverage
     - 957 of 959 (99.79%)
     - 959 of 959 (100%)
   * - branch coverage
     - 554 of 558 (99.28%)
     - 555 of 558 (99.46%)
   * - simulation time of the nine runs
     - 2.5 s
     - 2.1 to 2.9 s (three checks)

The lines gained are the negative saturation of the bin rounding, which ``test=variance``
now reaches because the full-scale square wave is inverted for excited shots. Three solver
branches stay uncovered, and no port sequence reaches them. The sequence clock runs in
IDLE only when a solve starts. A write held into step 14 would need 14 collisions in a
row. A collision during the zero words would need a live window wider than the latched
``W`` while the solve runs.

Not checked
-----------

The four survivors are argued, not proved, to change no port. The unit checks show that
each of them breaks a stated behaviour of its unit, but the sign-off does not run the
unit benches, so it still counts all four. The collision hold rests on the unit bench,
and ``test=wide`` is not part of the sign-off runs.
