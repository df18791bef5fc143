Specification
=============

``qrx`` is a four-tone qubit readout receiver for one feedline. It takes a
pair of 12-bit converter samples in each ``clk_smp`` cycle, mixes them down
for each tone, sums 32 samples into a complex 16-bit bin and weights each bin
by the tone's kernel to decide the qubit state at the end of each window.
Shots that the sequencer labels ground or excited are accumulated per bin and
per state in SRAM. After the last of them a solver computes a new matched
kernel and threshold for each tone and writes them into the idle half of the
tone's kernel memory, while live integration goes on with the other half.

The block is one flat level in ASAP7, with about 52,000 placed cells and 12
SRAM macros. One layout is signed off at two speed grades, with ``clk_smp``
at 1.1 GHz or 1.2 GHz (section Speed grades). The parameter ``TONES``
(default 4, accepted 3 or 4) sets the number of tones. Each per-tone unit and
macro is inside one tone slice (``qrx_tone``), so the parameter scales the
block without changing any unit. The ports, registers and exact arithmetic
are given in the Interface chapter, and the module structure in the Units
chapter.

Data flow
---------

The samples enter on the west edge and are registered at their pins. Each
tone's oscillator produces two phases per cycle, and four mixers multiply the
two samples by the cosine and the sine. The boxcar sums 16 cycles of products
into one bin, so each tone delivers one bin every 16 ``clk_smp`` cycles and
the four tones run side by side without dead time. Each bin goes east to the
live integrator and to the calibration unit of its tone.

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 32 7 5 8

   * - unit
     - module
     - clock
     - function
     - cells
     - count
     - placed
   * - sample input
     - ``qrx_sample_input``
     - clk_smp
     - registers ``sample0`` and ``sample1`` at the west pins
     - 100
     - 1
     - 144
   * - window control
     - ``qrx_window_ctrl``
     - clk_smp
     - registers shot control at the east pins, counts bins and windows,
       issues the window start and end strobes
     - 400
     - 1
     - 1,208
   * - oscillator
     - ``qrx_nco``
     - clk_smp
     - 32-bit phase accumulator with two phases per cycle, quarter-wave
       lookup in separate stages, phase reload at each window start
     - 1,900
     - TONES
     - 6,368
   * - mixer
     - ``qrx_mixer``
     - clk_smp
     - signed 12 x 12 multiply in two stages, four per tone
     - 450
     - 4 x TONES
     - 7,620
   * - boxcar
     - ``qrx_boxcar``
     - clk_smp
     - sums 32 products, then rounds and saturates to a 16-bit bin in a
       separate stage
     - 400
     - TONES
     - 2,614
   * - live integrator
     - ``qrx_integrator``
     - clk_smp
     - kernel product, 40-bit window sum, compare with the live threshold,
       result registers
     - 2,300
     - TONES
     - 9,245
   * - statistics unit
     - ``qrx_stats``
     - clk_half
     - read-modify-write of the two statistics memories, one bin every 8
       cycles
     - 1,800
     - TONES
     - 5,218
   * - kernel solver
     - ``qrx_solver``
     - clk_qtr
     - one pass over the bins, writes the idle kernel half and the shadow
       threshold
     - 3,500
     - TONES
     - 17,796
   * - AHB slave and registers
     - ``qrx_ahb_regs``
     - hclk
     - AHB-Lite slave, register file, interrupt
     - 1,500
     - 1
     - 465
   * - clock and reset
     - ``qrx_clock_reset``
     - all
     - root clock mux, three root clock gates and their phase count,
       ``hclk`` clock mux, reset synchronizers
     - 100
     - 1
     - 40
   * - core link
     - ``qrx_core_link``
     - hclk, clk_smp
     - register copy and readback handshakes, ready status
     - 800
     - 1
     - 1,462

At ``TONES`` = 4 the units were planned at 49,700 cells, with about 2,300
more from clock tree synthesis and setup repair and about 1,500 hold cells, so
53,500 placed cells in all. These were estimates. The placed column gives each
unit's cells in the routed layout of release 1.1 (sign-off run recorded in
``runs/signoff.csv``, counted by ``scripts/cells_by_unit.py``), memory
wrappers and their clock gates included, and the units add up to 53,856
there with the glue of the tone slices, the calibration control and the top
level. The flow adds 716 hold cells, 1,190 clock tree cells (the scan clock
buffers and the clk_smp delay cells included), 2,376 cells from setup repair
and 281 port and slew buffers, for 58,419 placed cells. The units over plan
are these:

* Window control (1,208 against 400) holds a copy of every tone's
  frequency, phase and scale for the window in flight (276 bits), so that a
  register write takes effect only at a shot boundary, besides the shot
  counters and the status counts. It has 439 flip-flops.
* The kernel solver (4,449 a tone against 3,500) computes the I and Q
  weights with two restoring dividers of 113 bits of state each, and keeps
  the ground, excited, variance and divisor sums at 64 bits, so it has 793
  flip-flops a tone.
* The boxcar (654 a tone against 400) sums a pair of products per cycle into
  28-bit I and Q sums, with 140 flip-flops a tone.
* The core link (1,462 against 800) holds the 288-bit register copy in
  ``hclk`` and the 276-bit configuration in ``clk_smp``, with 679
  flip-flops.

The oscillators, the statistics units and the AHB slave came out under plan,
so the units together are 8% over. ``TONES`` stays 4. At ``TONES`` = 3 the
synthesized netlist has 40,925 cells (run record Synthesis after the
calibration rework), which with the same overhead gives about 45,000 placed
cells, 7,000 under 52,000, where ``TONES`` = 4 lies 6,419 over.

Pipeline and decision latency
-----------------------------

The decision latency is counted from edge ``e``, at which the input register
captures the last pair of a window, to the edge that loads
``res_state``. The limit is 14 ``clk_smp`` cycles. The pipeline is planned as
follows.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - stage
     - cycles
     - loaded at edge
   * - input register at the pins
     - 
     - e
   * - distribution to the four tone bands
     - 1
     - e+1
   * - mixer product
     - 2
     - e+3
   * - boxcar sum
     - 2
     - e+5
   * - rounding and saturation of the bin
     - 1
     - e+6
   * - transfer to the east zone
     - 1
     - e+7
   * - kernel products, ``bI*wI + bQ*wQ``
     - 3
     - e+10
   * - window sum
     - 1
     - e+11
   * - compare with the threshold
     - 1
     - e+12
   * - result registers at the east pins
     - 1
     - e+13

The result is therefore loaded 13 cycles after the last sample is captured,
one cycle inside the limit. The workload run of the testbench
(``test=workload``) reports this latency as the figure ``decision_cycles``
and the largest interval between one tone's results as ``window_cycles``. The kernel word of each bin is read from the
kernel memory with its address issued two cycles ahead of the bin and its
data registered beside the macro.

Arithmetic widths
-----------------

The accumulators are wide enough for their worst case, so nothing in the
datapath wraps. The bounds use a sample magnitude of at most 2,048, a table
value of at most 2,047, bins and weights of at most 32,767 after saturation,
at most 128 bins and at most ``N`` = 2^16 shots per state.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - quantity
     - width
     - bound
   * - mixer product
     - 24 bits signed
     - 2,048 x 2,047 = 4,192,256 < 2^22
   * - bin sum ``I_b``, ``Q_b``
     - 28 bits signed
     - 32 x 4,192,256 = 134,152,192 < 2^27
   * - bin ``bI``, ``bQ``
     - 16 bits signed
     - saturated to 32,767
   * - kernel weight ``wI``, ``wQ``
     - 16 bits signed
     - saturated to 32,767
   * - window sum ``S``
     - 40 bits signed
     - 128 x 2 x 32,767^2 = 274,861,129,984 < 2^38
   * - threshold ``T``
     - 40 bits signed
     - same bound, with means of at most 32,767
   * - state sums ``SI``, ``SQ``
     - 32 bits signed
     - 2^16 x 32,767 < 2^31
   * - power sum ``PW``
     - 48 bits unsigned
     - 2^16 x 2 x 32,767^2 < 2^47
   * - variance sum ``V[s]``
     - 64 bits unsigned
     - ``N*PW`` < 2^63, and not negative because ``N*PW`` is at least
       ``SI^2 + SQ^2`` (Cauchy-Schwarz)
   * - pooled denominator ``D``
     - 64 bits unsigned
     - ``V[0] + V[1]`` < 2^64
   * - divide numerator
     - 81 bits signed
     - a 33-bit difference of state sums shifted left by
       ``k + 1 + SCALE``, at most 16 + 1 + 31 = 48
   * - means ``mI``, ``mQ``
     - 16 bits signed
     - the mean of saturated bins

The integral on ``res_integral`` is bits 39 to 16 of ``S``, and ``THRESH``
reads bits 39 to 8 of ``T``.

Calibration and kernel refresh
------------------------------

A calibration is ``N`` shots of each state, with ``N`` a power of two from 2
to 2^16. The first accepted calibration shot latches the settings of all
tones, and they stay fixed until the solve ends. For each bin of a
calibration shot the statistics unit reads the tone's sum and power words,
adds the bin and writes them back in 3 ``clk_half`` cycles, with the macro
pins registered. One bin arrives every 8 ``clk_half`` cycles, so the loop has
5 cycles to spare. The first shot of each state writes its words instead of
adding to them, because memory contents are not trusted after reset.

The solve starts after the last bin of the last calibration shot has been
accumulated. The solver of each tone makes one pass over the ``W`` calibrated
bins in slots of 18 ``clk_qtr`` cycles. In each slot it reads the four
statistics words of one bin and forms its variance sums, while the two
dividers (``wI`` and ``wQ``, one quotient bit per cycle) work on the bin
before. The pass takes ``W + 2`` slots to drain, and the solver then writes
zero weights to the words from ``W`` to 127 at one word per cycle. A kernel
write is held for one ``clk_qtr`` cycle when the integrator reads the same
word at that edge. A held write cannot meet the next read of that word,
which comes at least 16 ``clk_smp`` cycles later, so each word is held at
most once. The refresh time from the last calibration sample to ``irq`` is
bounded as follows, for the worst case ``W`` = 128.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - clk_qtr cycles
   * - ``W + 2`` slots of 18 cycles
     - 130 x 18 = 2,340
   * - held writes, at most one per word
     - 128
   * - zero words, at most 2 cycles each for the ``128 - W`` words
     - 0
   * - last statistics update, start of the solve, end of the last tone's
       solve, crossing into ``hclk`` and the interrupt register
     - 150
   * - total
     - 2,618
   * - limit
     - 4,096

The margin is 1,478 cycles (36%). The workload run reports the measured time
as the figure ``refresh_cycles``. A shorter window does not take longer,
because each bin taken from the pass saves 18 cycles and adds at most 2 in
the zero words. The pass, its held writes and the zero words together take
at most ``17W + 292`` cycles.

Calibration shots and the solve do not use a statistics memory port in the
same cycle, because labelled shots are refused from the last calibration
shot until the solves of all tones have ended.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 16 30

   * - instance
     - macro
     - size (um)
     - clocks
     - word
   * - sum memory, one per tone
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - clk_half
     - address ``{state, bin}``, ``SI`` in [31:0], ``SQ`` in [63:32]
   * - power memory, one per tone
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - clk_half
     - address ``{state, bin}``, ``PW`` in [47:0]
   * - kernel memory, one per tone
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - write clk_qtr, read clk_smp
     - address ``bin``, half 0 in [31:0] and half 1 in [63:32], each
       ``{wQ, wI}``

Each macro is instantiated behind a wrapper (``qrx_stat_mem``,
``qrx_kernel_mem``) and has a simulation model written for the project. The
kit's statistics model ORs successive writes into a word, and its register
file model has the wrong ports, so neither is used. A kernel read returns X
when its word is written at the write edge that meets it, which is the write
edge at which the read port is given that read's address. The solver holds
such a write for one ``clk_qtr`` cycle, so the X never reaches the
integrator.

