set scripts [file dirname [file normalize [info script]]]
set handoff_level $::env(LEVEL)
set handoff_mode $::env(MODE)
set handoff_corner $::env(CORNER)
set handoff_role [dict get {SS slow TT typical FF fast} $handoff_corner]
set platform $::env(FLOW_HOME)/platforms/asap7

# Constraints that count from the mean clock arrival, or from the neighbours' lead, read the corner as the
# sign-off command gives it.
foreach {name value} [list SIGNOFF_MODE $handoff_mode SIGNOFF_CORNER $handoff_corner SIGNOFF_ROLE $handoff_role] {
  set ::$name $value
  set ::env($name) $value
}

# A level with partitions is loaded as the flat run loads it, so that its constraints resolve exactly as they
# did there. A partition is loaded as the sign-off command loads it: parasitics read before the constraints,
# whose mean arrival and lead need them, and again after, since the constraints set the loads.
if {[llength $::env(LEVELS)] > 3} {
  set ::env(TOP) $handoff_level
  source $scripts/flat_design.tcl
} else {
  lassign $::env(LEVELS) name netlist spef
  set srams {fakeram_256x64 fakeram7_256x32 fakeram7_64x28}
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach name $srams {
    read_lef $platform/lef/$name.lef
  }
  set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_*VT_${handoff_corner}_nldm_*.lib*]]
  set libraries [lsearch -all -inline -not $libraries *FAKE*]
  if {[llength $libraries] < 15} {
    error "handoff: found [llength $libraries] $handoff_corner libraries, expected 15"
  }
  foreach file [concat $libraries [lmap name $srams {string cat $platform/lib/NLDM/$name.lib}]] {
    read_liberty $file
  }
  read_verilog $netlist
  link_design $handoff_level
  read_spef $spef
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  read_spef $spef
}

# The hand-off constraints must stand without the sign-off command's helper.
if {![info exists ::env(WRITE_SDC)] && ([namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne "")} {
  error "handoff: $::env(SDC) needs the sign-off command's helper"
}

# clock arrival at a reference pin
# The rising edge at the pin from the clock's rising edge, early (min) or late (max), in ps after that edge.
proc reference_arrival {pin clock side} {
  set found {}
  foreach vertex [sta::Pin_vertices $pin] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
        lappend found [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    error "handoff: no rising edge of $clock reaches [get_full_name $pin]"
  }
  set edge [sta::time_sta_ui [[lindex [get_clocks $clock] 0] time rise]]
  return [expr {[tcl::mathfunc::$side {*}$found] - $edge}]
}

# one delay command as written by write_sdc: {value clock options reference ports}
proc parse_delay {command arguments} {
  set value [lindex $arguments 0]
  set ports [lindex $arguments end]
  set clock ""
  set reference ""
  set options {}
  for {set index 1} {$index < [llength $arguments] - 1} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
      }
      -reference_pin {
        set reference [lindex $arguments [incr index]]
      }
      -add_delay {}
      -clock_fall - -rise - -fall - -min - -max {
        lappend options $word
      }
      default {
        error "handoff: $command with $word can't be written as a plain delay"
      }
    }
  }
  return [list $value $clock $options $reference $ports]
}

