# ----------------------------------------------------------------------------
# place.tcl  Cells placed by their pads
# ----------------------------------------------------------------------------

# Puts a cell just inside the core where the pad faces it, step sites along
# the edge, and marks it placed
proc place_by_pad {cell pad step} {
  set block [ord::get_db_block]
  set inst [$block findInst $cell]
  set pad_inst [$block findInst $pad]
  if {$inst == "NULL" || $pad_inst == "NULL"} {
    error "no cell $cell or pad $pad"
  }
  set core [$block getCoreArea]
  set box [$pad_inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [dbu 3.78]
  set shift [expr {$step * [dbu 4.8]}]
  if {[$box yMin] >= [$core yMax]} {
    set location [list [expr {$x + $shift}] [expr {[$core yMax] - 2 * $row}]]
  } elseif {[$box yMax] <= [$core yMin]} {
    set location [list [expr {$x + $shift}] [expr {[$core yMin] + $row}]]
  } elseif {[$box xMin] >= [$core xMax]} {
    set location [list [expr {[$core xMax] - [dbu 20]}] [expr {$y + $shift}]]
  } else {
    set location [list [expr {[$core xMin] + [dbu 5]}] [expr {$y + $shift}]]
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Names of the instances that match a pattern, sorted
proc insts_matching {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "no cell matches $pattern"
  }
  return [lsort $names]
}

# Stacks each list of cells in a column of rows from x y (database units)
# up, the columns side by side eastwards, on the site and row grid with each
# row's orientation, and fixes them. The legaliser is not used, since it
# moves fixed-to-be cells far while the rest of the design is unplaced.
proc place_columns {columns x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [dbu 0.48]
  set height [dbu 3.78]
  set x [expr {[$core xMin] + (($x - [$core xMin] + $site - 1) / $site) * $site}]
  set y [expr {[$core yMin] + (($y - [$core yMin] + $height - 1) / $height) * $height}]
  set placed {}
  foreach names $columns {
    set width 0
    set bottom $y
    foreach name $names {
      set row_orient ""
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $bottom && [$box xMin] <= $x && [$box xMax] >= $x + [dbu 20]} {
          set row_orient [$row getOrient]
        }
      }
      if {$row_orient eq ""} {
        error "no row at [um $x] [um $bottom] for $name"
      }
      set inst [$block findInst $name]
      $inst setOrient $row_orient
      $inst setLocation $x $bottom
      $inst setPlacementStatus FIRM
      lappend placed $inst
      set width [expr {max($width, [[$inst getMaster] getWidth])}]
      incr bottom $height
    }
    set x [expr {$x + (($width + 2 * $site - 1) / $site) * $site}]
  }
  return $placed
}
