# run in OpenSTA, once for each hand-off constraint file; QRX_BLOCK names the block, qrx unless set

set block_name [expr { [info exists ::env(QRX_BLOCK)] && $::env(QRX_BLOCK) ne "" ? $::env(QRX_BLOCK) : "qrx" }]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

foreach name {HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNER RESULTS_DIR SIGNOFF_OUT COMPARE_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set sdc [file normalize $::env(HANDOFF_SDC)]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set netlist [file normalize $::env(RESULTS_DIR)/6_final.v]
set signoff_out [file normalize $::env(SIGNOFF_OUT)]
set timing $signoff_out/timing/$mode/$corner
set spef [expr { [info exists ::env(COMPARE_SPEF)] && $::env(COMPARE_SPEF) ne "" ?
  [file normalize $::env(COMPARE_SPEF)] : "$signoff_out/parasitics/$corner.spef" }]
set tolerance 0.001
set failures {}

proc fail { text } {
  puts "FAIL: $text"
  exit 1
}

# worst slack of each path group in a report of report_checks, in ns
proc group_worst { path side } {
  if { ![file exists $path] } {
    fail "no report $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set worst [dict create]
  set open 0
  set number 0
  foreach line $lines {
    incr number
    if { [regexp {^Startpoint: } $line] } {
      if { $open } {
        fail "$path:$number: a path starts before the one above ends"
      }
      set open 1
      set group ""
      set type ""
      continue
    }
    if { !$open } {
      continue
    }
    regexp {^Path Group: (.+)$} $line -> group
    regexp {^Path Type: (\S+)$} $line -> type
    if { [regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $line -> slack] } {
      if { $group eq "" || $type ne $side } {
        fail "$path:$number: a path without its group or of type '$type' in a $side report"
      }
      if { ![dict exists $worst $group] || $slack < [dict get $worst $group] } {
        dict set worst $group $slack
      }
      set open 0
    }
  }
  if { $open } {
    fail "$path: the last path has no slack"
  }
  if { [dict size $worst] == 0 } {
    fail "$path: no path"
  }
  return $worst
}

# sign-off's figures: its reports, the slack of every endpoint and the clock of each port budget
set signoff_groups [dict create max [group_worst $timing/setup.rpt max] min [group_worst $timing/hold.rpt min]]
set facts $timing/sta.tsv
if { ![file exists $facts] } {
  fail "no $facts"
}
set signoff_ends [dict create]
set signoff_worst [dict create]
set port_clock [dict create]
set channel [open $facts]
set number 0
while { [gets $channel line] >= 0 } {
  incr number
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      lassign $fields - side role is_port slack end start
      if { [llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack] } {
        fail "$facts:$number: unparsed slack line"
      }
      dict lappend signoff_ends [list $side $role $end] [list $slack $start]
    }
    worst {
      lassign $fields - side slack
      if { [llength $fields] != 3 || ![string is double -strict $slack] } {
        fail "$facts:$number: unparsed worst line"
      }
      dict set signoff_worst $side $slack
    }
    sdc {
      set command [lindex $fields 1]
      if { $command ni {set_input_delay set_output_delay} } {
        continue
      }
      set at [lsearch -exact $fields -clock]
      if { $at < 0 || ![regexp {^clocks:(.+)$} [lindex $fields $at+1] -> clock]
           || ![regexp {^ports:(.+)$} [lindex $fields end] -> port] } {
        fail "$facts:$number: unparsed $command line"
      }
      dict set port_clock [expr { $command eq "set_input_delay" ? "input" : "output" }] $port $clock 1
    }
  }
}
close $channel
foreach side {max min} {
  if { ![dict exists $signoff_worst $side] } {
    fail "$facts: no worst $side slack"
  }
}
if { [dict size $signoff_ends] == 0 } {
  fail "$facts: no endpoint slack"
}
if { ![dict exists $port_clock input] || ![dict exists $port_clock output] } {
  fail "$facts: no input or output delay"
}
# the reports round to 0.1 ps, and their worst must be sign-off's own
foreach side {max min} {
  set least [tcl::mathfunc::min {*}[dict values [dict get $signoff_groups $side]]]
  if { abs($least - [dict get $signoff_worst $side]) > 0.0001 } {
    fail "sign-off's $side report gives $least ns and its figures [dict get $signoff_worst $side] ns"
  }
}

