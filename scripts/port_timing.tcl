# run in OpenSTA from the repository root, for one corner (PORT_CORNER) and one side:
# PORT_SIDE=flat times PORT_NETLIST with PORT_SPEF and PORT_SDC, PORT_SIDE=view times the view
# PORT_VIEW in a bench of its own with what the flat table PORT_FLAT recorded; QRX_BLOCK names
# the block, qrx unless set

set root [file normalize [file join [file dirname [info script]] ..]]
set block_name [expr { [info exists ::env(QRX_BLOCK)] && $::env(QRX_BLOCK) ne "" ? $::env(QRX_BLOCK) : "qrx" }]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file { name } {
  set path [setting $name]
  if { ![file exists $path] } {
    error "$name: no file $path"
  }
  return [file normalize $path]
}

set side [setting PORT_SIDE]
set corner [setting PORT_CORNER]
set table_path [setting PORT_TABLE]
if { $side ni {flat view} } {
  error "PORT_SIDE is $side, not flat or view"
}
if { $corner ni {SS FF} } {
  error "PORT_CORNER is $corner, not SS or FF"
}

# libraries of this corner only
# The kit's clock gates pass the clock only "when" ENA or SE is high, and OpenSTA then passes no
# edge where a case or a tie holds either one at 1, which leaves every register behind such a
# gate unclocked (all gated registers in shift mode). The SEQ libraries are read from copies
# without that condition, kept beside the table.
set library_dir $platform/lib/NLDM
set copies [file join [file dirname [file normalize $table_path]] liberty]
file mkdir $copies
foreach vt {RVT LVT SLVT} {
  set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set file [open $library_dir/$sequential]
  set text [read $file]
  close $file
  set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
  if { $removed == 0 } {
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

proc object_names { objects } {
  lmap object $objects { get_full_name $object }
}

# port name -> {direction clock}, clock name -> period, and the port environment as Tcl lines
set port_clock [dict create]
set periods [dict create]
set environment {}
set false_ports [dict create]

if { $side eq "flat" } {
  read_liberty $library_dir/fakeram_256x64.lib
  read_liberty $library_dir/fakeregfile_128x64.lib
  read_verilog [input_file PORT_NETLIST]
  link_design $block_name

  # The constraints are read with their port delays and clock uncertainty held back, because
  # every port is timed here from its clock's edge at the port, as a top level sees the block.
  # Drive, load and the global derates are applied and also kept for the view bench.
  set wrapped {set_input_delay set_output_delay set_clock_uncertainty set_driving_cell set_load
    set_input_transition set_timing_derate set_false_path}
  foreach command $wrapped {
    rename ::$command ::held_$command
  }
  proc port_delay { direction arguments } {
    set at [lsearch -exact $arguments -clock]
    if { $at < 0 } {
      error "a port delay without -clock: $arguments"
    }
    set clock [lindex $arguments $at+1]
    if { [regexp {_p_Clock$} $clock] } {
      set clock [get_name $clock]
    }
    foreach name [object_names [get_ports [lindex $arguments end]]] {
      if { [dict exists $::port_clock $name] && [lindex [dict get $::port_clock $name] 1] ne $clock } {
        error "port $name has delays on two clocks"
      }
      dict set ::port_clock $name [list $direction $clock]
    }
  }
  proc set_input_delay { args } { port_delay input $args }
  proc set_output_delay { args } { port_delay output $args }
  proc set_clock_uncertainty { args } {}

  # port objects become names, so that the bench can apply the line to its own ports
  proc kept { command arguments } {
    set words [list $command]
    foreach word $arguments {
      if { [regexp {_p_Port$} [lindex $word 0]] } {
        set word "\[get_ports [list [object_names [get_ports $word]]]\]"
      } elseif { [regexp {^_[0-9a-f]+_p_} [lindex $word 0]] } {
        set word ""
      } else {
        set word [list $word]
      }
      if { $word eq "" } {
        return
      }
      lappend words $word
    }
    lappend ::environment [join $words]
  }
  foreach command {set_driving_cell set_load set_input_transition set_timing_derate} {
    proc $command { args } [format {
      kept %s $args
      uplevel 1 [linsert $args 0 held_%s]
    } $command $command]
  }

  # a false path on a port, in both directions of the check, leaves that port without an arc
  proc set_false_path { args } {
    if { [lsearch -regexp $args {^-(setup|hold|rise|fall|through)$}] < 0 } {
      foreach key {-from -to} {
        set at [lsearch -exact $args $key]
        if { $at >= 0 } {
          foreach object [lindex $args $at+1] {
            if { [regexp {_p_Port$} $object] } {
              dict set ::false_ports [get_full_name $object] 1
            }
          }
        }
      }
    }
    uplevel 1 [linsert $args 0 held_set_false_path]
  }

  set ::clock_tree_built 1
  set sdc [input_file PORT_SDC]
  cd $root
  source $sdc

  foreach command $wrapped {
    rename ::$command {}
    rename ::held_$command ::$command
  }
  if { [dict size $port_clock] == 0 } {
    error "the constraints set no port delay"
  }
  if { [llength $environment] == 0 } {
    error "the constraints set no drive or load"
  }

  # the SPEF after the constraints, because a load set after the first timing query is lost
  read_spef [input_file PORT_SPEF]
} else {
  set view [input_file PORT_VIEW]
  read_liberty $view
  set cell [lindex [get_lib_cells */$block_name] 0]
  if { $cell eq "" } {
    error "$view has no cell $block_name"
  }

  # clocks, drive and load as recorded by the flat run
  set file [open [input_file PORT_FLAT]]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      port {
        lassign $fields - name direction clock
        if { $clock ne "-" } {
          dict set port_clock $name [list $direction $clock]
        }
      }
      clock {
        lassign $fields - name period source
        dict set periods $name [list $period $source]
      }
      environment {
        lappend environment [lindex $fields 1]
      }
    }
  }
  close $file

  # bench netlist: the view alone, every pin on a port of the same name
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if { $direction ni {input output} } {
      continue
    }
    regsub {\[.*\]$} [$port name] {} name
    set range ""
    if { [$port is_bus] } {
      set indices {}
      set members [$port member_iterator]
      while { [$members has_next] } {
        regexp {\[([0-9]+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $iterator finish
  set bench [file rootname $table_path].v
  set file [open $bench w]
  puts $file "module ${block_name}_view_bench ("
  puts $file "  [join [lmap connection $connections { string trim [lindex [split $connection (] 1] ) }] ",\n  "]"
  puts $file ");"
  puts $file [join $declarations \n]
  puts $file "  $block_name u_block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $bench
  link_design ${block_name}_view_bench

  dict for {name clock} $periods {
    lassign $clock period source
    if { $source ne "-" } {
      create_clock -name $name -period $period [get_ports $source]
    }
  }
  set_propagated_clock [all_clocks]
  foreach line $environment {
    eval $line
  }
  # the view's arcs carry the block's own derates, so the top's derates stop at its pins
  set_timing_derate -cell_delay -early 1.0 $cell
  set_timing_derate -cell_delay -late 1.0 $cell
}

# every timed port from its clock's edge at the port
if { $side eq "flat" } {
  foreach clock [all_clocks] {
    set source -
    if { ![$clock is_generated] } {
      set sources [$clock sources]
      if { [llength $sources] == 1 } {
        set source [get_full_name [lindex $sources 0]]
      }
    }
    dict set periods [get_name $clock] [list [format %.3f [expr { [$clock period] * 1e12 }]] $source]
  }
}
dict for {name clocked} $port_clock {
  lassign $clocked direction clock
  if { ![dict exists $periods $clock] } {
    error "port $name is timed on $clock, which is not defined"
  }
  set port [get_ports $name]
  if { $direction eq "input" } {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# worst slack of the paths from an input or to an output, with the endpoint at the other end
proc worst_path { direction port side } {
  set key [expr { $direction eq "input" ? "-from" : "-to" }]
  set worst ""
  foreach end [find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if { [$end is_unconstrained] } {
      continue
    }
    set slack [expr { [$end slack] * 1e12 }]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set other [expr { $direction eq "input" ? [get_full_name [$end pin]] :
        [get_full_name [[[$end path] start_path] pin]] }]
      set worst [list $slack $other]
    }
  }
  return $worst
}

# Each figure is the arc that a top level, timing the port in one cycle of its clock, would
# need to see the same slack: setup and clock to output from the setup slack, hold and the
# least clock to output from the hold slack.
set file [open $table_path w]
dict for {name clock} $periods {
  puts $file [join [list clock $name {*}$clock] \t]
}
foreach line $environment {
  puts $file "environment\t$line"
}
foreach name [dict keys $false_ports] {
  puts $file "false\t$name"
}
set timed 0
foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} \
    [get_ports *]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { ![dict exists $port_clock $name] } {
    puts $file [join [list port $name $direction -] \t]
    continue
  }
  set clock [lindex [dict get $port_clock $name] 1]
  set period [lindex [dict get $periods $clock] 0]
  puts $file [join [list port $name $direction $clock] \t]
  incr timed
  if { $direction eq "input" } {
    set kinds {setup max hold min}
  } else {
    set kinds {max_output max min_output min}
  }
  foreach {kind path_side} $kinds {
    set worst [worst_path $direction $port $path_side]
    if { $worst eq "" } {
      puts $file [join [list figure $name $kind none] \t]
      continue
    }
    lassign $worst slack other
    set value [expr { $path_side eq "max" ? $period - $slack : ($kind eq "hold" ? -$slack : $slack) }]
    if { abs($value) < 0.005 } {
      set value 0.0
    }
    puts $file [join [list figure $name $kind [format %.2f $value] $other] \t]
  }
}
close $file
puts "port timing: $side at $corner, $timed timed ports, [file tail $table_path]"
