export DESIGN_NAME     = qrx
export DESIGN_NICKNAME = qrx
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
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN       = 2
export POST_FLOORPLAN_TCL   = $(QRX_HOOKS)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(QRX_HOOKS)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export TAPCELL_TCL          = $(QRX_HOOKS)/tapcell.tcl
export PDN_TCL              = $(QRX_HOOKS)/pdn.tcl
export POST_PDN_TCL         = $(QRX_HOOKS)/floorplan_def.tcl

# routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY          = 0.58
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(QRX_HOOKS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(QRX_HOOKS)/placed.tcl

# a changed hook restarts the flow at the stage that runs it
QRX_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(QRX_RESULTS)/2_1_floorplan.odb: $(QRX_HOOKS)/floorplan.tcl $(QRX_HOOKS)/scan_swap.tcl
$(QRX_RESULTS)/2_4_floorplan_pdn.odb: $(QRX_HOOKS)/floorplan_def.tcl
$(QRX_RESULTS)/3_3_place_gp.odb: $(QRX_HOOKS)/scan_stitch.tcl $(QRX_HOOKS)/scan_domains.tcl
$(QRX_RESULTS)/3_5_place_dp.odb: $(QRX_HOOKS)/placed.tcl