Memory contents are never trusted after reset. A kernel half is used only
after the solver has written all 128 of its words, with zero weights for the
bins beyond the window. Until then the weights and the threshold read as
zero. A statistics word is written by the first shot of its state before
anything is added to it.

The macros have typical-corner Liberty views only, with a clock-to-output
delay of 218 ps and setup and hold of 50 ps at all corners. The constraints
derate the macro arcs by 10% instead of 5% for this reason. All figures that
depend on these views are estimates. They include the slack of paths into
and out of the macros, the hold buffers at the macro inputs, the macro power
used for the IR analysis and the minimum-period arcs of the block's Liberty
views, whose internal paths include the macros. No port arc of those views
passes through a macro. The
macros have 1,168 data and control inputs (74 on each statistics memory and
144 on each kernel memory), and each is expected to need about one hold
buffer at the fast corner.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - clock
     - source
     - period
     - use
   * - ``clk_smp``
     - port, from the converter
     - by speed grade
     - front end, integrator, window control
   * - ``clk_half``
     - root clock gate, every second ``clk_smp`` pulse
     - 2 x ``clk_smp``
     - statistics unit and memories
   * - ``clk_qtr``
     - root clock gate, every fourth ``clk_smp`` pulse
     - 4 x ``clk_smp``
     - solver, kernel memory write port
   * - ``hclk``
     - port, from the fabric
     - 2,500 ps
     - AHB slave, register file, ``hclk`` side of the core link
   * - ``scan_clk``
     - port
     - 10 ns
     - all registers in shift mode

The three synchronous clocks leave the clock unit from one root. The
``clk_smp`` port passes the root clock mux (``u_mux_smp``), whose output is
the common root, and three clock gates of one cell (``u_gate_smp``,
``u_gate_half`` and ``u_gate_qtr``, each a ``qrx_clock_gate``) take the
common root to the three trees. A two-bit phase count on the common root
gives the enables of the divided clocks. The ``clk_half`` gate passes the
edges at which the count leaves an even value, and the ``clk_qtr`` gate the
edges at which it leaves zero. Each rising edge of ``clk_qtr`` is therefore
a rising edge of ``clk_half`` and of ``clk_smp``, and each divided clock is
high for one ``clk_smp`` high phase (about 455 ps at 1.1 GHz and 417 ps at
1.2 GHz). Neither a cell's minimum pulse width nor the memories' 157 ps
minimum period limits that high time.

The enable of the ``clk_smp`` gate is tied high, and the test enable of all
three gates is ``scan_mode``, so the ``clk_smp`` gate is open in both modes.
With the kit's sequential Liberty, OpenSTA passes no clock through a gate
whose enable or test enable is held at 1 (Integration chapter, section
Hand-off views). While the core reset is asserted the phase count is held at
zero and both divided enables are off, so the divided clocks stop low, and
all three clocks rise together at the first edge after its release (section
Resets). The
assertion ``a_enables_aligned`` checks in functional mode that the
``clk_qtr`` enable never stands without the ``clk_half`` enable. The clock
unit's own testbench (``make unit-clock``) checks the edges and high times
of all four roots, the stop and restart in reset and shift mode, and each
faulty copy of the clock unit in ``tests/cases/clock_unit`` must fail it
(``make check-clock-cases``).

``clk_half`` and ``clk_qtr`` are generated clocks on the gate outputs
(``u_gate_half/u_icg/GCLK`` and ``u_gate_qtr/u_icg/GCLK``) with the edges 1,
2, 5 and 1, 2, 9 of ``clk_smp``, so their waveforms are those that the gates
pass. The constraints find the gates by a filter on the full name, which
holds in ``qrx`` and below the extra level of ``qrx3``. The paths among the
three clocks are timed in both directions with no exception among them, and
the enables are timed by the gates' own setup and hold arcs. The two modes
have separate constraints. In the flow's merged constraints, where
``scan_mode`` is free, ``clk_smp`` is stopped at the scan input of the
``hclk`` mux, through which it would otherwise clock the ``hclk`` registers.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_smp``, ``clk_half``, ``clk_qtr``, ``hclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``

Root gate cell. The wrapper's cell, ``ICGx1_ASAP7_75t_R``, takes about 40 ps
at SS at the root, where each gate drives the root buffer of its tree and a
short wire, and gives an output slew of 47.2 and 85.5 ps there. The clock
unit hook (``flow/hooks/clock_unit.tcl``) therefore swaps all three gates
for one strong cell chosen from the SS Liberty at that load,
``ICGx8DC_ASAP7_75t_SL`` (flow setting ``QRX_ROOT_GATE_CELL``), which gives
18.3 ps of delay and 15.3 ps of output slew there, against 47.2 and 85.5 ps
for ICGx1. Its 5.9 fF clock input is driven from the common root. One cell for all three gates keeps the three segments from
the common root to the trees alike. The two clock muxes take the x2 SLVT
version of their cell.

``clk_smp`` and ``scan_clk`` enter at mid-height on the west edge and run on
a buffered trunk of about 100 um to the clock unit at the centre of the
core. There the root mux, the three root gates and the ``hclk`` mux are
fixed side by side in one row, and the phase count flip-flops in the row
above, so that placement pulls the enable logic and the reset synchronizers
to them. The three synchronous trees start at the gates. ``hclk`` enters on
the north edge beside the AHB pins and runs to its mux beside the root gates,
where its tree starts. The ``hclk`` mux stands there because it takes
``scan_clk`` from the common root in shift mode. At the north edge below its
port, the wire from the root made the ``hclk`` tree about 100 ps later than
``clk_smp`` in shift mode on ``qrx``, and hold repair took over 500 cells on
the paths into ``hclk`` registers. Clock wires are planned on M5 and M6,
with BUFx12 buffers. Each macro clock pin is driven by a clock gate of its
own, which joins the register tree after clock tree synthesis (section Clock
gating and scan).

Insertion delay. Up to release 2.2 the divided clocks came from two divider
flip-flops on the root through clock muxes of their own, about 105 ps at SS
after ``clk_smp``, and the ``clk_smp`` tree waited for them behind a chain of
delay cells until its mean arrival lay a set lag after theirs. The chain
added only latency, and the ``qrx`` base of release 2.2 missed the
``clk_smp`` insertion limit with 353.5 ps against 350 ps in the clock check
of ``make checks``, which applies the 5% late derate to sign-off's
parasitics at SS (run record Spare coverage). With one root the chain goes
and a gate takes its place. The insertion expected in the clock check
follows from each block's release 2.2 base.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - item, clock check at SS
     - ``qrx`` (ps)
     - ``qrx3`` (ps)
   * - ``clk_smp`` insertion of the release 2.2 base
     - 353.5
     - 330.5
   * - delay chain removed, four and two cells of about 17.5 ps with the
       derate
     - -73.5
     - -36.8
   * - root gate with the derate
     - about 40
     - about 40
   * - expected ``clk_smp`` insertion
     - about 320
     - about 334
   * - target of release 2.3
     - 340
     - 340
   * - measured on the release 2.3 base
     - 314.1
     - 293.7

The target lies 10 ps under the 350 ps limit, because layouts built from
the same settings moved the latest ``clk_smp`` arrival by several ps. The
release 2.3 bases came under the expected figures, ``qrx3`` by 40 ps, because
the tree builder balances the three trees from the common root and put no
delay cell in front of the ``clk_smp`` tree (clean-clone record run of
0733da1, clock check of ``make checks``). The divided clocks reach at most
321.4 ps (``qrx``) and 303.4 ps (``qrx3``) against their 410 ps target. The
divided trees are balanced to the ``clk_smp`` mean (below), and their target
is 410 ps against the 420 ps limit. The gain is on ``qrx``. ``qrx3`` takes
the change because both blocks share the RTL. The mean arrival against
which the SoC balances its tree moves with the insertion, and the
Integration chapter, section Clock arrival, gives each block's figure.

Tree stage. While the trees are built, only the three root gates stay on the
common root. The phase count flip-flops and the scan input of the ``hclk``
mux come off it and go back once the trees stand, because the tree builder
would balance them against the leaves behind the gates. The tree builder
balances the three trees from the common root, and on the first trees of
release 2.3 it put one buffer in front of each divided gate. After the tree
each divided tree may take delay cells (``QRX_CLOCK_DELAY_CELL``, about
17.5 ps each at SS) behind its gate, one at a time, until its mean arrival at
the placement estimate lies within half a cell of the ``clk_smp`` mean plus
``QRX_DIVIDED_AIM``, which is 0 ps on both blocks. A divided tree that
already comes later takes none, and the ``clk_smp`` tree, the deepest,
never takes any. The ``clk_smp`` delay chain and its lag
(``QRX_CLOCK_SMP_LAG``), the balance of the divided trees against each other
(``QRX_DIVIDED_WINDOW``) and the divider drive (``QRX_DIVIDER_DRIVE``) are
gone with the divider. The clock tree and global route stages estimate
their wires from the platform's extraction rules, which sign-off extracts
with: on a routed ``qrx`` layout the stock estimates read the memory clocks
15 to 50 ps later than sign-off, and these within 8 ps. A memory clock stands
no more than ``QRX_MEMORY_CLOCK_SPREAD`` (70 ps) ahead of the latest register
of its clock, and at the end of the tree stage a memory still further ahead
takes delay cells in front of its gate, so that the domain skew stays under
80 ps. The phase count flip-flops are clocked at the root,
ahead of the registers that follow them in their scan chains, and are left
free, so hold repair pads their chain hops. The clock check leaves them out
of the sinks of ``clk_smp``, and a project script checks the skew at each
crossing register pair after clock tree synthesis. The delay cells that each
base took and its arrivals are recorded in the run record Clock roots.

Shift mode. ``scan_mode`` = 1 selects ``scan_clk`` at the root mux and opens
the three root gates through their test enables, so ``scan_clk`` reaches
the three synchronous trees through the cells that carry their functional
clocks, and no clock is divided. The ``hclk`` mux takes ``scan_clk`` from
the common root. The shift clocks of the ``hclk`` and ``clk_smp`` trees then
share the port, the trunk and the root mux, and common path pessimism
removal takes the on-chip variation of that part out of the shift-mode hold
checks between them. After the tree the clock repair puts delay cells in
front of the scan input of the ``hclk`` mux, one at a time, until the mean
``hclk`` arrival in shift mode is no more than 3 ps ahead of the ``clk_smp``
one, or less than half a cell ahead. Because the two shift clocks share the
common path, a little ahead costs the register copy from ``hclk`` into
``clk_smp`` (over 300 bits) no hold cells, while one cell more, 16.8 ps
behind, cost the AHB inputs and the ``clk_smp`` paths into ``hclk`` about
140 cells on ``qrx3`` (run record Clock roots). In release 2.2
the ``hclk`` mux took ``scan_clk`` beside the root mux. The tree-stage trial
of both sources on ``qrx3`` is recorded in the run record Clock roots, for
which ``QRX_HCLK_SCAN_FROM_PORT`` = 1 restores the old source in the layout
only.

