Units
=====

This chapter gives the module structure of the RTL and the signals between
its units. The arithmetic that the units must reproduce is in the Interface
chapter, section Signal processing.

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - module
     - clock
     - contents
   * - ``qrx``
     - all
     - top: ``qrx_clock_reset``, ``qrx_ahb_regs``, ``qrx_core_link``,
       ``qrx_core``; scan ports
   * - ``qrx_clock_reset``
     - all
     - root and ``hclk`` muxes, three root clock gates with their phase count,
       reset synchronizers and retiming flip-flops
   * - ``qrx_ahb_regs``
     - hclk
     - AHB-Lite slave, register file, interrupt
   * - ``qrx_core_link``
     - hclk, clk_smp
     - register copy and core readback handshakes, ready status
   * - ``qrx_core``
     - clk_smp, clk_half, clk_qtr
     - ``qrx_sample_input``, ``qrx_window_ctrl``, one ``qrx_tone`` per tone
   * - ``qrx_tone``
     - clk_smp
     - ``qrx_nco``, four ``qrx_mixer``, ``qrx_boxcar``, ``qrx_integrator``,
       ``qrx_calib``
   * - ``qrx_calib``
     - clk_half, clk_qtr
     - ``qrx_stats``, ``qrx_solver``, two ``qrx_stat_mem``, one
       ``qrx_kernel_mem``
   * - ``qrx_clock_gate``
     - any
     - wrapper of the kit's ICG cell
   * - ``qrx_clock_mux``
     - any
     - wrapper of the clock multiplexer
   * - ``qrx_sync``
     - any
     - two-flop synchronizer wrapper
   * - ``qrx_reset_sync``
     - clk_smp, hclk
     - reset synchronizer: asynchronous assertion, release on its clock,
       then one retiming flip-flop

Conventions
-----------

Every register is written in ``always_ff @(posedge clk)``, with a
synchronous active-high reset named after its domain (``smp_rst``,
``half_rst``, ``qtr_rst``, ``h_rst``). Registers whose contents need no
reset (datapath pipelines, holding registers of crossings) have none. No
ASAP7 scan flip-flop has an asynchronous reset, so only the first two
flip-flops of ``qrx_reset_sync`` use one.

Clock gates are instances of ``qrx_clock_gate`` with the test enable on
``scan_en``. Every gate's enable includes its domain's reset, so gated
registers see edges while in reset. The gate of a register without a reset
(a holding register of a crossing) is enabled by its load alone, so that the
register is never loaded in reset.

Every crossing between the three synchronous clocks is launched from a
register and captured by a register, with the data held for at least one
period of the slower clock. Every crossing into or out of ``hclk`` goes
through ``qrx_sync`` with held data.

``clk_half`` and ``clk_qtr`` leave the same root as ``clk_smp`` through clock
gates of the same cell, so in zero-delay simulation, RTL and netlist alike,
all three rise in the same time step before any register takes its new
value, as in silicon. Up to release 2.2 the divided clocks came from divider
flip-flops and rose after the ``clk_smp`` registers of the same edge had
changed, so a ``clk_smp`` register that is captured in ``clk_half`` or
``clk_qtr`` changes only at ``clk_smp`` edges that the capturing clock does
not share. The RTL keeps that rule, and it costs nothing now.

While ``rst_n`` is low the phase count is held at zero and both divided
clocks stay low. On release they restart at the 4th ``clk_smp`` edge with
``clk_half`` and ``clk_qtr`` rising on the same edge. ``half_rst`` and
``qtr_rst`` are ``clk_smp`` registers, so they are known from the first edge
of a reset. They fall after the 9th edge after release, which neither
divided clock passes, after three ``clk_half`` and two ``clk_qtr`` edges in
reset. ``smp_rst`` falls at the 14th ``clk_smp`` edge after release.

Core boundary
-------------

