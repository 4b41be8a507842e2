proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sram_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    error "sram gates: no instance of $::sram_masters"
  }
  return $macros
}

# {gate buffers}: the clock gate that drives the macro's clock pin and the buffers between them, nearest the
# gate first, or an empty gate where the clock pin is driven otherwise. The gate is found from the pin, not by
# name, so that a stage which cuts a gate out of the clock path or feeds the macro around it shows.
proc sram_clock_source {macro} {
  set net [[$macro findITerm clk] getNet]
  set buffers {}
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      return [list $inst [lreverse $buffers]]
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list "" [lreverse $buffers]]
}

# distance from a gate to its macro's clock pin, in database units
proc gate_pin_distance {gate macro} {
  lassign [$gate getLocation] gate_x gate_y
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  return [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]
}

# the wrapper that holds a macro, by the macro's flat name
proc wrapper_of {inst} {
  return [regsub {\.[^.]+$} [$inst getName] {}]
}

# late rising arrival of a clock at a pin in one corner, in ps, or empty
proc corner_arrival {pin corner {clock core_clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# the clock pins of a clock's registers, without SRAMs, partitions and clock gates, which are no sinks of the
# tree
proc register_clock_pins {clock} {
  set pins {}
  set macros [concat $::sram_masters [partition_masters]]
  foreach cell [all_registers -edge_triggered -clock $clock] {
    if {[get_property $cell ref_name] in $macros || [llength [get_pins -quiet [get_full_name $cell]/GCLK]]} {
      continue
    }
    lappend pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
  return $pins
}

# {mean earliest latest} of the arrivals at some clock pins in one corner, in ps
proc arrival_spread {pins corner {clock core_clk}} {
  set arrivals {}
  foreach pin $pins {
    set arrival [corner_arrival $pin $corner $clock]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# clock pins of the registers that drive a macro's inputs
proc input_register_pins {macro} {
  set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins [$macro getName]/clk]]
  set pins {}
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/CLK]
  }
  return $pins
}

# a delay cell in front of a gate's clock pin, placed at the gate, and the same taken out again
proc add_gate_delay {gate cell} {
  set block [ord::get_db_block]
  set location [lmap value [$gate getLocation] {expr {$value / double([$block getDefUnits])}}]
  set name [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_delay
  set delay [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins [$gate getName]/CLK] \
    -location $location -buffer_name $name -net_name $name]]]
  estimate_parasitics -placement
  return $delay
}

proc remove_gate_delay {gate delay} {
  set input_net [[$delay findITerm A] getNet]
  set output_net [[$delay findITerm Y] getNet]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $input_net
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
}

# A macro's clock pin trimmed towards its target at the slow corner by delay cells in front of its gate, one
# stage at a time while the pin lies more than the tolerance ahead of the target. A stage of the first cell is
# about 35 ps there, so each stage is tried as every cell in the list and keeps the one that lands the pin
# nearest to the target without passing it by more than the tolerance, or is taken out again where none lands
# nearer than the pin already is. Returns the stages and the pin's arrival.
proc trim_sram_clock {gate macro target tolerance cells} {
  set db [ord::get_db]
  set slow [lindex $::corners 0]
  set macro_pin [get_pins [$macro getName]/clk]
  set arrival [corner_arrival $macro_pin $slow]
  set stages 0
  while {$target - $arrival > $tolerance && $stages < 8} {
    set delay [add_gate_delay $gate [lindex $cells 0]]
    set best ""
    foreach cell $cells {
      $delay swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set later [corner_arrival $macro_pin $slow]
      if {$later - $target <= $tolerance && abs($later - $target) < abs($arrival - $target)
          && ($best eq "" || abs($later - $target) < abs([lindex $best 1] - $target))} {
        set best [list $cell $later]
      }
    }
    if {$best eq ""} {
      remove_gate_delay $gate $delay
      break
    }
    $delay swapMaster [$db findMaster [lindex $best 0]]
    estimate_parasitics -placement
    set arrival [lindex $best 1]
    incr stages
  }
  return [list $stages $arrival]
}

