set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set results [file normalize $::env(RESULTS)]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $results/reports

source $flow_dir/$level/settings.tcl

# kit files by threshold flavour
proc flavour_libs {corner} {
  set dir $::platform/lib/NLDM
  set date [dict create AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123]
  set corner_tag [string toupper $corner]
  set files {}
  foreach flavour $::vt_flavours {
    foreach group {INVBUF AO OA SIMPLE} {
      lappend files $dir/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_[dict get $date $group].lib.gz
    }
    lappend files $dir/asap7sc7p5t_SEQ_${flavour}VT_${corner_tag}_nldm_220123.lib
  }
  return $files
}

proc read_kit {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $::vt_flavours {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach name $::sram_masters {
    read_lef $::platform/lef/$name.lef
  }
  foreach name [partition_masters] {
    read_lef [file dirname $::results]/$name/final/$name.lef
  }
}

proc partition_masters {} {
  if {[info exists ::partition_masters]} {
    return $::partition_masters
  }
  return {}
}

# the SRAM views are typical only, so every corner reads the same file
proc read_corners {corners} {
  set ::corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [flavour_libs $corner] {
      read_liberty -corner $corner $file
    }
    foreach name $::sram_masters {
      read_liberty -corner $corner $::platform/lib/NLDM/$name.lib
    }
    foreach name [partition_masters] {
      read_liberty -corner $corner [file dirname $::results]/$name/final/${name}_$corner.lib
    }
  }
}

# Behind the tree the constraints take port delays from the mean clock arrival, and clocks are propagated.
proc read_constraints {{clock_tree 0}} {
  set ::sdc_file $::env(SDC_FILE)
  set ::clock_tree_built $clock_tree
  source $::platform/setRC.tcl
  # clock wires are estimated as M5, on which they mostly run and which is far less resistive than the
  # platform's figure
  set_wire_rc -clock -layer $::clock_wire_layer

  # The constraints measure the neighbours' lead from the clock arrivals, so behind the tree the wires are
  # estimated first, and again after the constraints have set the port loads.
  if {$clock_tree} {
    estimate_parasitics -placement
  }
  read_sdc $::sdc_file
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }

  # scan_en is left free in the flow, so the shift paths from QN to SI and the capture paths into the enables
  # get their hold repair too. As in the shift mode, the tester drives it from the registers' mean arrival.
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
  set_dont_use $::dont_use_cells
}

proc load_stage {database {clock_tree 0}} {
  read_kit
  read_corners {ss ff}
  read_db $::results/$database
  read_constraints $clock_tree
}

# Routed wires are extracted once and read back for every corner, since the kit has one set of RC rules.
proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::results/$name.spef
  }
}

proc save_stage {database} {
  write_db $::results/$database
}

proc report_stage {stage} {
  set file $::results/reports/$stage.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  report_design_area
  foreach corner $::corners {
    puts "$stage $corner setup"
    report_checks -path_delay max -corner $corner -format slack_only -digits 1
    puts "$stage $corner hold"
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
  }
  report_tns -digits 1
}

# The router's own steps are kept apart from the flow and sourced where the tool include names a folder.
proc hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
    source $::env(PNR_HOOKS)/$name.tcl
  }
}
