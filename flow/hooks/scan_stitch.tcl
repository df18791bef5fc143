source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set domains [scan_clock_domains]

proc port_bits { name } {
  set bits {}
  set block [ord::get_db_block]
  for { set bit 0 } { [$block findBTerm "${name}\[$bit\]"] != "NULL" } { incr bit } {
    lappend bits [$block findBTerm "${name}\[$bit\]"]
  }
  return $bits
}
set scan_inputs [port_bits scan_in]
set scan_outputs [port_bits scan_out]
set chain_total [llength $scan_inputs]

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] == "NULL" } {
    continue
  }
  if { ![dict exists $domains $inst] } {
    error "scan flop [$inst getName] has no functional clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [dict get $domains $inst] [list $inst $x $y]
}
set flop_total 0
dict for {clock members} $flops {
  incr flop_total [llength $members]
}

# chains per clock in proportion to its flops, at least one each
set shares [dict create]
dict for {clock members} $flops {
  dict set shares $clock [expr { max(1, int($chain_total * [llength $members] / double($flop_total))) }]
}
proc share_total { shares } {
  set total 0
  dict for {clock share} $shares {
    incr total $share
  }
  return $total
}
while { [share_total $shares] != $chain_total } {
  set grow [expr { [share_total $shares] < $chain_total }]
  set pick ""
  dict for {clock share} $shares {
    set length [expr { [llength [dict get $flops $clock]] / double($share) }]
    if { !$grow && $share == 1 } {
      continue
    }
    if { $pick == "" || ($grow && $length > $best) || (!$grow && $length < $best) } {
      set pick $clock
      set best $length
    }
  }
  dict incr shares $pick [expr { $grow ? 1 : -1 }]
}

# each clock's flops are cut into strips along x, one a chain. A chain climbs the west half
# of its strip and comes back down the east half, so both ends lie near the south scan pins
set chains {}
dict for {clock members} $flops {
  set members [lsort -integer -index 1 $members]
  set share [dict get $shares $clock]
  set length [expr { int(ceil([llength $members] / double($share))) }]
  for { set strip 0 } { $strip < $share } { incr strip } {
    set part [lrange $members [expr { $strip * $length }] [expr { ($strip + 1) * $length - 1 }]]
    set half [expr { [llength $part] / 2 }]
    set order [concat [lsort -integer -index 2 [lrange $part 0 [expr { $half - 1 }]]] \
      [lsort -integer -decreasing -index 2 [lrange $part $half end]]]
    set mean_x 0.0
    foreach member $part {
      set mean_x [expr { $mean_x + [lindex $member 1] }]
    }
    lappend chains [list [expr { $mean_x / max(1, [llength $part]) }] $clock [lmap member $order { lindex $member 0 }]]
  }
}
set chains [lsort -real -index 0 $chains]

# stitch; SDFH has only QN, so every stage inverts
set index 0
foreach chain $chains {
  lassign $chain mean_x clock members
  set scan_input [lindex $scan_inputs $index]
  set scan_output [lindex $scan_outputs $index]

  # a port buffer from placement with nothing behind it yet leads the chain
  set previous [$scan_input getNet]
  foreach iterm [$previous getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && [scan_is_buffer $load] } {
      foreach out [$load getITerms] {
        if { [$out isOutputSignal] && [llength [scan_sinks [$out getNet]]] == 0 } {
          set previous [$out getNet]
        }
      }
    }
  }

  set stage 0
  foreach flop $members {
    set scan_data [$flop findITerm SI]
    if { [$scan_data getNet] != "NULL" } {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$flop findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "scan_chain${index}_$stage"]
    }
    set previous [$output getNet]
    incr stage
  }

  # the tie that held scan_out low gives way to the last stage, behind any port buffer
  set sink $scan_output
  set net [$scan_output getNet]
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || [regexp {^TIE} [[$driver getMaster] getName]] } {
      break
    }
    if { ![scan_is_buffer $driver] } {
      error "[$scan_output getName] is driven by [$driver getName], not by a tie cell"
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set sink $iterm
      }
    }
    set net [$sink getNet]
  }
  $sink disconnect
  $sink connect $previous
  if { $driver != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } elseif { [llength [$net getBTerms]] == 0 && [$block findBTerm [$net getName]] != "NULL" } {
    # In qrx3 synthesis shares this tie with constants inside the block, so the net outlives
    # its ports. It must not keep a port's name, or a netlist written from the DEF joins the
    # constants to that port.
    $net rename scan_out_tie
  }
  puts [format "scan chain %2d: %-8s %4d flops, mean x %.1f um" $index $clock [llength $members] \
    [expr { $mean_x / [$block getDefUnits] }]]
  incr index
}
