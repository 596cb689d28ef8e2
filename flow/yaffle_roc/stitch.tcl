# ----------------------------------------------------------------------------
# stitch.tcl  Scan chains and scan enable tree
# ----------------------------------------------------------------------------

set chain_count  4
set band_height  60.0

set units [scan_order [scan_flops] $band_height]
set chains [split_chains $units $chain_count]

# Each chain runs from scan_in[i] into the test-mode input of the scan_out[i]
# multiplexer, which read scan_in[i] until now
set report [open [file join $::env(STAGE_DIR) chains.txt] w]
set lengths {}
set lockups 0
foreach chain $chains index {0 1 2 3} {
  puts $report "chain $index"
  lassign [stitch_chain $index $chain [pad_net u_pad_scan_in_$index] \
    $lockup_master sg13g2_tiehi $report] flops latches
  lappend lengths $flops
  incr lockups $latches
  report_figure chain${index}_flops $flops
}
close $report
report_figure lockup_latches $lockups

# Scan enable tree, eight loads a buffer as the library allows
set enable_pins {}
foreach inst [scan_flops] {
  lappend enable_pins [$inst findITerm SCE]
}
set levels [buffer_tree [pad_net u_pad_scan_en] $enable_pins 8 sg13g2_buf_4 scan_en_tree]
report_figure scan_en_levels $levels

global_connect

# Latches, ties and buffers move from their neighbours' centres to rows
detailed_placement
