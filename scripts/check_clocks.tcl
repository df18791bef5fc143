source [file join [file dirname [info script]] timing_session.tcl]

set skew_limit 80
set insertion_limits {clk_smp 350 clk_half 420 clk_qtr 420}
set synchronous {clk_smp clk_half clk_qtr}
set failures 0

proc report { ok name value limit detail } {
  global failures
  puts [format "%s %-26s %7.1f ps  limit %3d ps  %s" [expr { $ok ? "PASS" : "FAIL" }] $name $value $limit $detail]
  if { !$ok } {
    incr failures
  }
}

# arrivals at every sink
# The skew of a domain is the spread over all its sinks, which bounds every launch and capture pair.
# The phase count flip-flops are clocked on the common root, ahead of the gates, and are left out.
puts "clock generators left out: [join [lsort [dict keys $clock_generators]] {, }]"
set arrival [dict create]
set domain [dict create]
foreach clock {clk_smp clk_half clk_qtr hclk} {
  set sinks [clock_sinks $clock]
  if { [llength $sinks] == 0 } {
    error "clock $clock reaches no register"
  }
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set time [clock_arrival $pin]
    dict set arrival [get_full_name $pin] $time
    dict set domain [get_full_name $pin] $clock
    if { $earliest eq "" || $time < [lindex $earliest 0] } {
      set earliest [list $time [get_full_name $pin]]
    }
    if { $latest eq "" || $time > [lindex $latest 0] } {
      set latest [list $time [get_full_name $pin]]
    }
  }
  set skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
  report [expr { $skew <= $skew_limit }] "skew_${clock}_$corner" $skew $skew_limit \
    [format "%d sinks, %.1f to %.1f ps, earliest %s, latest %s" [llength $sinks] [lindex $earliest 0] \
      [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]
  if { [dict exists $insertion_limits $clock] } {
    set limit [dict get $insertion_limits $clock]
    report [expr { [lindex $latest 0] <= $limit }] "insertion_${clock}_$corner" [lindex $latest 0] $limit \
      "from the clk_smp port, [lindex $latest 1]"
  }
}

# crossing pairs
set paired_directions 0
# Endpoints come from the timer, which knows the capture clock. Their launch registers come
# from a structural fan-in search, because one path an endpoint would hide the others. The
# endpoints are copied out first, since a fan-in search frees the timer's path objects.
# Clock gate enables are left out, because the gate sits above the registers it feeds.
foreach launch $synchronous {
  foreach capture $synchronous {
    if { $launch eq $capture } {
      continue
    }
    set endpoints {}
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1] {
      lappend endpoints [list [get_property $path endpoint] [get_full_name [get_property $path endpoint_clock_pin]]]
    }
    set pairs [dict create]
    set gates 0
    set worst ""
    foreach endpoint $endpoints {
      lassign $endpoint data_pin capture_name
      if { ![dict exists $domain $capture_name] } {
        incr gates
        continue
      }
      foreach start [sta::get_fanin -to $data_pin -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if { ![dict exists $domain $start_name] || [dict get $domain $start_name] ne $launch } {
          continue
        }
        set skew [expr { [dict get $arrival $start_name] - [dict get $arrival $capture_name] }]
        dict set pairs "$start_name $capture_name" 1
        if { $worst eq "" || abs($skew) > abs([lindex $worst 0]) } {
          set worst [list $skew $start_name $capture_name]
        }
      }
    }
    set name "skew_${launch}_to_${capture}_$corner"
    # A direction that the timer finds no path in has nothing to measure. Endpoints that the
    # fan-in search cannot pair mean the search failed, and that fails the check.
    if { [dict size $pairs] == 0 } {
      set timed [expr { [llength $endpoints] - $gates }]
      report [expr { $timed == 0 }] $name 0 $skew_limit \
        [expr { $timed == 0 ? "no timed path from $launch to $capture, $gates gate enables left out" :
          "no register pairs found for $timed endpoints" }]
      continue
    }
    incr paired_directions
    lassign $worst skew start_name capture_name
    report [expr { abs($skew) <= $skew_limit }] $name [expr { abs($skew) }] $skew_limit \
      [format "%d pairs, %d gate enables left out, launch clocked %.1f ps %s capture: %s to %s" [dict size $pairs] $gates \
        [expr { abs($skew) }] [expr { $skew < 0 ? "before" : "after" }] $start_name $capture_name]
  }
}

if { $paired_directions == 0 } {
  puts "FAIL crossing_directions_$corner no direction between the synchronous clocks has register pairs"
  incr failures
}

puts "[expr { $failures ? "FAIL" : "PASS" }]: $failures clock figures missed at $corner"
exit [expr { $failures ? 1 : 0 }]
