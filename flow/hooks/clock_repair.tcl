source [file join [file dirname [info script]] clock_query.tcl]
source [file join [file dirname [info script]] modes.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# phase count and hclk scan input back on the common root
# The phase count flip-flops are clocked at the root, about 250 ps ahead of the registers that
# follow them in their scan chains. They stay free, so hold repair pads their chain hops.
set gates [root_gates]
set root_net [common_root [[lindex $gates 0] findITerm CLK]]
# QRX_HCLK_SCAN_FROM_PORT = 1 is a trial only: the hclk mux then takes scan_clk beside the
# root mux, as in release 2.2, which the RTL no longer does.
set hclk_scan_net $root_net
if { [info exists ::env(QRX_HCLK_SCAN_FROM_PORT)] && $::env(QRX_HCLK_SCAN_FROM_PORT) } {
  set hclk_scan_net [[[net_driver $root_net] findITerm B1] getNet]
}
foreach iterm $::root_pins {
  if { [is_register [$iterm getInst]] } {
    $iterm connect $root_net
  } else {
    $iterm connect $hclk_scan_net
    [$iterm getInst] setDoNotTouch 1
  }
}

# spare flops and gates are kept from here on, as the other spares are since they were placed
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# mean late arrival at the flip-flops of a clock
# all_registers -clock also lists the registers behind a generated clock under its master, so
# a register's clocks are read at its clock pin
proc clock_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if { $clock in [lmap found [get_property $pin clocks] { get_name $found }] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_latency { clock } {
  set sum 0.0
  set count 0
  foreach pin [clock_pins $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $sum / max(1, $count) }]
}

# root gate balance
# The three trees start at matched gates on the common root, and the clk_smp tree is the
# deepest. Each divided tree takes delay cells behind its gate, one at a time, until its mean
# arrival is within half a cell of the clk_smp mean plus QRX_DIVIDED_AIM. A tree that already
# comes later takes none, and clk_smp never takes any.
set ::clock_tree_built 1
source $::env(QRX_SDC_FILE)
estimate_parasitics -placement

proc delay_behind { net name } {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(QRX_CLOCK_DELAY_CELL)] $name]
  set behind [odb::dbNet_create $block ${name}_net]
  $behind setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $behind
    }
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $behind
  set driver [net_driver $net]
  lassign [$driver getLocation] x y
  $cell setLocation $x [expr { $y + [[$driver getMaster] getHeight] }]
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  return $behind
}

set delay_step 17.5
foreach clock {clk_half clk_qtr} gate [lrange $gates 1 2] {
  set net [[$gate findITerm GCLK] getNet]
  for { set step 0 } { $step < 6 } { incr step } {
    set gap [expr { [mean_latency clk_smp] + $::env(QRX_DIVIDED_AIM) - [mean_latency $clock] }]
    puts [format "clock tree: %s %.1f ps ahead of its aim" $clock $gap]
    if { $gap < $delay_step / 2 } {
      break
    }
    set net [delay_behind $net ${clock}_delay_$step]
    estimate_parasitics -placement
  }
}
detailed_placement

