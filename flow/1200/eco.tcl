set grade_dir [file dirname [info script]]
uplevel #0 [list source [file join $grade_dir $::level.tcl]]
