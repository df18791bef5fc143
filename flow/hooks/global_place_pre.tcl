source [file join [file dirname [info script]] clock_unit.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
