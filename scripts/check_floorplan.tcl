# run from the repository root: openroad -exit scripts/check_floorplan.tcl
# QRX_BLOCK names the block, qrx unless set, and RESULTS_DIR may name another folder that
# holds 2_floorplan.def and 3_place.def

set root [file normalize [file join [file dirname [info script]] ..]]
set block_name [expr { [info exists ::env(QRX_BLOCK)] && $::env(QRX_BLOCK) ne "" ? $::env(QRX_BLOCK) : "qrx" }]
set results [expr { [info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) :
  "$root/build/flow/results/asap7/$block_name/base" }]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

# outline and tone count of each block, frozen when its outline was fixed
set frozen_blocks {
  qrx  {tones 4 die {0 0 221.184 136.080} core {2.052 2.160 219.132 133.920}}
  qrx3 {tones 3 die {0 0 196.608 118.530} core {2.052 2.160 194.508 116.370}}
}
if { ![dict exists $frozen_blocks $block_name] } {
  error "QRX_BLOCK is $block_name, which has no frozen outline"
}
set frozen_tones [dict get $frozen_blocks $block_name tones]

# flow settings, the shared ones and those of the block
set settings [dict create]
foreach path [list $root/flow/config.mk $root/flow/$block_name.mk] {
  set config [open $path]
  foreach line [split [string map [list "\\\n" " "] [read $config]] \n] {
    if { [regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $config
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $results/3_place.def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# A miss that stands in tb/pending under the key BLOCK_floorplan_ITEM is open, not
# failed, and a listed item that passes fails, so that its row is taken out.
set pending {}
if { [file exists $root/tb/pending] } {
  set file [open $root/tb/pending]
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*([^#\s]\S*)} $line -> key] } {
      lappend pending $key
    }
  }
  close $file
}
set open_items 0

proc report { ok name detail } {
  global failures pending open_items block_name
  set listed [expr { "${block_name}_floorplan_$name" in $pending }]
  if { $ok && $listed } {
    puts [format "FAIL %-22s %s, but tb/pending still lists it" $name $detail]
    incr failures
  } elseif { !$ok && $listed } {
    puts [format "OPEN %-22s %s (tb/pending)" $name $detail]
    incr open_items
  } else {
    puts [format "%s %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
    if { !$ok } {
      incr failures
    }
  }
}

proc with_faults { detail faults } {
  return [expr { [llength $faults] ? "$detail: [join [lrange $faults 0 3] {, }]" : $detail }]
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDefUnits]) }]
}

proc overlaps { box area } {
  lassign $area left bottom right top
  return [expr { [$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax] }]
}

# outline frozen at RTL freeze, in the flow settings and in the placed layout
set frozen_die [dict get $frozen_blocks $block_name die]
set frozen_core [dict get $frozen_blocks $block_name core]
set placed_die [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set placed_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
proc same_box { first second } {
  if { [llength $first] != 4 || [llength $second] != 4 } {
    return 0
  }
  foreach a $first b $second {
    if { ![string is double -strict $a] || ![string is double -strict $b] || abs($a - $b) > 0.0005 } {
      return 0
    }
  }
  return 1
}
set settings_die [expr { [dict exists $settings DIE_AREA] ? [dict get $settings DIE_AREA] : {} }]
set settings_core [expr { [dict exists $settings CORE_AREA] ? [dict get $settings CORE_AREA] : {} }]
report [expr { [same_box $settings_die $frozen_die] && [same_box $settings_core $frozen_core]
  && ![dict exists $settings CORE_UTILIZATION] }] outline_settings \
  "DIE_AREA {$settings_die} CORE_AREA {$settings_core}, frozen {$frozen_die} {$frozen_core}"
report [expr { [same_box $placed_die $frozen_die] && [same_box $placed_core $frozen_core] }] outline \
  [format "die %.3f x %.3f um, core %.3f x %.3f um at %.3f %.3f, %.2f:1 east to west" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]] \
    [expr { double([$die dx]) / [$die dy] }]]

# utilization is reported, not set: 53% at the floorplan at RTL freeze. A netlist that moves
# it by more than 3 points no longer fits the frozen outline's plan, so it fails.
proc def_cell_area { path } {
  set area 0.0
  set file [open $path]
  set in_components 0
  foreach line [split [read $file] \n] {
    if { [regexp {^COMPONENTS} $line] } {
      set in_components 1
    } elseif { [regexp {^END COMPONENTS} $line] } {
      break
    } elseif { $in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name] } {
      set master [[ord::get_db] findMaster $name]
      if { $master == "NULL" } {
        error "$path: cell $name has no LEF"
      }
      if { [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match FILLER* [$master getName]]
        && ![string match DECAP* [$master getName]] } {
        set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
      }
    }
  }
  close $file
  return $area
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set floorplan_area [def_cell_area $results/2_floorplan.def]
set utilization [expr { 100.0 * $floorplan_area / $core_area }]
report [expr { $utilization >= 50.0 && $utilization <= 56.0 }] utilization \
  [format "%.2f%% of the core at the floorplan, after the scan swap, 53%% at freeze within 3" $utilization]

