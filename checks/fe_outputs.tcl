# ----------------------------------------------------------------------------
# fe_outputs.tcl  Front-end control clock-to-out from the clk pad
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

set corner  $::env(CORNER)
set budget  $::env(FE_BUDGET_NS)
set out_dir $::env(CHECK_DIR)

# One corner a session, so that no latency mixes corners
define_corners $corner
foreach lib $lib_files($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(LAYOUT_ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) ${design}_func.sdc]
set_propagated_clock [all_clocks]

# Extraction as the timing stages and sign-off take it
set corners [list $corner]
read_extraction $out_dir

# ----------------------------------------------------------------------------
# Clock-to-out of each control
# ----------------------------------------------------------------------------

# The arrival counts from the clk pad edge that launches the control, and
# the setup uncertainty comes off the budget
set faults 0
set ports {}
foreach port [get_ports fe_*] {
  lappend ports [get_full_name $port]
}
set ports [lsort $ports]
if {[llength $ports] != 6} {
  puts "FAULT expected 6 front-end control ports, found [llength $ports]"
  exit 1
}
# A path end lives until the next search, so each is read at once
foreach port $ports {
  set late [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  if {$late eq ""} {
    puts "FAULT $port has no timed setup path"
    incr faults
    continue
  }
  set arrival [expr {[$late data_arrival_time] * 1e9}]
  set setup   [expr {[$late slack] * 1e9}]
  set early [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0]
  if {$early eq ""} {
    puts "FAULT $port has no timed hold path"
    incr faults
    continue
  }
  set hold [expr {[$early slack] * 1e9}]
  set margin [expr {$budget - 0.3 - $arrival}]
  puts [format "FIGURE %s_%s_clock_to_out_ns %.3f" $port $corner $arrival]
  puts [format "FIGURE %s_%s_setup_slack_ns %.3f" $port $corner $setup]
  puts [format "FIGURE %s_%s_hold_slack_ns %.3f" $port $corner $hold]
  if {$margin < 0 || $hold < 0} {
    puts [format "FAULT %s at %s: %.3f ns after the clk pad edge against %.1f ns, hold %.3f ns" \
      $port $corner $arrival $budget $hold]
    incr faults
  }
}
if {$faults > 0} {
  puts "CHECK fe_outputs $corner FAIL"
  exit 1
}
puts "CHECK fe_outputs $corner PASS"
exit 0
