set grade_dir [file dirname [info script]]
uplevel #0 [list source [file join $grade_dir $::level.tcl]]
uplevel #0 [list source [file join $grade_dir spares.tcl]]

# the placement's density screens have done their work, and a layout's DEF may not hold them
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# spare cells, after global placement and ahead of the tree
add_spare_cells $::spare_share
