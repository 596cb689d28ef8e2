# ----------------------------------------------------------------------------
# clock.tcl  Clock trees and repair behind them
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_route-$max_route
set_dont_use $dont_use

# The kit's fanout limit of 8 binds the leaves. The skew bound keeps the
# tree builder from spending skew on timing. Gates are not copied, so that
# each link's falling-edge capture registers keep one clock inverter.
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -max_skew 0.2 -apply_ndr none -no_gate_clones

# The falling-edge capture registers of each link take the edge that the
# input pad delays about 0.7 ns more than the rising one at the slow corner,
# which puts them about 0.6 ns after the mean arrival of their clock's
# registers, at the port skew bound. Their branch behind the clock inverter
# keeps no buffers, and the inverter, sized up and moved to the centre of
# its registers, drives them alone, about 0.2 ns sooner.
proc register_centre {pins} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set capture_buffers {}
foreach pin [get_pins -quiet {u_core.u_link_rx*.fall_*/CLK}] {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of_objects $driver]
    if {![string match clkbuf_* [get_full_name $inst]]} {
      break
    }
    lappend capture_buffers [get_full_name $inst]
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
}
set capture_buffers [lsort -unique $capture_buffers]
puts "capture branch buffers: [llength $capture_buffers]"
if {[llength $capture_buffers] > 0} {
  remove_buffers {*}$capture_buffers
}
foreach link {0 1 2 3} {
  set fall_pins [get_pins "u_core.u_link_rx$link.fall_*/CLK"]
  set net [get_nets -of_objects [lindex $fall_pins 0]]
  set driver [get_cells -of_objects [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
  set inst [[ord::get_db_block] findInst [get_full_name $driver]]
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    puts "link $link: falling-edge registers driven by [[$inst getMaster] getName], left as built"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster sg13g2_inv_8]
  lassign [register_centre $fall_pins] x y
  $inst setLocation $x $y
  puts "link $link: [get_full_name $driver] as sg13g2_inv_8 at [um $x] [um $y]"

  # The inverter also drives the branch of the link's other falling-edge
  # registers, which can lie a millimetre off. A buffer beside the inverter
  # takes that wire off the capture registers' net, whose slew it had
  # pushed to the limit.
  set far {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![string match "u_core.u_link_rx$link.fall_*" [get_full_name [get_cells -of_objects $pin]]]} {
      lappend far [get_full_name $pin]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far \
    -location [list [um [expr {$x + 2000}]] [um $y]] \
    -buffer_name capture_split$link -net_name capture_split$link]
  puts "link $link: [llength $far] far loads behind [$buffer getName]"
}

# Port delays follow the tree once it is built
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 3
report_clock_skew -digits 3

# Hold into the SRAMs and at the link ports is repaired with 0.1 ns in
# hand, because the macros' hold windows are wide at the slow corner
repair_timing -setup
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose
