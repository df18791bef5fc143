proc port_load { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [[lindex [$net getITerms] 0] getInst]
}

proc clock_root { clock } {
  return [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks $clock] sources]]]
}

# flip-flops have a clock pin, and clock gates do too
proc is_register { inst } {
  set master [$inst getMaster]
  if { [regexp {^ICG} [$master getName]] } {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# the net behind a clock pin, through the buffers that the tree builder put in front of it
proc common_root { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver "NULL"
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the three clock gates on the common root, clk_smp first
proc root_gates {} {
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {u_clock_reset/u_gate_(smp|half|qtr)/u_icg$} [string map {\\ {}} [$inst getName]] -> clock] } {
      dict set gates $clock $inst
    }
  }
  if { [dict size $gates] != 3 } {
    error "[dict size $gates] root clock gates found, three expected"
  }
  set gates [list [dict get $gates smp] [dict get $gates half] [dict get $gates qtr]]
  set roots [lsort -unique [lmap gate $gates { [common_root [$gate findITerm CLK]] getName }]]
  if { [llength $roots] != 1 } {
    error "the three clock gates do not share one root: $roots"
  }
  return $gates
}

# the phase count flip-flops, clocked on the common root ahead of the gates
proc phase_registers { root } {
  set registers {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] && [is_register [$iterm getInst]] } {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}
