# functional clock of every register, keyed by the odb instance
# scan_clk only reaches the registers in shift mode, so it names no domain. A register's clocks
# are read at its clock pin, because all_registers -clock also lists the registers behind a
# generated clock's source pin under the master clock.
proc scan_clock_domains {} {
  set domains [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set names [lsearch -all -inline -not -exact [lmap clock [get_property $pin clocks] { get_name $clock }] scan_clk]
    if { [llength $names] > 0 } {
      dict set domains [sta::sta_to_db_inst [get_cells -of_objects $pin]] [lindex $names 0]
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