Crossing registers. After the tree is built, the registers of ``clk_half``
and ``clk_qtr`` that capture from ``clk_smp`` are moved up their tree by one
level (flow setting ``QRX_CROSSING_LIFT``). Each goes from its leaf buffer to that buffer's input
net, level by level, and a register behind a clock gate stays behind it. The
same-edge hold of a ``clk_smp`` launch into a divided clock grows with the
lead of ``clk_smp`` at the capturing register. At SS the divided clocks
arrived on average 29 ps (``clk_half``) and 41 ps (``clk_qtr``) after
``clk_smp`` on the tree of release 1.2 (Integration chapter, section Clock
arrival, on the release 1.3 layout), and the hold cells rose from 716 in
release 1.1 to 1,207 in release 1.2 (run records Power recovery and Spare
cells in the base layers). ``clk_smp`` can't be made later, because its
insertion was already 335.0 ps against the 350 ps limit (run record
Metal-only change of release 1.3), so the divided trees are made shorter at
these registers instead. The registers are moved by the structure of the tree
and not by a measured arrival, because the divided trees come out about
45 ps later after routing than the placement estimate that the flow
measures. The tree builder's leaf clusters are bounded to 16 sinks within
30 um, because left to itself it put 9 sinks on a ``clk_qtr`` leaf in one
placement and 23 in the next, and the later tree took three times the hold
cells at the tree stage. The spare clock gates stay balanced in their trees,
because hanging them on leaf nets after the tree gave 1,802 hold cells (run
record Spare cells in the base layers). Hold cells are judged at the clock
tree stage against the 716 of release 1.1, and the insertion at the crossing
registers and the hold cells by class of release 2.0 are recorded in the
run record The 1.2 GHz speed grade.

Resets
------

The block has two resets, both active low. ``rst_n`` resets the core
(``clk_smp``, ``clk_half``, ``clk_qtr``) and ``hresetn`` resets the ``hclk``
domain. The ``clk_smp`` and ``hclk`` domains each have a synchronizer
(``qrx_reset_sync``) whose first two flip-flops assert asynchronously and
release on the domain clock, followed by a plain retiming flip-flop. The
resets of the divided domains are registers on ``clk_smp`` behind the core's
synchronizer (below). The retiming flip-flop makes both edges of the
domain's reset synchronous. Without it, an asynchronous assertion in
mid-cycle could leave a valid flag set next to state that had already been
reset. The domain's registers use the retimed output as a synchronous reset,
because no ASAP7 scan flip-flop has an asynchronous reset. Clock gate
enables include the domain's reset, so gated registers see edges while in
reset. The root gates of the divided clocks are the exception, because they
stop their clocks in the core reset. Registers of the datapath and the
holding registers of the crossings have no reset. A holding register is not
loaded while its domain is in reset, so a reset on one side cannot change
data that the other side is capturing.

Assertion and release of the core reset. The ``clk_smp`` synchronizer
retimes the assertion of ``rst_n``, so its output rises at the first
``clk_smp`` edge after ``rst_n`` falls. From then on the phase count is held
at zero and both divided enables are off, so the root gates hold
``clk_half`` and ``clk_qtr`` low from the second edge after ``rst_n`` falls.
The synchronizer's output falls at the 3rd ``clk_smp`` edge after the
release of ``rst_n``, and at the 4th edge all three root gates pass, so the
divided clocks restart together with the phase count at zero. The resets of
the ``clk_half`` and ``clk_qtr`` domains are registers on ``clk_smp`` driven
by that synchronizer and a release counter, so they are known from the first
``clk_smp`` edge of a reset, even from a power-up state in which the divided
clocks are unknown. They fall at the 9th ``clk_smp`` edge after release, an
edge that neither divided clock passes, after three ``clk_half`` and two
``clk_qtr`` edges in reset. The ``clk_smp`` domain's reset falls at the 14th
edge, so it leaves last, and no core unit reads an output of a divided
domain that has not been reset. The core then raises its first status bit
(``core_up``), which reaches ``hclk`` through a synchronizer and qualifies
all signals from the core there. The first register copy after that raises
``STATUS.READY``, and shots and core register accesses are accepted only
from then on. Two bits are needed. A bit raised on leaving reset alone would
admit shots before the settings have arrived, and a bit raised by the copy
alone could not qualify the handshake that carries the copy.

Core reset alone. The core returns to its reset state, including the
calibration, the counts, the flags and the kernel state, so the live kernels
read as zero until the next solve. The register file keeps its values and
copies them to the core when it leaves reset. Shot control is ignored, and
``res_valid`` ends as the Interface chapter, section Resets, gives. A core
access that is waiting when ``rst_n`` asserts ends as the Interface chapter
describes. Until the core is ready, a ``STATUS`` read is answered by the
slave alone with 0, and every other core access gets an ERROR response.

Fabric reset alone. All registers return to their reset values, a waiting
transfer ends without a response and ``IRQ`` is cleared. The core keeps
integrating with its last copy. The first copy after ``hresetn`` carries the
reset values and an abandon, which drops an active calibration. The AHB
address phase capture is reset directly by ``hresetn``, so a transfer whose
address phase is in the first cycle after release is kept. It is answered
once the register file has left reset, with ``ahb_hreadyout`` low until then.

``rst_n`` must stay low for at least 16 ``clk_smp`` cycles and at least 4
``hclk`` cycles, and ``hresetn`` for at least 4 ``hclk`` cycles. These minimum
lengths are part of the Interface chapter, section Resets. They are long
enough for the clocks, pipelines and handshakes that the reset must clear, as
the table shows for each item.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - item cleared
     - what it needs while the reset is asserted
     - covered by
   * - ``clk_smp`` registers
     - one edge for the retiming flip-flop, one for the OR register and one
       with the reset asserted
     - 3 of 16 ``clk_smp`` cycles
   * - divided clocks
     - one edge for the retiming flip-flop, after which the root gates hold
       both clocks low from the next edge
     - 2 of 16 ``clk_smp`` cycles
   * - ``clk_smp`` datapath, which has no reset
     - the input register and 13 stages refilled, so that no value from
       before the reset is left when it ends
     - 14 of 16 ``clk_smp`` cycles
   * - ``clk_half`` and ``clk_qtr`` registers
     - nothing while asserted, because their clocks may stop first. They are
       cleared after release by three ``clk_half`` and two ``clk_qtr`` edges
       before ``clk_smp`` leaves reset
     - release sequence
   * - core side of the handshakes
     - cleared with the ``clk_smp`` registers, while the holding registers
       keep their data
     - 3 of 16 ``clk_smp`` cycles
   * - ``hclk`` side of the core link and a waiting core access
     - the core status bit drops within three ``clk_smp`` cycles and stays
       low until the core has left reset. One ``hclk`` edge may miss it, two
       more pass it through the synchronizer and one ends the access
     - 4 ``hclk`` cycles
   * - ``hclk`` registers on ``hresetn``
     - one edge for the retiming flip-flop and one with the reset asserted
     - 2 of 4 ``hclk`` cycles
   * - core side on ``hresetn``
     - nothing, because the core keeps running and is updated by the first
       copy after release
     - not needed

Timing budgets
--------------

The budgets are at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation. Hold is checked at the slow and fast corners. The uncertainties
of each speed grade, and the budgets that follow from a period (the
``clk_smp`` stage, the port paths inside the block and the memory reads),
are given in section Speed grades.

Threshold voltages. Synthesis maps to RVT and LVT cells. SLVT cells come
from repair and from the logic spares (section Spare cells), and a project
script holds their share to the limit of 32% of cells. The hold ECO on the
routed layout returns every SLVT cell that keeps 80 ps of setup slack to LVT,
which has the same footprint, and leaves the kept spares as they are. In
release 1.2, repaired at 1.1 GHz, the share was 1.45% (``make checks`` on the
recorded sign-off run of 945b0db). Release 2.0 is repaired against the
1.2 GHz constraints. Its share was planned at about 10% of the cells,
against a release target of at most 15%, and came out at 2.90% (1,725 of
59,531 cells, 650 of them the SLVT spares; ``make checks`` on the recorded
run of release 2.0).

Port paths. The port budgets are given in the Integration chapter. They are
the outside delays of the converter, the sequencer and the fabric, so they
keep their values in ns at both grades and leave less of the ``clk_smp``
period inside the block at 1.2 GHz. They are counted from the mean clock
arrival at the block's registers, so the insertion delay cancels, and the
registers of each port are placed at its pins and clocked near that mean.

Crossings between the synchronous clocks. The paths among ``clk_smp``,
``clk_half`` and ``clk_qtr`` are timed in both directions, with no false path
or clock group among them. Each crossing is launched and captured by a
register, and its data is held for at least one period of the slower clock.
Because the rising edges coincide, the same-edge hold check at the common
edges is real. It is hardest where a faster clock launches into a slower one
(bins into the statistics units, statistics words into the solvers), because
the slower clocks arrive later, and it is repaired at the fast corner. A multicycle path is
used only with a written reason and a testbench assertion that checks it.

Crossings into and out of ``hclk``. Each such crossing is a request and
acknowledge handshake through two-flop synchronizers (``qrx_sync``) with held
data. The paths are bounded to one ``clk_smp`` period with
``set_max_delay -ignore_clock_latency``, which keeps the data ahead of its
synchronized request, and hold is not checked on them.

Speed grades
------------

Release 2.0 is one layout signed off at two speed grades, for a converter at
2.2 GS/s (the 1.1 GHz grade) or at 2.4 GS/s (the 1.2 GHz grade), so one GDS
serves an SoC at either rate. The grades differ only in the periods of the
three synchronous clocks and in their setup uncertainty, which is 3% of each
period. Hold uncertainty is 8 ps on every clock at both grades. ``hclk`` and
``scan_clk`` keep their periods and their setup uncertainties (75 and
300 ps) at both grades.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - clock
     - period, 1.1 GHz
     - setup uncertainty
     - period, 1.2 GHz
     - setup uncertainty
     - lost on a path inside the domain
   * - ``clk_smp``
     - 909 ps
     - 27.3 ps
     - 833 ps
     - 25 ps
     - 881.7 - 808 = 73.7 ps
   * - ``clk_half``
     - 1,818 ps
     - 54.5 ps
     - 1,666 ps
     - 50 ps
     - 1,763.5 - 1,616 = 147.5 ps
   * - ``clk_qtr``
     - 3,636 ps
     - 109 ps
     - 3,332 ps
     - 100 ps
     - 3,527 - 3,232 = 295 ps

Each grade's periods and setup uncertainties are written once, in
``constraints/grades.tcl``. The functional constraints of a grade
(``constraints/qrx_func_1100.sdc`` or ``qrx_func_1200.sdc``, both through
``qrx_func.sdc``) read them from there, and ``scripts/grade_design.py``
writes the grade's design description from the same table: ``design.json``
at 1.1 GHz and ``design_1200.json`` at 1.2 GHz, and for ``qrx3``
``design_qrx3.json`` and ``design_qrx3_1200.json`` (section Three-tone
block). The two descriptions of a block differ only in the ``clk_smp``
period and in the functional constraints that they name, and
``make check-grades`` checks all four against the table. The shift
constraints are the same at both grades. The testbench takes its
``clk_smp`` period from the first clock of the design description, so the
RTL runs, the gate-level runs and the power check's workload all run
``clk_smp`` at the period of the grade that is signed off.
``signoff/qrx.toml`` signs off at 1.1 GHz with ``design.json`` and
``signoff/qrx_1200.toml`` at 1.2 GHz with ``design_1200.json``, each with
its own limits and functional constraints, and both judge the same layout
through ``signoff/qrx_layout.toml``. The layout is placed, clocked, repaired
and routed with the 1.2 GHz constraints, the faster grade.

The constraints derive three bounds from the ``clk_smp`` period, so they
follow the grade, with reasons that hold at both:

* ``rst_n`` is bounded to one period, so that the reset reaches the three
  core domains within one cycle. It reaches only the first two stages of the
  reset synchronizers, which resolve any arrival.
* The ``hclk`` crossings are bounded to one period in both directions, which
  keeps the held data ahead of its synchronized request by more than one
  capturing cycle.
* ``scan_in`` is bounded to one period in functional mode, like an
  asynchronous input, because it reaches only scan data inputs that
  ``scan_en`` = 0 deselects, at the start of chains in every domain.

The bound on ``hresetn`` is the AHB input budget of 1,250 ps at both grades.

