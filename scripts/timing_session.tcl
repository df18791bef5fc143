set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

foreach name {CHECK_DB CHECK_CORNER CHECK_GRADE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
if { $corner ni {SS FF} } {
  error "CHECK_CORNER is $corner, not SS or FF"
}
set speed_grade $::env(CHECK_GRADE)
set grade_sdc $root/constraints/qrx_func_$speed_grade.sdc
if { ![file exists $grade_sdc] } {
  error "CHECK_GRADE is $speed_grade, which has no constraints/[file tail $grade_sdc]"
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
# the memories have a typical view only, which the constraints derate by 10%
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

source $root/scripts/read_layout.tcl

set ::clock_tree_built 1
read_sdc $grade_sdc

# parasitics: the given SPEF, else extraction of a routed layout, else placement estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" } {
  if { ![file exists $::env(CHECK_SPEF)] } {
    error "no SPEF $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from [file tail $::env(CHECK_SPEF)]"
} elseif { $routed } {
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # The router's timer sees an extraction only once it is read back as SPEF, so it goes
  # through a scratch file, which OpenROAD's timer reads the same way.
  set extracted [file join $root build checks parasitics [pid]_$corner.spef]
  file mkdir [file dirname $extracted]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "timing: [file tail $database] at $corner, [file tail $grade_sdc], parasitics $parasitics"

sta::find_timing

# late arrival of the rising clock edge, in ps from the clk_smp port edge
proc clock_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr { [$path arrival] * 1e12 }]
}

# registers that generate a divided clock belong to the tree above it
set clock_generators [dict create]
set register_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set register_pins [get_full_name $pin] 1
}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    foreach source [get_property $clock sources] {
      foreach start [sta::get_fanin -to $source -startpoints_only -flat] {
        dict set clock_generators [get_full_name $start] 1
      }
      # and so do the registers on the root net ahead of a root clock gate (the phase count),
      # found up through the buffers that the tree builder put in front of the gate
      set net [get_nets -quiet -of_objects [get_pins -quiet "[get_full_name [get_cells -of_objects $source]]/CLK"]]
      while { $net ne "" } {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if { [dict exists $register_pins [get_full_name $load]] } {
            dict set clock_generators [get_full_name $load] 1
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

# register and memory clock pins of one clock, clock generators aside
proc clock_sinks { clock } {
  global clock_generators
  set sinks [dict create]
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if { $clock in [lmap found [get_property $pin clocks] { get_name $found }] } {
      lappend pins $pin
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"]] {
    if { [get_property $pin direction] eq "input" && $clock in [lmap c [get_property $pin clocks] { get_name $c }] } {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    if { ![dict exists $clock_generators [get_full_name $pin]] } {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return [dict values $sinks]
}
