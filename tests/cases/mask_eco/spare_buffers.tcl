# Writes a change list for the metal-only stage that keeps the function of a layout with spare
# cells: in three clusters the smaller spare buffer is put in front of one load near it, so
# its input leaves the tie net, and a new net joins its output to the load. MASK_DEF is the
# layout, MASK_CHANGES the list written, MASK_TOP_LAYER the highest layer that a chosen net
# may already use.

set platform $::env(PLATFORM_DIR)/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
read_lef $platform/fakeregfile_128x64.lef
read_def $::env(MASK_DEF)
set block [ord::get_db_block]
set top_level [[[ord::get_db_tech] findLayer $::env(MASK_TOP_LAYER)] getRoutingLevel]
set micron [$block getDbUnitsPerMicron]

proc top_level { net } {
  set level 0
  if { [$net getWire] eq "NULL" } {
    return $level
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { ![$shape isVia] } {
      set level [expr { max($level, [[$shape getTechLayer] getRoutingLevel]) }]
    }
  }
  return $level
}

proc distance { first second } {
  global micron
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr { (abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($micron) }]
}

# clusters in name order, every fifteenth, so that the three buffers lie apart
set buffers [lsort [lmap inst [$block getInsts] {
  expr { [string match spare_*_buf0 [$inst getName]] ? [$inst getName] : [continue] }
}]]
set edits {}
set count 0
for { set index 0 } { $index < [llength $buffers] } { incr index 15 } {
  set name [lindex $buffers $index]
  if { $count == 3 } {
    break
  }
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  if { $input eq "NULL" || [[$buffer findITerm Y] getNet] ne "NULL" } {
    continue
  }

  # the nearest plain data load that is not itself a spare or a clock pin
  set best ""
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] || [distance $buffer $inst] > 8 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
           || [llength [$net getBTerms]] || [[$iterm getMTerm] getName] in {CLK SE SI}
           || [llength [$net getITerms]] < 3 || [top_level $net] > $top_level } {
        continue
      }
      if { $best eq "" || [distance $buffer $inst] < [distance $buffer [$best getInst]] } {
        set best $iterm
      }
    }
  }
  if { $best eq "" } {
    continue
  }
  incr count
  set load [[$best getInst] getName]
  set pin [[$best getMTerm] getName]
  set net [[$best getNet] getName]
  lappend edits "# $name put in front of $load $pin" \
    "disconnect $load $pin $net" \
    "disconnect $name A [$input getName]" \
    "connect $name A $net" \
    "create_net eco_$count" \
    "connect $name Y eco_$count" \
    "connect $load $pin eco_$count"
}

set out [open $::env(MASK_CHANGES) w]
puts $out "# written by tests/cases/mask_eco/spare_buffers.tcl from a layout with spare cells"
puts $out [join $edits \n]
close $out
puts "$count spare buffers used, written to $::env(MASK_CHANGES)"
