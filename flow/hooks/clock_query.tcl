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

# the cells from the divider flip-flop to a divided clock's mux, flip-flop first
proc divider_path { mux } {
  set net [[$mux findITerm A1] getNet]
  set cells {}
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      error "no divider flip-flop drives [$mux getName]"
    }
    set cells [linsert $cells 0 $driver]
    if { [is_register $driver] } {
      return $cells
    }
    if { ![regexp {^(INV|BUF)} [[$driver getMaster] getName]] } {
      error "[$driver getName] lies between the divider and [$mux getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}
