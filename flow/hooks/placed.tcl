write_def $::env(RESULTS_DIR)/3_place.def

# placement timing at the slow corner, per clock and the worst paths with their units
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report [format "%-10s %10s %12s %8s" clock wns_ps tns_ps failing]
set worst {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set paths [find_timing_paths -path_group $clock -corner slow -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  set top [find_timing_paths -path_group $clock -corner slow -path_delay max -group_path_count 10 \
    -endpoint_path_count 1]
  set wns [expr { [llength $top] ? [get_property [lindex $top 0] slack] : 0.0 }]
  puts $report [format "%-10s %10.1f %12.1f %8d" $clock $wns $tns [llength $paths]]
  foreach path $top {
    lappend worst [list [get_property $path slack] $clock \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

proc unit_of { name } {
  return [join [lrange [split $name /.] 0 end-2] /]
}
puts $report "\nten worst paths"
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
  lassign $path slack clock from to
  puts $report [format "%8.1f %-9s %s -> %s" $slack $clock [unit_of $from] [unit_of $to]]
  puts $report "         from $from"
  puts $report "         to   $to"
}
close $report