# Die ratio by the outline rule: the die is a whole number of M7 reservation periods wide, the
# core keeps its margins and takes the rows that bring the floorplan to 53%, and of the period
# counts next to each other the one whose die comes nearest 1.6:1 is chosen.
set m7_period [expr { 192 * [[$tech findLayer M7] getPitch] }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margins [list [expr { 2 * ([$core xMin] - [$die xMin]) }] [expr { 2 * ([$core yMin] - [$die yMin]) }]]
proc rule_ratio { periods } {
  global m7_period row_height margins floorplan_area
  lassign $margins margin_x margin_y
  set core_width [expr { $periods * $m7_period - $margin_x }]
  set rows [expr { int(ceil($floorplan_area / 0.53 / $core_width / $row_height)) }]
  return [expr { double($periods * $m7_period) / ($rows * $row_height + $margin_y) }]
}
set periods [expr { [$die dx] / $m7_period }]
set whole [expr { [$die dx] % $m7_period == 0 }]
set ratios [lmap count [list [expr { $periods - 1 }] $periods [expr { $periods + 1 }]] { rule_ratio $count }]
set nearest [expr { abs([lindex $ratios 1] - 1.6) <= abs([lindex $ratios 0] - 1.6)
  && abs([lindex $ratios 1] - 1.6) <= abs([lindex $ratios 2] - 1.6) }]
report [expr { $whole && $nearest }] die_ratio \
  [format "%.2f:1 on the die, %s periods of %.3f um; at 53%%, %d periods give %.2f:1, %d give %.2f:1 and %d give %.2f:1" \
    [expr { double([$die dx]) / [$die dy] }] [expr { $whole ? $periods : "no whole number of" }] [um $m7_period] \
    [expr { $periods - 1 }] [lindex $ratios 0] $periods [lindex $ratios 1] [expr { $periods + 1 }] [lindex $ratios 2]]

if { [info exists ::env(ROUTED_DEF)] } {
  set routed [expr { 100.0 * [def_cell_area $::env(ROUTED_DEF)] / $core_area }]
  puts [format "INFO utilization_routed    %.2f%% of the core in %s, without taps, fill and decap" \
    $routed [file tail $::env(ROUTED_DEF)]]
}

# memories
set macros [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {u_(sum|power|kernel)_mem} [$inst getName] -> kind]
    && ([regexp {tone[^[:alnum:]]*([0-9]+)} [$inst getName] -> tone] || [regexp {\[([0-9]+)\]} [$inst getName] -> tone]) } {
    dict set macros $kind $tone $inst
  }
}
set count 0
dict for {kind tones} $macros {
  incr count [dict size $tones]
}
report [expr { $count == 3 * $frozen_tones }] macro_count \
  "$count memories found by their wrappers, [expr { 3 * $frozen_tones }] expected"

# A north row mirrored about x (QRX_NORTH_ROW_MIRROR) turns R0 into MX and MY into R180, and
# stands up to one M4 pitch above the row grid, so that its signal pins lie on the M4 tracks.
set site [[lindex [$block getRows] 0] getSite]
set mirrored [expr { [dict exists $settings QRX_NORTH_ROW_MIRROR] && [dict get $settings QRX_NORTH_ROW_MIRROR] }]
proc in_north_row { inst } {
  set core [[ord::get_db_block] getCoreArea]
  return [expr { [[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2 }]
}
proc row_orient { inst orient } {
  global mirrored
  return [expr { $mirrored && [in_north_row $inst] ? [dict get {R0 MX MY R180} $orient] : $orient }]
}
set m4 [$tech findLayer M4]
set m4_pitch [$m4 getPitch]
set m4_origin [lindex [[$block findTrackGrid $m4] getGridY] 0]
proc pins_on_m4_tracks { inst } {
  global m4 m4_pitch m4_origin
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    set layers [lsort -unique [lmap shape [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]] {
      [$shape getTechLayer] getName }]]
    if { $layers ne [list [$m4 getName]] } {
      continue
    }
    set box [$iterm getBBox]
    if { (([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_pitch != 0 } {
      return 0
    }
  }
  return 1
}
set offgrid {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] x y
  set row_offset [expr { ($y - [$core yMin]) % [$site getHeight] }]
  if { $mirrored && [in_north_row $inst] } {
    set on_rows [expr { $row_offset < $m4_pitch && [pins_on_m4_tracks $inst] }]
  } else {
    set on_rows [expr { $row_offset == 0 }]
  }
  if { ([$inst getPlacementStatus] ni {FIRM LOCKED COVER}) || ($x - [$core xMin]) % [$site getWidth] != 0 || !$on_rows } {
    lappend offgrid [$inst getName]
  }
}
report [expr { [llength $offgrid] == 0 }] macro_grid \
  [with_faults "[llength $offgrid] memories off the site grid or not fixed" $offgrid]

# statistics pairs: sum MY west of power R0 across 14 um, tones 0 and 1 on the south edge, the
# others on the north edge, each row starting where the flow settings place it
set faults {}
set top_step [expr { 8 * [$site getHeight] }]
set row_starts [dict create]
foreach tone [lsort -integer [dict keys [dict get $macros sum]]] {
  set sum [dict get $macros sum $tone]
  if { ![dict exists $macros power $tone] } {
    lappend faults "tone $tone has no power memory"
    continue
  }
  set power [dict get $macros power $tone]
  set row [expr { $tone < 2 ? "south" : "north" }]
  if { ![dict exists $row_starts $row] } {
    dict set row_starts $row [[$sum getBBox] xMin]
  }
  set channel [expr { [[$power getBBox] xMin] - [[$sum getBBox] xMax] }]
  if { [$sum getOrient] ne [row_orient $sum MY] || [$power getOrient] ne [row_orient $power R0] } {
    lappend faults "tone $tone orientation [$sum getOrient]/[$power getOrient]"
  }
  if { abs($channel - 14 * $dbu) > 0.06 * $dbu } {
    lappend faults "tone $tone channel [um $channel] um"
  }
  foreach inst [list $sum $power] {
    set box [$inst getBBox]
    set flush [expr { $tone < 2 ? [$box yMin] == [$core yMin] : [$core yMax] - [$box yMax] < $top_step }]
    if { !$flush } {
      lappend faults "tone $tone not on its edge"
    }
  }
}
foreach {row setting} {south QRX_STATS_WEST north QRX_NORTH_STATS_WEST} {
  if { [dict exists $row_starts $row] } {
    set start [expr { [dict get $row_starts $row] - [$core xMin] }]
    if { abs($start - [dict get $settings $setting] * $dbu) > [$site getWidth] } {
      lappend faults "$row row starts [um $start] um into the core, $setting [dict get $settings $setting]"
    }
  }
}
set north_tones [expr { $frozen_tones > 3 ? "2-[expr { $frozen_tones - 1 }]" : "2" }]
set north_text [expr { $mirrored ? ", the north row mirrored about x" : "" }]
report [expr { [dict size [dict get $macros sum]] == $frozen_tones && [llength $faults] == 0 }] statistics_pairs \
  [with_faults "sum MY and power R0 across 14 um, tones 0-1 south and $north_tones north$north_text" $faults]

set faults {}
set stats_east 0
dict for {kind tones} $macros {
  if { $kind ne "kernel" } {
    dict for {tone inst} $tones {
      set stats_east [expr { max($stats_east, [[$inst getBBox] xMax]) }]
    }
  }
}
# With an odd tone count the last kernel memory stands alone in the north row, mirrored, where
# the lower memory of a pair would stand.
set pair_west {}
for { set lower 0 } { $lower < $frozen_tones } { incr lower 2 } {
  set upper [expr { $lower + 1 }]
  if { ![dict exists $macros kernel $lower] } {
    lappend faults "no kernel memory of tone $lower"
    continue
  }
  set west [dict get $macros kernel $lower]
  lappend pair_west [[$west getBBox] xMin]
  if { $upper == $frozen_tones } {
    if { [$west getOrient] ne [row_orient $west MY] } {
      lappend faults "tone $lower orientation [$west getOrient]"
    }
    set pair [list $west]
    set upper ""
  } elseif { ![dict exists $macros kernel $upper] } {
    lappend faults "no kernel memory of tone $upper"
    continue
  } else {
    set east [dict get $macros kernel $upper]
    set channel [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]
    if { [$west getOrient] ne [row_orient $west MY] || [$east getOrient] ne [row_orient $east R0] } {
      lappend faults "tones $lower-$upper orientation [$west getOrient]/[$east getOrient]"
    }
    if { abs($channel - 14 * $dbu) > 0.06 * $dbu } {
      lappend faults "tones $lower-$upper channel [um $channel] um"
    }
    set pair [list $west $east]
  }
  foreach inst $pair {
    set box [$inst getBBox]
    if { [$box xMin] < $stats_east } {
      lappend faults "[$inst getName] west of the statistics memories"
    }
    set flush [expr { $lower < 2 ? [$box yMin] == [$core yMin] : [$core yMax] - [$box yMax] < $top_step }]
    if { !$flush } {
      lappend faults "tones [join [concat $lower $upper] -] not on their edge"
    }
  }
}
if { [llength [lsort -unique $pair_west]] > 1 } {
  lappend faults "the rows' west kernel memories at [join [lmap x $pair_west { um [expr { $x - [$core xMin] }] }] { and }] um into the core"
}
report [expr { [dict size [dict get $macros kernel]] == $frozen_tones && [llength $faults] == 0 }] kernel_pairs \
  [with_faults "east of the statistics, lower tone MY and upper R0 across 14 um$north_text" $faults]

# keep-outs
set halo_x [expr { round([dict get $settings MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu) }]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if { [overlaps $box $keepout] } {
      incr intruders
      break
    }
  }
}
report [expr { $intruders == 0 }] keepouts \
  "$intruders cells inside the [um $halo_x] x [um $halo_y] um keep-outs around the memories"

# pins
proc pin_centre { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [llength [$bterm getBPins]] == 0 } {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc bits { name } {
  set list {}
  for { set bit 0 } { [[ord::get_db_block] findBTerm "${name}\[$bit\]"] != "NULL" } { incr bit } {
    lappend list "${name}\[$bit\]"
  }
  return $list
}
proc on_edge { names edge } {
  set die [[ord::get_db_block] getDieArea]
  set along {}
  foreach name $names {
    lassign [pin_centre $name] x y
    if { $x eq "" } {
      return {}
    }
    switch $edge {
      west { set ok [expr { $x - [$die xMin] < 1000 }]; set position $y }
      east { set ok [expr { [$die xMax] - $x < 1000 }]; set position $y }
      south { set ok [expr { $y - [$die yMin] < 1000 }]; set position $x }
      north { set ok [expr { [$die yMax] - $y < 1000 }]; set position $x }
    }
    if { !$ok } {
      return {}
    }
    lappend along $position
  }
  return $along
}
proc ascending { values } {
  return [expr { [llength $values] > 0 && $values eq [lsort -integer $values] }]
}

set tones [llength [bits res_valid]]
set west [concat [bits sample0] rst_n clk_smp scan_clk scan_mode [bits sample1]]
set along [on_edge $west west]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set clocks_mid [expr { [llength $along] > 0 && abs([lindex [pin_centre clk_smp] 1] - $middle) < 0.1 * [$die dy]
  && abs([lindex [pin_centre scan_clk] 1] - $middle) < 0.1 * [$die dy] }]
set faults [expr { [llength $west] == 28 ? {} : [list "[llength $west] pins, 28 expected"] }]
report [expr { [ascending $along] && $clocks_mid && [llength $faults] == 0 }] pins_west \
  [with_faults "samples, rst_n, scan_mode and the clocks at mid-height, in order from the south" $faults]

set east {}
for { set tone 0 } { $tone < $tones } { incr tone } {
  lappend east "res_valid\[$tone\]" "res_state\[$tone\]" \
    {*}[lrange [bits res_integral] [expr { 24 * $tone }] [expr { 24 * $tone + 23 }]]
}
set along [on_edge $east east]
set shot [on_edge [concat shot_start [bits shot_label]] east]

# shot control between the results of tones 1 and 2
set faults {}
if { $tones != $frozen_tones } {
  lappend faults "$tones tones of results, $frozen_tones expected"
}
set east_pins [expr { [llength $east] + [llength $shot] }]
if { $east_pins != 26 * $frozen_tones + 3 } {
  lappend faults "$east_pins pins, [expr { 26 * $frozen_tones + 3 }] expected"
}
if { [llength $along] == [llength $east] && [llength $shot] == 3 && $tones > 2 } {
  set below [lindex $along [expr { 26 * 2 - 1 }]]
  set above [lindex $along [expr { 26 * 2 }]]
  foreach position $shot {
    if { $position <= $below || $position >= $above } {
      lappend faults "shot control at [um $position] um, not between tones 1 and 2"
      break
    }
  }
}
report [expr { [ascending $along] && [llength $shot] == 3 && [llength $faults] == 0 }] pins_east \
  [with_faults "shot control and results, tone 0 southmost" $faults]

set north [concat hclk hresetn ahb_hsel [bits ahb_htrans] ahb_hwrite [bits ahb_hsize] [bits ahb_haddr] \
  [bits ahb_hwdata] ahb_hready ahb_hreadyout ahb_hresp [bits ahb_hrdata] irq]
set along [on_edge $north north]
set inside [expr { [llength $along] > 0 && [lindex [lsort -integer $along] 0] >= 5 * $dbu
  && [lindex [lsort -integer $along] end] <= 55 * $dbu }]
set faults [expr { [llength $north] == 89 ? {} : [list "[llength $north] pins, 89 expected"] }]
report [expr { [llength $along] == [llength $north] && $inside && [llength $faults] == 0 }] pins_north \
  [with_faults "AHB, hclk, hresetn and irq between x 5 and 55 um" $faults]

set south [list scan_en]
foreach input [bits scan_in] output [bits scan_out] {
  lappend south $input $output
}
set along [on_edge $south south]
set faults [expr { [llength $south] == 33 ? {} : [list "[llength $south] pins, 33 expected"] }]
report [expr { [ascending $along] && [llength $faults] == 0 }] pins_south \
  [with_faults "scan_en, then scan_in and scan_out by chain from the west" $faults]

set stray 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    incr stray
  }
}
report [expr { $stray == 0 }] pins_placed "$stray signal ports without a pin"

