# run from the repository root with the router, which reads the flow's final database
# QRX_BLOCK names the block, qrx unless set. RESULTS_DIR may name another folder that holds
# 6_final.odb, and HANDOFF_DIR the folder for the LEF, which stays out of the results because
# the GDS merge reads every LEF there.

set root [file normalize [file join [file dirname [info script]] ..]]
set block_name [expr { [info exists ::env(QRX_BLOCK)] && $::env(QRX_BLOCK) ne "" ? $::env(QRX_BLOCK) : "qrx" }]
set results [expr { [info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) :
  "$root/build/flow/results/asap7/$block_name/base" }]
set handoff [expr { [info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) :
  $block_name eq "qrx" ? "$root/build/flow/handoff" : "$root/build/$block_name/lef" }]
file mkdir $handoff

read_db $results/6_final.odb
set block [ord::get_db_block]
if { [$block getName] ne $block_name } {
  error "$results/6_final.odb holds [$block getName], not $block_name"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set m7 [$tech findLayer M7]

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

# The abstract obstructs every layer in use over the whole die. On each layer that holds
# pins, that rectangle is replaced by rectangles that leave a gap around every pin shape,
# and on M7 also leave the columns open.
set abstract $handoff/${block_name}_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

proc microns { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_block] getDefUnits]) }]]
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
proc clip { rectangle frame } {
  lassign $rectangle left bottom right top
  lassign $frame frame_left frame_bottom frame_right frame_top
  return [list [expr { max($left, $frame_left) }] [expr { max($bottom, $frame_bottom) }] \
    [expr { min($right, $frame_right) }] [expr { min($top, $frame_top) }]]
}
proc bloat { rectangle margin } {
  lassign $rectangle left bottom right top
  return [list [expr { $left - $margin }] [expr { $bottom - $margin }] [expr { $right + $margin }] [expr { $top + $margin }]]
}

# A router spaces its wires from an obstruction as from metal of the obstruction's width.
# The abstract's obstructions are as wide as the die, so every pin takes the wide-metal row
# of its layer's spacing table (0.072 um on M4, M5 and M7), not the 0.024 um that two
# minimum-width M4 or M5 wires need. The block's own metal of other nets keeps that far
# from the pins, so the gap opens no place that holds block metal.
proc clearance { layer length } {
  set die [[ord::get_db_block] getDieArea]
  return [$layer getSpacing [expr { min([$die dx], [$die dy]) }] $length]
}

# the x intervals of the union of the rectangles that span a band
proc spans { rectangles bottom top } {
  set intervals {}
  foreach rectangle $rectangles {
    lassign $rectangle left rectangle_bottom right rectangle_top
    if { $rectangle_bottom <= $bottom && $rectangle_top >= $top && $left < $right } {
      lappend intervals [list $left $right]
    }
  }
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval left right
    if { [llength $merged] > 0 && $left <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max($right, [lindex $merged end 1]) }]
    } else {
      lappend merged $interval
    }
  }
  return $merged
}

# The base less the holes, cut into bands at every horizontal edge. A piece runs on
# upwards for as long as the bands above it have the same interval.
proc cut { base holes } {
  set edges {}
  foreach rectangle [concat $base $holes] {
    lappend edges [lindex $rectangle 1] [lindex $rectangle 3]
  }
  set edges [lsort -integer -unique $edges]
  set pieces {}
  set running [dict create]
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set free {}
    set blocked [spans $holes $bottom $top]
    foreach interval [spans $base $bottom $top] {
      lassign $interval left right
      foreach hole $blocked {
        lassign $hole hole_left hole_right
        if { $hole_right <= $left || $hole_left >= $right } {
          continue
        }
        if { $hole_left > $left } {
          lappend free [list $left $hole_left]
        }
        set left [expr { max($left, $hole_right) }]
      }
      if { $left < $right } {
        lappend free [list $left $right]
      }
    }
    set next [dict create]
    foreach interval $free {
      dict set next $interval [expr { [dict exists $running $interval] ? [dict get $running $interval] : $bottom }]
    }
    dict for {interval start} $running {
      if { ![dict exists $next $interval] } {
        lappend pieces [list [lindex $interval 0] $start [lindex $interval 1] $bottom]
      }
    }
    set running $next
  }
  dict for {interval start} $running {
    lappend pieces [list [lindex $interval 0] $start [lindex $interval 1] [lindex $edges end]]
  }
  return $pieces
}
proc transpose { rectangles } {
  return [lmap rectangle $rectangles { lassign $rectangle left bottom right top; list $bottom $left $top $right }]
}

