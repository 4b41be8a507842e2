source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/1200_lp/sram_gates.tcl

load_stage 3_place.odb
hook cts

# SRAM clock gates off the tree
# The tree builder would take each SRAM's clock gate as a register clock pin, and the macro behind the gate and
# its buffer would then be clocked about 90 ps after its registers. The gates' clock pins are taken off before
# the tree and fed from it afterwards. Buffers that placement put between a gate and its macro go, and the
# stage adds its own where the macro's pin needs one.
set block [ord::get_db_block]
set db [ord::get_db]
set sram_gates {}
foreach macro [sram_macros] {
  lassign [sram_clock_source $macro] gate buffers
  if {$gate eq ""} {
    error "cts: [$macro getName] has no clock gate in front of its clock pin"
  }
  foreach buffer [lreverse $buffers] {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    puts "cts: [$buffer getName] taken out between [$gate getName] and [$macro getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  [$gate findITerm CLK] disconnect
  lappend sram_gates [list $macro $gate]
}

# tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -max_slew $cts_max_slew -sink_clustering_enable -balance_levels {*}$cts_options
set_propagated_clock [all_clocks]

# ungated tree nets, from the clock pin through the tree's buffers
set tree {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

# gates at their macros' pins
# Each gate is moved beside its macro's clock pin, so that it drives no long wire, and is fed first from the
# input net of the leaf buffer nearest to it, which gives its path to the pin a delay to plan the final feed
# with. An SRAM clock pin loads as much as forty flops, so where the gate alone leaves the pin a slower edge
# than the tree gives its registers, a buffer of the macro's own stands at the pin behind the gate.
set leaves {}
foreach net $tree {
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
      break
    }
  }
}
set dbu [$block getDefUnits]
foreach item $sram_gates {
  lassign $item macro gate
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set moved [expr {[gate_pin_distance $gate $macro] / double($dbu)}]
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  [$gate findITerm CLK] connect $feed
  estimate_parasitics -placement
  set macro_pin [get_pins [$macro getName]/clk]
  set slew [get_property $macro_pin slew_max]
  set buffered ""
  if {$slew > $cts_max_slew} {
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "[$macro getName]_clock_buffer"]
    set clock_net [odb::dbNet_create $block "[$macro getName]_clock"]
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$macro findITerm clk] disconnect
    [$macro findITerm clk] connect $clock_net
    [$buffer findITerm Y] connect $clock_net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set buffered [format ", %s takes it to %.1f ps" [$buffer getName] [get_property $macro_pin slew_max]]
  }
  puts [format "cts: %s moved %.1f um to its macro's pin, fed from %s, slew %.1f ps at the pin%s" [$gate getName] \
    $moved [$feed getName] $slew $buffered]
}

# level's own clock hookup
# The top's bank clocks are placed by release 2.1's version of the level's clock stage, which taps the banks'
# gates.
if {[file exists $flow_dir/$level/clock.tcl]} {
  source $flow_dir/1200_lp/bank_clock.tcl
}
global_connect
detailed_placement

# constraints behind the tree
estimate_parasitics -placement
read_constraints 1

# gate feeds in the partitions
# A gate's clock pin is moved to the ungated tree net, within gate_feed_distance of the gate, whose arrival at
# the slow corner puts the macro's pin closest to the mean arrival of its clock's registers without passing it
# by more than the tolerance. Delay cells then trim the pin, as release 2.0 trimmed it in front of the macro's
# buffer, never past the tolerance. A gate that no tree net nearby clocks early enough stops the stage.
if {![file exists $flow_dir/$level/clock.tcl]} {
  set slow [lindex $corners 0]
  lassign [arrival_spread [register_clock_pins core_clk] $slow] register_mean
  set gate_feed_distance 30.0
  set gate_delay_cells [list $sram_clock_delay_cell BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R]
  foreach item $sram_gates {
    lassign $item macro gate
    set name [$macro getName]
    set gate_pin [get_pins [$gate getName]/CLK]
    set macro_pin [get_pins $name/clk]
    set path_delay [expr {[corner_arrival $macro_pin $slow] - [corner_arrival $gate_pin $slow]}]
    set target [expr {$register_mean - $path_delay}]

    # Tree nets whose pins span a box within gate_feed_distance of the gate, by their driver's arrival. The new
    # branch joins a net's wires where they pass nearest to the gate, which lies inside that box.
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    set candidates {}
    foreach net $tree {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      set driver [net_driver $net]
      if {![llength $xs] || $driver eq ""} {
        continue
      }
      set distance [expr {(max(0, [tcl::mathfunc::min {*}$xs] - $gate_x, $gate_x - [tcl::mathfunc::max {*}$xs])
        + max(0, [tcl::mathfunc::min {*}$ys] - $gate_y, $gate_y - [tcl::mathfunc::max {*}$ys])) / double($dbu)}]
      if {$distance > $gate_feed_distance} {
        continue
      }
      set arrival [corner_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $slow]
      if {$arrival ne "" && $arrival <= $target + $sram_clock_tolerance / 2.0} {
        lappend candidates [list $net [expr {abs($target - $arrival)}]]
      }
    }

    # the nets nearest to the target are tried in turn, since the new branch's wire adds to the estimate
    set net ""
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 3] {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [lindex $candidate 0]
      estimate_parasitics -placement
      set arrival [corner_arrival $macro_pin $slow]
      if {$arrival - $register_mean <= $sram_clock_tolerance} {
        set net [lindex $candidate 0]
        break
      }
    }
    if {$net eq ""} {
      error [format "cts: no ungated tree net within %s um of %s puts %s within %s ps of %.1f ps" \
        $gate_feed_distance [$gate getName] $name $sram_clock_tolerance $register_mean]
    }

    lassign [trim_sram_clock $gate $macro $register_mean $sram_clock_tolerance $gate_delay_cells] stages arrival
    puts [format "cts: %s %s %.1f ps from %s after %d delay stages, gate and buffer %.1f ps, registers %.1f ps (mean)" \
      $name $slow $arrival [$net getName] $stages $path_delay $register_mean]
  }
}

report_clock_skew -digits 1
report_stage 4_1_tree

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 4_cts

report_sram_gates cts
save_stage 4_cts.odb
