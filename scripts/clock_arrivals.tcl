# run from the repository root for one mode (CHECK_MODE) and corner (CHECK_CORNER) of a routed
# database (CHECK_DB) with its parasitics (CHECK_SPEF), and in func mode for one speed grade
# (CHECK_GRADE); prints the clock arrivals at every register and memory clock pin for the clock
# table of the integration notes, then each memory clock pin with its gate and its lead on the
# registers that drive the memory

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

foreach name {CHECK_DB CHECK_CORNER CHECK_MODE CHECK_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
if { $corner ni {SS FF} } {
  error "CHECK_CORNER is $corner, not SS or FF"
}
if { $mode ni {func shift} } {
  error "CHECK_MODE is $mode, not func or shift"
}
# the functional constraints differ by speed grade, the shift ones don't
set mode_sdc $root/constraints/qrx_shift.sdc
if { $mode eq "func" } {
  if { ![info exists ::env(CHECK_GRADE)] || $::env(CHECK_GRADE) eq "" } {
    error "CHECK_GRADE is not set"
  }
  set mode_sdc $root/constraints/qrx_func_$::env(CHECK_GRADE).sdc
  if { ![file exists $mode_sdc] } {
    error "CHECK_GRADE is $::env(CHECK_GRADE), which has no constraints/[file tail $mode_sdc]"
  }
}
if { ![file exists $::env(CHECK_SPEF)] } {
  error "no SPEF $::env(CHECK_SPEF)"
}

# libraries of this corner only
# The kit's clock gates pass the clock only "when" ENA or SE is high, and the timer then passes no
# edge through a gate whose SE is held at 1, so in shift mode every gated register would lose its
# clock. The SEQ libraries are read from copies without that condition.
set library_dir $platform/lib/NLDM
set copies [file join $root build arrivals liberty]
file mkdir $copies
foreach vt {RVT LVT SLVT} {
  set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set file [open $library_dir/$sequential]
  set text [read $file]
  close $file
  if { [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text] == 0 } {
    error "$sequential: no clock gate condition to remove"
  }
  set file [open $copies/$sequential w]
  puts -nonewline $file $text
  close $file
  foreach library [list \
      $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $copies/$sequential \
      $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

source $root/scripts/read_layout.tcl
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $::env(CHECK_SPEF)
sta::find_timing

# registers that generate a divided clock belong to the tree above it
set generators [dict create]
set register_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set register_pins [get_full_name $pin] 1
}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    foreach source [get_property $clock sources] {
      foreach start [sta::get_fanin -to $source -startpoints_only -flat] {
        dict set generators [get_full_name $start] 1
      }
      # and so do the registers on the root net ahead of a root clock gate (the phase count),
      # found up through the buffers that the tree builder put in front of the gate
      set net [get_nets -quiet -of_objects [get_pins -quiet "[get_full_name [get_cells -of_objects $source]]/CLK"]]
      while { $net ne "" } {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if { [dict exists $register_pins [get_full_name $load]] } {
            dict set generators [get_full_name $load] 1
          }
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if { [llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]] } {
          break
        }
        set net [get_nets -quiet -of_objects [get_pins "[get_full_name [get_cells -of_objects $driver]]/A"]]
      }
    }
  }
}

