# Spare cell islands
#
# One island stands at each node of an even grid of SPARE_GRID columns by
# rows over the core. A node that falls on no standard-cell row (on a macro
# or its halo) takes the nearest row point that keeps SPARE_SPACING island
# widths from every other island, so that no two islands overlap. Each island
# holds the cells of SPARE_CELLS in one row, centred on its point, and a tie
# cell whose net holds every input of the island low; outputs stay open. Names
# are SPARE_PREFIX, the column and row of the node, and the kind with a count,
# for example spare_x3_y2_nand2_1, with spare_x3_y2_tie and its net
# spare_x3_y2_lo.
#
# The islands are made after the repairs of the placement stage, so that
# scan stitching and those repairs never see them, and the detailed
# placement that follows legalizes them. spare_lock then fixes them in place,
# so that no later legalization moves them, and marks every spare but the
# flops, and every tie net, don't-touch for the repairs. The flops stay free
# of the mark, which the tree builder refuses; their clock pins hang on the
# tie net, so the tree never reaches them.

proc spare_kinds {} {
  set kinds {}
  foreach {kind master count} $::env(SPARE_CELLS) {
    lappend kinds $kind $master $count
  }
  return $kinds
}

proc spare_place_islands {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix $::env(SPARE_PREFIX)
  lassign $::env(SPARE_GRID) columns rows_of_grid
  set core [$block getCoreArea]
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]

  # Masters and the width of one island
  set cells {}
  set width 0
  foreach {kind master_name count} [spare_kinds] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend cells "${kind}_$k" $master
      incr width [$master getWidth]
    }
  }
  set tie_master [$db findMaster $::env(SPARE_TIE)]
  if {$tie_master eq "NULL"} {
    error "spares: no tie master $::env(SPARE_TIE)"
  }
  set tie_pin $::env(SPARE_TIE_PIN)
  lappend cells tie $tie_master
  incr width [$tie_master getWidth]
  set half [expr {$width / 2}]

  set rows [$block getRows]
  set site_width [[lindex $rows 0] getSpacing]
  set spacing [expr {$::env(SPARE_SPACING) * $width}]

  # Take each node that lies on a row first, then move every other node to
  # the nearest row point that holds the island and keeps SPARE_SPACING
  # island widths from every island placed so far
  set places {}
  set moved {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows_of_grid} {incr j} {
      set node_x [expr {[$core xMin] + $core_width * (2 * $i + 1) / (2 * $columns)}]
      set node_y [expr {[$core yMin] + $core_height * (2 * $j + 1) / (2 * $rows_of_grid)}]
      set found 0
      foreach row $rows {
        set box [$row getBBox]
        if {$node_y >= [$box yMin] && $node_y < [$box yMax] &&
            $node_x >= [$box xMin] + $half && $node_x <= [$box xMax] - $half} {
          dict set places "$i $j" [list $node_x $node_y $row $node_x]
          set found 1
          break
        }
      }
      if {!$found} {
        lappend moved [list $i $j $node_x $node_y]
      }
    }
  }
  foreach node $moved {
    lassign $node i j node_x node_y
    set best {}
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMax] - [$box xMin] < $width} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set clamped [expr {min(max($node_x, [$box xMin] + $half), [$box xMax] - $half)}]
      foreach step {0 1 -1 2 -2 3 -3} {
        set x [expr {$clamped + $step * $width}]
        if {$x < [$box xMin] + $half || $x > [$box xMax] - $half} continue
        set distance [expr {hypot($x - $node_x, $y - $node_y)}]
        if {$best ne {} && $distance >= [lindex $best 0]} continue
        set free 1
        dict for {key place} $places {
          lassign $place - - other_row other_x
          set other_box [$other_row getBBox]
          set other_y [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
          if {hypot($x - $other_x, $y - $other_y) < $spacing} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $distance $row $x]
        }
      }
    }
    if {$best eq {}} {
      error "spares: no free row point for the island of node $i $j"
    }
    lassign $best distance row x
    dict set places "$i $j" [list $node_x $node_y $row $x]
  }

  set islands {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows_of_grid} {incr j} {
      lassign [dict get $places "$i $j"] node_x node_y row x
      set box [$row getBBox]
      set x [expr {[$box xMin] + (($x - $half - [$box xMin]) / $site_width) * $site_width}]
      set y [$box yMin]
      set island_x $x
      set name "${prefix}x${i}_y${j}"

      # The tie cell and its net
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set net [odb::dbNet_create $block "${name}_lo"]
      [$tie findITerm $tie_pin] connect $net

      # The island's cells side by side, inputs on the tie net
      foreach {suffix master} $cells {
        if {$suffix eq "tie"} {
          set inst $tie
        } else {
          set inst [odb::dbInst_create $block $master "${name}_$suffix"]
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
              $iterm connect $net
            }
          }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
      }
      lappend islands [list $name $node_x $node_y [expr {($island_x + $x) / 2}] $y]
    }
  }
  return $islands
}

# Fix the spares where the legalization put them, and keep the repairs off them
proc spare_lock {} {
  set prefix $::env(SPARE_PREFIX)
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match ${prefix}* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $count
}

# True for a spare cell's name
proc is_spare {name} {
  return [string match $::env(SPARE_PREFIX)* $name]
}
