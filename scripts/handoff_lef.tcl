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
    lappend stretches [list $left $column_left]
  }
  set left $column_right
}
if { $left < [$die xMax] } {
  lappend stretches [list $left [$die xMax]]
}
set rectangles {}
foreach stretch $stretches {
  lassign $stretch from to
  lappend rectangles "     RECT  [microns $from] [microns [$die yMin]] [microns $to] [microns [$die yMax]] ;"
}

# the whole-die M7 rectangle of the obstructions gives way to the stretches
set file [open $abstract]
set lines [split [read $file] \n]
close $file
set text {}
set layer ""
set in_obstructions 0
set replaced 0
set m7_rectangles {}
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

# check: no M7 obstruction reaches into a column
set layer ""
set in_obstructions 0
foreach line $text {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstructions 1
  } elseif { $in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
  } elseif { $in_obstructions && $layer == "M7" &&
             [regexp {^\s*RECT\s+([0-9.]+) [0-9.]+ ([0-9.]+) [0-9.]+ ;} $line -> x1 x2] } {
    lappend m7_rectangles [list [expr { round($x1 * $dbu) }] [expr { round($x2 * $dbu) }]]
  } elseif { [regexp {^\s*END\s*$} $line] } {
    set in_obstructions 0
  }
}
set open 0
foreach column $columns {
  lassign $column column_left column_right
  set blocked 0
  foreach rectangle $m7_rectangles {
    lassign $rectangle x1 x2
    if { $x1 < $column_right && $column_left < $x2 } {
      set blocked 1
    }
  }
  if { !$blocked } {
    incr open
  }
}

set lef $handoff/qrx.lef
set file [open $lef w]
puts $file [join $text \n]
close $file
puts "hand-off LEF: $lef, $open of [llength $columns] M7 columns open"
if { $open != [llength $columns] } {
  error "[expr { [llength $columns] - $open }] M7 columns are obstructed in the hand-off LEF"
}
