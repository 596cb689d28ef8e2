# ----------------------------------------------------------------------------
# scan.tcl  Scan flop swap
# ----------------------------------------------------------------------------

# Swapped before the grid is built, the order in which scan replacement is
# known to work on this kit
set swapped [swap_scan_flops [array get scan_twin]]
report_figure scan_flops $swapped
