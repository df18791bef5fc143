# writes CASE_OUTPUT/3_place.def: the placed DEF of CASE_INPUT with the edit CASE.tcl applied

set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(CASE_INPUT)/3_place.def
set block [ord::get_db_block]

# the chain closes over a flop: what its QN drove now hangs on the net of its SI
proc close_chain_over { flop } {
  set scan_in [[$flop findITerm SI] getNet]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $scan_in
    }
  }
}

# the clusters whose names match a pattern, by their gates and in name order
proc clusters { pattern } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(spare_[0-9]{2}_[0-9]{2})_icg0$} [$inst getName] -> cluster] && [string match $pattern $cluster] } {
      lappend names $cluster
    }
  }
  if { [llength $names] == 0 } {
    error "no spare cluster matches $pattern"
  }
  return [lsort $names]
}

# a cluster taken out with its nets, its flops closed out of their chains
proc remove_cluster { cluster } {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if { [string match ${cluster}_* [$inst getName]] } {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    if { [$inst findITerm SI] != "NULL" } {
      close_chain_over $inst
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach level {low high clock} {
    set net [$block findNet ${cluster}_$level]
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}

source [file join [file dirname [info script]] $::env(CASE).tcl]
write_def $::env(CASE_OUTPUT)/3_place.def
