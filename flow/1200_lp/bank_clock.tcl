set block [ord::get_db_block]
set dbu [$block getDefUnits]

# bank clocks behind their gates
# Release 2.0's clock stage of the top (flow/pewter_ttc/clock.tcl), with each bank's clock gate in front of its
# buffer. A bank needs 55 ps of hold at its inputs, so it is clocked bank_clock_lead ps ahead of the earliest
# register that feeds it. The tap now feeds the gate's clock pin, and it is chosen for the gate's and the
# buffer's delay as well, about 130 ps ahead of that register at the slow corner. A tap on the buffer would
# leave the gate driving nothing and the bank clocked in every cycle.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc register_behind {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# whether only buffers and inverters stand between a register and a pin
proc direct {iterm register} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[driver_of [$iterm getNet]] getInst]
    if {$inst eq $register} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set iterm [$inst findITerm A]
  }
  return 0
}

# latest rising arrival of the clock at a pin, in ps
proc clock_arrival {name} {
  lassign [sta::Pin_vertices [sta::find_pin $name]] vertex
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
    error "clock: no core_clk arrival at $name"
  }
  return $latest
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ungated tree nets
set tree {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ![string match *_clock_buffer [$inst getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# {net miss} for each ungated tree net with a load pin within reach of a gate, by how far that pin's
# arrival misses the target, nearest first
proc bank_taps {gate tree target reach} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$gate getLocation] gate_x gate_y
  set misses [dict create]
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {!$found || $distance > $reach} {
        continue
      }
      set miss [expr {abs([clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] - $target)}]
      if {![dict exists $misses $net] || $miss < [dict get $misses $net]} {
        dict set misses $net $miss
      }
    }
  }
  return [lsort -real -index 1 [lmap {net miss} $misses {list $net $miss}]]
}

# The bank leads the earliest register that drives any of its inputs.
set gate_delay_cells [list $bank_clock_delay_cell BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R]
set moved 0
set late_banks {}
foreach inst [sram_macros] {
  set register ""
  set register_arrival ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driving [register_behind $iterm]
    if {$driving eq "" || ![direct $iterm $driving]} {
      continue
    }
    set arrival [clock_arrival "[$driving getName]/CLK"]
    if {$register_arrival eq "" || $arrival < $register_arrival} {
      set register $driving
      set register_arrival $arrival
    }
  }
  if {$register eq ""} {
    error "clock: no register drives the inputs of [$inst getName]"
  }
  lassign [sram_clock_source $inst] gate buffers
  if {$gate eq ""} {
    error "clock: [$inst getName] has no clock gate in front of its clock pin"
  }
  set gate_clock "[$gate getName]/CLK"
  set gate_delay [expr {[clock_arrival "[$inst getName]/clk"] - [clock_arrival $gate_clock]}]
  set target [expr {$register_arrival - $bank_clock_lead - $gate_delay}]
  # Taps are tried on the tree nets beside the gate, those whose load pins arrive nearest to the target first,
  # each alone and with one delay cell in front of the gate, whose delays are measured once on the gate's first
  # feed. A stage of the first cell is about 35 ps at the slow corner, coarser than the tolerance, and the
  # earliest bank sets the flat skew, so the bank keeps the tap and cell that clock it nearest to its lead on
  # either side. As in release 2.0, hold repair makes up a lead left short at the bank's inputs. The target lies
  # a tree level above release 2.0's, where nets are sparser, so where no net beside the gate gives the lead
  # within the tolerance the search reaches twice as far.
  set bank_target [expr {$register_arrival - $bank_clock_lead}]
  set before [clock_arrival "[$inst getName]/clk"]
  set stage_delays [list none 0.0]
  set delay [add_gate_delay $gate [lindex $gate_delay_cells 0]]
  foreach cell $gate_delay_cells {
    $delay swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    lappend stage_delays $cell [expr {[clock_arrival "[$inst getName]/clk"] - $before}]
  }
  remove_gate_delay $gate $delay

  set best ""
  foreach reach [list $bank_feed_distance [expr {2 * $bank_feed_distance}]] {
    foreach candidate [lrange [bank_taps $gate $tree $target $reach] 0 5] {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [lindex $candidate 0]
      estimate_parasitics -placement
      set landing [clock_arrival "[$inst getName]/clk"]
      foreach {cell stage_delay} $stage_delays {
        set miss [expr {abs($landing + $stage_delay - $bank_target)}]
        if {$best eq "" || $miss < [lindex $best 2]} {
          set best [list [lindex $candidate 0] $cell $miss]
        }
      }
    }
    if {$best ne "" && [lindex $best 2] <= $bank_clock_tolerance} {
      break
    }
  }
  if {$best eq ""} {
    error "clock: no ungated tree net within $reach um of [$gate getName]"
  }
  lassign $best net cell
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $net
  estimate_parasitics -placement
  set stages 0
  if {$cell ne "none"} {
    add_gate_delay $gate $cell
    set stages 1
  }
  set bank_arrival [clock_arrival "[$inst getName]/clk"]
  incr moved
  puts [format "clock: %s from %s through %s at %.1f ps after %d delay stages, gate and buffer %.1f ps, its register %s at %.1f ps" \
    [$inst getName] [$net getName] [$gate getName] $bank_arrival $stages $gate_delay [$register getName] $register_arrival]
  if {$bank_arrival >= $register_arrival} {
    lappend late_banks [$inst getName]
  }
}
if {$moved == 0} {
  error "clock: no bank found"
}
# A bank clocked with or after its registers has lost its lead for hold, which no tap beside its gate gave.
if {[llength $late_banks]} {
  error "clock: banks clocked no earlier than their earliest input register: [join $late_banks {, }]"
}