# chains, followed pin to pin from each scan_in through buffers
proc loads { net } {
  set result {}
  if { $net == "NULL" } {
    return $result
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend result $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] } {
          lappend result {*}[loads [$out getNet]]
        }
      }
    } else {
      lappend result $iterm
    }
  }
  return $result
}

# the clock root of a register: the first cell behind its clock pin that is no buffer,
# inverter or clock gate, or the root gate of a divided clock. The clk_smp root gate is passed,
# so the phase count on the common root shares the clk_smp root.
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return "none"
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set pin A
    } elseif { [regexp {^ICG} $master]
               && ![regexp {u_clock_reset/u_gate_(half|qtr)/u_icg$} [string map {\\ {}} [$driver getName]]] } {
      set pin CLK
    } else {
      return [$driver getName]
    }
    set net [[$driver findITerm $pin] getNet]
  }
  return "none"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] != "NULL" } {
    incr scan_flops
  }
}
set chained 0
set chain_faults {}
set on_chain [dict create]
set index 0
set lengths {}
foreach input [bits scan_in] output [bits scan_out] {
  set net [[$block findBTerm $input] getNet]
  set roots {}
  set length 0
  set end ""
  while { $length <= $scan_flops } {
    set scan_pins {}
    set ports {}
    foreach term [loads $net] {
      if { [string match *dbBTerm* $term] } {
        lappend ports [$term getName]
      } elseif { [[$term getMTerm] getName] eq "SI" } {
        lappend scan_pins $term
      }
    }
    if { [llength $scan_pins] == 1 } {
      set flop [[lindex $scan_pins 0] getInst]
      dict set roots [clock_root $flop] 1
      dict set on_chain [$flop getName] 1
      incr length
      set net [[$flop findITerm QN] getNet]
    } else {
      set end $ports
      break
    }
  }
  lappend lengths $length
  incr chained $length
  if { $output ni $end } {
    lappend chain_faults "$input ends at '$end'"
  }
  if { [dict size $roots] != 1 } {
    lappend chain_faults "$input crosses [dict size $roots] clock roots"
  }
}
report [expr { [llength [bits scan_in]] == 16 && [llength $chain_faults] == 0 }] chains \
  [with_faults "[llength [bits scan_in]] chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end] flops, each in one clock domain" $chain_faults]
