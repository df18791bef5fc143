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
# The root mux, the three root gates and the hclk mux are fixed side by side where the trees
# start, and the phase count flip-flops in the row above, so the placer pulls the enable logic
# and the reset synchronizers there too. The hclk mux stands beside the root, whose output it
# takes in shift mode: at the north edge below its port, the wire from the root made the hclk
# tree about 100 ps later than clk_smp in shift mode on qrx, and its hold repair took over 500
# cells on paths into hclk registers.
set mux_smp [port_load clk_smp]
set mux_hclk [port_load hclk]
set gates [root_gates]
set phase [phase_registers [[$mux_smp findITerm Y] getNet]]
if { [llength $phase] != 2 } {
  error "clock unit: [llength $phase] registers on the common root, two expected"
}

# the fastest muxes, and one strong gate cell for all three
foreach mux [list $mux_smp $mux_hclk] {
  regsub {x[0-9]+_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] {} base
  $mux swapMaster [[ord::get_db] findMaster "${base}x2_ASAP7_75t_SL"]
  $mux setDoNotTouch 1
}
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster $::env(QRX_ROOT_GATE_CELL)]
  $gate setDoNotTouch 1
}

set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_x [expr { [$core xMin] + (($centre_x - [$core xMin]) / $site_width) * $site_width }]
set centre_y [expr { [$core yMin] + (([$core yMax] - [$core yMin]) / 2 / $row_height) * $row_height }]
place_in_row [concat [list $mux_smp] $gates [list $mux_hclk]] $centre_x $centre_y
place_in_row $phase $centre_x [expr { $centre_y + $row_height }]

puts [format "clock unit: fixed at %.2f %.2f um" [expr { $centre_x / double([$block getDefUnits]) }] \
  [expr { $centre_y / double([$block getDefUnits]) }]]
