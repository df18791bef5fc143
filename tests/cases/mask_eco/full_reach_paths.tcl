# Times the paths of a change list written by full_reach.tcl in one mode and corner, and gives
# their wire and spare masters. PATHS_DEF is the layout, with or without the change,
# PATHS_SPEF its parasitics at PATHS_CORNER (SS or FF), PATHS_SDC the constraints of
# PATHS_MODE and PATHS_CHANGES the list. The tables are added to PATHS_REPORT. A slack of "-"
# means that no path reaches the pin.

set platform $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
# sign-off's own copies of the libraries where its folder holds them, because the kit's clock
# gate timing has an enable condition, and with the clk_smp root gate's enable tied high the
# kit's libraries left every clk_smp register untimed
set signoff_dir [file dirname [file dirname [file normalize $::env(PATHS_SPEF)]]]
proc read_signoff_liberty { path } {
  global signoff_dir
  set path [file normalize $path]
  if { [file exists $signoff_dir/liberty$path] } {
    puts "library from sign-off: $signoff_dir/liberty$path"
    set path $signoff_dir/liberty$path
  }
  read_liberty $path
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {RVT LVT SLVT} {
  foreach library [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_signoff_liberty $platform/lib/NLDM/$library
  }
}
read_signoff_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_signoff_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the paths of the list: register, its D net, its output net and the spares used
set paths [dict create]
set file [open $::env(PATHS_CHANGES)]
foreach line [split [read $file] \n] {
  set fields [split [string trim $line] " "]
  lassign $fields action inst pin net
  if { $action eq "disconnect" && $pin eq "D" && ![string match spare_* $inst] } {
    set number [dict size $paths]
    incr number
    dict set paths $number [dict create register $inst data $net spares {}]
  } elseif { $action eq "connect" && [info exists number] } {
    if { [string match spare_* $inst] } {
      dict with paths $number {
        if { $inst ni $spares } {
          lappend spares $inst
        }
      }
    }
    if { [string match spare_*_inv0 $inst] || [string match spare_*_buf0 $inst] } {
      if { $pin eq "A" } {
        dict set paths $number output $net
      }
    }
    if { [string match spare_*_flop0 $inst] } {
      dict set paths $number flop $inst
    }
  }
}
close $file
if { [dict size $paths] == 0 } {
  puts stderr "full reach paths: no path in $::env(PATHS_CHANGES)"
  exit 1
}

proc sta_pin { inst_name pin_name } {
  global block
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    puts stderr "full reach paths: no instance $inst_name in $::env(PATHS_DEF)"
    exit 1
  }
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin_name"]
}

proc slack { pin side } {
  set value [get_property $pin slack_$side]
  return [expr { [string is double -strict $value] && abs($value) < 1e6 ? [format %.1f $value] : "-" }]
}

proc routed_length { name } {
  global block micron
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    return "-"
  }
  set length 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set box [odb::dbWirePathShape_shape_get $shape]
      if { ![$box isVia] } {
        incr length [expr { max([$box getDX], [$box getDY]) }]
      }
    }
  }
  return [format %.1f [expr { double($length) / $micron }]]
}

# Manhattan distance between two pins, at their first shapes
proc pin_distance { first_inst first_pin second_inst second_pin } {
  global block micron
  set points {}
  foreach {inst_name pin_name} [list $first_inst $first_pin $second_inst $second_pin] {
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    lappend points [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  lassign $points x1 y1 x2 y2
  return [format %.1f [expr { (abs($x1 - $x2) + abs($y1 - $y2)) / double($micron) }]]
}

proc driver_of { name } {
  global block
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

set report [open $::env(PATHS_REPORT) a]
puts $report "timing: $::env(PATHS_DEF), $::env(PATHS_MODE) at $corner, parasitics $::env(PATHS_SPEF)"
puts $report [join {path mode corner register D_setup D_hold flop_D_setup flop_D_hold output_setup output_hold} \t]
dict for {number path} $paths {
  dict with path {
    set register_pin [sta_pin $register D]
    set flop_pin [sta_pin $flop D]
    set output_pin [sta_pin $register [lindex [driver_of $output] 1]]
    puts $report [join [list $number $::env(PATHS_MODE) $corner $register \
      [slack $register_pin max] [slack $register_pin min] [slack $flop_pin max] [slack $flop_pin min] \
      [slack $output_pin max] [slack $output_pin min]] \t]
  }
}

# Tapped paths, setup in functional mode at SS: the worst path through the register's output,
# and the worst that ends elsewhere than its own D, because a loop back to D runs through the
# changed D path. These are the slacks of timed paths, as a timing report gives them. The
# output pin's own slack in the table above can differ from them in either direction, by up to
# 24.8 ps on the release bases, mostly for the clock reconvergence credit that it leaves out.
if { $::env(PATHS_MODE) eq "func" && $corner eq "SS" } {
  puts $report [join {path register output_setup output_endpoint tapped_setup tapped_endpoint} \t]
  dict for {number path} $paths {
    dict with path {
      set output_pin [sta_pin $register [lindex [driver_of $output] 1]]
      set own [get_full_name [sta_pin $register D]]
      set worst {- -}
      set tapped {- -}
      foreach end [find_timing_paths -through $output_pin -path_delay max -sort_by_slack \
          -group_path_count 2 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set figure [list [format %.1f [get_property $end slack]] $endpoint]
        if { [lindex $worst 0] eq "-" } {
          set worst $figure
        }
        if { $endpoint ne $own && [lindex $tapped 0] eq "-" } {
          set tapped $figure
        }
      }
      puts $report [join [list $number $register {*}$worst {*}$tapped] \t]
    }
  }
}

# wire to the cluster and back, only where the layout holds the change
puts $report [join {path data_net_um xor_net_um mux_net_um output_net_um flop_net_um to_cluster_um from_cluster_um spares} \t]
dict for {number path} $paths {
  dict with path {
    set xor [lsearch -inline $spares *_xor0]
    set mux [lsearch -inline $spares *_mux0]
    set masters [lmap spare $spares { string map {_ASAP7_75t {}} [[[$block findInst $spare] getMaster] getName] }]
    if { [$block findNet reach_${number}_mux] eq "NULL" } {
      set to "-"
      set from "-"
    } else {
      set to [pin_distance {*}[driver_of $data] $xor A]
      set from [pin_distance $mux Y $register D]
    }
    puts $report [join [list $number [routed_length $data] [routed_length reach_${number}_xor] \
      [routed_length reach_${number}_mux] [routed_length $output] [routed_length reach_${number}_flop] \
      $to $from [join $masters ,]] \t]
  }
}
close $report
