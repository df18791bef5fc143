# run from the repository root with the router, once for each corner (VIEW_CORNER)

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set results [expr { [info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) :
  "$root/build/flow/results/asap7/qrx/eco" }]
set handoff [expr { [info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$root/build/handoff" }]
file mkdir $handoff

if { ![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni {SS FF} } {
  error "VIEW_CORNER must be SS or FF"
}
set corner $::env(VIEW_CORNER)

# libraries of this corner only
# With a second corner loaded, the fast view would take the slow clock-to-output delays.
set library_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach library [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_dir/$library
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

# layout and parasitics
# The kit's extraction rules hold one model, so the flow's SPEF serves both corners.
read_db $results/6_final.odb
read_spef $results/6_final.spef

# functional constraints without the input driver
# The driving cell would be counted into every arc of the view, and the top sets its own.
set file [open $root/constraints/qrx_func.sdc]
set text [read $file]
close $file
if { [regexp -line {^\s*set_driving_cell\s.*\\$} $text] } {
  error "a set_driving_cell line continues on the next line"
}
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if { $dropped == 0 } {
  error "no set_driving_cell line in the functional constraints"
}
set view_sdc [file join $root build flow handoff qrx_func_$corner.sdc]
file mkdir [file dirname $view_sdc]
set file [open $view_sdc w]
puts -nonewline $file $text
close $file

set ::clock_tree_built 1
read_sdc $view_sdc

set lib $handoff/qrx_$corner.lib
write_timing_model -library_name qrx_$corner -cell_name qrx $lib
puts "timing view: $lib at $corner, $dropped set_driving_cell line dropped"
