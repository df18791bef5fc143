# run from the repository root: openroad -threads 4 -exit scripts/spare_coverage.tcl
# SPARE_DEF names the layout, SPARE_SIGNOFF the folder of its sign-off at the 1.2 GHz grade and
# SPARE_DIR the folder that gets registers.tsv and summary.txt. QRX_BLOCK names the block, qrx
# unless set.

set root [file normalize [file join [file dirname [info script]] ..]]
set block_name [expr { [info exists ::env(QRX_BLOCK)] && $::env(QRX_BLOCK) ne "" ? $::env(QRX_BLOCK) : "qrx" }]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

# inputs
foreach name {SPARE_DEF SPARE_SIGNOFF SPARE_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set database $::env(SPARE_DEF)
set endpoint_file $::env(SPARE_SIGNOFF)/timing/func/SS/sta.tsv
set spef_file $::env(SPARE_SIGNOFF)/parasitics/SS.spef
set sdc_file $root/constraints/qrx_func_1200.sdc
foreach path [list $database $endpoint_file $spef_file $sdc_file] {
  if { ![file isfile $path] || [file size $path] == 0 } {
    fail "no input $path"
  }
}
file mkdir $::env(SPARE_DIR)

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
foreach name {REACH FLOOR_ORDINARY FLOOR_SUM FLOOR_UNMEASURED FLOOR_OUTPUT TAP_COST} {
  if { ![dict exists $settings QRX_SPARE_$name] || ![string is double -strict [dict get $settings QRX_SPARE_$name]] } {
    fail "flow settings give no number for QRX_SPARE_$name"
  }
}
set reach [dict get $settings QRX_SPARE_REACH]
set floor_output [dict get $settings QRX_SPARE_FLOOR_OUTPUT]
set tap_cost [dict get $settings QRX_SPARE_TAP_COST]
set class_floors [dict create ordinary [dict get $settings QRX_SPARE_FLOOR_ORDINARY] \
  sum [dict get $settings QRX_SPARE_FLOOR_SUM]]
set floor_unmeasured [dict get $settings QRX_SPARE_FLOOR_UNMEASURED]

# endpoint table of sign-off, setup at SS in the functional mode
# An endpoint can have a row in more than one path group (a set_max_delay from a port beside
# its clock's paths), so the worst row is its slack.
set endpoints [dict create]
set periods [dict create]
set file [open $endpoint_file]
seek $file -1 end
if { [read $file 1] ne "\n" } {
  fail "$endpoint_file ends in a cut line"
}
seek $file 0
set line_number 0
while { [gets $file line] >= 0 } {
  incr line_number
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      if { [llength $fields] != 7 || ![string is double -strict [lindex $fields 4]] } {
        fail "unparsed line $line_number of $endpoint_file: $line"
      }
      if { [lrange $fields 1 3] ne {max setup 0} } {
        continue
      }
      lassign [lrange $fields 4 6] slack pin start
      set slack [expr { 1000.0 * $slack }]
      if { ![dict exists $endpoints $pin] || $slack < [lindex [dict get $endpoints $pin] 0] } {
        dict set endpoints $pin [list $slack $start]
      }
    }
    clock {
      if { [llength $fields] < 3 || ![string is double -strict [lindex $fields 2]] } {
        fail "unparsed line $line_number of $endpoint_file: $line"
      }
      dict set periods [lindex $fields 1] [expr { 1000.0 * [lindex $fields 2] }]
    }
  }
}
close $file
if { [dict size $endpoints] == 0 || ![dict exists $periods clk_smp] } {
  fail "$endpoint_file holds no setup endpoints or no clk_smp"
}

# timing session on the parasitics of sign-off
# Sign-off times with copies of the libraries in its folder where it keeps them. In its copies of
# the sequential libraries the clock gates' arcs have no when condition, so the spare flops behind
# a gate with a tied enable are clocked and count in the mean arrival of the port budgets. The
# platform's own files would move the reference register of those budgets.
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set copied 0
foreach library [list {*}$libraries fakeram_256x64.lib fakeregfile_128x64.lib] {
  set path [file normalize $platform/lib/NLDM/$library]
  if { [file exists $::env(SPARE_SIGNOFF)/liberty$path] } {
    set path $::env(SPARE_SIGNOFF)/liberty$path
    incr copied
  }
  read_liberty $path
}
source $root/scripts/read_layout.tcl
if { [catch { read_spef $spef_file } message] } {
  fail "$spef_file: $message"
}
set ::clock_tree_built 1
read_sdc $sdc_file

