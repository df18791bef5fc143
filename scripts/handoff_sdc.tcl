# run in OpenROAD, once for each mode and corner, and in func mode for each speed grade
# (HANDOFF_GRADE); QRX_BLOCK names the block, qrx unless set

set root [file normalize [file join [file dirname [info script]] ..]]
set block_name [expr { [info exists ::env(QRX_BLOCK)] && $::env(QRX_BLOCK) ne "" ? $::env(QRX_BLOCK) : "qrx" }]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

foreach name {HANDOFF_MODE HANDOFF_CORNER RESULTS_DIR SIGNOFF_OUT HANDOFF_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if { $corner ni {SS FF} } {
  error "HANDOFF_CORNER is $corner, not SS or FF"
}

# The functional constraints differ by speed grade and their files carry it in the name. The
# shift constraints are the same at both grades, so one file serves both.
switch -- $mode {
  func {
    if { ![info exists ::env(HANDOFF_GRADE)] || $::env(HANDOFF_GRADE) eq "" } {
      error "HANDOFF_GRADE is not set"
    }
    set speed_grade $::env(HANDOFF_GRADE)
    if { ![string is integer -strict $speed_grade] } {
      error "HANDOFF_GRADE is $speed_grade, not a grade such as 1200"
    }
    set source_sdc constraints/qrx_func_$speed_grade.sdc
    set output_name ${block_name}_func_${speed_grade}_$corner.sdc
    set mode_text [format "func mode at the %.1f GHz speed grade" [expr { $speed_grade / 1000.0 }]]
  }
  shift {
    set source_sdc constraints/qrx_shift.sdc
    set output_name ${block_name}_shift_$corner.sdc
    set mode_text "shift mode, the same at both speed grades,"
  }
  default {
    error "HANDOFF_MODE is $mode, not func or shift"
  }
}
set netlist [file normalize $::env(RESULTS_DIR)/6_final.v]
set spef [file normalize $::env(SIGNOFF_OUT)/parasitics/$corner.spef]
set signoff_libraries [file normalize $::env(SIGNOFF_OUT)/liberty]
set output [file normalize $::env(HANDOFF_DIR)/$output_name]
foreach path [list $root/$source_sdc $netlist $spef] {
  if { ![file exists $path] } {
    error "no $path"
  }
}

# cell views
# The timing helper leaves out the register clock pins of blocks, which it finds among the
# LEF masters, so the masters are read as in the layout.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# libraries of this corner only
# Sign-off times with copies of the sequential libraries, kept in its output folder, in which
# the clock gates' clock arc has no condition. A copy found there is read in place of the kit's
# file, because with the kit's own the gated registers lose their clock in shift mode.
set library_dir $platform/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
lappend libraries fakeram_256x64.lib fakeregfile_128x64.lib
foreach library $libraries {
  set path [file normalize $library_dir/$library]
  if { [file exists $signoff_libraries$path] } {
    set path $signoff_libraries$path
  }
  read_liberty $path
}

read_verilog $netlist
link_design $block_name
read_spef $spef

# record every constraint that the mode's file sets, with the file and line it came from
namespace eval ::handoff {
  variable calls {}
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense
    set_case_analysis unset_case_analysis set_logic_zero set_logic_one set_logic_dc
    set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_max_transition set_max_capacitance set_max_fanout set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_clock_gating_check set_data_check
    set_max_time_borrow set_min_pulse_width set_ideal_network set_ideal_latency
    set_ideal_transition set_operating_conditions set_wire_load_model group_path
    set_units set_resistance
  }
  # exceptions copy their written reason with them
  variable exceptions {
    set_case_analysis unset_case_analysis set_logic_zero set_logic_one set_logic_dc
    set_multicycle_path set_false_path set_max_delay set_min_delay set_disable_timing
    set_clock_groups set_clock_sense set_sense
  }
  namespace eval real {}
}

