# Repair times the functional and shift constraints as two modes, each at both corners.
# The flow's own constraints merge them, with scan_clk beside the functional clocks and the
# scan controls free, and there shift-mode hold read up to 29 ps better than sign-off's
# shift mode on the same parasitics. The two modes read within 6 ps of sign-off.
proc load_timing_modes {} {
  define_timing_modes
  estimate_parasitics -placement
  source_timing_modes
}

# The scenes come first and their parasitics next, because the constraints place the port
# budgets at the register that has the mean clock arrival when they are read. Read on other
# parasitics than sign-off's, a scan input's budget came out 3.5 ps later and its chain head
# missed hold by 1.8 ps at sign-off.
proc define_timing_modes {} {
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode func
}

proc source_timing_modes {} {
  set ::clock_tree_built 1

  set_mode func
  uplevel #0 [list source $::env(QRX_FUNC_SDC_FILE)]
  repair_hold_margins {clk_smp clk_half clk_qtr hclk}

  # Paths that the divided clocks launch take 7 ps more. With both corners in one session a
  # generated clock took the slow corner's latency up to its source pin at FF too, which with
  # the divider of release 2.2 made those paths read up to 6.2 ps better than sign-off.
  foreach launch {clk_half clk_qtr} {
    foreach capture {clk_smp clk_half clk_qtr} {
      if { $launch ne $capture } {
        set_clock_uncertainty -hold [expr { 8 + [hold_margin] + 7 }] \
          -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }

  set_mode shift
  uplevel #0 [list source $::env(QRX_SHIFT_SDC_FILE)]
  repair_hold_margins {scan_clk}

  set_mode func
}

# The repair's hold margin is held in the clocks' hold uncertainty, on top of the 8 ps of
# the constraints, because the repair pads every end that meets hold narrowly once its own
# margin is 0 or more. Sign-off reads the constraints as they are.
proc repair_hold_margins { clocks } {
  foreach clock $clocks {
    set_clock_uncertainty -hold [expr { 8 + [hold_margin] }] [get_clocks $clock]
  }
}

# the ECO on the routed database keeps a margin of its own
proc hold_margin {} {
  if { [info exists ::qrx_hold_margin] } {
    return $::qrx_hold_margin
  }
  return $::env(QRX_HOLD_MARGIN)
}

# worst hold slack of each mode at the fast corner
proc report_mode_hold { label } {
  foreach {mode scene} {func fast shift shift_fast} {
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    set slack [expr { [llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none" }]
    puts "$label: $mode hold at FF $slack ps"
  }
}
