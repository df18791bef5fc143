# run from the repository root with the layout tool
# CHECK_DB routed database, SIGNOFF_OUT sign-off output folder, CLASS_DIR output folder
# STAGE_LISTS optional stage names and lists of the hold cells in earlier databases, in order,
# to tell at which stage each cell came; cells in none of them count as the ECO's
# HOLD_LIST alone writes the hold cells of CHECK_DB to that file and stops

set db_path $::env(CHECK_DB)
if { [info exists ::env(HOLD_LIST)] } {
  read_db $db_path
  set file [open $::env(HOLD_LIST) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      puts $file [$inst getName]
    }
  }
  close $file
  exit 0
}
set signoff $::env(SIGNOFF_OUT)
set out_dir $::env(CLASS_DIR)
file mkdir $out_dir

# hold slack and worst startpoint of each endpoint, and the clock of each register, by mode
proc read_facts { path } {
  if { ![file exists $path] } {
    error "missing sign-off timing facts $path"
  }
  set slack [dict create]
  set start [dict create]
  set clock [dict create]
  set file [open $path]
  while { [gets $file line] >= 0 } {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      slack {
        if { [lindex $fields 1] ne "min" } {
          continue
        }
        set value [lindex $fields 4]
        set end [lindex $fields 5]
        if { ![string is double -strict $value] } {
          error "$path: unparsed slack line: $line"
        }
        if { ![dict exists $slack $end] || $value < [dict get $slack $end] } {
          dict set slack $end $value
          dict set start $end [lindex $fields 6]
        }
      }
      sink {
        dict set clock [file dirname [lindex $fields 2]] [lindex $fields 1]
      }
    }
  }
  close $file
  if { [dict size $slack] == 0 || [dict size $clock] == 0 } {
    error "$path: no hold slack or no register clocks"
  }
  return [list $slack $start $clock]
}

set modes {func shift}
foreach mode $modes {
  lassign [read_facts $signoff/timing/$mode/FF/sta.tsv] slack($mode) start($mode) clock($mode)
}

read_db $db_path
set block [ord::get_db_block]

proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# names as the timing reports write them, and as the database keeps them
proc plain { name } {
  return [string map {\\ {}} $name]
}

proc find_inst { name } {
  return [[ord::get_db_block] findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
}

# sinks that a net reaches through buffers
proc sinks_of { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output != "NULL" } {
        lappend found {*}[sinks_of $output]
      }
    } else {
      lappend found "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# source that a net comes from, back through buffers
proc source_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        set input [[$inst findITerm A] getNet]
        return [source_of $input]
      }
      return "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return "none"
}

