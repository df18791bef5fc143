# Writes a change list for the metal-only stage that keeps the function of a layout with spare
# cells and runs its paths through spares at their full reach. In eight clusters, spread over
# the die and the clock domains, the D input of a register about 18 um away is taken through
# the cluster's spare XOR and multiplexer and back, and the register's output is taken through
# a spare inverter pair or buffer into a spare flip-flop of the cluster. MASK_DEF is the layout,
# MASK_SPEF its parasitics, MASK_SDC the functional constraints of the grade, MASK_CHANGES the
# list written and MASK_TOP_LAYER the highest layer that a chosen net may already use.
# MASK_REACH (um) defaults to the reach of the spare grid.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# slow corner only, for the base slack of the chosen paths
foreach vt {RVT LVT SLVT} {
  foreach library [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/$library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_def $::env(MASK_DEF)
read_spef $::env(MASK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MASK_SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set top_level [[[ord::get_db_tech] findLayer $::env(MASK_TOP_LAYER)] getRoutingLevel]
set reach [expr { [info exists ::env(MASK_REACH)] ? double($::env(MASK_REACH)) : 18.0 }]

# Clusters taken from each domain, clk_smp holding most of the logic. A chosen register lies
# at least 80% of the reach from its cluster.
set quota {hclk 1 clk_half 1 clk_qtr 1 clk_smp 5}
set ring [expr { 0.8 * $reach }]

# Base setup slack of a chosen D path at SS, in ps. Below the band the path would fail with
# any change in front of it, above it any change fits and the trial proves nothing.
set band {60 200}

proc fail { message } {
  puts stderr "full reach: $message"
  exit 1
}

proc top_level { net } {
  set level 0
  if { [$net getWire] eq "NULL" } {
    return $level
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set level [expr { max($level, [[odb::dbWirePathShape_layer_get $shape] getRoutingLevel]) }]
    }
  }
  return $level
}

proc centre { inst } {
  global micron
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }]]
}

proc clock_of { inst } {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

proc pin_slack { inst pin } {
  set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] \
    -filter "lib_pin_name == $pin"] slack_max]
  return [expr { [string is double -strict $slack] ? $slack : "INF" }]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list [[$iterm getMTerm] getName] [$iterm getNet]]
    }
  }
  return {}
}

# a net may be rerouted if it is a plain signal net driven by a standard cell, within the
# layer bound
proc usable { net } {
  global top_level
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]
       || [llength [$net getBTerms]] || [top_level $net] > $top_level } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set master [[$iterm getInst] getMaster]
      return [expr { ![$master isBlock] && ![regexp {^TIE} [$master getName]] }]
    }
  }
  return 0
}

# clusters, their centres and domains
set clusters [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_\d\d_\d\d)_} [$inst getName] - cluster] } {
    dict lappend clusters $cluster $inst
  }
}
if { [dict size $clusters] == 0 } {
  fail "no spare clusters in $::env(MASK_DEF)"
}
set centres [dict create]
set domains [dict create]
dict for {cluster insts} $clusters {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  dict set centres $cluster [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
  set flop [$block findInst ${cluster}_flop0]
  if { $flop eq "NULL" } {
    fail "$cluster has no spare flip-flop"
  }
  dict set domains $cluster [clock_of $flop]
}

proc nearest { x y domain } {
  global centres domains
  set best ""
  dict for {cluster point} $centres {
    if { [dict get $domains $cluster] ne $domain } {
      continue
    }
    set distance [expr { hypot($x - [lindex $point 0], $y - [lindex $point 1]) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $cluster $distance]
    }
  }
  return $best
}

# A change takes its spares from the nearest cluster of the clock of the logic that it
# touches, which can lie up to the reach away where a cluster of another clock is nearer.
# Scan registers are grouped by that cluster, with their distance from it.
set catchments [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SI] eq "NULL" || [$master findMTerm D] eq "NULL"
       || [string match spare_* [$inst getName]] } {
    continue
  }
  set clock [clock_of $inst]
  if { $clock eq "" } {
    continue
  }
  lassign [nearest {*}[centre $inst] $clock] cluster distance
  if { $cluster ne "" && $distance <= $reach && $distance >= $ring } {
    dict lappend catchments $cluster [list $inst $distance]
  }
}

# The register of a cluster: the farthest one whose D slack lies in the band, else the
# farthest with more slack. Its D and output nets must be free to reroute.
proc choose_register { cluster } {
  global catchments band
  if { ![dict exists $catchments $cluster] } {
    return {}
  }
  set above {}
  foreach entry [lsort -real -decreasing -index 1 [dict get $catchments $cluster]] {
    lassign $entry inst distance
    set output [output_net $inst]
    if { ![usable [[$inst findITerm D] getNet]] || [llength $output] == 0
         || ![usable [lindex $output 1]] } {
      continue
    }
    set slack [pin_slack $inst D]
    if { $slack eq "INF" || $slack < [lindex $band 0] } {
      continue
    }
    if { $slack <= [lindex $band 1] } {
      return [list $inst $distance $slack in]
    }
    if { $above eq "" } {
      set above [list $inst $distance $slack above]
    }
  }
  return $above
}