report [expr { $chained == $scan_flops }] chain_coverage "$chained of $scan_flops scan flops on a chain"

# flops left plain: only the first stages of the synchronizer wrappers
set plain {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQN} [[$inst getMaster] getName]] && ![string match {*first_stage*} [$inst getName]] } {
    lappend plain [$inst getName]
  }
}
report [expr { [llength $plain] == 0 }] plain_flops \
  [with_faults "[llength $plain] scan-capable flops left out of the chains besides synchronizer first stages" $plain]

# spare clusters
# Each cluster holds the mix of the flow settings, and a spare's kind follows from its master.
# A cluster is named spare_CC_NN, CC the index of its clock in QRX_SPARE_CLOCKS.
set mix_kinds [dict create]
set mix_counts [dict create]
foreach {kind master count tie} [dict get $settings QRX_SPARE_MIX] {
  dict set mix_kinds $master $kind
  dict incr mix_counts $master $count
  dict set mix_ties $master $tie
}
set spare_clocks [dict get $settings QRX_SPARE_CLOCKS]
set spares [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_[0-9]{2}_[0-9]{2})_([a-z]+)[0-9]+$} [$inst getName] -> cluster kind] } {
    dict lappend spares $cluster $inst
  } elseif { [string match spare_* [$inst getName]] } {
    dict lappend spares stray $inst
  }
}
set faults {}
if { [dict exists $spares stray] } {
  lappend faults "[llength [dict get $spares stray]] spares named off the pattern"
  dict unset spares stray
}
set cluster_clock [dict create]
set clock_clusters [dict create]
foreach clock $spare_clocks {
  dict set clock_clusters $clock 0
}
dict for {cluster insts} $spares {
  scan $cluster spare_%d index
  if { $index < [llength $spare_clocks] } {
    dict set cluster_clock $cluster [lindex $spare_clocks $index]
    dict incr clock_clusters [lindex $spare_clocks $index]
  } else {
    lappend faults "$cluster names no clock of QRX_SPARE_CLOCKS"
  }
  set found [dict create]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    dict incr found $master
    regexp {_([a-z]+)[0-9]+$} [$inst getName] -> kind
    if { ![dict exists $mix_kinds $master] || [dict get $mix_kinds $master] ne $kind } {
      lappend faults "[$inst getName] is $master"
    }
  }
  if { [lsort -stride 2 $found] ne [lsort -stride 2 $mix_counts] } {
    lappend faults "$cluster holds [llength $insts] cells, not the mix"
  }
}
dict for {clock count} $clock_clusters {
  if { $count < 2 } {
    lappend faults "$count clusters of $clock"
  }
}
set per_clock [join [lmap {clock count} $clock_clusters { format "%d of %s" $count $clock }] {, }]
report [expr { [dict size $spares] > 0 && [llength $faults] == 0 }] spare_clusters \
  [with_faults "[dict size $spares] clusters of the [dict size $mix_counts] masters of the mix, $per_clock" $faults]

