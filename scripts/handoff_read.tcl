set handoff $::env(HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7

# abstracts and timing views, as an integrator reads them
read_lef $platform/lef/asap7_tech_1x_201209.lef
set lines {}
foreach level $::env(LEVELS) {
  read_lef $handoff/lef/$level.lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "handoff: $handoff/lef/$level.lef holds no block $level"
  }
  set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]

  foreach corner {SS TT FF} {
    set before [llength [get_lib_cells -quiet */$level]]
    read_liberty $handoff/lib/$level.$corner.lib
    if {[llength [get_lib_cells -quiet */$level]] != $before + 1} {
      error "handoff: $handoff/lib/$level.$corner.lib holds no cell $level"
    }
  }
  lappend lines "read by OpenROAD: $level.lef ($size) and $level.SS.lib, .TT.lib, .FF.lib"
}

set file [open $::env(VIEWS) a]
puts $file [join $lines \n]
close $file
