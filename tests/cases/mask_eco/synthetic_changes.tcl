# Writes a change list for the metal-only stage that keeps the function of a layout without
# spare cells: like inputs of two-input gates swapped, loads moved from a buffer's output to
# its input, loads moved between tie nets, and one tie net renamed through a new net.
# MASK_DEF is the layout, MASK_CHANGES the list written, MASK_TOP_LAYER the highest layer that
# a chosen net may already use.

set platform $::env(PLATFORM_DIR)/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
read_lef $platform/fakeregfile_128x64.lef
read_def $::env(MASK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MASK_TOP_LAYER)] getRoutingLevel]
set micron [$block getDbUnitsPerMicron]

proc top_level { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set level 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr { max($level, [$layer getRoutingLevel]) }]
  }
  return $level
}

# a net may take part once, if it is a plain signal net within the layer bound
set used [dict create]
proc usable { net } {
  global used top_level
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]
       || [dict exists $used [$net getName]] || [llength [$net getBTerms]] } {
    return 0
  }
  return [expr { [top_level $net] <= $top_level }]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { first second } {
  global micron
  lassign [center $first] x1 y1
  lassign [center $second] x2 y2
  return [expr { (abs($x1 - $x2) + abs($y1 - $y2)) / double($micron) }]
}

# the die in six regions, so that the edits spread over it
set die [$block getDieArea]
proc region { inst } {
  global die
  lassign [center $inst] x y
  return [expr { int(3.0 * $x / [$die xMax]) + 3 * int(2.0 * $y / [$die yMax]) }]
}

set insts [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getInsts]]
set edits {}

# like inputs of two-input gates, one gate in each region
set taken [dict create]
foreach inst $insts {
  if { ![regexp {^(NAND2|NOR2|AND2|OR2|XOR2|XNOR2)x} [[$inst getMaster] getName]] } {
    continue
  }
  set area [region $inst]
  if { [dict exists $taken $area] } {
    continue
  }
  set first [[$inst findITerm A] getNet]
  set second [[$inst findITerm B] getNet]
  if { $first eq $second || ![usable $first] || ![usable $second] } {
    continue
  }
  set name [$inst getName]
  lappend edits "# like inputs of $name swapped" \
    "disconnect $name A [$first getName]" "disconnect $name B [$second getName]" \
    "connect $name A [$second getName]" "connect $name B [$first getName]"
  dict set used [$first getName] 1
  dict set used [$second getName] 1
  dict set taken $area 1
}

# a load within 10 um of a buffer moved from its output to its input, three times; hold
# buffers, port buffers and the clock unit's buffers keep their loads
set moved 0
foreach inst $insts {
  if { $moved == 3 || ![regexp {^BUFx} [[$inst getMaster] getName]]
       || [regexp {hold|divider|clock|clk|^input|^output} [$inst getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { ![usable $input] || ![usable $output] || [llength [$output getITerms]] < 3 } {
    continue
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if { ![$iterm isOutputSignal] && $load ne $inst && [distance $inst $load] < 10 } {
      set name [$load getName]
      set pin [[$iterm getMTerm] getName]
      lappend edits "# a load of [$inst getName] moved ahead of it" \
        "disconnect $name $pin [$output getName]" "connect $name $pin [$input getName]"
      dict set used [$input getName] 1
      dict set used [$output getName] 1
      incr moved
      break
    }
  }
}

# tie nets: a load moved to the nearest other tie net, twice, then one net renamed
set ties {}
foreach inst $insts {
  if { [regexp {^TIELO} [[$inst getMaster] getName]] } {
    set net [[$inst findITerm L] getNet]
    if { [usable $net] } {
      lappend ties $inst
    }
  }
}
set moved 0
foreach tie $ties {
  set net [[$tie findITerm L] getNet]
  if { $moved == 2 || [dict exists $used [$net getName]] || [llength [$net getITerms]] < 2 } {
    continue
  }
  set nearest ""
  foreach other $ties {
    set other_net [[$other findITerm L] getNet]
    if { $other ne $tie && ![dict exists $used [$other_net getName]]
         && ($nearest eq "" || [distance $tie $other] < [distance $tie $nearest]) } {
      set nearest $other
    }
  }
  if { $nearest eq "" } {
    continue
  }
  set target [[$nearest findITerm L] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $tie } {
      set name [[$iterm getInst] getName]
      set pin [[$iterm getMTerm] getName]
      lappend edits "# a load of tie net [$net getName] moved to [$target getName]" \
        "disconnect $name $pin [$net getName]" "connect $name $pin [$target getName]"
      break
    }
  }
  dict set used [$net getName] 1
  dict set used [$target getName] 1
  incr moved
}

foreach tie $ties {
  set net [[$tie findITerm L] getNet]
  if { [dict exists $used [$net getName]] } {
    continue
  }
  lappend edits "# tie net [$net getName] renamed eco_1" "create_net eco_1"
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    lappend edits "disconnect $name $pin [$net getName]" "connect $name $pin eco_1"
  }
  break
}

set out [open $::env(MASK_CHANGES) w]
puts $out "# written by tests/cases/mask_eco/synthetic_changes.tcl from the release 1.1 layout"
puts $out [join $edits \n]
close $out
puts "[llength [lsearch -all -regexp $edits {^(dis)?connect }]] edits written to $::env(MASK_CHANGES)"