# The constraints as the timer holds them, with each delay that has a reference pin written as a number: the
# budget plus that pin's clock arrival for an input, less it for an output. The sign-off command's timer takes
# the late arrival for -max and the early one for -min. Where a timer reads an output's reference pin the other
# way round, or credits clock reconvergence pessimism against it, the ports' slacks show it, and the delays are
# then set from them (handoff_views.py adjust).
proc write_constraints {raw output} {
  global handoff_level handoff_mode handoff_corner handoff_role

  # arrivals are searched before they are read
  worst_slack -max

  # write_sdc names objects by query, which a safe interpreter turns back into names
  set reader [interp create -safe]
  foreach kind {ports pins clocks} {
    $reader eval [list proc get_$kind {args} {return [lindex $args end]}]
  }
  $reader eval {
    proc set_input_delay {args} {return [list set_input_delay $args]}
    proc set_output_delay {args} {return [list set_output_delay $args]}
  }

  set input [open $raw]
  regsub -all {\\\n\s*} [read $input] " " text
  close $input

  set kept {}
  set groups [dict create]
  set references [dict create]
  set position -1
  foreach line [split $text \n] {
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
      lappend kept $line
      continue
    }
    if {$position < 0} {
      set position [llength $kept]
    }
    lassign [$reader eval $line] command arguments
    lassign [parse_delay $command $arguments] value clock options reference ports
    if {"-clock_fall" in $options} {
      error "handoff: $line counts from a falling edge at its reference pin"
    }
    set pin [get_pins $reference]
    set edges [lsearch -all -inline -regexp $options {^-(rise|fall)$}]
    set sides [lsearch -all -inline -regexp $options {^-(min|max)$}]
    if {![llength $sides]} {
      set sides {-min -max}
    }
    foreach side $sides {
      set arrival [reference_arrival $pin $clock [expr {$side eq "-max" ? "max" : "min"}]]
      dict set references $clock $reference [expr {$side eq "-max" ? "late" : "early"}] $arrival
      set plain [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      set key [list $command [format %.3f [expr {abs($plain) < 0.0005 ? 0.0 : $plain}]] $clock [concat $edges $side]]
      dict lappend groups $key {*}$ports
    }
  }
  interp delete $reader
  if {$position < 0} {
    set position [llength $kept]
  }

  set delays {}
  dict for {key ports} $groups {
    lassign $key command plain clock options
    lappend delays [format {%s %s -clock [get_clocks {%s}] %s -add_delay -source_latency_included [get_ports {%s}]} \
      $command $plain $clock [join $options] [join [lsort -dictionary -unique $ports]]]
  }
  set kept [linsert $kept $position {*}$delays]

  set file [open $output w]
  puts $file "# $handoff_level constraints in $handoff_mode mode at $handoff_corner, written by scripts/handoff_timing.tcl"
  puts $file "# from $::env(SDC) on the signed-off layout with the clock tree built, in ps and fF."
  puts $file "# Every port delay counts from its clock's edge at the clock pin, source latency included: the budget"
  puts $file "# plus (inputs) or less (outputs) the clock arrival at the register that the budget counts from."
  dict for {clock pins} $references {
    dict for {pin arrivals} $pins {
      set text [lmap {side arrival} $arrivals {format "%s %.3f ps" $side $arrival}]
      puts $file "# $clock arrives at $pin [join $text {, }]."
    }
    if {![catch {mean_clock_arrival $clock} mean]} {
      puts $file [format "# %s: mean arrival at the registers %.3f ps." $clock $mean]
    }
  }
  if {[info exists ::neighbour_latency] && [info exists ::neighbour_scale]} {
    set scale [dict get $::neighbour_scale $handoff_role]
    puts $file [format "# The engine's neighbours are clocked %.3f ps after its clock pin in this corner (%.1f ps at SS, scaled by %s)." \
      [expr {$::neighbour_latency * $scale}] $::neighbour_latency $scale]
  } else {
    puts $file "# The constraints of this mode time no port against a neighbour's clock."
  }
  puts $file [join $kept \n]
  close $file
}

# figures and the worst slack at every port
proc record {file} {
  global handoff_level handoff_mode handoff_corner
  set out [open $file w]
  puts $out "level $handoff_level mode $handoff_mode corner $handoff_corner constraints $::env(SDC)"
  puts $out [format "worst setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]
  foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    set slacks [lmap side {max min} {
      set slack [get_property [get_ports $port] slack_$side]
      expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.3f $slack] : "none"}
    }]
    puts $out "port $port setup [lindex $slacks 0] hold [lindex $slacks 1]"
  }
  close $out
}

if {[info exists ::env(WRITE_SDC)]} {
  set raw [file rootname $::env(RECORD)].raw.sdc
  write_sdc -no_timestamp -digits 3 $raw
  write_constraints $raw $::env(WRITE_SDC)
}
record $::env(RECORD)
puts "handoff: $handoff_level $handoff_mode $handoff_corner recorded in $::env(RECORD)"
