set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
if { ![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq "" } {
  error "CHECK_DB is not set"
}
set database $::env(CHECK_DB)
source $root/scripts/read_layout.tcl

set limit 32.0

# fill, decap and tap cells are left out, because they carry no logic
set counts [dict create R 0 L 0 SL 0]
set other {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } {
    dict incr counts $vt
  } else {
    lappend other [$master getName]
  }
}
if { [llength $other] } {
  error "cells of no known threshold voltage: [lrange [lsort -unique $other] 0 4]"
}

set total [expr { [dict get $counts R] + [dict get $counts L] + [dict get $counts SL] }]
if { $total == 0 } {
  error "no standard cells in $database"
}
set share [expr { 100.0 * [dict get $counts SL] / $total }]
set ok [expr { $share <= $limit }]
puts [format "%s slvt_share %.2f%%  limit %.0f%%  %d SLVT, %d LVT and %d RVT of %d logic cells in %s" \
  [expr { $ok ? "PASS" : "FAIL" }] $share $limit [dict get $counts SL] [dict get $counts L] [dict get $counts R] \
  $total [file tail $database]]
puts "[expr { $ok ? "PASS" : "FAIL" }]: SLVT share of [file tail $database]"
exit [expr { $ok ? 0 : 1 }]
