# run from the repository root with CHECK_DB naming a routed database; prints the pin, M7
# column and supply strap tables of the integration notes as reStructuredText

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
if { ![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq "" } {
  error "CHECK_DB is not set"
}
set database $::env(CHECK_DB)
source $root/scripts/read_layout.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc um { value } {
  return [format "%.3f" [expr { $value / double($::dbu) }]]
}

proc table_head { widths names } {
  puts ".. list-table::"
  puts "   :header-rows: 1"
  puts "   :widths: [join $widths { }]"
  puts ""
  table_row $names
}

proc table_row { cells } {
  set first 1
  foreach cell $cells {
    puts [format "   %s %s" [expr { $first ? "* -" : "  -" }] $cell]
    set first 0
  }
}

# signal pins by edge
set pins {}
set shapes [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1 } {
    error "[$bterm getName] has [llength $bpins] pins, one shape expected"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [$box xMin] == [$die xMin] } {
    set edge west
    set along $y
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
    set along $y
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
    set along $x
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
    set along $x
  } else {
    error "[$bterm getName] does not touch the die edge"
  }
  dict set shapes "$layer [um [$box dx]] x [um [$box dy]] um" 1
  lappend pins [list $edge $along [$bterm getName] $layer $x $y]
}

# runs of one bus along an edge, and runs of two buses whose bits alternate
proc base_name { name } {
  regsub {\[\d+\]$} $name {} base
  return $base
}
proc bit_of { name } {
  return [expr { [regexp {\[(\d+)\]$} $name -> bit] ? $bit : "" }]
}
proc run_label { names } {
  set label {}
  foreach base [lsort -unique [lmap name $names { base_name $name }]] {
    set bits [lmap name $names { expr { [base_name $name] eq $base ? [bit_of $name] : [continue] } }]
    if { [lindex $bits 0] eq "" } {
      lappend label "``$base``"
    } elseif { [llength $bits] == 1 } {
      lappend label "``$base\[[lindex $bits 0]\]``"
    } else {
      set step [expr { [lindex $bits 1] - [lindex $bits 0] }]
      for { set index 1 } { $index < [llength $bits] } { incr index } {
        if { [lindex $bits $index] - [lindex $bits [expr { $index - 1 }]] != $step || abs($step) != 1 } {
          error "bits of $base are not in order along the edge: $bits"
        }
      }
      if { $step != 1 } {
        error "bit 0 of $base is not at the south or west end of its run"
      }
      lappend label "``$base\[[lindex $bits end]:[lindex $bits 0]\]``"
    }
  }
  return $label
}

