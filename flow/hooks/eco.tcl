source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] modes.tcl]

# both modes on the extracted parasitics, with the ECO's own hold margin
set ::qrx_hold_margin $::env(QRX_ECO_HOLD_UNCERTAINTY)
load_design 6_0_routed.odb 6_0_routed.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
define_timing_modes
read_spef $::env(RESULTS_DIR)/6_0_routed.spef
source_timing_modes
report_mode_hold "routed"
report_worst_slack -max

# threshold voltage recovery
# Setup repair swaps cells to SLVT wholesale: at global routing it changed the threshold of
# 2,251 cells while 3 endpoints missed its margin. A cell whose output keeps
# QRX_VT_RECOVER_SLACK of setup slack goes back to LVT, which has the same footprint, so no
# wire changes. Kept cells and the clock network stay as they are. The hold repair follows.
set recovered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] } {
    continue
  }
  set slower [$db findMaster ${base}_ASAP7_75t_L]
  set output [$inst getFirstOutput]
  if { $slower == "NULL" || $output == "NULL" || [$inst isDoNotTouch] || [regexp {^ICG} $base]
       || [[$output getNet] getSigType] == "CLOCK" } {
    continue
  }
  set slack [get_property [get_pins "[$inst getName]/[[$output getMTerm] getName]"] slack_max]
  if { $slack ne "" && $slack > $::env(QRX_VT_RECOVER_SLACK) } {
    replace_cell [get_cells [$inst getName]] [get_lib_cells */${base}_ASAP7_75t_L]
    incr recovered
  }
}
puts "threshold recovery: $recovered SLVT cells back to LVT"
report_worst_slack -max

# the pins of a net and where they stand
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]]
  }
  return [lsort $pins]
}

# hold repair
# Fill gives way while the standing cells are locked, so that only the new cells are
# legalized.
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before [$net getName] [net_pins $net]
  }
}
set standing {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    lappend standing $inst
  }
}

global_route -start_incremental

# electrical repair on the extracted parasitics
# Repair before routing reads slew on estimates. On the first release 2.3 layouts an inverter
# that setup repair put on the scan enable drove 12 pins across 35 um, and sign-off read 330 ps
# (qrx3) and 397 ps (qrx) of slew at SS against 320 ps.
repair_design -slew_margin 5 -verbose

repair_timing -hold -hold_margin $::env(QRX_ECO_HOLD_MARGIN) -verbose
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "hold ECO: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# extracted again on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef
report_mode_hold "after the ECO"
report_worst_slack -max

# the final report times the flow's constraints again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
