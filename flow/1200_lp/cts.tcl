source [file join [file dirname [info script]] .. 1200 cts.tcl]

# spare flops on the clock root
# The spare flops join the tree as sinks, so that it balances them with the registers. Release 2.0 hung them
# on leaves of the built tree, where one of them was the latest clock pin.
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
set joined 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match spare_* [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  $clock connect $root
  $inst setDoNotTouch 1
  incr joined
}
if {!$joined} {
  error "spares: no spare flop found"
}
puts "spares: $joined spare flops on the core_clk root ahead of the tree"