set session_period [get_property [get_clocks clk_smp] period]
if { abs($session_period - [dict get $periods clk_smp]) > 0.5 } {
  fail "the endpoint table has clk_smp at [dict get $periods clk_smp] ps, the constraints at $session_period ps"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc centre { inst } {
  global micron
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }]]
}

proc pin_slack { name } {
  set slack [get_property [get_pins $name] slack_max]
  return [expr { [string is double -strict $slack] && abs($slack) < 1e20 ? $slack : "none" }]
}

# clock sources of the constraints by the name of their port or pin
set sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set sources [get_full_name $source] [get_name $clock]
  }
}

# The clock root of a clock pin is the net reached through buffers, inverters and clock gates,
# up to the root gate of a synchronous clock or the hclk mux. A root on a clock source takes that
# clock. The roots of clk_smp and hclk, on which no clock is defined, take the one clock that the
# timer carries to them in the functional mode.
set root_clocks [dict create]
proc clock_of { iterm } {
  global root_clocks sources
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver ""
    set next "NULL"
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set driver [$bterm getName]
        set port 1
      }
    }
    foreach term [$net getITerms] {
      if { ![$term isOutputSignal] } {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
        set next [[$inst findITerm A] getNet]
      } elseif { [regexp {^ICG} $master]
                 && ![regexp {u_clock_reset/u_gate_(smp|half|qtr)/u_icg$} [plain [$inst getName]]] } {
        set next [[$inst findITerm CLK] getNet]
      } else {
        set driver [plain [$inst getName]]/[[$term getMTerm] getName]
        set port 0
      }
    }
    if { $driver eq "" } {
      set net $next
      continue
    }
    if { ![dict exists $root_clocks $driver] } {
      set clock none
      if { [dict exists $sources $driver] } {
        set clock [dict get $sources $driver]
      } elseif { !$port } {
        set carried [get_property [get_pins $driver] clocks]
        if { [llength $carried] == 1 } {
          set clock [get_name [lindex $carried 0]]
        }
      }
      dict set root_clocks $driver $clock
    }
    return [dict get $root_clocks $driver]
  }
  return none
}

# clusters, each the cells that share the prefix of a spare clock gate
set clusters [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_.*)_icg0$} [$inst getName] -> cluster] } {
    dict set clusters $cluster [list [clock_of [$inst findITerm CLK]]]
  }
}
if { [dict size $clusters] == 0 } {
  fail "no spare clock gate spare_*_icg0 in $database"
}
set boxes [dict create]
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set cluster ""
  foreach candidate [dict keys $clusters] {
    if { [string match ${candidate}_* [$inst getName]] && [string length $candidate] > [string length $cluster] } {
      set cluster $candidate
    }
  }
  if { $cluster eq "" } {
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [dict exists $boxes $cluster] } {
    lassign [dict get $boxes $cluster] left bottom right top
    set edges [list [expr { min($left, [$box xMin]) }] [expr { min($bottom, [$box yMin]) }] \
      [expr { max($right, [$box xMax]) }] [expr { max($top, [$box yMax]) }]]
  }
  dict set boxes $cluster $edges
}
set cluster_count [dict create]
dict for {cluster edges} $boxes {
  lassign $edges left bottom right top
  set clock [lindex [dict get $clusters $cluster] 0]
  dict set clusters $cluster [list $clock [expr { ($left + $right) / 2.0 / $micron }] \
    [expr { ($bottom + $top) / 2.0 / $micron }]]
  dict incr cluster_count $clock
}

# levels above the clock unit: none in qrx, u_qrx/ in qrx3
set prefix ""
foreach inst [$block getInsts] {
  if { [regexp {^(.*/)?u_clock_reset/} [plain [$inst getName]] -> prefix] } {
    break
  }
}

