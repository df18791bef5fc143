# the flow sources hooks inside a procedure, so what the procedures below share is global
global spare_site spare_row spare_stretches spare_blocked spare_lines spare_line_width spare_core
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set spare_core [$block getCoreArea]
set spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_row [[[lindex [$block getRows] 0] getSite] getHeight]

# mix
set mix {}
foreach {kind master_name count tie} $::env(QRX_SPARE_MIX) {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "spare mix: no master $master_name"
  }
  lappend mix [list $kind $master $count $tie]
}

# free stretches of every row and the fixed cells in them, by the row's y
set spare_stretches [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_stretches [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
set spare_blocked [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $spare_row } {
    dict lappend spare_blocked $y [list [$box xMin] [$box xMax]]
  }
}

proc site_width_of { master } {
  global spare_site
  return [expr { (([$master getWidth] + $spare_site - 1) / $spare_site) * $spare_site }]
}

# the first x from x on where a cell of this width fits in the row at y, or -1
proc free_x { y x width } {
  global spare_stretches spare_blocked
  if { ![dict exists $spare_stretches $y] } {
    return -1
  }
  set moved 1
  while { $moved } {
    set moved 0
    if { [dict exists $spare_blocked $y] } {
      foreach span [dict get $spare_blocked $y] {
        lassign $span left right
        if { $left < $x + $width && $x < $right } {
          set x $right
          set moved 1
        }
      }
    }
  }
  foreach span [dict get $spare_stretches $y] {
    lassign $span left right
    if { $x >= $left && $x + $width <= $right } {
      return $x
    }
  }
  return -1
}

# Cells of a cluster go side by side in lines of at most QRX_SPARE_WIDTH, one row a line.
set spare_line_width [expr { round($::env(QRX_SPARE_WIDTH) * $dbu) }]
# Cells of one kind are numbered on through the entries of the mix.
set members {}
set numbers [dict create]
foreach entry $mix {
  lassign $entry kind master count tie
  for { set n 0 } { $n < $count } { incr n } {
    set number [expr { [dict exists $numbers $kind] ? [dict get $numbers $kind] : 0 }]
    dict set numbers $kind [expr { $number + 1 }]
    lappend members [list $kind$number $kind $master $tie]
  }
}
set spare_lines {{}}
set used 0
foreach member $members {
  lassign $member label kind master
  set width [site_width_of $master]
  if { $used > 0 && $used + $width > $spare_line_width } {
    lappend spare_lines {}
    set used 0
  }
  lset spare_lines end [concat [lindex $spare_lines end] [list [list $label $master]]]
  incr used $width
}

# Places the cluster's lines from the corner x y, or returns an empty list. A tap in the way
# may push a line along, by at most a fifth of its width.
proc fit_cluster { x y } {
  global spare_lines spare_row spare_line_width
  set places {}
  foreach line $spare_lines {
    set at $x
    foreach cell $line {
      lassign $cell label master
      set width [site_width_of $master]
      set at [free_x $y $at $width]
      if { $at < 0 || $at + $width > $x + $spare_line_width * 6 / 5 } {
        return {}
      }
      lappend places [list $label $master $at $y]
      incr at $width
    }
    incr y $spare_row
  }
  return $places
}

# The nearest corner on the site and row grid from which the cluster fits, searched in rings
# of growing distance from the grid point.
proc place_cluster { target_x target_y } {
  global spare_core spare_site spare_row spare_line_width spare_lines
  set corner_x [expr { $target_x - $spare_line_width / 2 }]
  set corner_y [expr { $target_y - [llength $spare_lines] * $spare_row / 2 }]
  set corner_x [expr { [$spare_core xMin] + (($corner_x - [$spare_core xMin]) / $spare_site) * $spare_site }]
  set corner_y [expr { [$spare_core yMin] + (($corner_y - [$spare_core yMin]) / $spare_row) * $spare_row }]
  set limit [expr { 20 * [[ord::get_db_block] getDefUnits] }]
  set candidates {}
  for { set dy [expr { -$limit / $spare_row }] } { $dy <= $limit / $spare_row } { incr dy } {
    for { set dx [expr { -$limit / $spare_site / 4 }] } { $dx <= $limit / $spare_site / 4 } { incr dx } {
      set x [expr { $corner_x + 4 * $dx * $spare_site }]
      set y [expr { $corner_y + $dy * $spare_row }]
      lappend candidates [list [expr { hypot($x - $corner_x, $y - $corner_y) }] $x $y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    set places [fit_cluster $x $y]
    if { [llength $places] > 0 } {
      return $places
    }
  }
  return {}
}

# the clock root behind a clock pin, through buffers, inverters and gates
proc spare_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver "NULL"
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver $pin
      }
    }
    if { $driver == "NULL" || [dict exists $::spare_root_names [$net getName]] } {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
  return $net
}

# the root of each planned clock: the output of its root clock gate, or of the hclk mux
source [file join [file dirname [info script]] clock_query.tcl]
global spare_clock_roots spare_root_names
set spare_clock_roots [dict create]
set spare_root_names [dict create]
set root_gates [dict create {*}[concat {*}[lmap clock {clk_smp clk_half clk_qtr} gate [root_gates] { list $clock $gate }]]]
foreach clock $::env(QRX_SPARE_CLOCKS) {
  if { $clock eq "hclk" } {
    set root [port_load hclk]
  } else {
    set root [dict get $root_gates $clock]
  }
  set net [[$root getFirstOutput] getNet]
  dict set spare_clock_roots $clock $net
  dict set spare_root_names [$net getName] $clock
}

# registers by the root at their clock pin, clock gates and macros left out
set plan_file $::env(RESULTS_DIR)/3_3_spare_plan.txt
set plan [open $plan_file w]
foreach key {reach cover gain spacing minimum} setting {QRX_SPARE_PLAN_REACH QRX_SPARE_PLAN_COVER \
    QRX_SPARE_PLAN_GAIN QRX_SPARE_PLAN_SPACING QRX_SPARE_PLAN_MINIMUM} {
  puts $plan "$key $::env($setting)"
}
set index 0
set clock_index [dict create]
dict for {clock root} $spare_clock_roots {
  puts $plan "clock $index $clock"
  dict set clock_index [$root getName] $index
  incr index
}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [[$inst getMaster] isBlock] || [regexp {^ICG} [[$inst getMaster] getName]] } {
    continue
  }
  set root [spare_root $clock_pin]
  if { $root == "NULL" || ![dict exists $clock_index [$root getName]] } {
    continue
  }
  set box [$inst getBBox]
  puts $plan [format "register %d %.3f %.3f" [dict get $clock_index [$root getName]] \
    [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# sites where a whole cluster fits as it stands, every 2 um over the core
set pitch [expr { 2 * $dbu }]
for { set x [expr { [$spare_core xMin] + $pitch / 2 }] } { $x < [$spare_core xMax] } { incr x $pitch } {
  for { set y [expr { [$spare_core yMin] + $pitch / 2 }] } { $y < [$spare_core yMax] } { incr y $pitch } {
    set corner_x [expr { $x - $spare_line_width / 2 }]
    set corner_y [expr { $y - [llength $spare_lines] * $spare_row / 2 }]
    set corner_x [expr { [$spare_core xMin] + (($corner_x - [$spare_core xMin]) / $spare_site) * $spare_site }]
    set corner_y [expr { [$spare_core yMin] + (($corner_y - [$spare_core yMin]) / $spare_row) * $spare_row }]
    if { [llength [fit_cluster $corner_x $corner_y]] > 0 } {
      puts $plan [format "site %.3f %.3f" [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    }
  }
}
close $plan
exec python3 [file join [file dirname [info script]] ../../scripts/spare_plan.py] $plan_file \
  $::env(RESULTS_DIR)/3_3_spare_clusters.txt >@ stdout 2>@ stderr

# clusters of the plan, each placed at the nearest corner from which it fits
set scan_enable [[$block findBTerm scan_en] getNet]
set placed 0
set cluster_total 0
set clusters_file [open $::env(RESULTS_DIR)/3_3_spare_clusters.txt]
set planned [split [string trim [read $clusters_file]] \n]
close $clusters_file
foreach line $planned {
  lassign $line - index number target_x target_y
  set cluster [format "spare_%02d_%02d" $index $number]
  incr cluster_total
  set target_x [expr { round($target_x * $dbu) }]
  set target_y [expr { round($target_y * $dbu) }]
  set places [place_cluster $target_x $target_y]
  if { [llength $places] == 0 } {
    error "no room for $cluster within 20 um of its planned place"
  }

  set cells [dict create]
  foreach place $places {
    lassign $place label master x y
    set inst [odb::dbInst_create $block $master ${cluster}_$label]
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend spare_blocked $y [list $x [expr { $x + [site_width_of $master] }]]
    dict set cells $label $inst
    incr placed
  }

  # ties
  set tie_nets [dict create]
  foreach {label level} {tielo0 low tiehi0 high} {
    set net [odb::dbNet_create $block ${cluster}_$level]
    [[dict get $cells $label] getFirstOutput] connect $net
    dict set tie_nets $level $net
  }

  # the flops' own clock gate
  set gated [odb::dbNet_create $block ${cluster}_clock]
  $gated setSigType CLOCK
  [[dict get $cells icg0] findITerm GCLK] connect $gated

  foreach member $members {
    lassign $member label kind master tie
    set inst [dict get $cells $label]
    if { $tie ne "none" } {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
          continue
        }
        if { $pin eq "SE" } {
          $iterm connect $scan_enable
        } elseif { $pin eq "CLK" && $kind eq "flop" } {
          $iterm connect $gated
        } elseif { $pin ni {CLK SI} } {
          $iterm connect [dict get $tie_nets $tie]
        }
      }
    }
    # The flops and the gate stay free until the clock tree is built, because the tree
    # builder stops on a kept register or gate.
    if { $kind ni {flop icg} } {
      $inst setDoNotTouch 1
    }
  }
  foreach net [dict values $tie_nets] {
    $net setDoNotTouch 1
  }
}
global_connect

puts "spare cells: $placed cells in $cluster_total clusters of [llength $spare_lines] rows, fixed"
