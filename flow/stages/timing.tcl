# ----------------------------------------------------------------------------
# timing.tcl  Timing of a saved stage in one mode and corner
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl

# One mode and one corner a session, as sign-off times them
set corner $::env(CORNER)
set corners [list $corner]
load_stage $::env(STAGE)
set built [expr {$::env(STAGE) in {cts route eco final}}]
if {$built} {
  set ::clock_tree_built 1
}
read_mode $::env(MODE)
if {$built} {
  set_propagated_clock [all_clocks]
}

if {$::env(STAGE) in {route eco final}} {
  read_extraction
} else {
  estimate_parasitics -placement
}

# The worst path of one side (max or min) over all path groups
proc worst_path_end {side} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Short form of the worst path of one side, in lines that begin with PATH:
# its ends and slack, the clock latency at launch and capture, the cell and
# wire delay of the data path, and its largest stage. It reads the path's
# report in the format of the report_checks call before it (full, with
# input pins): a row whose pin is on the instance of the row before is a
# cell's arc, any other is a wire, and the input port's own row is its
# driving cell.
proc report_worst_path {name side} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set end [worst_path_end $side]
  if {$end eq ""} {
    puts "PATH $name $check none"
    return
  }
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]

  set part launch
  array set clock {launch 0 capture 0}
  set external {}
  set crpr 0
  set cells 0
  set wires 0
  set stages 0
  set largest {}
  set last_inst {}
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      set part capture
    } elseif {[regexp {data required time} $line]} {
      break
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock (network delay|source latency)} $line -> delay]} {
      set clock($part) [expr {$clock($part) + $delay}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
      set crpr $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+.*(input|output) external delay} $line -> delay way]} {
      lappend external "$way delay [format %.3f [expr {abs($delay)}]]"
    } elseif {$part eq "launch"
              && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((.+)\)\s*$} $line -> delay pin cell]} {
      set inst [expr {[string first / $pin] < 0 ? "" : [string range $pin 0 [string last / $pin]-1]}]
      if {$cell eq "in" || $last_inst eq "" || ($inst ne "" && $inst eq $last_inst)} {
        set kind cell
        set cells [expr {$cells + $delay}]
        if {$delay > 0} {
          incr stages
        }
      } else {
        set kind wire
        set wires [expr {$wires + $delay}]
      }
      if {$largest eq "" || $delay > [lindex $largest 0]} {
        set largest [list $delay $kind $pin $cell]
      }
      set last_inst [expr {$inst eq "" ? $pin : $inst}]
    }
  }

  set clocks {}
  foreach property {startpoint_clock endpoint_clock} {
    set one [get_property $end $property]
    lappend clocks [expr {$one in {"" NULL} ? "none" : [get_property $one name]}]
  }
  puts [format "PATH %-11s %-5s slack %.3f (%s) from %s (%s) to %s (%s)" $name $check \
    [get_property $end slack] [$end check_role] \
    [get_full_name [get_property $end startpoint]] [lindex $clocks 0] \
    [get_full_name [get_property $end endpoint]] [lindex $clocks 1]]
  if {$largest eq ""} {
    # A clock that is the data, as at a forwarded clock's port, has its
    # whole way in the launch latency
    set largest "none, the data is the clock"
  } else {
    lassign $largest delay kind pin cell
    set largest [format "%s %s (%s) %.3f" $kind $pin $cell $delay]
  }
  puts [format "PATH %-11s %-5s clock launch %.3f capture %.3f crpr %.3f%s; cells %.3f in %d, wires %.3f; largest %s" \
    $name $check $clock(launch) $clock(capture) $crpr \
    [expr {[llength $external] ? ", [join $external {, }]" : ""}] \
    $cells $stages $wires $largest]
}

set name $::env(MODE)_$corner
set tag $::env(STAGE)_$name
report_figure ${name}_setup_wns_ns [format %.3f [worst_slack -max]]
report_figure ${name}_setup_tns_ns [format %.3f [total_negative_slack -max]]
report_figure ${name}_hold_wns_ns [format %.3f [worst_slack -min]]
report_figure ${name}_hold_tns_ns [format %.3f [total_negative_slack -min]]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 3 \
  > [file join $::env(STAGE_DIR) ${tag}_setup.rpt]
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 3 \
  > [file join $::env(STAGE_DIR) ${tag}_hold.rpt]

# The worst path of each group in full, which also sets the format that the
# short form reads
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -format full -fields {input_pins} -digits 4 \
    > [file join $::env(STAGE_DIR) ${tag}_${check}_paths.rpt]
  report_worst_path $name $side
}
if {$built} {
  report_clock_latency -clock core_clk -digits 3 > [file join $::env(STAGE_DIR) ${tag}_latency.rpt]
}
