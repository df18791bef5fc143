# functional mode at the 1.1 GHz speed grade
set qrx_grade 1100
source [file join [file dirname [file normalize [info script]]] qrx_func.sdc]
