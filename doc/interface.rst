Interface
=========

This chapter specifies what is seen at the ports and registers of ``qrx``
and of its three-tone top ``qrx3``. It is complete enough to build a
port-level testbench from. Cycle numbers count rising edges of ``clk_smp``
unless another clock is named. A signal that is captured at edge ``n`` is
driven in cycle ``n-1``, and a register output that changes at edge ``n``
is seen in cycle ``n``.

Ports
-----

The parameter ``TONES`` (3 or 4, default 4) sets the width of the result
ports. Tone 0 is the least significant bit or field of each result bus.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - description
   * - ``clk_smp``
     - in
     - 
     - sample clock, 1.1 GHz or 1.2 GHz by speed grade (specification,
       section Speed grades)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``sample0[11:0]``
     - in
     - clk_smp
     - earlier converter sample of the pair, two's complement
   * - ``sample1[11:0]``
     - in
     - clk_smp
     - later converter sample of the pair
   * - ``shot_start``
     - in
     - clk_smp
     - one-cycle request for a window
   * - ``shot_label[1:0]``
     - in
     - clk_smp
     - label of the shot, valid with ``shot_start``: 0 live, 1 ground,
       2 excited, 3 taken as live
   * - ``res_valid[TONES-1:0]``
     - out
     - clk_smp
     - one-cycle pulse per tone when its result registers are loaded
   * - ``res_state[TONES-1:0]``
     - out
     - clk_smp
     - state decision of the last window, held until the next result
   * - ``res_integral[24*TONES-1:0]``
     - out
     - clk_smp
     - bits 39 to 16 of the window sum (two's complement), held
   * - ``hclk``
     - in
     - 
     - fabric clock, 400 MHz, asynchronous to ``clk_smp``
   * - ``hresetn``
     - in
     - hclk
     - fabric reset, active low; assertion may be asynchronous, release is
       synchronous to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - hclk
     - kernel refresh interrupt, level, active high
   * - ``scan_clk``
     - in
     - 
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - static
     - 1 selects ``scan_clk`` at the common root and opens the root clock gates
   * - ``scan_en``
     - in
     - scan_clk
     - shift enable; also the test enable of every clock gate
   * - ``scan_in[15:0]``
     - in
     - scan_clk
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - scan_clk
     - scan chain outputs; driven low in functional mode before stitching

In functional mode ``scan_mode`` and ``scan_en`` are held at 0.

Samples and windows
-------------------

Samples are numbered in time order. The pair captured at edge ``n`` holds
sample ``2n`` on ``sample0`` and sample ``2n+1`` on ``sample1``.

A ``shot_start`` captured at edge ``s`` is accepted when the core is ready
and no window is open. The shot period of a window accepted at edge ``s`` is
the ``16W`` edges ``s`` to ``s+16W-1``, where ``W`` is the window length in
bins that is active at ``s``. A ``shot_start`` at any edge of a shot period,
its last edge included, is ignored, counted in ``SHOT_IGNORED`` and flagged
in ``STATUS``; its window does not exist. A ``shot_start`` driven in the last
cycle of a shot period is captured at the edge after it and accepted, so a
``shot_start`` every ``16W`` cycles gives back-to-back windows with no dead
time, and the interval between results of one tone is ``16W`` cycles (2,048
at ``W`` = 128). A shot accepted at the last edge of a shot period would
share its first sample pair with the last pair of the open window, which is
why that edge is not an exception. While the core is not ready, shot control
is ignored and not counted.

The window of a shot accepted at edge ``s`` contains the ``32W`` samples of
the pairs captured at edges ``s+8`` to ``s+8+16W-1``. Bin ``b`` (0 to
``W-1``) holds samples ``32b`` to ``32b+31`` of the window.

The result of the window is loaded into ``res_state``, ``res_integral`` and
``res_valid`` at edge ``e+13``, where ``e = s+8+16W-1`` is the edge that
captures the window's last sample pair. ``res_valid`` is high for the one
cycle that follows. All tones load their results at the same edge. The
decision latency is therefore 13 cycles (limit 14).

Settings (frequencies, phase offsets, ``W``, ``N`` and the weight scales) are
taken from the last completed register copy at the edge that accepts a
shot, except during a calibration, which keeps the values that its first
shot latched until its solve ends or it is abandoned.

Signal processing
-----------------

The arithmetic below is exact. Every result is a function of the samples,
the settings and the stored kernel, so the reference model reproduces each
output bit. Integer division ``/`` truncates toward zero, ``>>>`` is an
arithmetic shift right (floor), and ``sat16(x)`` limits ``x`` to -32,767 to
32,767.

Oscillator. For tone ``t`` with frequency word ``F`` and phase offset ``P``
the phase of window sample ``i`` is ``p(i) = (P + i*F) mod 2^32``. The
10-bit index ``a = p(i)[31:22]`` selects a quadrant ``q = a[9:8]`` and a
position ``j = a[7:0]``. With the quarter-wave table
``T[j] = round(2047 * sin(2*pi*(j + 0.5)/1024))`` for ``j`` = 0 to 255
(values 6 to 2,047):

.. list-table::
   :header-rows: 1

   * - q
     - sin(i)
   * - 0
     - ``T[j]``
   * - 1
     - ``T[255-j]``
   * - 2
     - ``-T[j]``
   * - 3
     - ``-T[255-j]``

and ``cos(i)`` is ``sin`` of index ``a + 256`` (mod 1,024).

Mixing and bins. With ``x(i)`` the sample,
``I_b = sum over the 32 samples of x(i)*cos(i)`` and
``Q_b = sum of x(i)*sin(i)``, exactly (28 bits). The bin is
``bI = sat16((I_b + 1024) >>> 11)`` and likewise ``bQ``.

Integration. With the live kernel weights ``wI[b]``, ``wQ[b]`` and the live
threshold ``T`` bound to the window at its start, the window sum is
``S = sum over b < W of (bI*wI[b] + bQ*wQ[b])`` in 40-bit two's complement
(it cannot overflow). ``res_state = 1`` when ``S > T``, else 0.
``res_integral = S[39:16]``. Before the first solve, and until a solved
kernel is bound to a window, every weight and the threshold are 0, so
``res_state`` is 0 and ``res_integral`` is 0.

Calibration
-----------

A calibration collects ``N = 2^k`` shots labelled ground (1) and ``N``
labelled excited (2), in any order, for every tone at once, and then solves
a new kernel and threshold for each tone.

Accepted shots. A labelled shot whose window is accepted is a calibration
shot if no solve is pending or running and fewer than ``N`` shots of its
state have been taken. The first calibration shot latches ``F``, ``P`` and
``SCALE`` of every tone, ``W`` and ``N`` (the calibration is then active).
Any other labelled shot is refused: it is counted in ``SHOT_REFUSED``,
flagged in ``STATUS``, and integrated as a live shot. Every accepted
window, labelled or not, produces a result.

Statistics. For each bin ``b < W`` of a calibration shot of state ``s``
(0 ground, 1 excited) the sums ``SI[s][b] += bI``, ``SQ[s][b] += bQ`` and
``PW[s][b] += bI^2 + bQ^2`` are kept exactly; the first shot of each state
loads them instead. ``SI`` and ``SQ`` fit in 32 bits signed and ``PW`` in
48 bits unsigned at ``N = 2^16``.

Solve. The solve starts after the last bin of the ``2N``-th calibration
shot has been accumulated. For every tone and each bin ``b < W``:

* ``V[s] = (PW[s][b] << k) - (SI[s][b]^2 + SQ[s][b]^2)``, unsigned and
  never negative
* ``D = max(V[0] + V[1], 2^(2k+1))``, which floors the pooled variance at
  one LSB squared
* ``wI[b] = sat16(((SI[1][b] - SI[0][b]) << (k+1+SCALE)) / D)``, likewise
  ``wQ[b]`` from ``SQ``
* ``mI[b] = (SI[0][b] + SI[1][b]) >>> (k+1)``, likewise ``mQ[b]``

and the threshold is ``T = sum over b < W of (wI[b]*mI[b] + wQ[b]*mQ[b])``.
Words ``b >= W`` get zero weights. The solver writes all 128 words of the
idle kernel half and the threshold, and the tone's statistics for
``KSTAT``: the number of significant bits of the largest ``|w|`` over both
components and bins ``b < W`` (0 when all are zero), the count of bins
``b < W`` in which either quotient was saturated, and the count of bins
``b < W`` in which both weights are zero.

End of the solve. When every tone's kernel half and threshold are written,
the calibration ends (its counts clear and its settings are released) and
labelled shots are taken again. ``IRQ.KERNEL`` is set within 6 ``hclk``
cycles after that. The new kernels and thresholds are bound to the first
window accepted after the calibration ends, so the window in flight
finishes with the old ones. ``refresh_cycles`` is
the number of ``clk_qtr`` cycles from the capture of the last sample of the
last calibration shot to the rise of ``irq`` and is at most 4,096.

Abandon. Writing ``CTRL.ABANDON`` ends an active calibration before its
solve starts: its counts clear and its latched settings are released at the
next edge at which no window is open or a window is accepted, and the shot
accepted at that edge is judged after the abandon. The live kernels and
thresholds are kept. A solve that has started is not abandoned, and for
this rule the solve counts as started at the edge that accepts the ``2N``-th
calibration shot, because the bins of that shot are already on their way to
the statistics unit. The first
register copy after an ``hresetn`` carries an abandon, so a calibration
that was active across an ``hclk`` reset is dropped.

Registers
---------

The registers sit on the AHB-Lite slave at ``haddr[11:0]``. Only aligned
32-bit transfers are supported. Any other size, a misaligned address or an
unmapped address gives a two-cycle ERROR response and has no effect.
Reserved bits read 0 and ignore writes. The per-tone block of tone ``t``
sits at ``0x100 + 0x20*t``; blocks of tones at or beyond ``TONES`` are
unmapped.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 10 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5152_000T
     - [3:0] ``TONES``, [31:16] 0x5152
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``IRQ_EN``; [8] ``ABANDON`` (write 1, reads 0); [9]
       ``CLEAR`` (write 1 clears ``SHOT_IGNORED``, ``SHOT_REFUSED`` and
       the status flags, reads 0); [19:16] ``TONE_MASK``, bit ``t`` 1
       masks the results of tone ``t`` (added in metal in release 1.3, in
       the RTL from release 2.0; with ``TONES`` = 3 bit 19 is reserved)
   * - 0x008
     - ``STATUS``
     - RO, core
     - 
     - [0] ``READY``; [1] ``CAL_ACTIVE``, 1 from the acceptance of the
       first calibration shot until the solve ends or the calibration is
       abandoned; [2] ``SOLVING``, 1 from the acceptance of the ``2N``-th
       calibration shot until the solve ends; [3] ``IGNORED`` (sticky);
       [4] ``REFUSED`` (sticky); [15:8] ground shots taken (saturates at
       255); [23:16] excited shots taken (saturates at 255); every field
       reads 0 while the core is not ready
   * - 0x00C
     - ``IRQ``
     - W1C
     - 0
     - [0] ``KERNEL``, set at the end of every solve
   * - 0x010
     - ``CAL``
     - RW
     - 0x0000_017F
     - [6:0] ``WIN_M1`` (``W`` - 1); [12:8] ``SHOTS_LOG2`` (``k``; a
       write of 0 stores 1, a write over 16 stores 16)
   * - 0x014
     - ``SHOT_IGNORED``
     - RO, core
     - 
     - [15:0] shots ignored since the core reset or ``CTRL.CLEAR``,
       saturating
   * - 0x018
     - ``SHOT_REFUSED``
     - RO, core
     - 
     - [15:0] labelled shots refused, saturating
   * - 0x100 + 0x20t
     - ``FREQ``
     - RW
     - 0
     - [31:0] ``F`` of tone ``t``
   * - 0x104 + 0x20t
     - ``PHASE``
     - RW
     - 0
     - [31:0] ``P`` of tone ``t``
   * - 0x108 + 0x20t
     - ``SCALE``
     - RW
     - 0
     - [4:0] weight scale of tone ``t``
   * - 0x10C + 0x20t
     - ``THRESH``
     - RO, core
     - 
     - [31:0] bits 39 to 8 of the live threshold of tone ``t``. It takes
       the solve's threshold at the 28th ``clk_smp`` edge after the
       acceptance of the first window accepted after the solve, which binds
       the new kernel, and reads the previous one until then, also after
       ``irq`` has risen
   * - 0x110 + 0x20t
     - ``KSTAT``
     - RO, core
     - 
     - [3:0] significant bits of the largest weight (0 to 15); [15:8]
       saturated bins; [23:16] zero bins; all of the last completed solve

``irq`` is ``IRQ.KERNEL`` and ``CTRL.IRQ_EN``. A write to ``ID`` is ignored
and ends OKAY without wait states.

Register copy. The register file lives in the ``hclk`` domain. After a write
to ``CTRL``, ``CAL``, ``FREQ``, ``PHASE`` or ``SCALE``, after ``hresetn``
and after the core leaves reset, the whole register file is copied to the
core through a request and acknowledge handshake. A write during a copy is
kept and copied by the next one. While the core is ready, the copy that
carries a write reaches the core within 10 ``hclk`` cycles of the end of
the write's data phase, and the core uses it from the next accepted shot on
(see Samples and windows).

Core registers. An access marked core reads a value from the core through a
second handshake, with 4 or 5 wait states, up to 7 when its address phase
is in the last cycle of another core read, and up to 6 when it is in the
cycle after that, whatever transfer comes between. The slave takes the
core as ready while the core's ready status, which reaches ``hclk`` through
a synchronizer, is set. It looks at that status when it captures the
address phase, and again when its own reset ends for a transfer that the
reset has held (see Resets).
While the core is not ready, a ``STATUS`` read ends with OKAY at once and
reads 0 in every field, ``READY`` included. It is answered by the slave
alone, without wait states and without a core access. Every other core
access, a ``STATUS`` write included, ends with ERROR at once while the core
is not ready. A write to a core register while the core is ready is
ignored and ends OKAY without wait states. Every other register answers
without wait states.

Where requests meet
-------------------

``CTRL.TONE_MASK`` is a setting like the others. It is taken from the last
completed register copy at the edge that accepts a shot and stays with that
window until its result edge ``e+13``, whatever later copies bring. A
calibration does not latch it, so a mask written during a calibration
applies from the next accepted shot. For a window accepted while bit ``t``
is 1, ``res_valid[t]`` stays 0 at the result edge, and ``res_state[t]`` and
the tone's field of ``res_integral`` hold the previous result. Everything
else goes on for a masked tone: its window is integrated, a calibration
shot adds to its statistics, its kernel is solved, and ``THRESH``,
``KSTAT`` and ``irq`` behave as without the mask. ``hresetn`` returns the
mask to 0, so a tone that software had masked gives results again from the
first window that takes the copy of the reset values. A feedline with fewer
qubits than tones masks the unused tones in this way.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two AHB writes to a latched setting during a calibration
     - the register reads back the last write at once; the calibration keeps
       its latched value, and the last write takes effect at the first shot
       accepted after the calibration ends
   * - kernel word read by the integrator and written by the solver at one
       edge
     - the solver holds its write for one ``clk_qtr`` cycle, and the read
       gets the old word
   * - ``shot_start`` during a window
     - ignored and counted, at the last edge of the shot period too
   * - labelled shot beyond ``N`` for its state, or during a solve
     - refused, counted, flagged, and integrated as live
   * - ``THRESH`` read during a kernel swap
     - returns the whole threshold before or after its change at the 28th
       edge (``THRESH`` in Registers); the order is free
   * - ``STATUS`` read while the core is not ready
     - OKAY without wait states, reads 0, no core access
   * - any other core access while the core is not ready
     - ERROR, with no effect
   * - ``STATUS`` read waiting for the core when ``rst_n`` asserts
     - OKAY, with the value that the core returned before its reset or 0;
       the order is free
   * - any other core read waiting for the core when ``rst_n`` asserts
     - ERROR, or OKAY with the value that the core returned before its
       reset; the order is free
   * - ``CTRL.ABANDON`` during a solve
     - no effect on the solve
   * - ``IRQ`` write of 1 in the cycle in which a solve ends
     - the solve's set wins, and ``IRQ.KERNEL`` stays 1
   * - register copy that changes ``TONE_MASK`` completing at the edge that
       accepts a shot
     - the window takes the new copy, its mask and its settings together.
       The edge at which a copy completes is not seen at the ports, so a
       window accepted while a copy may arrive takes either the old or the
       new copy whole, and no window takes an older copy than the window
       before it
   * - copy that changes ``TONE_MASK`` completing between the acceptance of
       a window and its result edge
     - the window keeps the mask of its acceptance (up to three windows are
       in flight at ``W`` = 1); the new mask applies from the next accepted
       shot
   * - ``hresetn`` while ``TONE_MASK`` is set
     - ``TONE_MASK`` reads 0 at once; windows accepted before the copy of
       the reset values arrives keep their mask, later ones give results
       for every tone
   * - ``rst_n`` while ``TONE_MASK`` is set
     - the register file keeps the mask, and the first copy after the core
       reset carries it, so the tones stay masked

Resets
------

``rst_n`` resets the core (``clk_smp``, ``clk_half`` and ``clk_qtr``
domains). It must stay low for at least 16 ``clk_smp`` cycles and at least 4
``hclk`` cycles. While it is low the divided clocks stop, shot control is ignored,
``STATUS`` reads 0 and every other core access ends with ERROR.
``res_valid`` is 0 from the 3rd ``clk_smp`` edge after ``rst_n`` falls; a
result due at the 1st or 2nd edge is still given whole. It clears the
calibration, the counts, the flags and the kernel state, so the live
kernels read as zero again and ``KSTAT`` reads 0 until the next solve ends,
and it keeps the register file. The core is ready at the
15th ``clk_smp`` edge after release, or when the first register copy after
the reset arrives if that is later. The slave sends that copy while the core
is still in reset, once it has seen the reset and has left its own reset,
so only a late release of ``hresetn`` delays it. That copy can carry the
register values from before an ``hresetn`` that asserts after it was sent;
the copy of the reset values then follows with its abandon, as for
``hresetn`` alone.

The slave sees both edges of ``rst_n`` late, through the synchronizer of
the core's ready status. The bounds below count rising edges of ``hclk``,
edge 1 being the first after the edge of ``rst_n`` named, and apply to the
edge that captures the address phase.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``STATUS`` read captured at
     - returns
   * - edge 1 to 4 after ``rst_n`` falls
     - the value before the reset, with ``READY`` = 1, or 0
   * - edge 5 after ``rst_n`` falls to edge 6 after it rises
     - 0
   * - edge 7 to 9 after ``rst_n`` rises
     - 0, or the core's value with ``READY`` = 1
   * - edge 10 after ``rst_n`` rises, or later
     - the core's value with ``READY`` = 1

Every one of these reads ends with OKAY. A read captured at edge 1 to 4
after the fall can still be sent to the core, and it then ends as a read
that was waiting when ``rst_n`` asserted (see Where requests meet). Neither
takes more wait states than a core read. The other core accesses follow the
same bounds, with ERROR where ``STATUS`` reads 0, so core accesses are
accepted from edge 10 after release. A release of ``hresetn`` that comes
later than that of ``rst_n`` delays the first register copy, and the 10
edges then count from the release of ``hresetn``. The table and the 10
edges apply when ``rst_n`` has been asserted. After ``hresetn`` alone the
core stays ready, and core accesses are answered from the first cycle after
release, with the wait states below.

``hresetn`` resets the ``hclk`` domain. It must stay low for at least 4
``hclk`` cycles. Its release must arrive within the AHB input budget, 1.25 ns
after a rising edge of ``hclk`` as for the bus inputs. The specification's
limits give ``hresetn`` no port budget of its own, so the constraints bound
its path inside the block to 1.25 ns and do not check its hold. It returns
every register to its reset value, ends a waiting transfer without a
response, and clears ``IRQ``. The core keeps
integrating with its last copy until the copy of the reset values arrives,
which abandons an active calibration. The slave's own reset ends at the 3rd
``hclk`` edge after release. An AHB transfer whose address phase is in the
1st, 2nd or 3rd cycle after release is accepted and waits for that, with
``ahb_hreadyout`` low, so it takes 3, 2 or 1 wait states, plus those of a
core read. A transfer that ends with ERROR gets its two-cycle response at
once, during that reset too, and a ``STATUS`` read while the core is not
ready gets its OKAY at once. The setting of ``IRQ.KERNEL`` at the end of a
solve (within 6 ``hclk`` cycles, see End of the solve) is lost if it falls
while ``hresetn`` is low or at or before the 3rd edge after release; the
kernels are still refreshed, and ``STATUS`` shows that the solve ended.

The three-tone block ``qrx3``
-----------------------------

``qrx3`` is the block at ``TONES`` = 3 under a top of its own, which holds
one instance ``u_qrx`` of ``qrx`` and nothing else. Everything in this
chapter applies to it with ``TONES`` = 3. The ports keep their names, and
every port not listed below has the width and timing given above. The
tables list each port and register whose width or function differs from
the four-tone block.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - port
     - ``qrx``
     - ``qrx3``
   * - ``res_valid``
     - ``[3:0]``
     - ``[2:0]``
   * - ``res_state``
     - ``[3:0]``
     - ``[2:0]``
   * - ``res_integral``
     - ``[95:0]``
     - ``[71:0]``, tone ``t`` in bits ``24t+23`` to ``24t``
   * - ``irq``
     - rises when the kernels of tones 0 to 3 are written
     - rises when the kernels of tones 0 to 2 are written

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - register
     - ``qrx``
     - ``qrx3``
   * - ``ID``
     - 0x5152_0004
     - 0x5152_0003
   * - ``CTRL`` bit 19
     - ``TONE_MASK`` of tone 3
     - reserved: reads 0, a write is ignored and masks no tone
   * - 0x160 to 0x17C
     - block of tone 3
     - unmapped: every read and write ends with the two-cycle ERROR
       response without wait states and changes nothing in tones 0 to 2

Every other register, reset value, wait state and cycle count is that of
the four-tone block, so the decision latency is 13 cycles, the result
interval ``16W`` cycles and the kernel refresh at most 4,096 ``clk_qtr``
cycles.
