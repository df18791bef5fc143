# functional mode at the 1.2 GHz speed grade
set qrx_grade 1200
source [file join [file dirname [file normalize [info script]]] qrx_func.sdc]
