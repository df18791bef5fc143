set here [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_verilog $here/registers.v
link_design spare_draw_case
create_clock -name clk_smp -period 0.833 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]

source [file join $here .. mask_eco shared_paths.tcl]

# the exclusion of the trial draw over candidates in the order given
proc draw { candidates } {
  set neighbours [dict create]
  set passed {}
  foreach candidate $candidates {
    set reason [shared_path $candidate $neighbours]
    if { $reason ne "" } {
      lappend passed $candidate $reason
      continue
    }
    dict set neighbours $candidate [path_neighbours $candidate]
  }
  return [list [dict keys $neighbours] $passed]
}

# candidates, the registers drawn and those passed over
set cases {
  apart {{window_sum[20]} {other[0]} {count[0]}} {{window_sum[20]} {other[0]} {count[0]}} {}
  output_to_d {{window_sum[20]} {window_sum[22]}} {{window_sum[20]}} {{window_sum[22]}}
  d_from_output {{window_sum[22]} {window_sum[20]}} {{window_sum[22]}} {{window_sum[20]}}
  mixed {{window_sum[20]} {window_sum[22]} {other[0]} {count[0]}} {{window_sum[20]} {other[0]} {count[0]}}
    {{window_sum[22]}}
}

set passed_cases 0
set failed_cases 0
foreach {name candidates expected_drawn expected_passed} $cases {
  lassign [draw $candidates] drawn passed
  set line "drawn [join $drawn {, }]"
  if { $drawn eq $expected_drawn && [dict keys $passed] eq $expected_passed } {
    incr passed_cases
    set line "$name: PASS, $line"
  } else {
    incr failed_cases
    set line "$name: FAIL, $line against [join $expected_drawn {, }]"
  }
  foreach {register reason} $passed {
    append line "; $register passed over: $reason"
  }
  puts $line
}
puts "$passed_cases passed, $failed_cases failed"
if { $failed_cases } {
  exit 1
}
