set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# slow corner, for the clocks of registers and clusters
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
set ::clock_tree_built 1
read_sdc $::env(MASK_SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set top_level [[[ord::get_db_tech] findLayer $::env(MASK_TOP_LAYER)] getRoutingLevel]
set table $::env(MASK_REGISTERS)
set draw $::env(MASK_DRAW)

proc fail { message } {
  puts stderr "full reach: $message"
  exit 1
}

if { $draw ni {full floor} } {
  fail "MASK_DRAW is '$draw', not full or floor"
}

# paths a clock, clk_smp holding most of the logic
set quota {hclk 1 clk_half 1 clk_qtr 1 clk_smp 5}

# The floor draw takes registers whose D slack lies at most this far above their D floor
# (ps), so that a change that costs the floor leaves them near zero.
set band 20.0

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

proc is_real { value } {
  return [string is double -strict $value]
}

source [file join [file dirname [info script]] shared_paths.tcl]

# register table
if { ![file readable $table] } {
  fail "no register table $table"
}
set file [open $table]
set lines [split [string trimright [read $file] \n] \n]
close $file
set header [split [lindex $lines 0] \t]
set columns {register clock cluster distance_um within_reach d_slack_ps class loop d_floor_ps
  out_slack_ps out_floor_ps covered}
foreach column $columns {
  if { $column ni $header } {
    fail "$table has no column $column"
  }
}

set registers {}
set clusters [dict create]
set line_number 1
foreach line [lrange $lines 1 end] {
  incr line_number
  set where "[file tail $table] line $line_number"
  set fields [split $line \t]
  if { [llength $fields] != [llength $header] } {
    fail "$where has [llength $fields] fields, not [llength $header]"
  }
  set row [dict create]
  foreach column $header value $fields {
    if { $column in $columns } {
      dict set row $column $value
    }
  }
  dict with row {
    foreach value [list $d_floor_ps $out_floor_ps] {
      if { ![is_real $value] } {
        fail "$where: floor '$value' is not a number"
      }
    }
    foreach value [list $distance_um $d_slack_ps $out_slack_ps] {
      if { ![is_real $value] && $value ne "none" } {
        fail "$where: '$value' is neither a number nor none"
      }
    }
    foreach value [list $within_reach $loop $covered] {
      if { $value ni {0 1} } {
        fail "$where: flag '$value' is not 0 or 1"
      }
    }
    if { $within_reach && ($cluster eq "none" || ![is_real $distance_um]) } {
      fail "$where: $register is within reach of no cluster"
    }
    # printed figures are rounded to 0.1 ps
    if { $covered && (!$within_reach || ![is_real $d_slack_ps] || $d_slack_ps < $d_floor_ps - 0.05
         || ([is_real $out_slack_ps] && $out_slack_ps < $out_floor_ps - 0.05)) } {
      fail "$where: $register is marked covered against its own figures"
    }
    set inst [$block findInst $register]
    if { $inst eq "NULL" } {
      fail "$where: register $register is not in $::env(MASK_DEF)"
    }
    if { $cluster ne "none" } {
      dict set clusters $cluster {}
    }
  }
  dict set row inst $inst
  lappend registers $row
}
if { [llength $registers] == 0 } {
  fail "no registers in $table"
}

# cluster centres, from the cells that carry each cluster's name
dict for {cluster cells} $clusters {
  if { [$block findInst ${cluster}_flop0] eq "NULL" } {
    fail "cluster $cluster of $table has no spare flip-flop in $::env(MASK_DEF)"
  }
}
foreach inst [$block getInsts] {
  if { [regexp {^(.+)_[a-z]+[0-9]+$} [$inst getName] -> cluster] && [dict exists $clusters $cluster] } {
    dict lappend clusters $cluster $inst
  }
}
set centres [dict create]
dict for {cluster cells} $clusters {
  set xs {}
  set ys {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  dict set centres $cluster [list \
    [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $micron }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $micron }]]
}

# clocks that have a cluster
set clocks {}
foreach row $registers {
  if { [dict get $row cluster] ne "none" && [dict get $row clock] ni $clocks } {
    lappend clocks [dict get $row clock]
  }
}
foreach clock $clocks {
  if { ![dict exists $quota $clock] } {
    fail "clock $clock has clusters but no quota of paths"
  }
}