# registers: every cell with a clock pin but the clock gates, macros and spares
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm CLK] eq "NULL" || [regexp {^ICG} [$master getName]]
       || [string match spare_* [$inst getName]] } {
    continue
  }
  lappend registers $inst
}
if { [llength $registers] == 0 } {
  fail "no registers in $database"
}

# session against sign-off at every register D pin
set compared 0
set worst_difference 0.0
set worst_at ""
set mismatches {}
foreach inst $registers {
  set name [plain [$inst getName]]
  if { [$inst findITerm D] eq "NULL" } {
    continue
  }
  set session [pin_slack $name/D]
  set timed [dict exists $endpoints $name/D]
  if { !$timed && $session eq "none" } {
    continue
  }
  if { !$timed || $session eq "none" } {
    lappend mismatches [format "%s/D: sign-off %s, session %s" $name \
      [expr { $timed ? [format %.2f [lindex [dict get $endpoints $name/D] 0]] : "no row" }] \
      [expr { $session eq "none" ? "untimed" : [format %.2f $session] }]]
    continue
  }
  incr compared
  set difference [expr { abs($session - [lindex [dict get $endpoints $name/D] 0]) }]
  if { $difference > $worst_difference } {
    set worst_difference $difference
    set worst_at $name/D
  }
  if { $difference > 1.0 } {
    lappend mismatches [format "%s/D: sign-off %.2f ps, session %.2f ps" $name \
      [lindex [dict get $endpoints $name/D] 0] $session]
  }
}
set session_line [format "%d register D pins compared with the endpoint table, worst difference %.3f ps%s" \
  $compared $worst_difference [expr { $worst_at eq "" ? "" : " at $worst_at" }]]
puts "session: $session_line"
if { [llength $mismatches] } {
  foreach mismatch [lrange $mismatches 0 19] {
    puts "mismatch $mismatch"
  }
  fail "[llength $mismatches] register D pins differ from sign-off by more than 1 ps or in being timed"
}

# each register against the rule
set rows {}
foreach inst $registers {
  set name [plain [$inst getName]]
  set clock [clock_of [$inst findITerm CLK]]
  set unit [string range $name [string length $prefix] end]
  if { ![regsub {/[^/]*$} $unit {} unit] } {
    set unit "top level"
  }
  regsub {^u_core/g_tone\[(\d+)\]\.u_tone/} $unit {tone \1 } unit
  lassign [centre $inst] x y

  set nearest none
  set distance ""
  dict for {cluster entry} $clusters {
    lassign $entry cluster_clock cx cy
    if { $cluster_clock ne $clock || $clock eq "none" } {
      continue
    }
    set span [expr { hypot($x - $cx, $y - $cy) }]
    if { $distance eq "" || $span < $distance } {
      set nearest $cluster
      set distance $span
    }
  }
  set within [expr { $distance ne "" && $distance <= $reach }]

  # D path: slack and startpoint from sign-off, the driver from the layout
  set d_slack none
  set d_start none
  if { [dict exists $endpoints $name/D] } {
    lassign [dict get $endpoints $name/D] d_slack d_start
  }
  set driver none
  set class undriven
  set net [expr { [$inst findITerm D] eq "NULL" ? "NULL" : [[$inst findITerm D] getNet] }]
  if { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set driver [$bterm getName]
        set class port
      }
    }
    foreach term [$net getITerms] {
      if { ![$term isOutputSignal] } {
        continue
      }
      set source [$term getInst]
      set master [$source getMaster]
      set master_name [$master getName]
      set output [[$term getMTerm] getName]
      set driver "[plain [$source getName]]/$output $master_name"
      if { [$master isBlock] } {
        set class macro
      } elseif { [regexp {^TIE} $master_name] } {
        set class tie
      } elseif { [$master findMTerm CLK] ne "NULL" } {
        set class register
      } elseif { [regexp {^FA} $master_name] && $output eq "SN" } {
        set class sum
      } elseif { [regexp {^(FA|HA|MAJ)} $master_name] } {
        set class carry
      } elseif { [regexp {xp[0-9]} $master_name] } {
        set class weak
      } else {
        set class ordinary
      }
    }
  }
  set loop [expr { [regexp {^(.*)/[^/]+$} $d_start -> start_cell] && $start_cell eq $name }]
  set d_floor [expr { [dict exists $class_floors $class] ? [dict get $class_floors $class] : $floor_unmeasured }]
  set d_floor [expr { $loop ? $d_floor + $tap_cost : $d_floor }]

  # output: the worst path through any output pin, in the session
  set out_slack none
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      set slack [pin_slack $name/[[$term getMTerm] getName]]
      if { $slack ne "none" && ($out_slack eq "none" || $slack < $out_slack) } {
        set out_slack $slack
      }
    }
  }

  set causes {}
  if { !$within } {
    lappend causes "beyond reach"
  }
  if { $d_slack eq "none" } {
    lappend causes "untimed D"
  } elseif { $d_slack < $d_floor } {
    lappend causes "under D floor"
  }
  if { $out_slack ne "none" && $out_slack < $floor_output } {
    lappend causes "under output floor"
  }
  lappend rows [dict create register $name clock $clock unit $unit x_um [format %.2f $x] y_um [format %.2f $y] \
    cluster $nearest distance_um [expr { $distance eq "" ? "none" : [format %.2f $distance] }] \
    within_reach $within d_slack_ps [expr { $d_slack eq "none" ? "none" : [format %.1f $d_slack] }] \
    d_start $d_start driver $driver class $class loop $loop d_floor_ps [format %.1f $d_floor] \
    out_slack_ps [expr { $out_slack eq "none" ? "none" : [format %.1f $out_slack] }] \
    out_floor_ps [format %.1f $floor_output] covered [expr { [llength $causes] == 0 }] \
    causes [join $causes ", "] distance [expr { $distance eq "" ? 1e9 : $distance }]]
}

