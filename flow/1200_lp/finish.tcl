set release_dir [file dirname [info script]]
source [file join $release_dir .. 1200 finish.tcl]
uplevel #0 [list source [file join $release_dir sram_gates.tcl]]

# SRAM gates on the routed wires
# The stage extracts its wires again after the fill, which adds none, so this extraction is not kept.
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
set spef [file join $::results sram_gates.spef]
write_spef $spef
foreach corner $::corners {
  read_spef -corner $corner $spef
}
file delete $spef
report_sram_gates finish
