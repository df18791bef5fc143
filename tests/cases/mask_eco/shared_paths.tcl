# registers one stage either side of a register in the timing graph: those whose output starts
# a path to its D pin, and those whose D pin a path from its output reaches
# Only D pins count as loads, because the change leaves SI and SE as they are.
proc path_neighbours { name } {
  set cell [get_cells $name]
  set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]

  set sources {}
  if { [llength $data] } {
    foreach pin [get_fanin -to $data -startpoints_only] {
      if { [regexp {^(.+)/[^/]+$} [get_full_name $pin] -> source] } {
        lappend sources [string map {\\ {}} $source]
      }
    }
  }

  set loads {}
  if { [llength $outputs] } {
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      if { [regexp {^(.+)/D$} [get_full_name $pin] -> load] } {
        lappend loads [string map {\\ {}} $load]
      }
    }
  }
  return [list [lsort -unique $sources] [lsort -unique $loads]]
}

# the first drawn register that shares a path with the candidate, as the reason to pass it over
# neighbours maps each drawn register, in the order drawn, to what path_neighbours gave for it.
proc shared_path { candidate neighbours } {
  dict for {register relation} $neighbours {
    lassign $relation sources loads
    if { $candidate in $sources } {
      return "its output starts the D path of $register, drawn before it"
    }
    if { $candidate in $loads } {
      return "its D path starts at the output of $register, drawn before it"
    }
  }
  return ""
}
