# The metal-only change runs in sessions that read and write DEF, because the layout is held
# by its base DEF's hash and the scratch routing session crashes on a database.
proc read_mask_layout { def } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def
  return [ord::get_db_block]
}

# the rectangles of a regular wire, vias taken apart into their layers
proc wire_rects { wire } {
  set rects {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [expr { $x + [$box xMin] }] \
          [expr { $y + [$box yMin] }] [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
      }
    } else {
      lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

proc special_rects { net } {
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        foreach part [$box getViaBoxes] {
          lappend rects [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] \
            [$part xMax] [$part yMax]]
        }
      } else {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

# Each layer's wiring, supply nets included, is summed up as a count and a sum of the
# checksums of its rectangles with their nets, so two layouts can be compared layer by layer
# without holding both.
proc layer_digest { block } {
  set digest [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    set rects [special_rects $net]
    if { [$net getWire] ne "NULL" } {
      lappend rects {*}[wire_rects [$net getWire]]
    }
    foreach rect $rects {
      set layer [lindex $rect 0]
      dict incr digest "$layer count"
      dict incr digest "$layer sum" [zlib crc32 "$name $rect"]
    }
  }
  set table {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if { [dict exists $digest "$name count"] } {
      lappend table [list $name [dict get $digest "$name count"] [dict get $digest "$name sum"]]
    }
  }
  return $table
}

# routed length of a net by metal layer, in microns, and its vias by cut layer
proc wire_by_layer { net } {
  set lengths [dict create]
  if { [$net getWire] eq "NULL" } {
    return $lengths
  }
  set micron [[$net getBlock] getDbUnitsPerMicron]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        if { [[$box getTechLayer] getType] eq "CUT" } {
          dict incr lengths [[$box getTechLayer] getName]
        }
      }
    } elseif { ![$shapes isPatch] } {
      set length [expr { max([$shape getDX], [$shape getDY]) / double($micron) }]
      set layer [[$shape getTechLayer] getName]
      if { ![dict exists $lengths $layer] } {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr { [dict get $lengths $layer] + $length }]
    }
  }
  return $lengths
}

# the layers between two routing layers, cuts included
proc layers_between { bottom top } {
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $bottom] getNumber]
  set high [[$tech findLayer $top] getNumber]
  set names {}
  foreach layer [$tech getLayers] {
    if { [$layer getNumber] >= $low && [$layer getNumber] <= $high } {
      lappend names [$layer getName]
    }
  }
  return $names
}

proc read_list { path } {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}