# fixed and legal on the rows
set row_grid [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_grid [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set faults {}
set spare_count 0
dict for {cluster insts} $spares {
  foreach inst $insts {
    incr spare_count
    set box [$inst getBBox]
    set legal 0
    if { [dict exists $row_grid [$box yMin]] } {
      foreach span [dict get $row_grid [$box yMin]] {
        lassign $span left right orient
        if { [$box xMin] >= $left && [$box xMax] <= $right && $orient eq [$inst getOrient]
          && ([$box xMin] - $left) % [$site getWidth] == 0 } {
          set legal 1
        }
      }
    }
    if { [$inst getPlacementStatus] ne "FIRM" || !$legal } {
      lappend faults "[$inst getName] [$inst getPlacementStatus]"
    }
  }
}
report [expr { $spare_count > 0 && [llength $faults] == 0 }] spare_fixed \
  [with_faults "$spare_count spare cells fixed on the site grid of a row in its orientation" $faults]

# wiring: every input of a spare on its cluster's tie of the mix's level, the flops on their own
# gate, the gate on a clock root, and the scan enables on scan_en
proc driver_of { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
# the port that drives a net through buffers and an even number of inverters
proc comes_from_port { net port } {
  set inverted 0
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port } {
        return [expr { !$inverted }]
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind] } {
      return 0
    }
    if { $kind eq "INV" } {
      set inverted [expr { !$inverted }]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set roots_known [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm CLK] != "NULL" && ![regexp {^ICG} [[$inst getMaster] getName]]
       && ![string match spare_* [$inst getName]] } {
    dict set roots_known [clock_root $inst] 1
  }
}
set faults {}
set spare_roots [dict create]
dict for {cluster insts} $spares {
  set gate [$block findInst ${cluster}_icg0]
  set ties [dict create low [$block findInst ${cluster}_tielo0] high [$block findInst ${cluster}_tiehi0]]
  if { $gate == "NULL" || [dict get $ties low] == "NULL" || [dict get $ties high] == "NULL" } {
    lappend faults "$cluster has no gate or ties"
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  dict set spare_roots $cluster [clock_root $gate]
  if { ![dict exists $roots_known [dict get $spare_roots $cluster]] } {
    lappend faults "$cluster gate on [dict get $spare_roots $cluster]"
  }
  foreach inst $insts {
    if { ![dict exists $mix_ties [[$inst getMaster] getName]] } {
      lappend faults "[$inst getName] off the mix"
      continue
    }
    set tie [dict get $mix_ties [[$inst getMaster] getName]]
    if { $tie eq "none" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { $pin eq "SE" } {
        set ok [comes_from_port $net scan_en]
      } elseif { $pin eq "SI" } {
        set ok [expr { $net != "NULL" }]
      } elseif { $pin eq "CLK" } {
        set ok [expr { $inst == $gate || ($net != "NULL" && $net == $gated) }]
      } else {
        set ok [expr { [driver_of $net] == [dict get $ties $tie] }]
      }
      if { !$ok } {
        lappend faults "[$inst getName]/$pin"
      }
    }
  }
}
report [expr { [dict size $spares] > 0 && [llength $faults] == 0 }] spare_wiring \
  [with_faults "spare inputs tied in their cluster, flops on the cluster's gate, gates on a clock root, scan enables on scan_en" $faults]

set unchained {}
dict for {cluster insts} $spares {
  foreach inst $insts {
    if { [[$inst getMaster] findMTerm SI] != "NULL" && ![dict exists $on_chain [$inst getName]] } {
      lappend unchained [$inst getName]
    }
  }
}
report [expr { [dict size $spares] > 0 && [llength $unchained] == 0 }] spare_chained \
  [with_faults "every spare flop on a scan chain" $unchained]

# Clock of each root. The root gates name the three synchronous clocks, and the ports name
# hclk and the phase count on the common root, whose roots are the port itself or the cell
# behind it.
set root_clocks [dict create]
foreach root [dict keys $roots_known] {
  set name [string map {\\ {}} $root]
  set inst [$block findInst $root]
  if { [string match *u_gate_half/u_icg $name] } {
    dict set root_clocks $root clk_half
  } elseif { [string match *u_gate_qtr/u_icg $name] } {
    dict set root_clocks $root clk_qtr
  }
  foreach port {clk_smp hclk} {
    if { $root eq $port } {
      dict set root_clocks $root $port
    } elseif { $inst != "NULL" } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [comes_from_port [$iterm getNet] $port] } {
          dict set root_clocks $root $port
        }
      }
    }
  }
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}
set centres {}
dict for {cluster insts} $spares {
  set left ""
  foreach inst $insts {
    set box [$inst getBBox]
    if { $left eq "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    }
    set left [expr { min($left, [$box xMin]) }]
    set bottom [expr { min($bottom, [$box yMin]) }]
    set right [expr { max($right, [$box xMax]) }]
    set top [expr { max($top, [$box yMax]) }]
  }
  lappend centres [list $cluster [expr { ($left + $right) / 2.0 }] [expr { ($bottom + $top) / 2.0 }]]
}
proc nearest_of { centres x y } {
  set best ""
  foreach entry $centres {
    lassign $entry cluster cx cy
    set distance [expr { hypot($x - $cx, $y - $cy) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $cluster $distance]
    }
  }
  return $best
}

# registers with the clock of their root
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm CLK] == "NULL" || [regexp {^ICG} [$master getName]]
       || [string match spare_* [$inst getName]] } {
    continue
  }
  set root [clock_root $inst]
  lassign [centre_of $inst] x y
  lappend registers [list $inst [expr { [dict exists $root_clocks $root] ? [dict get $root_clocks $root] : "" }] $x $y]
}

# Domains. A cluster serves the clock of its name: its gate hangs on that clock's root, and
# at least QRX_SPARE_DOMAIN_MIN registers of that clock lie within the reach of its centre.
set reach [expr { [dict get $settings QRX_SPARE_REACH] * $dbu }]
set domain_min [dict get $settings QRX_SPARE_DOMAIN_MIN]
set faults {}
foreach clock $spare_clocks {
  if { $clock ni [dict values $root_clocks] } {
    lappend faults "no root of $clock"
  }
}
foreach entry $centres {
  lassign $entry cluster cx cy
  if { ![dict exists $cluster_clock $cluster] } {
    lappend faults "$cluster names no clock"
    continue
  }
  set clock [dict get $cluster_clock $cluster]
  if { ![dict exists $spare_roots $cluster] } {
    lappend faults "$cluster has no gate"
    continue
  }
  set root [dict get $spare_roots $cluster]
  set gated [expr { [dict exists $root_clocks $root] ? [dict get $root_clocks $root] : $root }]
  if { $gated ne $clock } {
    lappend faults "$cluster gated on $gated"
  }
  set near 0
  foreach register $registers {
    lassign $register inst own x y
    if { $own eq $clock && hypot($x - $cx, $y - $cy) <= $reach } {
      incr near
    }
  }
  if { $near < $domain_min } {
    lappend faults "$cluster has $near $clock registers within reach"
  }
}
report [expr { [llength $centres] > 0 && [llength $faults] == 0 }] spare_domains \
  [with_faults [format "every cluster on the root of its clock, with at least %d registers of that clock within %.0f um" \
    $domain_min [um $reach]] $faults]

