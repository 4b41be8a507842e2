set grade_dir [file dirname [info script]]
uplevel #0 [list source [file join $grade_dir $::level.tcl]]
uplevel #0 [list source [file join $grade_dir spares.tcl]]

# spare cells, after global placement and ahead of the tree
add_spare_cells $::spare_share
