# The detector front end, the DMA and the AXI4-Lite master are clocked at the 595 ps insertion-delay cap at SS.
# Their latency at TT and FF is that figure scaled by the delay of the tree's BUFx12f_ASAP7_75t_R (20 ps input
# slew, 23 fF load, mean of rise and fall: 56.25, 40.90 and 30.85 ps in the kit's SS, TT and FF views).
set neighbour_latency 595.0
set neighbour_scale {slow 1.0 typical 0.7271 fast 0.5484}
set neighbour_derate {early 0.95 late 1.05}
# Outputs' hold in a session of several corners counts from a register of the engine, and the timer credits
# reconvergence for its share of the tree with the launching register. Against the virtual clocks of sign-off,
# the result outputs then read up to 9 ps better at FF (run grade-8), so they hold that much longer there.
set neighbour_hold_allowance 10.0

# the corner of a timing scene, from sign-off's role, the scene's name or a session's CORNER
proc corner_role {name} {
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    return $::env(SIGNOFF_ROLE)
  }
  set texts [list $name]
  if {[info exists ::env(CORNER)]} {
    lappend texts $::env(CORNER)
  }
  foreach text $texts {
    switch -regexp -- [string tolower $text] {
      {^(ss|slow)} { return slow }
      {^(tt|typ)} { return typical }
      {^(ff|fast)} { return fast }
    }
  }
  error "neighbours: no corner for timing scene '$name'"
}

proc loaded_corners {} {
  set names {}
  if {[info commands sta::scenes] ne ""} {
    foreach scene [sta::scenes] {
      if {[catch {$scene name} name]} {
        set name $scene
      }
      lappend names $name
    }
  }
  return $names
}

# Neighbours' clock
# In a session of one corner, as in sign-off, the flat run and the views, the neighbours have a virtual clock of
# their own with the cap's latency at that corner, less the engine's tree up to this level's pin (pin_arrival at
# SS), and the 5% derate on both, so that no timer credits the engine's tree to them. Before the tree the
# registers are clocked at zero, so the latency is taken less their planned mean arrival. As in release 1.1 the
# budgets take no credit from the neighbours' later edge: against the registers' mean arrival, inputs hold from
# it and outputs are due a budget after it. A session that holds several corners has one latency for them all,
# so there the ports count from the mean arrival plus the neighbours' lead, and sign-off judges each corner.
proc neighbour_leads {clock pin_arrival planned_mean} {
  set corners [loaded_corners]
  if {[llength $corners] <= 1} {
    set role [corner_role [lindex [concat $corners slow] 0]]
    return [neighbour_clock $clock $role $pin_arrival $planned_mean]
  }
  set arrivals [reference_arrivals $clock]
  set leads {}
  foreach side {setup output_setup output_hold input_hold} {
    dict set leads $side [neighbour_lead $clock $side $pin_arrival $planned_mean $corners $arrivals]
  }
  return $leads
}

proc neighbour_clock {clock role pin_arrival planned_mean} {
  set mean 0.0
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set mean [mean_clock_arrival $clock]
  }
  set name neighbour_$clock
  # a generated clock has no period in OpenSTA until its generated clocks are updated
  set period [get_property [get_clocks $clock] period]
  if {$period == 0} {
    catch {sta::update_generated_clks}
    set period [get_property [get_clocks $clock] period]
  }
  if {$period == 0} {
    error "neighbours: no period for $clock"
  }
  create_clock -name $name -period $period -waveform [list 0 [expr {$period / 2.0}]]
  set scale [dict get $::neighbour_scale $role]
  set early [dict get $::neighbour_derate early]
  set late [dict get $::neighbour_derate late]
  set latest [expr {($late * $::neighbour_latency - $early * $pin_arrival) * $scale}]
  set soonest [expr {($early * $::neighbour_latency - $late * $pin_arrival) * $scale}]
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set latest [expr {$latest - $planned_mean * $scale}]
    set soonest [expr {$soonest - $planned_mean * $scale}]
  }
  set_clock_latency -source -late $latest [get_clocks $name]
  set_clock_latency -source -early $soonest [get_clocks $name]
  set_clock_uncertainty -setup 28 [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
  puts [format "neighbour clock %s (%s): %.1f to %.1f ps, registers' mean %.1f ps" $name $role $soonest $latest $mean]
  return [dict create virtual $name soonest [expr {$soonest - $mean}] latest [expr {$latest - $mean}]]
}

# The register that the port delays count from in a session of several corners (at_mean_arrival), and its
# clock arrival at each corner, midway between early and late. It is the register nearest the mean over all
# corners, not at the mean in each, so the leads are taken from its own arrival.
proc reference_arrivals {clock} {
  set arrivals {}
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return $arrivals
  }
  set reference [at_mean_arrival $clock]
  set index [lsearch $reference -reference_pin]
  if {$index < 0} {
    return $arrivals
  }
  set name [get_full_name [lindex $reference [expr {$index + 1}]]]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin latency} $pins {
      if {[get_full_name $pin] eq $name} {
        dict set arrivals $corner $latency
      }
    }
  }
  puts "neighbours: $clock ports count from $name, at [dict values $arrivals] ps"
  return $arrivals
}

