# How a timer reads a port delay that counts from a reference register (-reference_pin): loads a level and
# its committed constraints as the hand-off check does (scripts/handoff_timing.tcl, with its port record),
# then reports the setup and hold check at each port of TRACE_PORTS with the clock paths expanded, so that
# the capture clock's arrival at the reference register and any clock reconvergence credit can be read.
# Environment: that of handoff_timing.tcl, plus TRACE_PORTS (port names) and TRACE (the report file).
set trace_ports $::env(TRACE_PORTS)
set trace_file $::env(TRACE)
source [file dirname [file normalize [info script]]]/handoff_timing.tcl

set missing [lmap port $trace_ports {expr {[llength [get_ports -quiet $port]] ? [continue] : $port}}]
if {[llength $missing]} {
  error "trace: $::env(LEVEL) has no port [join $missing {, }]"
}
set report [open $trace_file w]
close $report
foreach port $trace_ports {
  foreach side {max min} {
    report_checks -to [get_ports $port] -path_delay $side -format full_clock_expanded -digits 2 >> $trace_file
  }
}
puts "trace: $::env(LEVEL) [llength $trace_ports] ports reported in $trace_file"
