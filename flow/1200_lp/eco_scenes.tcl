source [file join [file dirname [info script]] .. 1200 eco_scenes.tcl]
