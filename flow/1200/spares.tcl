# Spare cells for metal-only fixes: about one cell in a hundred, in groups spread evenly over the core. Each
# group holds the gates below and a scan flop, with every input tied low by the group's own tie cell. The flop
# is clocked from the ungated clock net, so the tree takes it in, and it stays out of the scan chains.
set spare_group {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

proc add_spare_cells {share clock_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr logic
    }
  }
  set per_group [expr {[llength $::spare_group] + 1}]
  set groups [expr {max(1, int(round($logic * $share / $per_group)))}]

  set core [$block getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set columns [expr {max(1, int(ceil(sqrt($groups * double($width) / $height))))}]
  set rows [expr {int(ceil(double($groups) / $columns))}]
  set clock_net [[$block findBTerm $clock_port] getNet]

  set made 0
  for {set group 0} {$group < $groups} {incr group} {
    set x [expr {[$core xMin] + int(($group % $columns + 0.5) * $width / $columns)}]
    set y [expr {[$core yMin] + int(($group / $columns + 0.5) * $height / $rows)}]
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    set index 0
    foreach name $::spare_group {
      set inst [odb::dbInst_create $block [$db findMaster $name] spare_${group}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      lappend cells $inst
      incr index
    }
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      incr made
    }
  }
  global_connect
  detailed_placement
  puts "spares: $made cells in $groups groups of $per_group, against $logic logic cells"
}
