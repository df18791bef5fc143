# the platform estimates clock wires at 51 ohm/um, about three times what M5 gives
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_query.tcl]

# estimates that follow sign-off's extraction, where the layout tool offers them
if { [info exists ::env(QRX_ESTIMATE_HOOK)] } {
  source $::env(QRX_ESTIMATE_HOOK)
}

set block [ord::get_db_block]
set db [ord::get_db]

set mux_smp [port_load clk_smp]
set clock_muxes [list [port_load hclk]]

# common root
# Only the three root gates stay on the common root while the tree is built. The phase count
# flip-flops and the scan input of the hclk mux come off it until the trees stand, or the tree
# builder would balance them against the leaves behind the gates.
set gates [root_gates]
set root_net [[[lindex $gates 0] findITerm CLK] getNet]
set ::root_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [lsearch $gates $inst] < 0 } {
    $inst setDoNotTouch 0
    lappend ::root_pins $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength $::root_pins] pins taken off the common root"

# memory clock gates
# Each macro clock comes from a clock gate of its own. The tree builder would balance the gate
# with the registers, which puts the memory a gate's delay after the registers that write it,
# so the gates are taken off their trees now and hung on the tree afterwards, at the arrival
# that the memory needs.
set clock_nets {}
foreach root [concat $gates $clock_muxes] {
  lappend clock_nets [[$root getFirstOutput] getNet]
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