# pin shapes by layer, supply and signal alike
set holes [dict create]
set supply_on_m7 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set gap [clearance $layer [expr { max([$box getDX], [$box getDY]) }]]
      dict lappend holes [$layer getName] [clip [bloat [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $gap] $die_box]
      if { $layer == $m7 && [$bterm getSigType] in {POWER GROUND} } {
        incr supply_on_m7
      }
    }
  }
}
if { $supply_on_m7 == 0 } {
  error "the database has no supply pin on M7"
}

# M7 starts from the stretches between the columns, every other pin layer from the die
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

# each layer is cut in horizontal and in vertical bands, and the fewer rectangles are kept
set replacements [dict create]
dict for {layer layer_holes} $holes {
  set base [expr { $layer eq "M7" ? $stretches : [list $die_box] }]
  set across [cut $base $layer_holes]
  set along [transpose [cut [transpose $base] [transpose $layer_holes]]]
  set pieces [expr { [llength $along] < [llength $across] ? $along : $across }]
  set lines {}
  foreach piece [lsort -integer -index 0 [lsort -integer -index 1 $pieces]] {
    lappend lines "     RECT  [join [lmap value $piece { microns $value }]] ;"
  }
  dict set replacements $layer $lines
}

# the whole-die rectangle of each pin layer gives way to its pieces
set file [open $abstract]
set lines [split [read $file] \n]
close $file
set text {}
set layer ""
set in_obstructions 0
set replaced [dict create]
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstructions 1
  } elseif { $in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
  } elseif { $in_obstructions && [dict exists $replacements $layer] && [regexp {^\s*RECT\s+0 0 } $line] } {
    lappend text {*}[dict get $replacements $layer]
    dict incr replaced $layer
    continue
  } elseif { $in_obstructions && [regexp {^\s*END\s*$} $line] } {
    set in_obstructions 0
  }
  lappend text $line
}
foreach layer [dict keys $replacements] {
  set count [expr { [dict exists $replaced $layer] ? [dict get $replaced $layer] : 0 }]
  if { $count != 1 } {
    error "found $count whole-die $layer obstructions in the abstract, expected one"
  }
}

# written under another name first, so that a LEF that fails its check never stands as the
# block's LEF
set lef $handoff/$block_name.lef
set unchecked $handoff/${block_name}_unchecked.lef
set file [open $unchecked w]
puts $file [join $text \n]
close $file

# read the written LEF back: pin shapes with their use, and obstructions by layer
set file [open $unchecked]
set written [split [read $file] \n]
close $file
set pin_shapes {}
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
    set kind [expr { $use in {POWER GROUND} ? "supply" : "signal" }]
    lappend pin_shapes {*}[lmap shape $shapes { linsert $shape 0 $pin $kind }]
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

# area of a union of rectangles, summed over vertical slabs
proc union_area { rectangles } {
  set edges {}
  foreach rectangle $rectangles {
    lappend edges [lindex $rectangle 0] [lindex $rectangle 2]
  }
  set edges [lsort -integer -unique $edges]
  set total 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set intervals {}
    foreach rectangle $rectangles {
      if { [lindex $rectangle 0] <= $left && [lindex $rectangle 2] >= $right } {
        lappend intervals [list [lindex $rectangle 1] [lindex $rectangle 3]]
      }
    }
    set reach ""
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval bottom top
      if { $reach ne "" && $bottom < $reach } {
        set bottom $reach
      }
      if { $top > $bottom } {
        incr total [expr { wide($right - $left) * ($top - $bottom) }]
        set reach $top
      }
    }
  }
  return $total
}

