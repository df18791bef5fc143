source [file join [file dirname [info script]] clock_query.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# dividers back on the clk_smp mux output, ahead of the delay cell
set root_net [[[$block findInst clk_smp_delay] findITerm A] getNet]
foreach iterm $::divider_clock_pins {
  $iterm connect $root_net
  [$iterm getInst] setDoNotTouch 1
}

# The dividers are clocked about 250 ps ahead of the registers that follow them in their
# scan chains, and hold repair pads no net that a kept cell drives. Their other loads
# therefore move behind a buffer, whose output net can be padded.
set index 0
foreach iterm $::divider_clock_pins {
  set divider [$iterm getInst]
  set output [[$divider getFirstOutput] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(HOLD_BUF_CELL)] divider_load_buffer_$index]
  set net [odb::dbNet_create $block divider_load_$index]
  incr index
  foreach load [$output getITerms] {
    if { [$load isInputSignal] && ![[$load getInst] isDoNotTouch] } {
      $load disconnect
      $load connect $net
    }
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$divider getLocation]
  $buffer setPlacementStatus PLACED
}

# nets of a tree that drive buffers, down to the leaves but not through clock gates
proc tree_branches { net } {
  set branches {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      if { [lsearch $branches $net] < 0 } {
        lappend branches $net
      }
      set output [[$inst getFirstOutput] getNet]
      if { $output != "NULL" } {
        lappend branches {*}[tree_branches $output]
      }
    }
  }
  return $branches
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# memory clock pins
# Each gets a leaf buffer of its own beside the pin, fed from the nearest branch of its
# tree that no clock gate follows, so it is clocked like the registers at that level.
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach branch [tree_branches $root] {
    lassign [[net_driver $branch] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $branch
      set best_distance $distance
    }
  }
  if { $best == "" } {
    set best $root
    set best_distance 0
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(QRX_MEMORY_CLOCK_CELL)] clk_memory_buffer_$index]
  set leaf [odb::dbNet_create $block clk_memory_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  set inst_box [[$iterm getInst] getBBox]
  $buffer setLocation [expr { $pin_x < [$inst_box xMin] + 10 ? $pin_x - 3 * $dbu : $pin_x + $dbu }] $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts [format "clock tree: %s/%s from %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr { $best_distance / double($dbu) }]]
  incr index
}
detailed_placement

# mean late arrival at the flip-flops of a clock
proc mean_latency { clock } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $sum / max(1, $count) }]
}

# clk_smp delay
# Cells go behind the delay cell until the clk_smp mean arrival is within half a cell of
# the divided clocks' mean plus QRX_CLOCK_SMP_LAG. The lag makes up for the divided clocks,
# which came out about 45 ps later after routing than the placement estimate gave them.
set ::clock_tree_built 1
source $::env(QRX_SDC_FILE)
estimate_parasitics -placement
set target [expr { ([mean_latency clk_half] + [mean_latency clk_qtr]) / 2 + $::env(QRX_CLOCK_SMP_LAG) }]
for { set step 0 } { $step < 12 } { incr step } {
  set gap [expr { $target - [mean_latency clk_smp] }]
  puts [format "clock tree: clk_smp %.1f ps short of its aim" $gap]
  if { $gap < 12 } {
    break
  }
  set cell [odb::dbInst_create $block [$db findMaster $::env(QRX_CLOCK_DELAY_CELL)] clk_smp_delay_$step]
  set net [odb::dbNet_create $block clk_smp_tree_$step]
  $net setSigType CLOCK
  foreach iterm [$::clock_delay_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$cell findITerm A] connect $::clock_delay_net
  [$cell findITerm Y] connect $net
  $cell setLocation {*}[[$block findInst clk_smp_delay] getLocation]
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  set ::clock_delay_net $net
  estimate_parasitics -placement
}
detailed_placement

# input port buffers
# The scan stitch joins most scan inputs straight to the first flip-flop of their chain.
# A buffer of their own gives hold repair a net to pad in shift mode.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [lsearch $clock_ports [$bterm getName]] >= 0 } {
    continue
  }
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  if { [llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]] } {
    continue
  }
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -net [$net getName] -buffer_name port_buffer -net_name port_net
}

# output port buffers
# A chain can end on a flip-flop whose output also feeds logic, and repair takes out the
# port buffer that placement put there, so each such port gets a kept buffer of its own.
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(HOLD_BUF_CELL)] output_buffer_$index]
  set port_net [odb::dbNet_create $block output_$index]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr { max([$core xMin], min([$pin xMin], [$core xMax] - 2 * $dbu)) }] \
    [expr { max([$core yMin], min([$pin yMin], [$core yMax] - $dbu)) }]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr index
}
puts "port buffers: $index outputs given a buffer of their own"
detailed_placement

# constraints again, now with propagated clocks and port budgets at the mean arrival
source $::env(QRX_SDC_FILE)
estimate_parasitics -placement

report_clock_latency
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_clock_skew -hold