# Clusters are taken domain by domain, the smallest first, each time the one farthest from
# those already taken.
set taken {}
set chosen {}
foreach {domain count} $quota {
  for { set slot 0 } { $slot < $count } { incr slot } {
    set ranked {}
    dict for {cluster owner} $domains {
      if { $owner ne $domain || $cluster in $taken } {
        continue
      }
      lassign [dict get $centres $cluster] x y
      set spread 1e9
      foreach other $taken {
        lassign [dict get $centres $other] ox oy
        set spread [expr { min($spread, hypot($x - $ox, $y - $oy)) }]
      }
      lappend ranked [list $cluster $spread]
    }
    set found ""
    foreach entry [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]] {
      set cluster [lindex $entry 0]
      set register [choose_register $cluster]
      if { [llength $register] } {
        set found $cluster
        lappend taken $cluster
        lappend chosen [list $cluster {*}$register]
        break
      }
    }
    if { $found eq "" } {
      fail "no cluster of $domain left with a register between [format %.1f $ring] and $reach um whose D slack is at least [lindex $band 0] ps and whose nets stay on $::env(MASK_TOP_LAYER) or below"
    }
  }
}

# the change list
# D path: the register's D net goes to the XOR, whose other input stays on the cluster's low
# tie, and on through the AO22 with A2 on the high tie, so the multiplexer selects it.
# Output path: the register's output through both inverters, or through the smaller buffer
# in every second cluster, into the D input of the first spare flip-flop, which leaves the
# high tie.
set edits {}
set number 0
puts "path cluster domain register distance_um base_setup_ps band output_path"
foreach entry $chosen {
  lassign $entry cluster register distance slack placement
  incr number
  set name [$register getName]
  set data [[[$register findITerm D] getNet] getName]
  lassign [output_net $register] output_pin output_net
  set output [$output_net getName]
  set low ${cluster}_low
  set high ${cluster}_high
  foreach net [list $low $high] {
    if { [$block findNet $net] eq "NULL" } {
      fail "$cluster has no tie net $net"
    }
  }
  set xor ${cluster}_xor0
  set mux ${cluster}_mux0
  set flop ${cluster}_flop0
  set via [expr { $number % 2 ? "inverters" : "buffer" }]
  puts [format "%d %s %s %s %.1f %.1f %s %s" $number $cluster [dict get $domains $cluster] $name \
    $distance $slack $placement $via]
  lappend edits "# path $number: $cluster ([dict get $domains $cluster]), $name at [format %.1f $distance] um, base setup slack [format %.1f $slack] ps at SS" \
    "disconnect $name D $data" \
    "disconnect $xor A $low" \
    "connect $xor A $data" \
    "create_net reach_${number}_xor" \
    "connect $xor Y reach_${number}_xor" \
    "disconnect $mux A1 $low" \
    "connect $mux A1 reach_${number}_xor" \
    "disconnect $mux A2 $low" \
    "connect $mux A2 $high" \
    "create_net reach_${number}_mux" \
    "connect $mux Y reach_${number}_mux" \
    "connect $name D reach_${number}_mux"
  if { $via eq "inverters" } {
    lappend edits \
      "disconnect ${cluster}_inv0 A $low" \
      "connect ${cluster}_inv0 A $output" \
      "create_net reach_${number}_inv" \
      "connect ${cluster}_inv0 Y reach_${number}_inv" \
      "disconnect ${cluster}_inv1 A $low" \
      "connect ${cluster}_inv1 A reach_${number}_inv" \
      "create_net reach_${number}_flop" \
      "connect ${cluster}_inv1 Y reach_${number}_flop"
  } else {
    lappend edits \
      "disconnect ${cluster}_buf0 A $low" \
      "connect ${cluster}_buf0 A $output" \
      "create_net reach_${number}_flop" \
      "connect ${cluster}_buf0 Y reach_${number}_flop"
  }
  lappend edits \
    "disconnect $flop D $high" \
    "connect $flop D reach_${number}_flop"
}

set out [open $::env(MASK_CHANGES) w]
puts $out "# written by tests/cases/mask_eco/full_reach.tcl from [file tail $::env(MASK_DEF)], reach $reach um"
puts $out [join $edits \n]
close $out
puts "$number paths, [llength [lsearch -all -regexp $edits {^(dis)?connect }]] edits written to $::env(MASK_CHANGES)"
