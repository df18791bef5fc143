set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# the first stage of every synchronizer is the register first_stage of its wrapper, and stays plain
set swaps {}
set kept 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix] } {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if { $twin == "NULL" } {
    continue
  }
  if { [string match {*first_stage*} [$inst getName]] } {
    incr kept
    continue
  }
  lappend swaps $inst $twin
}

# swap by rebuilding, since the scan flop has two more pins
# SI stays open until the chains are stitched after global placement
foreach {inst twin} $swaps {
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
}

puts "scan swap: [expr { [llength $swaps] / 2 }] flip-flops swapped, $kept synchronizer first stages kept plain"
