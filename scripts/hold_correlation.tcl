# run from the repository root with the layout tool
# Writes the hold slack of every endpoint at one corner, as the flow or sign-off would
# time it, so that the two can be compared endpoint by endpoint.
# CHECK_DB routed database, CHECK_SPEF its parasitics, CHECK_SDC constraints,
# CHECK_CORNERS corners loaded together (slow fast, or one of them), CHECK_CORNER the one
# reported, CHECK_OUT output file

set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set corners $::env(CHECK_CORNERS)
set reported $::env(CHECK_CORNER)

define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      set files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(CHECK_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  source $sdc
}

set file [open $::env(CHECK_OUT) w]
set ends [find_timing_paths -path_delay min -scenes $reported -group_path_count 100000000 \
  -endpoint_path_count 1]
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set start [get_full_name [get_property $end startpoint]]
  puts $file "$pin\t[get_property $end slack]\t$start"
}
close $file
puts "endpoints: [llength $ends]"