# The draw: in each clock, the farthest register first, one a cluster. A register is passed
# over where its nets can't be rerouted, and the table must agree with the layout on its
# clock, its cluster's clock and its distance.
# A register is also passed over where a path joins it to a register drawn before it, in either
# direction and in any clock, because that path would carry two changes and the floors hold for
# one. The timing graph is searched one register stage either side of each drawn register only.
set chosen {}
set notes {}
set neighbours [dict create]
set search_ms 0
foreach {domain count} $quota {
  if { $domain ni $clocks } {
    lappend notes "no cluster of $domain"
    continue
  }
  set candidates {}
  foreach row $registers {
    if { [dict get $row clock] ne $domain } {
      continue
    }
    dict with row {
      if { $draw eq "full" } {
        set eligible $covered
      } else {
        set eligible [expr { $within_reach && [is_real $d_slack_ps]
          && $d_slack_ps >= $d_floor_ps && $d_slack_ps <= $d_floor_ps + $band
          && (![is_real $out_slack_ps] || $out_slack_ps >= $out_floor_ps) }]
      }
    }
    if { $eligible } {
      lappend candidates $row
    }
  }
  set candidates [lsort -decreasing -command {apply {{a b} {
    set order [expr { [dict get $a distance_um] - [dict get $b distance_um] }]
    if { $order == 0 } {
      return [string compare [dict get $b register] [dict get $a register]]
    }
    return [expr { $order < 0 ? -1 : 1 }]
  }}} $candidates]

  set taken {}
  foreach row $candidates {
    if { [llength $taken] == $count } {
      break
    }
    dict with row {
      if { $cluster in $taken } {
        continue
      }
      set output [output_net $inst]
      if { [$inst findITerm D] eq "NULL" || [llength $output] == 0 } {
        lappend notes "passed over $register: no D input or output"
        continue
      }
      if { ![usable [[$inst findITerm D] getNet]] || ![usable [lindex $output 1]] } {
        lappend notes "passed over $register: its D or output net is driven by a port, macro or tie, or uses a layer above $::env(MASK_TOP_LAYER)"
        continue
      }
      if { [clock_of $inst] ne $domain } {
        fail "$register is on [clock_of $inst] in the layout, on $domain in $table"
      }
      if { [clock_of [$block findInst ${cluster}_flop0]] ne $domain } {
        fail "cluster $cluster is on [clock_of [$block findInst ${cluster}_flop0]] in the layout, not on $domain"
      }
      lassign [centre $inst] x y
      lassign [dict get $centres $cluster] cluster_x cluster_y
      set measured [expr { hypot($x - $cluster_x, $y - $cluster_y) }]
      if { abs($measured - $distance_um) > 0.5 } {
        fail "$table puts $register $distance_um um from $cluster, the layout [format %.2f $measured] um"
      }
      set reason [shared_path $register $neighbours]
      if { $reason ne "" } {
        lappend notes "passed over $register: $reason"
        continue
      }
      lappend taken $cluster
      lappend chosen $row
      set started [clock milliseconds]
      dict set neighbours $register [path_neighbours [$inst getName]]
      incr search_ms [expr { [clock milliseconds] - $started }]
    }
  }

  if { $draw eq "full" && [llength $taken] < $count } {
    fail "[llength $taken] of $count clusters of $domain have a covered register whose nets can be rerouted\
      and that shares no path with a register drawn before it"
  }
  if { $draw eq "floor" } {
    if { [llength $candidates] == 0 } {
      lappend notes "no register in the floor band: $domain"
    } else {
      lappend notes "floor band of $domain: [llength $taken] of $count paths drawn from [llength $candidates] registers"
    }
  }
}
if { [llength $chosen] == 0 } {
  puts [join $notes \n]
  fail "no register drawn"
}
set nearby 0
dict for {register relation} $neighbours {
  incr nearby [llength [lsort -unique [concat {*}$relation]]]
}
lappend notes "paths searched from [dict size $neighbours] drawn registers to $nearby registers one stage away\
  in [format %.2f [expr { $search_ms / 1000.0 }]] s"

# the change list
# D path: the register's D net goes to the XOR, whose other input stays on the cluster's low
# tie, and on through the AO22 with A2 on the high tie, so the multiplexer selects it.
# Output path: the register's output through both inverters, or through the smaller buffer
# in every second cluster, into the D input of the first spare flip-flop, which leaves the
# high tie.
set edits {}
set number 0
puts [join {path cluster clock register distance_um class d_floor_ps d_slack_ps out_floor_ps
  out_slack_ps output_path} " "]
foreach row $chosen {
  incr number
  dict with row {
    set name [$inst getName]
    set data [[[$inst findITerm D] getNet] getName]
    set output [[lindex [output_net $inst] 1] getName]
  }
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
  set figures [list [format %.1f $distance_um] $class [format %.1f $d_floor_ps] [format %.1f $d_slack_ps] \
    [format %.1f $out_floor_ps] [expr { [is_real $out_slack_ps] ? [format %.1f $out_slack_ps] : "none" }]]
  puts [join [list $number $cluster $clock $register {*}$figures $via] " "]
  lappend edits "# path $number: $cluster ($clock), $register at [lindex $figures 0] um, $class driver, D floor [lindex $figures 2] ps, base setup slack at SS from sign-off: D [lindex $figures 3] ps, output [lindex $figures 5] ps" \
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
if { [llength $notes] } {
  puts [join $notes \n]
}

set out [open $::env(MASK_CHANGES) w]
puts $out "# written by tests/cases/mask_eco/full_reach.tcl from [file tail $::env(MASK_DEF)], $draw draw from $table"
puts $out [join $edits \n]
close $out
puts "$draw draw: $number paths, [llength [lsearch -all -regexp $edits {^(dis)?connect }]] edits written to $::env(MASK_CHANGES)"
