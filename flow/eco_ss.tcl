source [file dirname [file normalize [info script]]]/common.tcl

# Setup at the slow corner alone, as sign-off times it: with one corner loaded the neighbours' virtual clocks
# time the ports, where the layout flow's sessions of two corners count from a register of the engine and its
# share of the tree. Hold is left to the flow's sessions, which see what padding costs at the slow corner; a
# round at the fast corner alone padded the result outputs at their pins and took 115 ps from their setup.
set eco_corner ss
read_kit
read_corners $eco_corner
read_db $results/5_eco.odb
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
hook eco
set check max

extract_for_timing 5_eco_${eco_corner}_before
report_stage 5_eco_${eco_corner}_before
# A level's settings can ask this round for a margin of its own (eco_setup_margin), in ps.
set margin [expr {[info exists ::eco_setup_margin] ? $::eco_setup_margin : $setup_margin}]
set before [sta::worst_slack_cmd $check]
if {$before * 1e12 >= $margin} {
  puts [format "eco %s: nothing to repair, worst %s slack %.1f ps" $eco_corner $check [expr {$before * 1e12}]]
  save_stage 5_eco_ss.odb
  exit
}

# repair in place
# Only cells that repair adds or resizes may move, and nets on changed cells are routed afresh.
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
# Hold is not timed at this corner, so no buffer is taken out.
repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_buffer_removal

# The registers that launch the ends still under the margin take their SLVT twins, which share their
# footprint and pins, so no wire changes.
set db [ord::get_db]
set swapped {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
  set start [get_full_name [get_property $path startpoint]]
  set inst [$block findInst [regsub {/[^/]+$} $start {}]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  set twin [$db findMaster [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]]
  if {$twin ne "NULL" && [$twin getName] ne $master && [$inst getName] ni $swapped} {
    $inst swapMaster $twin
    lappend swapped [$inst getName]
  }
}
puts "eco ss: [llength $swapped] launching registers on their SLVT twins: [lrange $swapped 0 9]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus PLACED
}
detailed_placement
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {!$changed} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
global_route -end_incremental
set drc_report $results/reports/eco_${eco_corner}_drc.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {[file size $drc_report] > 0} {
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

extract_for_timing 5_eco_$eco_corner
report_stage 5_eco_$eco_corner
puts [format "eco %s: %d nets routed again, worst %s slack %.1f to %.1f ps" $eco_corner $touched $check \
  [expr {$before * 1e12}] [expr {[sta::worst_slack_cmd $check] * 1e12}]]
save_stage 5_eco_ss.odb