Every port, register and port-to-port cycle count is the same at both
grades and the same as in release 1.3, so the sequencer and the software
need no change beyond the clock. No port-to-port path gains a stage. The
times scale with the period.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - cycles
     - 1.1 GHz
     - 1.2 GHz
   * - decision latency
     - 13 ``clk_smp``
     - 11.8 ns
     - 10.8 ns
   * - result interval at ``W`` = 128
     - 2,048 ``clk_smp``
     - 1.86 us
     - 1.71 us
   * - kernel refresh limit
     - 4,096 ``clk_qtr``
     - 14.9 us
     - 13.6 us

The solver may take more cycles a bin where its timing at 1.2 GHz needs
them, as long as the refresh stays within its limit. The testbench accepts
any solve time from 128 to 4,096 ``clk_qtr`` cycles.

Stage budget
~~~~~~~~~~~~

A ``clk_smp`` stage has about 690 ps for logic and wire at 1.1 GHz and
about 620 ps at 1.2 GHz.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - 1.1 GHz (ps)
     - 1.2 GHz (ps)
   * - period
     - 909
     - 833
   * - setup uncertainty, 3% of the period
     - -27
     - -25
   * - clock-to-output of an RVT scan flip-flop
     - -80
     - -80
   * - setup
     - -27
     - -27
   * - clock derate on the uncommon part of the tree, 5% of about 250 ps on
       each side
     - -25
     - -25
   * - local skew
     - -25
     - -25
   * - left before the 5% data derate
     - 725
     - 651
   * - logic and wire, divided by 1.05
     - 690
     - 620

At the slow corner a loaded LVT NAND2 takes about 33 ps and an XOR2 about
41 ps, so a stage holds about 18 LVT or 14 RVT gate levels at 1.1 GHz and
about 16 LVT or 12 RVT at 1.2 GHz. The oscillator lookup and the bin
rounding have separate stages, and the multipliers take two or three
stages.

A ``clk_smp`` path loses about 74 ps at 1.2 GHz, so every path of the release
1.3 layout with less than 74 ps of setup slack at 1.1 GHz fails there. Its
worst path, in the mixer of tone 3, had +34.8 ps (run record Metal-only
change of release 1.3), which gives about -39 ps at 1.2 GHz. The release 1.3
layout is timed with the 1.2 GHz constraints by capturing clock and unit
(``scripts/grade_timing.tcl``, run record The 1.2 GHz speed grade), and its
worst paths decide the work. The time is found without a new stage on any
port-to-port path, by these means in order of preference:

#. logic moved between existing stages of a unit where both ends stay inside
   it, for example the multiplier's final carry-propagate add merged into
   the boxcar's first add
#. a restructured solver step (carry-save or non-restoring remainder), or
   more solver cycles a bin within the refresh limit
#. the oscillator's fan-out to its four mixers and the mixer bands placed
   closer to the sample pins
#. LVT or SLVT flip-flops at the launch of the critical stages, which
   shorten clock-to-output at FF by 8 to 14 ps and so cost hold
#. SLVT logic from repair (section Timing budgets, Threshold voltages)

Timed so, the release 1.3 layout missed by 44.0 ps at SS in the mixers'
first stage and by 40.1 ps in the integrator. Synthesis and layout against
the 1.2 GHz constraints, with the flow's repair alone, met the period with
+33.96 ps at SS (recorded sign-off run of release 2.0). Only the last of the
means above was used, SLVT logic from repair (1,075 cells, 1.81%), and no
stage moved.

Port paths
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - port group
     - left inside the block, 1.1 GHz
     - left inside the block, 1.2 GHz
     - planned use
   * - ``sample0``, ``sample1``
     - 909 - 360 - 27 = 522 ps, 495 ps to the input register after its
       27 ps setup
     - 833 - 360 - 25 = 448 ps, 421 ps to the input register after its
       27 ps setup
     - under 100 ps
   * - ``shot_start``, ``shot_label``
     - 909 - 410 - 27 = 472 ps, 445 ps to the input register
     - 833 - 410 - 25 = 398 ps, 371 ps to the input register
     - under 100 ps
   * - ``res_valid``, ``res_state``, ``res_integral``
     - 909 - 455 - 27 = 427 ps from the clock to the pin
     - 833 - 455 - 25 = 353 ps from the clock to the pin
     - about 200 ps, with LVT result flip-flops at the east pins clocked at
       or before the mean
   * - AHB inputs
     - 2,500 - 1,250 - 75 - 27 = 1,148 ps
     - the same
     - address and write data registers near the north pins
   * - AHB outputs and ``irq``
     - 2,500 - 1,100 - 75 = 1,325 ps
     - the same
     - read data mux and registers
   * - all ports in shift mode
     - 10,000 - 3,000 - 300 = 6,700 ps
     - the same
     - first and last flip-flop of each chain

Memory reads
~~~~~~~~~~~~

The memories' 218 ps clock-to-output delay, derated by 10%, is 240 ps. The
read data is registered beside the macro at both grades, which leaves the
following to that register after its uncertainty and 27 ps setup.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - read
     - 1.1 GHz
     - 1.2 GHz
   * - kernel memory, on ``clk_smp``
     - 909 - 27 - 240 - 27 = 615 ps
     - 833 - 25 - 240 - 27 = 541 ps
   * - statistics memories, on ``clk_half``
     - 1,818 - 55 - 240 - 27 = 1,496 ps
     - 1,666 - 50 - 240 - 27 = 1,349 ps

Divided domains
~~~~~~~~~~~~~~~

A path inside ``clk_half`` loses about 148 ps at 1.2 GHz and one inside
``clk_qtr`` 295 ps, twice and four times what a ``clk_smp`` path loses. A
``clk_qtr`` path of the release 1.3 layout with less than 295 ps of setup
slack at 1.1 GHz, or a ``clk_half`` path with less than 148 ps, fails at 1.2
GHz. The threshold recovery returned to LVT every SLVT cell that kept 80 ps
of setup slack, so these domains can hold many paths with 80 to 295 ps of
slack, the solver's divider and variance steps among them. Those steps were
the worst ``clk_qtr`` paths at synthesis, at -111 and -118 ps (run record
Synthesis after the calibration rework), and a step that takes more cycles
must keep the refresh within its limit. Timed at 833 ps, the release 1.3
layout missed by 36.2 ps in the solver's divider. Synthesized and laid out
again for 1.2 GHz, release 2.0 keeps more than 150 ps on the divider and
89.8 ps on its worst ``clk_qtr`` path, with the solver's cycle count
unchanged (refresh 2,339 ``clk_qtr`` cycles on the 1.2 GHz workload; run
record The 1.2 GHz speed grade).

Power estimate
~~~~~~~~~~~~~~

The dynamic power of the logic, the clock network and the memories' views
scales with the frequency, because the workload does the same work in every
cycle at both grades. The stated power of the memories and the leakage do
not scale. Release 1.2 drew 42.76 mW at 1.1 GHz (recorded sign-off run of
945b0db), and at 1.2 GHz the workload is expected to draw about 44.5 mW.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - part
     - 1.1 GHz, release 1.2 (mW)
     - 1.2 GHz, estimate (mW)
   * - memories, stated power
     - 22.00
     - 22.00
   * - leakage, nearly all of it the memories' views
     - 1.58
     - 1.58
   * - dynamic power, the rest
     - 19.18
     - 19.18 x 909 / 833 = 20.93
   * - total
     - 42.76
     - 44.51

The leakage is that of release 1.1 (run record Power recovery), to which the
spares of release 1.2 added 0.001 mW. The ``hclk`` domain does not scale
either and is counted as scaling, so the estimate is slightly high. The SLVT
cells of the 1.2 GHz layout leak more than the LVT cells that they replace,
and their leakage comes on top of the estimate. All these figures rest on the
memories' typical-only views and the stated memory power, so they are
estimates. The recorded sign-off runs of release 2.0 gave 44.62 mW at
1.2 GHz and 42.89 mW at 1.1 GHz, of which the memories drew 25.73 and
25.54 mW with their stated 22.0 mW.

Three-tone block
----------------

``qrx3`` is the same design at ``TONES`` = 3 for a feedline with three
qubits. Its top (``rtl/qrx3.sv``) holds one instance ``u_qrx`` of ``qrx``
and nothing else, so the netlist, the GDS cell and the LEF macro are named
``qrx3`` and an SoC can hold both blocks. It is signed off at both speed
grades with the same functional and shift constraints as ``qrx``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``qrx``
     - ``qrx3``
   * - tones, statistics and kernel memories
     - 4, 8 and 4
     - 3, 6 and 3
   * - ``res_valid``, ``res_state``, ``res_integral``
     - ``[3:0]``, ``[3:0]``, ``[95:0]``
     - ``[2:0]``, ``[2:0]``, ``[71:0]``
   * - registers of tone 3 (0x160 to 0x17C)
     - mapped
     - unmapped, two-cycle ERROR, no effect on tones 0 to 2
   * - ``CTRL`` bit 19
     - ``TONE_MASK`` of tone 3
     - reserved, reads 0, a write is ignored and masks no tone
   * - ``irq``
     - when the four kernels are ready
     - when the three kernels are ready
   * - design descriptions
     - ``design.json``, ``design_1200.json``
     - ``design_qrx3.json``, ``design_qrx3_1200.json``
   * - sign-off configurations
     - ``signoff/qrx.toml``, ``signoff/qrx_1200.toml``
     - ``signoff/qrx3.toml``, ``signoff/qrx3_1200.toml``

Every other port and register, the reset rules and every port-to-port cycle
count are those of the four-tone block (Interface chapter, section The
three-tone block ``qrx3``). The decision takes 13 ``clk_smp`` cycles, a
result comes every 2,048 cycles at ``W`` = 128, and the kernel refresh stays
within 4,096 ``clk_qtr`` cycles.

The testbench runs four tones unless ``QRX3`` is defined, and then takes
``qrx3`` as its design at three tones. The define stands only in the bench
of the ``qrx3`` design descriptions, which ``scripts/grade_design.py``
writes from ``design.json`` and the grades table, so the four-tone
descriptions and runs stay as they are. The ``qrx3`` runs are the same run
list. At three tones the register run also reads and writes every word of
tone 3 and expects ERROR without wait states, with every register of tones
0 to 2 read back unchanged, and it writes ``CTRL`` with bit 19 alone set
and expects that bit to read 0 and two live windows to give a result on
every tone. The register run then takes the excited count in ``STATUS`` to
saturation, and the scale run, whose weak tone is the last tone present,
ends with a calibration at ``W`` = 100 that leaves more than 64 zero bins on
tone 2. These additions run at three tones only, so the four-tone runs stay
as released.

Clock gating and scan
---------------------

Clock gates are the kit's ICG cells behind ``qrx_clock_gate``. Their test
enable is ``scan_en``, so all gates are open in shift. The three root gates
of the clock unit take ``scan_mode`` instead (section Clocks). The other
gates are used on register banks with a load enable and on the units that
are idle for long stretches, chiefly the statistics units and the solvers
outside a calibration. About three quarters of the flip-flops are behind a
gate. The rest are the oscillators, mixers and boxcar sums, which take a new
sample in every ``clk_smp`` cycle while a window is open, and the control
registers of each unit.

Every macro clock pin has a gate of its own inside the memory wrapper,
because the macro views charge their clock energy on every edge, accessed or
not.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - gate
     - clock
     - enable
   * - ``qrx_stat_mem`` ``u_clock_gate``
     - ``clk_half``
     - the registered memory enable, high in the cycles of a read or a write
   * - ``qrx_kernel_mem`` ``u_read_gate``
     - ``clk_smp``
     - the registered read enable from the integrator
   * - ``qrx_kernel_mem`` ``u_write_gate``
     - ``clk_qtr``
     - the solver's pending write, a ``clk_qtr`` register

