source [file dirname [file normalize [info script]]]/common.tcl

# One corner is loaded per session, so each view gets its own corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_kit
read_corners $corner
read_db $results/6_final.odb

# The timing view is written against constraints without the port driving cells, which would otherwise be
# counted into every arc. Each corner writes its copy into a folder of its own, since the corners' sessions
# run side by side and one must not read a copy that another is rewriting.
set view_folder $results/final/view_$corner
file mkdir $view_folder
set view_sdc $view_folder/${level}.sdc
set input [open $::env(SDC_FILE)]
set output [open $view_sdc w]
while {[gets $input line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $output $line
  }
}
close $input
close $output
file copy -force [file join [file dirname $::env(SDC_FILE)] neighbours.tcl] $view_folder/neighbours.tcl
set ::clock_tree_built 1
read_sdc $view_sdc
if {![llength [all_clocks]]} {
  error "views: $view_sdc defines no clock"
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $results/final/final.spef

write_timing_model -library_name ${level}_$corner $results/final/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/final/$level.lef
}
