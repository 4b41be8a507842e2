# Spare cells for metal-only fixes: about one cell in a hundred, in groups spread evenly over the core. Each
# group holds the gates below and a scan flop, with every input tied low by the group's own tie cell, and none
# of them may be touched by repair, which would give each tied pin a tie cell of its own. The flop stays out of
# the scan chains, and it is clocked from the tree once that is built (hang_spare_flops).
set spare_group {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

proc add_spare_cells {share} {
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

  # Groups stand on a grid over the core, at points at least spare_clearance from every macro and partition,
  # so that legalizing does not push them into the channels between macros, where the wires run.
  set core [$block getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set clearance [expr {int($::spare_clearance * [$block getDefUnits])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  set span [expr {5 * [$block getDefUnits]}]
  set points {}
  for {set density 1} {$density <= 64 && [llength $points] < $groups} {incr density} {
    set wanted [expr {$groups * $density}]
    set columns [expr {max(1, int(ceil(sqrt($wanted * double($width) / $height))))}]
    set rows [expr {int(ceil(double($wanted) / $columns))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + int(($column + 0.5) * $width / $columns)}]
        set y [expr {[$core yMin] + int(($row + 0.5) * $height / $rows)}]
        set free 1
        foreach box $macros {
          lassign $box x1 y1 x2 y2
          if {$x + $span >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend points [list $x $y]
        }
      }
    }
  }
  if {[llength $points] < $groups} {
    error "spares: only [llength $points] free places for $groups groups"
  }
  # every group at an even share of the free points, in grid order
  set step [expr {double([llength $points]) / $groups}]

  set made 0
  for {set group 0} {$group < $groups} {incr group} {
    lassign [lindex $points [expr {int(($group + 0.5) * $step)}]] x y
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
        if {[$mterm getName] ne "CLK"} {
          $iterm connect $low
        }
      }
      lappend cells $inst
      incr index
    }
    $low setDoNotTouch 1
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      incr made
    }
  }
  global_connect
  detailed_placement
  puts "spares: $made cells in $groups groups of $per_group, against $logic logic cells"
}

# Each spare flop takes the clock of the nearest register on an ungated leaf of the tree.
proc hang_spare_flops {} {
  set block [ord::get_db_block]
  set leaves {}
  set spares {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
      continue
    }
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $net $x $y]
        break
      }
    }
  }
  if {![llength $leaves]} {
    error "spares: no register on an ungated leaf of the tree"
  }
  foreach spare $spares {
    lassign [$spare getLocation] spare_x spare_y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set clock [$spare findITerm CLK]
    $spare setDoNotTouch 0
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect $best
    $spare setDoNotTouch 1
  }
  puts "spares: [llength $spares] spare flops clocked from the nearest leaf"
}
