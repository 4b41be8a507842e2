set block [ord::get_db_block]
set dbu [$block getDefUnits]

# bank clocks
# A bank needs 55 ps of hold at its inputs, more than the clock-to-output of the registers beside it, so a bank
# clocked with those registers took a delay cell or more on most of its 74 inputs, in the crossbar channels.
# Each bank's clock buffer is therefore fed from the ungated tree net whose arrival puts the bank
# bank_clock_lead ps ahead of the registers that feed it. The bank's read path to its output register gains
# the same time, and the bank's own setup (50 ps) is met by a wide margin.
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
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend banks $inst
  }
}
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

# The bank leads the earliest register that drives any of its inputs. Its write data registers sit behind a
# clock gate of their own and were clocked 40 ps before its address register.
set moved 0
foreach inst $banks {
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
  set buffer [[driver_of [[$inst findITerm clk] getNet]] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "clock: [$inst getName] has no clock buffer of its own"
  }
  set buffer_delay [expr {[clock_arrival "[$inst getName]/clk"] - [clock_arrival "[$buffer getName]/A"]}]
  set target [expr {$register_arrival - $bank_clock_lead - $buffer_delay}]
  # The tap is taken at a load pin of a tree net beside the bank's buffer, where that net's arrival is known.
  # A tap far away would add wire delay, which does not shrink at the fast corner as the cells' delay does.
  lassign [$buffer getLocation] buffer_x buffer_y
  set best ""
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
      if {!$found || $distance > $bank_feed_distance} {
        continue
      }
      set arrival [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set miss [expr {abs($arrival - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $net $miss $arrival]
      }
    }
  }
  if {$best eq ""} {
    error "clock: no ungated tree net within $bank_feed_distance um of [$buffer getName]"
  }
  lassign $best net miss arrival
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net

  # A tap well ahead of the target gets delay cells in front of the bank's buffer, because the earliest bank
  # sets the flat skew.
  set stages 0
  set delay_name [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]_clock_delay
  while {$target - $arrival > $bank_clock_tolerance && $stages < 4} {
    insert_buffer -buffer_cell $bank_clock_delay_cell -load_pins [get_pins [$buffer getName]/A] \
      -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
      -buffer_name $delay_name -net_name $delay_name
    estimate_parasitics -placement
    set arrival [clock_arrival "[$buffer getName]/A"]
    incr stages
  }
  incr moved
  puts [format "clock: %s from %s at %.1f ps after %d delay stages, its register %s at %.1f ps" [$inst getName] \
    [$net getName] [expr {$arrival + $buffer_delay}] $stages [$register getName] $register_arrival]
}
if {$moved == 0} {
  error "clock: no bank found"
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
