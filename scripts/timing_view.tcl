# run from the repository root with the router, once for each mode and corner
# VIEW_MODE func or shift, VIEW_CORNER SS or FF, VIEW_SDC the constraints of that mode,
# VIEW_SPEF the parasitics of that corner; QRX_BLOCK names the block, qrx unless set

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set block_name [expr { [info exists ::env(QRX_BLOCK)] && $::env(QRX_BLOCK) ne "" ? $::env(QRX_BLOCK) : "qrx" }]
set results [expr { [info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) :
  "$root/build/flow/results/asap7/$block_name/eco" }]
set handoff [expr { [info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) :
  $block_name eq "qrx" ? "$root/build/handoff" : "$root/build/$block_name/handoff" }]
file mkdir $handoff

if { ![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni {SS FF} } {
  error "VIEW_CORNER must be SS or FF"
}
if { ![info exists ::env(VIEW_MODE)] || $::env(VIEW_MODE) ni {func shift} } {
  error "VIEW_MODE must be func or shift"
}
if { ![info exists ::env(VIEW_SDC)] || ![file exists $::env(VIEW_SDC)] } {
  error "VIEW_SDC must name the constraints of the mode"
}
if { ![info exists ::env(VIEW_SPEF)] || ![file exists $::env(VIEW_SPEF)] } {
  error "VIEW_SPEF must name the parasitics of the corner"
}
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set name [expr { $mode eq "func" ? "${block_name}_$corner" : "${block_name}_${mode}_$corner" }]

# libraries of this corner only
# With a second corner loaded, the fast view would take the slow clock-to-output delays.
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

# layout and the parasitics that sign-off extracted for this corner
read_db $results/6_final.odb
if { [[ord::get_db_block] getName] ne $block_name } {
  error "$results/6_final.odb holds [[ord::get_db_block] getName], not $block_name"
}
read_spef $::env(VIEW_SPEF)

# constraints without the input driver
# The driving cell would be counted into every arc of the view, and the top sets its own.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
if { [regexp -line {^\s*set_driving_cell\s.*\\$} $text] } {
  error "a set_driving_cell line continues on the next line"
}
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if { $dropped == 0 } {
  error "no set_driving_cell line in $::env(VIEW_SDC)"
}
set view_sdc [file join $root build flow handoff ${name}.sdc]
file mkdir [file dirname $view_sdc]
set file [open $view_sdc w]
puts -nonewline $file $text
close $file

# global derates, which the clock-to-output arcs need below
set derate {}
foreach {line side factor} [regexp -all -inline -line {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $text] {
  dict set derate $side $factor
}
foreach line [regexp -all -inline -line {^\s*set_timing_derate\s[^\[]*$} $text] {
  if { ![regexp {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s*$} $line] } {
    error "a global derate other than -early or -late: $line"
  }
}
if { [lsort [dict keys $derate]] ne {early late} } {
  error "no global -early and -late derate in $::env(VIEW_SDC)"
}

set ::clock_tree_built 1
cd $root
read_sdc $view_sdc

# arcs that rest on the memories' typical-only views
# A data port whose paths reach a memory pin, and a clock port whose clock (or a clock divided
# from it) clocks a memory, which makes the period it can run at depend on the memories' paths.
set memories [get_cells -filter "ref_name =~ fake*"]
if { [llength $memories] == 0 } {
  error "no memory in the layout"
}
set memory_cells [dict create]
foreach cell $memories {
  dict set memory_cells [get_full_name $cell] 1
}
set clock_ports [dict create]
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
}
set estimate_pins [dict create]
# a divided clock is followed back through its root clock gate to the port
set waiting {}
foreach cell $memories {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      lappend waiting {*}[get_property $clock sources]
    }
  }
}
set seen [dict create]
while { [llength $waiting] } {
  set waiting [lassign $waiting source]
  if { [dict exists $seen [get_full_name $source]] } {
    continue
  }
  dict set seen [get_full_name $source] 1
  foreach start [get_fanin -to $source -startpoints_only -trace_arcs enabled] {
    set start_name [get_full_name $start]
    if { [dict exists $clock_ports $start_name] } {
      dict set estimate_pins $start_name "period"
    } elseif { $start_name ne [get_full_name $source] } {
      lappend waiting $start
    }
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  if { [dict exists $clock_ports $port_name] } {
    continue
  }
  if { [get_property $port direction] eq "input" } {
    set cells [get_fanout -from $port -endpoints_only -only_cells -trace_arcs enabled]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells -trace_arcs enabled]
  }
  foreach cell $cells {
    if { [dict exists $memory_cells [get_full_name $cell]] } {
      dict set estimate_pins $port_name "paths"
      break
    }
  }
}