The macro's own enable pins stay as they were, so the gate only removes the
edges of idle cycles. The kernel write gate opens for every pending write,
including one that the solver holds for a read of the same word. The held
write's enable is formed from the integrator's ``clk_smp`` read address,
which changes at the ``clk_qtr`` edge itself, so it drives the macro pin but
not the gate. The memory gates leave the domain's reset out of their enable,
because a macro has no reset.

The tree is built with the memory gates taken off it. Each gate is then
placed at the pin of a tree net near its memory and hooked to the net that
puts the memory clock 20 ps ahead of the earliest register that drives the
memory's inputs, so that the 50 ps hold of the macro pins is met by the
tree's structure instead of by delay cells. Release 2.0 took the lead from
25 to 20 ps, because with 25 ps the ``clk_half`` statistics memories came
70 ps ahead of their domain's mean and the domain's skew to 80.4 ps. The gate
drives the wire to the macro, so the tree net takes one more input pin and no
long wire. At the tree stage the gate is swapped for a stronger cell than the
wrapper's, the flow setting ``QRX_MEMORY_CLOCK_GATE_CELL``. Only nets that
pass within 30 um of the memory's clock pin, beyond the nearest net of the
tree, are taken, because the placement estimate of a longer gated wire
was up to 150 ps late. The memory clock then leads the registers beside the
memory, which also adds to the read paths' setup margin. The ``clk_qtr``
tree passes no nearer than about 30 um to the kernel memories, so their
write clocks set the skew of that domain.

A memory whose nets within that reach are all predicted later than its
target searches up to 60 um beyond the nearest net instead (flow setting
``QRX_MEMORY_CLOCK_FAR_REACH``, set on both blocks), and a memory that is
still late after the search within reach searches again up to that
distance. Near the tone 2 and tone 3 kernel memories of ``qrx`` the
``clk_smp`` tree has only leaf nets within 30 um, and on the release 2.2
candidate their read clocks came 68 and 37 ps after their targets at the tree
stage and at 403.3 ps from the ``clk_smp`` port at SS, the latest ``clk_smp``
sinks of the layout. On the first trees of release 2.3 the tone 2 statistics
memories of ``qrx`` came about 30 ps after their targets within 30 um, and
their write data took 192 hold cells, and on ``qrx3`` the write clock of the
tone 0 kernel memory came 18.7 ps after its target.

The block has full scan with 16 chains, each inside one clock domain. The
chains are divided among the four functional domains in proportion to
their flip-flop counts after synthesis, with at least one chain per domain.
With about 7,600 flip-flops a chain holds about 475, which takes 4.75 us to
load at 100 MHz. The flip-flops are swapped for scan flip-flops after the
floorplan and stitched by location after global placement. Once the clock
tree is built, each chain keeps its flip-flops and its ends but takes them
in a new order, in which the flip-flops of one clock leaf net follow each
other, and the leaves follow their flip-flops' mean place in the chain. A
flip-flop's output drives the next one's scan input with no delay, and the
timer derates the clock path that two leaves don't share: on the release
2.2 candidate 6,597 links between leaves took 468 hold cells at the tree
stage and 4,104 links within a leaf took 11. Reordered, 9,442 of the 10,701
links of ``qrx`` lie within a leaf, and the chains' wire stays about 40 mm. The first two
stages of each reset synchronizer are kit flip-flops with an asynchronous
set or reset, and they stay out of the chains, as does the first stage of
each two-flop synchronizer. ``scan_in``
and ``scan_out`` are on the south edge. Before stitching, ``scan_out`` is
driven low. In functional mode the scan ports carry a false path, because
``scan_en`` is 0 and they carry no functional data. ``scan_en`` reaches all
flip-flops and every clock gate but the root gates, so it gets a buffer tree
and is timed in shift mode.

Power
-----

Power is judged on the testbench's workload run (``+test=workload``) in
functional mode at TT, with ``clk_smp`` at the period of the grade that is
signed off, the activity of the final netlist and the extracted parasitics.
The limit is 55 mW at both grades. The workload
calibrates every tone and then runs back-to-back live shots, so a window is
open 98.6% of the time. The memory power is taken from the macro views and
from the stated power of the specification (1.5 mW per statistics memory and
2.5 mW per kernel memory), which is added to every instance whatever its
activity, and is an estimate.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - share of it
   * - memories, stated power
     - 22.00
     - fixed by the specification
   * - memories, from their views
     - 3.54
     - 1.55 of leakage; the clocks run only in access cycles
   * - registers
     - 6.84
     - mostly the oscillators, mixers and boxcars, which run in every cycle of a window
   * - combinational logic
     - 6.47
     - mostly the mixers and the oscillators' lookups
   * - clock network
     - 3.03
     - tree buffers and clock gates
   * - total
     - 41.89
     - 

The figures come from the sign-off run of release 1.1 at 1.1 GHz (run
record Power recovery). The estimate at 1.2 GHz is derived in section Speed
grades. The statistics memories are clocked in 10.3% of ``clk_half``
cycles, the kernel read ports in 6.2% of ``clk_smp`` cycles and the kernel
write ports in 1.0% of ``clk_qtr`` cycles of the workload.

Floorplan
---------

Outline. The core area follows from the standard-cell and macro area at the
starting utilization of 53%, counted after the scan flip-flops are swapped
in, with an aspect ratio of 1.6. The planned figures are these.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - planned area (um²)
   * - 7,600 scan flip-flops (SDFHx1, 0.3645 um²)
     - 2,770
   * - 45,900 other cells at an assumed average of 0.0875 um²
     - 4,016
   * - 8 statistics macros (16.72 x 42.0 um)
     - 5,618
   * - 4 kernel macros (8.36 x 33.6 um)
     - 1,124
   * - total
     - 13,528

The core area is ``A = 13,528 / 0.53 = 25,524 um²``, its width
``sqrt(1.6 * A) = 202 um`` and its height ``A / 202 = 126 um``. With a margin
of about 2 um on each side the die is about 206 x 130 um (1.58:1).

The floorplan script then rounds the die width to a whole number of M7
reservation periods of 12.288 um, so that the reserved columns take exactly
a third of the M7 tracks. The x margin is 2.052 um (38 sites) and the y margin
2.16 um (8 rows), which keeps the macros' M4 pins on the row grid. The core
height is the area divided by the core width, rounded to whole rows of
0.27 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - planned result
   * - die width, ``round((202.1 + 2 * 2.052) / 12.288)`` periods
     - 17 x 12.288 = 208.896 um
   * - core width, die width less the margins, in whole sites
     - 204.768 um
   * - core height, ``25,524 / 204.768 / 0.27`` rounded to whole rows
     - 462 rows, 124.74 um
   * - die height
     - 129.06 um
   * - aspect ratio
     - 1.62:1
   * - utilization of the core
     - 53.0%

These are planned figures. The exact outline follows the trial synthesis by
the same rules and is reported by the floorplan step. The netlist of the RTL
freeze (54,004 cells, 10,452 of them registers) gave the outline below, which
is fixed from the freeze on. Its cell area is larger than the estimate, so
the die is 18 periods wide instead of 17.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - frozen outline
   * - die
     - 221.184 x 136.080 um (18 x 12.288 um wide), 30,098.7 um²
   * - core
     - 217.080 x 131.760 um, 28,602.5 um²
   * - aspect ratio
     - 1.63:1
   * - utilization at the floorplan, after the scan swap
     - 52.97%
   * - M7 tracks and reserved columns
     - 3,456 tracks, 18 columns of 64, 1,152 tracks (a third)

Zones. The data flow runs from west to east. The coordinates below are core
coordinates with the origin at the south-west corner, for the planned
outline.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - zone
     - contents
   * - west, x 0 to 55 um
     - sample registers at the pins, and the oscillator, mixers and boxcar of
       each tone in horizontal bands, tone 0 southmost
   * - north-west
     - AHB slave, register file and the ``hclk`` side of the core link,
       under the AHB pins
   * - centre rows, x 55 to 150 um
     - statistics memory pairs on the south edge (tones 0 and 1) and the
       north edge (tones 2 and 3), each tone's statistics unit in the
       channel of its pair
   * - centre band, y 42 to 82 um
     - the four solvers, the clock unit at the core centre and the bin buses
       to the east
   * - east, x 150 to 205 um
     - kernel memory pairs on the south edge (tones 0 and 1) and the north
       edge (tones 2 and 3), the integrators between and north of them,
       window control and result registers at the east pins

Macro placement. In each statistics pair the sum memory (MY, pins east) and
the power memory (R0, pins west) face each other across a 14 um channel. With
the 2 um keep-out at each macro, 10 um of the channel takes cells. It holds
the statistics unit (about 250 um² of cells in 420 um²) and the hold buffers
at the pins of both macros. The two pairs of a row start 55 um from the west
core edge and abut back to back, where neither macro has pins. The kernel
memories of tones 0 and 1, and of tones 2 and 3, face each other in the same
way (MY west, R0 east) across a 14 um channel that holds the read data
registers and the first product stage of both integrators. Each kernel pair
is centred 26 um from the east core edge, which leaves a strip about 10.6 um
wide for the result and shot control registers. The south row is flush with
the south core edge, and the north row is within one 2.16 um step of the
north core edge.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 24 24

   * - macro
     - orient.
     - x (um)
     - y, tones 0 and 1 (um)
     - y, tones 2 and 3 (um)
   * - sum memory, tone 0 or 2
     - MY
     - 55.026 to 71.746
     - 0 to 42.0
     - 88.56 to 130.56
   * - power memory, tone 0 or 2
     - R0
     - 85.698 to 102.418
     - 0 to 42.0
     - 88.56 to 130.56
   * - sum memory, tone 1 or 3
     - MY
     - 102.492 to 119.212
     - 0 to 42.0
     - 88.56 to 130.56
   * - power memory, tone 1 or 3
     - R0
     - 133.218 to 149.938
     - 0 to 42.0
     - 88.56 to 130.56
   * - kernel memory, tone 0 or 2
     - MY
     - 175.716 to 184.076
     - 0 to 33.6
     - 97.20 to 130.80
   * - kernel memory, tone 1 or 3
     - R0
     - 198.072 to 206.432
     - 0 to 33.6
     - 97.20 to 130.80

The table gives the positions in the frozen outline, read from the
signed-off layout. The second statistics pair of each row starts one site
(0.054 um) east of where it would abut the first, because a memory is no
whole number of sites wide and abutting left a 20 nm M4 gap that broke the
spacing rule. The macro script finds the memories by their wrapper and tone and places them
by these rules, so the positions follow the exact outline.

Pins. Pins on the west and east edges are on M4, and pins on the north and
south edges on M5.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - edge
     - ports
     - pins
     - placement
   * - west
     - ``sample0``, ``rst_n``, ``clk_smp``, ``scan_clk``, ``scan_mode``,
       ``sample1``
     - 28
     - in this order from south to north, centred on mid-height
   * - east
     - ``res_valid``, ``res_state`` and ``res_integral`` of each tone,
       ``shot_start``, ``shot_label``
     - 107
     - grouped by tone, tone 0 southmost, shot control between tones 1
       and 2, from 5% to 95% of the height
   * - north
     - ``hclk``, ``hresetn``, AHB ports, ``irq``
     - 89
     - between x 5 and 55 um of the die
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - spread along the edge

M7 reservation. M7 is vertical with a 0.064 um pitch, so the planned die
width of 208.896 um holds 3,264 tracks. A third of them is kept free for the
SoC's buses that cross the block. Routing blockages 4.096 um wide (64 tracks)
repeat every 12.288 um (192 tracks) over the whole height, the first one
starting 64 tracks in from the west die edge (x 4.08 um, within the 5 um
allowed). One column per period gives 17 columns and 1,088 tracks, exactly a
third. The columns hold no block metal and are also left open in the
hand-off LEF. Signals and clocks use the other two thirds of M7.

