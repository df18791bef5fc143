add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 supply straps between the reserved columns
# one VDD and one VSS strap sit a quarter of the way in from each side of every open
# stretch, centred on a track, so the SoC can drop its supply vias onto them
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m7 [[[ord::get_db] getTech] findLayer M7]
set columns {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -integer -index 0 $columns]
if { [llength $columns] < 2 } {
  error "the M7 reservation needs at least two columns, found [llength $columns]"
}
set open_left [lindex $columns 0 1]
set open_width [expr { [lindex $columns 1 0] - $open_left }]
set period [expr { [lindex $columns 1 0] - [lindex $columns 0 0] }]
set m7_pitch [$m7 getPitch]
set m7_origin [lindex [[$block findTrackGrid $m7] getGridX] 0]
set strap_width [expr { round(0.288 * $dbu) }]
proc nearest_track { x origin pitch } {
  return [expr { $origin + round(double($x - $origin) / $pitch) * $pitch }]
}
set vdd_centre [nearest_track [expr { $open_left + $open_width / 4 }] $m7_origin $m7_pitch]
set vss_centre [nearest_track [expr { $open_left + 3 * $open_width / 4 }] $m7_origin $m7_pitch]

# pdngen puts a strap's centre line, not its edge, at the offset from the core edge
set offset [expr { $vdd_centre - [[$block getCoreArea] xMin] }]
add_pdn_stripe -grid core -layer M7 -width [expr { $strap_width / double($dbu) }] \
  -spacing [expr { ($vss_centre - $vdd_centre - $strap_width) / double($dbu) }] \
  -pitch [expr { $period / double($dbu) }] -offset [expr { $offset / double($dbu) }] -starts_with POWER \
  -number_of_straps [expr { [llength $columns] - 1 }]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart where the rules ask for 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories: their M4 rails join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