set lib $handoff/$name.lib
set model $handoff/$name.model.lib
write_timing_model -library_name $name -cell_name $block_name $model

# corrections to the written model
# The writer derates its setup and hold checks but not its clock-to-output delays, which came
# out 5% short of flat timing. Every cell and net on those paths takes the global derate, so
# the late tables (groups without an sdf_cond) are scaled by the late factor and the early ones
# by the early factor.
# Every check and clock-to-output arc also gets a guard band against the sign-off timer, whose
# delays differ from the writer's by up to 2.4 ps on the port paths: it counts the slew of the
# constant select input of a root clock mux, which delays the clk_smp tree by 1.2 ps at SS.
# Checks are raised and late delays lengthened by the band, early delays shortened by it.
set guard_band 4.0
set late [dict get $derate late]
set early [dict get $derate early]

proc scale_values { line factor offset } {
  set parts [split $line \"]
  for { set at 1 } { $at < [llength $parts] } { incr at 2 } {
    set numbers [lmap value [split [lindex $parts $at] ,] {
      format %.2f [expr { [string trim $value] * $factor + $offset }]
    }]
    lset parts $at [join $numbers ,]
  }
  return [join $parts \"]
}

set file [open $model]
set lines [split [read $file] \n]
close $file
set out {}
set pin ""
set kind ""
set early_group 0
set table ""
set counts [dict create delay 0 check 0 estimate 0]
foreach line $lines {
  if { [regexp {^    pin\("([^"]+)"\)} $line -> pin] } {
  } elseif { [regexp {^\s*timing\(\)\s*\{} $line] } {
    set kind ""
    set early_group 0
  } elseif { [regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type] } {
    switch -glob -- $type {
      rising_edge - falling_edge { set kind delay }
      setup_* - hold_* { set kind check }
      minimum_period { set kind period }
      default { set kind other }
    }
    if { [dict exists $estimate_pins $pin] } {
      set reason [dict get $estimate_pins $pin]
      if { $reason eq "period" && $kind eq "period" } {
        lappend out "        /* estimate: the paths that bound this period include the memories' own */"
        dict incr counts estimate
      } elseif { $reason eq "paths" && $kind in {delay check} } {
        lappend out "        /* estimate: this arc passes through a memory */"
        dict incr counts estimate
      }
    }
  } elseif { [regexp {^\s*sdf_cond\s*:} $line] } {
    set early_group 1
  } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table] } {
    if { $kind eq "" } {
      error "a table before its timing_type in $model"
    }
    if { $kind eq "delay" } {
      dict incr counts delay
    } elseif { $kind eq "check" } {
      dict incr counts check
    }
  } elseif { [regexp {^\s*\}} $line] } {
    set table ""
  } elseif { $table ne "" && [string first \" $line] >= 0 && ![regexp {^\s*index_} $line] } {
    if { $kind eq "delay" && $table in {cell_rise cell_fall} } {
      set line [expr { $early_group ? [scale_values $line $early -$guard_band] :
        [scale_values $line $late $guard_band] }]
    } elseif { $kind eq "check" } {
      set line [scale_values $line 1.0 $guard_band]
    }
  }
  if { [regexp {^(\s*)comment\s*:} $line -> indent] } {
    set line "${indent}comment : \"Clock-to-output delays scaled by the derates $late and $early,\
      checks and clock-to-output delays with a guard band of $guard_band ps. Arcs marked\
      estimate rest on the typical-only memory views.\";"
  }
  lappend out $line
}
if { [dict get $counts delay] == 0 || [dict get $counts check] == 0 } {
  error "the model has [dict get $counts delay] delay and [dict get $counts check] check tables"
}
set file [open $lib w]
puts -nonewline $file [join $out \n]
close $file
file delete $model
puts "timing view: $lib, $mode at $corner, $dropped set_driving_cell line dropped,\
  [dict get $counts delay] delay and [dict get $counts check] check tables corrected,\
  [dict get $counts estimate] arcs marked as estimates"
