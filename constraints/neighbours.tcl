# The detector front end, the DMA and the AXI4-Lite master are clocked at the 595 ps insertion-delay cap at SS.
# Their latency at TT and FF is that figure scaled by the delay of the tree's BUFx12f_ASAP7_75t_R (20 ps input
# slew, 23 fF load, mean of rise and fall: 56.25, 40.90 and 30.85 ps in the kit's SS, TT and FF views).
set neighbour_latency 595.0
set neighbour_scale {slow 1.0 typical 0.7271 fast 0.5484}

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

# Lead of the neighbours' clock over this level's registers, in ps: the neighbours' latency less the clock
# arrival at the level's pin (pin_arrival, the top's tree, planned at SS) and less the mean arrival at the
# level's own registers, measured in this session and corner. Before the tree that mean is planned_mean.
# With several corners loaded, as in the layout flow, one figure must serve them all. Setup takes the slow
# corner's lead, input hold the smallest lead, and output hold the largest lead scaled to the fastest corner
# loaded, so that repair at that corner also covers the slower ones without doubling the delay it adds.
proc neighbour_lead {clock side pin_arrival planned_mean} {
  set corners [loaded_corners]
  if {![llength $corners]} {
    set corners {slow}
  }
  set fastest 1.0
  foreach corner $corners {
    set fastest [expr {min($fastest, [dict get $::neighbour_scale [corner_role $corner]])}]
  }
  set leads {}
  foreach corner $corners {
    set role [corner_role $corner]
    if {$side eq "setup" && [llength $corners] > 1 && $role ne "slow"} {
      continue
    }
    set scale [dict get $::neighbour_scale $role]
    set mean 0.0
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set mean [expr {[llength $corners] > 1 ? [mean_clock_arrival $clock $corner] : [mean_clock_arrival $clock]}]
    }
    if {$mean == 0.0} {
      set mean [expr {$planned_mean * $scale}]
    }
    set lead [expr {($::neighbour_latency - $pin_arrival) * $scale - $mean}]
    if {$side eq "output_hold"} {
      set lead [expr {$lead * $fastest / $scale}]
    }
    lappend leads $lead
  }
  set lead [tcl::mathfunc::[expr {$side eq "input_hold" ? "min" : "max"}] {*}$leads]
  puts [format "neighbour lead of %s (%s): %.1f ps" $clock $side $lead]
  return $lead
}

# Port delays against the mean arrival for a port budget and a lead. A positive lead makes inputs later and
# outputs hold longer; the other terms keep the budget, which errs on the safe side.
proc neighbour_input {reference budget leads ports} {
  set_input_delay {*}$reference -max [expr {$budget + max(0.0, [dict get $leads setup])}] $ports
  set_input_delay {*}$reference -min [expr {min(0.0, [dict get $leads input_hold])}] $ports
}

proc neighbour_output {reference budget leads ports} {
  set_output_delay {*}$reference -max [expr {$budget + max(0.0, -[dict get $leads setup])}] $ports
  set_output_delay {*}$reference -min [expr {min(0.0, -[dict get $leads output_hold])}] $ports
}

# the three leads of a clock, as a dict for the two procedures above
proc neighbour_leads {clock pin_arrival planned_mean} {
  set leads {}
  foreach side {setup output_hold input_hold} {
    dict set leads $side [neighbour_lead $clock $side $pin_arrival $planned_mean]
  }
  return $leads
}
