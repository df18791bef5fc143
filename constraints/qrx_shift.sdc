# scan shift mode, times in ps and loads in fF

# scan clock
# scan_clk reaches every register through the common root mux, the three root clock gates
# and the hclk mux, which takes it from the common root
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan_mode 1 selects scan_clk at both root muxes and opens the three root clock gates
set_case_analysis 1 [get_ports scan_mode]
# scan_en 1 selects the scan data inputs and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
# 5% on cells and nets, 10% on the memories, whose Liberty has a typical corner only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# port budgets, 30% of the scan period against the mean clock arrival
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {sample0[*] sample1[*] shot_start shot_label[*] ahb_hsel ahb_haddr[*]
    ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[*]}]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs

set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# resets
# rst_n and hresetn are asynchronous and reach the first two stages of the reset
# synchronizers, which resolve any arrival, so their wires are bounded to the port budget of
# this mode.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# asynchronous resets have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n hresetn}]
