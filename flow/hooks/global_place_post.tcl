source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] spare_clocks.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
