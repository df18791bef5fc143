set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# taps every 25 um keep each cell well inside 30 um of one along its row
tapcell -distance 25 -tapcell_master [$tap getName] -endcap_master [$tap getName] \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# a short row beside a macro can come out of tapcell bare, so give it a tap at its west end
set taps [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap } {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if { [dict exists $taps [$box yMin]] } {
    foreach x [dict get $taps [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set covered 1
        break
      }
    }
  }
  if { !$covered } {
    set inst [odb::dbInst_create $block $tap "TAP_[$row getName]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "tap cells: $added added in bare rows"