# worst slack at a pin in one corner, in ps, or empty where no path ends there
proc pin_slack {pin side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -to $pin -corner $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the port that a pin's net comes from through buffers and pairs of inverters, or empty
proc port_behind {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "" : [$bterm getName]}]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName] match kind]} {
      return ""
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc format_ps {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# Each SRAM gate's fanout, its enable's setup at the slow corner and hold at the fast one, and each SRAM clock
# pin's arrival against the registers of its clock and those that drive its inputs, in every corner loaded.
# A gate that drives nothing, a gate whose output reaches more than its macro's clock pin through one buffer,
# or a macro clocked around its own gate fails the stage.
proc report_sram_gates {stage} {
  set block [ord::get_db_block]
  set faults {}
  set registers [register_clock_pins core_clk]
  foreach corner $::corners {
    dict set spreads $corner [arrival_spread $registers $corner]
  }
  foreach macro [sram_macros] {
    set name [$macro getName]
    lassign [sram_clock_source $macro] gate buffers
    if {$gate eq "" || [string first "[wrapper_of $macro]." [$gate getName]] != 0} {
      lappend faults "$name is clocked around its gate"
      puts "$stage gates: $name clock pin not driven through a gate of its wrapper"
      continue
    }
    set loads {}
    set net [[$gate findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {[llength $buffers] > 1 || [llength $loads] != 1} {
      lappend faults "[$gate getName] drives [llength $loads] pins through [llength $buffers] buffers"
    } elseif {[llength $buffers] == 1} {
      set buffer_loads [lmap iterm [[[[lindex $buffers 0] findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
      }]
      if {[llength $buffer_loads] != 1} {
        lappend faults "[[lindex $buffers 0] getName] drives [llength $buffer_loads] pins"
      }
      lappend loads "-> [join $buffer_loads { }]"
    }
    set feed [[$gate findITerm CLK] getNet]
    set slow [lindex $::corners 0]
    set enable_setup [pin_slack [get_pins [$gate getName]/ENA] max $slow]
    puts [format "%s gates: %s fans out to %s, clock from %s, enable setup %s ps (%s), hold %s ps (%s)" \
      $stage [$gate getName] [join $loads { }] [expr {$feed eq "NULL" ? "nothing" : [$feed getName]}] \
      [format_ps $enable_setup] $slow \
      [format_ps [pin_slack [get_pins [$gate getName]/ENA] min [lindex $::corners end]]] [lindex $::corners end]]

    # an enable with no timed path is constant or cut, so the gate no longer follows the select
    if {$enable_setup eq ""} {
      lappend faults "[$gate getName] has no timed path to its enable"
    } elseif {$enable_setup < 0} {
      lappend faults [format "%s enable misses setup by %.1f ps at %s" [$gate getName] [expr {-$enable_setup}] $slow]
    }
    if {[port_behind [$gate findITerm SE]] ne "scan_en"} {
      lappend faults "[$gate getName] test enable is not on scan_en"
    }

    set inputs [input_register_pins $macro]
    foreach corner $::corners {
      lassign [dict get $spreads $corner] mean earliest latest
      lassign [arrival_spread $inputs $corner] input_mean input_earliest input_latest
      set arrival [corner_arrival [get_pins $name/clk] $corner]
      if {$arrival eq ""} {
        lappend faults "$name has no clock arrival at $corner"
        continue
      }
      puts [format "%s gates: %s %s clock %s ps, registers mean %s earliest %s latest %s ps, input registers %s to %s ps" \
        $stage $name $corner [format_ps $arrival] [format_ps $mean] [format_ps $earliest] [format_ps $latest] \
        [format_ps $input_earliest] [format_ps $input_latest]]

      # A bank is clocked ahead of the registers that feed it, for its input hold. A partition's SRAM lands with
      # its registers, since a later pin would pass the insertion cap and skew flat and miss its input hold.
      # A bank behind its inputs at the slow corner, where its tap is chosen, fails; a short lead elsewhere is
      # listed, since hold repair makes it up at the bank's inputs.
      if {[info exists ::bank_clock_lead]} {
        if {$input_earliest eq ""} {
          lappend faults "$name has no input register with a clock arrival at $corner"
        } elseif {$corner eq $slow && $arrival > $input_earliest} {
          lappend faults [format "%s clocked %.1f ps after its earliest input register at %s" \
            $name [expr {$arrival - $input_earliest}] $corner]
        } elseif {$input_earliest - $arrival < $::bank_clock_lead - $::bank_clock_tolerance} {
          puts [format "%s gates: %s leads its earliest input register by %.1f ps at %s, short of %s ps" \
            $stage $name [expr {$input_earliest - $arrival}] $corner $::bank_clock_lead]
        }
      } elseif {$corner eq $slow && $arrival - $mean > $::sram_clock_tolerance} {
        lappend faults [format "%s clocked %.1f ps after its registers' mean at %s, over %s ps" \
          $name [expr {$arrival - $mean}] $corner $::sram_clock_tolerance]
      }
    }
  }

  # a gate of an SRAM wrapper that reaches no macro
  set wrappers [lmap macro [sram_macros] {wrapper_of $macro}]
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [regsub {\.[^.]+\.[^.]+$} [$inst getName] {}] ni $wrappers} {
      continue
    }
    set net [$output getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? 1 : [continue]}
    }]]}]
    if {$loads == 0} {
      lappend faults "[$inst getName] drives nothing"
    }
  }

  if {[llength $faults]} {
    error "$stage gates: [join $faults {; }]"
  }
  puts "$stage gates: [llength [sram_macros]] SRAM clocks each through its own gate"
}
