set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_span [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# region-sum SRAMs
# Every accepted event is added into a sum by a read and a write, so the two SRAMs are stacked in one column
# a third of the way in, their pins facing west to the receive logic. The packer reads them from the east.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
set sram_width 14.63
set sram_height 6.0
set stack_height [expr {[llength $srams] * $sram_height + ([llength $srams] - 1) * $sram_gap}]
set sram_x [snap_down [expr {$core_left + $sram_column * $core_span}] 0.054]
set sram_y [snap_down [expr {($core_bottom + $core_top - $stack_height) / 2.0}] 0.048]
foreach name $srams {
  place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  create_blockage -region [list [expr {$sram_x - $sram_halo}] [expr {$sram_y - $sram_halo}] \
    [expr {$sram_x + $sram_width + $sram_halo}] [expr {$sram_y + $sram_height + $sram_halo}]]
  set sram_y [snap_down [expr {$sram_y + $sram_height + $sram_gap}] 0.048]
}

# pin sides
# Events and registers enter from the engine's west edge. Ring writes, jobs, band reads and results leave east
# across the ring. Clocks, resets and scan come from the clock channel on the north edge.
set west_ports {}
set east_ports {}
set north_ports {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(ev|csr)_} $name]} {
    lappend west_ports $name
  } elseif {[regexp {^(ring_wr|job|band|res)_} $name]} {
    lappend east_ports $name
  } else {
    lappend north_ports $name
  }
}
set_io_pin_constraint -pin_names [lsort -dictionary $west_ports] -region left:*
set_io_pin_constraint -pin_names [lsort -dictionary $east_ports] -region right:*
set_io_pin_constraint -pin_names [lsort -dictionary $north_ports] -region top:*

# event ready register
# ev_tready must hold until the detector's edge at the insertion-delay cap and reach the detector within the
# engine's budget, so its register stands in a strip along the west edge, beside the event pins.
set ready_region [odb::dbRegion_create $block ev_tready_register]
$ready_region setRegionType INCLUSIVE
odb::dbBox_create $ready_region [$core xMin] [$core yMin] [expr {[$core xMin] + round(5.0 * $dbu)}] [$core yMax]
set ready_group [odb::dbGroup_create $ready_region ev_tready_register]
set ready_count 0
foreach inst [$block getInsts] {
  if {[string match {u_receive.ev_tready*} [string map {\\ {}} [$inst getName]]]} {
    $ready_group addInst $inst
    incr ready_count
  }
}
if {$ready_count != 1} {
  error "ingest floorplan: expected one ev_tready register, found $ready_count"
}