# Reach: no standard cell farther than QRX_SPARE_REACH from a cluster of its domain. The
# catchment of a cluster is the part of the core nearer to it than to any other, and the
# domain of a cell is the clock root of the cluster whose catchment holds it.
set by_root [dict create]
foreach entry $centres {
  dict lappend by_root [dict get $spare_roots [lindex $entry 0]] $entry
}
set far 0
set far_catchments [dict create]
set worst 0.0
set worst_at ""
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
       || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    continue
  }
  incr cells
  lassign [centre_of $inst] x y
  set catchment [lindex [nearest_of $centres $x $y] 0]
  set domain [dict get $spare_roots $catchment]
  set distance [expr { [dict exists $by_root $domain] ? [lindex [nearest_of [dict get $by_root $domain] $x $y] 1] : 1e12 }]
  if { $distance > $worst } {
    set worst $distance
    set worst_at "[$inst getName] at [format {%.1f %.1f} [um $x] [um $y]] um"
  }
  if { $distance > $reach } {
    incr far
    dict incr far_catchments $catchment
  }
}
set faults [lmap {catchment count} [lsort -stride 2 -index 1 -integer -decreasing $far_catchments] {
  format "%d in the catchment of %s" $count $catchment
}]
report [expr { $cells > 0 && $far == 0 }] spare_reach \
  [with_faults [format "%d of %d cells farther than %.0f um from a cluster of their domain, the farthest %.1f um (%s)" \
    $far $cells [um $reach] [um $worst] $worst_at] $faults]

# reach by the register's own clock
set target [dict get $settings QRX_SPARE_TARGET]
set by_clock [dict create]
foreach entry $centres {
  if { [dict exists $cluster_clock [lindex $entry 0]] } {
    dict lappend by_clock [dict get $cluster_clock [lindex $entry 0]] $entry
  }
}
set shares {}
set faults {}
foreach clock $spare_clocks {
  set total 0
  set near 0
  set farthest 0.0
  set farthest_at ""
  foreach register $registers {
    lassign $register inst own x y
    if { $own ne $clock } {
      continue
    }
    incr total
    set distance [expr { [dict exists $by_clock $clock] ? [lindex [nearest_of [dict get $by_clock $clock] $x $y] 1] : 1e12 }]
    if { $distance <= $reach } {
      incr near
    }
    if { $distance > $farthest || $farthest_at eq "" } {
      set farthest $distance
      set farthest_at [string map {\\ {}} [$inst getName]]
    }
  }
  set percent [expr { $total ? 100.0 * $near / $total : 0.0 }]
  set clusters [expr { [dict exists $by_clock $clock] ? [llength [dict get $by_clock $clock]] : 0 }]
  if { $total == 0 } {
    set farthest_text "no register found"
  } elseif { $clusters == 0 } {
    set farthest_text "no cluster"
  } else {
    set farthest_text [format "the farthest %.1f um (%s)" [um $farthest] $farthest_at]
  }
  puts [format "INFO spare_reach_clock %s: %d clusters, %d of %d registers (%.1f%%) within %.0f um of one, %s" \
    $clock $clusters $near $total $percent [um $reach] $farthest_text]
  lappend shares [format "%s %.1f%%" $clock $percent]
  if { $total == 0 || $percent < $target } {
    lappend faults [format "%s %d of %d, under %s%%" $clock $near $total $target]
  }
}
set unclocked [llength [lsearch -all -exact -index 1 $registers ""]]
if { $unclocked > 0 } {
  lappend faults "$unclocked registers on no clock of QRX_SPARE_CLOCKS"
}
report [expr { [llength $registers] > 0 && [llength $faults] == 0 }] spare_reach_clock \
  [with_faults [format "registers within %.0f um of a cluster of their own clock, %s%% needed in each: %s" \
    [um $reach] $target [join $shares {, }]] $faults]

# routing layers
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [$wire getTechLayer]
      if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level } {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        incr above
      }
    }
  }
}
report [expr { $max_layer eq "M7" && $above == 0 }] routing_layers \
  "MAX_ROUTING_LAYER $max_layer, $above pin or supply shapes above it"

