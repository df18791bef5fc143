source [file join [file dirname [info script]] mask_layout.tcl]

# Scratch session: the router moves neighbours and clock trunks to make way, whatever their
# wire type, so every net but the touched ones becomes a special net whose wire is held as
# special shapes. Only the touched nets' wiring is taken from this session.
set block [read_mask_layout $::env(RESULTS_DIR)/6_0_patched.def]
set touched [dict create]
foreach name [read_list $::env(RESULTS_DIR)/6_0_touched.txt] {
  dict set touched $name 1
}

set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach rect [wire_rects $wire] {
      lassign $rect layer x1 y1 x2 y2
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held, nets to route: [dict size $touched]"

# both routers kept to the change's layers
set bottom $::env(QRX_MASK_BOTTOM_LAYER)
set top $::env(QRX_MASK_TOP_LAYER)
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(REPORTS_DIR)/6_0_mask_drc.rpt -verbose 1
if { [file size $::env(REPORTS_DIR)/6_0_mask_drc.rpt] > 0 } {
  error "the router left violations, listed in $::env(REPORTS_DIR)/6_0_mask_drc.rpt"
}

write_def $::env(RESULTS_DIR)/6_0_scratch.def