# register table
set columns {register clock unit x_um y_um cluster distance_um within_reach d_slack_ps d_start driver class
  loop d_floor_ps out_slack_ps out_floor_ps covered causes}
set file [open $::env(SPARE_DIR)/registers.tsv w]
puts $file [join $columns \t]
foreach row $rows {
  puts $file [join [lmap column $columns { dict get $row $column }] \t]
}
close $file

# summary tables
proc percent { part whole } {
  return [format %.1f [expr { 100.0 * $part / max(1, $whole) }]]
}

proc print_table { file header lines } {
  set widths [lmap cell $header { string length $cell }]
  foreach line $lines {
    set widths [lmap width $widths cell $line { expr { max($width, [string length $cell]) } }]
  }
  foreach line [list $header {*}$lines] {
    set cells [lmap width $widths cell $line { format "%-${width}s" $cell }]
    puts $file [string trimright [join $cells "  "]]
  }
  puts $file ""
}

proc group_lines { rows key with_clusters } {
  global cluster_count
  set groups [dict create]
  foreach row $rows {
    dict lappend groups [dict get $row $key] $row
  }
  set lines {}
  foreach group [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $group]
    set near 0
    set d_under 0
    set untimed 0
    set out_under 0
    set covered 0
    set farthest ""
    set clocks [dict create]
    foreach row $members {
      dict set clocks [dict get $row clock] 1
      incr near [dict get $row within_reach]
      incr covered [dict get $row covered]
      set causes [dict get $row causes]
      incr d_under [expr { [string first "under D floor" $causes] >= 0 }]
      incr untimed [expr { [string first "untimed D" $causes] >= 0 }]
      incr out_under [expr { [string first "under output floor" $causes] >= 0 }]
      if { $farthest eq "" || [dict get $row distance] > [dict get $farthest distance] } {
        set farthest $row
      }
    }
    set total [llength $members]
    set far_name [dict get $farthest register]
    set far_distance [expr { [dict get $farthest distance] >= 1e9 ? "no cluster" : [dict get $farthest distance_um] }]
    set line [list $group]
    if { $with_clusters } {
      lappend line [expr { [dict exists $cluster_count $group] ? [dict get $cluster_count $group] : 0 }]
    } else {
      lappend line [join [lsort [dict keys $clocks]] " "]
      set far_name [lindex [split $far_name /] end]
    }
    lappend lines [list {*}$line $total $near [percent $near $total] $d_under $untimed $out_under \
      $covered [percent $covered $total] $far_distance $far_name]
  }
  return $lines
}

