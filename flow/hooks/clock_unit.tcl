source [file join [file dirname [info script]] clock_query.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# places cells side by side in the row at y, from x on
proc place_in_row { cells x y } {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach row [$block getRows] {
    if { [[$row getBBox] yMin] == $y } {
      set orient [$row getOrient]
    }
  }
  set width 0
  foreach inst $cells {
    incr width [expr { (([[$inst getMaster] getWidth] + $site_width - 1) / $site_width) * $site_width }]
  }
  # step past any tap cell in the way
  foreach inst [$block getInsts] {
    if { [$inst isFixed] && [lindex [$inst getLocation] 1] == $y } {
      set box [$inst getBBox]
      if { [$box xMin] < $x + $width && $x < [$box xMax] } {
        set x [$box xMax]
      }
    }
  }
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr { $x + (([[$inst getMaster] getWidth] + $site_width - 1) / $site_width) * $site_width }]
  }
}

# clock unit at the core centre
# The muxes and dividers are fixed where the three synchronous trees start, so the placer
# pulls the divider logic and the reset synchronizers there too.
set mux_smp [port_load clk_smp]
set mux_half [clock_root clk_half]
set mux_qtr [clock_root clk_qtr]
set half_path [concat [list $mux_smp] [divider_path $mux_half] [list $mux_half]]
set qtr_path [concat [divider_path $mux_qtr] [list $mux_qtr]]

# the fastest cells on the divided clock paths, kept as they are
foreach inst [concat $half_path $qtr_path] {
  regsub {x[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} base
  set fast [[ord::get_db] findMaster "${base}x$::env(QRX_DIVIDER_DRIVE)_ASAP7_75t_SL"]
  if { $fast == "NULL" } {
    set fast [[ord::get_db] findMaster "${base}x2_ASAP7_75t_SL"]
  }
  $inst swapMaster $fast
  # the scan chains are stitched into the divider flip-flops after global placement
  if { ![is_register $inst] } {
    $inst setDoNotTouch 1
  }
}

set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_x [expr { [$core xMin] + (($centre_x - [$core xMin]) / $site_width) * $site_width }]
set centre_y [expr { [$core yMin] + (([$core yMax] - [$core yMin]) / 2 / $row_height) * $row_height }]
place_in_row $half_path $centre_x $centre_y
place_in_row $qtr_path $centre_x [expr { $centre_y + $row_height }]

# hclk mux below its pin on the north edge, at the corner of the AHB registers
set mux_hclk [port_load hclk]
set hclk_pin [lindex [[lindex [[$block findBTerm hclk] getBPins] 0] getBoxes] 0]
set hclk_x [expr { [$core xMin] + (([$hclk_pin xMin] - [$core xMin]) / $site_width) * $site_width }]
set hclk_y [expr { [$core yMin] + (([$core yMax] - [$core yMin]) / $row_height - 2) * $row_height }]
place_in_row [list $mux_hclk] [expr { max($hclk_x, [$core xMin] + 4 * $site_width) }] $hclk_y

puts [format "clock unit: fixed at %.2f %.2f um" [expr { $centre_x / double([$block getDefUnits]) }] \
  [expr { $centre_y / double([$block getDefUnits]) }]]
