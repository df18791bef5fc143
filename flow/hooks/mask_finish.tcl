source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] mask_layout.tcl]
source [file join [file dirname [info script]] modes.tcl]

# the NETS entries of a DEF file by net name, and the text around them
proc def_nets { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if { $start < 0 || $end < 0 } {
    error "$path has no NETS section"
  }
  set entries [dict create]
  set header_end [string first \n $text [expr { $start + 1 }]]
  set body [string range $text [expr { $header_end + 1 }] $end]
  set position 0
  while { [regexp -start $position -indices -line {^\s*- (\S+)} $body match name_range] } {
    set name [string range $body {*}$name_range]
    set finish [string first " ;\n" $body [lindex $match 1]]
    dict set entries $name [string range $body [lindex $match 0] [expr { $finish + 2 }]]
    set position [expr { $finish + 3 }]
  }
  regexp {NETS (\d+) ;} [string range $text $start $header_end] - count
  if { [dict size $entries] != $count } {
    error "$path: [dict size $entries] net entries read of $count"
  }
  return [list [string range $text 0 $header_end] $entries [string range $text $end end]]
}

# splice the routed nets of the scratch session into the patched layout
set touched [read_list $::env(RESULTS_DIR)/6_0_touched.txt]
lassign [def_nets $::env(RESULTS_DIR)/6_0_patched.def] head patched tail
lassign [def_nets $::env(RESULTS_DIR)/6_0_scratch.def] - routed -
foreach name $touched {
  if { ![dict exists $routed $name] || ![dict exists $patched $name] } {
    error "net $name is missing from a DEF of the stage"
  }
  dict set patched $name [dict get $routed $name]
}
set spliced [open $::env(RESULTS_DIR)/6_0_spliced.def w]
puts -nonewline $spliced $head
foreach entry [dict values $patched] {
  puts -nonewline $spliced $entry
}
puts -nonewline $spliced $tail
close $spliced

# the spliced layout with timing
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set block [read_mask_layout $::env(RESULTS_DIR)/6_0_spliced.def]
read_sdc $::env(RESULTS_DIR)/6_0_base.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# the layers that changed
set base [dict create]
foreach row [read_list $::env(RESULTS_DIR)/6_0_base_layers.txt] {
  dict set base [lindex $row 0] [lrange $row 1 end]
}
set final [dict create]
foreach row [layer_digest $block] {
  dict set final [lindex $row 0] [lrange $row 1 end]
}
set allowed [layers_between M1 $::env(QRX_MASK_TOP_LAYER)]
set changed {}
foreach layer [lsort -unique [concat [dict keys $base] [dict keys $final]]] {
  if { ![dict exists $base $layer] || ![dict exists $final $layer]
       || [dict get $base $layer] ne [dict get $final $layer] } {
    lappend changed $layer
  }
}
puts "layers changed: [join $changed {, }]"
set outside {}
foreach layer $changed {
  if { $layer ni $allowed } {
    lappend outside $layer
  }
}
if { [llength $outside] } {
  error "layers changed outside M1 to $::env(QRX_MASK_TOP_LAYER): [join $outside {, }]"
}

# nets routed again and wire added by layer
set added [dict create]
foreach row [read_list $::env(RESULTS_DIR)/6_0_touched_before.txt] {
  lassign $row name lengths
  dict for {layer length} $lengths {
    dict set added $layer [expr { [dict exists $added $layer] ? [dict get $added $layer] - $length : -$length }]
  }
}
foreach name $touched {
  dict for {layer length} [wire_by_layer [$block findNet $name]] {
    dict set added $layer [expr { [dict exists $added $layer] ? [dict get $added $layer] + $length : $length }]
  }
}
set report [open $::env(REPORTS_DIR)/6_0_mask.txt w]
puts $report "nets routed again: [llength $touched]"
puts $report "layers changed: [join $changed {, }]"
puts $report "layer\tadded (um on metal, vias on cuts)"
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if { [dict exists $added $name] } {
    set format [expr { [$layer getType] eq "CUT" ? "%s\t%.0f" : "%s\t%.3f" }]
    puts $report [format $format $name [dict get $added $name]]
  }
}

# timing of the touched nets in both modes at both corners, on extracted parasitics, with
# the constraints as sign-off reads them
define_timing_modes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_mask.spef
read_spef $::env(RESULTS_DIR)/6_0_mask.spef
set ::clock_tree_built 1
set_mode func
source $::env(QRX_FUNC_SDC_FILE)
set_mode shift
source $::env(QRX_SHIFT_SDC_FILE)
set_mode func

proc worst_slack { pin delay scene } {
  set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set drivers [dict create]
foreach name $touched {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set drivers $name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      dict set drivers $name [get_ports [$bterm getName]]
    }
  }
}
set slacks [dict create]
foreach {mode slow fast} {func slow fast shift shift_slow shift_fast} {
  set_mode $mode
  dict for {name driver} $drivers {
    dict lappend slacks $name [worst_slack $driver max $slow] [worst_slack $driver min $fast]
  }
}
set_mode func
puts $report "\nnet\tfunc setup SS\tfunc hold FF\tshift setup SS\tshift hold FF (ps)"
foreach name $touched {
  if { [dict exists $slacks $name] } {
    puts $report [join [concat [list $name] [dict get $slacks $name]] \t]
  } else {
    puts $report "$name\tno driver"
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_0_mask.txt]
report_mode_hold "after the change"
report_worst_slack -max

# the final report and the GDS follow from these
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