Power grid. The grid has M1 and M2 followpins on the rows, M5 straps 0.12 um
wide and M6 straps 0.288 um wide, both at a 5.4 um pitch, and the macros' M4
rails joined to the M5 straps that cross them. In each open stretch between
two reserved columns, one VDD strap and one VSS strap run on M7, 0.288 um
wide and centred on the tracks nearest to a quarter and three quarters of the
way across. They cross the M6 straps and carry the supply pins, so the SoC's
via stacks land on them without using a reserved track. A strap centred on a
track covers 5 tracks, and the 0.072 um spacing that M7 asks next to a wire
this wide blocks one more on each side. On the frozen outline the 34 straps
therefore take 238 of the 2,304 tracks outside the columns, and 2,066 are
left for signals. Static IR drop is analysed with
feed points on the M7 straps at the SoC's via positions, not spread over
whole straps, with 1.5 mW per statistics memory and 2.5 mW per kernel
memory. The limit is 3% per rail within the block, counted from those feed
points.

Floorplan of the three-tone block
---------------------------------

``qrx3`` has an outline of its own, derived by the rules of the four-tone
block from its first synthesis, and a floorplan designed again from the data
flow. The first synthesis gave 42,420 cells, 7,944 of them registers, against
54,174 and 10,476 in the four-tone netlist. Coordinates in this section are
die coordinates in um, and the core runs from (2.052, 2.160) to (194.508,
116.370).

Outline. The utilization of 53% is taken at the floorplan, after the scan
swap (7,933 flip-flops swapped, the 7 synchronizer first stages kept plain).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area at the floorplan (um²)
   * - 42,411 standard cells after the scan swap
     - 6,585
   * - 6 statistics memories (16.72 x 42.0 um)
     - 4,213
   * - 3 kernel memories (8.36 x 33.6 um)
     - 843
   * - total
     - 11,641

The core area at 53% is ``A = 11,641 / 0.53 = 21,964 um²``. A core of 1.6:1
would be ``sqrt(1.6 * A) = 187.5 um`` wide, and
``(187.5 + 2 * 2.052) / 12.288 = 15.6`` periods, so the die lies between 15
and 16 M7 periods. Each neighbour is completed by the rules of the four-tone
block: the core width is the die width less the 2.052 um x margins in whole
sites, the core height is ``A`` divided by the core width in whole rows of
0.27 um, and the die adds the 2.16 um y margins. The ratio is then taken on
the die, not on the core (Design review chapter, finding D1).

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 10 14 22

   * - periods
     - die (um)
     - core (um)
     - rows
     - die ratio
     - utilization at the floorplan
   * - 15
     - 184.320 x 126.090
     - 180.198 x 121.770
     - 451
     - 1.46:1
     - 53.05%
   * - 16
     - 196.608 x 118.530
     - 192.456 x 114.210
     - 423
     - 1.66:1
     - 52.96%
   * - 17
     - 208.896 x 111.510
     - 204.768 x 107.190
     - 397
     - 1.87:1
     - 53.04%

