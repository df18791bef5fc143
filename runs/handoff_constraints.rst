Stand-alone hand-off constraints
================================

The constraints of both modes place the port budgets at the mean clock
arrival through the sign-off command's SDC helper, which they source from its
install path. The hand-off folder held copies of these two files.
Read alone in a fresh OpenSTA session, as an integrator would read them, they
leave every clock ideal, because the built tree is signalled by a Tcl
variable that only the flow and sign-off set, and they count the budgets from
the clock edge at the port. With that variable set, the helper still picks
other reference registers there, because it leaves the memories out by way of
the layout database, which a netlist-only session lacks.

Timing of the old copies alone, against sign-off's own figures on the same
netlist and parasitics, showed how far that moves the slack (SS).

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - copy of the mode file
     - hand-off file
   * - func, worst setup (ns)
     - +0.0332
     - +0.0412
     - +0.0332
   * - func, worst hold (ns)
     - +0.0296
     - +0.0472
     - +0.0296
   * - func, setup of the inputs on clk_smp (ns)
     - +0.1677
     - +0.2024
     - +0.1677
   * - func, hold of the inputs on clk_smp (ns)
     - +0.1104
     - +0.1631
     - +0.1104
   * - shift, setup of the inputs on scan_clk (ns)
     - +6.2329
     - +6.2783
     - +6.2329
   * - largest difference at one endpoint (ps)
     -
     - +249.6
     - 0.001

Resolved constraints
--------------------

``make handoff`` now writes one file for each mode and corner
(``qrx_func_SS.sdc``, ``qrx_func_FF.sdc``, ``qrx_shift_SS.sdc`` and
``qrx_shift_FF.sdc``) with ``scripts/handoff_sdc.tcl``. The script runs in
OpenROAD on the final netlist from ``ECO_RESULTS``, the Liberty of the corner
and sign-off's parasitics of that corner from ``SIGNOFF_OUT``. It sources the
mode file as sign-off does and records every constraint that it sets. Each
constraint is written out with its objects by name and with the comment that
stands above it in the source, so every exception keeps its reason. The
script stops on an exception without a comment.

Each input and output delay is written without its reference pin. The timer
takes the late arrival at the reference pin for ``-max`` and the early one for
``-min``, and adds it to an input delay and subtracts it from an output delay,
because an output delay counts back from the capturing edge that the
reference pin moves. Sign-off's own setup report at SS shows both, with the
hclk reference register at its late arrival of 0.2011 ns:

