source [file join [file dirname [info script]] clock_unit.tcl]
