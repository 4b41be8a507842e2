# setup at the slow corner alone
set eco_corner ss
set eco_start 5_eco.odb
set eco_end 5_eco_ss.odb
source [file join [file dirname [file normalize [info script]]] eco_corner.tcl]
