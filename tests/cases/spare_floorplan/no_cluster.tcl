set cells {}
foreach inst [$block getInsts] {
  if { [string match spare_02_02_* [$inst getName]] } {
    lappend cells $inst
  }
}
foreach inst $cells {
  if { [$inst findITerm SI] != "NULL" } {
    close_chain_over $inst
  }
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach level {low high clock} {
  odb::dbNet_destroy [$block findNet spare_02_02_$level]
}
