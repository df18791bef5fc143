# functional clock of every register, keyed by the odb instance
# scan_clk only reaches the registers through the clock muxes in shift mode, so it names no domain.
proc scan_clock_domains {} {
  set domains [dict create]
  foreach clock [all_clocks] {
    set sources [get_full_name [get_property $clock sources]]
    if { [lsearch -exact $sources scan_clk] >= 0 } {
      continue
    }
    foreach cell [all_registers -clock [get_name $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if { ![dict exists $domains $inst] } {
        dict set domains $inst [get_name $clock]
      }
    }
  }
  return $domains
}

proc scan_is_buffer { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc scan_is_flop { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] && [$master findMTerm CLK] != "NULL" }]
}

# driving instance of a net, looking through buffers and inverters
proc scan_source { net } {
  while { $net != "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![scan_is_buffer $driver] } {
      return $driver
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return "NULL"
}

# every load pin of a net, looking through buffers and inverters
proc scan_sinks { net } {
  set sinks {}
  if { $net == "NULL" } {
    return $sinks
  }
  if { [llength [$net getBTerms]] > 0 } {
    lappend sinks port
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [scan_is_buffer $load] } {
      foreach out [$load getITerms] {
        if { [$out isOutputSignal] } {
          lappend sinks {*}[scan_sinks [$out getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# the first stage of a two-flop synchronizer: its data comes straight from a register of
# another clock, and its output goes nowhere but into the next stage
proc scan_is_sync_first_stage { inst domains } {
  if { ![dict exists $domains $inst] } {
    return 0
  }
  set clock [dict get $domains $inst]
  set source [scan_source [[$inst findITerm D] getNet]]
  if { $source == "NULL" || ![dict exists $domains $source] } {
    return 0
  }
  if { [dict get $domains $source] == $clock } {
    return 0
  }
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { $output == "NULL" } {
    return 0
  }
  set sinks [scan_sinks [$output getNet]]
  if { [llength $sinks] != 1 || [lindex $sinks 0] == "port" } {
    return 0
  }
  set next [[lindex $sinks 0] getInst]
  return [expr { [[[lindex $sinks 0] getMTerm] getName] == "D" && [dict exists $domains $next]
    && [dict get $domains $next] == $clock }]
}
