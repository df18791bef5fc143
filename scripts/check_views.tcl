# run in OpenSTA after the timing views of both modes are written
# QRX_BLOCK names the block, qrx unless set, and HANDOFF_DIR may name the folder that holds its
# views, for qrx qrx_SS.lib, qrx_FF.lib, qrx_shift_SS.lib and qrx_shift_FF.lib

set root [file normalize [file join [file dirname [info script]] ..]]
set block_name [expr { [info exists ::env(QRX_BLOCK)] && $::env(QRX_BLOCK) ne "" ? $::env(QRX_BLOCK) : "qrx" }]
set handoff [expr { [info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) :
  $block_name eq "qrx" ? "$root/build/handoff" : "$root/build/$block_name/handoff" }]

# read back
set views [list func [list ${block_name}_SS ${block_name}_FF] shift [list ${block_name}_shift_SS ${block_name}_shift_FF]]
set ports {}
dict for {mode names} $views {
  foreach name $names {
    set path $handoff/$name.lib
    if { ![file exists $path] } {
      puts "no timing view $path"
      exit 1
    }
    read_liberty $path
    set cell [get_lib_cells -quiet $name/$block_name]
    if { $cell eq "" } {
      puts "$path has no cell $block_name"
      exit 1
    }
    dict set ports $name [lsort [lmap pin [get_lib_pins $name/$block_name/*] { get_name $pin }]]
    puts "read $path: [llength [dict get $ports $name]] pins"
  }
}
set reference [lindex [dict values $ports] 0]
dict for {name pins} $ports {
  if { $pins ne $reference } {
    puts "the views differ in their pins ($name)"
    exit 1
  }
}

# clock-to-output tables as {pin clock edge early table} -> {least greatest}
# The views hold the early delays of an arc in its group with an sdf_cond.
proc clock_to_output { path } {
  set arcs [dict create]
  set pin ""
  set table ""
  set file [open $path]
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      continue
    }
    if { [regexp {^\s*timing\(\)} $line] } {
      set clock ""
      set edge ""
      set early 0
      continue
    }
    regexp {related_pin : "([^"]+)"} $line -> clock
    regexp {timing_type\s*:\s*([a-z_]+)} $line -> edge
    if { [regexp {^\s*sdf_cond\s*:} $line] } {
      set early 1
    }
    if { [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table] } {
      set numbers {}
      continue
    }
    if { $table ne "" } {
      lappend numbers {*}[regexp -all -inline {[-+]?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $line]
      if { [string first ")" $line] >= 0 } {
        if { $edge in {rising_edge falling_edge} } {
          set sorted [lsort -real $numbers]
          dict set arcs [list $pin $clock $edge $early $table] [list [lindex $sorted 0] [lindex $sorted end]]
        }
        set table ""
      }
    }
  }
  close $file
  return $arcs
}

proc least_delays { arcs } {
  set values [lsort -real [lmap pair [dict values $arcs] { lindex $pair 0 }]]
  return "[lindex $values 0] to [lindex $values end] ps"
}

# every FF table must lie below its SS table, at both ends
set failed 0
dict for {mode names} $views {
  lassign $names slow_name fast_name
  set slow [clock_to_output $handoff/$slow_name.lib]
  set fast [clock_to_output $handoff/$fast_name.lib]
  if { [dict size $slow] == 0 } {
    puts "no clock-to-output arcs in $slow_name"
    exit 1
  }
  if { [lsort [dict keys $slow]] ne [lsort [dict keys $fast]] } {
    puts "$slow_name and $fast_name differ in their clock-to-output arcs"
    exit 1
  }
  set worst_ratio 0.0
  foreach key [dict keys $slow] {
    lassign [dict get $slow $key] slow_least slow_greatest
    lassign [dict get $fast $key] fast_least fast_greatest
    if { $fast_least >= $slow_least || $fast_greatest >= $slow_greatest } {
      puts "not faster at FF in $mode: $key, SS $slow_least to $slow_greatest ps, FF $fast_least to $fast_greatest ps"
      incr failed
    }
    set ratio [expr { $fast_least / $slow_least }]
    if { $ratio > $worst_ratio } {
      set worst_ratio $ratio
      set worst_key $key
    }
  }
  puts "$mode clock-to-output tables: [dict size $slow] in each view"
  puts "$mode least delay of a table: SS [least_delays $slow], FF [least_delays $fast]"
  puts [format "$mode largest FF to SS ratio: %.3f (%s)" $worst_ratio $worst_key]
}
if { $failed } {
  puts "$failed clock-to-output tables are not faster at FF"
  exit 1
}
puts "timing views: FF clock-to-output below SS in every table of both modes"
