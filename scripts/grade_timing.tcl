# setup slack of a layout at one speed grade, by capturing clock and by unit

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

foreach name {CHECK_DB CHECK_CORNER CHECK_GRADE TIMING_TABLE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set check_grade $::env(CHECK_GRADE)
set sdc $root/constraints/qrx_func_$check_grade.sdc
if { ![file exists $sdc] } {
  error "no constraints $sdc for grade $check_grade"
}

# libraries of this corner only
set library_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach library [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_dir/$library
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

source $root/scripts/read_layout.tcl

# parasitics: the given SPEF, else placement estimates
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" } {
  read_spef $::env(CHECK_SPEF)
  set parasitics [file tail $::env(CHECK_SPEF)]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built [expr { [llength [get_cells -quiet -hierarchical -filter "ref_name =~ BUFx12f*"]] > 0 }]
read_sdc $sdc
puts "timing: [file tail $database], $corner, grade $check_grade, parasitics $parasitics, propagated clocks $::clock_tree_built"

# unit of an endpoint: its instance path with the tone index and the leaf left out
proc unit_of { pin } {
  set parts [split [get_full_name [get_cells -of_objects $pin]] /]
  set parts [lrange $parts 0 end-1]
  set unit {}
  foreach part $parts {
    regsub {^g_tone\[[0-9]+\]\.} $part {} part
    lappend unit $part
    if { [llength $unit] == 3 } {
      break
    }
  }
  if { $unit eq {} } {
    return top
  }
  return [join $unit /]
}

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 150]
set table [open $::env(TIMING_TABLE) w]
puts $table "slack_ps\tclock\tunit\tstart\tend"
set clocks [dict create]
set units [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  set clock [get_name [get_property $end endpoint_clock]]
  set pin [get_property $end endpoint]
  set start [get_full_name [get_property $end startpoint]]
  if { [get_property $pin is_port] } {
    set unit port
  } else {
    set unit [unit_of $pin]
  }
  puts $table [format "%.1f\t%s\t%s\t%s\t%s" $slack $clock $unit $start [get_full_name $pin]]
  foreach {key store} [list $clock clocks "$clock $unit" units] {
    if { ![dict exists [set $store] $key] } {
      dict set $store $key [list $slack 0 0.0]
    }
    lassign [dict get [set $store] $key] worst count total
    if { $slack < $worst } { set worst $slack }
    if { $slack < 0 } {
      incr count
      set total [expr { $total + $slack }]
    }
    dict set $store $key [list $worst $count $total]
  }
}
close $table

puts "clock      worst_ps  failing  total_ps"
foreach clock [lsort [dict keys $clocks]] {
  lassign [dict get $clocks $clock] worst count total
  puts [format "%-10s %8.1f %8d %9.1f" $clock $worst $count $total]
}
foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
  if { ![dict exists $clocks $clock] } {
    puts [format "%-10s %8s %8d %9.1f" $clock ">150" 0 0.0]
  }
}
puts "clock      unit                                   worst_ps  failing"
foreach key [lsort [dict keys $units]] {
  lassign [dict get $units $key] worst count total
  puts [format "%-10s %-38s %8.1f %8d" {*}$key $worst $count]
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 \
  -fields {fanout cap slew}
