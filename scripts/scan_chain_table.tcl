# run from the repository root with CHECK_DB naming a routed database and CHECK_GRADE the speed
# grade whose functional constraints give the clocks; prints the scan chain table of the
# integration notes, each chain traced from scan_in to scan_out with its clock domain, and
# with SCAN_CHAINS_MEM fails unless the lengths and inversions agree with the file that
# scripts/scan_chains.py wrote from the netlist

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
foreach name {CHECK_DB CHECK_GRADE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set database $::env(CHECK_DB)
set grade_sdc $root/constraints/qrx_func_$::env(CHECK_GRADE).sdc
if { ![file exists $grade_sdc] } {
  error "CHECK_GRADE is $::env(CHECK_GRADE), which has no constraints/[file tail $grade_sdc]"
}

set library_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach library [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $library_dir/$library
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib
source $root/scripts/read_layout.tcl
read_sdc $grade_sdc

# functional clock of every register, as the stitch assigned them
source $root/flow/hooks/scan_domains.tcl
set domains [scan_clock_domains]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# next stage of a chain: the scan inputs and ports behind a net, through buffers and inverters
proc next_stages { net inverted } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend found [list flop $inst $inverted]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend found {*}[next_stages [$out getNet] [expr { $inverted ^ [regexp {^(INV|CKINV)} $master] }]]
        }
      }
    }
  }
  return $found
}

set chains {}
for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] ne "NULL" } { incr index } {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  set inverted 0
  set flops {}
  while { 1 } {
    # a flop of the chain can also drive a functional output, so ports count only at the end
    set stages [next_stages $net $inverted]
    set next [lsearch -all -inline -index 0 $stages flop]
    if { [llength $next] == 0 } {
      set next [lsearch -all -inline -index 1 $stages "scan_out\\\[$index\\\]"]
    }
    if { [llength $next] != 1 } {
      error "chain $index: [llength $next] next stages after [llength $flops] flops: $stages"
    }
    lassign [lindex $next 0] kind object inverted
    if { $kind eq "port" } {
      break
    }
    lappend flops $object
    set output [$object findITerm QN]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      set output [$object findITerm Q]
    } else {
      set inverted [expr { !$inverted }]
    }
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      error "chain $index: [$object getName] drives nothing"
    }
    set net [$output getNet]
  }
  set clocks [lsort -unique [lmap flop $flops { expr { [dict exists $domains $flop] ? [dict get $domains $flop] : "none" } }]]
  if { [llength $clocks] != 1 || $clocks eq "none" } {
    error "chain $index holds flops of [join $clocks {, }]"
  }
  set positions {}
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    lappend positions [format "%.3f" [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]]
  }
  lappend chains [list $index $clocks [llength $flops] $inverted {*}$positions]
}
if { [llength $chains] == 0 } {
  error "no scan_in ports"
}

# against the netlist trace: the flop count shifted left by one, bit 0 set for an inverting chain
if { [info exists ::env(SCAN_CHAINS_MEM)] && $::env(SCAN_CHAINS_MEM) ne "" } {
  set file [open $::env(SCAN_CHAINS_MEM)]
  set words [split [string trim [read $file]] "\n"]
  close $file
  if { [llength $words] != [llength $chains] } {
    error "[llength $words] chains in $::env(SCAN_CHAINS_MEM), [llength $chains] in the database"
  }
  foreach chain $chains word $words {
    lassign $chain index clock length inverted
    if { [scan $word %x] != (($length << 1) | $inverted) } {
      error "chain $index: $length flops, inverted $inverted here, $word in $::env(SCAN_CHAINS_MEM)"
    }
  }
  puts "lengths and inversions agree with [file tail $::env(SCAN_CHAINS_MEM)]"
}

# registers outside the chains
set outside {}
foreach inst [$block getInsts] {
  if { [dict exists $domains $inst] && ![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm SI] eq "NULL" } {
    lappend outside [string map {\\ {}} [$inst getName]]
  }
}
set total 0
foreach chain $chains {
  incr total [lindex $chain 2]
}
puts "[llength $chains] chains hold $total flops; [llength $outside] registers are outside them: [join [lsort $outside] {, }]"
puts ""

puts ".. list-table::"
puts "   :header-rows: 1"
puts "   :widths: 10 16 12 16 20 20"
puts ""
set first 1
foreach row [concat [list {chain domain flops inverting "``scan_in`` x (um)" "``scan_out`` x (um)"}] $chains] {
  if { !$first } {
    lassign $row index clock length inverted in_x out_x
    set row [list $index $clock $length [expr { $inverted ? "yes" : "no" }] $in_x $out_x]
  }
  set first 0
  set lead "* -"
  foreach cell $row {
    puts "   $lead $cell"
    set lead "  -"
  }
}
