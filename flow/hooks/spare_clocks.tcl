source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# clusters and their centres
set clusters {}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_[0-9]+_[0-9]+)_icg0$} [$inst getName] -> cluster] } {
    lappend clusters $cluster
  }
}
set clusters [lsort $clusters]
set centres [dict create]
foreach cluster $clusters {
  set left ""
  foreach inst [$block getInsts] {
    if { [string match ${cluster}_* [$inst getName]] } {
      set box [$inst getBBox]
      if { $left eq "" } {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      }
      set left [expr { min($left, [$box xMin]) }]
      set bottom [expr { min($bottom, [$box yMin]) }]
      set right [expr { max($right, [$box xMax]) }]
      set top [expr { max($top, [$box yMax]) }]
    }
  }
  dict set centres $cluster [list [expr { ($left + $right) / 2.0 }] [expr { ($bottom + $top) / 2.0 }]]
}

proc nearest_cluster { x y } {
  upvar 1 centres centres
  set best ""
  dict for {cluster centre} $centres {
    set distance [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $cluster $distance]
    }
  }
  return $best
}

# registers in each cluster's catchment, the part of the core nearer to it than to any other
set domains [dict create]
dict for {inst clock} [scan_clock_domains] {
  if { [$inst findITerm CLK] != "NULL" && ![[$inst getMaster] isBlock] } {
    dict set domains $inst $clock
  }
}
set counts [dict create]
set nearest_register [dict create]
dict for {inst clock} $domains {
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  lassign [nearest_cluster $x $y] cluster distance
  dict incr counts $cluster,$clock
  dict for {other centre} $centres {
    set distance [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
    if { ![dict exists $nearest_register $other] || $distance < [lindex [dict get $nearest_register $other] 1] } {
      dict set nearest_register $other [list $clock $distance]
    }
  }
}
set clocks [lsort -unique [dict values $domains]]

proc catchment_count { cluster clock } {
  upvar 1 counts counts
  return [expr { [dict exists $counts $cluster,$clock] ? [dict get $counts $cluster,$clock] : 0 }]
}

# Each cluster takes the clock of most registers in its catchment. A cluster with none there
# takes the clock of the register nearest to it.
set chosen [dict create]
foreach cluster $clusters {
  set best ""
  foreach clock $clocks {
    set count [catchment_count $cluster $clock]
    if { $count > 0 && ($best eq "" || $count > [catchment_count $cluster $best]) } {
      set best $clock
    }
  }
  if { $best eq "" } {
    set best [lindex [dict get $nearest_register $cluster] 0]
  }
  dict set chosen $cluster $best
}

# Every clock gets at least two clusters, so that a change of an eight-bit field finds its
# flops in every domain. A clock short of them takes the cluster whose catchment holds most of
# its registers, among those whose own clock keeps two.
proc cluster_total { chosen clock } {
  return [llength [lsearch -all -exact [dict values $chosen] $clock]]
}
foreach clock $clocks {
  while { [cluster_total $chosen $clock] < 2 } {
    set pick ""
    foreach cluster $clusters {
      set owner [dict get $chosen $cluster]
      if { $owner eq $clock || [cluster_total $chosen $owner] <= 2 } {
        continue
      }
      if { $pick eq "" || [catchment_count $cluster $clock] > [catchment_count $pick $clock] } {
        set pick $cluster
      }
    }
    if { $pick eq "" } {
      error "spare cells: no cluster left for a second $clock cluster"
    }
    dict set chosen $pick $clock
  }
}

# the net behind each clock's root, found from one of its registers through buffers and gates
proc root_net { register } {
  set net [[$register findITerm CLK] getNet]
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
}
set roots [dict create]
dict for {inst clock} $domains {
  if { ![dict exists $roots $clock] && ![string match spare_* [$inst getName]] } {
    dict set roots $clock [root_net $inst]
  }
}

# each cluster's gate joins its clock ahead of the tree, as the other gates do
foreach cluster $clusters {
  set clock [dict get $chosen $cluster]
  set gate [$block findInst ${cluster}_icg0]
  [$gate findITerm CLK] connect [dict get $roots $clock]
  set total 0
  foreach other $clocks {
    incr total [catchment_count $cluster $other]
  }
  lassign [dict get $centres $cluster] x y
  puts [format "spare cells: %s at %.1f %.1f um on %s (net %s), %d of the %d registers nearest to it" \
    $cluster [expr { $x / $dbu }] [expr { $y / $dbu }] $clock [[dict get $roots $clock] getName] \
    [catchment_count $cluster $clock] $total]
}
