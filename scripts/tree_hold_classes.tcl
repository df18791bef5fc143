# hold cells of the tree stage by mode, end pin and the functional clocks of their path
# Run in the flow's environment on 4_cts.odb. Each hold cell counts once, for the worst hold
# path through it, in the mode where that path keeps the least slack.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow hooks modes.tcl]
load_design 4_cts.odb 4_cts.sdc
if { [info exists ::env(QRX_ESTIMATE_HOOK)] } {
  source $::env(QRX_ESTIMATE_HOOK)
}
define_timing_modes
estimate_parasitics -placement
source_timing_modes

set block [ord::get_db_block]

# functional clock of each register, from the functional mode
set_mode func
set domain [dict create]
foreach pin [all_registers -clock_pins] {
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  dict set domain [get_full_name [get_cells -of_objects $pin]] [lindex $names 0]
}

# worst hold path through a cell's output in one scene: slack, start and end
proc worst_through { pin scene } {
  set paths [find_timing_paths -path_delay min -through [get_pins $pin] -scenes $scene -group_path_count 1]
  if { [llength $paths] == 0 } {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set classes [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![regexp {^hold[0-9]+$} [$inst getName]] } {
    continue
  }
  incr total
  set best ""
  foreach {mode scene} {func fast shift shift_fast} {
    set_mode $mode
    set found [worst_through "[string map {\\ {}} [$inst getName]]/Y" $scene]
    if { $found ne "" && ($best eq "" || [lindex $found 0] < [lindex $best 1]) } {
      set best [list $mode {*}$found]
    }
  }
  set_mode func
  if { $best eq "" } {
    dict incr classes [list none - - -]
    continue
  }
  lassign $best mode slack start end
  set capture [expr { [dict exists $domain [file dirname $end]] ? [dict get $domain [file dirname $end]] : "port" }]
  set launch [expr { [dict exists $domain [file dirname $start]] ? [dict get $domain [file dirname $start]] : "port" }]
  if { [string match *u_macro* $end] } {
    set capture "memory"
  }
  dict incr classes [list $mode [regsub {\[[0-9]+\]$} [file tail $end] {}] $launch $capture]
}
puts "tree hold cells: $total"
foreach key [lsort [dict keys $classes]] {
  puts [format "tree hold class: %-6s %-6s %-9s -> %-9s %5d" {*}$key [dict get $classes $key]]
}

# spread of each synchronous clock at its registers and memories, late arrivals at SS, the
# phase count on the common root left out
set_mode func
foreach clock {clk_smp clk_half clk_qtr} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    if { $clock in [lmap found [get_property $pin clocks] { get_name $found }]
         && ![string match *u_clock_reset/phase* [get_full_name $pin]] } {
      set time [get_property $pin arrival_max_rise]
      if { $time ne "" } {
        lappend times $time
      }
    }
  }
  foreach pin [get_pins -quiet -hierarchical -filter "full_name =~ */u_macro/*clk"] {
    if { $clock in [lmap found [get_property $pin clocks] { get_name $found }] } {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set times [lsort -real $times]
  puts [format "tree clock spread: %-8s %5d sinks, %.1f to %.1f ps, %.1f ps" $clock [llength $times] \
    [lindex $times 0] [lindex $times end] [expr { [lindex $times end] - [lindex $times 0] }]]
}
