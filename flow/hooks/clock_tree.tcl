# the platform estimates clock wires at 51 ohm/um, about three times what M5 gives
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_query.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set mux_smp [port_load clk_smp]
set clock_muxes [list [clock_root clk_half] [clock_root clk_qtr] [port_load hclk]]

# divider branch
# The dividers hang on the clk_smp mux output and the clk_smp tree behind a delay cell,
# because the divided clocks leave the clock unit a clock-to-output and a mux later than
# clk_smp. Their clock pins stay off until the tree is built, or the tree builder would
# delay them to the leaves of the clk_smp tree.
set root_net [[$mux_smp findITerm Y] getNet]
set ::divider_clock_pins {}
foreach mux [lrange $clock_muxes 0 1] {
  set divider [lindex [divider_path $mux] 0]
  $divider setDoNotTouch 0
  lappend ::divider_clock_pins [$divider findITerm CLK]
  [$divider findITerm CLK] disconnect
}

set delay [odb::dbInst_create $block [$db findMaster $::env(QRX_CLOCK_DELAY_CELL)] clk_smp_delay]
set tree_net [odb::dbNet_create $block clk_smp_tree]
$tree_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
    $iterm connect $tree_net
  }
}
[$delay findITerm A] connect $root_net
[$delay findITerm Y] connect $tree_net
lassign [$mux_smp getLocation] x y
$delay setLocation $x [expr { $y - [[$mux_smp getMaster] getHeight] }]
$delay setPlacementStatus PLACED
$delay setDoNotTouch 1
set ::clock_delay_net $tree_net

# memory clock pins
# The tree builder would give the memories a tree of their own, clocked well before the
# registers that they talk to, so their pins are taken off now and joined to the register
# trees afterwards.
set clock_nets [list $tree_net]
foreach mux $clock_muxes {
  lappend clock_nets [[$mux findITerm Y] getNet]
}
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [lsearch $clock_nets [$iterm getNet]] >= 0 } {
      lappend ::memory_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::memory_clock_pins] memory clock pins taken off their trees"

detailed_placement
