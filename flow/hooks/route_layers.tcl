source [file join [file dirname [info script]] modes.tcl]

# estimates that follow sign-off's extraction, where the layout tool offers them
if { [info exists ::env(QRX_ESTIMATE_HOOK)] } {
  source $::env(QRX_ESTIMATE_HOOK)
}

# The placer keeps the platform settings, and these apply from global routing on.
# The first global route used the stock 25% cut on every layer. No gcell overflowed, every
# layer stayed under 27% of its capacity, and the tightest gcells (92%) lay at the pin
# edges of the statistics memories, so M2 to M6 keep that cut for the detailed router. M7
# already loses a third of its tracks to the SoC columns and keeps a small cut only.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# repair after global routing times both modes
load_timing_modes