foreach command $::handoff::commands {
  if { [info commands ::$command] eq "" } {
    continue
  }
  rename ::$command ::handoff::real::$command
  proc ::$command { args } [format {
    set frame [info frame -1]
    if { [dict get $frame type] ne "source" } {
      error "%1$s was not called from a constraint file"
    }
    if { [string match $::root/constraints/* [file normalize [dict get $frame file]]] } {
      lappend ::handoff::calls [list %1$s [dict get $frame file] [dict get $frame line] $args]
    }
    uplevel 1 [linsert $args 0 ::handoff::real::%1$s]
  } $command]
}

set ::clock_tree_built 1
set here [pwd]
cd $root
source $source_sdc
cd $here

foreach command $::handoff::commands {
  if { [info commands ::handoff::real::$command] ne "" } {
    rename ::$command {}
    rename ::handoff::real::$command ::$command
  }
}
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    error "the constraints leave [get_name $clock] ideal on the built tree"
  }
}

# the timer keeps the nets it reduced for the helper's arrivals until the parasitics are read again
read_spef $spef

# names of object lists as SDC
proc object_type { word } {
  if { [llength $word] == 0 } {
    return ""
  }
  set types {}
  foreach item $word {
    if { ![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> type] } {
      return ""
    }
    dict set types $type 1
  }
  if { [dict size $types] != 1 } {
    error "a list mixes objects of the kinds [dict keys $types]"
  }
  return [lindex [dict keys $types] 0]
}

# a query with its patterns in one braced word, which keeps bus brackets from substitution
proc query { command names } {
  foreach name $names {
    if { [regexp {[\s{}\\"]} $name] } {
      error "$command: the name '$name' needs quoting"
    }
  }
  if { [llength $names] == 1 && ![regexp {[][$;]} [lindex $names 0]] } {
    return "\[$command [lindex $names 0]\]"
  }
  return "\[$command {[join $names]}\]"
}

set bus_widths [dict create]
foreach port [get_ports *] {
  if { [regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> base] } {
    dict incr bus_widths $base
  }
}

# ports by bus where every bit is named
proc port_names { ports } {
  global bus_widths
  set names [lsort -unique -dictionary [lmap port $ports { get_full_name $port }]]
  foreach {list_query pattern} {all_inputs {[all_inputs]} all_outputs {[all_outputs]}} {
    if { $names eq [lsort -unique -dictionary [lmap port [$list_query] { get_full_name $port }]] } {
      return $pattern
    }
  }
  set bits [dict create]
  foreach name $names {
    if { [regexp {^(.*)\[[0-9]+\]$} $name -> base] } {
      dict incr bits $base
    }
  }
  set words {}
  foreach name $names {
    if { [regexp {^(.*)\[[0-9]+\]$} $name -> base] && [dict get $bits $base] == [dict get $bus_widths $base] } {
      lappend words "$base\[*\]"
    } else {
      lappend words $name
    }
  }
  return [query get_ports [lsort -unique -dictionary $words]]
}

proc render { word } {
  set type [object_type $word]
  switch -- $type {
    "" {
      return [list $word]
    }
    Port {
      return [port_names $word]
    }
    Pin {
      return [query get_pins [lsort -dictionary [lmap pin $word { get_full_name $pin }]]]
    }
    Clock {
      return [query get_clocks [lsort -dictionary [lmap clock $word { get_name $clock }]]]
    }
    Instance {
      return [query get_cells [lsort -dictionary [lmap cell $word { get_full_name $cell }]]]
    }
    Net {
      return [query get_nets [lsort -dictionary [lmap net $word { get_full_name $net }]]]
    }
    LibertyCell {
      return [query get_lib_cells [lsort -dictionary [lmap cell $word { string cat */ [get_name $cell] }]]]
    }
    default {
      error "no SDC form for a list of $type objects"
    }
  }
}

# the comment that stands right above a constraint, past the lines that only set variables
set source_lines [dict create]
proc comment_above { file line } {
  global source_lines
  if { ![dict exists $source_lines $file] } {
    set channel [open $file]
    dict set source_lines $file [split [read $channel] \n]
    close $channel
  }
  set lines [dict get $source_lines $file]
  set starts [lmap call $::handoff::calls {
    if { [lindex $call 1] ne $file } continue
    lindex $call 2
  }]
  set found {}
  for { set number [expr { $line - 1 }] } { $number >= 1 } { incr number -1 } {
    set text [string trim [lindex $lines $number-1]]
    if { $text eq "" } {
      break
    }
    if { [string index $text 0] eq "#" } {
      set found [linsert $found 0 $number]
      continue
    }
    if { [llength $found] || $number in $starts } {
      break
    }
  }
  return $found
}

# late arrival for -max and early for -min, at the edge that the delay refers to
proc reference_arrival { pin clock side edge } {
  set clocks [lmap one [get_property $pin clocks] { get_name $one }]
  if { $clocks ne [list $clock] } {
    error "[get_full_name $pin] is reached by [join $clocks {, }], not by $clock alone"
  }
  set arrival [get_property $pin arrival_${side}_$edge]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    error "no $side $edge arrival of $clock at [get_full_name $pin]"
  }
  return $arrival
}

