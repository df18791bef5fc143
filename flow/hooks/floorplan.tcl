source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDefUnits]) }]
}

# the outline is the frozen one from DIE_AREA and CORE_AREA, and the M7 columns, pins and
# memories are derived from it
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$die dx]
set die_height [$die dy]

# the die width must be a whole number of M7 reservation periods, so the reserved columns
# take exactly a third of the tracks and sit symmetrically
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitch]
set m7_reserved [expr { 64 * $m7_pitch }]
set m7_period [expr { 192 * $m7_pitch }]
if { $die_width % $m7_period != 0 } {
  error [format "die width %.3f um is not a whole number of %.3f um M7 periods" \
    [microns $die_width] [microns $m7_period]]
}
set periods [expr { $die_width / $m7_period }]

# macro pins sit on M4 every 48 nm and rows every 270 nm, so y margins are whole 2.16 um steps
if { [$core yMin] % (8 * $row_height) != 0 || [$core xMin] % $site_width != 0 } {
  error "core origin is off the 2.16 um row step or the site grid"
}

# utilization is reported, not used
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, utilization %.2f%%" \
  [microns $die_width] [microns $die_height] [microns [$core dx]] [microns [$core dy]] \
  [llength [$block getRows]] [expr { 100.0 * $cell_area / (double([$core dx]) * [$core dy]) }]]

# M7 reservation
# each column covers 64 whole M7 tracks, the first starting 64 tracks in from the west edge
set m7_grid [$block findTrackGrid $m7]
set m7_first_track [lindex [$m7_grid getGridX] 0]
set column_left [expr { $m7_first_track + 64 * $m7_pitch - $m7_pitch / 2 }]
for { set column 0 } { $column < $periods } { incr column } {
  set left [expr { $column_left + $column * $m7_period }]
  odb::dbObstruction_create $block $m7 $left 0 [expr { $left + $m7_reserved }] $die_height
}
puts [format "M7 reservation: %d columns of %.3f um every %.3f um from x %.3f um" \
  $periods [microns $m7_reserved] [microns $m7_period] [microns $column_left]]

# pins
# west and east pins go on M4 and north and south pins on M5, each on its own track
proc pin_row { names edge from to } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  set layer [expr { $edge in {west east} ? "M4" : "M5" }]
  set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set origin [expr { $edge in {west east} ? [lindex [$grid getGridY] 0] : [lindex [$grid getGridX] 0] }]
  for { set index 0 } { $index < $count } { incr index } {
    set along [expr { $from + ($to - $from) * ($index + 0.5) / $count }]
    set along [expr { $origin + round(($along - $origin) / double($pitch)) * $pitch }]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list [$die xMax] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [$die yMax]] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer \
      -location [lmap value $location { microns $value }] -force_to_die_boundary
  }
}

proc bus { name } {
  set bits {}
  set block [ord::get_db_block]
  for { set bit 0 } { [$block findBTerm "${name}\[$bit\]"] != "NULL" } { incr bit } {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

set tones [llength [bus res_valid]]
set west [concat [bus sample0] rst_n clk_smp scan_clk scan_mode [bus sample1]]
set west_span [expr { [llength $west] * 4 * $row_height }]
pin_row $west west [expr { $die_height / 2 - $west_span / 2 }] [expr { $die_height / 2 + $west_span / 2 }]

# shot control sits between tones 1 and 2 with three tones and with four
set east {}
for { set tone 0 } { $tone < $tones } { incr tone } {
  if { $tone == 2 } {
    lappend east shot_start {*}[bus shot_label]
  }
  lappend east "res_valid\[$tone\]" "res_state\[$tone\]" \
    {*}[lrange [bus res_integral] [expr { 24 * $tone }] [expr { 24 * $tone + 23 }]]
}
pin_row $east east [expr { $die_height / 20 }] [expr { $die_height * 19 / 20 }]

set north [concat hclk hresetn ahb_hsel [bus ahb_htrans] ahb_hwrite [bus ahb_hsize] [bus ahb_haddr] \
  [bus ahb_hwdata] ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hrdata] irq]
pin_row $north north [expr { 5 * $dbu }] [expr { 55 * $dbu }]

set south scan_en
foreach scan_input [bus scan_in] scan_output [bus scan_out] {
  lappend south $scan_input $scan_output
}
pin_row $south south [expr { 5 * $dbu }] [expr { $die_width - 5 * $dbu }]

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "ports without a place in the floorplan: $unplaced"
}
