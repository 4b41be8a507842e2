# Timing scenes of one corner and one mode each, so that a session of several corners times the ports as a
# session of one corner does: every corner's mode reads the constraints with only its own scene in sight,
# which gives the neighbours' virtual clocks their exact latency at that corner, and the mean arrival of the
# registers at that corner alone. Sign-off and the flat run time one corner a session, in the same terms.

# the libraries of every corner, read once, and each scene's list of them
proc read_scene_libraries {corners} {
  set ::corners $corners
  set ::scene_libraries {}
  foreach corner $corners {
    set files [flavour_libs $corner]
    foreach name [partition_masters] {
      lappend files [file dirname $::results]/$name/final/${name}_$corner.lib
    }
    foreach file $files {
      read_liberty $file
    }
    dict set ::scene_libraries $corner $files
  }
  # the SRAM views are typical only, so every scene takes the same file
  foreach name $::sram_masters {
    read_liberty $::platform/lib/NLDM/$name.lib
    foreach corner $corners {
      dict lappend ::scene_libraries $corner $::platform/lib/NLDM/$name.lib
    }
  }
}

# The routed wires are extracted as in the flow's other sessions. Clock arrivals then read about 5 ps earlier
# at SS than on sign-off's parasitics (a mean of 494.0 against 499.4 ps on run grade-15's top), which leaves
# the ports' setup and hold each about 4 ps worse here than at sign-off.

# routed wires, extracted once, for every scene
proc extract_scenes {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  read_spef -name $name $::results/$name.spef
  return $name
}

# one mode and scene a corner, named as the corner, or with a suffix for a later set of parasitics
proc define_scenes {parasitics {suffix ""}} {
  foreach corner $::corners {
    set_mode $corner
    define_scene $corner$suffix -mode $corner -liberty [dict get $::scene_libraries $corner] -spef $parasitics
  }
}

# While a mode's constraints are read, the timer's list of scenes holds that mode's scene alone, so that the
# constraints find one corner loaded.
if {[info commands ::sta::scenes_of_session] eq ""} {
  rename ::sta::scenes ::sta::scenes_of_session
  proc ::sta::scenes {} {
    set scenes [::sta::scenes_of_session]
    if {![info exists ::scene_in_sight]} {
      return $scenes
    }
    return [lmap scene $scenes {expr {[$scene name] eq $::scene_in_sight ? $scene : [continue]}}]
  }
}

# The constraints of each corner's mode, as read_constraints reads them behind the tree: clocks propagated,
# and scan_en free, driven by the tester from the registers' mean arrival at that corner.
proc read_scene_constraints {} {
  set ::sdc_file $::env(SDC_FILE)
  set ::clock_tree_built 1
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  foreach corner $::corners {
    set ::scene_in_sight $corner
    set_mode $corner
    read_sdc -mode $corner $::sdc_file
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
    unset ::scene_in_sight
  }
  set_dont_use $::dont_use_cells
}

# worst slack of each scene and side, in ps, over all ends and over the ports' ends
proc report_scenes {stage {suffix ""}} {
  set file [open $::results/reports/$stage.rpt w]
  foreach corner $::corners {
    set scene $corner$suffix
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -scene $scene -format end -group_path_count 3 -digits 1
      }
      puts $file "== $scene $side\n$text"
      set worst {}
      set port {}
      foreach line [split $text \n] {
        if {![regexp {^(\S+).*\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> end slack]} {
          continue
        }
        if {$worst eq "" || $slack < [lindex $worst 1]} {
          set worst [list $end $slack]
        }
        if {[regexp {\((output|input)\)} $line] && ($port eq "" || $slack < [lindex $port 1])} {
          set port [list $end $slack]
        }
      }
      if {$worst eq ""} {
        error "scenes: no slack reported for $scene $side"
      }
      puts [format "%s %s %s: worst %.1f ps at %s, ports %s" $stage $scene $side [lindex $worst 1] [lindex $worst 0] \
        [expr {$port eq "" ? "none" : [format "%.1f ps at %s" [lindex $port 1] [lindex $port 0]]}]]
    }
  }
  close $file
}