# clock of a register, from the sign-off facts, or of a memory pin, along the clock net of
# the memory clock pin that the pin belongs to
proc clock_of { pin mode } {
  upvar #0 clock($mode) clocks
  set inst_name [file dirname $pin]
  if { [dict exists $clocks $inst_name] } {
    return [dict get $clocks $inst_name]
  }
  set inst [find_inst $inst_name]
  if { $inst == "NULL" || ![[$inst getMaster] isBlock] } {
    return "none"
  }
  set clock_pin [expr { [$inst findITerm clk] != "NULL" ? "clk" :
    [string match r* [file tail $pin]] ? "rclk" : "wclk" }]
  set net [[$inst findITerm $clock_pin] getNet]

  # up the tree to a net that also clocks registers
  for { set level 0 } { $level < 16 && $net != "NULL" } { incr level } {
    foreach iterm [$net getITerms] {
      set name [plain [[$iterm getInst] getName]]
      if { [$iterm isInputSignal] && [dict exists $clocks $name] } {
        return [dict get $clocks $name]
      }
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [is_buffer $load] } {
        foreach next [[[$load getFirstOutput] getNet] getITerms] {
          set name [plain [[$next getInst] getName]]
          if { [$next isInputSignal] && [dict exists $clocks $name] } {
            return [dict get $clocks $name]
          }
        }
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    if { [regexp {u_mux_(smp|half|qtr)} [plain [$driver getName]] -> root] } {
      return [expr { $mode eq "shift" ? "scan_clk" : "clk_$root" }]
    }
    if { [is_buffer $driver] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [regexp {^ICG} [[$driver getMaster] getName]] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return "none"
}

proc pin_kind { pin } {
  set inst [find_inst [file dirname $pin]]
  if { $inst == "NULL" } {
    return "output port"
  }
  set master [$inst getMaster]
  set name [file tail $pin]
  if { [$master isBlock] } {
    return "memory pin"
  }
  if { [regexp {^ICG} [$master getName]] } {
    return "clock gate $name"
  }
  if { [$master isSequential] } {
    return [expr { $name eq "SI" ? "scan input" : $name eq "SE" ? "scan enable" : "data" }]
  }
  return "logic"
}

# whether launch and capture registers hang on one clock net
proc same_leaf { sink start } {
  set nets {}
  foreach pin [list $sink $start] {
    set inst [find_inst [file dirname $pin]]
    if { $inst == "NULL" } {
      return "port"
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isClocked] || [[$iterm getMTerm] getName] in {clk wclk rclk} } {
        set net [$iterm getNet]
        break
      }
    }
    if { $net == "NULL" } {
      return "none"
    }
    lappend nets [$net getName]
  }
  return [expr { [lindex $nets 0] eq [lindex $nets 1] ? "same" : "other" }]
}

proc launch_of { start mode } {
  if { $start eq "" } {
    return "none"
  }
  set inst [find_inst [file dirname $start]]
  if { $inst == "NULL" } {
    return "port"
  }
  return [clock_of $start $mode]
}

# classes of hold cells
# Each hold cell counts once, for the sink behind it with the least hold slack in either
# mode at FF, which is the sink that needed it.
set stage_of [dict create]
if { [info exists ::env(STAGE_LISTS)] } {
  foreach {stage list_path} $::env(STAGE_LISTS) {
    set file [open $list_path]
    foreach name [split [string trim [read $file]] \n] {
      if { ![dict exists $stage_of $name] } {
        dict set stage_of $name $stage
      }
    }
    close $file
  }
}

set classes [dict create]
set details [open $out_dir/hold_cells.tsv w]
puts $details "cell\tstage\tmode\tkind\tcapture\tlaunch\tslack_ns\tsink\tstart\tleaf"
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^hold[0-9]+$} $name] } {
    continue
  }
  incr total
  set output [[$inst getFirstOutput] getNet]
  set best ""
  foreach sink [lsort -unique [sinks_of $output]] {
    foreach mode $modes {
      if { [dict exists $slack($mode) $sink] } {
        set value [dict get $slack($mode) $sink]
        if { $best eq "" || $value < [lindex $best 0] } {
          set best [list $value $mode $sink [dict get $start($mode) $sink]]
        }
      }
    }
  }
  set stage [expr { [dict exists $stage_of $name] ? [dict get $stage_of $name] : "eco" }]
  if { $best eq "" } {
    set key [list none "no timed sink" none none]
    puts $details "$name\t$stage\tnone\tno timed sink\tnone\tnone\t\t[join [sinks_of $output] { }]\t"
  } else {
    lassign $best value mode sink start_pin
    set kind [pin_kind $sink]
    set capture [expr { $kind eq "output port" ? "port" : [clock_of $sink $mode] }]
    set launch [launch_of $start_pin $mode]

    # in shift mode every register is on scan_clk, so the functional domains tell the direction
    if { $mode eq "shift" } {
      set capture [clock_of $sink func]
      set launch [expr { $launch eq "port" ? "port" : [clock_of $start_pin func] }]
    }
    set key [list $mode $kind $launch $capture]
    puts $details "$name\t$stage\t$mode\t$kind\t$capture\t$launch\t$value\t$sink\t$start_pin\t[same_leaf $sink $start_pin]"
  }
  dict incr classes [list {*}$key $stage]
}
close $details

set summary [open $out_dir/hold_classes.tsv w]
puts $summary "mode\tpin\tlaunch\tcapture\tstage\tcells"
foreach key [lsort [dict keys $classes]] {
  puts $summary "[join $key \t]\t[dict get $classes $key]"
}
close $summary
puts "hold cells: $total, classes in $out_dir/hold_classes.tsv"

# buffers from setup repair and the port rules, by unit and by the clock of their sink
# Units are named below the level that holds the clock unit, the top in qrx and u_qrx in qrx3.
set hierarchy ""
foreach inst [$block getInsts] {
  if { [regexp {^(.*/)?u_clock_reset/u_mux_smp/} [plain [$inst getName]] -> hierarchy] } {
    break
  }
}
set buffers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(rebuffer|split|clone|input|output|port|remap|load)[0-9_]} $name -> prefix] } {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  set sinks [expr { $output == "NULL" ? {} : [lsort -unique [sinks_of $output]] }]
  set sink [lindex $sinks 0]
  set local $sink
  if { $hierarchy ne "" && [string first $hierarchy $sink] == 0 } {
    set local [string range $sink [string length $hierarchy] end]
  }
  set unit [lindex [regexp -inline {^(u_[a-z_]+(/g_tone\[[0-9]\]\.u_tone/u_[a-z_0-9]+(/u_[a-z_]+)?)?)} $local] 1]
  if { $unit eq "" } {
    set unit [expr { $sink eq "" ? "none" : [pin_kind $sink] }]
  }
  regsub {g_tone\[[0-9]\]} $unit {g_tone[*]} unit
  set kind [expr { [is_buffer $inst] ? "buffer" : "[string tolower [regsub {x.*} [[$inst getMaster] getName] {}]]" }]
  dict incr buffers [list $prefix $kind $unit]
}
set summary [open $out_dir/repair_cells.tsv w]
puts $summary "prefix\tcell\tunit\tcells"
foreach key [lsort [dict keys $buffers]] {
  puts $summary "[join $key \t]\t[dict get $buffers $key]"
}
close $summary