# crossing registers
# The divided clocks reach their registers about 35 (clk_half) and 55 ps (clk_qtr) after
# clk_smp at SS, and every path from clk_smp into them then wants hold padding. The divided
# trees come out about 45 ps later after routing than the placement estimate here gives them,
# so the registers that capture from clk_smp move up their tree by structure rather than by a
# measured arrival: each goes from its leaf buffer to that buffer's input net,
# QRX_CROSSING_LIFT levels at most, onto a net that holds fewer than QRX_CROSSING_LIFT_LOADS
# registers, because whole leaves lifted put up to 54 registers on one net and broke the clock
# slew limit. Registers behind a clock
# gate stay behind it.
proc crossing_registers { from to } {
  set registers [dict create]
  foreach end [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if { [get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D" } {
      continue
    }
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  return [dict keys $registers]
}

# QRX_CROSSING_LIFT_SOURCES names the faster clocks whose paths into a divided clock count,
# clk_smp unless set.
set lift_sources [expr { [info exists ::env(QRX_CROSSING_LIFT_SOURCES)] ? $::env(QRX_CROSSING_LIFT_SOURCES) : "clk_smp" }]
foreach {clock levels} $::env(QRX_CROSSING_LIFT) {
  set moved 0
  set held 0
  set lifted [dict create]
  set sources {}
  foreach source $lift_sources {
    if { $source ne $clock && ($source eq "clk_smp" || $clock eq "clk_qtr") } {
      lappend sources $source
      foreach name [crossing_registers $source $clock] {
        dict set lifted $name 1
      }
    }
  }
  foreach name [dict keys $lifted] {
    set clock_pin [[$block findInst $name] findITerm CLK]
    for { set level 0 } { $level < $levels } { incr level } {
      set leaf [net_driver [$clock_pin getNet]]
      if { $leaf == "NULL" || ![regexp {^BUF} [[$leaf getMaster] getName]] } {
        break
      }
      set upper [[$leaf findITerm A] getNet]
      set upper_driver [net_driver $upper]
      if { $upper_driver == "NULL" || ![regexp {^(BUF|ICG)} [[$upper_driver getMaster] getName]] } {
        break
      }
      set registers 0
      foreach load [$upper getITerms] {
        if { [$load isInputSignal] && ![regexp {^BUF} [[[$load getInst] getMaster] getName]] } {
          incr registers
        }
      }
      if { $registers >= $::env(QRX_CROSSING_LIFT_LOADS) } {
        break
      }
      $clock_pin disconnect
      $clock_pin connect $upper
    }
    if { $level > 0 } {
      incr moved
    } else {
      incr held
    }
  }
  puts "clock tree: $moved registers of $clock that capture from [join $sources { and }] moved up their tree, $held left"
}
estimate_parasitics -placement

# memory clock gates
# Each gate goes beside the tree net that puts its memory QRX_MEMORY_CLOCK_LEAD ahead of the
# earliest register that drives the memory's inputs on that clock, because the memories ask
# 50 ps of hold at every pin. The gate stands at the net's sink nearest the memory, so the net
# takes one more input pin and no long wire, and the gate drives the wire to the memory. Its
# delay with that wire is known only once it is placed, so the memory's arrival is measured
# after each hookup, and the gate moves up the tree while the memory is still late.
proc tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output != "NULL" } {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}

proc pin_arrival { inst pin } {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc net_arrival { net } {
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    return 0.0
  }
  return [pin_arrival $driver [[[$driver getFirstOutput] getMTerm] getName]]
}

# the net's load pin nearest a point, else its driver
proc nearest_point { net x y } {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { !$found } {
      continue
    }
    set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 2] } {
      set best [list $pin_x $pin_y $distance]
    }
  }
  return $best
}

# earliest clock arrival among the registers that drive a memory's inputs of one clock pin
proc earliest_launch { inst clock_pin } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || $name in {clk wclk rclk} } {
      continue
    }
    if { $clock_pin eq "clk" || [string index $name 0] eq [string index $clock_pin 0] } {
      lappend inputs [get_pins "[$inst getName]/$name"]
    }
  }
  set earliest ""
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if { ![string match */CLK [get_full_name $start]] } {
      continue
    }
    set arrival [get_property $start arrival_max_rise]
    if { $arrival != "" && ($earliest eq "" || $arrival < $earliest) } {
      set earliest $arrival
    }
  }
  if { $earliest eq "" } {
    error "no register drives the inputs of [$inst getName] on $clock_pin"
  }
  return $earliest
}

proc hook_gate { gate net x y } {
  set clock_input [$gate findITerm CLK]
  if { [$clock_input getNet] != "NULL" } {
    $clock_input disconnect
  }
  $clock_input connect $net
  $gate setLocation [expr { round($x) }] [expr { round($y) }]
  $gate setPlacementStatus PLACED
  estimate_parasitics -placement
}

