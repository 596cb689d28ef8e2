# ----------------------------------------------------------------------------
# constraints_check.tcl  Unmatched queries and unconstrained endpoints
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

set corners {slow}
load_stage $::env(STAGE)
set mode $::env(MODE)

# Object queries of the constraints that come back empty, unless asked
# with -quiet
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_mode $mode

foreach query $unmatched {
  puts "unmatched: $query"
}

# Counts of the timer's own setup check, from its report. The timer lists
# ends that only a max_delay bounds, and the ports that carry a clock out,
# as unconstrained: those are passed over here.
set report [file join $::env(STAGE_DIR) check_setup_$mode.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set counts [dict create unconstrained_endpoints 0 unclocked_pins 0 generated_clocks 0 loops 0]
set section {}
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {There (?:are|is) \d+ unconstrained endpoint} $line]} {
    set section unconstrained_endpoints
  } elseif {[regexp {There (?:are|is) \d+ unclocked register} $line]} {
    set section unclocked_pins
  } elseif {[regexp {There (?:are|is) \d+ generated clock} $line]} {
    set section generated_clocks
  } elseif {[regexp {There (?:are|is) \d+ combinational loop} $line]} {
    set section loops
  } elseif {[regexp {^\s+(\S+)} $line - name] && $section != {}} {
    dict lappend listed $section $name
  } elseif {[string trim $line] != {}} {
    error "check_setup line not understood: $line"
  }
}
close $channel

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
dict for {section names} [expr {[info exists listed] ? $listed : {}}] {
  foreach name $names {
    if {$section == "unconstrained_endpoints"} {
      if {$name in $clock_sources} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin == {}} {
        set pin [get_ports -quiet $name]
      }
      set bounded 0
      foreach end [find_timing_paths -to $pin -path_delay max -unconstrained] {
        if {![$end is_unconstrained]} {
          set bounded 1
        }
      }
      if {$bounded} {
        continue
      }
    }
    puts "$section: $name"
    dict incr counts $section
  }
}

set failed 0
puts [format "CHECK %-6s %-24s %d" $mode unmatched_queries [llength $unmatched]]
if {[llength $unmatched] > 0} {
  set failed 1
}
dict for {name count} $counts {
  puts [format "CHECK %-6s %-24s %d" $mode $name $count]
  if {$count > 0} {
    set failed 1
  }
}
exit $failed
