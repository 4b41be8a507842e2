source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/scenes.tcl

# Rounds on the routed database with SS, TT and FF loaded, each in a mode of its own (flow/scenes.tcl), so
# that setup and hold at the ports are timed against the neighbours' virtual clocks at every corner, as
# sign-off times them one corner a run. The flow's own rounds time the ports from a register of the engine
# with one lead for two corners, which padded the result outputs for hold after their multiplexer, where the
# select copies' long paths share the padding (run grade-15), and they do not time TT, where hold missed.
read_kit
read_scene_libraries {ss tt ff}
read_db $results/5_eco_ss.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
hook eco_scenes
define_scenes [extract_scenes 5_eco_scenes_0]
read_scene_constraints
report_scenes 5_eco_scenes_0

# A level's settings give the rounds' margins (scene_setup_margin, scene_hold_margin), in ps, their most
# number (scene_rounds), and the ports' worst setup, in ps, at which the rounds may end (scene_setup_floor,
# 0 unless set).
set setup_target [expr {[info exists ::scene_setup_margin] ? $::scene_setup_margin : $setup_margin}]
set hold_target [expr {[info exists ::scene_hold_margin] ? $::scene_hold_margin : $hold_margin}]
set rounds [expr {[info exists ::scene_rounds] ? $::scene_rounds : 1}]
set setup_floor [expr {[info exists ::scene_setup_floor] ? $::scene_setup_floor : 0.0}]
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# The flow's earlier hold padding in the cones of the ports that a level's settings name (scene_unpad_ports):
# hold repair, timed here against each corner's neighbours, pads them again where it costs no setup, on the
# short branches ahead of a multiplexer rather than after it, where the long ones share it.
proc port_padding {} {
  set names {}
  if {![info exists ::scene_unpad_ports] || ![llength $::scene_unpad_ports]} {
    return $names
  }
  set ports [get_ports $::scene_unpad_ports]
  if {![llength $ports]} {
    error "eco scenes: no port matches $::scene_unpad_ports"
  }
  foreach cell [get_fanin -to $ports -only_cells -flat] {
    set name [get_full_name $cell]
    if {$name eq ""} {
      continue
    }
    set master [get_property [get_property $cell liberty_cell] name]
    if {[string match hold* $name] && [regexp {^(HB|BUF)} $master]} {
      lappend names $name
    }
  }
  return $names
}

# worst port slack over the scenes of a suffix, for each side, in ps (the session's unit)
proc port_worst {suffix side} {
  set worst 1e9
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay $side -scene $corner$suffix -to [all_outputs] -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -path_delay $side -scene $corner$suffix -from [all_inputs] -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Hold repair keeps setup in the mode of the corner whose hold it mends alone, so that it may pad a path that
# is short at TT or FF where that path is the slow corner's longest; the result outputs' select paths were so
# padded after their multiplexer (run power-02). On the ports that a level's settings name
# (scene_slow_path_ports), the setup paths under the setup margin at any corner lose the hold cells on them;
# the nets and cells of those that stay under it are held (set_dont_touch), and hold is repaired again, so
# that the padding goes on branches that these paths do not take. Three passes at most.
proc slow_paths {suffix target} {
  return [concat {*}[lmap corner $::corners {
    find_timing_paths -path_delay max -scene $corner$suffix -to [get_ports $::scene_slow_path_ports] \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $target
  }]]
}

proc slow_path_pads {suffix target} {
  set pads {}
  set block [ord::get_db_block]
  foreach path [slow_paths $suffix $target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [string match hold* $name] && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
        lappend pads $name
      }
    }
  }
  return [lsort -unique $pads]
}

proc slow_path_held {suffix target} {
  set block [ord::get_db_block]
  set nets {}
  set cells {}
  foreach path [slow_paths $suffix $target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL"} {
        continue
      }
      lappend nets [get_full_name [get_property $pin net]]
      if {![[$inst getMaster] isSequential]} {
        lappend cells [$inst getName]
      }
    }
  }
  return [list [lsort -unique $nets] [lsort -unique $cells]]
}

proc repair_slow_path_hold {suffix setup_target hold_target} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pads [slow_path_pads $suffix $setup_target]
    if {![llength $pads]} {
      break
    }
    remove_buffers {*}$pads
    lassign [slow_path_held $suffix $setup_target] nets cells
    puts "eco scenes: pass $pass took [llength $pads] hold cells off setup paths under $setup_target ps and holds [llength $nets] nets and [llength $cells] cells"
    if {[llength $nets]} {
      set_dont_touch [get_nets $nets]
    }
    if {[llength $cells]} {
      set_dont_touch [get_cells $cells]
    }
    repair_timing -hold -hold_margin $hold_target -setup_margin $setup_target
    if {[llength $nets]} {
      unset_dont_touch [get_nets $nets]
    }
    if {[llength $cells]} {
      unset_dont_touch [get_cells $cells]
    }
  }
}

set suffix ""
set removed 0
set added 0
for {set round 1} {$round <= $rounds} {incr round} {
  # Only cells that repair adds or resizes may move, and nets on changed cells are routed afresh.
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  if {$round == 1} {
    set padding [port_padding]
    puts "eco scenes: [llength $padding] hold buffers taken out of the cones of [join $::scene_unpad_ports { }]"
    if {[llength $padding]} {
      remove_buffers {*}$padding
      report_scenes 5_eco_scenes_unpadded $suffix
    }
  }
  # Setup first, where taking out a buffer is allowed, since hold is timed in the same session and repaired
  # after it, with the setup margin kept.
  repair_timing -setup -setup_margin $setup_target -skip_pin_swap
  repair_timing -hold -hold_margin $hold_target -setup_margin $setup_target
  if {[info exists ::scene_slow_path_ports] && [llength $::scene_slow_path_ports]} {
    repair_slow_path_hold $suffix $setup_target $hold_target
  }
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    if {!$changed} {
      continue
    }
    if {![dict exists $cells $name]} {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  set kept 0
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      incr kept
    }
  }
  incr removed [expr {[dict size $cells] - $kept}]
  global_route -end_incremental
  set drc_report $results/reports/eco_scenes_${round}_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  if {[file size $drc_report] > 0} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  }
  set suffix _$round
  define_scenes [extract_scenes 5_eco_scenes_$round] $suffix
  report_scenes 5_eco_scenes_$round $suffix
  set setup [port_worst $suffix max]
  set hold [port_worst $suffix min]
  puts [format "eco scenes round %d: %d cells taken out and %d added so far, %d wires routed again, ports' worst setup %.1f ps, hold %.1f ps" \
    $round $removed $added $touched $setup $hold]
  # The margin is the repair's aim; the rounds end once the ports meet hold and the setup floor at every
  # corner.
  if {$setup >= $setup_floor && $hold >= 0.0} {
    break
  }
}
save_stage 5_eco_scenes.odb