# every pin shape against the obstructions of its layer
set covered {}
set crowded {}
set covered_by_layer [dict create]
set crowded_by_layer [dict create]
set counts [dict create]
set gaps [dict create]
set open_by_layer [dict create]
foreach shape $pin_shapes {
  lassign $shape pin kind layer left bottom right top
  set pin_box [list $left $bottom $right $top]
  set gap [clearance [$tech findLayer $layer] [expr { max($right - $left, $top - $bottom) }]]
  set cleared [bloat $pin_box $gap]
  dict lappend open_by_layer $layer [clip $cleared $die_box]
  dict incr counts "$layer $kind"
  dict set gaps $layer $gap
  set where "$pin on $layer at [microns $left] [microns $bottom]"
  set layer_obstructions [expr { [dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {} }]
  foreach rectangle $layer_obstructions {
    if { [overlap $rectangle $pin_box] } {
      lappend covered $where
      dict lappend covered_by_layer $layer $where
      break
    }
    if { [overlap $rectangle $cleared] } {
      lappend crowded $where
      dict lappend crowded_by_layer $layer $where
      break
    }
  }
}

# M7 columns left open
set m7_obstructions [expr { [dict exists $obstructions M7] ? [dict get $obstructions M7] : {} }]
set open_columns 0
foreach column $columns {
  lassign $column column_left column_right
  set column_box [list $column_left [$die yMin] $column_right [$die yMax]]
  dict lappend open_by_layer M7 $column_box
  set blocked 0
  foreach rectangle $m7_obstructions {
    if { [overlap $rectangle $column_box] } {
      set blocked 1
    }
  }
  if { !$blocked } {
    incr open_columns
  }
}

# On every pin layer the obstruction must cover the die once, but for the pin gaps and on
# M7 the columns.
puts "hand-off LEF: $unchecked"
puts "  $open_columns of [llength $columns] M7 columns open"
set faults {}
set die_area [area $die_box]
foreach layer [lsort [dict keys $open_by_layer]] {
  set layer_obstructions [expr { [dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {} }]
  set doubled 0
  set obstructed_area 0
  for { set index 0 } { $index < [llength $layer_obstructions] } { incr index } {
    set rectangle [lindex $layer_obstructions $index]
    incr obstructed_area [area $rectangle]
    foreach other [lrange $layer_obstructions [expr { $index + 1 }] end] {
      if { [overlap $rectangle $other] } {
        incr doubled
      }
    }
  }
  set expected_area [expr { $die_area - [union_area [dict get $open_by_layer $layer]] }]
  set signal [expr { [dict exists $counts "$layer signal"] ? [dict get $counts "$layer signal"] : 0 }]
  set supply [expr { [dict exists $counts "$layer supply"] ? [dict get $counts "$layer supply"] : 0 }]
  set layer_covered [expr { [dict exists $covered_by_layer $layer] ? [llength [dict get $covered_by_layer $layer]] : 0 }]
  set layer_crowded [expr { [dict exists $crowded_by_layer $layer] ? [llength [dict get $crowded_by_layer $layer]] : 0 }]
  set gap [expr { [dict exists $gaps $layer] ? "[microns [dict get $gaps $layer]] um" : "no" }]
  puts "  $layer: $signal signal and $supply supply pin shapes, $layer_covered covered by an obstruction,\
$layer_crowded with an obstruction inside the $gap gap"
  puts [format "  $layer: obstruction %.3f um2 in %d rectangles, %.3f um2 outside the pin gaps%s, %d overlaps" \
    [expr { $obstructed_area / double($dbu * $dbu) }] [llength $layer_obstructions] \
    [expr { $expected_area / double($dbu * $dbu) }] [expr { $layer eq "M7" ? " and columns" : "" }] $doubled]
  if { $doubled > 0 || $obstructed_area != $expected_area } {
    lappend faults "the $layer obstruction does not cover exactly the die outside its pin gaps"
  }
}
set signal_shapes [llength [lsearch -all -index 1 $pin_shapes signal]]
set supply_shapes [llength [lsearch -all -index 1 $pin_shapes supply]]
puts "  $signal_shapes signal and $supply_shapes supply pin shapes, [llength $covered] covered by an obstruction\
on their layer, [llength $crowded] with an obstruction inside the spacing gap"

if { [llength $unread] > 0 } {
  lappend faults "[llength $unread] geometry lines not read, the first: [lindex $unread 0]"
}
if { $signal_shapes == 0 } {
  lappend faults "no signal pin shape in the LEF"
}
if { $supply_shapes == 0 } {
  lappend faults "no supply pin shape in the LEF"
}
if { [llength $covered] > 0 } {
  lappend faults "[llength $covered] pin shapes covered by an obstruction, the first: [lindex $covered 0]"
}
if { [llength $crowded] > 0 } {
  lappend faults "[llength $crowded] pin shapes with an obstruction inside their gap, the first: [lindex $crowded 0]"
}
if { $open_columns != [llength $columns] } {
  lappend faults "[expr { [llength $columns] - $open_columns }] M7 columns are obstructed"
}
if { [llength $faults] > 0 } {
  file delete $lef
  error "hand-off LEF check failed: [join $faults {, }]"
}
file rename -force $unchecked $lef
puts "PASS: hand-off LEF check, written to $lef"
