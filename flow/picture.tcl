source [file dirname [file normalize [info script]]]/common.tcl

read_kit
read_def $results/final/final.def

# supply straps, fill and the upper signal layers hide the placement, so they stay off the picture
set options {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Layers/M3 Layers/M4 Layers/M5 Layers/M6} {
  lappend options -display_option [list $control false]
}
# a README's small copy takes a coarser resolution and a path of its own
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$results/final/$level.png"}]
save_image -resolution $resolution {*}$options $picture
