# Constraints for placement, clock tree and repair. They are the functional ones of the
# 1.2 GHz grade, the faster one, with scan_mode and scan_en left free and scan_clk added, so
# that the stitched shift paths are timed and get hold repair in the same run. Sign-off holds both ports by mode.

# The flow reads a copy of this file from its results folder, so the functional file is
# looked for beside the original as well.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints qrx_func_1200.sdc]] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname $::env(SDC_FILE)]
}
set scan_ports_free 1
source [file join $constraints qrx_func_1200.sdc]
unset scan_ports_free

# free the scan controls
unset_case_analysis [get_ports {scan_mode scan_en}]

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

# With scan_mode free, clk_smp would also pass the hclk mux, whose scan input comes from the
# common root, and clock the hclk registers. Functional mode holds that input off.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_smp] \
    [get_pins -hierarchical -filter {full_name =~ *u_clock_reset/u_mux_hclk/u_cell/B1} *]

# scan_clk and the functional clocks share every tree behind the root muxes but never run together
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {clk_smp clk_half clk_qtr hclk}]

# scan ports, 30% of the scan period
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
