lassign $argv cone out cells

set_thread_count 4

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}

# only the masters of the spare cells
set_dont_use *
unset_dont_use [split $cells ,]

read_rtl -top eco_cone $cone
link_design eco_cone
synthesize -effort high -goal area
report_cell_usage -flat
write_netlist -flat $out
