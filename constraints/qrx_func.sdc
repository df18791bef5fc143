# functional mode, times in ps and loads in fF
# Read through qrx_func_1100.sdc or qrx_func_1200.sdc, which set qrx_grade; the periods and
# setup uncertainties of each grade stand in grades.tcl.

if {![info exists qrx_grade]} {
    error "qrx_func.sdc: no speed grade; read qrx_func_1100.sdc or qrx_func_1200.sdc"
}
source [file join [file dirname [file normalize [info script]]] grades.tcl]
if {![dict exists $qrx_grades $qrx_grade]} {
    error "qrx_func.sdc: speed grade $qrx_grade is not in grades.tcl"
}
set grade [dict get $qrx_grades $qrx_grade]
set smp_period [dict get $grade clk_smp]

# sample clock
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
set_clock_uncertainty -setup [dict get $grade smp_setup] [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# divided clocks
# clk_smp, clk_half and clk_qtr leave the clock unit through three clock gates of one cell on
# the common root. The clk_half gate passes every second clk_smp pulse and the clk_qtr gate
# every fourth, so each divided clock is high for one clk_smp high phase and each of its
# rising edges is a clk_smp rising edge. The generated clocks stand on the gate outputs with
# the edges of clk_smp that the gates pass. The gates are found by a filter on the full name,
# which holds in qrx and below the extra level of qrx3 alike.
create_generated_clock -name clk_half -source [get_ports clk_smp] -edges {1 2 5} \
    [get_pins -hierarchical -filter {full_name =~ *u_clock_reset/u_gate_half/u_icg/GCLK} *]
set_clock_uncertainty -setup [dict get $grade half_setup] [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

create_generated_clock -name clk_qtr -source [get_ports clk_smp] -edges {1 2 9} \
    [get_pins -hierarchical -filter {full_name =~ *u_clock_reset/u_gate_qtr/u_icg/GCLK} *]
set_clock_uncertainty -setup [dict get $grade qtr_setup] [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan_mode 0 selects the functional clock at both root muxes, keeps scan_clk out and leaves
# the three clock gates on their enables
set_case_analysis 0 [get_ports scan_mode]
# scan_en 0 holds the flip-flops on their data inputs and the clock gates on their enables
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
# 5% on cells and nets, 10% on the memories, whose Liberty has a typical corner only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set smp_outside [at_mean_arrival clk_smp]
set sample_ports [get_ports {sample0[*] sample1[*]}]
set_input_delay {*}$smp_outside -max 360 $sample_ports
set_input_delay {*}$smp_outside -min 0 $sample_ports

set shot_ports [get_ports {shot_start shot_label[*]}]
set_input_delay {*}$smp_outside -max 410 $shot_ports
set_input_delay {*}$smp_outside -min 0 $shot_ports

set result_ports [get_ports {res_valid[*] res_state[*] res_integral[*]}]
set_output_delay {*}$smp_outside -max 455 $result_ports
set_output_delay {*}$smp_outside -min 0 $result_ports

set h_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
    ahb_hready}]
set_input_delay {*}$h_outside -max 1250 $ahb_inputs
set_input_delay {*}$h_outside -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$h_outside -max 1100 $ahb_outputs
set_output_delay {*}$h_outside -min 0 $ahb_outputs

# resets
# rst_n is asynchronous and reaches only the first two stages of the reset synchronizers,
# which resolve any arrival. The wire is still bounded to one clk_smp period so that the
# reset reaches the three core domains within one cycle.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports rst_n]
# hresetn asserts asynchronously but also releases the AHB slave directly on hclk, so its
# wire gets the share of the hclk period that the bus inputs leave inside the block.
set_max_delay 1250 -ignore_clock_latency -from [get_ports hresetn]
# asynchronous resets have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n hresetn}]

# hclk crossings
# hclk is asynchronous to the core clocks. Every crossing is a request and acknowledge
# handshake through two-flop synchronizers, with the data held until the synchronized
# request takes it. The paths are bounded to one clk_smp period, which keeps the data ahead
# of its request by more than one capturing cycle.
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {clk_smp clk_half clk_qtr}]
# unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_smp clk_half clk_qtr}]
# acknowledges and readback data leave the core the same way
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks {clk_smp clk_half clk_qtr}] -to [get_clocks hclk]
# unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks {clk_smp clk_half clk_qtr}] -to [get_clocks hclk]

# scan ports
# The flow mode times these on scan_clk and sets scan_ports_free to keep them out of here.
if {![info exists scan_ports_free]} {
    # scan_in reaches only the scan data input of the first flip-flop of each chain, which
    # scan_en = 0 deselects. The chains start in every domain, so the port is bounded like an
    # asynchronous input rather than timed on one clock.
    set_max_delay $smp_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # the chains stand still, so scan_in has no hold relation to the functional clocks
    set_false_path -hold -from [get_ports {scan_in[*]}]

    # scan_out gets a delay only so that it counts as constrained
    set_output_delay {*}$smp_outside 0 [get_ports {scan_out[*]}]
    # scan_out carries the last flip-flop of each chain, which is no functional output
    set_false_path -to [get_ports {scan_out[*]}]
}
