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

# memory clock gates
# Each macro clock comes from a clock gate of its own. The tree builder would balance the gate
# with the registers, which puts the memory a gate's delay after the registers that write it,
# so the gates are taken off their trees now and hung on the tree afterwards, at the arrival
# that the memory needs.
set clock_nets [list $tree_net]
foreach mux $clock_muxes {
  lappend clock_nets [[$mux findITerm Y] getNet]
}
set ::memory_clock_gates {}
foreach inst [$block getInsts] {
  if { ![regexp {^ICG} [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set macro_pins {}
  if { $gated != "NULL" } {
    foreach iterm [$gated getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend macro_pins $iterm
      }
    }
  }
  if { [llength $macro_pins] == 0 } {
    continue
  }
  if { [llength [$gated getITerms]] != 2 } {
    error "[$inst getName] clocks more than its memory"
  }
  set clock_pin [$inst findITerm CLK]
  set root [$clock_pin getNet]
  if { [lsearch $clock_nets $root] < 0 } {
    error "[$inst getName] is not clocked from a clock root"
  }
  lappend ::memory_clock_gates [list $inst [lindex $macro_pins 0] $root]
  $clock_pin disconnect
}
puts "clock tree: [llength $::memory_clock_gates] memory clock gates taken off their trees"

detailed_placement