# a fresh session with the hand-off constraints alone
# Sign-off times with copies of the sequential libraries, kept in its output folder, in which
# the clock gates' clock arc has no condition, and so does this session. COMPARE_KIT_LIBERTY
# reads the kit's files instead, and COMPARE_SPEF other parasitics.
foreach path [list $sdc $netlist $spef] {
  if { ![file exists $path] } {
    fail "no $path"
  }
}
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
set copies 0
foreach library $libraries {
  set path [file normalize $library_dir/$library]
  if { [file exists $signoff_out/liberty$path] && ![info exists ::env(COMPARE_KIT_LIBERTY)] } {
    set path $signoff_out/liberty$path
    incr copies
  }
  read_liberty $path
}
read_verilog $netlist
link_design $block_name
read_sdc $sdc
read_spef $spef
puts "session: [file tail $sdc], [file tail $netlist], $spef, $copies libraries from sign-off"

set_cmd_units -time ns -capacitance fF
set scratch [file normalize $::env(COMPARE_DIR)]
file mkdir $scratch
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 4 > $scratch/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 4 > $scratch/hold.rpt
set handoff_groups [dict create max [group_worst $scratch/setup.rpt max] min [group_worst $scratch/hold.rpt min]]

set handoff_ends [dict create]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set slack [format %.6f [expr { [$end slack] * 1e9 }]]
    dict lappend handoff_ends [list $side [$end check_role] [get_full_name [$end pin]]] \
      [list $slack [get_full_name [get_property $end startpoint]]]
  }
}

# every clock of the mode must have sign-off figures
foreach clock [all_clocks] {
  if { ![dict exists $signoff_groups max [get_name $clock]] } {
    lappend failures "sign-off's setup report has no group [get_name $clock]"
  }
}

proc least { values } {
  expr { [llength $values] ? [tcl::mathfunc::min {*}$values] : "" }
}

# the worst slack of the paths that start at an input or end at an output with a budget on the clock
proc port_worst { ends side direction clock } {
  global port_clock
  set values {}
  dict for {key paths} $ends {
    lassign $key end_side role end
    if { $end_side ne $side } {
      continue
    }
    foreach path $paths {
      lassign $path slack start
      if { $direction eq "input" && [dict exists $port_clock input $start $clock] && $role in {setup hold} } {
        lappend values $slack
      }
      if { $direction eq "output" && [dict exists $port_clock output $end $clock] && $role in {{output setup} {output hold}} } {
        lappend values $slack
      }
    }
  }
  least $values
}

# rows of {name, sign-off setup, hand-off setup, sign-off hold, hand-off hold}
set rows {}
set groups [lsort -unique [concat [dict keys [dict get $signoff_groups max]] [dict keys [dict get $signoff_groups min]] \
  [dict keys [dict get $handoff_groups max]] [dict keys [dict get $handoff_groups min]]]]
foreach group $groups {
  set row [list $group]
  foreach side {max min} {
    foreach figures [list $signoff_groups $handoff_groups] {
      lappend row [expr { [dict exists $figures $side $group] ? [dict get $figures $side $group] : "" }]
    }
  }
  lappend rows $row
}
foreach direction {input output} {
  foreach clock [lsort -unique [concat {*}[lmap {port clocks} [dict get $port_clock $direction] { dict keys $clocks }]]] {
    set row [list "${direction}s on $clock"]
    foreach side {max min} {
      foreach ends [list $signoff_ends $handoff_ends] {
        lappend row [port_worst $ends $side $direction $clock]
      }
    }
    lappend rows $row
  }
}
set all_row [list "all endpoints"]
foreach side {max min} {
  lappend all_row [dict get $signoff_worst $side]
  lappend all_row [least [lmap {key paths} $handoff_ends {
    if { [lindex $key 0] ne $side } continue
    least [lmap path $paths { lindex $path 0 }]
  }]]
}
lappend rows $all_row

