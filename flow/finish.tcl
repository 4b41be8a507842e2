source [file dirname [file normalize [info script]]]/common.tcl

# the last routed database, which a speed grade's flow may name
load_stage [expr {[info exists ::env(FINISH_START)] ? $::env(FINISH_START) : "5_eco.odb"}] 1
hook finish

# fill
# Each threshold flavour has its own implant, so gaps are filled with cells of every flavour in use.
set fillers {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# checks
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
report_clock_skew -digits 1
report_stage 6_final
report_clock_min_period

# static drop from the M6 pins
# This is an estimate on the timer's default activity with the SRAMs at their planned power. Sign-off's own
# run takes the workload's activity.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power -corner ss
  }
}
report_power -corner ss

# The platform gives M8 and M9 no resistance, and the drop analysis stops on a grid that uses them, so they
# take the extraction rules' values.
if {[info exists supply_layer_rc]} {
  foreach {layer resistance} $supply_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
analyze_power_grid -net VDD -corner ss -source_type FULL -voltage_file $results/reports/ir_vdd.csv
analyze_power_grid -net VSS -corner ss -source_type FULL -voltage_file $results/reports/ir_vss.csv
