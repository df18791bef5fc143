set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr { $::env(QRX_SPARE_REACH) * $dbu }]
set clocks $::env(QRX_SPARE_CLOCKS)

# clusters and their centres, each on the clock that its name gives
set centres [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_([0-9]{2})_[0-9]{2})_} [$inst getName] -> cluster index] } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $centres $cluster] } {
    dict set centres $cluster [list [lindex $clocks [scan $index %d]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  lassign [dict get $centres $cluster] clock left bottom right top
  dict set centres $cluster [list $clock [expr { min($left, [$box xMin]) }] [expr { min($bottom, [$box yMin]) }] \
    [expr { max($right, [$box xMax]) }] [expr { max($top, [$box yMax]) }]]
}

# registers of each clock by the root at their clock pin
set root_clock [dict create]
dict for {clock root} $::spare_clock_roots {
  dict set root_clock [$root getName] $clock
}
set registers [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [[$inst getMaster] isBlock] || [regexp {^ICG} [[$inst getMaster] getName]]
       || [string match spare_* [$inst getName]] } {
    continue
  }
  set root [spare_root $clock_pin]
  if { $root != "NULL" && [dict exists $root_clock [$root getName]] } {
    set box [$inst getBBox]
    dict lappend registers [dict get $root_clock [$root getName]] \
      [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }
}

# Each gate joins its clock's root ahead of the tree, as the other gates do, and the cluster
# must stand among registers of that clock.
foreach cluster [lsort [dict keys $centres]] {
  lassign [dict get $centres $cluster] clock left bottom right top
  set x [expr { ($left + $right) / 2.0 }]
  set y [expr { ($bottom + $top) / 2.0 }]
  [[$block findInst ${cluster}_icg0] findITerm CLK] connect [dict get $::spare_clock_roots $clock]
  set near 0
  foreach point [dict get $registers $clock] {
    if { hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach } {
      incr near
    }
  }
  if { $near < $::env(QRX_SPARE_DOMAIN_MIN) } {
    error "spare cells: $cluster has $near registers of $clock within reach, $::env(QRX_SPARE_DOMAIN_MIN) needed"
  }
  dict set centres $cluster [list $clock $x $y]
  puts [format "spare cells: %s at %.1f %.1f um on %s, %d of its registers within reach" \
    $cluster [expr { $x / $dbu }] [expr { $y / $dbu }] $clock $near]
}

# reach by each register's own clock, as placed now
foreach clock $clocks {
  set points [dict get $registers $clock]
  set own [dict filter $centres script {cluster entry} { expr { [lindex $entry 0] eq $clock } }]
  set within 0
  set farthest 0.0
  foreach point $points {
    set nearest 1e12
    dict for {cluster entry} $own {
      set nearest [expr { min($nearest, hypot([lindex $point 0] - [lindex $entry 1], [lindex $point 1] - [lindex $entry 2])) }]
    }
    if { $nearest <= $reach } {
      incr within
    }
    set farthest [expr { max($farthest, $nearest) }]
  }
  puts [format "spare cells: %s %d clusters, %d of %d registers within reach (%.1f%%), farthest %.1f um" \
    $clock [dict size $own] $within [llength $points] [expr { 100.0 * $within / [llength $points] }] \
    [expr { $farthest / $dbu }]]
}