# a figure missing on either side fails, as does a difference over the tolerance
foreach row $rows {
  lassign $row name signoff_setup handoff_setup signoff_hold handoff_hold
  foreach {label signoff handoff} [list setup $signoff_setup $handoff_setup hold $signoff_hold $handoff_hold] {
    if { $signoff eq "" && $handoff eq "" } {
      continue
    }
    if { $signoff eq "" || $handoff eq "" } {
      lappend failures "$name $label: sign-off '$signoff' ns, hand-off '$handoff' ns"
    } elseif { abs($handoff - $signoff) > $tolerance } {
      lappend failures [format "%s %s: sign-off %.4f ns, hand-off %.4f ns, %+.1f ps" $name $label $signoff $handoff \
        [expr { ($handoff - $signoff) * 1000 }]]
    }
  }
}

# endpoint by endpoint, the worst path of each
set largest 0.0
set largest_key ""
set only_signoff 0
set only_handoff 0
dict for {key paths} $signoff_ends {
  if { ![dict exists $handoff_ends $key] } {
    incr only_signoff
    continue
  }
  set difference [expr { [least [lmap path [dict get $handoff_ends $key] { lindex $path 0 }]]
    - [least [lmap path $paths { lindex $path 0 }]] }]
  if { abs($difference) > abs($largest) } {
    set largest $difference
    set largest_key $key
  }
}
dict for {key paths} $handoff_ends {
  if { ![dict exists $signoff_ends $key] } {
    incr only_handoff
  }
}
if { $only_signoff || $only_handoff } {
  lappend failures "$only_signoff endpoints are timed only at sign-off and $only_handoff only with the hand-off constraints"
}
if { abs($largest) > $tolerance } {
  lappend failures [format "endpoint %s: %+.1f ps against sign-off" $largest_key [expr { $largest * 1000 }]]
}

puts [format "%-22s %10s %10s %8s %10s %10s %8s" "" "setup (ns)" "" "" "hold (ns)" "" ""]
puts [format "%-22s %10s %10s %8s %10s %10s %8s" group sign-off hand-off "ps" sign-off hand-off "ps"]
foreach row $rows {
  lassign $row name signoff_setup handoff_setup signoff_hold handoff_hold
  set cells [list $name]
  foreach {signoff handoff} [list $signoff_setup $handoff_setup $signoff_hold $handoff_hold] {
    lappend cells [expr { $signoff eq "" ? "-" : $signoff }] [expr { $handoff eq "" ? "-" : $handoff }] \
      [expr { $signoff eq "" || $handoff eq "" ? "-" : [format %+.1f [expr { ($handoff - $signoff) * 1000 }]] }]
  }
  puts [format "%-22s %10s %10s %8s %10s %10s %8s" {*}$cells]
}
puts [format "endpoints: %d at sign-off, %d with the hand-off constraints, largest difference %+.3f ps (%s)" \
  [dict size $signoff_ends] [dict size $handoff_ends] [expr { $largest * 1000 }] $largest_key]

if { [info exists ::env(COMPARE_TABLE)] && $::env(COMPARE_TABLE) ne "" } {
  set channel [open $::env(COMPARE_TABLE) w]
  foreach row $rows {
    puts $channel [join [list $mode $corner {*}$row] \t]
  }
  close $channel
}

if { [llength $failures] } {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "FAIL: [file tail $sdc] differs from sign-off's $mode $corner timing in [llength $failures] figures"
  exit 1
}
puts "PASS: [file tail $sdc] gives sign-off's $mode $corner slack within [expr { $tolerance * 1000 }] ps in every group"
