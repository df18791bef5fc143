set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
foreach name {CHECK_DB CHECK_NETLIST} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set database $::env(CHECK_DB)
source $root/scripts/read_layout.tcl
write_verilog $::env(CHECK_NETLIST)
