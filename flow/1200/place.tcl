set grade_dir [file dirname [info script]]
uplevel #0 [list source [file join $grade_dir $::level.tcl]]

# release 1.1's pins
# The grade drops into release 1.1's slot, so each pin takes the layer and box that it has in that release.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pins [open $::results/pins.txt]
set moved 0
while {[gets $pins line] >= 0} {
  lassign $line name layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "place: release 1.1 has pin $name, which this netlist lacks"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr moved
}
close $pins
foreach bterm [$block getBTerms] {
  if {![[$bterm getNet] isSpecial] && ![llength [$bterm getBPins]]} {
    error "place: pin [$bterm getName] has no place in release 1.1"
  }
}
puts "place: $moved pins as in release 1.1"

# density screens
if {[info exists ::place_screens]} {
  set dbu [$block getDefUnits]
  foreach screen $::place_screens {
    lassign $screen x1 y1 x2 y2 density
    set blockage [odb::dbBlockage_create $block [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] \
      [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]]
    $blockage setSoft
    $blockage setMaxDensity $density
    puts "place: cell density at most $density% in ($x1, $y1) to ($x2, $y2)"
  }
}