.. code-block:: text

   Startpoint: ahb_haddr[7] (input port clocked by hclk)
     0.0335    0.0026    0.2011 ^ u_ahb_regs/g_tone[2].phase[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
               1.2500    1.4511 v input external delay

   Endpoint: ahb_hrdata[28] (output port clocked by hclk)
               2.5000    2.5000   clock hclk (rise edge)
     0.0335    0.0026    2.7011 ^ u_ahb_regs/g_tone[2].phase[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
              -0.0750    2.6261   clock uncertainty
               0.0000    2.6261   clock reconvergence pessimism
              -1.1000    1.5261   output external delay

A comment above each port group in the hand-off file names the corner, the
register clock pin and its arrivals.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - corner
     - register nearest the mean
     - mean (ps)
     - late, early (ps)
   * - func
     - clk_smp
     - SS
     - ``u_core/g_tone[2].u_tone/u_nco/step_freq[0]$_DFF_P_``
     - 285.430
     - 310.116, 260.747
   * - func
     - clk_smp
     - FF
     - ``u_core/g_tone[1].u_tone/u_nco/cos0_address[4]$_DFF_P_``
     - 171.696
     - 184.778, 158.616
   * - func
     - hclk
     - SS
     - ``u_ahb_regs/g_tone[2].phase[2]$_SDFF_PP0_``
     - 183.356
     - 201.078, 165.642
   * - func
     - hclk
     - FF
     - ``u_core_link/copy_hold[127]$_DFF_P_``
     - 106.371
     - 115.619, 97.127
   * - shift
     - scan_clk
     - SS
     - ``u_core/g_tone[3].u_tone/u_calib/u_solver/stat_read$_SDFFE_PP0P_``
     - 303.739
     - 316.963, 270.504
   * - shift
     - scan_clk
     - FF
     - the same
     - 182.771
     - 191.780, 165.132

These are the registers that sign-off chose in its own sessions. The
arrivals differ by corner, and in functional mode so do the registers, so no
single file is exact at both corners. A ``-reference_pin`` that names the
register is standard SDC, but it would hold at both corners only in shift
mode, and it leaves the delay to the reader's own clock tree, so the files
carry numbers instead.

Comparison with sign-off
------------------------

``make check-handoff-sdc``, which ``make handoff`` also runs, reads each file
with ``scripts/compare_handoff_sdc.tcl`` in a fresh OpenSTA session that holds
only the Liberty of the corner, the final netlist, the file itself (by
``read_sdc``) and the corner's parasitics. It writes the same path reports as
sign-off and compares the worst setup and hold slack of every path group, of
the paths from inputs and to outputs on each clock, and of every endpoint with
the figures in sign-off's ``timing/MODE/CORNER`` folder (``setup.rpt``,
``hold.rpt`` and ``sta.tsv``). A missing report, group or figure, an
unparsed line or a difference over 1 ps fails it.

The run below was made on the signed-off layout and its sign-off run (SIGNOFF
PASS, setup +0.033 ns at SS, hold +0.015 ns in shift at FF, 62,883 placed
cells), with ``ECO_RESULTS`` and ``SIGNOFF_OUT`` set to their folders::

   make -j4 check-handoff-sdc ECO_RESULTS=... SIGNOFF_OUT=...

Slack in ns. The group figures come from the path reports, which round to
0.1 ps.

=====  ======  ===================  =========  =========  =========  =========
                                    setup                 hold
----------------------------------  --------------------  --------------------
mode   corner  group                sign-off   hand-off   sign-off   hand-off
=====  ======  ===================  =========  =========  =========  =========
func   SS      clk_smp              0.0332     0.0332     0.0435     0.0435
func   SS      clk_half             0.1748     0.1748     0.0296     0.0296
func   SS      clk_qtr              0.1632     0.1632     0.0455     0.0455
func   SS      hclk                 0.7175     0.7175     0.0564     0.0564
func   SS      path delay           0.1725     0.1725
func   SS      inputs on clk_smp    0.167655   0.167655   0.110445   0.110445
func   SS      outputs on clk_smp   0.251134   0.251134   0.105530   0.105530
func   SS      inputs on hclk       0.727987   0.727987   0.057210   0.057210
func   SS      outputs on hclk      0.717505   0.717505   0.117999   0.117999
func   SS      all endpoints        0.033227   0.033227   0.029621   0.029621
func   FF      clk_smp              0.3211     0.3211     0.0168     0.0168
func   FF      clk_half             0.5127     0.5127     0.0152     0.0152
func   FF      clk_qtr              0.4762     0.4762     0.0149     0.0149
func   FF      hclk                 0.9419     0.9419     0.0179     0.0179
func   FF      path delay           0.5522     0.5522
func   FF      inputs on clk_smp    0.321093   0.321093   0.046184   0.046184
func   FF      outputs on clk_smp   0.339455   0.339455   0.048132   0.048132
func   FF      inputs on hclk       0.941865   0.941864   0.024831   0.024831
func   FF      outputs on hclk      1.022033   1.022033   0.055291   0.055292
func   FF      all endpoints        0.321093   0.321093   0.014877   0.014877
shift  SS      scan_clk             6.0995     6.0995     0.0435     0.0435
shift  SS      path delay           2.7113     2.7113
shift  SS      inputs on scan_clk   6.232893   6.232892   0.045340   0.045341
shift  SS      outputs on scan_clk  6.099549   6.099550   0.108928   0.108928
shift  SS      all endpoints        2.711262   2.711262   0.043522   0.043522
shift  FF      scan_clk             6.4031     6.4031     0.0146     0.0146
shift  FF      path delay           2.8532     2.8532
shift  FF      inputs on scan_clk   6.452408   6.452408   0.014649   0.014649
shift  FF      outputs on scan_clk  6.403137   6.403138   0.048992   0.048992
shift  FF      all endpoints        2.853215   2.853215   0.014649   0.014649
=====  ======  ===================  =========  =========  =========  =========

The path delay group holds the paths under ``set_max_delay`` and has no hold
check. All 44,109 endpoint
checks in functional mode and 44,484 in shift mode were found on both sides,
and none differs by more than 0.001 ps.

To see the comparison fail, the shot input budget in a scratch copy of
``qrx_func_SS.sdc`` was raised by 10 ps (``-max 720.116`` to ``730.116``):

.. code-block:: text

   inputs on clk_smp        0.167655   0.157655    -10.0   0.110445   0.110445      0.0
   endpoints: 44109 at sign-off, 44109 with the hand-off constraints, largest difference -10.000 ps (max setup {u_core/u_window_ctrl/shot_pin$_DFF_P_/D})
     inputs on clk_smp setup: sign-off 0.1677 ns, hand-off 0.1577 ns, -10.0 ps
     endpoint max setup {u_core/u_window_ctrl/shot_pin$_DFF_P_/D}: -10.0 ps against sign-off
   FAIL: qrx_func_SS.sdc differs from sign-off's func SS timing in 2 figures

The same change on the sample inputs, whose paths are not the worst of their
group, failed on the endpoint check alone (-10.0 ps at
``u_core/u_sample_input/sample1_pin[3]$_DFF_P_/D``). A sign-off folder
without ``hold.rpt`` failed with ``FAIL: no report``, and one whose
``setup.rpt`` was cut after three paths failed because its worst no longer
matched sign-off's own figure.

Parasitics and libraries
------------------------

Sign-off extracts the layout afresh with OpenROAD and the kit's rules, with
its own via resistances. The kit has one set of rules, so its ``SS.spef``,
``TT.spef`` and ``FF.spef`` are the same file (52.08 pF of net capacitance).
The flow's ``6_final.spef`` is the router's own extraction of the same 68,342
nets, with 57.19 pF. The hand-off ``qrx_SS.spef`` and ``qrx_FF.spef`` are
both copies of the flow's file, so they are not sign-off's parasitics. The
port delays were resolved and the comparison was made on sign-off's files.
With the hand-off parasitics in their place, the same constraints gave the
following.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup (ns)
     - worst hold (ns)
     - largest group difference (ps)
     - largest endpoint difference (ps)
   * - func SS
     - +0.0283 (sign-off +0.0332)
     - +0.0281 (+0.0296)
     - -10.9 (path delay)
     - -41.8
   * - func FF
     - +0.3193 (+0.3211)
     - +0.0164 (+0.0149)
     - -6.3 (path delay)
     - -17.3
   * - shift SS
     - +2.7061 (+2.7113)
     - +0.0418 (+0.0435)
     - -5.6 (outputs, setup)
     - -41.8
   * - shift FF
     - +2.8510 (+2.8532)
     - +0.0164 (+0.0146)
     - +4.7 (inputs, hold)
     - -17.3

Sign-off also times with copies of the sequential libraries in which the ICG
cells' clock arc has no ``when`` condition, and the comparison reads them from
its output folder. With the kit's own files the functional figures are the
same, but in shift mode, where ``scan_en`` holds every clock gate's SE at 1,
OpenSTA passes no clock through the gates, and only 10,630 of the 44,484
endpoint checks remain.

Not checked
-----------

The TT corner has no hand-off file. The files were read by OpenSTA only, and
not by the sign-off command's own constraint checks. The comparison covers the
worst path of each endpoint, not every path.

Release layout
--------------

``make handoff`` ran again on the release layout, after the sign-off run
recorded in ``runs/signoff.csv``. All four files passed, and every endpoint
came within 0.008 ps of sign-off:

.. code-block:: text

   qrx_func_SS.log: endpoints: 44109 at sign-off, 44109 with the hand-off constraints, largest difference -0.001 ps
   qrx_func_FF.log: endpoints: 44109 at sign-off, 44109 with the hand-off constraints, largest difference +0.001 ps
   qrx_shift_SS.log: endpoints: 44484 at sign-off, 44484 with the hand-off constraints, largest difference +0.001 ps
   qrx_shift_FF.log: endpoints: 44484 at sign-off, 44484 with the hand-off constraints, largest difference -0.008 ps