# Lead of the neighbours' clock over the reference register, in ps, in a session of several corners: the
# neighbours' latency, derated like the virtual clock's, less the clock arrival at the level's pin and less the
# reference register's arrival. Setup takes the slow corner's lead, late for inputs and early for outputs. Input
# hold takes the smallest early lead, and output hold the largest late lead scaled to the fastest corner loaded,
# so that repair at that corner also covers the slower ones.
proc neighbour_lead {clock side pin_arrival planned_mean corners arrivals} {
  set fastest 1.0
  foreach corner $corners {
    set fastest [expr {min($fastest, [dict get $::neighbour_scale [corner_role $corner]])}]
  }
  set early [dict get $::neighbour_derate early]
  set late [dict get $::neighbour_derate late]
  set leads {}
  foreach corner $corners {
    set role [corner_role $corner]
    if {$side in {setup output_setup} && $role ne "slow"} {
      continue
    }
    set scale [dict get $::neighbour_scale $role]
    if {[dict exists $arrivals $corner]} {
      set mean [dict get $arrivals $corner]
    } else {
      set mean [expr {$planned_mean * $scale}]
    }
    if {$side in {setup output_hold}} {
      set latency [expr {($late * $::neighbour_latency - $early * $pin_arrival) * $scale}]
    } else {
      set latency [expr {($early * $::neighbour_latency - $late * $pin_arrival) * $scale}]
    }
    set lead [expr {$latency - $mean}]
    if {$side eq "output_hold"} {
      set lead [expr {$lead * $fastest / $scale}]
    }
    lappend leads $lead
  }
  set lead [tcl::mathfunc::[expr {$side eq "input_hold" ? "min" : "max"}] {*}$leads]
  puts [format "neighbour lead of %s (%s): %.1f ps" $clock $side $lead]
  return $lead
}

# Port delays for a budget: against the neighbours' clock, or against the mean arrival with the lead, where a
# positive lead makes inputs later and outputs hold longer, and the other terms keep the budget.
proc neighbour_input {reference budget leads ports} {
  if {[dict exists $leads virtual]} {
    set clock [dict get $leads virtual]
    set_input_delay -clock $clock -max [expr {$budget + max(0.0, -[dict get $leads latest])}] $ports
    set_input_delay -clock $clock -min [expr {min(0.0, -[dict get $leads soonest])}] $ports
    return
  }
  set_input_delay {*}$reference -max [expr {$budget + max(0.0, [dict get $leads setup])}] $ports
  set_input_delay {*}$reference -min [expr {min(0.0, [dict get $leads input_hold])}] $ports
}

proc neighbour_output {reference budget leads ports} {
  if {[dict exists $leads virtual]} {
    set clock [dict get $leads virtual]
    set_output_delay -clock $clock -max [expr {$budget + max(0.0, [dict get $leads soonest])}] $ports
    set_output_delay -clock $clock -min [expr {min(0.0, [dict get $leads latest])}] $ports
    return
  }
  set_output_delay {*}$reference -max [expr {$budget + max(0.0, -[dict get $leads output_setup])}] $ports
  set_output_delay {*}$reference -min [expr {min(0.0, -[dict get $leads output_hold]) - $::neighbour_hold_allowance}] $ports
}

# A clock that reaches this level's pin later than the level's other clock, by offsets at each corner in ps,
# as source latency. A session of several corners takes the slow corner's offset for setup and the fastest
# one's for hold. The level's timing views describe it from its pins, and the top times the pins with their
# own arrivals, so a session that writes views (VIEW_CORNER) takes no offset.
proc clock_pin_offset {clock offsets} {
  if {[info exists ::env(VIEW_CORNER)]} {
    return
  }
  set corners [loaded_corners]
  if {[llength $corners] <= 1} {
    set role [corner_role [lindex [concat $corners slow] 0]]
    set_clock_latency -source [dict get $offsets $role] [get_clocks $clock]
    puts [format "clock %s: %.1f ps later at the pin (%s)" $clock [dict get $offsets $role] $role]
    return
  }
  set fastest slow
  foreach corner $corners {
    set role [corner_role $corner]
    if {[dict get $::neighbour_scale $role] < [dict get $::neighbour_scale $fastest]} {
      set fastest $role
    }
  }
  set_clock_latency -source -max [dict get $offsets slow] [get_clocks $clock]
  set_clock_latency -source -min [dict get $offsets $fastest] [get_clocks $clock]
  puts [format "clock %s: %.1f ps later at the pin for setup, %.1f ps for hold" $clock \
    [dict get $offsets slow] [dict get $offsets $fastest]]
}

# The tester's clock, for the ports in shift mode: in a session of one corner a virtual clock at the
# registers' mean arrival, so that no timer credits the engine's tree to the tester, and in one of several
# corners the mean arrival's register itself.
proc tester_clock {clock} {
  set corners [loaded_corners]
  if {[llength $corners] > 1} {
    return [at_mean_arrival $clock]
  }
  set mean 0.0
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set mean [mean_clock_arrival $clock]
  }
  set name tester_$clock
  set period [get_property [get_clocks $clock] period]
  create_clock -name $name -period $period -waveform [list 0 [expr {$period / 2.0}]]
  set_clock_latency -source $mean [get_clocks $name]
  set_clock_uncertainty -setup 28 [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
  puts [format "tester clock %s: %.1f ps" $name $mean]
  return [list -clock $name]
}
