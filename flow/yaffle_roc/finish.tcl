# ----------------------------------------------------------------------------
# finish.tcl  Final checks of the layout database
# ----------------------------------------------------------------------------

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
