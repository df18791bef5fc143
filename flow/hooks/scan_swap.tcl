source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set domains [scan_clock_domains]

# choose before editing, because the domain map holds the old instances
set swaps {}
set kept {}
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix] } {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if { $twin == "NULL" } {
    continue
  }
  if { [scan_is_sync_first_stage $inst $domains] } {
    lappend kept [$inst getName]
    continue
  }
  lappend swaps $inst $twin
}

# swap by rebuilding, since the scan flop has two more pins
# SI stays open until the chains are stitched after global placement.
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

puts "scan swap: [expr { [llength $swaps] / 2 }] flip-flops swapped, [llength $kept] synchronizer first stages kept plain"
foreach name $kept {
  puts "  kept $name"
}