# The memory's arrival is taken as the net's arrival, the gate's delay and a delay for each
# micron of the wire to the memory. After each hookup the measured arrival corrects the gate's
# delay in that sum, and the next net is chosen with it, six times at most. The memory keeps
# the latest arrival that meets its target, and within 15 ps of it the search stops.
estimate_parasitics -placement
set gate_master [$db findMaster $::env(QRX_MEMORY_CLOCK_GATE_CELL)]
set memory_index 0
set wire_delay 0.3
foreach entry $::memory_clock_gates {
  lassign $entry gate macro_pin root
  set memory [$macro_pin getInst]
  set clock_pin [[$macro_pin getMTerm] getName]
  set target [expr { [earliest_launch $memory $clock_pin] - $::env(QRX_MEMORY_CLOCK_LEAD) }]

  # The memory stands no more than QRX_MEMORY_CLOCK_SPREAD ahead of the latest register of its
  # clock. A writer that the crossing lift moved up its tree put the tone 2 sum memory of qrx
  # 104.4 ps ahead of the latest clk_half register at SS, against the 80 ps skew limit.
  set driver [net_driver $root]
  set clock [get_name [lindex [get_property [get_pins "[$driver getName]/[[[$driver getFirstOutput] getMTerm] getName]"] clocks] 0]]
  if { ![info exists latest($clock)] } {
    set latest($clock) 0.0
    foreach pin [clock_pins $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival ne "" && $arrival > $latest($clock) } {
        set latest($clock) $arrival
      }
    }
  }
  set target [expr { max($target, $latest($clock) - $::env(QRX_MEMORY_CLOCK_SPREAD)) }]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  $gate setDoNotTouch 0
  $gate swapMaster $gate_master

  # Only the nets that pass within QRX_MEMORY_CLOCK_REACH of the memory's clock pin, beyond
  # the nearest net of its tree, are taken. A gate that drove a wire of 138 um was estimated
  # 150 ps later than sign-off found it after routing, which put that memory 121 ps ahead of
  # the latest register of clk_smp. The clk_qtr tree passes no nearer than about 30 um to the
  # kernel memories, whose writers are the solvers in the centre band.
  set reachable {}
  foreach net [tree_nets $root] {
    lassign [nearest_point $net $pin_x $pin_y] x y distance
    lappend reachable [list $net [net_arrival $net] [expr { $distance / double($dbu) }] $x $y]
  }
  set nearest [lindex [lsort -real -index 2 $reachable] 0 2]
  set gate_delay 30.0
  set candidates {}
  foreach candidate $reachable {
    if { [lindex $candidate 2] <= $nearest + $::env(QRX_MEMORY_CLOCK_REACH) } {
      lappend candidates $candidate
    }
  }
  # Where every net within that reach is predicted late, the search widens to
  # QRX_MEMORY_CLOCK_FAR_REACH. Near the tone 2 and 3 kernel memories the clk_smp tree has only
  # leaves within reach, and their read clocks came 68 and 37 ps after their targets, the
  # latest clk_smp sinks of the layout.
  set reach_used $::env(QRX_MEMORY_CLOCK_REACH)
  if { [info exists ::env(QRX_MEMORY_CLOCK_FAR_REACH)] && $::env(QRX_MEMORY_CLOCK_FAR_REACH) ne "" } {
    set in_time 0
    foreach candidate $candidates {
      lassign $candidate net net_time distance
      if { $net_time + $gate_delay + $wire_delay * $distance <= $target } {
        set in_time 1
        break
      }
    }
    if { !$in_time } {
      set reach_used $::env(QRX_MEMORY_CLOCK_FAR_REACH)
      set candidates {}
      foreach candidate $reachable {
        if { [lindex $candidate 2] <= $nearest + $reach_used } {
          lappend candidates $candidate
        }
      }
    }
  }
  set tried {}
  set best ""
  # A memory that is still late after the search within reach searches again up to
  # QRX_MEMORY_CLOCK_FAR_REACH. On the first release 2.3 tree the tone 2 statistics memories of
  # qrx came about 30 ps after their targets within 30 um, and their write data took 192 hold
  # cells.
  foreach pass {near far} {
    if { $pass eq "far" } {
      if { [lindex $best 0] <= $target || ![info exists ::env(QRX_MEMORY_CLOCK_FAR_REACH)]
           || $::env(QRX_MEMORY_CLOCK_FAR_REACH) eq "" || $reach_used == $::env(QRX_MEMORY_CLOCK_FAR_REACH) } {
        break
      }
      set reach_used $::env(QRX_MEMORY_CLOCK_FAR_REACH)
      set candidates {}
      foreach candidate $reachable {
        if { [lindex $candidate 2] <= $nearest + $reach_used } {
          lappend candidates $candidate
        }
      }
    }
    for { set attempt 0 } { $attempt < 6 } { incr attempt } {
      set choice ""
      set earliest ""
      foreach candidate $candidates {
        lassign $candidate net net_time distance
        if { [lsearch $tried $net] >= 0 } {
          continue
        }
        set predicted [expr { $net_time + $gate_delay + $wire_delay * $distance }]
        if { $predicted <= $target && ($choice eq "" || $predicted > [lindex $choice end]) } {
          set choice [list {*}$candidate $predicted]
        }
        if { $earliest eq "" || $predicted < [lindex $earliest end] } {
          set earliest [list {*}$candidate $predicted]
        }
      }
      if { $choice eq "" } {
        set choice $earliest
      }
      if { $choice eq "" } {
        break
      }
      lassign $choice net net_time distance x y predicted
      lappend tried $net
      hook_gate $gate $net $x $y
      set arrival [pin_arrival $memory $clock_pin]
      set gate_delay [expr { $gate_delay + $arrival - $predicted }]
      if { $best eq "" || ($arrival <= $target && ([lindex $best 0] > $target || $arrival > [lindex $best 0]))
           || ($arrival > $target && [lindex $best 0] > $target && $arrival < [lindex $best 0]) } {
        set best [list $arrival $net $distance $x $y]
      }
      if { $arrival <= $target && $arrival >= $target - 15 } {
        break
      }
    }
  }
  lassign $best arrival net distance x y
  hook_gate $gate $net $x $y

  # With QRX_MEMORY_CLOCK_WINDOW set, a memory that is still more than that ahead of its target
  # gets delay cells in front of its gate, one at a time, four at most.
  if { [info exists ::env(QRX_MEMORY_CLOCK_WINDOW)] } {
    for { set step 0 } { $step < 4 && $arrival < $target - $::env(QRX_MEMORY_CLOCK_WINDOW) } { incr step } {
      set clock_input [$gate findITerm CLK]
      set feed [$clock_input getNet]
      set cell [odb::dbInst_create $block [$db findMaster $::env(QRX_CLOCK_DELAY_CELL)] \
        memory_clock_delay_${memory_index}_$step]
      set delayed [odb::dbNet_create $block memory_clock_${memory_index}_$step]
      $delayed setSigType CLOCK
      [$cell findITerm A] connect $feed
      $clock_input disconnect
      $clock_input connect $delayed
      [$cell findITerm Y] connect $delayed
      $cell setLocation {*}[$gate getLocation]
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
      estimate_parasitics -placement
      set arrival [pin_arrival $memory $clock_pin]
    }
    if { $step > 0 } {
      puts [format "clock tree: %s/%s behind %d delay cells, at %.1f ps" [$memory getName] $clock_pin $step $arrival]
    }
  }
  incr memory_index
  $gate setDoNotTouch 1
  puts [format "clock tree: %s/%s gated from %s, %.1f um away (reach %s um), at %.1f ps for a target of %.1f ps" \
    [$memory getName] $clock_pin [$net getName] $distance $reach_used $arrival $target]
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
  dict set domain_pins $clock [clock_pins $clock]
}
# the hclk mux takes its scan input from the common root
set scan_pins {}
foreach iterm $::root_pins {
  if { ![is_register [$iterm getInst]] } {
    lappend scan_pins hclk $iterm
  }
}
if { [llength $scan_pins] != 2 } {
  error "the hclk mux is not on the common root"
}
load_timing_modes

