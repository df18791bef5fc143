# run from the repository root with the router, which reads the flow's final database
# RESULTS_DIR may name another folder that holds 6_final.odb, and HANDOFF_DIR the folder
# for the LEF, which stays out of the results because the GDS merge reads every LEF there

set root [file normalize [file join [file dirname [info script]] ..]]
set results [expr { [info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) :
  "$root/build/flow/results/asap7/qrx/base" }]
set handoff [expr { [info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$root/build/flow/handoff" }]
file mkdir $handoff

read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set m7 [[[ord::get_db] getTech] findLayer M7]

# reserved M7 columns, from the routing obstructions of the floorplan
set columns {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -integer -index 0 $columns]
if { [llength $columns] == 0 } {
  error "the database has no M7 columns"
}

# The abstract obstructs every layer in use over the whole die. Its M7 rectangle is
# replaced by one rectangle for each stretch between two columns, so the columns stay open.
set abstract $handoff/qrx_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

proc microns { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_block] getDefUnits]) }]]
}
set stretches {}
set left [$die xMin]
foreach column $columns {
  lassign $column column_left column_right
  if { $column_left > $left } {
    lappend stretches [list $left [$die yMin] $column_left [$die yMax]]
  }
  set left $column_right
}
if { $left < [$die xMax] } {
  lappend stretches [list $left [$die yMin] [$die xMax] [$die yMax]]
}

# Each supply pin shape is cut out of the stretches with the spacing that M7 asks next to a
# wire of its width. The block keeps its own M7 metal at least that far from the straps, so
# the gap opens no place where the block has metal, and a top-level router sees the pin
# with the clearance that its via landings are checked against.
proc clearance { layer width length } {
  return [$layer getSpacing [expr { min($width, $length) }] [expr { max($width, $length) }]]
}
proc subtract { rectangles hole } {
  lassign $hole hole_left hole_bottom hole_right hole_top
  set result {}
  foreach rectangle $rectangles {
    lassign $rectangle left bottom right top
    if { $hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom } {
      lappend result $rectangle
      continue
    }
    if { $hole_left > $left } {
      lappend result [list $left $bottom $hole_left $top]
    }
    if { $hole_right < $right } {
      lappend result [list $hole_right $bottom $right $top]
    }
    set middle_left [expr { max($left, $hole_left) }]
    set middle_right [expr { min($right, $hole_right) }]
    if { $hole_bottom > $bottom } {
      lappend result [list $middle_left $bottom $middle_right $hole_bottom]
    }
    if { $hole_top < $top } {
      lappend result [list $middle_left $hole_top $middle_right $top]
    }
  }
  return $result
}
set holes {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] != $m7 } {
        continue
      }
      set gap [clearance $m7 [$box getDX] [$box getDY]]
      lappend holes [list [expr { [$box xMin] - $gap }] [expr { [$box yMin] - $gap }] \
        [expr { [$box xMax] + $gap }] [expr { [$box yMax] + $gap }]]
    }
  }
}
if { [llength $holes] == 0 } {
  error "the database has no supply pin on M7"
}
set pieces $stretches
foreach hole $holes {
  set pieces [subtract $pieces $hole]
}
set rectangles {}
foreach piece [lsort -integer -index 0 [lsort -integer -index 1 $pieces]] {
  lappend rectangles "     RECT  [join [lmap value $piece { microns $value }]] ;"
}

# the whole-die M7 rectangle of the obstructions gives way to the pieces
set file [open $abstract]
set lines [split [read $file] \n]
close $file
set text {}
set layer ""
set in_obstructions 0
set replaced 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstructions 1
  } elseif { $in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
  } elseif { $in_obstructions && $layer == "M7" && [regexp {^\s*RECT\s+0 0 } $line] } {
    lappend text {*}$rectangles
    incr replaced
    continue
  } elseif { $in_obstructions && [regexp {^\s*END\s*$} $line] } {
    set in_obstructions 0
  }
  lappend text $line
}
if { $replaced != 1 } {
  error "found $replaced whole-die M7 obstructions in the abstract, expected one"
}

# written under another name first, so that a LEF that fails its check never stands as qrx.lef
set lef $handoff/qrx.lef
set unchecked $handoff/qrx_unchecked.lef
set file [open $unchecked w]
puts $file [join $text \n]
close $file

