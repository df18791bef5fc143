# functional clock of every register, keyed by the odb instance
# scan_clk only reaches the registers through the clock muxes in shift mode, so it names no domain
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