# An input or output delay with its reference pin replaced by that pin's arrival, as
# {clock pin ports notes lines}. The timer takes the late arrival at the reference pin for
# -max and the early one for -min. An input delay counts forward from it, so the arrival is
# added. An output delay counts back from the capturing edge, which the reference pin moves
# by the arrival, so the arrival is subtracted.
proc resolve_delay { command arguments } {
  set clock ""
  set reference ""
  set sides {}
  set edge rise
  set kept {}
  set values {}
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
        set clock [get_name [expr { [object_type $clock] eq "Clock" ? [lindex $clock 0] : [get_clocks $clock] }]]
        lappend kept -clock $clock
      }
      -reference_pin {
        set reference [lindex $arguments [incr index]]
        set reference [expr { [object_type $reference] eq "Pin" ? [lindex $reference 0] : [get_pins $reference] }]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -clock_fall {
        set edge fall
        lappend kept $word
      }
      -rise - -fall - -add_delay - -network_latency_included - -source_latency_included {
        lappend kept $word
      }
      default {
        if { [string index $word 0] eq "-" && ![string is double -strict $word] } {
          error "$command: option $word is not handled"
        }
        lappend values $word
      }
    }
  }
  if { [llength $values] != 2 || ![string is double -strict [lindex $values 0]] } {
    error "$command: expected a delay and a port list, got [llength $values] words"
  }
  lassign $values delay ports
  if { ![llength $sides] } {
    set sides {max min}
  }
  set target [render $ports]
  set notes {}
  set lines {}
  set sign [expr { $command eq "set_input_delay" ? 1 : -1 }]
  set relation [expr { $sign > 0 ? "after" : "before" }]
  foreach side $sides {
    set arrival 0.0
    set word [expr { $side eq "max" ? "late" : "early" }]
    if { $reference ne "" } {
      set arrival [reference_arrival $reference $clock $side $edge]
      lappend notes [format "-%s %g ps %s the %s arrival" $side $delay $relation $word]
    } else {
      lappend notes [format "-%s %g ps %s the clock edge at its source" $side $delay $relation]
    }
    lappend lines [format "%s %s -%s %.3f %s" $command [join $kept] $side [expr { $delay + $sign * $arrival }] $target]
  }
  return [list $clock $reference $target $notes $lines]
}

# each constraint with the comment above it in the source and the blank line before it
set entries {}
set written {}
set last ""
foreach call $::handoff::calls {
  lassign $call command file line arguments
  set comment [comment_above $file $line]
  if { $command in $::handoff::exceptions && ![llength $comment] } {
    error "$file:$line: $command has no written reason above it"
  }
  set first [expr { [llength $comment] ? [lindex $comment 0] : $line }]
  set gap 0
  if { $last ne "" } {
    set between [lrange [dict get $source_lines $file] [lindex $last 1] $first-2]
    set gap [expr { [lindex $last 0] ne $file || [lsearch -regexp $between {^\s*$}] >= 0 }]
  }
  set copied [lmap number $comment {
    if { [dict exists $written $file,$number] } continue
    dict set written $file,$number 1
    string trimleft [lindex [dict get $source_lines $file] $number-1]
  }]
  if { $command in {set_input_delay set_output_delay} } {
    lassign [resolve_delay $command $arguments] clock reference target notes lines
    lappend entries [dict create gap $gap comment $copied delay [list $command $clock $reference $target] \
      notes $notes lines $lines]
  } else {
    lappend entries [dict create gap $gap comment $copied delay {} notes {} \
      lines [list "$command [join [lmap word $arguments { render $word }]]"]]
  }
  set last [list $file $line]
}

set text [list "# generated by scripts/handoff_sdc.tcl from $source_sdc on the signed-off layout at $corner" \
  "# $mode_text at the $corner corner, times in ps and loads in fF" \
  "set_units -time ps -capacitance fF"]
set heading ""
set resolved 0
for { set index 0 } { $index < [llength $entries] } { incr index } {
  set entry [lindex $entries $index]
  if { [dict get $entry gap] } {
    lappend text ""
  }
  lappend text {*}[dict get $entry comment]
  set delay [dict get $entry delay]
  if { [llength $delay] } {
    lassign $delay command clock reference target
    set previous [expr { $index > 0 ? [dict get [lindex $entries $index-1] delay] : "" }]
    if { $delay ne $previous || [dict get $entry gap] || [llength [dict get $entry comment]] } {
      if { $reference ne "" && [list $clock $reference] ne $heading } {
        set pin_name [get_full_name $reference]
        lappend text [format "# port budgets at %s count from the %s clock pin nearest the mean arrival (%.3f ps)," \
            $corner $clock [mean_clock_arrival $clock]] \
          [format "# %s, with a late arrival of %.3f ps and an early one of %.3f ps" $pin_name \
            [reference_arrival $reference $clock max rise] [reference_arrival $reference $clock min rise]]
        set heading [list $clock $reference]
      }
      # one note for the port group, from every delay that follows on the same ports
      set notes {}
      for { set next $index } { $next < [llength $entries] } { incr next } {
        set other [lindex $entries $next]
        if { [dict get $other delay] ne $delay || ($next > $index && ([dict get $other gap] || [llength [dict get $other comment]])) } {
          break
        }
        lappend notes {*}[dict get $other notes]
      }
      lappend text "# [join $notes {, }]"
    }
    if { $reference ne "" } {
      incr resolved [llength [dict get $entry lines]]
    }
  }
  lappend text {*}[dict get $entry lines]
}

# the file must stand alone
foreach line $text {
  if { [regexp {^\s*(source|at_mean_arrival|mean_clock_arrival)\M} $line] || [regexp {_[0-9a-f]{8,}_p_[A-Za-z]+} $line] } {
    error "unresolved line in the hand-off constraints: $line"
  }
}
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $text \n]
close $channel
puts "hand-off constraints: $output, [llength $::handoff::calls] constraints, $resolved port delays resolved at $corner"