# M7 reservation
set m7 [$tech findLayer M7]
set pitch [$m7 getPitch]
set columns {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set columns [lsort -integer -index 0 $columns]
set shape_faults {}
foreach column $columns {
  lassign $column left right bottom top
  if { $right - $left != 64 * $pitch || $bottom > [$die yMin] || $top < [$die yMax] } {
    lappend shape_faults "[um $left] um"
  }
}
for { set index 1 } { $index < [llength $columns] } { incr index } {
  if { [lindex $columns $index 0] - [lindex $columns [expr { $index - 1 }] 0] != 192 * $pitch } {
    lappend shape_faults "period at [um [lindex $columns $index 0]] um"
  }
}
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set reserved 0
foreach track $tracks {
  foreach column $columns {
    if { $track > [lindex $column 0] && $track < [lindex $column 1] } {
      incr reserved
      break
    }
  }
}
set share [expr { [llength $tracks] ? double($reserved) / [llength $tracks] : 0 }]
set first [expr { [llength $columns] ? [um [lindex $columns 0 0]] : "none" }]
report [expr { [llength $columns] > 0 && [llength $shape_faults] == 0 && $first <= 5.0 }] m7_columns \
  [with_faults "[llength $columns] columns of 64 tracks every 192 over the full height, the first at $first um" $shape_faults]
report [expr { $share >= 1.0 / 3 - 1e-9 }] m7_share \
  [format "%d of %d M7 tracks reserved (%.2f%%), a third needed" $reserved [llength $tracks] [expr { 100 * $share }]]

# M7 metal: supply straps and pins only between the columns
set inside 0
set straps [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] != $m7 } {
        continue
      }
      dict incr straps [$net getSigType]
      foreach column $columns {
        lassign $column left right
        if { [$wire xMin] < $right && [$wire xMax] > $left } {
          incr inside
          break
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] != $m7 } {
        continue
      }
      foreach column $columns {
        lassign $column left right
        if { [$box xMin] < $right && [$box xMax] > $left } {
          incr inside
          break
        }
      }
    }
  }
}
report [expr { $inside == 0 }] m7_columns_empty "$inside block shapes on M7 inside the reserved columns"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pins [$bterm getSigType] [[$box getTechLayer] getName] 1
      }
    }
  }
}
set pin_layers [lsort -unique [concat {*}[lmap {type layers} $supply_pins { dict keys $layers }]]]
report [expr { [dict exists $straps POWER] && [dict exists $straps GROUND] && $pin_layers eq "M7" }] m7_supply \
  "[expr { [dict exists $straps POWER] ? [dict get $straps POWER] : 0 }] VDD and [expr { [dict exists $straps GROUND] ? [dict get $straps GROUND] : 0 }] VSS shapes on M7 outside the columns, supply pins on [join $pin_layers ,]"

# M7 straps on the track grid
# A track counts as blocked when a minimum-width wire on it would come closer to the strap
# than the spacing that M7 asks next to a wire of the strap's width.
set origin [lindex $tracks 0]
set wire_width [$m7 getWidth]
set strap_rows {}
set strap_faults {}
set strap_widths {}
set strap_spacings {}
set blocked_counts {}
set blocked_total 0
set reserved_total 0
set on_grid 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] != $m7 } {
        continue
      }
      set width [expr { [$wire xMax] - [$wire xMin] }]
      set centre [expr { ([$wire xMin] + [$wire xMax]) / 2.0 }]
      set spacing [$m7 getSpacing $width [expr { [$wire yMax] - [$wire yMin] }]]
      set reach [expr { $width / 2.0 + $spacing + $wire_width / 2.0 }]
      set blocked {}
      set covered 0
      set reserved_blocked 0
      foreach track $tracks {
        set distance [expr { abs($track - $centre) }]
        if { $distance >= $reach } {
          continue
        }
        lappend blocked [expr { ($track - $origin) / $pitch }]
        if { $distance <= $width / 2.0 } {
          incr covered
        }
        foreach column $columns {
          if { $track > [lindex $column 0] && $track < [lindex $column 1] } {
            incr reserved_blocked
          }
        }
      }
      set expected [expr { 2 * (int(ceil($reach / $pitch)) - 1) + 1 }]
      set off [expr { fmod($centre - $origin, $pitch) }]
      lappend strap_widths $width
      lappend strap_spacings $spacing
      lappend blocked_counts [llength $blocked]
      incr blocked_total [llength $blocked]
      incr reserved_total $reserved_blocked
      lappend strap_rows [list $centre [format "INFO m7_strap %s x %.3f um, tracks %s to %s blocked (%d), %d under the metal, %.3f um east of a track" \
        [$net getName] [um $centre] [lindex $blocked 0] [lindex $blocked end] [llength $blocked] $covered [um $off]]]
      if { $off != 0 } {
        lappend strap_faults [format "%s at %.3f um is %.3f um east of a track" [$net getName] [um $centre] [um $off]]
      } else {
        incr on_grid
        if { [llength $blocked] != $expected } {
          lappend strap_faults [format "%s at %.3f um blocks %d tracks, %d expected" [$net getName] [um $centre] \
            [llength $blocked] $expected]
        }
      }
      if { $reserved_blocked > 0 } {
        lappend strap_faults [format "%s at %.3f um blocks %d reserved tracks" [$net getName] [um $centre] $reserved_blocked]
      }
    }
  }
}
foreach row [lsort -real -index 0 $strap_rows] {
  puts [lindex $row 1]
}
set strap_widths [lsort -integer -unique $strap_widths]
set strap_spacings [lsort -integer -unique $strap_spacings]
set blocked_counts [lsort -integer -unique $blocked_counts]
report [expr { [llength $strap_rows] > 0 && [llength $strap_faults] == 0 }] m7_straps \
  [with_faults [format "%d of %d straps of %s um centred on M7 tracks, blocking %s tracks each within the %s um spacing, %d in all, %d reserved" \
    $on_grid [llength $strap_rows] [join [lmap width $strap_widths { format %.3f [um $width] }] /] [join $blocked_counts /] \
    [join [lmap spacing $strap_spacings { format %.3f [um $spacing] }] /] $blocked_total $reserved_total] $strap_faults]

# supply connections
set unconnected 0
set supply_insts 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    incr supply_insts
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr unconnected
    }
  }
}
report [expr { $supply_insts > 0 && $unconnected == 0 }] supply_pins \
  "$unconnected of $supply_insts cell and macro supply pins not on a supply net of their kind"

puts "[expr { $failures ? "FAIL" : "PASS" }]: $failures of the floorplan and scan checks missed, $open_items open in tb/pending"
exit [expr { $failures ? 1 : 0 }]
