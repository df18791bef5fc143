set clocks {clk_smp clk_half clk_qtr}
set worst_listed 3

if { ![info exists ::env(CROSSING_DIR)] || $::env(CROSSING_DIR) eq "" } {
  error "CROSSING_DIR is not set"
}
set table_dir $::env(CROSSING_DIR)

# Each corner is timed in a session of its own and leaves a table. A last run in tclsh,
# without CHECK_CORNER, writes the document from both tables.
if { [info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne "" } {
  source [file join [file dirname [info script]] timing_session.tcl]

  # one path an endpoint, the worst, for setup and for hold
  file mkdir $table_dir
  set table [open [file join $table_dir crossings_$corner.tsv] w]
  puts $table "#\t[file tail $database]\t$parasitics\t$speed_grade"
  foreach launch $clocks {
    foreach capture $clocks {
      if { $launch eq $capture } {
        continue
      }
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths {
          puts $table [join [list $launch $capture $check [format %.1f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
        }
        puts "$corner $launch to $capture $check: [llength $paths] paths"
      }
    }
  }
  close $table
  exit 0
}

foreach name {CROSSING_DOC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}

# both corners' tables
set rows [dict create]
set sources {}
foreach corner {SS FF} {
  set path [file join $table_dir crossings_$corner.tsv]
  if { ![file exists $path] } {
    error "no table $path"
  }
  set table [open $path]
  foreach line [split [read $table] \n] {
    if { $line eq "" } {
      continue
    }
    set fields [split $line \t]
    if { [lindex $fields 0] eq "#" } {
      if { [llength $fields] != 4 } {
        error "unreadable source line in $path: $line"
      }
      lappend sources $corner {*}[lrange $fields 1 3]
      continue
    }
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 3]] } {
      error "unreadable line in $path: $line"
    }
    lassign $fields launch capture check slack start end
    dict lappend rows "$launch $capture $corner $check" [list $slack $start $end]
  }
  close $table
}
if { [llength $sources] != 8 } {
  error "a table has no source line"
}

proc rst_table { widths header rows } {
  set text ".. list-table::\n   :header-rows: 1\n   :widths: $widths\n\n"
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      append text [expr { $first ? "   * - " : "     - " }] $cell \n
      set first 0
    }
  }
  return "$text\n"
}

proc literal { name } {
  return "``$name``"
}

# summary and worst paths
set summary {}
set worst {}
set missed 0
foreach launch $clocks {
  foreach capture $clocks {
    if { $launch eq $capture } {
      continue
    }
    foreach corner {SS FF} {
      set row [list "[literal $launch] to [literal $capture]" $corner]
      foreach check {setup hold} {
        set key "$launch $capture $corner $check"
        set paths [expr { [dict exists $rows $key] ? [lsort -real -index 0 [dict get $rows $key]] : {} }]
        lappend row [llength $paths]
        if { [llength $paths] == 0 } {
          lappend row "none"
          continue
        }
        set slack [lindex $paths 0 0]
        lappend row [format %.1f $slack]
        if { $slack < 0 } {
          incr missed
        }
        foreach path [lrange $paths 0 [expr { $worst_listed - 1 }]] {
          lassign $path path_slack start end
          lappend worst [list "[literal $launch] to [literal $capture]" $corner $check [format %.1f $path_slack] \
            [literal $start] [literal $end]]
        }
      }
      lappend summary $row
      puts [format "%s crossing_%s_to_%s_%s  %d setup paths, worst %s ps; %d hold paths, worst %s ps" \
        [expr { ([lindex $row 3] ne "none" && [lindex $row 3] < 0) || ([lindex $row 5] ne "none" && [lindex $row 5] < 0)
          ? "FAIL" : "PASS" }] $launch $capture $corner [lindex $row 2] [lindex $row 3] [lindex $row 4] [lindex $row 5]]
    }
  }
}

lassign $sources ss_corner ss_database ss_parasitics ss_grade ff_corner ff_database ff_parasitics ff_grade
if { $ss_database ne $ff_database } {
  error "the corners were timed on different layouts: $ss_database and $ff_database"
}
if { $ss_grade ne $ff_grade || ![string is integer -strict $ss_grade] } {
  error "the corners were timed at the speed grades $ss_grade and $ff_grade"
}
set estimate [expr { ![string match "read from*" $ss_parasitics] || ![string match "read from*" $ff_parasitics] }]

proc paragraph { text } {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if { $line ne "" && [string length "$line $word"] > 100 } {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return "[join $lines \n]\n\n"
}

# the main block's report keeps its plain title, a derivative's names its block
set block_name [expr { [info exists ::env(QRX_BLOCK)] && $::env(QRX_BLOCK) ne "" ? $::env(QRX_BLOCK) : "qrx" }]
set title [expr { $block_name eq "qrx" ? "Crossing report" : "Crossing report of $block_name" }]
set text ".. generated by scripts/crossing_report.tcl, do not edit by hand\n\n"
append text "$title\n[string repeat = [string length $title]]\n\n"
append text [paragraph "The three synchronous clocks ([literal clk_smp], [literal clk_half] and [literal clk_qtr])\
  are timed against each other in both directions in the functional mode at the\
  [format %.1f [expr { $ss_grade / 1000.0 }]] GHz speed grade ([literal constraints/qrx_func_$ss_grade.sdc]).\
  Every rising edge of [literal clk_half] and [literal clk_qtr] is also a rising edge of [literal clk_smp]. Each\
  corner is timed in a session of its own, with 5% OCV and the uncertainties of the constraints. A path is counted\
  once for each endpoint, as the worst path to it. Slack is in ps."]
if { $ss_parasitics eq $ff_parasitics } {
  set parasitics_text "Parasitics were $ss_parasitics at both corners."
} elseif { !$estimate } {
  set parasitics_text "Parasitics were read from the sign-off extraction\
    ([literal [string range $ss_parasitics 10 end]] and [literal [string range $ff_parasitics 10 end]])."
} else {
  set parasitics_text "Parasitics were $ss_parasitics at SS and $ff_parasitics at FF."
}
if { $estimate } {
  append parasitics_text " Because they were not read from the sign-off extraction, the slacks are estimates."
}
append text [paragraph "The layout is [literal $ss_database]. $parasitics_text The memory timing rests on\
  typical-only views, so every path that starts or ends at a memory pin is an estimate."]
append text "Summary\n-------\n\n"
append text [rst_table "24 8 10 14 10 14" {direction corner "setup paths" "worst setup slack" "hold paths" "worst hold slack"} \
  $summary]
append text "Worst paths\n-----------\n\n"
append text [paragraph "The [lindex {zero one two three four five} $worst_listed] worst setup and hold paths of\
  each direction at each corner are listed."]
append text [rst_table "14 6 6 8 33 33" {direction corner check slack startpoint endpoint} $worst]

set document [open $::env(CROSSING_DOC) w]
puts -nonewline $document $text
close $document

puts "[expr { $missed ? "FAIL" : "PASS" }]: $missed crossing directions and corners with negative slack, written to [file tail $::env(CROSSING_DOC)]"
exit [expr { $missed ? 1 : 0 }]
