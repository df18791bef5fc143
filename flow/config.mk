# the block, qrx or qrx3, whose outline and floorplan stand in flow/BLOCK.mk
QRX_BLOCK ?= qrx
export DESIGN_NAME     = $(QRX_BLOCK)
export DESIGN_NICKNAME = $(QRX_BLOCK)
export PLATFORM        = asap7

QRX_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
QRX_HOOKS  := $(QRX_ROOT)/flow/hooks

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(QRX_ROOT)/build/synth/qrx.v
export SDC_FILE            ?= $(QRX_ROOT)/build/synth/qrx.sdc

# threshold voltages, the first gives flops, taps, ties and fill
export ASAP7_USE_VT = RVT LVT SLVT

# the platform appends SDF* and ICG* to its own list, which would stop repair from sizing scan flops
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDFL*

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
include $(QRX_ROOT)/flow/$(QRX_BLOCK).mk
export POST_FLOORPLAN_TCL   = $(QRX_HOOKS)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(QRX_HOOKS)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export TAPCELL_TCL          = $(QRX_HOOKS)/tapcell.tcl
export PDN_TCL              = $(QRX_HOOKS)/pdn.tcl
export POST_PDN_TCL         = $(QRX_HOOKS)/floorplan_def.tcl

# routing layers
# M1 holds the cell pins and the followpins, so routing starts on M2
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY          = 0.58
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(QRX_HOOKS)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL  = $(QRX_HOOKS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(QRX_HOOKS)/placed.tcl

# spare cells
# The grid of clusters stands with the outline in flow/BLOCK.mk.
# Each entry of the mix is kind, master, count and the tie of the inputs that the cluster
# leaves unused (low, high, or none for the ties themselves). No MUX2 exists in the library,
# so AO22 stands in for it. The hold buffers are delay cells, which the repair's DONT_USE
# keeps out of its own choice for their weak drive. A spare is wired by hand onto a short
# hop beside its load, where a delay cell pads more per cell than a buffer.
# The logic gates, inverters and buffers are SLVT, because a metal-only change can swap no
# threshold and a change path through LVT spares and 18 um wires misses 833 ps. The delay
# cells stay RVT, since they are there to add delay, and the ties have no timing arc.
# The clock gate's enable is tied high. With it tied low, the timing tools read the gated
# clock as constant in both modes, so the spare flops were unclocked and their chain hops
# untimed. The flip-flops' D is tied high: tied low, the equivalence check of sign-off left
# the next state of 42 spare flops on the divided clocks undecided, and tied high it proves
# every one.
export QRX_SPARE_REACH        = 18
# Clusters are planned per clock after global placement. A cluster is named spare_CC_NN, CC the
# index of its clock in QRX_SPARE_CLOCKS and NN its number in that clock, and it must stand
# among registers of that clock: at least QRX_SPARE_DOMAIN_MIN of them within the reach of its
# centre. At least QRX_SPARE_TARGET percent of each clock's registers lie within the reach of
# a cluster of their own clock.
export QRX_SPARE_CLOCKS       = clk_smp clk_half clk_qtr hclk
export QRX_SPARE_DOMAIN_MIN   = 8
export QRX_SPARE_TARGET       = 95
# Slack floors of a change of the trial's form, setup at SS and 833 ps in sign-off's slack (ps):
# D path from an ordinary driver, behind a full adder's sum output, from any driver class that
# no trial measured, and the worst path through the register's output (tap cost plus 10 ps).
# Each is the worst single change that the trials of releases 2.0 to 2.2 measured for its path,
# plus 10 ps. In the qrx full draw of release 2.2 the round trip to u_core_link/cfg_freq[108]
# cost 109.5 ps, and the tap on tone 0 u_stats/held_q[3] 62.6 ps.
# A register whose output loops back to its own D pays the tap cost on the D floor as well.
export QRX_SPARE_FLOOR_ORDINARY   = 119.5
export QRX_SPARE_FLOOR_SUM        = 215
export QRX_SPARE_FLOOR_UNMEASURED = 215
export QRX_SPARE_FLOOR_OUTPUT     = 72.6
export QRX_SPARE_TAP_COST         = 62.6
export QRX_SPARE_WIDTH        = 4.5
export QRX_SPARE_MIX          = flop SDFHx1_ASAP7_75t_L 4 high \
                                icg ICGx1_ASAP7_75t_L 1 high \
                                nand NAND2x1_ASAP7_75t_SL 2 low \
                                nor NOR2x1_ASAP7_75t_SL 2 high \
                                aoi AOI22x1_ASAP7_75t_SL 1 low \
                                oai OAI22x1_ASAP7_75t_SL 1 high \
                                xor XOR2x1_ASAP7_75t_SL 1 low \
                                mux AO22x1_ASAP7_75t_SL 2 low \
                                inv INVx1_ASAP7_75t_SL 2 low \
                                buf BUFx2_ASAP7_75t_SL 1 low \
                                buf BUFx4_ASAP7_75t_SL 1 low \
                                hold HB2xp67_ASAP7_75t_R 1 low \
                                hold HB4xp67_ASAP7_75t_R 1 low \
                                tielo TIELOx1_ASAP7_75t_L 1 none \
                                tiehi TIEHIx1_ASAP7_75t_L 1 none

# clock tree
export PRE_CTS_TCL            = $(QRX_HOOKS)/clock_tree.tcl
export QRX_CLOCK_DELAY_CELL   = BUFx4f_ASAP7_75t_L
# The three synchronous clocks leave the common root through gates of this cell, a strong ICG
# chosen from the SS Liberty at its load of one BUFx12f input and 6 fF of wire: 18.3 ps of delay
# and 15.3 ps of output slew at 25 ps of input slew, against 47.2 ps and 85.5 ps for ICGx1 and
# 27.4 ps and 26.6 ps for ICGx4. The tree builder puts a buffer in front of each divided gate.
export QRX_ROOT_GATE_CELL     = ICGx8DC_ASAP7_75t_SL
# The divided trees aim this far after the clk_smp mean at the tree stage, behind delay cells at
# their gates; clk_smp, the deepest tree, takes none. qrx3 may set its own in its block file,
# which is read above, so this is only a default.
export QRX_DIVIDED_AIM       ?= 0
# levels by which the registers of each divided clock that capture from clk_smp move up their tree
# Two levels on clk_half took 668 hold cells at the tree, against 563 with one. A tree net takes
# 6 registers at most (QRX_CROSSING_LIFT_LOADS): with no bound, up to 54 came onto one net, and
# 8 clock pins missed the 60 ps slew limit at TT; with 6, 576 hold cells came at the tree.
export QRX_CROSSING_LIFT      = clk_half 1 clk_qtr 1
export QRX_CROSSING_LIFT_LOADS = 6
# The memory clock gates drive the wire to their memory from a tree net up to 60 um away. With
# ICGx4 on the first release 2.3 trees the statistics memories of tone 1 and 2 on qrx3 came up to
# 36 ps after their targets, and their write data took 425 hold cells at the tree; with the
# root gates' cell 212, and the tree took 586 hold cells against 837 (qrx 482 against 576).
export QRX_MEMORY_CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_SL
# The memories are clocked this far ahead of the earliest register that writes them. With 25 ps
# the clk_half statistics memories came 70 ps ahead of their domain's mean, and its skew to 80.4 ps.
export QRX_MEMORY_CLOCK_LEAD  = 20
# and no more than this ahead of the latest register of their clock, 10 ps inside the 80 ps skew
# limit for what routing moves
export QRX_MEMORY_CLOCK_SPREAD = 70
export QRX_MEMORY_CLOCK_REACH = 30
# Leaf clusters of at most 16 sinks within 30 um. Left to the tree builder, the clk_qtr leaves
# held 9 sinks in one placement and 23 in the next, and the later tree took three times the
# hold cells at the tree stage.
export CTS_ARGS               = -root_buf BUFx12f_ASAP7_75t_L -max_skew 25 -sink_clustering_size 16 \
                                -sink_clustering_max_diameter 30 \
                                -buf_list {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# repair after the tree, with the constraints read again under a name the stage keeps
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(QRX_HOOKS)/clock_repair.tcl
export QRX_SDC_FILE          := $(SDC_FILE)
# repair and the ECO time each mode with its own constraints, the functional ones of the
# 1.2 GHz grade, which the layout is built for
export QRX_FUNC_SDC_FILE      = $(QRX_ROOT)/constraints/qrx_func_1200.sdc
export QRX_SHIFT_SDC_FILE     = $(QRX_ROOT)/constraints/qrx_shift.sdc
export SETUP_SLACK_MARGIN     = 10
# Repair keeps 20% of the slew limit in hand. Without it an inverter that setup repair put on the
# scan enable of the hclk readback registers drove 70 um at the end, and sign-off read 397 ps of
# slew at SS against 320 ps on ten SE pins.
export SLEW_MARGIN            = 20
export SKIP_BUFFER_REMOVAL    = 1
# Hold is repaired to 2 ps in each mode, the most by which a session of one corner read hold
# better than sign-off on its parasitics. The margin stands in the clocks' hold uncertainty
# (flow/hooks/modes.tcl), with 7 ps more on paths that the divided clocks launch, and the
# repair's own margin sits just below 0, where it pads no end that already meets it.
export QRX_HOLD_MARGIN        = 2
export HOLD_SLACK_MARGIN      = -0.01

# routing
export PRE_GLOBAL_ROUTE_TCL   = $(QRX_HOOKS)/route_layers.tcl

# hold ECO on the routed database, in both modes on its extracted parasitics
# Its margin is 6 ps. With 2 ps one shift-mode chain hop came out at 3.4 ps at sign-off, with
# 4 ps the first 1.2 GHz layout kept 4.08 ps, and with 5 ps the qrx layout of 37514fe added no
# cell at the ECO and kept 3.77 ps at sign-off, against the 4 ps asked for at FF.
export QRX_ECO_HOLD_UNCERTAINTY = 6
export QRX_ECO_HOLD_MARGIN    = -0.01
export QRX_VT_RECOVER_SLACK   = 80

# a changed hook restarts the flow at the stage that runs it
QRX_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(QRX_RESULTS)/2_1_floorplan.odb: $(QRX_HOOKS)/floorplan.tcl $(QRX_HOOKS)/scan_swap.tcl \
  $(QRX_ROOT)/flow/$(QRX_BLOCK).mk
$(QRX_RESULTS)/2_2_floorplan_macro.odb: $(QRX_HOOKS)/macros.tcl
$(QRX_RESULTS)/2_4_floorplan_pdn.odb: $(QRX_HOOKS)/floorplan_def.tcl
$(QRX_RESULTS)/3_3_place_gp.odb: $(QRX_HOOKS)/scan_stitch.tcl $(QRX_HOOKS)/scan_domains.tcl \
  $(QRX_HOOKS)/clock_unit.tcl $(QRX_HOOKS)/clock_query.tcl $(QRX_HOOKS)/global_place_pre.tcl \
  $(QRX_HOOKS)/global_place_post.tcl $(QRX_HOOKS)/spare_cells.tcl $(QRX_HOOKS)/spare_clocks.tcl \
  $(QRX_ROOT)/scripts/spare_plan.py
$(QRX_RESULTS)/3_5_place_dp.odb: $(QRX_HOOKS)/placed.tcl
$(QRX_RESULTS)/4_1_cts.odb: $(QRX_HOOKS)/clock_tree.tcl $(QRX_HOOKS)/clock_repair.tcl $(QRX_HOOKS)/clock_query.tcl \
  $(QRX_HOOKS)/modes.tcl $(QRX_HOOKS)/scan_order.tcl $(QRX_HOOKS)/scan_domains.tcl \
  $(QRX_ROOT)/tools/hooks/estimates.tcl
$(QRX_RESULTS)/5_1_grt.odb: $(QRX_HOOKS)/route_layers.tcl $(QRX_HOOKS)/modes.tcl \
  $(QRX_ROOT)/tools/hooks/estimates.tcl
