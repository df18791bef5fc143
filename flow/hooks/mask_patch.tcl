source [file join [file dirname [info script]] mask_layout.tcl]

set block [read_mask_layout $::env(RESULTS_DIR)/6_0_base.def]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $::env(QRX_MASK_TOP_LAYER)]

# The M7 columns reserved for the SoC are routing obstructions of the database, and the base
# DEF no longer holds them, so the change may not route on M7.
if { [$top_layer getRoutingLevel] > 6 } {
  error "the change may route on M6 at most, not on $::env(QRX_MASK_TOP_LAYER)"
}

# layer digest of the base, for the comparison after the change
set out [open $::env(RESULTS_DIR)/6_0_base_layers.txt w]
puts $out [join [layer_digest $block] \n]
close $out

# change lists
# One edit a line, applied in order: "create_net NET", "disconnect INST PIN NET" (NET is
# the pin's net before the edit) and "connect INST PIN NET". Names are written as DEF writes
# them. Every edit is checked against the layout, and the stage stops at the first that
# does not fit.
proc edit_error { where message } {
  error "$where: $message"
}

proc find_pin { where inst_name pin_name } {
  global block
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    edit_error $where "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
    edit_error $where "no signal pin $pin_name on $inst_name"
  }
  return $iterm
}

set touched [dict create]
set disconnected {}
set created 0
set edits 0
foreach path $::env(QRX_MASK_CHANGES) {
  set number 0
  foreach line [read_list $path] {
    incr number
    set where "[file tail $path] line $number"
    set fields [split [string trim $line] " "]
    if { $line eq "" || [string match "#*" [string trim $line]] } {
      continue
    }
    switch -- "[lindex $fields 0] [llength $fields]" {
      "create_net 2" {
        set name [lindex $fields 1]
        if { [$block findNet $name] ne "NULL" } {
          edit_error $where "net $name exists"
        }
        odb::dbNet_create $block $name
        incr created
      }
      "disconnect 4" {
        lassign [lrange $fields 1 end] inst_name pin_name net_name
        set iterm [find_pin $where $inst_name $pin_name]
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getName] ne $net_name } {
          edit_error $where "$inst_name $pin_name is not on $net_name"
        }
        $iterm disconnect
        dict set touched $net_name 1
        lappend disconnected $iterm
      }
      "connect 4" {
        lassign [lrange $fields 1 end] inst_name pin_name net_name
        set iterm [find_pin $where $inst_name $pin_name]
        set net [$block findNet $net_name]
        if { $net eq "NULL" || [$net isSpecial] } {
          edit_error $where "no signal net $net_name"
        }
        if { [$iterm getNet] ne "NULL" } {
          edit_error $where "$inst_name $pin_name is still on [[$iterm getNet] getName]"
        }
        $iterm connect $net
        dict set touched $net_name 1
      }
      default {
        edit_error $where "cannot read '$line'"
      }
    }
    incr edits
  }
}

# an input left open would float
foreach iterm $disconnected {
  if { [$iterm getNet] eq "NULL" && [$iterm isInputSignal] } {
    error "[[$iterm getInst] getName] [[$iterm getMTerm] getName] is left open"
  }
}
puts "change lists: $edits edits, $created nets created, [dict size $touched] nets touched"

# nets left with no pin are removed
set removed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    lappend removed $name
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
if { [llength $removed] } {
  puts "nets left without pins and removed: [join $removed {, }]"
}

# A touched net loses all its wire, so wire above the change's layers would leave those
# layers changed. Such a net stops the stage.
set before [open $::env(RESULTS_DIR)/6_0_touched_before.txt w]
set high {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set lengths [wire_by_layer $net]
  puts $before [list $name $lengths]
  foreach layer [dict keys $lengths] {
    if { [[$tech findLayer $layer] getNumber] > [$top_layer getNumber] } {
      lappend high "$name ($layer)"
    }
  }
}
close $before
if { [llength $high] } {
  error "nets with wire above $::env(QRX_MASK_TOP_LAYER): [join $high {, }]"
}

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

set out [open $::env(RESULTS_DIR)/6_0_touched.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
write_def $::env(RESULTS_DIR)/6_0_patched.def