Sixteen periods lie nearest 1.6. With 422 rows the utilization would be
53.08%, so 423 rows lie nearer 53%. The outline below is fixed from the first
synthesis on, as ``DIE_AREA`` 0 0 196.608 118.530 and ``CORE_AREA`` 2.052
2.160 194.508 116.370 in the block's flow settings, and the floorplan check
holds it (items ``outline_settings``, ``outline``, ``utilization`` and
``die_ratio``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - ``qrx3`` outline
   * - die
     - 196.608 x 118.530 um (16 x 12.288 um wide), 23,304 um²
   * - core
     - 192.456 x 114.210 um (3,564 sites, 423 rows), 21,980 um²
   * - aspect ratio of the die
     - 1.66:1
   * - utilization at the floorplan, after the scan swap
     - 52.96%
   * - M7 tracks and reserved columns
     - 3,072 tracks, 16 columns of 64, 1,024 tracks (a third)

The plan estimated the standard cells at 6,450 um² (0.767 of the four-tone
block's) and the core at 21,710 um², which gave the same 16 periods and a
die of about 196.6 x 117.1 um. The netlist came out 135 um² larger, so the
die has the estimated width and is 1.4 um higher, and the centre band is
29.3 um high against the estimated 28.8 um.

Rows. The data flow runs west to east, as in the four-tone block. The three
tone bands take the west 48 um of the core (``QRX_STATS_WEST``), about the
four-tone band area per tone at the lower core height. The statistics
pairs of tones 0 and 1 sit in the south row, flush with the south core edge.
The pair of tone 2 sits in the north row, which starts 55 um into the core
(``QRX_NORTH_STATS_WEST``), east of the AHB slave under its pins. The kernel
memories of tones 0 and 1 face each other at the east end of the south row,
and the kernel memory of tone 2 stands alone at the same x in the north row.
Every memory has a keep-out of 2 um (``MACRO_PLACE_HALO``).

.. list-table:: South row, y 2.160 to 44.160 (kernel memories to 35.760)
   :header-rows: 1
   :widths: 24 22 12 42

   * - part
     - x (um)
     - width (um)
     - contents
   * - west zone
     - 2.052 to 50.058
     - 48.006
     - sample registers, and the oscillator, mixers and boxcar of each tone
       in bands, tone 0 southmost
   * - tone 0 statistics pair
     - 50.058 to 97.504
     - 47.446
     - sum memory (MY, pins east), 14.006 um channel with the statistics
       unit, power memory (R0, pins west)
   * - gap
     - 97.504 to 97.578
     - 0.074
     -
   * - tone 1 statistics pair
     - 97.578 to 145.024
     - 47.446
     - as for tone 0
   * - narrow gap
     - 145.024 to 153.144
     - 8.120
     - 4.12 um of rows between the keep-outs, a soft placement blockage
   * - kernel pair
     - 153.144 to 183.860
     - 30.716
     - kernel memory of tone 0 (MY, pins east), 13.996 um channel, kernel
       memory of tone 1 (R0, pins west)
   * - result strip
     - 183.860 to 194.508
     - 10.648
     - result and shot control registers at the east pins
   * - core width
     -
     - 192.456
     -

The plan's estimate for the south row was 48 + 95 + 31 + 10.6 = 185 um of the
192.5 um core, and the 8.12 um between the tone 1 power memory and the kernel
pair is what remains. The tone 1 pair starts a site east of the tone 0 pair's
placed edge, rounded up onto the site grid, which leaves 0.074 um between them
as in the four-tone block (section Floorplan). Rounded to the nearest site,
the first layouts had 0.020 um there, and the router reported an M4 spacing
fault. The narrow gap lies between two memory backs, holds no spare cluster
and is a soft placement blockage (``QRX_NARROW_GAP``, 9 um), because cells
placed there lay up to 21.5 um from the nearest spare cluster of their clock.

.. list-table:: North row, y 73.464 to 115.464 (kernel memory 82.104 to 115.704)
   :header-rows: 1
   :widths: 24 22 12 42

   * - part
     - x (um)
     - width (um)
     - contents
   * - north-west
     - 2.052 to 57.078
     - 55.026
     - the north ends of the tone bands, and under the AHB pins the AHB
       slave, register file and ``hclk`` side of the core link
   * - tone 2 statistics pair
     - 57.078 to 104.470
     - 47.392
     - sum memory (R180, pins east), 13.952 um channel with the statistics
       unit, power memory (MX, pins west)
   * - free length
     - 104.470 to 153.144
     - 48.674
     - the tone 2 solver
   * - tone 2 kernel memory
     - 153.144 to 161.504
     - 8.360
     - R180, pins east
   * - north-east
     - 161.504 to 194.508
     - 33.004
     - the tone 2 integrator at the pin edge, and the result strip

The centre band lies between the south row (top at 44.160) and the north
statistics row (bottom at 73.464), 29.30 um high, of which 25.30 um of rows
lie outside the keep-outs. East of x 151.144, between the kernel memories of
the two rows, it widens to y 37.760 to 80.104. The clock unit is fixed at the
core centre on the nearest row, at (98.28, 59.13).

.. list-table:: Memory positions, lower-left corner
   :header-rows: 1
   :widths: 36 12 26 26

   * - memory
     - orient.
     - x (um)
     - y (um)
   * - sum memory, tone 0
     - MY
     - 50.058 to 66.778
     - 2.160 to 44.160
   * - power memory, tone 0
     - R0
     - 80.784 to 97.504
     - 2.160 to 44.160
   * - sum memory, tone 1
     - MY
     - 97.578 to 114.298
     - 2.160 to 44.160
   * - power memory, tone 1
     - R0
     - 128.304 to 145.024
     - 2.160 to 44.160
   * - kernel memory, tone 0
     - MY
     - 153.144 to 161.504
     - 2.160 to 35.760
   * - kernel memory, tone 1
     - R0
     - 175.500 to 183.860
     - 2.160 to 35.760
   * - sum memory, tone 2
     - R180
     - 57.078 to 73.798
     - 73.464 to 115.464
   * - power memory, tone 2
     - MX
     - 87.750 to 104.470
     - 73.464 to 115.464
   * - kernel memory, tone 2
     - R180
     - 153.144 to 161.504
     - 82.104 to 115.704

North row mirror. The north row is mirrored about the x axis
(``QRX_NORTH_ROW_MIRROR``), so the pairs keep their pin edges and the clock
pins, at the north end of the pin edge in R0, face the centre band where the
trees run. The mirror puts the pins between the M4 tracks, so the macro
script moves the row 24 nm up onto them (73.464 in place of 73.440 for the
statistics memories). With the row upright, as in the first layout of
``qrx3``, the clock pins stood near the north core edge, where only leaf
nets of the trees pass, and the tone 2 memories were clocked 8 to 14 ps later
than their target and took 82 hold cells at their inputs. Mirrored, and with
the ``clk_qtr`` registers that capture from ``clk_half`` also lifted in their
tree (``QRX_CROSSING_LIFT_SOURCES``), every memory met its target and the
clock tree stage took 442 hold cells against 769. A memory whose gate still
comes more than 25 ps ahead of its target gets delay cells in front of the
gate (``QRX_MEMORY_CLOCK_WINDOW``). Without them both tone 2 statistics
memories hung on the ``clk_half`` mux output, up to 41 ps ahead, and the
domain's skew at SS was 97.7 ps against the 80 ps allowed.

Fit. The rows outside the memories and their keep-outs cover 15,321 um²,
which the 6,585 um² of standard cells fill to 43% on average. The table
compares the cells planned for each zone, taken from the floorplan netlist
after the scan swap by the units of ``scripts/cells_by_unit.py``, with the room
of the zone and with the cells found there in the placement of run B (run
record Layout of the three-tone block), whose rows differ from the final ones
only by the 0.054 um shift of the tone 1 pair and the blocked narrow gap
(6,817 um², spare cells and repair buffers included).

.. list-table::
   :header-rows: 1
   :widths: 24 20 10 26 10 10

   * - zone
     - extent (um)
     - room (um²)
     - planned cells
     - planned (um²)
     - placed (um²)
   * - west zone
     - x 2.05 to 48.06
     - 5,254
     - sample registers, three tone bands, AHB slave, core link
     - 2,290 (44%)
     - 2,273 (43%)
   * - statistics channels
     - 10.0 x 44.0, tone 2 9.95 x 44.9
     - 440, 440, 447
     - statistics unit and memory wrappers of the tone
     - 229 each (51 to 52%)
     - 240, 228, 243
   * - centre band
     - x 48.06 to 151.14, y 46.16 to 71.46
     - 2,608
     - tone 0 solver, clock unit, window control
     - 920 (35%)
     - 1,133 (43%)
   * - east band
     - x 151.14 to 185.86, y 37.76 to 80.10
     - 1,470
     - tone 1 solver
     - 714 (49%)
     - 804 (55%)
   * - north free length
     - x 106.47 to 151.14, y 71.46 to 116.37
     - 2,006
     - tone 2 solver
     - 713 (36%)
     - 1,027 (51%)
   * - east
     - kernel channel, result strip, north-east
     - 2,155
     - three integrators and kernel memory wrappers
     - 1,195 (55%)
     - 676 (31%)
   * - space and north-west
     - x 146.97 to 151.14 south, x 48.06 to 55.08 north
     - 499
     -
     -
     - 195 (39%)

The remaining 67 um² of planned cells are glue of the core and the tone
slices. The centre band west of the kernel memories would take two solvers,
the clock unit and window control at 63%, well above the average, with the
bin buses of all three tones crossing it to the east. One solver therefore
goes to the east band between the kernel memories of the two rows, and the
tone 2 solver to the north row's free length beside its own statistics pair,
where it takes 36%. In the first placement the integrators spread west of the
east zone, into the south row and the north free length (275 um² of the
tone 2 integrator there), and the tone 1 statistics channel holds 121 um² of
the tone 0 integrator.

.. list-table:: Units in the first placement, 10% to 90% of their cells
   :header-rows: 1
   :widths: 28 24 24 24

   * - unit
     - tone 0
     - tone 1
     - tone 2
   * - solver
     - x 66 to 125, y 50 to 66
     - x 155 to 182, y 49 to 84
     - x 110 to 142, y 75 to 103
   * - statistics unit
     - x 70 to 77, y 10 to 45
     - x 119 to 159, y 31 to 47
     - x 77 to 84, y 75 to 109
   * - integrator
     - x 119 to 171, y 5 to 54
     - x 173 to 192, y 32 to 67
     - x 128 to 167, y 92 to 113
   * - kernel read registers to the read data pins, median
     - 14 um
     - 36 um
     - 22 um

Bins to memories. Each tone's bins leave its boxcar in the west zone for its
statistics pair and its kernel memory. The distances below are Manhattan,
from the boxcar's median cell to the pin edge of each memory, in the first
placement.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - tone
     - boxcar median (um)
     - sum memory (um)
     - power memory (um)
     - kernel memory (um)
   * - 0
     - 37.1, 9.7
     - 30
     - 44
     - 124
   * - 1
     - 39.0, 44.8
     - 76
     - 90
     - 146
   * - 2
     - 35.6, 104.8
     - 38
     - 52
     - 126

The bins of tone 1 run 46 um further than those of tone 0, because its pair
is the second in the south row. Placed timing of the final floorplan at SS
with the 1.2 GHz constraints and ideal clocks has -1.0 ps on ``clk_smp`` (the
integrators), within 5% of 833 ps, and +143.4 and +123.5 ps on ``clk_half``
and ``clk_qtr``.

Pins. The pins keep the edges, layers and order of the four-tone block, with
26 fewer result pins on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - edge
     - pins
     - placement
   * - west
     - 28
     - ``sample0``, ``rst_n``, ``clk_smp``, ``scan_clk``, ``scan_mode``,
       ``sample1`` from south to north, centred on mid-height (y 44.70 to
       73.84)
   * - east
     - 81
     - results grouped by tone, tone 0 southmost, shot control between
       tones 1 and 2, from 5% to 95% of the height (y 6.59 to 111.95)
   * - north
     - 89
     - AHB ports, ``hclk``, ``hresetn`` and ``irq`` between x 5 and 55 um
   * - south
     - 33
     - ``scan_en``, then ``scan_in`` and ``scan_out`` of the 16 chains
       (483 to 551 flip-flops each, 8,093 with the spares) from the west,
       across the width (x 7.84 to 188.80)

M7 and supply. The die holds 3,072 M7 tracks. Sixteen reserved columns of
4.096 um (64 tracks) every 12.288 um from x 4.080 um take 1,024 of them, a
third. The grid follows the rules of section Floorplan. One VDD and one VSS
strap run on M7 in each of the 15 open stretches between two columns (VDD at
x 10.256 um, VSS at x 14.352 um, and every 12.288 um east), and the 30 straps
block 210 of the 2,048 tracks outside the columns, which leaves 1,838 for
signals. Static IR drop is analysed with five feed points on each strap,
where the SoC's M8 rails are taken to cross the block every 24.576 um (twice
the column period) centred on mid-height, at y 10.113, 34.689, 59.265,
83.841 and 108.417 um. The nine memories are counted at 1.5 mW per
statistics memory and 2.5 mW per kernel memory, 16.5 mW in all.

Spare cells. The clusters follow the rules of section Spare cells, with the
mix and SLVT logic spares of release 2.0, on a grid of 8 columns and 5 rows
over the core (24.1 x 22.8 um a cell, about the 25 um pitch of the rules). The
40 clusters hold 880 cells. In the final placement 16 of 44,780 cells lie
farther than 18 um from a cluster of their clock, the farthest 19.3 um, beside
the narrow gap and beside the tone 2 kernel memory, where the grid points
fall on memories and their clusters move aside. Grids of 9 x 5, 10 x 5 and
8 x 6 were tried (run record Layout of the three-tone block). The miss and a
cluster whose clock the floorplan check gives to another domain stand in
``tb/pending``. The base of ``qrx3`` has a record of its own (final DEF hash,
thread count and tool versions), to which the metal-only stage is bound.

The macro, floorplan, scan stitch and clock repair scripts are shared by both
blocks and take each block's settings from its flow settings, so the
four-tone layout stays as released, with its final DEF at the recorded hash
(sha256 23416995…).

Spare cells
-----------

The base layers hold spare cells, so that a late functional change can be
made in the metal layers alone. They stand in clusters of 22 cells, and each
cluster serves one clock. The clusters of each clock are planned where that
clock's registers are, so that at least 95% of the registers of every clock
lie within 18 um of a cluster of their own clock (flow settings
``QRX_SPARE_TARGET`` and ``QRX_SPARE_REACH``). The rule for a change
below says which registers can take a change from them at 833 ps.

A cluster is named ``spare_CC_NN``. ``CC`` is the index of its clock in the
flow setting ``QRX_SPARE_CLOCKS`` (00 ``clk_smp``, 01 ``clk_half``, 02
``clk_qtr``, 03 ``hclk``), and ``NN`` numbers the clusters of that clock by
their planned centres, west to east in bands 10 um wide and south to north
within a band. The cells of a cluster are named ``spare_CC_NN_<kind><n>``.
The layouts of releases 1.2 to 2.1 named a cluster by its column and row in
a fixed grid, and the trial records of releases 2.0 and 2.1 use those names.

A cluster takes three rows, each at most 4.5 um long (``QRX_SPARE_WIDTH``),
so that a change can join its cells with short wires. The mix below is the
flow setting ``QRX_SPARE_MIX``, and scripts take a spare's kind from its
master through it, not from its name. Every input that the cluster itself
does not use is tied to the cluster's own tie cell of the level given, and
every output of a combinational spare is open.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 48

   * - kind
     - cell
     - count
     - inputs
   * - ``flop``
     - SDFHx1, LVT
     - 4
     - D high, SE on ``scan_en``, SI on the scan chain, CLK on the cluster's
       gate
   * - ``icg``
     - ICGx1, LVT
     - 1
     - ENA high, SE on ``scan_en``, CLK on the domain's clock
   * - ``nand``
     - NAND2x1, SLVT
     - 2
     - low
   * - ``nor``
     - NOR2x1, SLVT
     - 2
     - high
   * - ``aoi``
     - AOI22x1, SLVT
     - 1
     - low
   * - ``oai``
     - OAI22x1, SLVT
     - 1
     - high
   * - ``xor``
     - XOR2x1, SLVT
     - 1
     - low
   * - ``mux``
     - AO22x1, SLVT
     - 2
     - low
   * - ``inv``
     - INVx1, SLVT
     - 2
     - low
   * - ``buf``
     - BUFx2 and BUFx4, SLVT
     - 2
     - low
   * - ``hold``
     - HB2xp67 and HB4xp67, RVT
     - 2
     - low
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1, LVT
     - 2
     -

The library has no two-input multiplexer, so a ``mux`` spare is an AO22 that
takes the select and its complement from an inverter spare. The logic
gates, inverters and buffers are SLVT, with the footprint of their LVT
counterparts. A change path runs through wires up to about 18 um longer than
the logic that synthesis placed, and a metal-only change can swap no
threshold. The change of release 1.3 ran through LVT spares and kept at least
+27 ps at 909 ps (run record Metal-only change of release 1.3), which would
be about -47 ps at 833 ps. The flip-flop is the SDFHx1 that the scan swap
uses, and it stays LVT with the clock gate and the ties. The hold buffers
are delay cells, which the repair tools may not choose because their weak
drive slows setup repair. A change uses one by hand on a short hop beside
its load, where HB4xp67 adds about 34 ps at FF, HB2xp67 about 18 ps and an
LVT BUFx2 only about 13 ps. They stay RVT for the most delay per cell.

A cluster adds 22 cells and 3.32 um² of cell area (run record Spare cells in
the base layers, whose logic spares were LVT cells of the same footprints).
The 63 clusters of ``qrx`` hold 1,386 cells, 2.3% of its 60,233 placed
cells, and the 60 clusters of ``qrx3`` hold 1,320 cells, 2.8% of its
47,473 placed cells (run record Spare coverage). The spares are budgeted
together with the hold cells, against at most 61,500 placed cells for
``qrx`` and 47,500 for ``qrx3`` and at most 1,000 and 600 hold cells,
because a change in the clusters changes the clock trees. Four sets of
clusters on one ``qrx3`` netlist gave 337 to 1,308 hold cells at the tree
stage (run record Layout of the three-tone block).

Planning
~~~~~~~~

The clusters are planned and placed after global placement by the global
placement hook (``flow/hooks/spare_cells.tcl`` with
``scripts/spare_plan.py``). The hook lists every register with its clock,
counted as in Domains and clocking below, and every point of a 2 um grid
over the core at which a whole cluster fits on the rows between the taps.
The rows stop at the memories' keep-outs. For one clock at a time, the plan
takes the point that reaches the most registers of that clock not yet
reached within the planning reach of 15 um (``QRX_SPARE_PLAN_REACH``). It
repeats until 99% of the clock's registers are reached
(``QRX_SPARE_PLAN_COVER``) or no point adds 8 more
(``QRX_SPARE_PLAN_GAIN``), and it gives every clock at least two clusters
(``QRX_SPARE_PLAN_MINIMUM``). No two clusters of any clocks are planned
closer than 6 um (``QRX_SPARE_PLAN_SPACING``). Clocks with fewer registers
choose first, because fewer points reach their registers. The five settings
stand in each block's flow settings, with the same values in both blocks.

The planning reach is shorter than the 18 um of the rule because detailed
placement and repair move registers after the plan. Each cluster is placed
at the nearest corner on the site and row grid from which all its rows fit,
within 20 um of its planned centre, and its cells are fixed (FIRM), so that
detailed placement legalizes the logic around them. Up to release 2.1 the
clusters stood on a fixed grid and were placed before global placement, and
the reach by each register's own clock followed from the placement alone
(section Reach below).

Domains and clocking
~~~~~~~~~~~~~~~~~~~~

A cluster serves the clock of its name. Its clock gate joins that clock's
root, which is the output net of the clock's root gate (``clk_smp``,
``clk_half``, ``clk_qtr``) or of the ``hclk`` mux, and at least 8 registers
of that clock (``QRX_SPARE_DOMAIN_MIN``) lie within 18 um of the cluster's
centre, the centre of the bounding box of its cells. A register's clock is
that of the root reached from its clock pin through buffers, inverters and
clock gates other than the root gates. Clock gates, spare cells and macros
are not counted as registers. Every clock has at least two clusters, so it
has at least eight spare flip-flops.

