lassign $argv out top
set sources [lrange $argv 2 end]
set root [file normalize [file join [file dirname [info script]] .. ..]]
file mkdir $out

set_thread_count 4

# libraries
# The first library sets the time unit, so the standard cells (ps) come before the
# memories (ns). RVT is read first and LVT beside it; SLVT is left to timing repair.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef $lef_dir/fakeregfile_128x64.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# cells
# The platform's own bars, the scan flip-flops (swapped in after the floorplan), and the
# flip-flops and latches that have no scan twin. DFFASRHQNx1 stays free for the reset
# synchronizers, which are not scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}

# registers
# Every register keeps its name and polarity, so that equivalence and the sign-off rtl
# check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# hierarchy
# Logic is optimised across the units and then grouped back into them, which gives the
# cell count by unit and unit paths in the flat names. The separator / joins flattened
# levels too, so a leaf pin such as u_clock_reset/u_gate_half/u_icg/GCLK reads the same here
# and in the flat netlist that the layout and sign-off see.
set_keep_hierarchy -all -across
set_flatten_separator /

# design
read_rtl -top $top {*}$sources
link_design $top

# clock gates, clock muxes and synchronizer flip-flops are placed by hand in the RTL
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG* || ref_name =~ AO22* || ref_name =~ DFFASR*}]

# the constraints of the 1.2 GHz grade, the faster one, which the layout is built for
read_sdc -read_dir /opt/signoff $root/constraints/qrx_func_1200.sdc

# Wide nets get buffer trees here, so that the path report below reads close to a placed
# netlist. The layout repairs them again.
set_max_fanout 24 [current_design]

# build
synthesize -effort high -stages $out/stages

# results
report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
# every path repeats over the tones and the bits of a word, so many endpoints are kept
foreach clock {clk_smp clk_half clk_qtr hclk} {
    report_checks -path_count 400 -to [all_registers -clock $clock -data_pins] > $out/paths_$clock.txt
}
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
