source [file join [file dirname [info script]] clock_query.tcl]
source [file join [file dirname [info script]] modes.tcl]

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

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# memory clock pins
# Each gets a buffer of its own beside the pin, fed from the nearest net of its tree some
# levels above the leaves, so that it is clocked ahead of the registers that write it. Hung
# on leaf nets, the statistics memories came out 14 ps after their write registers, which
# sit behind clock gates, and took about 1,100 hold cells at their 50 ps pin hold. They go
# two levels above the leaves. The kernel memories go one level up, because their read
# address comes from clk_smp registers at the leaves.
proc branch_depths { net depth } {
  set depths [list $net $depth]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output != "NULL" } {
        lappend depths {*}[branch_depths $output [expr { $depth + 1 }]]
      }
    }
  }
  return $depths
}

set candidates [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry iterm root
  set levels_up [expr { [[[$iterm getInst] getMaster] getName] eq "fakeram_256x64" ? 2 : 1 }]
  set key [list $root $levels_up]
  if { [dict exists $candidates $key] } {
    continue
  }
  set depths [branch_depths $root 0]
  set deepest 0
  foreach {net depth} $depths {
    set deepest [expr { max($deepest, $depth) }]
  }
  set wanted [expr { max(0, $deepest - $levels_up) }]
  set nets {}
  foreach {net depth} $depths {
    if { $depth == $wanted } {
      lappend nets $net
    }
  }
  dict set candidates $key $nets
}

set index 0
foreach entry $::memory_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set levels_up [expr { [[[$iterm getInst] getMaster] getName] eq "fakeram_256x64" ? 2 : 1 }]
  set best ""
  foreach branch [dict get $candidates [list $root $levels_up]] {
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

# both modes, now with propagated clocks and port budgets at the mean arrival
set domain_pins [dict create]
foreach clock {clk_smp clk_half clk_qtr hclk} {
  dict set domain_pins $clock [all_registers -clock $clock -clock_pins -edge_triggered]
}
# the hclk mux stands behind the buffer that the tree builder put on the port
set hclk_mux [port_load hclk]
while { [regexp {^BUF} [[$hclk_mux getMaster] getName]] } {
  foreach iterm [[[$hclk_mux getFirstOutput] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set hclk_mux [$iterm getInst]
      break
    }
  }
}
set scan_muxes [list clk_half [clock_root clk_half] clk_qtr [clock_root clk_qtr] hclk $hclk_mux]
load_timing_modes

# scan clock branches
# In shift mode scan_clk reaches the divided and hclk trees straight through their muxes,
# while the clk_smp tree keeps its delay cells behind its own mux, so it came out about
# 60 ps after the others, and the paths into it from them took about 1,300 hold cells.
# Each other mux takes scan_clk behind cells of its own until its mean shift-mode arrival
# is no more than 3 ps ahead of the clk_smp one. Most shift-mode paths between these
# trees run into clk_smp (the register copy from hclk alone has over 300 bits), so a tree
# that ends a little late costs fewer hold cells than one a little early.
proc mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $sum / max(1, $count) }]
}

proc comes_from_port { net port } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port } {
        return 1
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set_mode shift
foreach {clock mux} $scan_muxes {
  set scan_pin "NULL"
  foreach iterm [$mux getITerms] {
    if { [$iterm isInputSignal] && [comes_from_port [$iterm getNet] scan_clk] } {
      set scan_pin $iterm
    }
  }
  if { $scan_pin == "NULL" } {
    error "no scan_clk input found on [$mux getName]"
  }
  for { set step 0 } { $step < 12 } { incr step } {
    set gap [expr { [mean_arrival [dict get $domain_pins clk_smp]] - [mean_arrival [dict get $domain_pins $clock]] }]
    puts [format "scan clock: %s %.1f ps ahead of clk_smp in shift mode" $clock $gap]
    if { $gap <= 3 } {
      break
    }
    set cell [odb::dbInst_create $block [$db findMaster $::env(QRX_CLOCK_DELAY_CELL)] scan_clk_delay_${clock}_$step]
    set net [odb::dbNet_create $block scan_clk_${clock}_$step]
    $net setSigType CLOCK
    [$cell findITerm A] connect [$scan_pin getNet]
    $mux setDoNotTouch 0
    $scan_pin disconnect
    $scan_pin connect $net
    $mux setDoNotTouch 1
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$mux getLocation]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    estimate_parasitics -placement
  }
}
set_mode func
detailed_placement
estimate_parasitics -placement

report_clock_latency
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_clock_skew -hold
report_mode_hold "after the tree"
