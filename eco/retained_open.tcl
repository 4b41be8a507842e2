source [file dirname [file normalize [info script]]]/../flow/common.tcl

# The incoming frame counts in STATUS.RETAINED from its first accepted event, not from any beat at the
# head. The term that sets u_receive.frame_open is replaced, in the same sites, by one that takes the
# sums unit's update strobe (an accepted event that does not stall), and every other cell stays where it is.

read_kit
read_corners {ss ff}
read_db $::env(ECO_START)
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report [open $results/reports/eco_changes.txt w]

proc one_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

# the register behind a net through buffers and inverters, and whether the net carries its stored value
# rather than the complement
proc source_register {net} {
  set inversions 0
  while 1 {
    set inst [driver $net]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^INV} $master]} {
      set net [pin_net $inst A]
      incr inversions
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net && [[$iterm getMTerm] getName] eq "QN"} {
          incr inversions
        }
      }
      return [list [$inst getName] [expr {$inversions % 2 == 0}]]
    } else {
      return {}
    }
  }
}

# the data input of a register whose D is its synchronous reset ANDed with one term
proc reset_gated_term {register} {
  set gate [driver [pin_net $register D]]
  if {![string match AND2* [[$gate getMaster] getName]]} {
    error "eco: [$register getName]/D is driven by [[$gate getMaster] getName], not an AND2"
  }
  set terms {}
  foreach pin {A B} {
    set source [source_register [pin_net $gate $pin]]
    if {![string match {core_reset_n$*} [lindex $source 0]]} {
      lappend terms [pin_net $gate $pin]
    }
  }
  if {[llength $terms] != 1} {
    error "eco: [$register getName]/D has [llength $terms] terms besides the reset"
  }
  return [lindex $terms 0]
}

# find the logic
set frame_open [one_inst {u_receive.frame_open$*}]
set update_read [reset_gated_term [one_inst {u_sums.write_pending$*}]]
set open_term [reset_gated_term $frame_open]
set old_cell [driver $open_term]
if {![string match AO32* [[$old_cell getMaster] getName]]} {
  error "eco: frame_open's term is [[$old_cell getMaster] getName], not an AO32"
}

# The AO32's second product must be frame_open held while no frame completes.
set hold_open [pin_net $old_cell B1]
set not_complete [pin_net $old_cell B2]
if {[source_register $hold_open] ne [list [$frame_open getName] 1]} {
  error "eco: [$old_cell getName]/B1 is not frame_open"
}
if {[lindex [source_register $not_complete] 0] ni [list [[one_inst {u_receive.frame_complete$*}] getName]]
    || [lindex [source_register $not_complete] 1] != 0} {
  error "eco: [$old_cell getName]/B2 is not the inverse of frame_complete"
}
puts $report "update strobe [$update_read getName] from [[driver $update_read] getName]"
puts $report "term [$open_term getName] of [$frame_open getName], from [$old_cell getName] ([[$old_cell getMaster] getName])"

# sites of the old cell
set location [$old_cell getLocation]
set orient [$old_cell getOrient]
set old_master [$old_cell getMaster]
set old_nets {}
foreach iterm [$old_cell getITerms] {
  if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
    lappend old_nets [$iterm getNet]
  }
}

global_route -start_incremental

# swap the term
set db [ord::get_db]
set term_master [$db findMaster AO21x1_ASAP7_75t_R]
set fill_master [$db findMaster FILLER_ASAP7_75t_R]
if {[$old_master getWidth] != [$term_master getWidth] + [$fill_master getWidth]} {
  error "eco: the new term and its filler do not fill the old cell's sites"
}
puts $report "removed [$old_cell getName] [$old_master getName] at $location $orient"
odb::dbInst_destroy $old_cell
set new_cell [odb::dbInst_create $block $term_master eco_frame_open_term]
[$new_cell findITerm A1] connect $hold_open
[$new_cell findITerm A2] connect $not_complete
[$new_cell findITerm B] connect $update_read
[$new_cell findITerm Y] connect $open_term
$new_cell setOrient $orient
$new_cell setLocation {*}$location
$new_cell setPlacementStatus PLACED
puts $report "added [$new_cell getName] [$term_master getName] at [$new_cell getLocation] $orient"

set filler [odb::dbInst_create $block $fill_master eco_frame_open_fill]
$filler setOrient $orient
$filler setLocation [expr {[lindex $location 0] + [$term_master getWidth]}] [lindex $location 1]
$filler setPlacementStatus PLACED
puts $report "added [$filler getName] [$fill_master getName] at [$filler getLocation] $orient"
global_connect

# route the changed nets again
set rerouted {}
foreach net [lsort -unique [concat $old_nets [list $update_read $hold_open $not_complete $open_term]]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts $report "nets routed again: [llength $rerouted] ([join [lsort $rerouted] {, }])"
global_route -end_incremental
set drc_report $results/reports/eco_drc.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {[file size $drc_report] > 0} {
  error "eco: the router left violations, see $drc_report"
}
close $report
hook finish

# checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $results/reports/antenna.rpt

# final files
file mkdir $results/final
save_stage 6_final.odb
write_def $results/final/final.def
write_verilog $results/final/final.v
write_verilog -include_pwr_gnd $results/final/final_pg.v

# timing on extracted wires
extract_for_timing final/final
report_stage 6_final
report_clock_skew -digits 1
foreach corner $corners {
  report_checks -path_delay max -corner $corner -through [get_pins eco_frame_open_term/Y] -format full -digits 1
  report_checks -path_delay min -corner $corner -through [get_pins eco_frame_open_term/Y] -format full -digits 1
}
