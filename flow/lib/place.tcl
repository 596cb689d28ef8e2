# ----------------------------------------------------------------------------
# place.tcl  Cells placed by their pads
# ----------------------------------------------------------------------------

# Puts a cell just inside the core where the pad faces it, step sites along
# the edge, and fixes it so that global placement builds around it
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
