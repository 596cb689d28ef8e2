# ----------------------------------------------------------------------------
# insertion.tcl  Core clock insertion delay at one corner
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

set corner   $::env(CORNER)
set limit    $::env(INSERTION_LIMIT_NS)
set out_dir  $::env(CHECK_DIR)
set sink_clocks {core_clk fe_clk}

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

# Extraction as the timing stages and sign-off take it. The 5% late derate
# of the constraints stays in, so the figure errs on the safe side.
set corners [list $corner]
read_extraction $out_dir
report_clock_latency -clock $sink_clocks -digits 3

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins, and every clock pin of the macros, since the BIST
# clock pins have no clock-to-output arc
set candidates [all_registers -clock_pins]
foreach master $sram_masters {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[string match *CLK [get_property $pin name]]} {
        lappend candidates $pin
      }
    }
  }
}
set sinks [dict create]
foreach pin $candidates {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] in $sink_clocks} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
if {[dict size $sinks] == 0} {
  error "no sink of $sink_clocks"
}

# Arrivals at a pin, from the report: clock, edge, and the rising
# transition's early and late times
proc rise_arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  set arrivals {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) ([\^v])\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line - clock edge rmin rmax fmin fmax]} {
      lappend arrivals [list $clock $edge $rmin $rmax $fmin $fmax]
    }
  }
  return $arrivals
}

# Insertion counts from the pad's bond pin, so that the board's driver
# model of the constraints is left out. Both derived clocks start on edges
# of the pad clock, rising at its rise.
set pad_pins {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "name == pad"] {
  if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend pad_pins $pin
  }
}
if {[llength $pad_pins] != 1} {
  error "the clk port reaches [llength $pad_pins] pad cells, not one"
}
set pad_pin [lindex $pad_pins 0]
foreach arrival [rise_arrivals $pad_pin] {
  lassign $arrival clock edge rmin rmax fmin fmax
  if {$clock eq "core_clk"} {
    set reference($edge) [expr {$edge eq "^" ? [list $rmin $rmax] : [list $fmin $fmax]}]
  }
}
if {![info exists reference(^)] || ![info exists reference(v)] || "---" in [concat $reference(^) $reference(v)]} {
  error "no arrival of core_clk at [get_full_name $pad_pin]"
}
puts [format "FIGURE insertion_%s_pad_pin      %s rise %s fall %s" $corner [get_full_name $pad_pin] \
  [lindex $reference(^) 1] [lindex $reference(v) 1]]

# ----------------------------------------------------------------------------
# Arrival at each sink
# ----------------------------------------------------------------------------

# The rising transition at the pin clocks every flop and macro of the kit,
# and closes the lockup latches
set table [open [file join $out_dir insertion_$corner.tsv] w]
puts $table "pin\tclock\tedge\tmin_ns\tmax_ns"
set worst_max -1e9
set worst_min 1e9
set unclocked {}
dict for {name pin} $sinks {
  set found 0
  foreach arrival [rise_arrivals $pin] {
    lassign $arrival clock edge low high
    if {$clock ni $sink_clocks || $low eq "---" || $high eq "---"} {
      continue
    }
    set low [expr {$low - [lindex $reference($edge) 0]}]
    set high [expr {$high - [lindex $reference($edge) 1]}]
    puts $table [format "%s\t%s\t%s\t%.4f\t%.4f" $name $clock $edge $low $high]
    if {$high > $worst_max} {
      set worst_max $high
      set worst_max_pin $name
    }
    if {$low < $worst_min} {
      set worst_min $low
      set worst_min_pin $name
    }
    set found 1
  }
  if {!$found} {
    lappend unclocked $name
  }
}
close $table

puts [format "FIGURE insertion_%s_sinks       %d" $corner [dict size $sinks]]
puts [format "FIGURE insertion_%s_max_ns      %.3f  %s" $corner $worst_max $worst_max_pin]
puts [format "FIGURE insertion_%s_min_ns      %.3f  %s" $corner $worst_min $worst_min_pin]
puts [format "FIGURE insertion_%s_limit_ns    %.3f" $corner $limit]

set failed 0
if {[llength $unclocked] > 0} {
  puts "FAULT [llength $unclocked] sinks without an arrival of $sink_clocks, first [lindex $unclocked 0]"
  set list [open [file join $out_dir insertion_${corner}_unclocked.txt] w]
  puts $list [join $unclocked "\n"]
  close $list
  set failed 1
}
if {$worst_max > $limit} {
  puts [format "FAULT %s: %.3f ns at %s is over the %.3f ns limit" $corner $worst_max $worst_max_pin $limit]
  set failed 1
}
puts "CHECK insertion $corner [expr {$failed ? {FAIL} : {PASS}}]"
if {$failed} {
  exit 1
}