# register and memory clock pins of each clock
set sinks [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if { $name in [lmap found [get_property $pin clocks] { get_name $found }] } {
      lappend pins $pin
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"]] {
    if { [get_property $pin direction] eq "input" && $name in [lmap c [get_property $pin clocks] { get_name $c }] } {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    if { ![dict exists $generators [get_full_name $pin]] } {
      dict set sinks $name [get_full_name $pin] $pin
    }
  }
  if { ![dict exists $sinks $name] } {
    error "clock $name reaches no register"
  }
}

# rising edge arrival in ps from the edge at the clock's port, late with the derates as the clock
# check measures it, then without derates
proc arrivals { pins min_max } {
  set times {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    if { $path eq "NULL" } {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times [expr { [$path arrival] * 1e12 }]
  }
  return $times
}
proc spread { times } {
  set sum 0.0
  foreach time $times {
    set sum [expr { $sum + $time }]
  }
  return [format "%.1f %.1f %.1f" [tcl::mathfunc::min {*}$times] [expr { $sum / [llength $times] }] \
    [tcl::mathfunc::max {*}$times]]
}

set derated [dict create]
dict for {name pins} $sinks {
  dict set derated $name [spread [arrivals [dict values $pins] max]]
}
unset_timing_derate
sta::find_timing
puts "clock mode corner pins | late, derated: min mean max | no derate, late: min mean max | no derate, early: min mean max"
dict for {name pins} $sinks {
  puts [format "%-8s %-5s %s %5d | %s | %s | %s" $name $mode $corner [dict size $pins] [dict get $derated $name] \
    [spread [arrivals [dict values $pins] max]] [spread [arrivals [dict values $pins] min]]]
}

# memory clock pins apart from the registers, without derates
puts "clock mode corner pins | registers, late: min mean max | memories, late: min mean max | registers"
dict for {name pins} $sinks {
  set registers {}
  set memories {}
  foreach pin [dict values $pins] {
    if { [string match fake* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend memories $pin
    } else {
      lappend registers $pin
    }
  }
  set times [arrivals $registers max]
  set earliest [lsearch -exact $times [tcl::mathfunc::min {*}$times]]
  set latest [lsearch -exact $times [tcl::mathfunc::max {*}$times]]
  puts [format "%-8s %-5s %s %5d | %5d %s | %5d %s | earliest %s, latest %s" $name $mode $corner [dict size $pins] \
    [llength $registers] [spread $times] [llength $memories] \
    [expr { [llength $memories] ? [spread [arrivals $memories max]] : "-" }] \
    [get_full_name [lindex $registers $earliest]] [get_full_name [lindex $registers $latest]]]
}

# each memory clock pin with the tree net of its gate and its lead on the earliest register
# that drives the memory's inputs of that pin, without derates
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "no driver on [$net getName]"
}

# buffers between a net and the clock mux at its root
proc buffers_from_root { net } {
  set count 0
  set driver [net_driver $net]
  while { [regexp {^BUF} [[$driver getMaster] getName]] } {
    incr count
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $count
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "memory clock pin | clock | gate's tree net, buffers from the root, gate to pin | memory, late\
  | earliest launch, late | lead | launch register"
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach clock_iterm [$inst getITerms] {
    set clock_pin [[$clock_iterm getMTerm] getName]
    if { $clock_pin ni {clk rclk wclk} } {
      continue
    }
    set gate [net_driver [$clock_iterm getNet]]
    set tree [[$gate findITerm CLK] getNet]
    lassign [$clock_iterm getAvgXY] found pin_x pin_y
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr { (abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($dbu) }]
    set pin [get_pins "[$inst getName]/$clock_pin"]
    set arrival [lindex [arrivals [list $pin] max] 0]
    set clock [get_name [lindex [get_property $pin clocks] 0]]

    set inputs {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || $name in {clk rclk wclk} } {
        continue
      }
      if { $clock_pin eq "clk" || [string index $name 0] eq [string index $clock_pin 0] } {
        lappend inputs [get_pins "[$inst getName]/$name"]
      }
    }
    set starts {}
    foreach start [sta::get_fanin -to $inputs -startpoints_only -flat] {
      if { [get_property $start direction] eq "input" && [string match */CLK [get_full_name $start]] } {
        lappend starts $start
      }
    }
    if { [llength $starts] == 0 } {
      error "no register drives the inputs of [$inst getName] on $clock_pin"
    }
    set times [arrivals $starts max]
    set launch [tcl::mathfunc::min {*}$times]
    set start [lindex $starts [lsearch -exact $times $launch]]
    set launch_clock [get_name [lindex [get_property $start clocks] 0]]
    puts [format "%s | %s | %s, %d, %.1f um | %.1f | %.1f | %.1f | %s (%s)" [get_full_name $pin] $clock \
      [$tree getName] [buffers_from_root $tree] $distance $arrival $launch [expr { $launch - $arrival }] \
      [get_full_name $start] $launch_clock]
  }
}