# check the written LEF: supply pins and obstructions by layer
set file [open $unchecked]
set written [split [read $file] \n]
close $file
set supply_shapes {}
set obstructions [dict create]
set unread {}
set section ""
set layer ""
foreach line $written {
  if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    set section pin
    set use ""
    set shapes {}
  } elseif { $section eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use] } {
  } elseif { $section eq "pin" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
    if { $use in {POWER GROUND} } {
      lappend supply_shapes {*}[lmap shape $shapes { linsert $shape 0 $pin }]
    }
    set section ""
  } elseif { [regexp {^\s*OBS\s*$} $line] } {
    set section obstruction
  } elseif { $section eq "obstruction" && [regexp {^\s*END\s*$} $line] } {
    set section ""
  } elseif { $section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
  } elseif { $section ne "" && [regexp {^\s*(RECT|POLYGON|PATH|VIA)\M} $line] } {
    if { ![regexp {^\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;\s*$} $line -> x1 y1 x2 y2] } {
      lappend unread [string trim $line]
      continue
    }
    set rectangle [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }]
    if { $section eq "pin" } {
      lappend shapes [list $layer {*}$rectangle]
    } else {
      dict lappend obstructions $layer $rectangle
    }
  }
}

proc overlap { first second } {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [expr { $left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top }]
}
proc area { rectangle } {
  lassign $rectangle left bottom right top
  return [expr { wide($right - $left) * ($top - $bottom) }]
}

set tech [[ord::get_db] getTech]
set covered {}
set crowded {}
set open_area 0
foreach shape $supply_shapes {
  lassign $shape pin layer left bottom right top
  set pin_box [list $left $bottom $right $top]
  set gap [clearance [$tech findLayer $layer] [expr { $right - $left }] [expr { $top - $bottom }]]
  set cleared [list [expr { $left - $gap }] [expr { $bottom - $gap }] [expr { $right + $gap }] [expr { $top + $gap }]]
  incr open_area [area $cleared]
  set layer_obstructions [expr { [dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {} }]
  foreach rectangle $layer_obstructions {
    if { [overlap $rectangle $pin_box] } {
      lappend covered "$pin on $layer at [microns $left] [microns $bottom]"
      break
    }
    if { [overlap $rectangle $cleared] } {
      lappend crowded "$pin on $layer at [microns $left] [microns $bottom]"
      break
    }
  }
}

# The M7 obstruction must cover the die but for the columns and the pin gaps, once.
set m7_obstructions [expr { [dict exists $obstructions M7] ? [dict get $obstructions M7] : {} }]
set doubled 0
set obstructed_area 0
set open 0
for { set index 0 } { $index < [llength $m7_obstructions] } { incr index } {
  set rectangle [lindex $m7_obstructions $index]
  incr obstructed_area [area $rectangle]
  foreach other [lrange $m7_obstructions [expr { $index + 1 }] end] {
    if { [overlap $rectangle $other] } {
      incr doubled
    }
  }
}
foreach column $columns {
  lassign $column column_left column_right
  set column_box [list $column_left [$die yMin] $column_right [$die yMax]]
  incr open_area [area $column_box]
  set blocked 0
  foreach rectangle $m7_obstructions {
    if { [overlap $rectangle $column_box] } {
      set blocked 1
    }
  }
  if { !$blocked } {
    incr open
  }
}
set die_area [area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
set expected_area [expr { $die_area - $open_area }]

puts "hand-off LEF: $unchecked"
puts "  $open of [llength $columns] M7 columns open"
puts "  [llength $supply_shapes] supply pin shapes, [llength $covered] covered by an obstruction on their layer,\
[llength $crowded] with an obstruction inside the spacing gap"
puts [format "  M7 obstruction %.3f um2 in %d rectangles, %.3f um2 outside the columns and pin gaps, %d overlaps" \
  [expr { $obstructed_area / double($dbu * $dbu) }] [llength $m7_obstructions] \
  [expr { $expected_area / double($dbu * $dbu) }] $doubled]
set faults {}
if { [llength $unread] > 0 } {
  lappend faults "[llength $unread] geometry lines not read, the first: [lindex $unread 0]"
}
if { [llength $supply_shapes] == 0 } {
  lappend faults "no supply pin shape in the LEF"
}
if { [llength $covered] > 0 } {
  lappend faults "[llength $covered] supply pin shapes covered by an obstruction, the first: [lindex $covered 0]"
}
if { [llength $crowded] > 0 } {
  lappend faults "[llength $crowded] supply pin shapes with an obstruction inside their gap, the first: [lindex $crowded 0]"
}
if { $open != [llength $columns] } {
  lappend faults "[expr { [llength $columns] - $open }] M7 columns are obstructed"
}
if { $doubled > 0 || $obstructed_area != $expected_area } {
  lappend faults "the M7 obstruction does not cover exactly the die outside the columns and pin gaps"
}
if { [llength $faults] > 0 } {
  file delete $lef
  error "hand-off LEF check failed: [join $faults {, }]"
}
file rename -force $unchecked $lef
puts "PASS: hand-off LEF check, written to $lef"
