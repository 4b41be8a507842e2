set grade_dir [file dirname [info script]]
uplevel #0 [list source [file join $grade_dir $::level.tcl]]
uplevel #0 [list source [file join $grade_dir spares.tcl]]

# the grade's routing reserve, where its settings change the level's
foreach {layer adjustment} $::route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# spare flops on the built tree
hang_spare_flops

# lite_clk phase register
# lite_phase comes from the chip's divider at the neighbours' edge and has no logic to trim, so at 833 ps the
# phase register's clock is delayed behind the tree, which moves every lite_clk sink by as much, and the
# lite-to-core transfers are repaired below with that delay in place.
proc latest_core_arrival {pin} {
  lassign [sta::Pin_vertices $pin] vertex
  set latest ""
  set iterator [$vertex path_iterator rise max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp {\^max core_clk \^ \(clock prop\)} [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $iterator finish
  if {$latest eq ""} {
    error "route: no core_clk arrival at [get_full_name $pin]"
  }
  return $latest
}

if {[info exists ::phase_clock_delay]} {
  set block [ord::get_db_block]
  set phase ""
  foreach inst [$block getInsts] {
    if {[string match {u_lite_phase.phase_q*} [$inst getName]]} {
      set phase $inst
    }
  }
  if {$phase eq ""} {
    error "route: no lite_clk phase register"
  }
  set clock_pin [get_pins "[$phase getName]/CLK"]
  set before [latest_core_arrival $clock_pin]
  set arrival $before
  lassign [$phase getLocation] x y
  set dbu [$block getDefUnits]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set stages 0
  while {$arrival - $before < $::phase_clock_delay && $stages < 12} {
    insert_buffer -buffer_cell $::phase_clock_cell -load_pins $clock_pin -location $location \
      -buffer_name phase_clock_delay_$stages -net_name phase_clock_$stages
    estimate_parasitics -placement
    set arrival [latest_core_arrival $clock_pin]
    incr stages
  }
  puts [format "route: %d stages delay the phase register's clock from %.1f to %.1f ps" $stages $before $arrival]

  # the pin's buffer ahead of the phase register, unless repair already made it a fast one
  set db [ord::get_db]
  foreach iterm [[[$block findBTerm lite_phase] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master] && ![regexp {^BUF.*_SL$} $master]} {
      puts "route: lite_phase buffer [$inst getName] from $master to $::phase_input_cell"
      $inst swapMaster [$db findMaster $::phase_input_cell]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
