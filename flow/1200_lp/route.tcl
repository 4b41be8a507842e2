# Release 2.0's route hook less its spare flop step, since the spare flops join the tree before it is built.
set grade_dir [file join [file dirname [info script]] .. 1200]
uplevel #0 [list source [file join $grade_dir $::level.tcl]]
set release_settings [file join [file dirname [info script]] $::level.tcl]
if {[file exists $release_settings]} {
  uplevel #0 [list source $release_settings]
}

# the grade's routing reserve, where its settings change the level's
foreach {layer adjustment} $::route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# clock pins delayed behind the tree
# lite_phase comes from the chip's divider at the neighbours' edge and has no logic to trim, so at 833 ps the
# phase register's clock is delayed, which moves every lite_clk sink by as much (the ingest's constraints carry
# the offset). The result stage's entries, behind their clock gates, are clocked about 70 ps ahead of the
# select copies, which spread the result outputs' arrivals over their whole window at SS, so their gates'
# clocks are delayed too. Each pin gets whole buffer stages until its slow-corner arrival has moved by the
# level's figure, and repair below sees the delays in place.
proc latest_core_arrival {pin {clock core_clk}} {
  lassign [sta::Pin_vertices $pin] vertex
  set latest ""
  set iterator [$vertex path_iterator rise max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp "\\^max $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $iterator finish
  if {$latest eq ""} {
    error "route: no $clock arrival at [get_full_name $pin]"
  }
  return $latest
}

proc delay_clock_pin {inst delay cell prefix {pin_name CLK} {clock core_clk}} {
  set block [ord::get_db_block]
  set clock_pin [get_pins "[$inst getName]/$pin_name"]
  set before [latest_core_arrival $clock_pin $clock]
  set arrival $before
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  set dbu [$block getDefUnits]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set stages 0
  while {$arrival - $before < $delay && $stages < 12} {
    insert_buffer -buffer_cell $cell -load_pins $clock_pin -location $location \
      -buffer_name ${prefix}_delay_$stages -net_name ${prefix}_$stages
    estimate_parasitics -placement
    set arrival [latest_core_arrival $clock_pin $clock]
    incr stages
  }
  puts [format "route: %d stages delay %s/%s from %.1f to %.1f ps" $stages [$inst getName] $pin_name $before $arrival]
}

if {[info exists ::clock_pin_delays]} {
  set block [ord::get_db_block]
  set index 0
  foreach item $::clock_pin_delays {
    lassign $item pattern delay
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        delay_clock_pin $inst $delay $::clock_delay_cell clock_pin$index
        incr index
        incr found
      }
    }
    if {!$found} {
      error "route: no instance for clock delay $pattern"
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# partition clock pins delayed behind the tree
if {[info exists ::partition_clock_delays]} {
  set block [ord::get_db_block]
  foreach item $::partition_clock_delays {
    lassign $item name pin_name clock delay
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "route: no partition $name for a clock delay"
    }
    delay_clock_pin $inst $delay $::clock_delay_cell [regsub -all {[^A-Za-z0-9_]+} ${name}_$pin_name _] $pin_name $clock
  }
  detailed_placement
  estimate_parasitics -placement
}

# lite_phase's pin buffer, unless repair already made it a fast one
if {[info exists ::phase_input_cell]} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach iterm [[[$block findBTerm lite_phase] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master] && ![regexp {^BUF.*_SL$} $master]} {
      puts "route: lite_phase buffer [$inst getName] from $master to $::phase_input_cell"
      $inst swapMaster [$db findMaster $::phase_input_cell]
      detailed_placement
    }
  }
}