# scan clock branch
# In shift mode scan_clk reaches the three synchronous trees through their root gates, as
# their functional clocks do, and the hclk tree through the hclk mux. The mux takes scan_clk
# behind cells of its own until the hclk mean shift-mode arrival is no more than 3 ps ahead of
# the clk_smp one, or less than half a cell. The two shift clocks share the port, the trunk and
# the root mux, so a little ahead costs the copy paths into clk_smp little: on qrx3 a cell that
# took hclk from 5.9 ps ahead to 16.8 ps behind added 140 hold cells at the AHB inputs and the
# clk_smp paths into hclk, and left ahead the copy paths took none.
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

# QRX_SCAN_CLOCK_LAG names trees that aim that many ps after clk_smp instead. In shift mode
# the hclk copy registers feed about 300 clk_smp registers of the core link, and the paths back
# are about 30.
proc scan_clock_lag { clock } {
  if { [info exists ::env(QRX_SCAN_CLOCK_LAG)] && [dict exists $::env(QRX_SCAN_CLOCK_LAG) $clock] } {
    return [dict get $::env(QRX_SCAN_CLOCK_LAG) $clock]
  }
  return 0
}

set_mode shift
foreach {clock scan_pin} $scan_pins {
  set mux [$scan_pin getInst]
  for { set step 0 } { $step < 12 } { incr step } {
    set gap [expr { [mean_arrival [dict get $domain_pins clk_smp]] - [mean_arrival [dict get $domain_pins $clock]] }]
    puts [format "scan clock: %s %.1f ps ahead of clk_smp in shift mode" $clock $gap]
    if { $gap <= 3 - [scan_clock_lag $clock] || $gap < $delay_step / 2 } {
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

source [file join [file dirname [info script]] scan_order.tcl]

# memory spread
# Placement and repair after the memory hook moved the latest registers of clk_half about 20 ps
# later on the first trees with the extraction rules, and a memory that the hook had put
# within QRX_MEMORY_CLOCK_SPREAD of them came up to 88 ps ahead at the end of the stage. A
# memory still more than that ahead takes delay cells in front of its gate, three at most.
estimate_parasitics -placement
array unset latest
set index 0
foreach entry $::memory_clock_gates {
  lassign $entry gate macro_pin root
  set memory [$macro_pin getInst]
  set clock_pin [[$macro_pin getMTerm] getName]
  set driver [net_driver $root]
  set clock [get_name [lindex [get_property [get_pins "[$driver getName]/[[[$driver getFirstOutput] getMTerm] getName]"] clocks] 0]]
  if { ![info exists latest($clock)] } {
    set latest($clock) 0.0
    foreach pin [clock_pins $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival ne "" && $arrival > $latest($clock) } {
        set latest($clock) $arrival
      }
    }
  }
  set arrival [pin_arrival $memory $clock_pin]
  for { set step 0 } { $step < 3 && $latest($clock) - $arrival > $::env(QRX_MEMORY_CLOCK_SPREAD) } { incr step } {
    set clock_input [$gate findITerm CLK]
    set feed [$clock_input getNet]
    set cell [odb::dbInst_create $block [$db findMaster $::env(QRX_CLOCK_DELAY_CELL)] memory_spread_delay_${index}_$step]
    set delayed [odb::dbNet_create $block memory_spread_${index}_$step]
    $delayed setSigType CLOCK
    $gate setDoNotTouch 0
    [$cell findITerm A] connect $feed
    $clock_input disconnect
    $clock_input connect $delayed
    $gate setDoNotTouch 1
    [$cell findITerm Y] connect $delayed
    $cell setLocation {*}[$gate getLocation]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    estimate_parasitics -placement
    set arrival [pin_arrival $memory $clock_pin]
  }
  puts [format "memory spread: %s/%s %.1f ps ahead of the latest %s register, %d delay cells" \
    [$memory getName] $clock_pin [expr { $latest($clock) - $arrival }] $clock $step]
  incr index
}
detailed_placement

# Rebuilding logic cones is left out: on the layout with the 25 ps tree it added 2,991 cells
# and 0.5% of area while the worst slack was already 14 ps above the setup margin, and it
# made that slack worse.
repair_timing_helper -skip_remap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_clock_skew -hold
report_mode_hold "after the tree"
