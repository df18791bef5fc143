# scan chain order by clock leaf, once the tree is built
# The chains are stitched by location after global placement, before any clock tree exists, so
# neighbours in a chain often hang on different leaf nets. On the release 2.2 candidate tree
# 4,104 of 10,701 chain links joined two flops of one leaf net and took 11 hold cells, while the
# other 6,597 took 468: the timer derates the clock path that two leaves don't share, and a
# flop's QN into the next flop's SI has no delay to cover it.
# Each chain keeps its flops, its ends and its course. Only its order changes: the flops of one
# leaf net come together, the leaves in the order of their flops' mean place in the chain, and
# the flops of a leaf in their own order. Each flop's output stays the net that its successor's
# SI read before, so a flop whose loads sit behind a buffer keeps that buffer.
# The first and last flops stay, because scan_in and scan_out sit on their nets.
source [file join [file dirname [info script]] scan_domains.tcl]

proc scan_order_leaf { inst } {
  set net [[$inst findITerm CLK] getNet]
  return [expr { $net == "NULL" ? "" : [$net getName] }]
}

# the net that a scan flop hands on down its chain: the one its successor's SI reads
proc scan_order_successor { net } {
  foreach sink [scan_sinks $net] {
    if { $sink ne "port" && [[$sink getMTerm] getName] eq "SI" } {
      return [$sink getInst]
    }
  }
  return "NULL"
}

proc scan_order_chains {} {
  set block [ord::get_db_block]
  set total 0
  set chains {}
  for { set bit 0 } { [$block findBTerm "scan_in\[$bit\]"] != "NULL" } { incr bit } {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set members {}
    set outputs {}
    set flop [scan_order_successor $net]
    while { $flop != "NULL" } {
      if { [llength $members] > 100000 } {
        error "scan chain $bit does not end"
      }
      lappend members $flop
      # the successor reads QN itself or a buffer behind it
      set output [[$flop findITerm QN] getNet]
      set next "NULL"
      foreach sink [scan_sinks $output] {
        if { $sink ne "port" && [[$sink getMTerm] getName] eq "SI" } {
          set next [$sink getInst]
          set output [$sink getNet]
        }
      }
      lappend outputs $output
      set flop $next
    }
    lappend chains [list $bit $net $members $outputs]
    incr total [llength $members]
  }
  set flops 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SI] != "NULL" } {
      incr flops
    }
  }
  if { $total != $flops } {
    error "the scan chains hold $total of $flops scan flops"
  }
  return $chains
}

proc scan_order_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

set same_before 0
set same_after 0
set links 0
foreach chain [scan_order_chains] {
  lassign $chain bit head members outputs
  set count [llength $members]
  if { $count == 0 } {
    error "scan chain $bit holds no flop"
  }
  set leaves [dict create]
  set output_of [dict create]
  for { set index 0 } { $index < $count } { incr index } {
    set flop [lindex $members $index]
    if { $index < $count - 1 } {
      dict lappend leaves [scan_order_leaf $flop] [list $index $flop]
    }
    dict set output_of $flop [lindex $outputs $index]
    if { $index > 0 && [scan_order_leaf $flop] eq [scan_order_leaf [lindex $members [expr { $index - 1 }]]] } {
      incr same_before
    }
  }
  set groups {}
  dict for {leaf entries} $leaves {
    set sum 0.0
    foreach entry $entries {
      set sum [expr { $sum + [lindex $entry 0] }]
    }
    lappend groups [list [expr { $sum / [llength $entries] }] [lmap entry $entries { lindex $entry 1 }]]
  }
  set order {}
  foreach group [lsort -real -index 0 $groups] {
    lappend order {*}[lindex $group 1]
  }
  lappend order [lindex $members end]

  set previous [[[lindex $members 0] findITerm SI] getNet]
  set last ""
  foreach flop $order {
    scan_order_connect $flop SI $previous
    if { $last ne "" && [scan_order_leaf $flop] eq [scan_order_leaf $last] } {
      incr same_after
    }
    set previous [dict get $output_of $flop]
    set last $flop
  }
  incr links [expr { $count - 1 }]
  if { $previous != [lindex $outputs end] } {
    error "scan chain $bit: its last flop moved"
  }
}
puts "scan order: $same_after of $links chain links within one clock leaf, $same_before before"
