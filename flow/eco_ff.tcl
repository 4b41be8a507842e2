# hold at the fast corner alone
set eco_corner ff
set eco_start 5_eco_ss.odb
set eco_end 5_eco_ff.odb
source [file join [file dirname [file normalize [info script]]] eco_corner.tcl]
