# Every cluster within twice the reach of the first clk_smp cluster is taken out. That cluster
# stands among registers of its clock, which then lie beyond the reach of any cluster.
set config [open [file join [file dirname [info script]] ../../../flow/config.mk]]
regexp -line {^export QRX_SPARE_REACH\s*=\s*([0-9.]+)} [read $config] -> reach
close $config
set limit [expr { 2 * $reach * [$block getDefUnits] }]

proc cluster_centre { cluster } {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ${cluster}_* [$inst getName]] } {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr { ([lindex $xs 0] + [lindex $xs end]) / 2.0 }] [expr { ([lindex $ys 0] + [lindex $ys end]) / 2.0 }]]
}
lassign [cluster_centre [lindex [clusters spare_00_*] 0]] x y
foreach cluster [clusters *] {
  lassign [cluster_centre $cluster] cx cy
  if { hypot($cx - $x, $cy - $y) <= $limit } {
    remove_cluster $cluster
  }
}