puts "Signal pins by edge, south to north and west to east. Positions are pin centres along the edge (um)."
puts ""
table_head {10 50 10 8 22} {edge ports layer pins "position (um)"}
foreach edge {west east north south} {
  set row [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
  set runs {}
  foreach pin $row {
    set base [base_name [lindex $pin 2]]
    if { [llength $runs] > 0 && [lindex $runs end 0] eq $base } {
      lset runs end 1 [concat [lindex $runs end 1] [list $pin]]
    } else {
      lappend runs [list $base [list $pin]]
    }
  }
  set merged {}
  set group {}
  foreach run [concat $runs [list {}]] {
    lassign $run base members
    set fits [expr { [llength $members] == 1 && ([llength $group] == 1 && $base ne [lindex $group 0 0] || \
      [llength $group] > 1 && $base eq [lindex $group end-1 0]) }]
    if { $fits } {
      lappend group $run
      continue
    }
    if { [llength $group] >= 4 } {
      lappend merged [list alternating [concat {*}[lmap member $group { lindex $member 1 }]]]
      set group {}
    } elseif { [llength $group] > 0 } {
      lappend merged {*}[lrange $group 0 end-1]
      set group [lrange $group end end]
      if { [llength $members] == 1 && $base ne [lindex $group 0 0] } {
        lappend group $run
        continue
      }
      lappend merged {*}$group
      set group {}
    }
    if { [llength $members] == 1 } {
      set group [list $run]
    } elseif { $run ne {} } {
      lappend merged $run
    }
  }
  foreach run $merged {
    lassign $run kind members
    set layers [lsort -unique [lmap pin $members { lindex $pin 3 }]]
    set label [join [run_label [lmap pin $members { lindex $pin 2 }]] ", "]
    if { $kind eq "alternating" } {
      set label "$label, alternating"
    }
    set position [um [lindex $members 0 1]]
    if { [llength $members] > 1 } {
      append position " to [um [lindex $members end 1]]"
    }
    table_row [list $edge $label [join $layers ,] [llength $members] $position]
  }
}
puts ""
puts "Pin shapes: [join [dict keys $shapes] {; }]"
puts ""

# clock, reset and scan control pins exactly
table_head {20 12 10 18 18} {port edge layer x y}
foreach name {clk_smp scan_clk hclk rst_n hresetn scan_mode scan_en} {
  set pin [lsearch -inline -index 2 $pins $name]
  if { $pin eq "" } {
    error "no pin $name"
  }
  lassign $pin edge along name layer x y
  table_row [list "``$name``" $edge $layer [um $x] [um $y]]
}
puts ""

# reserved M7 columns, from the routing obstructions
set m7 [[[ord::get_db] getTech] findLayer M7]
set columns {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set columns [lsort -integer -index 0 $columns]
if { [llength $columns] < 2 } {
  error "[llength $columns] M7 columns in the database, the reservation needs more"
}
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
foreach track $tracks {
  foreach column $columns {
    if { $track > [lindex $column 0] && $track < [lindex $column 1] } {
      incr reserved
    }
  }
}
set widths [lsort -unique [lmap column $columns { expr { [lindex $column 1] - [lindex $column 0] } }]]
set periods {}
for { set index 1 } { $index < [llength $columns] } { incr index } {
  lappend periods [expr { [lindex $columns $index 0] - [lindex $columns [expr { $index - 1 }] 0] }]
}
set heights [lsort -unique [lmap column $columns { list [lindex $column 2] [lindex $column 3] }]]
puts [format "M7: %d columns, width %s um, period %s um, y %s um, %d of %d tracks (%.2f%%), track pitch %s um" \
  [llength $columns] [join [lmap width $widths { um $width }] /] [join [lmap period [lsort -unique $periods] { um $period }] /] \
  [join [lmap height $heights { join [lmap value $height { um $value }] " to " }] /] \
  $reserved [llength $tracks] [expr { 100.0 * $reserved / [llength $tracks] }] [um [$m7 getPitch]]]
puts ""

# supply pins on the M7 straps
set straps [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] != $m7 } {
        error "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
      }
      dict lappend straps [$bterm getName] [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box dx] [$box yMin] [$box yMax]]
    }
  }
}
foreach net {VDD VSS} {
  if { ![dict exists $straps $net] } {
    error "no $net pin"
  }
  set shapes [lsort -integer -index 0 [dict get $straps $net]]
  puts [format "%s: %d straps, width %s um, y %s um" $net [llength $shapes] \
    [join [lsort -unique [lmap shape $shapes { um [lindex $shape 1] }]] /] \
    [join [lsort -unique [lmap shape $shapes { format "%s to %s" [um [lindex $shape 2]] [um [lindex $shape 3]] }]] /]]
  dict set straps $net $shapes
}
puts ""

table_head {10 20 20 20 20} {column "reserved x" "VDD strap x" "VSS strap x" "open stretch"}
for { set index 0 } { $index < [llength $columns] } { incr index } {
  lassign [lindex $columns $index] left right
  set next [expr { $index + 1 < [llength $columns] ? [lindex $columns [expr { $index + 1 }] 0] : [$die xMax] }]
  set found {}
  foreach net {VDD VSS} {
    set centres {}
    foreach shape [dict get $straps $net] {
      if { [lindex $shape 0] > $right && [lindex $shape 0] < $next } {
        lappend centres [um [lindex $shape 0]]
      }
    }
    if { [llength $centres] > 1 } {
      error "[llength $centres] $net straps east of column $index"
    }
    lappend found [join $centres]
  }
  table_row [list $index "[um $left] to [um $right]" {*}$found "[um $right] to [um $next]"]
}
