# ----------------------------------------------------------------------------
# macro.tcl  Macro lookup, placement and keep-outs
# ----------------------------------------------------------------------------

# The macro inside a memory wrapper, found by name among the block masters
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper*u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $wrapper"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# Core-relative places snap to the site and row grid, so that the halos
# cut rows cleanly
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Places a macro with its lower left corner at x y of the core, pins down
# (R0) or up (MX), and keeps standard cells off its edges: pin_halo on the
# pin edge, side_halo on the others
proc place_lane_macro {inst x y orient pin_halo side_halo} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[um [$core xMin]] + [snap $x 0.48]}]
  set y [expr {[um [$core yMin]] + [snap $y 3.78]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  if {$orient == "R0"} {
    set below $pin_halo
    set above $side_halo
  } else {
    set below $side_halo
    set above $pin_halo
  }
  odb::dbBox_create $inst [dbu $side_halo] [dbu $below] [dbu $side_halo] [dbu $above]
}

# A soft blockage keeps global placement out of a box of the core but lets
# repair and legalisation use it
proc add_soft_blockage {x0 y0 x1 y1} {
  set core [[ord::get_db_block] getCoreArea]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$core xMin] + [dbu $x0]}] [expr {[$core yMin] + [dbu $y0]}] \
    [expr {[$core xMin] + [dbu $x1]}] [expr {[$core yMin] + [dbu $y1]}]]
  $blockage setSoft
  return $blockage
}