``qrx_core`` has these ports besides the sample, shot and result ports of
the top.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - signal
     - clock
     - meaning
   * - ``clk_smp``, ``clk_half``, ``clk_qtr``
     - 
     - clock roots after the root clock gates
   * - ``scan_en``
     - 
     - test enable of the clock gates
   * - ``smp_rst``, ``half_rst``, ``qtr_rst``
     - own
     - synchronous resets, active high
   * - ``core_ready``
     - clk_smp
     - shots are accepted only while 1
   * - ``cfg_freq[32*TONES-1:0]``, ``cfg_phase[32*TONES-1:0]``,
       ``cfg_scale[5*TONES-1:0]``, ``cfg_win_m1[6:0]``,
       ``cfg_shots_log2[4:0]``
     - clk_smp
     - settings of the last completed register copy (registers)
   * - ``cfg_abandon``, ``cfg_clear``
     - clk_smp
     - one-cycle pulses from a register copy that carries ``CTRL.ABANDON``
       or ``CTRL.CLEAR``
   * - ``st_cal_active``, ``st_solving``, ``st_ignored``, ``st_refused``,
       ``st_ground_count[7:0]``, ``st_excited_count[7:0]``,
       ``st_ignored_count[15:0]``, ``st_refused_count[15:0]``
     - clk_smp
     - status for ``STATUS``, ``SHOT_IGNORED`` and ``SHOT_REFUSED``
   * - ``st_threshold[40*TONES-1:0]``
     - clk_smp
     - live thresholds
   * - ``st_kstat[24*TONES-1:0]``
     - clk_qtr
     - per tone ``{zero[7:0], saturated[7:0], 4'b0, bits[3:0]}`` of the last
       completed solve
   * - ``kernel_done_toggle``
     - clk_smp
     - changes once at the end of every solve, when all tones are done

Tone slice and calibration unit
-------------------------------

Inside each ``qrx_tone`` the front end passes bins to ``qrx_calib`` and
reads the kernel from it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - signal
     - clock
     - meaning
   * - ``bin_toggle``
     - clk_smp
     - changes when a new bin is presented; the fields below change at the
       same edge and are held for 16 cycles
   * - ``bin_i[15:0]``, ``bin_q[15:0]``
     - clk_smp
     - the bin, signed
   * - ``bin_index[6:0]``
     - clk_smp
     - bin number within its window
   * - ``bin_cal``, ``bin_state``, ``bin_first``, ``bin_last``
     - clk_smp
     - the bin belongs to a calibration shot; its state (0 ground, 1
       excited); the shot is the first of its state in this calibration; the
       bin is the last bin of the last calibration shot
   * - ``cal_k[4:0]``, ``cal_win_m1[6:0]``, ``cal_scale[4:0]``
     - clk_smp
     - settings latched by the calibration, steady from its first shot until
       ``kernel_seq`` changes
   * - ``live_half``
     - clk_smp
     - kernel half that the integrator reads; the solver writes the other
   * - ``kr_en``, ``kr_addr[6:0]``
     - clk_smp
     - kernel read request, straight from registers
   * - ``kr_data[63:0]``
     - clk_smp
     - kernel word, valid after the edge that took ``kr_en``
   * - ``kernel_seq``
     - clk_qtr
     - changes when this tone's idle half and threshold are written
   * - ``shadow_threshold[39:0]``
     - clk_qtr
     - threshold of the last solve, steady while ``kernel_seq`` is steady
   * - ``kstat_bits[3:0]``, ``kstat_saturated[7:0]``, ``kstat_zero[7:0]``
     - clk_qtr
     - solver statistics of the last completed solve

The kernel write happens on a ``clk_qtr`` edge, which is also a ``clk_smp``
edge. When ``kr_en`` is high with ``kr_addr`` equal to the write address at
that edge, the write enable to the macro is dropped and the solver repeats
the write at its next cycle, so a read and a write of one word never meet
in one cycle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - wrapper
     - macro
     - word
   * - ``qrx_stat_mem`` (sum)
     - ``fakeram_256x64``
     - address ``{state, bin}``; [31:0] ``SI``, [63:32] ``SQ``
   * - ``qrx_stat_mem`` (power)
     - ``fakeram_256x64``
     - address ``{state, bin}``; [47:0] ``PW``, [63:48] zero
   * - ``qrx_kernel_mem``
     - ``fakeregfile_128x64``
     - address ``bin``; half 0 in [31:0] and half 1 in [63:32], each
       ``{wQ[15:0], wI[15:0]}``

The simulation models (``rtl/macros``) write whole words into the statistics
macro and only the bits that the write mask selects into the kernel macro.
The kernel model returns X in the read data for a read of a word that is
written at the same edge.