The rule is applied twice, to two databases. The spare clock hook
(``flow/hooks/spare_clocks.tcl``) applies it after global placement, as it
connects the gates, and stops the flow on a cluster that fails it. The
floorplan check applies it to the placed DEF, after detailed placement and
before the tree (items ``spare_domains`` and ``spare_clusters``). Up to
release 2.1 a cluster took the clock of most registers in its catchment,
counted by the hook in the timer's register list after global placement and
by the check in the placed DEF, and the two disagreed on ``spare_05_04`` of
``qrx3``.

The cluster's clock gate joins its clock's root before the tree is built, so
the tree builder takes it as it takes every other gate. Its enable is tied
high and its test enable is ``scan_en``. The four flip-flops hang on the
gate's output with D tied high, and the scan stitch puts them into the
chains of their clock like every other scan flip-flop. In functional mode
they load 1 at every edge, and in shift mode they shift, so they are timed
in both modes and hold repair pads their hops as it pads the others. A gate
with its enable tied low would save their clock power, but the timing tools
then read its output as constant in both modes, so the spare flip-flops
were unclocked and the chain hops through them untimed. With D tied low, the
sign-off equivalence check could not decide the next state of 42 spare
flip-flops on the divided clocks, and with D tied high it proves every one.

Reach
~~~~~

The floorplan check judges the reach of the clusters on the placed DEF in
two items. ``spare_reach_clock`` fails where fewer than 95% of the registers
of a clock lie within 18 um of a cluster of their own clock, and it gives
the farthest register of each clock. ``spare_reach`` fails where a standard
cell lies farther than 18 um from a cluster of its catchment's clock. The
catchment of a cluster is the part of the core nearer to its centre than to
any other cluster. Its own cluster is then the nearest, so this item keeps
the logic spares of some cluster within reach of every cell.

On the grid of release 1.2, which release 2.0 kept, every cell of ``qrx``
lay within 18 um of a cluster of its catchment's clock, but 1,332 of its
10,452 registers (12.7%) lay farther from a cluster of their own clock.
The farthest were ``hclk`` registers, up to 126.4 um from the two ``hclk``
clusters, which both stood in the north-west (run record Spare cells in the
base layers).

.. list-table:: Spares by clock on the release 2.2 bases
   :header-rows: 1
   :widths: 10 12 10 26 14 28

   * - block
     - clock
     - clusters
     - registers within 18 um of a cluster of their clock
     - farthest register (um)
     - registers covered by the rule
   * - ``qrx``
     - ``clk_smp``
     - 29
     - 5,202 of 5,223 (99.6%)
     - 41.4
     - 4,261 of 5,223 (81.6%)
   * - ``qrx``
     - ``clk_half``
     - 13
     - 1,412 of 1,420 (99.4%)
     - 29.3
     - 1,407 of 1,420 (99.1%)
   * - ``qrx``
     - ``clk_qtr``
     - 18
     - 3,154 of 3,172 (99.4%)
     - 36.3
     - 3,149 of 3,172 (99.3%)
   * - ``qrx``
     - ``hclk``
     - 3
     - 660 of 661 (99.8%)
     - 18.1
     - 659 of 661 (99.7%)
   * - ``qrx3``
     - ``clk_smp``
     - 29
     - 3,970 of 3,979 (99.8%)
     - 38.8
     - 3,185 of 3,979 (80.0%)
   * - ``qrx3``
     - ``clk_half``
     - 11
     - 1,058 of 1,065 (99.3%)
     - 26.6
     - 1,050 of 1,065 (98.6%)
   * - ``qrx3``
     - ``clk_qtr``
     - 16
     - 2,378 of 2,379 (100.0%)
     - 18.8
     - 2,378 of 2,379 (100.0%)
   * - ``qrx3``
     - ``hclk``
     - 4
     - 521 of 521 (100.0%)
     - 14.9
     - 520 of 521 (99.8%)

The reach and the farthest registers are those of the floorplan check on
the placed DEF of each base. The coverage is that of
``make spare-coverage`` on the final DEF of each base against its sign-off
at 1.2 GHz, with the floors of release 2.2 (117 ps from an ordinary driver
and 56.2 ps through the output). Both are recorded, with the coverage of the
release 2.0 and 2.1 bases, by unit and by cause, in the run record Spare
coverage.

Rule for a change
~~~~~~~~~~~~~~~~~

A change of the form that the trials used is promised to a register when
three conditions hold:

#. the register lies within 18 um of a cluster of its own clock
#. its D path has at least the floor of its driver's class in setup slack
#. the worst path through its output has at least the output floor

The change moves the register's D net to input A of the cluster's XOR2,
whose B stays on the low tie. The XOR2 drives A1 of an AO22 whose A2 is on
the high tie, and the AO22 drives D, so the function is kept. The register's
output is also tapped into D of a spare flip-flop, through the two inverter
spares or a buffer spare. Every floor is setup slack in functional mode at
SS at the 1.2 GHz grade, the faster one. It is the worst cost that the
trials measured for its class, plus the 10 ps of setup that a changed or
tapped path must keep.

The costs come from the trials on both blocks, all from spares at the full
18 um reach: those of releases 2.0 and 2.1 (run records Trial change from
spares at full reach on the release 2.0 layout, and Trial change from spares
on the three-tone block) and the four draws of release 2.2 on the new bases
(run record Spare coverage). In the router's timer the XOR2 and AO22 took
52.6 to 63.5 ps together before any wire. The wire to the cluster and back
made the driver of the D net 10.8 to 39.0 ps slower and raised the
register's setup time by 0.9 to 17.9 ps. In sign-off, the round trip from an
ordinary driver cost 69.6 to 107 ps over the four builds of the ``qrx``
candidate of release 2.0, 73.9 to 106.9 ps on ``qrx3`` in release 2.1, and
59.2 to 109.5 ps in the draws of release 2.2. The most was on path 8 of the
full draw on ``qrx`` (``u_core_link/cfg_freq[108]``, 16.5 um from its
cluster, 674.4 ps in the base and 564.9 ps in the trial), so the ordinary
floor is 109.5 + 10 = 119.5 ps. Behind a full adder's sum output the adder
drives the wire itself, and its slow edge also slows the XOR2. Path 7 of the
``qrx`` trial lost 204.8 ps there (its adder went from 73.4 to 211.1 ps in
the router's timer), three such paths of the ``qrx3`` trial lost 144.6 to
195.0 ps, and single changes behind sum outputs in release 2.2 lost 92.1 to
188.6 ps, so the sum floor stays at 215 ps. A driver class that no trial
measured takes the worst measured floor until a trial measures it. Those
classes are the carry outputs of full adders, every output of half adders
and majority cells, weak cells with xp drive, a register output wired
straight to D, memory outputs, ports and ties.

Tapping a register's output added 10.5 to 25.3 um to its net on the two
blocks. In the router's timer this cost the worst path through that output
15.6 to 46.2 ps on ``qrx`` and 16.6 to 34.6 ps on ``qrx3``. In the draws of
release 2.2 it cost 12.4 to 62.6 ps on ``qrx`` and 11.6 to 45.9 ps on
``qrx3``, from the output slack of the base's coverage table to that of the
trial in sign-off's timer. The most was on path 2 of the full draw on
``qrx`` (tone 0 ``u_stats/held_q[3]``, from 251.6 to 189.0 ps), an RVT
flip-flop whose output net was 62.9 um long after the tap, so the tap cost
is taken as 62.6 ps. Where the worst startpoint of a register's D path is
the register's own output, the change pays both costs on that path, as
path 3 of the ``qrx3`` trial did (144.5 ps lost through its output). Such a
register's D floor is raised by the tap cost.

The floors hold for one change on a path. Where two registers are changed
together and the output of one starts a path to the D pin of the other, that
path pays the tap cost of the first and the round trip of the second. In the
floor draw on ``qrx3`` of release 2.2, ``window_sum[20]`` and
``window_sum[22]`` of tone 1 were drawn together, and the path between them
lost 217.4 ps and kept +6.5 ps. A change to two such registers is therefore
timed on its own, and the trial draw (``tests/cases/mask_eco/full_reach.tcl``)
passes over any register that a path joins to a register already drawn, in
either direction, and gives each one passed over in its log.

.. list-table:: Slack floors of a change, setup at SS in functional mode, 833 ps
   :header-rows: 1
   :widths: 30 28 14 28

   * - path
     - worst measured cost
     - floor (ps)
     - flow setting
   * - D path from an ordinary driver
     - 109.5 ps round trip
     - 119.5
     - ``QRX_SPARE_FLOOR_ORDINARY``
   * - D path behind a full adder's sum output
     - 204.8 ps round trip
     - 215
     - ``QRX_SPARE_FLOOR_SUM``
   * - D path from a class not measured
     - none, the worst floor above
     - 215
     - ``QRX_SPARE_FLOOR_UNMEASURED``
   * - worst path through the output
     - 62.6 ps tap cost
     - 72.6
     - ``QRX_SPARE_FLOOR_OUTPUT``
   * - D path that starts at the register's own output
     - round trip and tap cost
     - floor of its class + 62.6
     - ``QRX_SPARE_TAP_COST``

The D slack of a register is the worst row of its D pin in the endpoint
table of the base sign-off. The flow's own extraction read up to 13.2 ps
(``qrx``) and 20.1 ps (``qrx3``) lower than sign-off on the trials' paths,
so it is not used. Sign-off's tables give endpoints, not the worst path
through a register's output, so the output slack is taken from the router's
timer on the base sign-off's own SS parasitics with the 1.2 GHz
constraints. Before it counts, ``scripts/spare_coverage.tcl`` compares that
session's slack at every register D pin with sign-off's table, and it fails
where one differs by more than 1 ps or is timed in only one of them. An
output that no timed path passes through meets the third condition.

``make spare-coverage`` applies the rule to every register of a layout
(clock gates, spares and macros left out) against that layout's sign-off at
1.2 GHz. It writes a row for each register with its clock, unit, nearest
cluster of its clock, slacks, driver class, floors and causes, and tables
by clock, by unit and by cause (beyond reach, untimed D, under the D floor,
under the output floor). A change through a register that the rule does not
cover must take its spares from a nearer cluster or place its logic at a
stage of the path that has the slack, and its timing is then checked on its
own.

Repair and removal
~~~~~~~~~~~~~~~~~~

The combinational spares, the ties and the tie nets (``spare_CC_NN_low`` and
``spare_CC_NN_high``) are kept (dont_touch) from the moment they are placed,
so that no step resizes, buffers or removes them. The flip-flops and the
clock gates are kept from the step after the clock tree on, because the tree
builder stops on a kept register or gate. Hold repair still pads the nets
that a kept flip-flop drives. The threshold recovery of the hold ECO leaves
kept cells as they are.

Using the spares
~~~~~~~~~~~~~~~~

A change is made in the metal layers on the routed database of the base. It
rewires only a flip-flop's D, the gate's ENA and the spares' outputs, and
moves the inputs of the logic spares that it uses from their tie net to the
new logic. The flip-flops' CLK, SE and SI and the gates' CLK and SE stay as
they are, so the chains keep their lengths and the new flip-flops stay in
scan. A change takes its spares from a cluster of the clock of the logic
that it changes, and a new register takes a flip-flop of a cluster of its
own clock, ``spare_CC_NN`` with ``CC`` the index of that clock. A register
with a load enable takes the gate's ENA off the tie, and the enable then
gates all four flip-flops of the cluster, so the others can only serve
registers with the same enable. Unused spares stay tied. The ECO stage
connects the spares, routes only the nets that the change touches, on the
layers chosen for it, repairs timing only with spare buffers and wire, and
swaps no threshold and touches no fill. The keep flags of the spare cells
and tie nets that it rewires are cleared by that stage for those pins alone.
