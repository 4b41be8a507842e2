source [file dirname [file normalize [info script]]]/flat_design.tcl

set name ${mode}_${corner}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/flat_$name.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $reports/flat_$name.rpt
report_check_types -violators -digits 1 >> $reports/flat_$name.rpt

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
set line [format "flat %-5s %-2s setup %8.1f ps (total %9.1f)  hold %8.1f ps (total %9.1f)" \
  $mode $corner $setup $setup_total $hold $hold_total]
puts $line
set summary [open $reports/flat_$name.txt w]
puts $summary $line
close $summary

# worst setup and hold at each port, by bus
set buses [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  if {$port_name eq "core_clk"} {
    continue
  }
  set bus [regsub {\[\d+\]$} $port_name {}]
  foreach {side property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set key [list $bus $side]
    if {![dict exists $buses $key] || $slack < [lindex [dict get $buses $key] 0]} {
      dict set buses $key [list $slack $port_name]
    }
  }
}
set ports [open $reports/flat_${name}_ports.txt w]
foreach bus [lsort -unique [lmap key [dict keys $buses] {lindex $key 0}]] {
  set fields [list $bus]
  foreach side {setup hold} {
    if {[dict exists $buses [list $bus $side]]} {
      lassign [dict get $buses [list $bus $side]] slack port
      lappend fields [format "%s %8.1f ps at %s" $side $slack $port]
    } else {
      lappend fields "$side unconstrained"
    }
  }
  puts $ports [format "flat %-5s %-2s %-14s %s" $mode $corner {*}[lrange $fields 0 0] [join [lrange $fields 1 end] "  "]]
}
close $ports

if {$setup < 0 || $hold < 0} {
  puts "flat $mode $corner: FAIL, see $reports/flat_$name.rpt"
  exit 1
}
puts "flat $mode $corner: pass"