# late registers
# The tree builder leaves a few of the top's registers at the end of a long chain of single buffers, 40 ps or
# more after the mean arrival, and those set the flat skew. Each register on the ungated tree that lies over
# late_register_margin after the mean is moved to the nearest tree net within bank_feed_distance whose
# registers arrive within late_register_margin / 2 of the mean.
set leaf_arrivals [dict create]
set registers {}
foreach net $tree {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm QN] ne "NULL"} {
      set arrival [clock_arrival "[$inst getName]/CLK"]
      lappend registers [list $iterm $net $arrival]
      dict lappend leaf_arrivals [$net getName] $arrival
    }
  }
}
set total 0.0
foreach item $registers {
  set total [expr {$total + [lindex $item 2]}]
}
set register_mean [expr {$total / [llength $registers]}]
set late_moved 0
foreach item $registers {
  lassign $item iterm net arrival
  if {$arrival - $register_mean <= $late_register_margin} {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  dict for {name arrivals} $leaf_arrivals {
    set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {abs($leaf_mean - $register_mean) > $late_register_margin / 2.0} {
      continue
    }
    set leaf [$block findNet $name]
    set driver [driver_of $leaf]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance <= $bank_feed_distance && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $leaf $distance]
    }
  }
  if {$best eq ""} {
    puts [format "clock: %s at %.1f ps has no tree net near the mean within reach" [[$iterm getInst] getName] $arrival]
    continue
  }
  $iterm disconnect
  $iterm connect [lindex $best 0]
  incr late_moved
  puts [format "clock: %s moved from %.1f ps to %s" [[$iterm getInst] getName] $arrival [[lindex $best 0] getName]]
}
estimate_parasitics -placement
puts [format "clock: %d late registers moved, mean %.1f ps" $late_moved $register_mean]


# root delay
# The detector front end, the DMA and the AXI4-Lite master are clocked at the insertion-delay cap, so the whole
# tree is delayed at the clock pin, ahead of the lite_clk phase register, until the mean arrival of the top's
# registers nears root_clock_mean. The lead that the port constraints then add stays small. Stages go in while
# the next one, as long as the last, still fits.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_net [[$block findBTerm core_clk] getNet]
set ::clock_tree_built 1
set slow [lindex $::corners 0]
set before [mean_clock_arrival core_clk $slow]
set mean $before
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set location [list [expr {$pin_x / double($dbu) + 2.0}] [expr {$pin_y / double($dbu)}]]
set stage_delay 0.0
set stages 0
while {$mean + $stage_delay <= $root_clock_mean && $stages < 16} {
  set loads [lmap iterm [$port_net getITerms] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell $root_clock_cell -load_pins $loads -location $location \
    -buffer_name root_clock_delay_$stages -net_name root_clock_$stages
  estimate_parasitics -placement
  set later [mean_clock_arrival core_clk $slow]
  set stage_delay [expr {$later - $mean}]
  set mean $later
  incr stages
}
puts [format "clock: %d root stages take the mean register arrival from %.1f to %.1f ps" $stages $before $mean]