set total [llength $rows]
set covered_total 0
set near_total 0
foreach row $rows {
  incr covered_total [dict get $row covered]
  incr near_total [dict get $row within_reach]
}
set counts [list {within reach} % {D under floor} {untimed D} {output under floor} covered % {farthest um} \
  {farthest register}]
set summary [open $::env(SPARE_DIR)/summary.txt w]
puts $summary "Spare coverage of $block_name"
puts $summary "layout $database, sha256 [lindex [exec sha256sum $database] 0]"
puts $summary "sign-off $::env(SPARE_SIGNOFF), setup at SS in func mode, clk_smp [format %.0f $session_period] ps,\
  $copied libraries from its folder"
puts $summary "reach $reach um, D floors [dict get $class_floors ordinary] ps ordinary, [dict get $class_floors sum] ps sum,\
  $floor_unmeasured ps unmeasured, plus $tap_cost ps on a loop, output floor $floor_output ps"
puts $summary "session: $session_line"
puts $summary "[dict size $clusters] clusters: [join [lmap clock [lsort [dict keys $cluster_count]] {
  format "%s %d" $clock [dict get $cluster_count $clock] }] {, }]"
puts $summary "$total registers, $near_total within reach of a cluster of their own clock ([percent $near_total $total]%),\
  $covered_total covered ([percent $covered_total $total]%)"
puts $summary ""

puts $summary "By clock"
print_table $summary [list clock clusters registers {*}$counts] [group_lines $rows clock 1]

puts $summary "By unit"
print_table $summary [list unit clocks registers {*}$counts] [group_lines $rows unit 0]

puts $summary "By cause (a register can have several, the primary one is the first in this order)"
set lines {}
foreach cause {"beyond reach" "untimed D" "under D floor" "under output floor"} {
  set with 0
  set primary 0
  foreach row $rows {
    set causes [split [dict get $row causes] ,]
    set causes [lmap item $causes { string trim $item }]
    if { $cause in $causes } {
      incr with
    }
    if { [lindex $causes 0] eq $cause } {
      incr primary
    }
  }
  lappend lines [list $cause $with [percent $with $total] $primary [percent $primary $total]]
}
lappend lines [list covered $covered_total [percent $covered_total $total] $covered_total [percent $covered_total $total]]
print_table $summary {cause registers % primary %} $lines

puts $summary "By driver class of the D net"
set lines {}
foreach class {ordinary sum carry weak register macro port tie undriven} {
  set count 0
  set loops 0
  set under 0
  set covered 0
  foreach row $rows {
    if { [dict get $row class] ne $class } {
      continue
    }
    incr count
    incr loops [dict get $row loop]
    incr under [expr { [string first "under D floor" [dict get $row causes]] >= 0 }]
    incr covered [dict get $row covered]
  }
  if { $count == 0 } {
    continue
  }
  set floor [expr { [dict exists $class_floors $class] ? [dict get $class_floors $class] : $floor_unmeasured }]
  lappend lines [list $class $floor $count $loops $under $covered [percent $covered $count]]
}
print_table $summary {class {D floor ps} registers loops {under D floor} covered %} $lines

set lines {}
foreach row $rows {
  if { [dict get $row d_slack_ps] eq "none" || [dict get $row clock] eq "none" } {
    lappend lines [list [dict get $row register] [dict get $row clock] [dict get $row driver]]
  }
}
if { [llength $lines] } {
  puts $summary "Registers with no clock or no row for their D pin in the endpoint table"
  print_table $summary {register clock {D driver}} $lines
}
close $summary

set file [open $::env(SPARE_DIR)/summary.txt]
puts -nonewline [read $file]
close $file
puts "PASS: $total registers of $block_name, $covered_total covered ([percent $covered_total $total]%),\
  $near_total within reach ([percent $near_total $total]%), session within [format %.3f $worst_difference] ps of sign-off"
