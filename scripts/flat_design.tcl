set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP)
set reports [file normalize $::env(REPORTS)]
file mkdir $reports

# Each level brings its final netlist and its own parasitics for this corner, as "level netlist spef".
set levels {}
foreach {level netlist spef} $::env(LEVELS) {
  foreach file [list $netlist $spef] {
    if {![file readable $file]} {
      error "flat: $level has no readable $file"
    }
  }
  lappend levels [list $level $netlist $spef]
}

# libraries of the corner, every threshold flavour
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_*VT_${corner}_nldm_*.lib*]]
set libraries [lsearch -all -inline -not $libraries *FAKE*]
if {[llength $libraries] < 15} {
  error "flat: found [llength $libraries] $corner libraries, expected 15"
}
foreach file $libraries {
  read_liberty $file
}

# The SRAM views are typical only, so every corner reads the same file.
set srams {fakeram_256x64 fakeram7_256x32 fakeram7_64x28}
foreach name $srams {
  read_liberty $platform/lib/NLDM/$name.lib
}

# A hand-off netlist holds every level in one file, which is read once.
set netlists {}
foreach item $levels {
  if {[lindex $item 1] ni $netlists} {
    lappend netlists [lindex $item 1]
  }
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# parasitics, the top's own and each partition copy's with its instance path
foreach item $levels {
  lassign $item level netlist spef
  if {$level eq $top} {
    read_spef $spef
    continue
  }
  set copies [get_cells -filter "ref_name == $level" *]
  if {[llength $copies] == 0} {
    error "flat: no instance of $level in $top"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $spef
  }
}

# The constraints measure the neighbours' lead from the flat clock arrivals, so they are read after the
# wires. The top's parasitics are read again after them, because a port load set later is timed wrongly
# until then.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach item $levels {
  lassign $item level netlist spef
  if {$level eq $top} {
    read_spef $spef
  }
}

# The top's constraints derate only its own SRAMs; the partitions' SRAMs have typical views alone too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_check [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
