# run in tclsh with pairs of tables from port_timing.tcl:
#   tclsh scripts/compare_views.tcl LABEL FLAT.tsv VIEW.tsv [LABEL FLAT.tsv VIEW.tsv ...]

set tolerance 1.0

if { [llength $argv] == 0 || [llength $argv] % 3 != 0 } {
  puts "usage: compare_views.tcl LABEL FLAT.tsv VIEW.tsv ..."
  exit 2
}

# {ports {name {direction clock}} figures {name/kind {value other}} false {name 1}}
proc read_table { path } {
  if { ![file exists $path] } {
    error "no table $path"
  }
  set table [dict create ports {} figures {} false {}]
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      "" - clock - environment { }
      port {
        if { [llength $fields] != 4 } {
          error "$path:$number: a port line needs 4 fields"
        }
        dict set table ports [lindex $fields 1] [lrange $fields 2 3]
      }
      figure {
        lassign $fields - name kind value other
        if { $value ne "none" && ![string is double -strict $value] } {
          error "$path:$number: $value is not a number"
        }
        dict set table figures $name/$kind [list $value $other]
      }
      false {
        dict set table false [lindex $fields 1] 1
      }
      default {
        error "$path:$number: cannot read the line"
      }
    }
  }
  close $file
  if { [dict size [dict get $table ports]] == 0 } {
    error "$path lists no port"
  }
  return $table
}

# the sign that makes a difference pessimistic, and the name of the kind
set kinds {
  setup      1 "input setup"
  hold       1 "input hold"
  max_output 1 "clock to output, max"
  min_output -1 "clock to output, min"
}

# bus bits folded into one name, such as scan_in[*] (16)
proc folded { names } {
  set groups [dict create]
  foreach name $names {
    regsub {\[[0-9]+\]} $name {[*]} group
    dict incr groups $group
  }
  set out {}
  dict for {group count} $groups {
    lappend out [expr { $count > 1 ? "$group ($count)" : $group }]
  }
  return [join [lsort $out] ", "]
}

set failures 0
proc fail { text } {
  global failures
  puts "FAIL: $text"
  incr failures
}

foreach {label flat_path view_path} $argv {
  if { [catch {
    set flat [read_table $flat_path]
    set view [read_table $view_path]
  } message] } {
    fail "$label: $message"
    continue
  }
  if { [lsort [dict keys [dict get $flat ports]]] ne [lsort [dict keys [dict get $view ports]]] } {
    fail "$label: the flat run and the view bench have different ports"
    continue
  }

  puts ""
  puts "$label: view minus flat, in ps"
  puts [format "%-22s %5s  %-32s %s" "arc kind" "arcs" "most optimistic" "most pessimistic"]
  set late_failures {}
  set extra {}
  set untimed {}
  foreach {kind sign title} $kinds {
    set compared 0
    set optimistic {}
    set least ""
    set most ""
    dict for {name port} [dict get $flat ports] {
      lassign $port direction clock
      if { ![dict exists $flat figures $name/$kind] } {
        continue
      }
      set flat_value [lindex [dict get $flat figures $name/$kind] 0]
      set view_value none
      if { [dict exists $view figures $name/$kind] } {
        set view_value [lindex [dict get $view figures $name/$kind] 0]
      }
      if { $flat_value eq "none" && $view_value eq "none" } {
        lappend untimed "$name $kind"
        continue
      }
      if { $flat_value eq "none" } {
        lappend extra "$name $kind"
        continue
      }
      if { $view_value eq "none" } {
        lappend late_failures "$label $title at $name: no arc in the view, flat [format %.2f $flat_value] ps"
        continue
      }
      incr compared
      set difference [expr { $view_value - $flat_value }]
      set pessimism [expr { $sign * $difference }]
      if { $least eq "" || $pessimism < [lindex $least 0] } {
        set least [list $pessimism $difference $name]
      }
      if { $most eq "" || $pessimism > [lindex $most 0] } {
        set most [list $pessimism $difference $name]
      }
      if { $pessimism < -$tolerance } {
        lappend optimistic [list $pessimism $name $view_value $flat_value]
      }
    }
    if { $compared == 0 } {
      puts [format "%-22s %5d" $title 0]
      lappend late_failures "$label $title: no arc compared"
      continue
    }
    puts [string trimright [format "%-22s %5d  %-32s %s" $title $compared \
      [format "%+.2f (%s)" [lindex $least 1] [lindex $least 2]] \
      [format "%+.2f (%s)" [lindex $most 1] [lindex $most 2]]]]
    if { [llength $optimistic] } {
      lassign [lindex [lsort -real -index 0 $optimistic] 0] pessimism name view_value flat_value
      lappend late_failures [format "%s %s: %d arcs optimistic by more than %.1f ps, worst %.2f ps at %s\
        (view %.2f ps, flat %.2f ps)" $label $title [llength $optimistic] $tolerance [expr { -$pessimism }] \
        $name $view_value $flat_value]
    }
  }
  foreach text $late_failures {
    fail $text
  }

  # every timed port and kind must have met one of the cases above
  set timed 0
  dict for {name port} [dict get $flat ports] {
    if { [lindex $port 1] ne "-" } {
      incr timed
    }
  }
  if { $timed == 0 } {
    fail "$label: the flat run timed no port"
  }
  if { [llength $extra] } {
    set false_ports {}
    set other {}
    foreach item $extra {
      lassign $item name kind
      if { [dict exists $flat false $name] } {
        lappend false_ports $name
      } else {
        lappend other "$name $kind"
      }
    }
    puts "view arcs where flat timing has no path: [llength $extra]"
    if { [llength $false_ports] } {
      puts "  on false paths: [folded [lsort -unique $false_ports]]"
    }
    foreach item $other {
      puts "  $item"
    }
  }
  if { [llength $untimed] } {
    puts "timed ports with no path in either: [join $untimed {, }]"
  }
  set free [lmap name [dict keys [dict get $flat ports]] {
    expr { [lindex [dict get $flat ports $name] 1] eq "-" ? $name : [continue] }
  }]
  puts "ports not timed on a clock in this mode: [folded $free]"
}

puts ""
if { $failures } {
  puts "FAIL: $failures findings: view arcs optimistic by more than $tolerance ps, missing or unread"
  exit 1
}
puts "PASS: no view arc is optimistic by more than $tolerance ps, and every timed path has its arc"
